# Brent-VDE

Brent-VDE is the vector displacement expander of a ray-tracing GPU's shader
cluster. It takes displacement-mapped base triangles and delivers the
object-space position of every micro-vertex to the BVH builder, in ASAP7 at
1.40 GHz. The design has three levels: the top `brent_vde`, the
setup-and-fetch partition `vde_setup` and four copies of the lane partition
`vde_lane`, with 23 SRAM macros and a thermal and droop sensor macro. The lane
issues one micro-vertex every second cycle (`LANE_CYCLES = 2`), so the block
delivers 2 micro-vertices per cycle.

![The routed top with its partitions' views](doc/images/brent_vde_final.png)

## Release 1.1

Release 1.1 is the design at commit `2b95e3c`. It adds spare cells to the
top's base layout and the hold-release interrupt (IRQ_STATUS bit 2, RELEASE)
as a metal-only ECO on them, and it mends two faults of the setup-and-fetch
partition, which is therefore laid out again. Its `make signoff` from a
clean clone of that commit ran in 2 hours 59 minutes with 34 steps passed,
0 failed and 3 open as `signoff/pending` lists them (run r33,
[record](runs/r33_release.rst)). Its final DEFs are byte for byte those of
runs r31 and r32, from commit `5722bb1`'s RTL and flow, and every sign-off
figure equalled the recorded one. Later commits change only documents and
run records. Figures below name their runs ([runs/](runs/runs.rst)).

- **Setup and fetch.** Fetch issues an L1 request at most every other cycle,
  so an L1 that returns in request order after a fixed latency leaves bank
  reads every other cycle, and a slot awaits its line only from the edge
  after the L1 takes its request, so a stale return ahead of the request is
  dropped (Brent-VDE Specification, sections 3.3 and 6; Brent-VDE
  Interface, section 3.3). The bench's `l1_returns` run (80 triangles of
  levels 4 and 5, an L1 of fixed 300-cycle latency in order, then stale
  returns ahead of a request and while it waits) fails on the previous RTL
  (1,986.8 per 1,000 cycles, 32 wrong records) and passes on the mended one
  (2,000.0). The partition's new layout closes its port paths with two new
  route-repair steps and `desc_ready` beside its own pin (Specification,
  section 13): sign-off's slack and clock checks give setup +1.78 ps and
  hold +4.62 ps at FF, with every port register within the skew bound
  (run r31).
- **Base top with spares.** 29 spare groups, 629 cells and 75.8 um², so
  that every top register lies within 26.0 um of a group (Specification,
  section 11.6). The top is laid out again on the setup partition's new
  views; its flow reads setup +1.1 ps and hold +8.6 ps at FF.
- **The change.** The RTL, Interface and testbench changes are patches in
  [eco/](eco), which `make eco-source` applies to a copy of the frozen
  sources; `make eco-bench` runs the top's bench there (12 runs, with the
  RELEASE checks in the one `release` run).
- **The ECO.** `make LEVEL=brent_vde eco` maps the patch onto 3 `clk_axi`
  spare flops and 20 spare gates, connects them on the base's routed
  database, and routes only the changed nets with every other wire held
  (Specification, section 11.7). On the present base it changes 45 nets in
  groups 05, 07 and 11. Its netlist is proved equal to the patched RTL, only
  those 45 nets' wires differ from the base, the worst paths into the new
  registers keep +43.4 ps of setup at SS and +21.7 ps of hold at FF, and
  each of its six broken cases fails as it must (run r31). The proof found
  two faults of the map on the new bases, which are mended: a net that
  agreed with the AXI reset on every random pattern but not in logic, and
  word decodes that synthesis left only in complement.

Sign-off verdicts of release 1.1 from its `make signoff` (run r33). The
separate whole runs of each level in runs r32 ([record](runs/r32_signoff.rst))
and r33 gave the same verdicts.

| Level | Verdict in run r33 | Misses |
|---|---|---|
| `vde_lane` | SIGNOFF PASS | none (layout of release 1.0) |
| `vde_setup` | SIGNOFF OPEN | die-area goal, listed (23,661 against 20,310 um²) |
| `brent_vde` (base top) | SIGNOFF OPEN | die-area goal, listed (156,140 against 152,700 um²); `levels` open on the setup partition's verdict |
| `brent_vde_eco` (release 1.1 top) | SIGNOFF OPEN | die-area goal, listed (156,140 against 152,700 um²); `levels` open on the setup partition's verdict |

