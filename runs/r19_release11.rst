r19 release 1.1: base and ECO 1 from a clean checkout
======================================================

r19 is ``make signoff RECORD=1`` from a clean clone of commit f6257b5, with
an empty build folder and an empty home directory, on 8 threads, next to
the project's lock::

  env -i PATH=... HOME=$(mktemp -d) FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... \
    make signoff RECORD=1 NUM_THREADS=8

The machine has 48,330 MB of memory. Its swap file was switched off
(``swapoff``) before the run and removed, so the run had no swap at all
(``free`` read a swap total of 0 MB at every sample). A sampler read
``free -m`` every 5 s through the whole run (used and available memory,
swap total and swap used). Nothing else ran on the machine but short
reads of the logs.

A first start of the same command on commit 4bbe13e was stopped in
placement, seven minutes in, when ``make check-eco1-hold-bad`` found that the
held route's DRT-1231 stop could not find an instance whose name holds the
DEF's escapes (commit f6257b5 fixed it). Nothing of that start was kept.

Base stages
-----------

Wall time and peak resident memory of each stage (``logs/STAGE.time``,
GNU time), against r18:

=============== ========== ========== ============
Stage           r18 (s)    r19 (s)    r19 peak (MB)
=============== ========== ========== ============
1_synth         323        339        2,976
2_floorplan     27         26         1,003
3_pdn           24         24         783
4_scan_swap     4          6          403
5_place         709        779        1,543
6_cts           948        974        3,238
7_global        1,221      1,291      4,932
7_route         4,275      4,278      38,043
7_extract       332        365        4,332
7_eco           424        434        7,560
7_eco_extract   328        339        4,329
8_finish        382        395        5,567
9_views_slow    102        96         3,446
9_views_fast    90         77         2,840
=============== ========== ========== ============

Detailed routing took 71 minutes and peaked at 38,043 MB, 78.7% of the
machine's 48,330 MB, which leaves 21.3%; the routed repair took 7 minutes
and peaked at 7,560 MB. The sampler's highest reading of used memory in
the whole base build was 38,894 MB, during detailed routing, and swap
stayed at 0 MB total and 0 MB used in all its samples.

The base does not repeat r18 exactly. Synthesis gave the same netlist
(same MD5), but the detailed placement's mirroring step, which flips cells
to shorten wires, mirrored one instance more or fewer from run to run at a
fixed thread count of 8: 48,867 instances in the placement stage of r15
and r19 and 48,868 in r18, then 55,300 in the clock tree stage of r15 and
r18 and 55,301 in r19. From there r19 differs from r15 and r18 by tenths
of a picosecond and a few wires. Global routing resized 424 instances (426
in r18) and inserted the same buffers. Detailed routing went 44,891,
5,458, 3,382, 67, 8, 4, 4 and 0 markers in eight passes (r18: 44,618,
5,216, 3,607, 150, 25, 0 in six). The routed repair swapped 140 cells to
the fast flavour.

The flow's final report (``reports/8_final_timing.rpt``, the flow's SDC
on each corner's extracted SPEF), in ps, against r18:

========= ============ ============ ============ ============
Clock     Setup SS     Setup FF     Hold SS      Hold FF
          r18 / r19    r18 / r19    r18 / r19    r18 / r19
========= ============ ============ ============ ============
core_clk  +3.3 / +3.4  +205.6 /     +21.3 /      +3.3 / +3.8
                       +201.6       +21.4
cfg_clk   +30.4 /      +398.0 /     +40.0 /      +14.5 /
          +27.2        +394.5       +40.0        +13.8
rx_clk0   +119.2 /     +136.8 /     +37.7 /      +12.4 /
          +119.3       +136.8       +37.7        +12.4
rx_clk1   +124.9 /     +139.4 /     +36.6 /      +10.4 /
          +124.7       +139.4       +38.3        +12.3
rx_clk2   +118.4 /     +136.9 /     +36.6 /      +10.5 /
          +118.5       +136.9       +37.2        +11.3
rx_clk3   +121.2 /     +137.8 /     +36.4 /      +8.1 / +7.9
          +121.3       +137.8       +36.1
========= ============ ============ ============ ============

Base sign-off
-------------

Once the base was built, ``make signoff`` ran the base's sign-off on 4
cores beside ECO 1's build. ``signoff run signoff/brx.toml -j 4 --record``
took about 86 minutes (its checks to 4,836 s, then ``faults`` in 345 s)::

  PASS  drc          3 of 3 items passed, 2393 s
  PASS  slack        36 of 36 items passed, 3084 s
  PASS  routing      6 of 6 items passed, 4836 s
  PASS  faults       1 of 1 items passed, 345 s
  SIGNOFF PASS brx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  own checks: PASS, all 8

