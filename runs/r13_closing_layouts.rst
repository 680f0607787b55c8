Run r13: closing layouts before the sign-off run
================================================

The closing layouts carry the clock gate of run r41, the 56 um setup
partition of run r12 and the sensor routing of run r23. The lane's layout is
that of run r11: its inputs did not change, and its views came out identical
when the views stage reran. The setup partition and the top were rebuilt to
GDS from a copy of the working tree at the commits that carry these changes
(``make LEVEL=brent_vde final``, 12 minutes), and the checks below ran on
them. The full ``make signoff`` run from a clean checkout was not part of this
run.

==============================================  ==================  ==================  ==================
Figure                                          vde_lane (r11)      vde_setup           brent_vde
==============================================  ==================  ==================  ==================
Outline (um)                                    127.656 x 204.66    56.16 x 421.32      352.404 x 443.07
Repair, setup WNS func SS (ps)                  +0.1                +0.1                +9.6
Repair, hold WNS func FF (ps)                   +0.5                +5.2                +9.5
Sign-off timing alone, setup func SS (ps)       +0.7 (r11)          +3.6                +10.0
Sign-off timing alone, hold func FF (ps)        +0.6 (r11)          +3.1                +7.9
Router violations after repair                  0                   0                   0
Floorplan and layout checks                     pass (r11)          pass, utilization   pass
                                                                    listed
Scan shift of the routed netlist                pass (r11)          pass                pass
==============================================  ==================  ==================  ==================

The checks across the levels, on every level's final netlist and SPEF::

  flat timing func SS: setup +7.1 ps, hold +14.3 ps
  flat timing func FF: hold +0.5 ps
  flat timing shift SS: setup +3,631.0 ps, hold +14.3 ps
  clk      107,600 sinks  max 412.6 ps  min 361.8 ps  skew 50.7 ps  (SS; limits 640 and 120)
  clk_axi      120 sinks  max 394.7 ps  min 387.0 ps  skew  7.7 ps  (SS; limit 760)
  Clock-domain edges: 69 events in the RTL run, 69 in the netlist run, 0 differences
  Specification: 0 misses in the RTL run, 0 misses in the netlist run
  Droop alarm at lane issue: largest figure 2 edges, limit 4

The edge check also passed on the repaired netlists that CI builds (33 s).
The M6 track count over the sensor is 137 of 187 (73.3%), by the counting of
run r23. Not run here: the sign-off command's full checks (DRC, LVS, IR,
power, function), the design-wide layout check, which needs the sign-off IR
reports, and the hand-off target.

The lane keeps the thinnest margins (+0.7 ps setup, +0.6 ps hold), both on
its vertex port, where ``vtx_ready`` enters with the top's 75% budget and
selects the 128 output bits through one AO22 each (run r11). No hand repair
was needed in this run, since the lane was not rebuilt. A registered
``vtx_ready`` at the lane boundary would give that port a full cycle, at the
cost of a skid register of the 128-bit vertex and its valid bit in each lane
(about 130 flops, some 60 um² with scan), and one more cycle of latency for
the top's merges to stop a lane, so each merge would need one more entry of
room before it lowers ``vtx_ready``.


Later finding
-------------

The top of this run was synthesized against the setup partition's timing
views of an earlier outline. The synthesis stage hashed only the RTL, the
SDC and the script, not the partitions' views that it reads, so a reused
build kept it when those views changed. Built from an empty folder, the top
synthesizes to 10,406 cells, against the 10,671 here, and its layout differs.
Every stage now hashes every macro view that it reads, and run r15 rebuilt
every level from an empty build folder; its figures replace this run's top
figures. The lane's and setup partition's final DEF and netlists of this run
are byte-identical to run r15's (their GDS files differ only in the date
that the stream writes).
