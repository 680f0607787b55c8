Runs
====

Each row is a run that decided something, with its record beside this file.
Slacks are at SS; placement figures use ideal clocks, routing figures the
layout tool's own extraction. ``signoff.csv`` holds the main figures of the
last full sign-off of each level, written by ``signoff run --record``.

=====  ===========================  ==========  ===========  =========  ===========  ==========  ==========  ==================
Run    Level and purpose            Stage       WNS (ps)     TNS (ps)   Hold (ps)    Overflow    DRC         Area (um2)
=====  ===========================  ==========  ===========  =========  ===========  ==========  ==========  ==================
r01    vde_lane, LANE_CYCLES 1      synthesis   -139         -160,933   not timed    n/a         n/a         21,992
r01    vde_lane, LANE_CYCLES 2      synthesis   -105         -61,693    not timed    n/a         n/a         16,273
r02    vde_lane                     placement   +3.2         0          +14.3        not run     not run     13,615 cells
r02    vde_setup                    placement   +29.9        0          +19.2        not run     not run     6,069 cells
r03    vde_lane                     routing     -17.1        -88        +0.8         0           0           90,090 cells
r03    vde_setup                    routing     +13.2        0          -9.6         136         0           43,854 cells
r04    vde_setup, 48.2 um wide      global rt   n/a          n/a        n/a          201,505     n/a         n/a
r04    vde_setup, 60 um, banks S    routing     +29.9 (pl)   0          n/a          136         0           n/a
r05    trial port registers, lane   routing     -26.2        -1,047     +6.3         not kept    0           76,136 synth
r05    trial port registers, setup  routing     +18.7        0          -21.3        not kept    0           28,914 synth
r06    brent_vde                    placement   -9.9         -19.9      +27.1        127 (GR)    not run     2,306 cells
r07    all levels, function checks  RTL         n/a          n/a        n/a          n/a         n/a         n/a
r08    brent_vde, AXI port enable   placement   -288         -1,714     +23.9        not kept    not run     2,330 cells
r09    vde_lane, abstract probe     probe top   n/a          n/a        n/a          n/a         0, was 203  205 nets
r09    vde_setup, abstract probe    probe top   n/a          n/a        n/a          n/a         0, was 0    1,119 nets
r10    vde_lane, repair, sign-off   final       -16.3        -1,540     +1.9 (FF)    n/a         0           91,073 cells
r10    vde_setup, repair, sign-off  final       +3.7         0          +5.0 (FF)    n/a         0           42,496 cells
r11    vde_lane, full sign-off      final       +0.7         0          +0.6 (FF)    0           0           89,391 cells
r11    vde_setup, full sign-off     final       +5.9         0          +4.8 (FF)    0           0           43,588 cells
r11    brent_vde, full sign-off     final       +3.0         0          +12.1 (FF)   0           0           21,270 cells
r12    vde_setup, 48.2 um, 6 ways   global rt   n/a          n/a        n/a          18,216+     n/a         n/a
r12    vde_setup, 56.16 um          final       +0.1 (rep)   0          +5.2 (FF)    converges   0           23,661 um2
r12    vde_setup, 56.16 um          sign-off    +3.6         0          +3.1 (FF)    n/a         n/a         timing only
r13    all levels, closing layouts  final       +7.1 (flat)  0          +0.5 (flat)  converges   0           n/a
r14    brent_vde, closing, full     sign-off    +10.0        0          +7.9 (FF)    n/a         0           156,139 um2
r14    vde_setup, closing, partial  sign-off    +3.6         0          +3.1 (FF)    n/a         0           23,661 um2
r15    vde_lane, make signoff       sign-off    +0.7         0          +0.6 (FF)    n/a         0           26,126 um2
r15    vde_setup, make signoff      sign-off    +3.6         0          +3.1 (FF)    n/a         0           23,661 um2
r15    brent_vde, make signoff      sign-off    +11.2        0          +4.3 (FF)    n/a         0           156,140 um2
r15    all levels, flat             final       +9.1 (flat)  0          +0.6 (flat)  n/a         n/a         n/a
r16    brent_vde, grid, IR          sign-off    +3.5         0          +10.1 (FF)   n/a         n/a         3,029.9 cells
r17    all levels, make signoff     sign-off    +3.5 (top)   0          +10.1 (FF)   n/a         0           156,140 um2
r18    brent_vde, rebuilt and ir    sign-off    n/a          n/a        n/a          n/a         n/a         feed points
r19    all levels, tables, ir       sign-off    n/a          n/a        n/a          n/a         n/a         tables
r24    all levels, make signoff     sign-off    +3.5 (top)   0          +10.1 (FF)   n/a         0           156,140 um2
r25    all levels, make signoff     sign-off    +3.5 (top)   0          +10.1 (FF)   n/a         0           156,140 um2
r26    partitions, make signoff     sign-off    +0.7 (lane)  0          +0.6 (FF)    n/a         0           top stopped
r27    all levels, make handoff     hand-off    +0.03 port   0          -1.91 port   n/a         n/a         SDC check 0.00 ps
r28    brent_vde, 1.1 base, spares  sign-off    +8.9         0          +8.4 (FF)    n/a         0           566 spares
r29    brent_vde, 1.1 base, full    sign-off    +8.9         0          +8.4 (FF)    n/a         0           OPEN, goals
r30    brent_vde_eco, 1.1 ECO       sign-off    +8.4         0          +8.4 (FF)    n/a         not ended   41 nets routed
r31    vde_setup, mended fetch      repair      -18.5        -638.5     +4.8 (FF)    converges   0           release 1.0 flow
r31    vde_setup, path trim, lag    sign-off    +0.36        0          +1.6 (FF)    n/a         0           slack only
r31    brent_vde_eco, map sources   equiv       n/a          n/a        n/a          n/a         0           41 nets, EQUIVALENT
r31    vde_setup, c37e74b, full     sign-off    +0.36        0          +1.6 (FF)    n/a         0           clocks: port skew
r31    vde_setup, ready at its pin  sign-off    +1.78        0          +4.62 (FF)   n/a         n/a         slack, clocks only
r31    brent_vde_eco, final base    eco-paths   -34.1        n/a        +21.8 (FF)   n/a         0           45 nets, EQUIVALENT
r31    brent_vde_eco, refined map   eco-paths   +43.4        n/a        +21.7 (FF)   n/a         0           45 nets, EQUIVALENT
r32    vde_lane, full               sign-off    +0.74        0          +0.63 (FF)   n/a         0           PASS
r32    vde_setup, full              sign-off    +1.78        0          +4.62 (FF)   n/a         0           OPEN, goals
r32    brent_vde_eco, full          sign-off    +7.9         0          +9.4 (FF)    n/a         0           OPEN, levels, goals
r33    brent_vde, 1.1 base, full    sign-off    +7.93        0          +9.42 (FF)   n/a         0           OPEN, levels, goals
r33    bench, l1_returns mixed      RTL         n/a          n/a        n/a          n/a         n/a         1,998.0 at worst
r33    all levels, make signoff     sign-off    +7.9 (top)   0          +9.4 (FF)    n/a         0           release 1.1, exit 0
r20    brent_vde, clock trunk       clock tree  -0.8 (est)   n/a        +9.8 (est)   not run     not run     2,778 cells
r21    brent_vde, first route       routing     -17.8        -159.6     +33.6        9 (GR)      0           3,382 cells
r22    brent_vde, sign-off timing   final       -15.1        -31.8      +10.8 (FF)   9 (GR)      0           3,353 cells
r23    brent_vde, sensor M6         repair      +5.7         0          +12.6 (FF)   converges   0           129 tracks
r23    brent_vde, closing layout    final       +9.6 (rep)   0          +9.5 (FF)    converges   0           156,139 um2
r23    brent_vde, closing layout    sign-off    +10.0        0          +7.9 (FF)    n/a         n/a         timing only
r40    brent_vde, AXI reset gate    placement   +15.7        0          +25.9        not run     not run     2,294 cells
r41    brent_vde, divider gate      repair      +3.5         0          +12.6 (FF)   converges   0           r11 views
=====  ===========================  ==========  ===========  =========  ===========  ==========  ==========  ==================
