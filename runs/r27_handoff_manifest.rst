=============================
Brent-VDE Hand-off Manifest
=============================

1. Source
=========

The files were gathered by ``make handoff`` at 2026-12-24 16:47 UTC, from
commit ``9c4a441463e1097ea44db779a95f50ee5cedaa69``, whose subject is "Hand-
off constraints as plain SDC for each mode and corner, with a port-slack
check".

The working tree matched that commit.

Each level's stages were brought up to date with the working tree before
its files were taken, so every file of a level comes from the final
database below. The final-stage key is the hash of that stage's
inputs and command, as kept in the level's stamp.

=========  =============================  ===========  ================================================================  ================
Level      Database                       Bytes        SHA-256                                                           Final-stage key
=========  =============================  ===========  ================================================================  ================
vde_setup  ``build/vde_setup/final.odb``  109,875,628  744c6db18bde6e73fbfe093c4d9f3f516cf74a6a7ee0591059f63c5963e94871  d0bcc8901a858e97
vde_lane   ``build/vde_lane/final.odb``   167,511,813  46ba4e4f1658a228ab80d1bb40a2c10373690c1dd3a594b492192a035894f2cd  6a44e2f8099e3fac
brent_vde  ``build/brent_vde/final.odb``  93,777,007   78fdb654676ed58240333925560b61660c989773ec196d02f3da4c957a60ec08  86cce6b3410329ff
=========  =============================  ===========  ================================================================  ================

2. Files
========

Every file of the hand-off is listed below with its size, its SHA-256
checksum and where it was taken from. A database as the origin means
that the file was written from it for the hand-off. Notes refer to
section 4. The folder ``work`` holds the logs of the sessions that
wrote and checked the files and the SDC that the top's views were
written from, and is not part of the hand-off.

