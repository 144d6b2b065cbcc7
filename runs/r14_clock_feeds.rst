r14: clock gate feeds buffered halfway
======================================

r13 left the clock pins of the eight clock gates with the slowest clock
edges of the design. The four delimiter search gates read 63.8 to 79.4 ps
of slew at TT and the packer's four gates 53.9 to 55.0 ps, against 60 ps
for register clock pins, in a scratch OpenSTA session on r13's final
database and SPEF. The sign-off's clock slew item does not judge clock gate
pins, so r13 passed with them.

Cause
-----

The tree builder puts the gates of the west tree on two buffers of their
own below the tap. One of them, ``clkbuf_1_1__f_core_clk_west`` at (75.7,
102.6) um, drives the four delimiter search gates, which sit with their
ports at y = 24 to 170 um, 74 to 95 um away. The driver is a BUFx16f in
SLVT with 28.6 ps at its output, so the slew at the gates came from the
wire. The other drives the four packer gates, which stand together 74 um
away. A walk of all clock nets of r13's clock tree database found eight
buffer or gate groups more than 60 um from their driver. Besides the gates,
there is a moved leaf buffer in the payload channel 90 um from its parent.
Its long feed loaded the parent net, and on the same net port 3's grant
queue leaves read 81 ps at their buffer inputs at SS. Those registers were
core_clk's latest.

Fix
---

The clock tree stage now walks the nets that the tree builder made after
the leaf splits and moves. Clock gates and buffers within 50 um of each
other form a group, and a group more than ``clock_feed_reach`` (60 um)
from its driver gets a BUFx16f halfway along the feed. The trunks keep
their spacing. Nothing else changed. The run restarted from r13's placed
database, whose inputs had not changed, with ``make signoff RECORD=1
NUM_THREADS=8``::

  clknet_1_0__leaf_core_clk_west: 4 sinks 74.2 um from the driver, buffered halfway
  clknet_1_1__leaf_core_clk_west: 1 sinks 95.3 um from the driver, buffered halfway
  clknet_1_1__leaf_core_clk_west: 1 sinks 75.0 um from the driver, buffered halfway
  clknet_1_1__leaf_core_clk_west: 1 sinks 74.8 um from the driver, buffered halfway
  clknet_1_1__leaf_core_clk_west: 1 sinks 85.8 um from the driver, buffered halfway
  clknet_5_0__leaf_core_clk_west_regs: 1 sinks 61.6 um from the driver, buffered halfway
  clknet_2_2__leaf_core_clk_channel: 1 sinks 89.8 um from the driver, buffered halfway
  clknet_4_2__leaf_core_clk_east: 3 sinks 69.6 um from the driver, buffered halfway
  buffered 8 clock feeds longer than 60 um

The west tree's mean arrival on placement parasitics rose from 326.2 to
328.5 ps, and the channel and east trees took the same delay buffers as
in r13.

Stages
------

Core_clk figures at SS, in ps. Global route is measured after its repair,
and the extracted figures are on the flow's own extraction.

========================= ==================== ====================
Stage                     r13                  r14
========================= ==================== ====================
clock tree, setup         -4.9 (TNS -11.5)     -7.9 (TNS -9.8)
global route, setup       -5.2 (TNS -16.1)     -2.2 (TNS -3.5)
global route, hold FF     +6.9                 +6.9
detailed route            44,700 to 0 in 5     44,618 to 0 in 6
                          passes, 4,964 s      passes, 5,778 s
routed, setup             -5.0 (TNS -10.6)     -14.4 (TNS -32.3)
routed, slew pins at SS   6                    0
routed repair             102 + 3 swaps        132 swaps
repaired, setup           +3.3                 +3.3
repaired, hold FF         +3.6                 +3.3
========================= ==================== ====================

The routed design missed setup by more than r13 did, on
``g_port[1].u_search.tested[36]``, but the routed repair again met setup
by swapping cells to SLVT alone, with no rerouting::

  routed design: setup miss 1, hold miss 0, 0 electrical pins, 0 clock nets over the slew target
  swap pass 1: 13 paths under 3.0 ps, 132 cells swapped, setup 3.26 ps, hold 3.28 ps
  repair changed 132 cells: new 0 flavour 132 resized 0 moved 0
  rerouting 0 changed nets

Clock gate pins
---------------

The same scratch session at TT, on each run's final database and SPEF
(not a committed check):

=================================== ========================== ==========================
Pins                                r13 (ps)                   r14 (ps)
=================================== ========================== ==========================
delimiter search gates, ports 0..3  66.5, 63.8, 75.0, 79.4     14.8, 15.6, 15.0, 19.8
packer gates, ports 0..3            54.2, 53.9, 55.0, 54.8     28.3, 28.1, 29.1, 28.9
inputs of the eight feed buffers                               13.9 to 49.0
=================================== ========================== ==========================

No clock pin of r14, register, macro or gate, reads over 55 ps at TT.

The clock report now reads the same pins in a TT session of its own
(``CORNER=typical``, own check ``clock_typical``). On r14's final views, in
``make own-checks`` (83 s), where all eight own checks passed::

  clock_report: pins           read    worst    limit  status  worst pin
  clock_report: clock gates       8     29.1     60.0  pass    u_packer.g_port[2].u_partial_gate.u_cell/CLK
  clock_report: tree buffers   1079     91.3        -  listed  clkbuf_leaf_33_core_clk_channel_split7/A
  clock_report: PASS (typical)

