r13: the whole flow from an empty build folder
==============================================

Run r13 is ``make signoff RECORD=1 NUM_THREADS=8`` from a clean checkout
of commit 0fc239c with an empty build folder. Its routed repair stopped
in detailed routing and was changed (commit 8fe8e65), and make then
rebuilt the repair and every stage after it from the routed database of
the same run. Nothing before the repair was changed or rerun.

Stages up to routing
--------------------

The stages repeated r10c and r12 exactly where they were compared. The
synthesized netlist equals r12's byte for byte (153,808 cells), the
placement timing report equals r10c's, and the clock tree and global
route reports equal r12's but for a few tenths of a picosecond on four
shift and lane lines.

=================== ======= ============================================
Stage               Time    Result
=================== ======= ============================================
synthesis           406 s   153,808 cells
floorplan, grid     146 s   die 288.792 by 192.510 um
placement           805 s
clock tree          1,101 s
global route        1,389 s no overflow, core_clk -5.2 ps (TNS -16.1 ps),
                            hold +6.9 ps at FF, no slew or capacitance miss
detailed route      4,964 s 44,700, 5,597, 3,769, 103 and 0 violations
extraction          417 s   core_clk -5.0 ps (TNS -10.6 ps), hold +3.6 ps
                            at FF, 6 slew pins at SS up to 330.06 ps
=================== ======= ============================================

Routed repair
-------------

The routed design missed the 320 ps slew limit at SS on 6 pins of 3 nets
by 1.4 to 10.1 ps, besides core_clk setup. Its clock leaves came out as
the clock tree stage had placed them::

  register clock pins: 21525, nets over 55.0 ps at TT: 0
  routed design: setup miss 1, hold miss 0, 6 electrical pins, 0 clock nets over the slew target
  swap pass 1: 9 paths under 3.0 ps, 102 cells swapped, setup 3.32 ps, hold 3.57 ps

The swaps met setup, and repair_design then added a buffer on each of the
three slew nets. Routing those 6 changed nets took the router over the
whole die again, and the first pass grew markers far from them::

  Completing 30% with 51 violations.
  Completing 60% with 94 violations.
  [ERROR DRT-1231] Pin delay_data\[72\]$_DFF_P_/SE does not have access point
  Completing 80% with 153 violations.

This is the pattern of r11's moved clock buffer, so the stage was stopped
15 minutes into its first pass. The repair now first swaps the driver of
each slew or capacitance violator to SLVT, which sharpens the net's edges
without new wires, and passes only what is left to repair_design (commit
8fe8e65). Its second start::

  electrical violators: 6 pins, 3 drivers swapped, 0 pins left, setup 3.32 ps
  repair changed 105 cells: new 0 flavour 105 resized 0 moved 0
  rerouting 0 changed nets

It took 517 s, and the extraction after it (385 s) read core_clk setup
+3.3 ps at SS with TNS 0 and hold +3.6 ps at FF. Finishing took 491 s.

Sign-off
--------

``make signoff RECORD=1`` then ran the sign-off command on r13's final
views (patience 4, 8 jobs, 5,768 s) with an empty pending list (commit
97d537d)::

  PASS  slack        36 of 36 items passed, 2775 s
  PASS  clocks       40 of 40 items passed, 4643 s
  PASS  ir           2 of 2 items passed, 5310 s
  PASS  routing      6 of 6 items passed, 5768 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS brx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed, among them DRC, LVS, equivalence, gate-level
simulation, mutants, crossings, electrical and power. The figures, which
``--record`` wrote to ``runs/signoff.csv``:

========================== ============================================
Figure                     r13 sign-off
========================== ============================================
setup WNS, func            SS +3.3 ps, TT +130.4 ps, FF +136.8 ps
hold WNS, func             SS +23.3 ps, TT +14.0 ps, FF +3.6 ps
setup WNS, shift           SS +508.1 ps, TT +623.3 ps, FF +687.8 ps
hold WNS, shift            SS +23.3 ps, TT +14.0 ps, FF +3.6 ps
clock slew, TT             47.4 ps worst of 21,518 pins (limit 60)
core_clk port skew         36.7 ps SS, 33.3 ps FF (limit 44.4 ps)
signal slew, SS            319.2 ps worst (limit 320)
capacitance, SS            15.26 fF worst (limit 23.04)
static IR drop             1.51% (10.5 mV) on VSS, 1.42% on VDD, estimate
power                      124.3 mW at TT, estimate
wire length                1,105,940 um
========================== ============================================

The worst setup path at SS runs from the codeword buffer's group count of
port 0 to ``abort_out[1]``, and the worst hold path at FF is a scan input in the grant
queue of port 3. The slew item's worst pin at SS is one of the pins
whose driver the repair swapped, 0.8 ps inside the limit.

All seven own checks passed on the same views. The clock report read
(register clock arrivals, ps):

=========== ================================ ================================
Clock       SS min / mean / max, skew        FF min / mean / max, skew
=========== ================================ ================================
core_clk    267.8 / 289.2 / 326.0, 58.1      180.9 / 199.2 / 232.5, 51.6
cfg_clk     304.1 / 308.3 / 320.3, 16.2      184.9 / 188.8 / 199.3, 14.4
rx_clk0     46.5 / 86.4 / 92.8, 46.3         26.2 / 54.4 / 59.7, 33.5
rx_clk1     53.3 / 99.3 / 107.4, 54.2        29.2 / 62.9 / 69.8, 40.6
rx_clk2     46.0 / 86.6 / 93.8, 47.8         26.4 / 54.9 / 60.7, 34.3
rx_clk3     49.3 / 92.3 / 99.9, 50.6         27.5 / 58.4 / 64.6, 37.1
=========== ================================ ================================

The cfg_clk mean is 19.1 ps after core_clk's at SS and 10.4 ps before it
at FF. The cell report gives 166,948 cells, 10.25% of them SLVT (17,110),
and 57.69% final utilization.

Clock gate pins
~~~~~~~~~~~~~~~

A scratch OpenSTA session on the final database and SPEF at TT, not a
committed check, read every clock pin over 55 ps. No register pin is
over. The four delimiter search clock gates on
``clknet_1_1__leaf_core_clk_west`` read 63.8 to 79.4 ps and one packer
gate 55.0 ps, as in r10c. The sign-off's slew item does not judge clock
gate pins, and these stay a listed weakness.

Release run
-----------

``signoff run signoff/brx.toml --release`` then ran on the same views with
the record of commit 47f739f (8 jobs, 5,695 s)::

  PASS  routing      6 of 6 items passed, 5695 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS brx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was open, and every figure matched the record. This is release
1.0.

Lane capture report
-------------------

The views of r13 include the lane capture report at SS and FF. The method
is that of *A Timing-Path-Based Method for Testing FPGA Interface Timing*
(section 2.4.2): each bit's pin-to-D delay is compared with its capture
flop's pin-to-CK delay, at the slow corner for setup and the fast corner
for hold. Times in ps, limits 70 for the differences and 25 for the
spread::

  slow corner
  lane   worst_max  worst_min     spread   bits  status
  0           11.7       -5.8        3.6     41  pass
  1            5.7      -11.9        3.0     41  pass
  2           12.5       -5.2        3.7     41  pass
  3            9.7       -7.7        3.0     41  pass

  fast corner
  lane   worst_max  worst_min     spread   bits  status
  0            4.6       -8.1        4.0     41  pass
  1            1.9      -10.2        3.3     41  pass
  2            4.6       -8.3        3.9     41  pass
  3            3.7       -8.5        3.2     41  pass

``worst_max`` is the difference of largest magnitude on the late (setup)
paths and ``worst_min`` that on the early (hold) paths. In this run the
first is positive and the second negative on every lane, so every bit's
difference lies between them.