====================================================  ===========  ================================================================  ================================================================  ========
File                                                  Bytes        SHA-256                                                           Taken from                                                        Notes
====================================================  ===========  ================================================================  ================================================================  ========
``vde_setup/vde_setup.gds``                           73,836,154   52d5c777bef87dfd190f59f65bc4ddfdbfe0daf638a4beb7746390d602363f86  ``build/vde_setup/final/vde_setup.gds``                           4.4
``vde_setup/vde_setup.v``                             5,516,562    9b2852f5ba1da25bedcfd9c1788f7a3659016a40a64c893ffc28f50d177801c8  ``build/vde_setup/final/vde_setup.v``                             4.6
``vde_setup/vde_setup_power.v``                       10,295,164   aed6262b0821f336bcb97636c5b61078e70782ab53dfe1ba651e5f691870a16e  ``build/vde_setup/final.odb``                                     4.6
``vde_setup/vde_setup.lef``                           431,563      11731e75aedb53096de749b54ecbdbc205188d73f6d5c71eab61c532c9645749  ``build/vde_setup/views/vde_setup.lef``
``vde_setup/vde_setup_ss.lib``                        3,393,613    a9467f3cca2ea163f281cc72e6ea2544a53aa507c1f37ec0cc6f4ee385caf8c4  ``build/vde_setup/views/vde_setup_ss.lib``                        4.1
``vde_setup/vde_setup_tt.lib``                        3,445,912    ee31434e92743ac6fe232d0c7b6a2a2035f79d6558117569fd53772dc56f1229  ``build/vde_setup/views/vde_setup_tt.lib``                        4.1
``vde_setup/vde_setup_ff.lib``                        3,424,099    e75dae803fe61e094d2c61202c98c344568a6300a7dd3b12aab3d23deb372050  ``build/vde_setup/views/vde_setup_ff.lib``                        4.1
``vde_setup/vde_setup_ss.spef``                       95,531,424   8d77dda26789ad1fdc107a52eeefca06cff52548ddaad2d5808698ebf28ffd2f  ``build/vde_setup/final/vde_setup_ss.spef``                       4.3
``vde_setup/vde_setup_tt.spef``                       95,531,424   8d77dda26789ad1fdc107a52eeefca06cff52548ddaad2d5808698ebf28ffd2f  ``build/vde_setup/final/vde_setup_tt.spef``                       4.3
``vde_setup/vde_setup_ff.spef``                       95,531,424   8d77dda26789ad1fdc107a52eeefca06cff52548ddaad2d5808698ebf28ffd2f  ``build/vde_setup/final/vde_setup_ff.spef``                       4.3
``vde_setup/vde_setup_func_ss.sdc``                   547,097      41f76cee5fc10396d81130acf5a8aa31613c4c6bc6c64a74759911d55503577a  ``constraints/vde_setup_func.sdc on build/vde_setup/final.odb``   4.7
``vde_setup/vde_setup_func_tt.sdc``                   549,331      7d008be2b7624e98815eb25628bb5c20bdfd5325093c623f4b124f1bdb2f002b  ``constraints/vde_setup_func.sdc on build/vde_setup/final.odb``   4.7
``vde_setup/vde_setup_func_ff.sdc``                   549,331      1c48c11cca59695d02321fe4a1f38c36f41b17fcd27f1e6980345a8ef664f645  ``constraints/vde_setup_func.sdc on build/vde_setup/final.odb``   4.7
``vde_setup/vde_setup_shift_ss.sdc``                  494,589      b186fc45b785c669bf71ab28d93b5299e7d0aae45bdd2d3cd1ce4125d9af22ec  ``constraints/vde_setup_shift.sdc on build/vde_setup/final.odb``  4.7
``vde_setup/vde_setup_shift_tt.sdc``                  487,887      a2b0ef28fed01b6d1477b77e84f9d20161354e0865a87d38b5ec61d0a23dc58f  ``constraints/vde_setup_shift.sdc on build/vde_setup/final.odb``  4.7
``vde_setup/vde_setup_shift_ff.sdc``                  530,333      852e917a4015aa2ec57053732c6a8f5a2e124c23030494f1d703edf9750682d5  ``constraints/vde_setup_shift.sdc on build/vde_setup/final.odb``  4.7
``vde_lane/vde_lane.gds``                             100,805,018  73652f706368e1d945196ea13e2c65d33f704944bacd20ea252f74bfc3fe32a0  ``build/vde_lane/final/vde_lane.gds``                             4.4
``vde_lane/vde_lane.v``                               11,692,192   baa0e5fc65517c1118a4a732dff46a99ca58b9b742944ff6636027cd14b4f42a  ``build/vde_lane/final/vde_lane.v``                               4.6
``vde_lane/vde_lane_power.v``                         19,232,694   8aac0094bd09169dedb9082f1f611442aa35b081943ce9143d23f3486039349f  ``build/vde_lane/final.odb``                                      4.6
``vde_lane/vde_lane.lef``                             257,706      5d2d0abedcd75ed5e1e30d451d0bc06ee9684b73e0711462f1f61c72ebea25f0  ``build/vde_lane/views/vde_lane.lef``
``vde_lane/vde_lane_ss.lib``                          609,526      ed09e69a5511452397b5844c1ed2ed1e22e62d9ec6f088fdf1ca43d321c02a80  ``build/vde_lane/views/vde_lane_ss.lib``                          4.1
``vde_lane/vde_lane_tt.lib``                          621,866      1997b4ec57886402636644dcfead11f24502196d562ef457c0d7dd0614424f30  ``build/vde_lane/views/vde_lane_tt.lib``                          4.1
``vde_lane/vde_lane_ff.lib``                          614,030      7a9d47f792dc499b167a77ab9002f2de768ebd01db83d55b93e476a6f54b9a0e  ``build/vde_lane/views/vde_lane_ff.lib``                          4.1
``vde_lane/vde_lane_ss.spef``                         76,285,249   e1dec58a0d5541f549c3e8d14289543c7e5d307c684821174fb0403cac3c0e19  ``build/vde_lane/final/vde_lane_ss.spef``                         4.3
``vde_lane/vde_lane_tt.spef``                         76,285,249   e1dec58a0d5541f549c3e8d14289543c7e5d307c684821174fb0403cac3c0e19  ``build/vde_lane/final/vde_lane_tt.spef``                         4.3
``vde_lane/vde_lane_ff.spef``                         76,285,249   e1dec58a0d5541f549c3e8d14289543c7e5d307c684821174fb0403cac3c0e19  ``build/vde_lane/final/vde_lane_ff.spef``                         4.3
``vde_lane/vde_lane_func_ss.sdc``                     97,627       7488aedd65e2fe8fe245939eafc395e3bfe6840470242e86d1af556112fb673d  ``constraints/vde_lane_func.sdc on build/vde_lane/final.odb``     4.7
``vde_lane/vde_lane_func_tt.sdc``                     88,695       0776e9c9df24c2ae055a1da907e71bc1f96f531edaa56da367aca3a1157577ce  ``constraints/vde_lane_func.sdc on build/vde_lane/final.odb``     4.7
``vde_lane/vde_lane_func_ff.sdc``                     95,597       16e154ca2f93c6fdbb9326b845f1147e73c9dfe5d206dcd9ad1a38f99e610cd8  ``constraints/vde_lane_func.sdc on build/vde_lane/final.odb``     4.7
``vde_lane/vde_lane_shift_ss.sdc``                    93,355       50689ba1b48db66ab9a304364e799e11511592eef017f991fbb6bbaf61260e1a  ``constraints/vde_lane_shift.sdc on build/vde_lane/final.odb``    4.7
``vde_lane/vde_lane_shift_tt.sdc``                    95,791       9b745a9899c316d8d69ac8f5a110b9d69be8c5a08594281c4035d2669347ea31  ``constraints/vde_lane_shift.sdc on build/vde_lane/final.odb``    4.7
``vde_lane/vde_lane_shift_ff.sdc``                    84,017       4f1c5761006236e505baa699a92a57250cbb70a6bab4f61e12616581594af4ae  ``constraints/vde_lane_shift.sdc on build/vde_lane/final.odb``    4.7
``brent_vde/brent_vde.gds``                           218,144,568  4f560df0ac68d8a36257589607f13678f2fdc673f2c80d977121b1d9371a94ea  ``build/brent_vde/final/brent_vde.gds``                           4.4
``brent_vde/brent_vde.v``                             2,393,312    1facb3a0d3f1c82eba57ea9fe203f6327d0adb6760bafefec1ad3ad99a591928  ``build/brent_vde/final/brent_vde.v``                             4.6
``brent_vde/brent_vde_power.v``                       9,839,504    29a43afd6d8c12605236f4a1f71d650b2d007762c60c7b0da5f2dde470652e28  ``build/brent_vde/final.odb``                                     4.6
``brent_vde/brent_vde.lef``                           1,028,566    4ff300238c2499a4759ac746794c29ac1e2fce5db12cebfa7600843576b6608a  ``build/brent_vde/final.odb``                                     4.5
``brent_vde/brent_vde_ss.lib``                        5,148,603    e7b51e680008b903e5ba07c5cfde68c3243e910156d09e988eb64d9cc441a4c9  ``build/brent_vde/final.odb``                                     4.1, 4.5
``brent_vde/brent_vde_tt.lib``                        4,997,532    444e807ad7acf4ddd893451d5c0438c1fed9afba953a00d1f78f8fa47e8e8737  ``build/brent_vde/final.odb``                                     4.1, 4.5
``brent_vde/brent_vde_ff.lib``                        4,915,491    f4079a353dd3bfa3ef35d3827c3d9491fd304ea8bc962dc3f2189ac74fb2bcb6  ``build/brent_vde/final.odb``                                     4.1, 4.5
``brent_vde/brent_vde_ss.spef``                       41,825,318   22083bb566bdc2cf2775e8ede3edb7cb1a15d894cc34449fa15e04db3584e01a  ``build/brent_vde/final/brent_vde_ss.spef``                       4.3
``brent_vde/brent_vde_tt.spef``                       41,825,318   22083bb566bdc2cf2775e8ede3edb7cb1a15d894cc34449fa15e04db3584e01a  ``build/brent_vde/final/brent_vde_tt.spef``                       4.3
``brent_vde/brent_vde_ff.spef``                       41,825,318   22083bb566bdc2cf2775e8ede3edb7cb1a15d894cc34449fa15e04db3584e01a  ``build/brent_vde/final/brent_vde_ff.spef``                       4.3
``brent_vde/brent_vde_func_ss.sdc``                   852,150      b252a0061ec4780f2e7bd61ded3ca8060b12c59dc473c237f0ac5bcf52a13491  ``constraints/brent_vde_func.sdc on build/brent_vde/final.odb``   4.7
``brent_vde/brent_vde_func_tt.sdc``                   848,498      3d9567851ec92344de90812ecebae0c7cdf5e0e9767d995749b424aa0f0a649d  ``constraints/brent_vde_func.sdc on build/brent_vde/final.odb``   4.7
``brent_vde/brent_vde_func_ff.sdc``                   848,018      4771a89b6861abe750d40b65a0cd92e0093288ef5eca14809322f1a75110d0b5  ``constraints/brent_vde_func.sdc on build/brent_vde/final.odb``   4.7
``brent_vde/brent_vde_shift_ss.sdc``                  848,226      7c82b4fff2dabb7877cb52cf68fbb7704ba7b07e90cacdacbb3fb99a6d101a59  ``constraints/brent_vde_shift.sdc on build/brent_vde/final.odb``  4.7
``brent_vde/brent_vde_shift_tt.sdc``                  822,062      4cc03a978bbfdd74b4ba78da5b699269973cdeb45355efe279cb0ae3a1d9bed9  ``constraints/brent_vde_shift.sdc on build/brent_vde/final.odb``  4.7
``brent_vde/brent_vde_shift_ff.sdc``                  810,818      994aa7c815ea85821568dcd950b99e43e63e81e589cb6956026e187e906bf0ba  ``constraints/brent_vde_shift.sdc on build/brent_vde/final.odb``  4.7
``brent_vde/power_sources.toml``                      19,385       7261fc5b142be92ab0aa1e9085f59c83563f339d98e5431efd3552657b4cdc80  ``build/brent_vde/power_sources.toml``
``thermal_droop_sensor/thermal_droop_sensor.lef``     6,952        46c4a5c786e3552209b9ba51a95e8e8f2ebf4258a8ff1d6cc551feb814becc85  ``macros/sensor/thermal_droop_sensor.lef``                        4.2
``thermal_droop_sensor/thermal_droop_sensor_ss.lib``  7,435        0564ff76ea45d9677626e927e00bdadeb2aebfa6fffac0e3ad881febc939f899  ``macros/sensor/thermal_droop_sensor_ss.lib``                     4.2
``thermal_droop_sensor/thermal_droop_sensor_tt.lib``  7,431        b602fbba4790ef17adcb773ef18336b8223fc951dc8196a1a0f4c5b24f36e79a  ``macros/sensor/thermal_droop_sensor_tt.lib``                     4.2
``thermal_droop_sensor/thermal_droop_sensor_ff.lib``  7,427        9eb6d52867189ca00997f2774c1676853535da99f22d3ae9b30ce23ad15881db  ``macros/sensor/thermal_droop_sensor_ff.lib``                     4.2
``thermal_droop_sensor/thermal_droop_sensor.sv``      2,215        fc935f7e75561af01ee378dd17c9fcc7dfd6ed252c6ddeaad12f5f42ceec006d  ``macros/sensor/thermal_droop_sensor.sv``                         4.2
``thermal_droop_sensor/pin_order.rst``                4,999        62707a20d268aa35f9b63eddd6e6709f5cbb280708261d44df43e45c878ee7fb  ``macros/sensor/pin_order.rst``
``thermal_droop_sensor/sensor_stimulus_pkg.sv``       341          8dba2ef9a0fbf9551c881dfdf1c198e829364561f2789ee72f8e9c1ab0809f5f  ``tb/sensor_stimulus_pkg.sv``                                     4.2
====================================================  ===========  ================================================================  ================================================================  ========