So release 1.1, like release 1.0, is **signed off at the lane only**: the
setup partition and both tops are open on the listed die-area goals alone.
Every other sign-off check passed on each level, among them timing
in both modes at every corner (setup +1.78 ps and hold +4.62 ps in the setup
partition, +7.9 ps and +9.4 ps at the ECO top), clocks, frozen, DRC, LVS,
IR drop, function with the `l1_returns` run, coverage and mutants. On the
ECO top the project's own checks passed: layout and scan checks, the design
check (summed IR VDD 1.984%, VSS 2.136%), flat timing (+9.1 ps setup, +0.6
ps hold, inside the lane), insertion delay (`clk` 422.6 ps, skew 59.6 ps),
the alarm's paths, the four-state check, the edge bench (85 events, 0
differences) and the integration notes' tables, rewritten from run r32.

In the release run, `make handoff` with the ECO variables wrote and checked
every hand-off file of the ECO top on commit `2b95e3c`, with all 12
constraint sessions within 0.00 ps ([manifest](runs/r33_handoff_manifest.rst)),
and the integration notes' tables matched unchanged.

Limits of release 1.1. The top's pins on the south edge moved by up to 5.5 um from release 1.0
when the top was laid out again, on their required edges. With an L1 that
holds returns back and then sends more than about 50 in consecutive cycles
the lanes still pause, because the single-port banks have no cycle for a
read then (Specification, section 6). The `l1_returns` run's variant with
levels 3 to 6 and a random, reordered latency of 20 to 80 cycles, which is
not in the run list, gave 1,998 to 1,999 per 1,000 cycles on 4 of 20 seeds.
Each loss is a lane's one pause at its start, while its second line is still
out, which the run's window counts (Specification, sections 6 and 14.1);
with the window opened 128 cycles later every seed reads 1,999.7 to 2,000
(run r33, [record](runs/r33_release.rst)). The window was not changed, and
in the four-state simulator `+seed` does not reach the bench's L1 model.

The targets table below gives release 1.0's figures (run r25) except where a
row names run r32, whose figures the release run (r33) repeated exactly.

## Release 1.0.1

Release 1.0.1 is the design at commit `9c4a441`. No layout input
changed after release 1.0, so its layouts, verdicts and figures are release
1.0's (run r25, below). It changes what is handed off and two of the project's
own checks:

- The hand-off constraints are plain SDC, one file for each level, mode and
  corner, written from the final netlist and SPEF with every port delay
  resolved against its reference register. They source nothing, so they read
  in a timer without the sign-off installation. `make handoff` reads each one
  in a timer session that can source no file and requires the port slacks of
  the project's own constraints on the same files. `make handoff` from a
  clean clone of `9c4a441` wrote every file and passed every check, and all
  12 sessions (three levels, two modes, SS and FF) agreed to 0.00 ps (run
  r27, [manifest](runs/r27_handoff_manifest.rst)).
- The integration-table target and the design check refuse a sign-off report
  whose verdict is `SIGNOFF PARTIAL`, naming the report. Each was seen to
  fail on such a report, in its broken case and on a real report of
  `signoff run --only ir` of the lane.
- The integration notes say how a port budget is counted and what the
  integrator sets for the clock at the block's pins.

## Release 1.0

Release 1.0 is the design at commit `c5a9fb8`. One `make signoff` ran on it
in one piece, from a clean clone at the project's usual place with an empty
build folder, and built every level from its sources to GDS (run r25,
[record](runs/r24_closing_signoff.rst)):

| Level | Verdict in run r25 | Misses |
|---|---|---|
| `vde_lane` | SIGNOFF PASS | none |
| `vde_setup` | SIGNOFF OPEN | die-area goal, listed (23,661 against 20,310 um²) |
| `brent_vde` | SIGNOFF OPEN | die-area goal, listed (156,140 against 152,700 um²); `levels` open on the setup partition's verdict |