Worst slack of each mode and corner (sign-off's ``slack``, ns), against
r18: func setup +0.003443 / +0.00326 at SS and +0.1368 / +0.13678 at FF,
hold +0.021389 / +0.021263 at SS and +0.003779 / +0.003282 at FF; shift
setup +0.51481 / +0.5161 at SS and +0.69176 / +0.69232 at FF, hold as in
func. The record changed ``runs/signoff.csv`` in four figures: setup slack
0.003443 ns, hold slack 0.003779 ns, power 124.339 mW (124.329) and wire
length 1.10556e+06 um (1.1056e+06). The clock report reads core_clk at
271.5 to 328.0 ps at SS (skew 56.5 ps), cfg_clk's mean 15.3 ps from
core_clk's, and the eight clock gate pins at 14.7 to 29.2 ps of slew at
TT against 60 ps.

Base release run
----------------

``runs/signoff.csv`` with r19's base figures was committed (f481f9c) and
the clone brought to that commit. ``make signoff-base RELEASE=1
SIGNOFF_JOBS=4`` then ran ``signoff run signoff/brx.toml --release`` on the
same final views, with nothing on the pending list, in about 86 minutes,
beside ECO 1's rounds and sign-off::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 2528 s
  PASS  slack        36 of 36 items passed, 3213 s
  PASS  routing      6 of 6 items passed, 4820 s
  PASS  faults       1 of 1 items passed, 338 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS brx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure matched the record, and all eight own checks passed again
(``own checks: PASS, all 8``).

ECO 1
-----

ECO 1's synthesis (310 s), cone comparison and placement of the 22 new
cells (232 s, 4.8 GB) ran beside the base's sign-off, as on r15's base.
Round 1 of the held route started with r17's hints (1,506 shown nets, 2
to reroute) and stopped at once::

  eco1_hold: FAIL, _021069_ is both shown and rerouted

On r19's base the neighbour rule (a shape within 0.1 um of a new cell)
takes 166 nets, against 173 on r15's, and 8 of them were hinted as shown.
The rounds never list a rerouted net as shown, but hints from another base
can. Commit fa65e4e reroutes such a net and does not show it; it changes
only ``eco/eco1_hold.py`` and its notes. The clone was brought to it
(``git pull --ff-only``), and ``make signoff-eco1 RECORD=1 NUM_THREADS=8
SIGNOFF_JOBS=8`` continued in the same build folder; make rebuilt only the
route and what follows it. The top-level ``make signoff`` ended with an
error after the base's sign-off, for the ECO's stop.

Rounds, each rerouting the 75 changed nets, the 166 neighbours and the
nets that the checks named, beside the base's sign-off and then its
release run:

===== ========= ======= =============================== ============ ==========================
Round Shown     Named   Held route markers per pass     Held route   Check: new markers,
      nets      for                                     (s, GB)      found again
                reroute
===== ========= ======= =============================== ============ ==========================
1     1,498     2       1216, 57, 41, 0                 951, 18.8    43, 41
2     2,103     2       1196, 41, 32, 0                 1,071, 21.3  16, 14
3     2,303     3       1305, 51, 40, 0                 1,101, 21.5  12, 6
4     2,337     3       1309, 52, 46, 0                 1,072, 21.5  7, 0
===== ========= ======= =============================== ============ ==========================

Every new marker of rounds 1 to 3 was a corner spacing marker between a
rerouted and a held wire, as in r17. The start database's check took
353 s (929 markers), once; each ECO check 346 to 386 s in 56 tiles and 24
to 136 s to confirm; each splice 21 to 24 s. Round 4 passed::

  eco1_check: 7 markers that the base does not have, 0 found again in a box of 4 um centred on them in 24 s (reports/eco1_drc_unconfirmed.rpt lists the other 7)
  eco1_check: PASS, no marker beyond the base's 929 in the box
  eco1_route: PASS, the route of round 4 adds no marker

The route of round 4 rerouted 244 nets (75 changed, 166 neighbours, and
``_127010_``, ``_127177_`` and ``_130224_`` named by the checks), with
2,337 held nets shown as fixed routes. Its held route took 1,072 s at
21.5 GB: pin access 5 min 47 s, then four passes in 10 min 57 s. The four
rounds took 1 hour 46 minutes, from the start of round 1 to the end of
round 4's check. With r17's hints, r19 needed four rounds where r17 needed
seven from none; the hints were made on r15's base, so they did not give
r17's round 7 at once.

Memory in use read at most 41,969 MB in this part, with the held route
(21.5 GB) beside the base's release run; detailed routing and the routed
repair of the base ran alone.