3. Constraint check
===================

Each hand-off SDC was read in an OpenSTA session that could source no file,
on the level's hand-off netlist, SPEF and Liberty, and the project's own SDC
in a session of its own on the same files. The worst slack of every port
group (a port or a bus, inputs and outputs apart) had to agree within 0.5
ps. The table gives the largest difference and the worst port slacks under
the hand-off SDC, in ps.

=========  =====  ======  ======  ==========  =========================  =========================
Level      Mode   Corner  Groups  Difference  Worst setup                Worst hold
=========  =====  ======  ======  ==========  =========================  =========================
vde_setup  func   ss      41      0.00        +0.03 (in sched_grant)     +21.20 (in l1_rsp_data)
vde_setup  func   ff      41      0.00        +62.37 (in rst_n)          +5.12 (in credit3_valid)
vde_setup  shift  ss      41      0.00        +905.20 (in desc_valid)    +12.89 (in credit3_valid)
vde_setup  shift  ff      41      0.00        +1027.20 (in desc_valid)   +0.68 (in credit3_valid)
vde_lane   func   ss      14      0.00        +0.39 (in vtx_ready)       +13.40 (in vtx_ready)
vde_lane   func   ff      14      0.00        +59.71 (in vtx_ready)      +1.45 (in feed_data)
vde_lane   shift  ss      14      0.00        +1082.36 (in vtx_ready)    +12.77 (in hold)
vde_lane   shift  ff      14      0.00        +1141.24 (in feed_kind)    -1.91 (in feed_data)
brent_vde  func   ss      46      0.00        +3.36 (in l1_rsp_data)     +63.47 (in l1_req_ready)
brent_vde  func   ff      46      0.00        +162.06 (in l1_rsp_valid)  +18.62 (in l1_req_ready)
brent_vde  shift  ss      46      0.00        +3668.51 (in scan_in)      +56.32 (in l1_req_ready)
brent_vde  shift  ff      46      0.00        +3799.39 (out scan_out)    +13.98 (in l1_req_ready)
=========  =====  ======  ======  ==========  =========================  =========================

