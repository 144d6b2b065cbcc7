r16 ECO 1: the held route
=========================

r15's three ECO routes (``r15_eco1.rst``) ran the detailed router on the
routed database, and each pass of it walked the whole die at 37 GB and
ripped up nets that had no guides. r16 routes the changed nets in a scratch
copy in which every other net is held as fixed shapes, as ``signoff help
closing`` describes for holding wires in an ECO, and copies the new wires
back (``eco/README.rst``). All runs below start from r15's final database
(``build/brx/final.odb``), on 8 threads.

Experiment: attempt 3's nets, held
----------------------------------

The first held route took attempt 3's ECO database as it was, with its
1,342 nets without wires (the 76 changed ones and the 1,266 whose guides
pass within 1 um of a new cell). The scratch copy was read from its DEF in
9 to 14 s, and 166,101 nets with 3,483,572 shapes were made special in
33 s. The router then went::

  [INFO DRT-0199]   Number of violations = 1952.
  [INFO DRT-0199]   Number of violations = 336.
  [INFO DRT-0199]   Number of violations = 217.
  [INFO DRT-0199]   Number of violations = 9.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.

in 1,171 s for the whole stage at a peak of 17.2 GB (GNU time), against
37.0 GB and a DRT-1231 stop for the same nets unheld. Each pass took 4 to 5
minutes at first instead of 17 to 19. The first pass left one M1 marker,
where attempt 3 had 47: the 46 M1 spacing markers of r15 came from the
wires of nets that the router had ripped up, not from the new cells'
placement. Its first pass's report (written with ``-drc_report_iter_step
1``) showed the markers between a rerouted and a held wire, mostly M2
end-of-line keep-out (132 of 336) and shorts (41), around the new cells.
The splice copied the 1,342 wires in 27 s (1.2 GB) and found every copy
equal to its source, code by code.

This experiment is not in the flow: its database came from the attempt 3
script. It settled the method.

Round 1: 248 nets
-----------------

The committed flow reroutes fewer nets: the 75 that gained or lost a pin
and the 173 signal nets with a wire, via or patch on M1 to M3 within 0.1 um
of a new cell. Nine clock leaf nets pass that close and stay held. The
placement stage took 255 to 311 s (4.8 to 4.9 GB) and the held route::

  eco1_hold: held 167195 nets with 3521860 shapes in 26 s
  eco1_hold: rerouting 75 changed nets and 173 neighbours within 0.1 um
  [INFO DRT-0199]   Number of violations = 783.
  [INFO DRT-0199]   Number of violations = 105.
  [INFO DRT-0199]   Number of violations = 122.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 2.    (passes 5 to 11)
  [INFO DRT-0199]   Number of violations = 4.    (passes 12 and 13)
  [INFO DRT-0199]   Number of violations = 0.

Pin access took 4 min 57 s and routing 7 min 14 s, at a peak of 12.2 GB in
the router's log and 12.0 GB for the stage (681 s). Two runs of it, one by
hand and one by make, gave the same 248 nets and the same markers in every
pass.

The sign-off of that database was started and stopped after its drc check
had failed: 4 markers of ``M3.S.6`` (corner-to-corner spacing of 20 nm) in
the 116 of 580 windows that the deck drew, all in the changed area. Every
one lies between the end of a rerouted wire and the end of a held one, for
example a held VIA34 ending at y = 156.077 um and a rerouted VIA23 starting
at y = 156.091 um on the next track. The kit's LEF has the rule
(``LEF58_CORNERSPACING CONVEXCORNER SPACING 0.02``), and the router keeps it
between its own wires, but in the held route it did not judge it against
the special shapes. The checks that had finished by then passed (lock,
size, structure, design, bench 20 of 20, frozen, coverage, lvs, gatesim,
equiv, mutants, power, rtl, grid, placement, ir, crossings, electrical,
parasitics, slack 36 of 36 and corners), but they judged a layout that was
then replaced, and are not counted here.

The router's own checker (``drt::check_drc``) run on the spliced database,
where every net is regular again, finds those four markers among 57 corner
spacing markers between rerouted and held wires (42 on M3, 14 on M2, one on
M4). It also reports over a thousand markers in the base layout itself,
which the deck passes, so the ECO's check compares the two databases over
the same box and judges only the markers that the base does not have
(``eco/eco1_check.py``).

Rounds
------

``eco/eco1_route.sh`` therefore routes in rounds: held route, splice, the
checker on the base (without fill, as the ECO database has none yet) and on
the ECO database, and another round with the held signal nets of any new
marker rerouted as well.

============ ========= ============================== =========== ========================
Round        Nets      Held route markers per pass     Stage       Router's check, markers
             named                                     (s, GB)     the base does not have
============ ========= ============================== =========== ========================
1            0         783, 105, 122, 4, 2 ... 0       743, 12.1   58 (57 corner spacing
                       (14 passes)                                 between a rerouted and
                                                                   a held wire)
2            56        922, 132, 140, 9, 4 ... 4       stopped at  not run
                       (stopped at pass 24)            pass 24
3            57        896, 116, 132, 4, 0             682, 12.5   46 (32 between two
                                                                   rerouted nets, 13 on
                                                                   one net, 1 with a held
                                                                   cfg_clk leaf net)
4            89        926, 125, 102, 0                655, 12.8   54 (39 more held nets)
============ ========= ============================== =========== ========================

