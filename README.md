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
`make signoff` run from a clean checkout). Each level has passed the full
sign-off: `signoff run` gave SIGNOFF PASS on `vde_lane`, `vde_setup` and
`brent_vde`, each run on its own (run r11). The project's own
checks passed on the same layouts: flat timing across the levels, insertion
delay and skew, the design-wide SLVT, keep-out and IR checks, scan shift
through every chain and the four-state check. The design check misses the
plan's booking of M6 tracks over the sensor. The design counts as signed off
once that miss is mended and `make signoff` gives these results on a clean
checkout in one run, which has not been done yet. Three of the project's own items stay listed in
[signoff/pending](signoff/pending) (below).

The RTL is frozen at commit `c5167ee`. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

## Targets and results

The figures come from the full sign-off of each level (run r11 in
[runs/](runs/runs.rst)) on layouts built from commit `e3d947f`, which the later
commits leave unchanged, unless the row names another run. The
flat timing and the design-wide checks ran on the same layouts. Paths that
touch an SRAM are estimates, because the SRAM timing views are typical only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload of levels 3 to 6 | at least 2,000 micro-vertices per kcycle | 2,000 at every level | r11, `bench` |
| Droop alarm stops lane issue | within 4 core cycles | met in RTL and in the gate-level run of every level | r07, r11 `gatesim` |
| Lane cells (synthesis) | 136,000, sign-off fits 110,000 | 74,389 (89,391 placed) | r11 |
| Setup-and-fetch cells (synthesis) | 80,000 | 28,906 (43,588 placed) | r11 |
| Top cells | 60,000 | 10,945 (21,270 placed); 337,407 synthesized over all levels | r11 |
| Setup at SS, `func`, 714 ps | slack at least 0 | lane +0.7, setup +5.9, top +3.0 ps; flat +7.2 ps | r11, `flat-timing` |
| Hold at FF and SS | slack at least 0 | lane +0.6, setup +4.8, top +12.1 ps (FF); flat +0.5 ps | r11, `flat-timing` |
| Scan shift at 200 MHz | slack at least 0 | lane +1,072, setup +892, top +3,636 ps setup at SS; hold as above; flat passes | r11, `flat-timing` |
| Port budgets (descriptors 286, L1 357, outputs 321, AXI4-Lite 786 ps) | met in both modes | met at every level | r11, `slack` |
| Insertion delay from `clk` | 640 ps (760 ps through the divider) | 424.7 ps (`clk_axi` 413.4 ps) at SS, flat | r11, `clock-insertion` |
| Clock skew | 120 ps | 63.2 ps at SS, flat | r11, `clock-insertion` |
| SLVT share | at most 32% | lane 10.7%, setup 9.7%, top 10.1%, design 10.6% | r11, `check-layout`, `check-design` |
| Lane utilization | 64% start | 63.4% of the free area at the outline's start, 69.0% routed | r11, `check-layout` |
| Setup-and-fetch utilization | 62% start | 40.5% placed, 47.7% routed (missed, listed) | r04, r11 |
| Static IR drop VDD / VSS | 3%, shared 2% top and 1% each partition | top 1.70% / 1.96%, lane 0.46%, setup 0.75%; summed 2.42% / 2.72% | r11, `ir`, `check-design` |
| Static IR drop VDDA / VSSA | 2% at the sensor's 1 mW | 1.87% / 1.17% | r11, `ir` |
| Sensor keep-out, no signal on M1 to M4 over it | 4 um, none | nearest cell 4.006 um; no signal shape | r11, `check-design` |
| M6 tracks over the sensor | at most 80% booked | 120.9% (226 crossings on 187 tracks; missed, listed) | r11, `check-design` |
| DRC, LVS | clean | 0 violations and LVS passes at every level | r11, `drc`, `lvs` |
| Coverage | 90% of lines and branches | lines 100% at every level; branches lane 100%, setup 99.5%, top 99.8% | r11, `coverage` |
| Mutants | 85% of all, 70% of control | lane 93.3% / 95%, setup 93.3% / 95%, top 100% / 95% | r11, `mutants` |
| Four-state check after reset | no unknown control output | passes | `tb/check_x.sh` |
| Power, workload at TT | no limit | lane 75.4 mW, setup 74.7 mW, top 388.8 mW (whole block) | r11, `power` |

## Closed and open

Closed: the specification and reference model, the full RTL at the planned
size (frozen), the testbench with its runs at every level, constraints by
mode, and the flow from synthesis to GDS and hand-off views at every level,
with scan swapped and stitched by location, the top's own clock trunk, the
partitions' views written one corner a session, and the router's repair on
extracted wires. Every level's routed netlist is proved equal to the RTL.
The full sign-off of every level, flat timing and
insertion delay across the levels, the design-wide SLVT, keep-out and IR
checks, scan shift and the four-state check have run and pass, as listed
above.

Open:

- The setup partition's utilization (40.5% placed against the 62% start),
  because the narrower outlines did not route (run r04). Listed as
  `floorplan-vde_setup-utilization`.
- The top's router books 120.9% of the 187 M6 tracks over the sensor
  (226 crossings by 173 nets) where the plan allows 80% for its 138 wires.
  Listed as `layout-design-sensor_tracks`.
- The router's `check_setup` at the top counts the 22 AXI4-Lite input bits
  that the register map does not read as unconstrained endpoints. Sign-off's
  constrained check passes them and its structure check lists them as
  allowed. Listed as `flow.brent_vde.constraints`.
- The margins are thin: the lane keeps +0.7 ps of setup and +0.6 ps of hold,
  and flat hold is +0.5 ps. Paths that touch an SRAM are estimates.
- `make signoff` has not yet run in one piece from a clean checkout; run r11
  ran its steps one at a time, so the design is not yet signed off.
- The race between `clk` and `clk_axi` registers in zero-delay simulation
  ([integration notes](doc/integration.rst), section 10).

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
levels. Each of the project's own checks is also run on a broken case, where
it must fail. CI ends with the early sign-off of every placed level, the
four-state check and the sign-off command's function checks (lock, design,
bench, mutants and coverage) at every level. It prints a pass and fail count,
and fails on any miss that `signoff/pending` does not list.

`make signoff` rebuilds every level from its sources to GDS, runs the full
sign-off of each level one at a time (partitions first), and then the
project's own checks: layout checks per level and over the design, scan shift,
flat timing and insertion delay across the levels, and the four-state check.
It takes about five hours and runs outside CI. Its failures are the next
work.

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
