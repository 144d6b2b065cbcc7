Runs
====

Each run is one pass of the flow on the RTL of its time. Figures are at SS with
5% OCV and 3% uncertainty. Placement figures use placement parasitics and ideal
clocks.

===== ===================== ========= ============ ========= ======== ======== ============ ========================
Run   Stage reached         WNS (ps)  TNS (ps)     Hold (ps) Overflow DRC      Area (um2)   Record
===== ===================== ========= ============ ========= ======== ======== ============ ========================
r01   placement             -752.4    -3,477,474   +31.2     n/a      n/a      24,396       r01_first_synthesis.rst
r02   placement             -31.1     -224.6       +24.3     n/a      n/a      24,815       r02_reset_tree.rst
r03   placement             -1.4      -14.3        +18.0     n/a      n/a      22,486       r03_placement.rst
r05   clock tree            +1.8      0            +6.9      n/a      n/a      23,543       r05_clock_tree_and_global_route.rst
r05   global route          -132.9    -26,628      +6.2      0        n/a      23,543       r05_clock_tree_and_global_route.rst
r06   detailed route        -150.0    -35,267      -22.1     0        0        23,543       r06_route_and_signoff.rst
r07   sign-off              -149.9    -35,116      -43.1     0        0        23,543       r07_signoff.rst
r08   repair, route stopped +0.05 est n/a          n/a       n/a      692,282  n/a          r08_routed_repair.rst
r09   placement             -9.4      -113.7       +19.7     n/a      n/a      22,446       r09_floorplan.rst
r09a  clock tree            -7.4      -15.5        -19.5     n/a      n/a      n/a          r09_floorplan.rst
r09b  clock tree            -5.1      -12.2        +3.3      n/a      n/a      n/a          r09_floorplan.rst
r09b  global route          -3.1      -11.5        -3.5      0        n/a      n/a          r09_floorplan.rst
r09b  detailed route        -5.9      -19.0        +2.3      0        0        n/a          r09_floorplan.rst
r09b  repair, route stopped n/a       n/a          n/a       n/a      2.37 M   n/a          r09_floorplan.rst
r10   clock tree            -4.9      -11.5        +3.3      n/a      n/a      n/a          r10_clock_tree.rst
r10b  clock tree            -4.9      -13.5        +8.0      n/a      n/a      n/a          r10_clock_tree.rst
r10b  global route          -2.0      -6.2         +5.5      0        n/a      n/a          r10_clock_tree.rst
r10c  clock tree            -4.9      -13.5        +6.4      n/a      n/a      n/a          r10_clock_tree.rst
r10c  global route          -3.0      -9.2         +5.9      0        n/a      n/a          r10_clock_tree.rst
r10c  detailed route        -7.4      -18.1        +2.5      0        0        23,540       r10_clock_tree.rst
r10c  repair, stopped       +0.25 est n/a          n/a       n/a      131      n/a          r10_clock_tree.rst
r10c  sign-off, unrepaired  -7.4      -18.1        met       0        0        23,540       r10_clock_tree.rst
r11   repair, move stopped  +3.3 est  n/a          +4.3 est  n/a      119      n/a          r11_routed_repair.rst
r11   repair, swaps only    +3.3      0            +4.3      0        0        23,540       r11_routed_repair.rst
r11   sign-off              +3.3      0            +4.3      0        0        23,540       r11_routed_repair.rst
r12   clock tree            -4.9      -11.5        +6.4      n/a      n/a      n/a          r11_routed_repair.rst
r12   global route          -5.2      -16.1        +6.9      0        n/a      n/a          r11_routed_repair.rst
r13   global route          -5.2      -16.1        +6.9      0        n/a      n/a          r13_release.rst
r13   detailed route        -5.0      -10.6        +3.6      0        0        n/a          r13_release.rst
r13   repair, route stopped +3.3 est  n/a          +3.6 est  n/a      153      n/a          r13_release.rst
r13   repair, swaps only    +3.3      0            +3.6      0        0        23,539       r13_release.rst
r13   sign-off, PASS        +3.3      0            +3.6      0        0        23,539       r13_release.rst
r14   clock tree            -7.9      -9.8         +6.5      n/a      n/a      n/a          r14_clock_feeds.rst
r14   global route          -2.2      -3.5         +6.9      0        n/a      n/a          r14_clock_feeds.rst
r14   detailed route        -14.4     -32.3        +3.3      0        0        n/a          r14_clock_feeds.rst
r14   repair, swaps only    +3.3      0            +3.3      0        0        23,517       r14_clock_feeds.rst
r14   sign-off, PASS        +3.3      0            +3.3      0        0        23,517       r14_clock_feeds.rst
r15   global route          -2.2      -3.5         +6.9      0        n/a      n/a          r15_route_memory.rst
r15   detailed route        -14.4     -32.3        +3.3      0        0        n/a          r15_route_memory.rst
r15   repair, swaps only    +3.3      0            +3.3      0        0        23,517       r15_route_memory.rst
r15   sign-off, PASS        +3.3      0            +3.3      0        0        23,517       r15_route_memory.rst
r15e1 ECO route, DRT-1231   n/a       n/a          n/a       n/a      599      n/a          r15_eco1.rst
r15e2 ECO route, stopped    n/a       n/a          n/a       n/a      144      n/a          r15_eco1.rst
r15e3 ECO route, 114 left   n/a       n/a          n/a       n/a      114      n/a          r15_eco1.rst
r16x  ECO held, 1,342 nets  n/a       n/a          n/a       n/a      0        n/a          r16_eco1_held.rst
r16.1 ECO held, round 1     n/a       n/a          n/a       n/a      0 / 58   n/a          r16_eco1_held.rst
r16.3 ECO held, round 3     n/a       n/a          n/a       n/a      0 / 46   n/a          r16_eco1_held.rst
r16.4 ECO held, stopped     n/a       n/a          n/a       n/a      0 / 54   n/a          r16_eco1_held.rst
r17.1 ECO shown, round 1    n/a       n/a          n/a       n/a      0 / 58   n/a          r17_eco1_shown.rst
r17.2 ECO shown, round 2    n/a       n/a          n/a       n/a      0 / 21   n/a          r17_eco1_shown.rst
r17.3 ECO shown, round 3    n/a       n/a          n/a       n/a      0 / 7    n/a          r17_eco1_shown.rst
r17.4 ECO shown, round 4    n/a       n/a          n/a       n/a      0 / 4    n/a          r17_eco1_shown.rst
r17.5 ECO shown, round 5    n/a       n/a          n/a       n/a      0 / 3    n/a          r17_eco1_shown.rst
r17.6 ECO shown, round 6    n/a       n/a          n/a       n/a      0 / 1    n/a          r17_eco1_shown.rst
r17.7 ECO shown, round 7    n/a       n/a          n/a       n/a      0 / 0    n/a          r17_eco1_shown.rst
r17   ECO sign-off, PASS    +3.2      0            +3.3      0        0        n/a          r17_eco1_shown.rst
r18   clean rebuild, PASS   +3.3      0            +3.3      0        0        23,517       r18_clean_rebuild.rst
r19   clean base, PASS      +3.4      0            +3.8      0        0        23,517       r19_release11.rst
r19.1 ECO hinted, round 1   n/a       n/a          n/a       n/a      0 / 41   n/a          r19_release11.rst
r19.2 ECO hinted, round 2   n/a       n/a          n/a       n/a      0 / 14   n/a          r19_release11.rst
r19.3 ECO hinted, round 3   n/a       n/a          n/a       n/a      0 / 6    n/a          r19_release11.rst
r19.4 ECO hinted, round 4   n/a       n/a          n/a       n/a      0 / 0    n/a          r19_release11.rst
r20A  placement             -0.8      -1.1         +19.8     n/a      n/a      22,517       r20_repeatable_base.rst
r20A  clock tree            -0.1      -0.1         +12.6     n/a      n/a      n/a          r20_repeatable_base.rst
r20A  global route          +3.1      0            +9.7      0        n/a      23,586       r20_repeatable_base.rst
r20B  global route, same    +3.1      0            +9.7      0        n/a      23,586       r20_repeatable_base.rst
r20A  detailed route        -13.9     -615.5       -4.2      0        0        23,586       r22_recovery.rst
r20A  repair, stopped       +3.3 est  n/a          n/a       n/a      n/a      n/a          r22_recovery.rst
r21   placement, stopped    n/a       n/a          n/a       n/a      n/a      n/a          r22_recovery.rst
r22   placement             -13.4     -59.5        +19.6     n/a      n/a      22,518       r22_recovery.rst
r22   clock tree            -0.0      -0.0         +4.2      n/a      n/a      n/a          r22_recovery.rst
r22   global route          +5.0      0            +8.0      0        n/a      22,964       r22_recovery.rst
r22   detailed route        -4.7      -4.7         -14.4 SS  0        0        22,964       r22_recovery.rst
r22   repair, stopped       +3.4 est  n/a          +5.0 est  n/a      n/a      n/a          r22_recovery.rst
r23   placement             +0.1      0            +18.2     n/a      n/a      20,455       r22_recovery.rst
r23   clock tree, stopped   n/a       n/a          n/a       n/a      n/a      n/a          r22_recovery.rst
r24   clock tree            -0.0      -0.0         +4.2      n/a      n/a      n/a          r22_recovery.rst
r24   global route          +5.0      0            +8.0      0        n/a      22,964       r22_recovery.rst
r25   placement, stopped    -22.5     -1,675.4     +19.9     n/a      n/a      22,684       r25_rtl_repairs.rst
r26   placement             -9.4      -55.8        +19.2     n/a      n/a      22,801       r25_rtl_repairs.rst
r26   clock tree            +0.2      0            +5.0      n/a      n/a      n/a          r25_rtl_repairs.rst
r26   global route          +5.1      0            +8.0      0        n/a      n/a          r25_rtl_repairs.rst
r26   detailed route        -2.4      -3.1         -0.5      0        0        n/a          r25_rtl_repairs.rst
r26   routed repair         +2.2      0            +5.0      0        0        n/a          r25_rtl_repairs.rst
r26   sign-off, goals fail  +2.2      0            +4.8      0        0        23,270       r25_rtl_repairs.rst
r27   threshold trim        +5.3      0            +5.0      0        0        n/a          r25_rtl_repairs.rst
r27   sign-off, OPEN        +5.1      0            +4.8      0        0        23,270       r25_rtl_repairs.rst
===== ===================== ========= ============ ========= ======== ======== ============ ========================

WNS and TNS are those of core_clk, the worst clock, at SS. Hold is the worst
hold slack of any clock (FF after the clock tree). Area is the standard-cell
area without macros (6,955 um2 in their Liberty views, 7,110 um2 by their
LEF outlines) and taps. From r05 on, clocks are propagated.
The r05 clock tree figures use placement parasitics, and its global route
figures use the global routes of the routing stage, whose TNS was read in a
separate session with the same settings. From r06 on, figures are on
extracted parasitics and DRC is the violation count of the router. For the
r16 ECO rounds it is the held route's count, then the markers of the
router's checker that the base does not have; for r17 those that a box
centred on them finds again. The hold
figure of r07 is the worst of the sign-off over both modes (shift, FF).

The sign-off figures of each recorded run are in ``signoff.csv``, which
``signoff run --record`` writes.