Every other sign-off check passed at every level, or had nothing to judge (frozen, antenna, faults), among them timing in both modes at
every corner, DRC, LVS, IR drop, function, coverage and mutants. Every
project check of the run passed too: layout and scan checks per level and
over the design, flat timing and insertion delay across the levels, the
four-state check, the edge bench, the alarm's paths, the hand-off files and
the integration notes' tables (22 steps passed, 0 failed). Run r24, the same
command on the commit before, gave the same verdicts and figures and failed
only the integration tables, whose IR table `c5a9fb8` rewrote from it.

So release 1.0 is **signed off at the lane only**: the setup partition and
the top are open on their die-area goals alone, missed after three
floorplan attempts and listed in [signoff/pending](signoff/pending) with
their figures and causes. The commits after `c5a9fb8` change only
documents and records. Every figure below comes from run r25 unless its row
names another run.

The RTL was frozen at commit `c5167ee`. The one change since is the
divider's clock gate (commit `002d94d`, design review row 22), which the
clock-domain edge check asked for. Any further RTL change needs a reason
from a report, a review or a failing test, named in its commit message.

## Targets and results

Figures are from run r25 (`make signoff` on commit `c5a9fb8`, release 1.0)
unless the row names run r32 (release 1.1's layouts, whose figures its
`make signoff`, run r33, repeated exactly); the last column names the
sign-off check or the project's own check that measured them. Records are in [runs/](runs/runs.rst).
Paths that touch an SRAM are estimates, because the SRAM timing views are
typical only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload of levels 3 to 6 | at least 2,000 micro-vertices per kcycle | 2,000 at every level; 2,000 with an in-order L1 of fixed 300-cycle latency (`l1_returns`), r32 | `bench` |
| Droop alarm stops lane issue | within 4 core cycles | 1 or 2 edges at every lane's issue register, RTL and final netlists; output check passes | `edges`, `gatesim` |
| Clock-domain edges, RTL against netlists | first access after each reset, STATUS read, `axi_irq` on the same `clk` edge | 85 events, 0 differences, 0 misses of the specification (ECO top, r32) | `edges` |
| Lane cells (synthesis) | 136,000, sign-off fits 110,000 | 74,389 (89,391 placed) | `size` |
| Setup-and-fetch cells (synthesis) | 80,000 | 28,954 (45,095 placed), r32 | `size` |
| Top cells | 60,000 | 10,429 synthesized, 21,393 placed (ECO top), r32 | `size` |
| Setup at SS, `func`, 714 ps | slack at least 0 | lane +0.7, setup +1.8, ECO top +7.9 ps; flat +9.1 ps; TNS 0 (r32) | `slack`, `flat_timing` |
| Hold at FF and SS | slack at least 0 | FF: lane +0.6, setup +4.6, ECO top +9.4 ps, flat +0.6 ps; SS: lane +12.5, setup +18.7 ps (r32) | `slack`, `flat_timing` |
| Scan shift at 200 MHz | slack at least 0 | flat +3,632.8 ps setup at SS, hold as above | `slack`, `flat_timing` |
| Port budgets (descriptors 286, L1 357, outputs 321, AXI4-Lite 786 ps) | met in both modes | met at every level; worst flat port slack +8.1 ps setup (`l1_rsp_*`), +12.6 ps hold (AXI4-Lite inputs) | `slack`, `integration_tables` |
| Insertion delay from `clk` | 640 ps (760 ps through the divider) | 422.6 ps (`clk_axi` 407.1 ps) at SS, flat, ECO top, r32 | `clock_insertion` |
| Clock skew | 120 ps | 59.6 ps (`clk_axi` 8.4 ps) at SS, flat, ECO top, r32 | `clock_insertion` |
| SLVT share | at most 32% | lane 10.70%, setup 10.73%, top 12.51%, design 10.80% | layout checks |
| Lane utilization | 64% start | 63.4% at the outline's start, 69.0% routed | layout check |
| Setup-and-fetch utilization | 62% start | 44.8% at the floorplan, 54.1% routed (missed, listed) | r12, layout check |
| Die area, lane | at most 26,130 um² | 26,126 um² (127.656 x 204.66 um) | `goals` |
| Die area, setup and fetch | at most 20,310 um² | 23,661 um² (56.16 x 421.32 um; missed, listed) | `goals` |
| Die area, top | at most 152,700 um² | 156,140 um² (352.404 x 443.07 um; missed, listed) | `goals` |
| M6 tracks over the sensor | at most 80% carry a crossing | 144 of 187 (77.0%), ECO top, r32 | design check |
| Sensor keep-out, no signal on M1 to M4 over it | 4 um, none | nearest cell 4.006 um; no signal shape | design check |
| Static IR drop VDD / VSS | 3%, shared 2% top and 1% each partition | summed 1.98% / 2.14% (top 1.51% / 1.70%, lane 0.47% / 0.43%, setup 0.37% / 0.40%), ECO top, r32 | `ir`, design check |
| Static IR drop VDDA / VSSA | 2% at the sensor's 1 mW | 1.87% / 1.17% | `ir` |
| DRC, LVS | clean | 0 violations and LVS pass at every level | `drc`, `lvs` |
| Coverage | 90% of lines and branches | lines 100% at every level; branches lane 100%, setup 99.5%, ECO top 99.8% (r32) | `coverage` |
| Mutants | 85% of all, 70% of control | lane 93.3% / 95%, setup 93.3% / 95%, ECO top 100% / 95% (r32) | `mutants` |
| Four-state check after reset | no unknown control output | passes | `four_state` |
| Power, workload at TT | no limit | lane 76.2 mW, setup 75.5 mW, whole block 392.9 mW (r32) | `power` |

