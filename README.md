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

The design is **not signed off** yet as the project defines it (one
`make signoff` run from a clean checkout). The closing layouts of every level
are built from the sources at commit `94ae6d9`, whose layout inputs the later
commits leave unchanged: the divider is a clock gate
on `clk` (run r41), the setup partition is 56 um wide (run r12), and the
top's M6 crossings over the sensor are held to the plan's ceiling (run r23).
On them the flow's repair, flat timing across the levels, insertion delay,
the layout and scan checks, equivalence and the clock-domain edge check pass
(run r13). The top's full sign-off run on them passed 27 checks and missed
only those that need the partitions' own runs of the same layouts and the
listed die-area goal, and the setup partition's timing, IR, DRC and LVS
checks passed (run r14). The last full sign-off of every level (run r11) was
on the layouts before these changes. The next step is one `make signoff`
run, which rebuilds everything and gives every figure anew.

The RTL was frozen at commit `c5167ee`. The one change since is the
divider's clock gate (commit `002d94d`, design review row 22), which the
clock-domain edge check asked for. Any further RTL change needs a reason
from a report, a review or a failing test, named in its commit message.

## Targets and results

Each row names the run that gave its figure (records in [runs/](runs/runs.rst)).
Runs r12, r13, r14 and r23 are on the closing layouts; the lane's layout is
that of run r11, whose inputs have not changed. Paths that touch an SRAM are
estimates, because the SRAM timing views are typical only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload of levels 3 to 6 | at least 2,000 micro-vertices per kcycle | 2,000 at every level | CI `function` checks, r11 `bench` |
| Droop alarm stops lane issue | within 4 core cycles | 1 or 2 edges at every lane's issue register, RTL and final netlists; output check passes | r13 `make edges`, r11 `gatesim` |
| Clock-domain edges, RTL against netlists | first access after each reset, STATUS read, `axi_irq` on the same `clk` edge | 69 events, 0 differences, 0 misses of the specification | r13 `make edges` |
| Lane cells (synthesis) | 136,000, sign-off fits 110,000 | 74,389 (89,391 placed) | r11 |
| Setup-and-fetch cells (synthesis) | 80,000 | 28,906 (43,901 after routing) | r11, r13 |
| Top cells | 60,000 | 10,945 synthesized, 20,759 after routing | r11, r13 |
| Setup at SS, `func`, 714 ps | slack at least 0 | lane +0.7, setup +3.6, top +10.0 ps; flat +7.1 ps | r11, r13 (`--only timing`), `flat-timing` |
| Hold at FF and SS | slack at least 0 | lane +0.6, setup +3.1, top +7.9 ps (FF); flat +0.5 ps | r11, r13, `flat-timing` |
| Scan shift at 200 MHz | slack at least 0 | flat +3,631 ps setup at SS, hold as above | r13, `flat-timing` |
| Port budgets (descriptors 286, L1 357, outputs 321, AXI4-Lite 786 ps) | met in both modes | met at every level | r13 (`--only timing`), r11 |
| Insertion delay from `clk` | 640 ps (760 ps through the divider) | 412.6 ps (`clk_axi` 394.7 ps) at SS, flat | r13, `clock-insertion` |
| Clock skew | 120 ps | 50.7 ps at SS, flat | r13, `clock-insertion` |
| SLVT share | at most 32% | lane 10.7%, setup 10.7%, top 9.9%, design 10.7% | r13 `check-layout`, r14 `check-design` |
| Lane utilization | 64% start | 63.4% of the free area at the outline's start, 69.0% routed | r11, `check-layout` |
| Setup-and-fetch utilization | 62% start | 44.8% at the floorplan, 45.2% placed, 54.1% routed (missed, listed) | r12, r13 |
| Die area, setup and fetch | at most 20,310 um² | 23,661 um² (56.16 x 421.32 um; missed, listed) | r12 |
| Die area, top | at most 152,700 um² | 156,139 um² (352.404 x 443.07 um; missed, listed) | r13 |
| M6 tracks over the sensor | at most 80% carry a crossing | 137 of 187 (73.3%), by 147 nets | r23 |
| Sensor keep-out, no signal on M1 to M4 over it | 4 um, none | nearest cell 4.006 um; no signal shape | r14, `check-design` |
| Static IR drop VDD / VSS | 3%, shared 2% top and 1% each partition | top 1.84% / 1.98%, lane 0.46% / 0.43%, setup 0.86% / 0.89%; summed 2.70% / 2.88% | r14 `ir` (lane r11), `check-design` |
| Static IR drop VDDA / VSSA | 2% at the sensor's 1 mW | 1.87% / 1.17% | r14 `ir` |
| DRC, LVS | clean | pass at the top and the setup partition (closing layouts) and the lane | r14, r11 (lane) |
| Coverage | 90% of lines and branches | lines 100% at every level; branches lane 100%, setup 99.5%, top 99.8% | r14 (top), r11, CI `coverage` |
| Mutants | 85% of all, 70% of control | lane 93.3% / 95%, setup 93.3% / 95%, top 100% / 95% | r14 (top), r11, CI `mutants` |
| Four-state check after reset | no unknown control output | passes | CI, `tb/check_x.sh` |
| Power, workload at TT | no limit | lane 75.4 mW, setup 74.9 mW; whole block 388.8 mW on the previous layouts | r11, r14 `power` |