On r13's final views, run by hand::

  clock_report: g_port[3].u_search.u_stage_gate.u_cell/CLK         79.4  FAIL
  clock_report: g_port[2].u_search.u_stage_gate.u_cell/CLK         75.0  FAIL
  clock_report: g_port[0].u_search.u_stage_gate.u_cell/CLK         66.5  FAIL
  clock_report: g_port[1].u_search.u_stage_gate.u_cell/CLK         63.8  FAIL
  clock_report: pins           read    worst    limit  status  worst pin
  clock_report: clock gates       8     79.4     60.0  FAIL    g_port[3].u_search.u_stage_gate.u_cell/CLK
  clock_report: tree buffers   1071    100.6        -  listed  clkbuf_leaf_1_core_clk_east_split6_split10_split11/A
  clock_report: FAIL

Every gate figure equals the scratch session's above. The tree buffer and
inverter inputs have no limit and are only listed. In r14, 23 of them read
over 60 ps, all of them leaf buffers of the core_clk trees or the clock
buffers of the two upper payload macros, and the worst is 91.3 ps.

``make check-clock-bad`` takes the eight feed buffers out of r14's clock
tree database again. On placement parasitics the delimiter search gates
then read 68.5 to 78.3 ps and the packer gates 58.6 to 59.1 ps, and the
report fails::

  removed 8 clock feed buffers
  clock_report: g_port[3].u_search.u_stage_gate.u_cell/CLK         78.3  FAIL
  clock_report: g_port[0].u_search.u_stage_gate.u_cell/CLK         72.7  FAIL
  clock_report: g_port[2].u_search.u_stage_gate.u_cell/CLK         70.6  FAIL
  clock_report: g_port[1].u_search.u_stage_gate.u_cell/CLK         68.5  FAIL
  clock_report: clock gates       8     78.3     60.0  FAIL    g_port[3].u_search.u_stage_gate.u_cell/CLK
  clock_report: FAIL

The same target reads the tree with a parasitics file that holds scan_en
alone. Every gate pin is then reported as not annotated, and the report
fails instead of passing on the 9.7 ps at most that the gate pins read
without wire parasitics.

Sign-off
--------

``make signoff RECORD=1`` ran the sign-off command on r14's final views
(8 jobs, 6,040 s)::

  PASS  slack        36 of 36 items passed, 3382 s
  PASS  clocks       40 of 40 items passed, 5334 s
  PASS  ir           2 of 2 items passed, 5464 s
  PASS  routing      6 of 6 items passed, 6040 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS brx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All seven own checks passed on the same views. ``--record`` wrote the
sign-off's figures to ``runs/signoff.csv``:

======================== =============================== ===============================
Figure                   r13                             r14
======================== =============================== ===============================
setup WNS, func          SS +3.3, TT +130.4, FF +136.8   SS +3.3, TT +130.4, FF +136.8
hold WNS, func and shift SS +23.3, TT +14.0, FF +3.6     SS +21.3, TT +13.5, FF +3.3
setup WNS, shift         SS +508.1, TT +623.3, FF +687.8 SS +516.1, TT +629.1, FF +692.3
clock pin slew, TT       47.4 of 21,518 pins             41.2 of 21,518 pins
core_clk port skew, SS   36.7 (limit 44.4)               33.5 (limit 44.4)
signal slew, SS          319.2 (limit 320)               317.9 (limit 320)
capacitance, SS          15.26 fF                        15.27 fF
static IR drop, estimate 1.51% VSS, 1.42% VDD            1.51% VSS, 1.42% VDD
power at TT, estimate    124.3 mW                        124.3 mW
cells, SLVT share        166,948, 10.25%                 166,625, 10.27%
cell area                23,539.1 um2                    23,516.8 um2
======================== =============================== ===============================

Times are in ps. The worst setup path at SS now runs from port 0's grant
codec to its delimiter search pattern register, and the worst hold path at
FF is a scan input of the codeword buffer's write address.

The clock report (register clock arrivals, ps):

=========== ================================ ================================
Clock       SS min / mean / max, skew        FF min / mean / max, skew
=========== ================================ ================================
core_clk    271.5 / 293.0 / 327.9, 56.3      183.9 / 201.5 / 232.7, 48.8
cfg_clk     305.3 / 309.8 / 314.5, 9.3       185.5 / 189.9 / 194.4, 8.9
rx_clk0     46.5 / 86.3 / 92.7, 46.2         26.2 / 54.4 / 59.6, 33.3
rx_clk1     53.0 / 99.3 / 108.0, 55.0        29.0 / 63.0 / 70.7, 41.7
rx_clk2     46.1 / 86.4 / 93.5, 47.4         26.5 / 54.6 / 60.2, 33.7
rx_clk3     49.3 / 92.1 / 99.9, 50.6         27.6 / 58.3 / 64.5, 37.0
=========== ================================ ================================

The cfg_clk mean is 16.8 ps after core_clk's at SS (worst pair 43.0 ps)
and 11.7 ps before it at FF (47.2 ps). The lane report reads a worst
difference of 12.4 ps at SS and 10.4 ps at FF, and a capture spread of at
most 4.0 ps.

What did not change
-------------------

core_clk's latest registers are still port 3's grant queue on the payload
channel tree, and its insertion is 327.9 ps at SS, 1.9 ps later than in
r13 and above the 300 ps that was aimed at. The feed on their parent net
was shortened, but the channel tree's tap is still fed through five delay
buffers that match its mean arrival to the west tree's. No release run was made on
r14, so release 1.0 stays r13.