Every round's splice took 23 to 25 s (1.2 GB), and each of the two checks
4 to 4.5 minutes in 16 tiles at 10.0 to 10.4 GB; the checks of round 1,
before the tiles, had taken 41.7 GB. The box holds the base's own 1,038 to
1,050 markers (82 of them corner spacing), and the sign-off deck passes the
base, so the checker's markers are not all deck violations. In round 2 the
held route stood at 4 markers from the fifth pass on, all between
``_018846_``, which round 1's check had named, and the held ``_142354_`` on
M2 at (91.14, 153.00) um, so that net was rerouted in round 3 as well.

Round 3's database was finished (fill, SPEF, GDS; 421 s, 5.7 GB) and its
drc check was run alone (``signoff run --only drc`` on a copy of
``signoff/brx_eco1.toml`` that names it)::

  FAIL  drc          3 of 4 items passed, 826 s
          fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (120.30, 150.52) in brx, (123.36, 151.76) in brx; stock blocks have none
          note: the deck ran on 116 of the die's 580 windows; --seed draws others

Both are among the 46 markers of round 3's check, and both lie between two
rerouted nets (``_019971_`` and ``_106082_``; ``_019006_`` and
``net1266``). The router's own report of the held route had none of them.
So the router leaves corner spacing markers in the held route not only
against held wires but also between its own wires, while its full route of
the base leaves none that the deck finds. The first of the two is a pair of
via enclosures on M3 2 nm apart in x and in y: a VIA34 of ``_019971_``
(its M3 enclosure 40 nm wide) beside a VIA23 of ``_106082_`` on the next
track. The checker, run on round 4's scratch copy itself over a 6 um box
around a marker that it finds on the spliced database, reports nothing
there, and the copy's LEF rules are those of the ECO database (one corner
spacing rule on M3 in both). The corner spacing markers that the checker
finds in the base lie on the routing windows' edges (x close to a multiple
of the 0.57 um grid cell), and the deck passes the base; the two that it found in round 3 lie
inside the windows. The cause was not found beyond that. Rerouting the nets that the check names does not converge: the
count went 58, 46, 54, and the run was stopped in round 5.

Timing of round 3's layout
--------------------------

The finishing stage's report (``reports/8_final_timing.rpt``: the flow's
SDC, which is the functional mode with scan left free, on the extracted
SPEF of each corner) of r15's base and of round 3's finished database, in
ps. It is the flow's own report, not the sign-off's, and round 3's layout
is not clean; the shift mode is not in it.

========= ============ ============ ============ ============
Clock     Setup SS     Setup FF     Hold SS      Hold FF
          base / ECO   base / ECO   base / ECO   base / ECO
========= ============ ============ ============ ============
core_clk  +3.3 / +3.8  +205.6 /     +21.3 /      +3.3 / +3.3
                       +205.6       +21.3
cfg_clk   +30.4 /      +398.0 /     +40.0 /      +14.5 /
          +27.1        +401.0       +40.0        +14.5
rx_clk0   +119.2 /     +136.8 /     +37.7 /      +12.4 /
          +119.2       +136.8       +37.7        +12.4
rx_clk1   +124.9 /     +139.4 /     +36.6 /      +10.4 /
          +124.9       +139.4       +36.6        +10.4
rx_clk2   +118.4 /     +136.9 /     +36.6 /      +10.5 /
          +118.4       +136.9       +36.6        +10.5
rx_clk3   +121.2 /     +137.8 /     +36.4 /      +8.1 / +8.1
          +121.2       +137.8       +36.4
========= ============ ============ ============ ============

cfg_clk's worst setup path in the ECO ends at ``s_axi_rdata[4]``, not one
of the changed bits, 3.3 ps below the base's; the path was not read.

Result
------

ECO 1's route is not clean, and its sign-off has not been run. It stays in
``signoff/pending`` with this record's best figure: round 3, clean in the
router's own report, with 46 markers of its checker that the base does not
have and 2 ``M3.S.6`` markers in the deck's windows.

What was gained:

- The held route keeps every other wire, so an ECO route of 248 to 337
  nets takes 11 to 12.5 minutes at 12.1 to 12.8 GB instead of 17 to 19
  minutes a pass at 37 GB, and no untouched pin loses its access
  (DRT-1231 did not occur).
- The splice copies wires between two databases exactly, checked code by
  code, and ``make check-eco1-splice-bad`` fails on a copier that drops
  patches.
- The router's checker, compared with the base over the same tiles, finds
  the deck's ``M3.S.6`` markers of rounds 1 and 3 (4 and 2 of them) among
  its own, over the whole box rather than a fifth of the die's windows.
  It failed on round 1's database, which the deck also fails.

Pictures
--------

Round 1's finished database, with the new cells highlighted (green) and,
in the zoom, the wires of the 248 rerouted nets (yellow), M1 and cell
outlines only. The area spans 33 to 154 um by 105 to 194 um; the zoom is
the 12 um window around (86.5, 150.0) um, which holds 8 of the 22 new
cells.

.. image:: r16_eco1_area.png

.. image:: r16_eco1_zoom.png

Later reading (r17)
-------------------

Two readings above were wrong, and ``r17_eco1_shown.rst`` shows it. Round
3's two ``M3.S.6`` markers did not lie between two rerouted nets: they were
classified with round 4's list of rerouted nets, which had replaced round
3's in the reports folder. In round 3's database the wires of ``_106082_``
and ``_019006_`` are those of ``eco1_global.odb``, code for code, so both
were held, and both markers lie between a rerouted and a held net. The
table's split of round 3's 46 markers (32 between two rerouted nets) was
made with the same list and is wrong for the same reason. And the
cause was found: the router's checker does not judge corner spacing between
a route and a special net's shapes. Made special alone in the spliced
database, the held net of a marker hides it; typed FIXED instead, it keeps
it.