## Closed and open

Closed: the specification and reference model, the full RTL at the planned
size, the testbench with its runs at every level, constraints by mode, and
the flow from synthesis to GDS and hand-off files at every level, with scan
swapped and stitched by location, the top's own clock trunk, the
partitions' views written one corner a session, and the router's repair on
extracted wires. Every level's routed netlist is proved equal to the RTL. In
zero-delay simulation `clk` and `clk_axi` rise in the same step, and the
RTL and the final netlists land every clock-domain event on the same edge.
Release 1.1, with the metal-only ECO on the top's spares, is made from a
clean clone by one `make signoff` (run r33). The lane is signed off. Timing,
DRC, LVS, function, coverage and mutants pass at every level, the M6 crossings over the sensor keep to the ceiling,
and CI runs its levels and checks side by side (about 40 minutes).

Open, each in [signoff/pending](signoff/pending) with its figure and cause
(the project has no failing test, so there is no test miss list):

- `floorplan-vde_setup-utilization`: 44.8% at the floorplan and 54.1%
  routed against the 62% start, and the die-area goals
  `vde_setup:goals:die_area_um2` (23,661 against 20,310 um²) and
  `brent_vde:goals:die_area_um2` (156,140 against 152,700 um²): no
  arrangement at 62% (48.2 um) routed (runs r04 and r12, the third attempt).

Not listed but thin: the lane keeps +0.7 ps of setup and +0.6 ps of hold at
FF, flat hold is +0.6 ps at FF, and the setup partition keeps +1.8 ps of
setup (run r32).

Known weakness of the hand-off: on the handed-off SPEF (the layout flow's
extraction) the lane's port budget misses hold by 1.91 ps at `feed_data` in
the `shift` mode at FF, a hold check on the data pin of a scan flop whose
scan input is selected in that mode. Sign-off's own extraction reads
+0.6 ps on the same path, and the lane is signed off on it (run r26,
[record](runs/r26_release_1_0_1.rst)).

The layout pictures of the routed levels are in [doc/images](doc/images):
[lane](doc/images/vde_lane_final.png),
[setup and fetch](doc/images/vde_setup_final.png) and
[top](doc/images/brent_vde_final.png).

## Building and testing

The test command is `make ci` (also run by `.ci/run`). It runs the reference
model's self-test and the floating-point unit benches, then takes every level
through detailed routing and repair, with the router's DRC, slack, unrouted
nets, supplies and constraints checked against `signoff/pending`. Each level
then gets the floorplan and layout checks (SLVT share, utilization, sensor
keep-out and tracks, pin sides, macro orientation, routing layers and scan
chains), the scan shift simulation of its routed netlist, and equivalence of
that netlist with the RTL, and the whole design gets a scan shift across the
levels. The clock-domain edge check runs the edge bench on the RTL and on
the routed netlists of all levels. Each of the project's own checks is also
run on a broken case, where it must fail. CI also runs the early sign-off of
every placed level, the four-state check and the sign-off command's function
checks (lock, design, bench, mutants and coverage) at every level. On the
routed top it applies the release 1.1 ECO, proves the ECO netlist equal to
the patched RTL, runs the ECO's broken cases and the bench's `release` run
on the patched RTL. Levels and
checks run side by side where the machine's memory allows, and each group's
lines are printed when it ends. CI prints a pass and fail count, and fails on
any miss that `signoff/pending` does not list.