Timing of ECO 1's layout
------------------------

The finishing stage took 431 s (5.6 GB) and the views 98 s (slow) and 83 s
(fast). The flow's final report (``reports/8_final_timing.rpt``, the flow's
SDC on each corner's extracted SPEF), r19's base against r19's ECO, in ps:

========= ============ ============ ============ ============
Clock     Setup SS     Setup FF     Hold SS      Hold FF
          base / ECO   base / ECO   base / ECO   base / ECO
========= ============ ============ ============ ============
core_clk  +3.4 / +3.3  +201.6 /     +21.4 /      +3.8 / +3.8
                       +201.6       +21.4
cfg_clk   +27.2 /      +394.5 /     +40.0 /      +13.8 /
          +28.6        +399.4       +39.7        +13.7
rx_clk0   +119.3 /     +136.8 /     +37.7 /      +12.4 /
          +119.3       +136.8       +37.7        +12.4
rx_clk1   +124.7 /     +139.4 /     +38.3 /      +12.3 /
          +124.7       +139.4       +38.3        +12.3
rx_clk2   +118.5 /     +136.9 /     +37.2 /      +11.3 /
          +118.5       +136.9       +37.2        +11.3
rx_clk3   +121.3 /     +137.8 /     +36.1 /      +7.9 / +7.9
          +121.3       +137.8       +36.1
========= ============ ============ ============ ============

The shift mode's worst setup path (``path`` group) is +514.8 at SS and
+691.8 at FF in both. ``runs/r19_eco1_area.png`` shows the area that holds
the new cells, highlighted, with the wires of the 244 rerouted nets, and
``runs/r19_eco1_zoom.png`` a 12 um square around eight of them
(``eco/eco1_picture.tcl``).

ECO 1 sign-off
--------------

``make signoff-eco1 RECORD=1 SIGNOFF_JOBS=8`` on round 4's final views,
with no pending row, beside the base's release run, in 68 minutes
(its checks to 4,056 s)::

  PASS  frozen       7 of 7 items passed, 499 s
  PASS  coverage     3 of 3 items passed, 504 s
  PASS  drc          3 of 3 items passed, 1243 s
  PASS  mutants      2 of 2 items passed, 1503 s
  PASS  slack        36 of 36 items passed, 2134 s
  PASS  routing      6 of 6 items passed, 4056 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS brx_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  own checks: PASS, all 8

``frozen`` found no change to ports, pins, pin order, outline, placement or
the clock tree against r19's base, and no excepted name that matches no
change. The goals read 22 cells added (at most 44) and 0 start cells moved,
with the bench figures of the base: 103,125 Mb/s, mark latency 10.712
cycles, spread 0.961 cycles, codeword latency 19.661 cycles. Worst slack of
each mode and corner (ns), ECO against r19's base: func setup +0.003348 /
+0.003443 at SS and +0.1368 / +0.1368 at FF, hold +0.021364 / +0.021389 at
SS and +0.003776 / +0.003779 at FF; shift setup +0.5148 / +0.51481 at SS
and +0.69176 / +0.69176 at FF, hold as in func. Coverage of the patched
RTL was 98.938% of lines and 98.043% of branches, as in r17, and 27 of 30
mutants were caught with 3 proved equivalent: mutant 13, whose proof ended
without a verdict in r17's ECO sign-off, was proved equivalent here. The
record changed four of ECO 1's figures in ``runs/signoff.csv`` (be0e47f):
setup slack 0.003348 ns, hold slack 0.003776 ns, power 124.341 mW and wire
length 1.1066e+06 um. The clock report's TT session reads the eight clock
gate pins at 14.7 to 29.2 ps against 60 ps, as in the base.

Memory in use read at most 43,928 MB while the two sign-offs ran side by
side (4.4 GB available at the lowest). A watchdog (a shell loop, not
committed) was set to stop ECO 1's sign-off if available memory fell below
2,000 MB; it did not have to.

ECO 1 release run
-----------------

With ECO 1's record committed (be0e47f), ``make signoff-eco1 RELEASE=1
SIGNOFF_JOBS=12`` ran ``signoff run signoff/brx_eco1.toml --release`` on
round 4's final views, alone on the machine, with nothing on the pending
list::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 399 s
  PASS  slack        36 of 36 items passed, 1916 s
  PASS  drc          3 of 3 items passed, 2029 s
  PASS  routing      6 of 6 items passed, 3894 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS brx_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults


Every figure matched the record. The own checks that follow the release run in make had not ended when this was written; they passed on the same views after the record run. With the base's release run above, this
makes release 1.1: the base built by the flow of commit f6257b5, ECO 1 by
that of commit fa65e4e, and both configurations released at commit be0e47f.
