=============================
Brent-VDE Hand-off Manifest
=============================

1. Source
=========

The files were gathered by ``make handoff`` at 2026-12-25 21:41 UTC, from
commit ``2b95e3cc919ea28fee9e39bc0d23c84a0e968d3d``, whose subject is
"Sign-off record: figures of the base top brent_vde on the mended setup
partition (signoff run --record -j 8)".

The working tree matched that commit.

Each level's stages were brought up to date with the working tree before
its files were taken, so every file of a level comes from the final
database below. The final-stage key is the hash of that stage's
inputs and command, as kept in the level's stamp.

=========  =============================  ===========  ================================================================  ================
Level      Database                       Bytes        SHA-256                                                           Final-stage key
=========  =============================  ===========  ================================================================  ================
vde_setup  ``build/vde_setup/final.odb``  109,145,598  222248e98f213d71995fa3db881e3ce4e1797e6c2b5259dfc99de46e8030a1fe  4d5362d8778cfa55
vde_lane   ``build/vde_lane/final.odb``   167,511,813  46ba4e4f1658a228ab80d1bb40a2c10373690c1dd3a594b492192a035894f2cd  6a44e2f8099e3fac
brent_vde  ``build/brent_vde/final.odb``  91,684,502   1c8b22e02736f2cd7acbd872ac7367336bee75715de8007d3265a4f6ee0167a9  be162d278ce3481d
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
``vde_setup/vde_setup.gds``                           72,743,268   c34af5675eb7eee69c4ae3630be5e80365b06be454a30d85db45efdae078bd25  ``build/vde_setup/final/vde_setup.gds``                           4.4
``vde_setup/vde_setup.v``                             5,597,183    010cf5ebd5932533782e403f7a4420f37bd9356febd3a10c12a7308e122d17fa  ``build/vde_setup/final/vde_setup.v``                             4.6
``vde_setup/vde_setup_power.v``                       10,400,962   bf2fad1d80b4dbb017c65bfcee6b53734b24031e8e88f8912cdb105e98bdeda3  ``build/vde_setup/final.odb``                                     4.6
``vde_setup/vde_setup.lef``                           431,867      a33c3456ef2dee7496ddaf41689ec8258b17807a1a78aee09d707b1aefe815fc  ``build/vde_setup/views/vde_setup.lef``
``vde_setup/vde_setup_ss.lib``                        3,245,243    dcac6538a122010ce5ffff327b3f634936836593fddbc4a4f28f5c7fa301131b  ``build/vde_setup/views/vde_setup_ss.lib``                        4.1
``vde_setup/vde_setup_tt.lib``                        3,305,031    a9b75ea644571b5d32bba7fb64efa21904386fa6f2b0783ac46fa9c05ae0cb5d  ``build/vde_setup/views/vde_setup_tt.lib``                        4.1
``vde_setup/vde_setup_ff.lib``                        3,359,597    7755f7d3a7ddd1aca87d03dcc9fba60354202e5597d4acb37d2457e90f30a3d1  ``build/vde_setup/views/vde_setup_ff.lib``                        4.1
``vde_setup/vde_setup_ss.spef``                       93,846,062   a5e4fdfbb337cdd977119f695cf0ed5fe88426ab3c1f6974dbae98ff08bea49e  ``build/vde_setup/final/vde_setup_ss.spef``                       4.3
``vde_setup/vde_setup_tt.spef``                       93,846,062   a5e4fdfbb337cdd977119f695cf0ed5fe88426ab3c1f6974dbae98ff08bea49e  ``build/vde_setup/final/vde_setup_tt.spef``                       4.3
``vde_setup/vde_setup_ff.spef``                       93,846,062   a5e4fdfbb337cdd977119f695cf0ed5fe88426ab3c1f6974dbae98ff08bea49e  ``build/vde_setup/final/vde_setup_ff.spef``                       4.3
``vde_setup/vde_setup_func_ss.sdc``                   549,331      0fba0305fef7df07582539bea3f6c5c8061863ae0e98145042b023759ba90f6d  ``constraints/vde_setup_func.sdc on build/vde_setup/final.odb``   4.7
``vde_setup/vde_setup_func_tt.sdc``                   524,757      efa8d2d630a80f8699aa581dcc04444806ce0c8038e07932f5f1599a932a33b9  ``constraints/vde_setup_func.sdc on build/vde_setup/final.odb``   4.7
``vde_setup/vde_setup_func_ff.sdc``                   502,417      7f032a7fb4303c9dedd9df7f4c1ae399e66b508530a8720e6df87b19823dc31d  ``constraints/vde_setup_func.sdc on build/vde_setup/final.odb``   4.7
``vde_setup/vde_setup_shift_ss.sdc``                  510,227      06dc1842516dee9e24d376c9a87a1c78ff0d31a14d3dc0f3ca2fb05e33950beb  ``constraints/vde_setup_shift.sdc on build/vde_setup/final.odb``  4.7
``vde_setup/vde_setup_shift_tt.sdc``                  510,227      9740b18d2af7af8c40d64733bb5f0662a04183fd1ed588ab36ba26ea6ad5e0f0  ``constraints/vde_setup_shift.sdc on build/vde_setup/final.odb``  4.7
``vde_setup/vde_setup_shift_ff.sdc``                  492,355      781d9f8942ba86469d5dbc2a86594e2576a54aeb37b40b0856f4401ae3608784  ``constraints/vde_setup_shift.sdc on build/vde_setup/final.odb``  4.7
``vde_lane/vde_lane.gds``                             100,805,018  39664502028980d4702762042b59c24723a4a7b2c1646a3379575f7279105eae  ``build/vde_lane/final/vde_lane.gds``                             4.4
``vde_lane/vde_lane.v``                               11,692,192   baa0e5fc65517c1118a4a732dff46a99ca58b9b742944ff6636027cd14b4f42a  ``build/vde_lane/final/vde_lane.v``                               4.6
``vde_lane/vde_lane_power.v``                         19,232,694   8aac0094bd09169dedb9082f1f611442aa35b081943ce9143d23f3486039349f  ``build/vde_lane/final.odb``                                      4.6
``vde_lane/vde_lane.lef``                             257,706      5d2d0abedcd75ed5e1e30d451d0bc06ee9684b73e0711462f1f61c72ebea25f0  ``build/vde_lane/views/vde_lane.lef``
``vde_lane/vde_lane_ss.lib``                          609,526      ed09e69a5511452397b5844c1ed2ed1e22e62d9ec6f088fdf1ca43d321c02a80  ``build/vde_lane/views/vde_lane_ss.lib``                          4.1
``vde_lane/vde_lane_tt.lib``                          621,866      1997b4ec57886402636644dcfead11f24502196d562ef457c0d7dd0614424f30  ``build/vde_lane/views/vde_lane_tt.lib``                          4.1
``vde_lane/vde_lane_ff.lib``                          614,030      7a9d47f792dc499b167a77ab9002f2de768ebd01db83d55b93e476a6f54b9a0e  ``build/vde_lane/views/vde_lane_ff.lib``                          4.1
``vde_lane/vde_lane_ss.spef``                         76,285,249   e1dec58a0d5541f549c3e8d14289543c7e5d307c684821174fb0403cac3c0e19  ``build/vde_lane/final/vde_lane_ss.spef``                         4.3
``vde_lane/vde_lane_tt.spef``                         76,285,249   e1dec58a0d5541f549c3e8d14289543c7e5d307c684821174fb0403cac3c0e19  ``build/vde_lane/final/vde_lane_tt.spef``                         4.3
``vde_lane/vde_lane_ff.spef``                         76,285,249   e1dec58a0d5541f549c3e8d14289543c7e5d307c684821174fb0403cac3c0e19  ``build/vde_lane/final/vde_lane_ff.spef``                         4.3
``vde_lane/vde_lane_func_ss.sdc``                     97,627       5f1ac138963e9c51ecc125d204ae0589a5688b2fa09d0e4761db0fa7092b64d4  ``constraints/vde_lane_func.sdc on build/vde_lane/final.odb``     4.7
``vde_lane/vde_lane_func_tt.sdc``                     88,695       bc58f1b1fdd061fe5d5c9e010429579cda1c5d937e6df04ac398a5fb8fe1fa05  ``constraints/vde_lane_func.sdc on build/vde_lane/final.odb``     4.7
``vde_lane/vde_lane_func_ff.sdc``                     95,597       b3a714a38d994622eff32d6a9033f01b94d6d73bedb4fec11b9481bfebb33b89  ``constraints/vde_lane_func.sdc on build/vde_lane/final.odb``     4.7
``vde_lane/vde_lane_shift_ss.sdc``                    93,355       cac1a7cac9b40b7d053c24f6421bb83c1938b2013703c62ef7c712a3906d5661  ``constraints/vde_lane_shift.sdc on build/vde_lane/final.odb``    4.7
``vde_lane/vde_lane_shift_tt.sdc``                    95,791       f7b2ec2181a5a4686fa68c08e1bf55f648b7b8e30d389f3ae8334a7deaa9c506  ``constraints/vde_lane_shift.sdc on build/vde_lane/final.odb``    4.7
``vde_lane/vde_lane_shift_ff.sdc``                    84,017       c656d98e681adaf6a36ad22033d3484919dcecefdd7c93426646b66847fe0548  ``constraints/vde_lane_shift.sdc on build/vde_lane/final.odb``    4.7
``brent_vde/brent_vde.gds``                           215,166,320  c2339642264eb0e5f0055f618965253414dcdbdf0fe5d62b7d8117db909f650f  ``build/brent_vde/final/brent_vde.gds``                           4.4
``brent_vde/brent_vde.v``                             2,294,677    19e099c4e6938435a66107bd30ed9294845306081d94460d9b6b8533e9233668  ``build/brent_vde/final/brent_vde.v``                             4.6
``brent_vde/brent_vde_power.v``                       9,691,266    c7b39852c8493431b720561ca6e3f30632e15deeeba04f208de798d4353fa472  ``build/brent_vde/final.odb``                                     4.6
``brent_vde/brent_vde.lef``                           1,031,977    ba4ede472330871ee2cebc729fdc8795cf3f7e9643144eb55d6fd420409a4923  ``build/brent_vde/final.odb``                                     4.5
``brent_vde/brent_vde_ss.lib``                        5,149,247    c8e3e6c2cbd76d4373823acea688bd4997eeb3d5e9a629cf34cdf7af19fd49fd  ``build/brent_vde/final.odb``                                     4.1, 4.5
``brent_vde/brent_vde_tt.lib``                        5,018,846    9b85f096f9b32abc4090b78ef9e625b2eb9c61d02e4cb476916f35cd46569414  ``build/brent_vde/final.odb``                                     4.1, 4.5
``brent_vde/brent_vde_ff.lib``                        4,961,186    28d9ab3a7d788dd1b44a0e76a65ec125f217bb87674c77f26ccf2ad5f15f4d6f  ``build/brent_vde/final.odb``                                     4.1, 4.5
``brent_vde/brent_vde_ss.spef``                       40,843,979   3c50502b9f6866fd6589ad443cc44eec1014593c3d93d9c095c2892ecc0586af  ``build/brent_vde/final/brent_vde_ss.spef``                       4.3
``brent_vde/brent_vde_tt.spef``                       40,843,979   3c50502b9f6866fd6589ad443cc44eec1014593c3d93d9c095c2892ecc0586af  ``build/brent_vde/final/brent_vde_tt.spef``                       4.3
``brent_vde/brent_vde_ff.spef``                       40,843,979   3c50502b9f6866fd6589ad443cc44eec1014593c3d93d9c095c2892ecc0586af  ``build/brent_vde/final/brent_vde_ff.spef``                       4.3
``brent_vde/brent_vde_func_ss.sdc``                   813,288      88723bcb6eac9ef523f1e6fcc2941984768b5af3cddd048ab90417dc02312b25  ``constraints/brent_vde_func.sdc on build/brent_vde/final.odb``   4.7
``brent_vde/brent_vde_func_tt.sdc``                   848,842      3e48b6f2c7629cd1ee8cf8106c3ec1e24ede6e73f7b71055fd0af75fad352391  ``constraints/brent_vde_func.sdc on build/brent_vde/final.odb``   4.7
``brent_vde/brent_vde_func_ff.sdc``                   897,876      d9446b869da11a95e673b73b087e19f6cbb9ea33cd06da4f1a58002a9ba5efab  ``constraints/brent_vde_func.sdc on build/brent_vde/final.odb``   4.7
``brent_vde/brent_vde_shift_ss.sdc``                  813,112      b704873c4920bbe62d1699480f4936ed2d4c58fa49ecbad5b3e56d55e510c1b3  ``constraints/brent_vde_shift.sdc on build/brent_vde/final.odb``  4.7
``brent_vde/brent_vde_shift_tt.sdc``                  765,914      0a82f79ed5e5c2e9a45c5fa0057e90bb6cd59c7d1dfbabc04cf8f97785946158  ``constraints/brent_vde_shift.sdc on build/brent_vde/final.odb``  4.7
``brent_vde/brent_vde_shift_ff.sdc``                  856,520      26d2a44a577d23c3865ec0126ae610cca260faa53216a3a2edb8f516235b14be  ``constraints/brent_vde_shift.sdc on build/brent_vde/final.odb``  4.7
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