`make signoff` rebuilds every level from its sources to GDS and the ECO top
from the base top, runs the full sign-off of each level one at a time
(partitions first, the ECO top last), and then the project's own checks, on
the base top and on the ECO top: layout checks per level and over the design, scan shift,
flat timing and insertion delay across the levels, the four-state check, the
edge bench on the final netlists and the alarm's paths. It ends with the
hand-off files and the integration notes' tables. The sign-off command runs
with six jobs for a partition and eight for the top (`SIGNOFF_JOBS`
overrides both). Run r33 (release 1.1) took 2 hours 59 minutes (18:43 to
21:42 UTC), and `make signoff` runs outside CI.
Its failures are the next work.

`make LEVEL=vde_lane final` (or `vde_setup`, `brent_vde`) builds one level to
GDS under `build/`, which may be a link to a cache folder, and `views` writes
a partition's abstract and timing views for the top. Each stage reruns only
when the content of its inputs changes. The layout is repeatable at a fixed
thread count, which the tool layer sets to eight.

`make handoff` brings every level's stages up to date and gathers the files
for chip integration in `build/handoff`, one folder per level and one for
the sensor, with a manifest of sizes, checksums and origins
(`MANIFEST.rst`). It fails unless every file is present and not empty, every
LEF and Liberty file reads back in OpenROAD, every GDS defines each cell
that it references, the SRAMs and the sensor aside, and every constraint
file reads in an OpenSTA session that can source no file and gives the port
slacks of the project's own constraints within 0.5 ps at SS and FF in both
modes. It also refuses a working
tree that differs from its commit, unless given `HANDOFF_LOCAL_CHANGES=allow`.
Its own sessions run at `HANDOFF_THREADS`, because setting `THREADS` would
rebuild every level. `make handoff-case` runs the check on a broken copy,
where it must fail. Both need the final layouts and run outside CI.

`make LEVEL=brent_vde eco` builds the ECO top in `build/brent_vde_eco` from
the base top's final database (`eco-route` stops at the routed database,
and `ECO_BASE_STAGE=repaired` starts from the routed one before the final
stage). `eco-equiv` proves its netlist against the patched RTL, `eco-wires`
compares its wires with the base's, `eco-paths` reports the changed
registers' worst paths, `eco-picture` draws the register file's channel with
the ECO's nets highlighted ([picture](doc/images/brent_vde_eco_region.png)),
and `eco-case` runs the ECO's scripts on broken inputs, where each must
fail. `signoff/brent_vde_eco.toml` is the ECO top's sign-off configuration.

`make edges` runs the edge bench on the RTL and on the final netlists (or
those named by `EDGES_NETLISTS`) and compares the two, and `make edges-case`
runs its broken RTL copies, which must fail. `make alarm-paths` reports the
flat slack of the alarm's paths on the final layouts.

`make integration-tables` writes the tables of the integration notes from the
final layouts: the top's pin order, checked against the edges that the
requirements give, the sensor's pins and bump pair, the port and partition
budgets beside their flat slack, and the IR-drop shares beside each level's
drop. It fails unless the notes carry the same tables, and
`INTEGRATION_UPDATE=yes` writes changed ones into them. It needs the final
layouts and the sign-off reports and runs outside CI.
Both it and the design check refuse a sign-off report from a run of a few
checks. `make integration-tables-case` runs the pin check on broken copies of
a small top and the IR table on a partial report, where each must fail.

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout, Verilator
and Python 3. The synthesis, layout, simulation and equivalence tools and
the steps they run are described in [tools/README.rst](tools/README.rst).

## Documents

- [Specification](doc/spec.rst): the design, formats, arithmetic, rates,
  clocks, resets, floorplan and budgets.
- [Interface](doc/interface.rst): ports and registers of every level.
- [Design review](doc/design_review.rst): faults found in the plan and their
  fixes.
- [Integration notes](doc/integration.rst): hand-off views, pin order,
  clocks, budgets, power, the sensor and known limitations.
- [Runs](runs/runs.rst): the runs that decided something, with their records.
