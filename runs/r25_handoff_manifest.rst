=============================
Brent-VDE Hand-off Manifest
=============================

1. Source
=========

The files were gathered by ``make handoff`` at 2026-12-24 07:29 UTC, from
commit ``c5a9fb8e9efc0d6ca0d86b6eb2f78314dcad5617``, whose subject is
"Integration notes: IR table from run r24's full sign-off; run r19's IR
reading explained".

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
brent_vde  ``build/brent_vde/final.odb``  93,777,007   78fdb654676ed58240333925560b61660c989773ec196d02f3da4c957a60ec08  9034d4ed5b073776
=========  =============================  ===========  ================================================================  ================

2. Files
========

Every file of the hand-off is listed below with its size, its SHA-256
checksum and where it was taken from. A database as the origin means
that the file was written from it for the hand-off. Notes refer to
section 3. The folder ``work`` holds the logs of the sessions that
wrote and checked the files and the SDC that the top's views were
written from, and is not part of the hand-off.

====================================================  ===========  ================================================================  =============================================  ========
File                                                  Bytes        SHA-256                                                           Taken from                                     Notes
====================================================  ===========  ================================================================  =============================================  ========
``vde_setup/vde_setup.gds``                           73,836,154   ec2be58813088d5fb9a7bb2e4f5676ff3b72544657cf81c0b2462ab34e0598be  ``build/vde_setup/final/vde_setup.gds``        3.4
``vde_setup/vde_setup.v``                             5,516,562    9b2852f5ba1da25bedcfd9c1788f7a3659016a40a64c893ffc28f50d177801c8  ``build/vde_setup/final/vde_setup.v``          3.6
``vde_setup/vde_setup_power.v``                       10,295,164   aed6262b0821f336bcb97636c5b61078e70782ab53dfe1ba651e5f691870a16e  ``build/vde_setup/final.odb``                  3.6
``vde_setup/vde_setup.lef``                           431,563      11731e75aedb53096de749b54ecbdbc205188d73f6d5c71eab61c532c9645749  ``build/vde_setup/views/vde_setup.lef``
``vde_setup/vde_setup_ss.lib``                        3,393,613    a9467f3cca2ea163f281cc72e6ea2544a53aa507c1f37ec0cc6f4ee385caf8c4  ``build/vde_setup/views/vde_setup_ss.lib``     3.1
``vde_setup/vde_setup_tt.lib``                        3,445,912    ee31434e92743ac6fe232d0c7b6a2a2035f79d6558117569fd53772dc56f1229  ``build/vde_setup/views/vde_setup_tt.lib``     3.1
``vde_setup/vde_setup_ff.lib``                        3,424,099    e75dae803fe61e094d2c61202c98c344568a6300a7dd3b12aab3d23deb372050  ``build/vde_setup/views/vde_setup_ff.lib``     3.1
``vde_setup/vde_setup_ss.spef``                       95,531,424   8d77dda26789ad1fdc107a52eeefca06cff52548ddaad2d5808698ebf28ffd2f  ``build/vde_setup/final/vde_setup_ss.spef``    3.3
``vde_setup/vde_setup_tt.spef``                       95,531,424   8d77dda26789ad1fdc107a52eeefca06cff52548ddaad2d5808698ebf28ffd2f  ``build/vde_setup/final/vde_setup_tt.spef``    3.3
``vde_setup/vde_setup_ff.spef``                       95,531,424   8d77dda26789ad1fdc107a52eeefca06cff52548ddaad2d5808698ebf28ffd2f  ``build/vde_setup/final/vde_setup_ff.spef``    3.3
``vde_setup/vde_setup_func.sdc``                      3,938        88ee554bf980c410e366fa9070e1d042e41ad86319c9bb3f848d4c4a740b4fb5  ``constraints/vde_setup_func.sdc``             3.7
``vde_setup/vde_setup_shift.sdc``                     2,803        2a439c7ce83320e4f5a652c30416db42aae4733d2a3ef4fb187b4429de504aa4  ``constraints/vde_setup_shift.sdc``            3.7
``vde_lane/vde_lane.gds``                             100,805,018  1af840f95f6e6f3d2448ea68dd40cd3bb241c71315fc974cfd913962ed9f9791  ``build/vde_lane/final/vde_lane.gds``          3.4
``vde_lane/vde_lane.v``                               11,692,192   baa0e5fc65517c1118a4a732dff46a99ca58b9b742944ff6636027cd14b4f42a  ``build/vde_lane/final/vde_lane.v``            3.6
``vde_lane/vde_lane_power.v``                         19,232,694   8aac0094bd09169dedb9082f1f611442aa35b081943ce9143d23f3486039349f  ``build/vde_lane/final.odb``                   3.6
``vde_lane/vde_lane.lef``                             257,706      5d2d0abedcd75ed5e1e30d451d0bc06ee9684b73e0711462f1f61c72ebea25f0  ``build/vde_lane/views/vde_lane.lef``
``vde_lane/vde_lane_ss.lib``                          609,526      ed09e69a5511452397b5844c1ed2ed1e22e62d9ec6f088fdf1ca43d321c02a80  ``build/vde_lane/views/vde_lane_ss.lib``       3.1
``vde_lane/vde_lane_tt.lib``                          621,866      1997b4ec57886402636644dcfead11f24502196d562ef457c0d7dd0614424f30  ``build/vde_lane/views/vde_lane_tt.lib``       3.1
``vde_lane/vde_lane_ff.lib``                          614,030      7a9d47f792dc499b167a77ab9002f2de768ebd01db83d55b93e476a6f54b9a0e  ``build/vde_lane/views/vde_lane_ff.lib``       3.1
``vde_lane/vde_lane_ss.spef``                         76,285,249   e1dec58a0d5541f549c3e8d14289543c7e5d307c684821174fb0403cac3c0e19  ``build/vde_lane/final/vde_lane_ss.spef``      3.3
``vde_lane/vde_lane_tt.spef``                         76,285,249   e1dec58a0d5541f549c3e8d14289543c7e5d307c684821174fb0403cac3c0e19  ``build/vde_lane/final/vde_lane_tt.spef``      3.3
``vde_lane/vde_lane_ff.spef``                         76,285,249   e1dec58a0d5541f549c3e8d14289543c7e5d307c684821174fb0403cac3c0e19  ``build/vde_lane/final/vde_lane_ff.spef``      3.3
``vde_lane/vde_lane_func.sdc``                        2,657        9336e079c43fe94cf4e688fd3084a100321213de95c457c7a0fe0776adc45622  ``constraints/vde_lane_func.sdc``              3.7
``vde_lane/vde_lane_shift.sdc``                       2,782        0e0ae9f2367545b57f72962d07ed6a5370aaa22f14c61073f5174918428e5bb1  ``constraints/vde_lane_shift.sdc``             3.7
``brent_vde/brent_vde.gds``                           218,144,568  6c59969122cdbcd5100230170da4cf8b73a6043af71ef98807b693540bcf712d  ``build/brent_vde/final/brent_vde.gds``        3.4
``brent_vde/brent_vde.v``                             2,393,312    1facb3a0d3f1c82eba57ea9fe203f6327d0adb6760bafefec1ad3ad99a591928  ``build/brent_vde/final/brent_vde.v``          3.6
``brent_vde/brent_vde_power.v``                       9,839,504    29a43afd6d8c12605236f4a1f71d650b2d007762c60c7b0da5f2dde470652e28  ``build/brent_vde/final.odb``                  3.6
``brent_vde/brent_vde.lef``                           1,028,566    4ff300238c2499a4759ac746794c29ac1e2fce5db12cebfa7600843576b6608a  ``build/brent_vde/final.odb``                  3.5
``brent_vde/brent_vde_ss.lib``                        5,148,603    e7b51e680008b903e5ba07c5cfde68c3243e910156d09e988eb64d9cc441a4c9  ``build/brent_vde/final.odb``                  3.1, 3.5
``brent_vde/brent_vde_tt.lib``                        4,997,532    444e807ad7acf4ddd893451d5c0438c1fed9afba953a00d1f78f8fa47e8e8737  ``build/brent_vde/final.odb``                  3.1, 3.5
``brent_vde/brent_vde_ff.lib``                        4,915,491    f4079a353dd3bfa3ef35d3827c3d9491fd304ea8bc962dc3f2189ac74fb2bcb6  ``build/brent_vde/final.odb``                  3.1, 3.5
``brent_vde/brent_vde_ss.spef``                       41,825,318   22083bb566bdc2cf2775e8ede3edb7cb1a15d894cc34449fa15e04db3584e01a  ``build/brent_vde/final/brent_vde_ss.spef``    3.3
``brent_vde/brent_vde_tt.spef``                       41,825,318   22083bb566bdc2cf2775e8ede3edb7cb1a15d894cc34449fa15e04db3584e01a  ``build/brent_vde/final/brent_vde_tt.spef``    3.3
``brent_vde/brent_vde_ff.spef``                       41,825,318   22083bb566bdc2cf2775e8ede3edb7cb1a15d894cc34449fa15e04db3584e01a  ``build/brent_vde/final/brent_vde_ff.spef``    3.3
``brent_vde/brent_vde_func.sdc``                      8,796        867b0f2c70639b7bdd366d07c036421975bf46a1de8b5e7fed13ed1ad35408e5  ``constraints/brent_vde_func.sdc``             3.7
``brent_vde/brent_vde_shift.sdc``                     8,736        32a11621861b04743cf715783d3f0968fc188f66dfdaa29e34ecac87936c7a17  ``constraints/brent_vde_shift.sdc``            3.7
``brent_vde/power_sources.toml``                      19,385       7261fc5b142be92ab0aa1e9085f59c83563f339d98e5431efd3552657b4cdc80  ``build/brent_vde/power_sources.toml``
``thermal_droop_sensor/thermal_droop_sensor.lef``     6,952        46c4a5c786e3552209b9ba51a95e8e8f2ebf4258a8ff1d6cc551feb814becc85  ``macros/sensor/thermal_droop_sensor.lef``     3.2
``thermal_droop_sensor/thermal_droop_sensor_ss.lib``  7,435        0564ff76ea45d9677626e927e00bdadeb2aebfa6fffac0e3ad881febc939f899  ``macros/sensor/thermal_droop_sensor_ss.lib``  3.2
``thermal_droop_sensor/thermal_droop_sensor_tt.lib``  7,431        b602fbba4790ef17adcb773ef18336b8223fc951dc8196a1a0f4c5b24f36e79a  ``macros/sensor/thermal_droop_sensor_tt.lib``  3.2
``thermal_droop_sensor/thermal_droop_sensor_ff.lib``  7,427        9eb6d52867189ca00997f2774c1676853535da99f22d3ae9b30ce23ad15881db  ``macros/sensor/thermal_droop_sensor_ff.lib``  3.2
``thermal_droop_sensor/thermal_droop_sensor.sv``      2,215        fc935f7e75561af01ee378dd17c9fcc7dfd6ed252c6ddeaad12f5f42ceec006d  ``macros/sensor/thermal_droop_sensor.sv``      3.2
``thermal_droop_sensor/pin_order.rst``                4,999        62707a20d268aa35f9b63eddd6e6709f5cbb280708261d44df43e45c878ee7fb  ``macros/sensor/pin_order.rst``
``thermal_droop_sensor/sensor_stimulus_pkg.sv``       341          8dba2ef9a0fbf9551c881dfdf1c198e829364561f2789ee72f8e9c1ab0809f5f  ``tb/sensor_stimulus_pkg.sv``                  3.2
====================================================  ===========  ================================================================  =============================================  ========