=========  =====  ======  ======  ==========  =========================  ========================
Level      Mode   Corner  Groups  Difference  Worst setup                Worst hold
=========  =====  ======  ======  ==========  =========================  ========================
vde_setup  func   ss      41      0.00        +0.30 (in credit1_valid)   +17.95 (in rst_n)
vde_setup  func   ff      41      0.00        +66.62 (in sched_grant)    +6.43 (in credit2_valid)
vde_setup  shift  ss      41      0.00        +881.99 (in desc_valid)    +12.66 (in rst_n)
vde_setup  shift  ff      41      0.00        +1029.43 (in desc_valid)   +3.68 (in credit2_valid)
vde_lane   func   ss      14      0.00        +0.39 (in vtx_ready)       +13.40 (in vtx_ready)
vde_lane   func   ff      14      0.00        +59.71 (in vtx_ready)      +1.45 (in feed_data)
vde_lane   shift  ss      14      0.00        +1082.36 (in vtx_ready)    +12.77 (in hold)
vde_lane   shift  ff      14      0.00        +1141.24 (in feed_kind)    -1.91 (in feed_data)
brent_vde  func   ss      46      0.00        +6.51 (in l1_rsp_data)     +56.88 (in out1_ready)
brent_vde  func   ff      46      0.00        +158.00 (in l1_rsp_valid)  +13.80 (in desc_valid)
brent_vde  shift  ss      46      0.00        +3670.96 (in scan_in)      +59.14 (in l1_req_ready)
brent_vde  shift  ff      46      0.00        +3811.00 (out scan_out)    +10.20 (in desc_valid)
=========  =====  ======  ======  ==========  =========================  ========================

4. Estimates and limits
=======================

4.1 SRAM paths
--------------

Paths that touch an SRAM are estimates. The platform's SRAM views
(fakeram7_64x256 and fakeram_256x64) are typical only and serve every
corner, and the constraints derate them by 10% early and late.

4.2 Sensor views
----------------

The sensor's abstract, Liberty views and model were written from the
power-management team's data sheet. Its timing was not characterized by
corner and is an estimate, and the constraints derate it by 10%. The model
must be compiled with sensor_stimulus_pkg.sv, from which it takes its alarm.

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
