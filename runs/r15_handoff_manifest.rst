=============================
Brent-VDE Hand-off Manifest
=============================

1. Source
=========

The files were gathered by ``make handoff`` at 2026-12-23 15:12 UTC, from
commit ``94f658aa3a73aa1d747a489df12e9b8e9b80d2e5``, whose subject is "make
signoff: six jobs for a partition's run, eight for the top's".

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
brent_vde  ``build/brent_vde/final.odb``  90,219,524   922b2c3b1425c02cb2ff7ee800bd95f2c58c62122a82c48280cbd223ffcfc24d  32d55278bca8a8e4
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
``vde_setup/vde_setup.gds``                           73,836,154   0023e2eb624ebc403e5ba89846c9f7125289ebd04e367b9e8afef2181543b863  ``build/vde_setup/final/vde_setup.gds``        3.4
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
``vde_lane/vde_lane.gds``                             100,805,018  87fcee4087e84063ad84d16a078b65bec49ef1f63cd145cd0937f6108910becc  ``build/vde_lane/final/vde_lane.gds``          3.4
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
``brent_vde/brent_vde.gds``                           214,695,264  def4f9cdcd580e5dbbd4e77d071d1f63ced42518b6ebd349074e8aaed9cf20f6  ``build/brent_vde/final/brent_vde.gds``        3.4
``brent_vde/brent_vde.v``                             2,209,096    f0e644560f083fcc9cb537c3985e11d588574f240c681275180ea18af96dc253  ``build/brent_vde/final/brent_vde.v``          3.6
``brent_vde/brent_vde_power.v``                       9,554,922    8645c92801acf971fd395ae6bb7fe2c78b43edf1cc5a63fb82fcb6773054448a  ``build/brent_vde/final.odb``                  3.6
``brent_vde/brent_vde.lef``                           1,027,339    54c54b69c344f376eb4e6329ca264cb00d4e93c16e9ab643da4234865868e1eb  ``build/brent_vde/final.odb``                  3.5
``brent_vde/brent_vde_ss.lib``                        5,129,394    2db7c5d3f61952b71faa7920ff70a34598d8957d7ac626bec2557236c10e13b8  ``build/brent_vde/final.odb``                  3.1, 3.5
``brent_vde/brent_vde_tt.lib``                        4,976,517    ff34a9845c4af76e4261c88f82591c38116e24ae605c8ce2fbec1145e0687597  ``build/brent_vde/final.odb``                  3.1, 3.5
``brent_vde/brent_vde_ff.lib``                        4,870,875    24551efa6e8019a1d04e4531fb35189b91c5e0eb95629d2fb7df603acbb05659  ``build/brent_vde/final.odb``                  3.1, 3.5
``brent_vde/brent_vde_ss.spef``                       38,244,882   78aee8ce729963e2f832f911a958541d464fa894eef8e3e397709c9247974d9a  ``build/brent_vde/final/brent_vde_ss.spef``    3.3
``brent_vde/brent_vde_tt.spef``                       38,244,882   78aee8ce729963e2f832f911a958541d464fa894eef8e3e397709c9247974d9a  ``build/brent_vde/final/brent_vde_tt.spef``    3.3
``brent_vde/brent_vde_ff.spef``                       38,244,882   78aee8ce729963e2f832f911a958541d464fa894eef8e3e397709c9247974d9a  ``build/brent_vde/final/brent_vde_ff.spef``    3.3
``brent_vde/brent_vde_func.sdc``                      8,796        867b0f2c70639b7bdd366d07c036421975bf46a1de8b5e7fed13ed1ad35408e5  ``constraints/brent_vde_func.sdc``             3.7
``brent_vde/brent_vde_shift.sdc``                     8,736        32a11621861b04743cf715783d3f0968fc188f66dfdaa29e34ecac87936c7a17  ``constraints/brent_vde_shift.sdc``            3.7
``brent_vde/power_sources.toml``                      19,265       f228b29971e7cc63a07ffb49ff8fe6289b2f4f2181cc6f8b8e32ef71f5f9ebb5  ``build/brent_vde/power_sources.toml``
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
