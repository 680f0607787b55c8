# Brent-VDE

Brent-VDE is the vector displacement expander of a ray-tracing GPU's shader
cluster. It takes displacement-mapped base triangles and delivers the
object-space position of every micro-vertex to the BVH builder, in ASAP7 at
1.40 GHz. The design has three levels: the top `brent_vde`, the
setup-and-fetch partition `vde_setup` and four copies of the lane partition
`vde_lane`, with 23 SRAM macros and a thermal and droop sensor macro. The lane
issues one micro-vertex every second cycle (`LANE_CYCLES = 2`), so the block
delivers 2 micro-vertices per cycle.

![The top placed with its partitions' views](doc/images/brent_vde_placed.png)

The design is **not signed off**. It stands at the trial netlist: the whole
RTL passes its testbench at every level, every level is placed on its
floorplan, and the partitions route. The first full pass (clock trees at every
level, the top's routing, GDS and the full sign-off) is open.

## Targets and results

The figures come from the runs named in the last column, made by `make ci` on
a clean checkout of commit `b4a0913` unless the run record says otherwise; the
later commits change no RTL (records in [runs/](runs/runs.rst)).
"Open" marks a target that has not been measured yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload of levels 3 to 6 | at least 2,000 micro-vertices per kcycle | 2,000 | `signoff --only bench`, run test=workload |
| Droop alarm stops lane issue | within 4 core cycles | met for eight 100 ps pulses at eight phases of `clk` and one long alarm | run test=alarm (r07) |
| Lane cells (synthesis) | 136,000 limit, sign-off fits 110,000 | 75,387 | r01 |
| Setup-and-fetch cells (synthesis) | 80,000 | 28,917 | r02 |
| Top cells (placement) | 60,000 | 15,184 | r06 |
| Placed timing at SS, trial netlist | WNS at least -36 ps | lane +3.2, setup +29.9, top -9.9 ps | r02, r06 |
| Setup at SS after routing, 714 ps | 0 ps | lane -17.1, setup +13.2 ps; top open | r03 |
| Hold at FF and SS | 0 ps | setup -9.6 ps at SS after routing; FF open | r03 |
| SLVT share | at most 32% | lane 8.3%, setup 10.3%, top 7.0% (placed) | r02, r06 |
| Lane utilization | 64% start | 64.6% | r02 |
| Setup-and-fetch utilization | 62% start | 43.5% (missed, listed) | r04 |
| Insertion delay / skew | 640 ps (760 via the divider) / 120 ps | partitions 231 to 270 ps, skew under 30 ps; across levels open | r03 |
| Static IR drop VDD/VSS, VDDA/VSSA | 3% shared, 2% | open | |
| Sensor keep-out, no signal on M1 to M4 over it | 4 um, none | held by the floorplan check at placement | `make check-floorplan` |
| DRC, LVS, antennas | clean | open (no GDS yet) | |
| Function checks | bench; mutants 85% and 70% | bench passes at every level; mutants 93% of all and 80 to 95% of control at every level | r07 |
| Four-state check after reset | no unknown control output | AXI outputs unknown during the power-on reset (listed) | `tb/check_x.sh`, r08 |

## Closed and open

Closed for the trial netlist: the specification and reference model, the full
RTL at the planned size, the testbench with ten runs that pass at every level,
constraints by mode for every level, the flow from synthesis to placement at
every level (to routing for the partitions) with scan swapped and stitched,
equivalence of every flow netlist with the RTL, and the early sign-off of each
placed level.

Open, each listed in [signoff/pending](signoff/pending) with its figure:
the routed lane's setup slack, the setup partition's hold after routing and
its utilization, and the AXI outputs, which are unknown during the power-on
reset (run r08 tried an enable that failed timing). Also open: the mutants
that still survive (run r07), the race between `clk` and `clk_axi` registers
in zero-delay simulation (integration notes), the lane abstract, which blocks the
router from the lane pins, so the top is not yet routed; the clock trunk of
the top; GDS, DRC, LVS and IR drop at every level; `make signoff`; and
coverage. [doc/integration.rst](doc/integration.rst) lists what can be handed
over today.

## Building and testing

The test command is `make ci` (also run by `.ci/run`). It runs the reference
model's self-test, the floating-point unit benches, the flow of every level
as far as it goes with its floorplan check and equivalence, the early
sign-off of every placed level, the four-state check, and the sign-off
command's function checks (lock, design, bench and mutants) at every level.
It ends with a pass and fail count, and fails on any miss that
`signoff/pending` does not list.

`make place LEVEL=vde_lane` (or `vde_setup`, `brent_vde`) builds one level
under `build/`, which may be a link to a cache folder. Each stage reruns only
when the content of its inputs changes.

The project needs the machine's `signoff` command, OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD, Verilator and Python 3. The synthesis, layout,
simulation and equivalence tools and the steps they run are described in
[tools/README.rst](tools/README.rst).

## Documents

- [Specification](doc/spec.rst): the design, formats, arithmetic, rates,
  clocks, resets, floorplan and budgets.
- [Interface](doc/interface.rst): ports and registers of every level.
- [Design review](doc/design_review.rst): faults found in the plan and their
  fixes.
- [Integration notes](doc/integration.rst).
