=====================================================
Runs r26 and r27: release 1.0.1 on a replaced machine
=====================================================

1. Run r26, make signoff on the release 1.0 sources
===================================================

The machine was replaced before this run, with an empty cache folder.
``make signoff`` ran from a clean clone of ``e0f0352`` at 14:37 UTC with an
empty build folder. Every level's final database came out byte-identical to
run r25's (SHA-256 of ``final.odb``: setup partition ``744c6db1``, lane
``46ba4e4f``, top ``78fdb654``, as in the r25 manifest).

The partitions' verdicts and figures are those of run r25, as the table
shows. The top's sign-off was stopped by hand after the partitions had
passed, to free the machine for the release 1.1 base, so run r26 gives no
top verdict and none of the project's own checks. The partitions were slower
than in run r25 because hand-off checks and benches ran beside them.

=============================  ==================  ==================
Figure (sign-off, SS)          ``vde_lane``        ``vde_setup``
=============================  ==================  ==================
Verdict                        SIGNOFF PASS        SIGNOFF OPEN
Open                           none                goals (die area)
Setup / hold slack (ps)        +0.7 / +0.6         +3.6 / +3.1
Latency / skew (ps)            223.3 / 28.5        218.0 / 46.1
IR drop VDD (%)                0.46                0.89 (worst net)
Run time (s)                   3,509               3,052
=============================  ==================  ==================

The lane's report also gives the hold slack of the path from ``feed_data[6]``
to the data pin of ``u_input_fifo.input_data[6]`` in the ``shift`` mode at FF
as +0.6 ps. On the flow's SPEF, which the hand-off carries, the same path
reads -1.91 ps (run r27). The check is on the data pin of a scan flop whose
scan input the mode selects.

A run of the lane's ``ir`` check alone (``signoff run signoff/vde_lane.toml
--only ir``) gave a report with the verdict ``PARTIAL``. The design check and
the integration-table target both refused it with its name, on commit
``aff3934``.

2. Run r27, make handoff on release 1.0.1
=========================================

``make handoff`` ran from a clean clone of ``9c4a441`` at 16:33 UTC, in a
build folder seeded with run r26's level folders. Every stage of every level
was found up to date and kept, so the files come from the databases above.
Every check passed and the manifest was written
(`r27_handoff_manifest.rst <r27_handoff_manifest.rst>`_)::

    PASS source: commit 9c4a441, no local changes
    PASS read: 16 LEF and Liberty files
    PASS sdc vde_lane_func_ss: 14 port groups within 0.00 ps; worst setup +0.39 ps (in vtx_ready), hold +13.40 ps (in vtx_ready)
    PASS sdc vde_lane_shift_ff: 14 port groups within 0.00 ps; worst setup +1141.24 ps (in feed_kind), hold -1.91 ps (in feed_data)
    PASS sdc brent_vde_func_ss: 46 port groups within 0.00 ps; worst setup +3.36 ps (in l1_rsp_data), hold +63.47 ps (in l1_req_ready)
    PASS sdc: 12 sessions, port slacks within 0.00 ps of the project's constraints
    handoff: PASS, files and manifest in build/handoff

A first version of the writer ran in the layout tool. Its files gave port
slacks up to 0.55 ps from the project's constraints at FF, and none at all in
the ``shift`` mode, because its timer picked reference registers that the
sign-off's timer sees unclocked there. The writer now runs in OpenSTA, and
the difference is 0.00 ps everywhere.

The manifest's title line for the commit is broken at a hyphen, which the
manifest writer no longer does after this run.