4. Estimates and limits
=======================

4.1 SRAM paths
--------------

Paths that touch an SRAM are estimates. The platform's SRAM views
(fakeram7_64x256 and fakeram_256x64) are typical only and serve every
corner, and the constraints derate them by 10% early and late.

4.2 Sensor views
----------------

The sensor's abstract, Liberty views and model were written from the power-
management team's data sheet. Its timing was not characterized by corner and
is an estimate, and the constraints derate it by 10%. The model must be
compiled with sensor_stimulus_pkg.sv, from which it takes its alarm.

4.3 Parasitics
--------------

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction.

4.4 Layout
----------

The SRAM cells are empty in every GDS, and the sensor's cell in the top's,
because the platform's SRAMs have no layout and the sensor's layout comes
from its owners. The top's GDS holds both partitions' layouts, checked equal
to their own GDS.

4.5 Top views
-------------

The top's views were written with the partitions' and the sensor's Liberty
views read in, one corner a session, from brent_vde_func.sdc without its
set_driving_cell line. The timing model leaves out the exceptions given with
-to or -through, which are the clock-domain crossings and the sensor's
alarm, and no port path uses them.

4.6 Netlists
------------

LEVEL.v is the final netlist without supplies and without tap, filler and
decap cells. LEVEL_power.v holds every cell with its supply connections, for
LVS.

4.7 Constraints
---------------

LEVEL_MODE_CORNER.sdc holds the level's constraints in one mode for one
corner, written from its final database. Each port delay counts from the
clock's arrival at the register named by its -reference_pin, the register
nearest the clock's mean arrival at that corner, and the file's header gives
the mean. The files source nothing and read in any SDC timer; make handoff
checks that each gives the port slacks of the project's own constraints at
SS and FF.
