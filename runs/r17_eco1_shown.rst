r17 ECO 1: held nets shown to the router as fixed routes
========================================================

r16's held route (``r16_eco1_held.rst``) left corner spacing markers that
the router's own report did not have, and rerouting their held nets did not
converge. r17 finds why and changes how the held nets that matter are given
to the router. All runs start from r15's final database
(``build/brx/final.odb``) and the ECO database of r16's placement stage
(``eco1_global.odb``, the same 22 cells and 75 changed nets), on 8 threads.

Cause: special shapes are not judged for corner spacing
-------------------------------------------------------

Round 4 of r16 left 54 markers of the router's checker that the base does
not have. Of these, 45 lie between a rerouted and a held net (all corner
spacing), 8 on one rerouted net, and 1 between two rerouted nets. One of
them was read in detail, at (55.350, 113.467) um on M3::

  Corner Spacing | net:_014887_ net:_067292_ | (55.3500, 113.4670) - (55.3680, 113.4670) on Layer M3

``_014887_`` is held, ``_067292_`` rerouted. The checker
(``drt::check_drc``, a 6 um box) finds this marker in the spliced database
and nothing in the scratch copy that the router worked in. The wires are
not to blame: the path shapes of all 337 rerouted nets (layers, boxes, vias
and the vias' boxes) are the same in both databases, 0 of 337 differ. Then,
on the spliced database alone:

============================================ ==========================
``_014887_`` in the spliced database          Markers in the 6 um box
============================================ ==========================
as it is, a routed net                        1 (the one above)
made special, vias kept as vias               0
made special, vias as their layers' boxes     0
its wire encoded again with type FIXED        1 (the one above)
============================================ ==========================

So the checker, and the router that uses it, does not judge the corner
spacing rule (``LEF58_CORNERSPACING``) between a route and the shapes of a
special net, but does judge it against a routed net whose wire is typed
FIXED. Every corner spacing marker of r16 against a held wire follows from
that.

r16's record also says that round 3's two ``M3.S.6`` markers of the deck
lay between two rerouted nets. That reading classified them with round 4's
list of rerouted nets, which had replaced round 3's by then. In round 3's
own database the wires of ``_106082_`` and ``_019006_`` are those of
``eco1_global.odb``, code for code, so both were held in round 3, and both
markers lie between a rerouted and a held net like the rest.

First trial: every net beside the guides shown
----------------------------------------------

The first change kept every net with a shape within 1 um of a rerouted
net's guide as a routed net typed FIXED, and made only the others special:
27,505 shown nets and 139,690 special ones. The held route's first pass
climbed to 29.4 GB at 80% and stopped there::

  [ERROR DRT-1231] Pin g_port\[1\].u_search.slice_count\[0\]\[10\]$_DFF_P_/SE does not have access point

the pin that stopped r15's attempt 1 as well. Its net, port 1's scan
enable, was one of the shown nets. The stage peaked at 30.8 GB (GNU time),
against 12.3 GB with every net special. Counted on the database instead of
routed, the nets within 0.3 to 1 um of the rerouted nets' guides or of
their wires, on the same or the next layer, number 12,600 to 26,300, so no
selection by distance alone keeps the held route near r16's memory.

Rounds: the check names the nets to show
----------------------------------------

The committed flow shows only the held nets near the check's markers.
Round 1 holds every other net as special, exactly as r16's round 1. From
then on, each held net of a confirmed marker (below), and every held net
of at most 32 pins with a shape within 0.5 um of one, is shown in the next
round as a routed net typed FIXED (``reports/eco1_shown_nets.txt``), so
that the router sees that conflict and moves its own wire. A shown net
still in a confirmed marker is rerouted in the next round, unless it is a
clock net, and a shown net on whose pin the router stops with DRT-1231 is
held as special again. After the route, the held route checks that every
shown net's wire is unchanged, code for code.

Two changes to the check came with it:

- Its tiles were cut from 50 to 25 um, which lowered its peak from 10.9 to
  5.0 GB and let it run beside the base's detailed routing (r18). It then
  finds 934 markers in the base's box instead of 1,038, so the counts of
  the two tile sizes are not comparable.
- The checker's markers depend on where its box lies. A sample of 40 of
  the base's markers, drawn at random (seed 1), was checked again in boxes
  of 4 um centred on each: none of the 40 was found again. Of round 2's 46
  new markers in a first trial of the rounds (57 nets shown, no nets near
  the markers), 30 were found again: all corner spacing markers between a
  rerouted and a held wire but two, while every marker on a single net
  (Lef58EolKeepOut, end-of-line spacing, metal spacing, 16 in all) was
  gone. The check therefore confirms each new marker in a box of 4 um
  centred on it and fails only on the confirmed ones, and lists the
  others in ``reports/eco1_drc_unconfirmed.rpt``. The box of the check is
  now the box of the rerouted nets' guides, 1 um wider, which stays the
  same from round to round, so the start database is checked once.

Rounds
------

``eco/eco1_route.sh`` on a copy of the ECO database, ``ECO1_ROUNDS`` 8,
pinned to cores 8 to 14 while r18's sign-off ran on cores 0 to 7:

===== ========= ======= =============================== ============ ==========================
Round Shown     Named   Held route markers per pass     Held route   Check: new markers,
      nets      for                                     (s, GB)      found again
                reroute
===== ========= ======= =============================== ============ ==========================
1     0         0       783, 105, 122, 4, 2 ... 4, 0    705, 12.9    58, 58 (all corner
                        (14 passes)                                  spacing, rerouted
                                                                     against held)
2     1,088     0       1247, 107, 71, 4, 4, 0          1,097, 19.7  44, 21
3     1,378     1       1261, 111, 70, 1, 1, 0          1,103, 19.8  18, 7
4     1,437     1       1355, 99, 73, 5, 5, 0           1,125, 20.2  19, 4
5     1,479     2       1361, 118, 72, 3, 3, 0          1,164, 19.9  17, 3
6     1,502     2       1352, 100, 64, 2, 2, 0          1,171, 19.6  14, 1
7     1,506     2       1359, 108, 72, 1, 1, 0          1,138, 20.1  12, 0
===== ========= ======= =============================== ============ ==========================

Each splice took 23 to 25 s (1.2 GB); the base's check 369 s (5.0 GB),
once; each ECO check 362 to 394 s in 56 tiles and 36 to 186 s to confirm
its markers. Every held route ended with no marker of the router's own,
and after every one the shown wires were unchanged. Round 4 still left a
corner spacing marker against ``_130224_``, which had been shown in that
round, so a shown wire is not always kept clear either; the next round
reroutes that net.

Round 7 passed the check::

  eco1_check: 12 markers that the base does not have, 0 found again in a box of 4 um centred on them in 36 s (reports/eco1_drc_unconfirmed.rpt lists the other 12)
  eco1_check: PASS, no marker beyond the base's 925 in the box
  eco1_route: PASS, the route of round 7 adds no marker

Its 12 unconfirmed markers are 10 on single nets (end-of-line and spacing
on ``_142634_`` and ``_061348_``) and two corner spacing markers, on M2
between ``_018964_`` and ``_126997_`` and on M4 between ``_000212_`` and
``_142156_``, which the centred boxes did not find. Whether the deck finds
them is for the sign-off's drc check to say.

The route of round 7 rerouted 250 nets: the 75 that gained or lost a pin,
the 173 neighbours within 0.1 um of a new cell and 2 shown nets that the
checks named (``_127177_``, ``_130224_``), with 1,506 held nets shown as
fixed routes. Its held route took 1,138 s at 20.1 GB: pin access 6 min 24 s,
then six passes (1359, 108, 72, 1, 1, 0 markers) in 11 min 25 s. The seven
rounds took 3 hours 11 minutes from the start of round 1 to the end of
round 7's check, beside r18's sign-off.

Timing of round 7's layout
--------------------------

The finishing stage (419 s, 5.6 GB) filled the rows, extracted and
streamed round 7's database, and the views took 115 s (slow) and about
90 s (fast). The flow's final report (``reports/8_final_timing.rpt``: the
flow's SDC, which is the functional mode with scan left free, on each
corner's extracted SPEF) against r15's base, in ps. It is the flow's own
report, not the sign-off's; the shift mode's worst setup path
(``path`` group) is +516.1 at SS and +692.3 at FF in both.

========= ============ ============ ============ ============
Clock     Setup SS     Setup FF     Hold SS      Hold FF
          base / ECO   base / ECO   base / ECO   base / ECO
========= ============ ============ ============ ============
core_clk  +3.3 / +3.2  +205.6 /     +21.3 /      +3.3 / +3.3
                       +205.6       +21.2
cfg_clk   +30.4 /      +398.0 /     +40.0 /      +14.5 /
          +29.5        +402.1       +40.0        +14.5
rx_clk0   +119.2 /     +136.8 /     +37.7 /      +12.4 /
          +119.2       +136.8       +37.7        +12.4
rx_clk1   +124.9 /     +139.4 /     +36.6 /      +10.4 /
          +124.9       +139.4       +36.6        +10.4
rx_clk2   +118.4 /     +136.9 /     +36.6 /      +10.5 /
          +118.4       +136.9       +36.6        +10.5
rx_clk3   +121.2 /     +137.8 /     +36.4 /      +8.1 / +8.1
          +121.2       +137.8       +36.4
========= ============ ============ ============ ============

cfg_clk's worst setup path ends at ``s_axi_rdata[4]`` in both, with 0.9 ps
less slack in the ECO; the path was not read further.

Sign-off
--------

``make signoff-eco1 RECORD=1 SIGNOFF_JOBS=8`` on round 7's final views, with
no pending row, in 70 minutes::

  PASS  frozen       7 of 7 items passed, 372 s
  PASS  drc          3 of 3 items passed, 1610 s
          note: the deck ran on 116 of the die's 580 windows; --seed draws others
  PASS  slack        36 of 36 items passed, 2146 s
  PASS  routing      6 of 6 items passed, 4184 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS brx_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change to ports, pins, pin order, outline, placement
or the clock tree against r15's final database, and the goals read 22
cells added (at most 44) and 0 start cells moved (at most 0), with the
bench figures of the base (103,125 Mb/s, mark latency 10.712 cycles,
spread 0.961, codeword latency 19.661). Worst slack of each mode and
corner (ns), ECO against r18's base: func setup +0.003225 / +0.00326 at SS
and +0.13678 / +0.13678 at FF, hold +0.021236 / +0.021263 at SS and
+0.003278 / +0.003282 at FF; shift setup +0.51611 / +0.5161 at SS and
+0.69233 / +0.69232 at FF, hold as in func. ``--record`` wrote the ECO's
17 figures to ``runs/signoff.csv``. All eight own checks then passed on
the ECO's final views (``own checks: PASS, all 8``); the clock report's TT
session reads the eight clock gate pins at 14.8 to 29.1 ps, as in the base.

The same run's coverage and mutant checks ran on the patched copy of the
RTL: 98.938% of lines (1,304 of 1,318) and 98.043% of branches (451 of 460)
covered, the uncovered ones in the delimiter search's constant function
and the packer's flush branches, none in a line that the patch changed;
26 of 30 mutants caught (17 of 20 in the control draw). The survivors are
the base's, and mutant 13 (``g_port[2].u_search.u_stage_gate``'s test enable
stuck at 1), which the base's run proved equivalent by ``pdr`` in 17.8 s and
whose proof in this run ended without a verdict under its CPU limit
(``mutants/proofs/spread13.log``). No mutant of the draw lies on a patched line
(``mutants/mutants.csv`` of the run).

The deck reads 116 of the die's 580 windows in each draw, so its drc
check was run twice more alone on the same views with other draws
(``signoff run signoff/brx_eco1.toml --only drc --seed 2``, then
``--seed 3``, each with its own ``--out``)::

  PASS  drc          3 of 3 items passed, 536 s    (seed 2)
  PASS  drc          3 of 3 items passed, 556 s    (seed 3)
          note: the deck ran on 116 of the die's 580 windows; --seed draws others

Pictures
--------

Round 7's finished database (``make picture-eco1
ECO1_PICTURE=runs/r17_eco1``), with the new cells highlighted (green) and,
in the zoom, the wires of the 250 rerouted nets (yellow), M1 and cell
outlines only. The area spans 33 to 154 um by 105 to 194 um; the zoom is
the 12 um window around (86.5, 150.0) um, which holds 8 of the 22 new
cells.

.. image:: r17_eco1_area.png

.. image:: r17_eco1_zoom.png
