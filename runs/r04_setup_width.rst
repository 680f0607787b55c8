Run r04: width and line-buffer place of vde_setup
=================================================

The plan places the line buffer about 35 um south of channel C, with the queue
SRAMs at the north end, and starts the partition at 62% utilization. The
partition's height is fixed by the lane column at 421.3 um, so 62% gives a width
of 48.2 um. Global routing of that floorplan failed, so the width and the place
of the banks were varied on one RTL, with the results below at global route.

==========  ==================  ===============  ===============================================
Width (um)  Line buffer         GR overflow      Result
==========  ==================  ===============  ===============================================
48.2        35 um south of C    201,505          fails: 3,245 nets cross a 16 um crossbar channel
60.0        35 um south of C    60,437           fails
64.2        35 um south of C    19,034           fails
48.2        south end           28,560           fails: 2,001 nets in front of the queue pins
50.0        south end           19,107           fails
54.0        south end           2,277            routes, placement WNS -17.9 ps
56.0        south end           4,233            routes, placement WNS -9.1 ps, -40.8 ps after CTS
60.0        south end           136              routes with 0 violations, placement WNS +29.9 ps
==========  ==================  ===============  ===============================================

With the banks in the middle of the column, every net of the logic south of
them crosses the bank band, where only the crossbar channel and M5 and M6 over
the SRAMs are free. The banks were therefore moved to the south end, and the
width kept at 60 um, where global routing leaves 136 overflowing edges and the
detailed router none. The cycle-1 bank read now spans about 210 um from the
farthest bank to the east pins at channel C and still meets at placement.

The partition's utilization is 43.5% against the 62% that the requirements
start it at. The miss is listed in ``signoff/pending`` and in the review table,
since three different floorplans at or near 62% did not route.
