Run r02: partitions placed on their floorplans
==============================================

Both partitions were taken from synthesis through placement with timing
repair by the flow of commit ``d8cbf16`` (``make place LEVEL=vde_lane`` and
``LEVEL=vde_setup``, four threads). Timing is at SS with scan flops, clock
gates, 5% derates, 10% on the SRAMs and 20 ps of setup uncertainty, with ideal
clocks.

=========================  ==============  ==============
Figure                     vde_lane        vde_setup
=========================  ==============  ==============
Synthesized cells          75,387          28,917
Outline (um)               127.7 x 204.7   60.0 x 421.3
Placed cells               80,215          35,253
Cell area (um2)            13,615          6,069
Utilization                64.6%           43.5%
SLVT share                 8.3%            10.3%
Setup WNS / TNS (ps)       +3.2 / 0        +29.9 / 0
Hold WNS (ps)              +14.3           +19.2
Shift-mode setup WNS (ps)  +1,075          +927
=========================  ==============  ==============

The lane is larger than the plan's 115 x 184 um because its synthesized area
replaced the plan's 0.14 um2 a cell, at the planned 64%. The setup partition
takes the height of the lane column (two lanes and channel C), and its width is
set by routability rather than by utilization, as run r04 shows.

Both meet the trial netlist's bound of -36 ps with margin.
