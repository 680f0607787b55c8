Run r01: lane sizing at the first synthesis
===========================================

The lane was synthesized at both values of ``LANE_CYCLES`` with the project's
synthesis script and the same settings (``make synth LEVEL=vde_lane``, SS
libraries, 714 ps, registers kept) as committed in ``fa5d009``, on the RTL of
commit ``c4e4c0e`` with the parameter's default set to each value in a scratch
copy.

The specification keeps the value whose lane lies nearest the 68,000-cell
estimate, and excludes a value whose lane synthesizes to more than 110,000
cells, because sign-off cannot run a level that large.

============  =========  ==========  ===========  =================  ===========
LANE_CYCLES   Cells      Registers   Area (um2)   Worst slack (ps)   Verdict
============  =========  ==========  ===========  =================  ===========
1             112,814    34,153      21,992       -139               excluded
2             75,387     23,427      16,273       -105               kept
============  =========  ==========  ===========  =================  ===========

The slack is synthesis's own estimate with ideal clocks and fan-out wires,
before any repair, and was not used to decide.

``LANE_CYCLES = 2`` is therefore the lane's default. The block's planned rate
falls from 4 to 2 micro-vertices a cycle (2,000 per kcycle), which the
requirements accept. Each lane issues one micro-vertex every second cycle, and
its multiplier arrays are shared between the two halves of the work.

An earlier trial of the lane RTL alone with command-line settings gave 109,312
and 72,935 cells. It was not kept as the deciding run, because its settings
differ from the project's script.