## Closed and open

Closed: the specification and reference model, the full RTL at the planned
size, the testbench with its runs at every level, constraints by mode, and
the flow from synthesis to GDS and hand-off files at every level, with scan
swapped and stitched by location, the top's own clock trunk, the
partitions' views written one corner a session, and the router's repair on
extracted wires. Every level's routed netlist is proved equal to the RTL. In
zero-delay simulation `clk` and `clk_axi` now rise in the same step, and the
RTL and the final netlists land every clock-domain event on the same edge.
The router's constraint check passes at every level, the M6 crossings over
the sensor keep to the ceiling, and CI runs its levels and checks side by
side (about 40 minutes).

Open:

- `make signoff` has not yet run in one piece from a clean checkout, so the
  design is not yet signed off. On the closing layouts the top's full run
  and the setup partition's timing, IR, DRC and LVS checks have run (r14).
- The setup partition's utilization (45.2% placed against the 62% start) and
  the die-area goals of the setup partition (23,661 against 20,310 um²) and
  the top (156,139 against 152,700 um²), because no arrangement at 62%
  (48.2 um) routed (runs r04 and r12). Listed in
  [signoff/pending](signoff/pending).
- The margins are thin: the lane keeps +0.7 ps of setup and +0.6 ps of hold,
  and flat hold is +0.5 ps. Paths that touch an SRAM are estimates.
- The top's VSS drop is 1.98% of its 2.0% share (summed 2.88% of 3%).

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
checks (lock, design, bench, mutants and coverage) at every level. Levels and
checks run side by side where the machine's memory allows, and each group's
lines are printed when it ends. CI prints a pass and fail count, and fails on
any miss that `signoff/pending` does not list.

`make signoff` rebuilds every level from its sources to GDS, runs the full
sign-off of each level one at a time (partitions first), and then the
project's own checks: layout checks per level and over the design, scan shift,
flat timing and insertion delay across the levels, the four-state check, the
edge bench on the final netlists and the alarm's paths. It ends with the
hand-off files and the integration notes' tables. It takes about five hours
and runs outside CI. Its failures are the next work.

`make LEVEL=vde_lane final` (or `vde_setup`, `brent_vde`) builds one level to
GDS under `build/`, which may be a link to a cache folder, and `views` writes
a partition's abstract and timing views for the top. Each stage reruns only
when the content of its inputs changes. The layout is repeatable at a fixed
thread count, which the tool layer sets to eight.

`make handoff` brings every level's stages up to date and gathers the files
for chip integration in `build/handoff`, one folder per level and one for
the sensor, with a manifest of sizes, checksums and origins
(`MANIFEST.rst`). It fails unless every file is present and not empty, every
LEF and Liberty file reads back in OpenROAD and every GDS defines each cell
that it references, the SRAMs and the sensor aside. It also refuses a working
tree that differs from its commit, unless given `HANDOFF_LOCAL_CHANGES=allow`.
Its own sessions run at `HANDOFF_THREADS`, because setting `THREADS` would
rebuild every level. `make handoff-case` runs the check on a broken copy,
where it must fail. Both need the final layouts and run outside CI.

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
`make integration-tables-case` runs its pin check on broken copies of a small
top, where it must fail.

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