3. Estimates and limits
=======================

3.1 SRAM paths
--------------

Paths that touch an SRAM are estimates. The platform's SRAM views
(fakeram7_64x256 and fakeram_256x64) are typical only and serve every
corner, and the constraints derate them by 10% early and late.

3.2 Sensor views
----------------

The sensor's abstract, Liberty views and model were written from the power-
management team's data sheet. Its timing was not characterized by corner and
is an estimate, and the constraints derate it by 10%. The model must be
compiled with sensor_stimulus_pkg.sv, from which it takes its alarm.

3.3 Parasitics
--------------

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction.

3.4 Layout
----------

The SRAM cells are empty in every GDS, and the sensor's cell in the top's,
because the platform's SRAMs have no layout and the sensor's layout comes
from its owners. The top's GDS holds both partitions' layouts, checked equal
to their own GDS.

3.5 Top views
-------------

The top's views were written with the partitions' and the sensor's Liberty
views read in, one corner a session, from brent_vde_func.sdc without its
set_driving_cell line. The timing model leaves out the exceptions given with
-to or -through, which are the clock-domain crossings and the sensor's
alarm, and no port path uses them.

3.6 Netlists
------------

LEVEL.v is the final netlist without supplies and without tap, filler and
decap cells. LEVEL_power.v holds every cell with its supply connections, for
LVS.

3.7 Constraints
---------------

The SDC files source the sign-off installation's sdc.tcl
(/opt/signoff/sdc.tcl) for the mean clock arrival, so they must be read
where that file is present.
