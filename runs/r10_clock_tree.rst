r10: three core_clk trees, balanced at their taps
=================================================

Run r10 took commit 788f76c through placement on 8 threads, with the same
figures as r09 (placement 769 s, 56.0% utilization, core_clk setup -9.4 ps
on placement parasitics). Its clock tree stage was the buffered trunk of
81a4f1d feeding the two trees of r09b. Runs r10b and r10c repeated the
clock tree stage from the same placement, with the changes of 638efe4 and
f4f28dd, on 8 threads.

Clock tree
----------

The trunk alone did not help. Lines from the clock report at SS on
placement parasitics, after the stage::

  r09b  core_clk      19812    275.8    306.0    359.1     83.2  FAIL
  r10   core_clk      19812    273.4    301.4    356.6     83.2  FAIL

Trials of the tree without the repair, from the same placement, showed
where the latest leaves were. With two trees, the latest 20 leaf buffers
all sat in the bank 0 column (x = 186 to 226 um), at 362 to 391 ps of late
arrival. The east tree reached them from its tap at (249, 101) um, beyond
bank 1, and one level buffer drove 16 of those leaves over long wires::

    16   55.2   22.5   19.9 1115.7 ^ clkbuf_4_10_0_core_clk_east/Y (BUFx16f_ASAP7_75t_SL)
               204.2   60.8 1176.4 ^ clkbuf_leaf_18_core_clk_east/A (BUFx16f_ASAP7_75t_SL)

The column from bank 0's west edge to bank 1's west edge (1,005 clock pins,
most of them in the payload channel) now gets a tree of its own, with its
tap in the channel. The trunks run along the north edge first, where no
macro stands, and then south to each tap. With its own tree the column was
the earliest rather than the latest, so the stage then adds delay buffers
ahead of the earlier taps until each tree's mean arrival is within half a
buffer of the latest tree's::

  core_clk_west: 13156 registers, mean arrival 326.2 ps
  core_clk_channel: 1005 registers, mean arrival 243.4 ps
  core_clk_east: 5651 registers, mean arrival 309.8 ps
  core_clk_channel delayed by 5 buffers, -1.4 ps before the latest tree
  core_clk_east delayed by 1 buffers, -0.5 ps before the latest tree

Trials of the tree alone, same placement and measure (mean of the late and
early arrival over both corners, so lower than the report's):

========================================== ======= ======= ======= =======
Tree                                       min     mean    max     skew
========================================== ======= ======= ======= =======
two trees, taps at the pin (r09b)          242.0   267.6   327.2   85.2
two trees with trunks (r10)                235.8   260.6   321.0   85.2
three trees, trunks, balanced (r10b)       242.3   259.7   289.4   47.2
four trees, west split at its median x     244.6   259.9   292.2   47.6
========================================== ======= ======= ======= =======

A fourth tree, splitting the west at its median x, changed nothing, since
the port half is then the latest tree and sets the mean. It was not kept.
After the full stage, with repair, at SS on placement parasitics::

  core_clk      19812    284.1    301.9    333.6     49.5  pass
  cfg_clk         182    311.8    315.0    326.2     14.4  pass
  cfg_clk against core_clk: means differ by 13.1, worst pair 42.1  pass

The SRAM clocks now sit 2.6 to 13.0 ps after the register mean, against
up to 49.7 ps in r10. Insertion meets the specification's 350 ps but not
the 300 ps that was aimed at. Skew meets both its limit and the 60 ps aim.
Setup after the stage was -4.9 ps (TNS -13.5 ps) and hold at FF +8.0 ps.
Hold repair added 9,577 buffers, against 10,223 in r10, so they do not
come from the skew between trees. Of the buffers that drive a cell other
than another hold buffer, 4,621 drive a scan input and 648 an SRAM input.

Clock slew at TT
----------------

Sign-off judges the clock slew at every register's clock pin at TT against
60 ps, which r07 missed on 14 packer registers. On r10b's tree, with TT
views and placement parasitics, 34 clock pins were over 60 ps (worst
96.1 ps). They sat on two leaf nets whose sinks lay far apart: one channel
leaf with 16 sinks from y = 62 to 184 um, and one east leaf with two groups
north and south of parity 0, 55 um apart. The tree builder's cluster
diameter of 40 um did not hold for them. The stage now cuts every leaf
whose sinks span more than 50 um (width plus height) at its median, and
gives the far half its own buffer on the same parent net (r10c)::

  split 11 clock leaves wider than 50 um
  core_clk      19812    284.1    302.2    328.8     44.7  pass

============================== ============== ==============
Figure (placement parasitics)  r10b           r10c
============================== ============== ==============
clock pins over 60 ps, TT      34             0
worst clock pin slew, TT       96.1 ps        44.2 ps
core_clk max / skew, SS        333.6 / 49.5   328.8 / 44.7
core_clk setup WNS, SS         -4.9 ps        -4.9 ps
hold WNS, FF                   +8.0 ps        +6.4 ps
hold buffers                   9,577          9,791
============================== ============== ==============

Global route
------------

r10b went through the global route stage in 1,670 s before r10c replaced
it. Figures at SS unless marked, global-route parasitics:

=============================== ============== ==============
Figure                          before repair  after repair
=============================== ============== ==============
core_clk setup WNS              -36.0 ps       -2.0 ps
core_clk setup TNS              -12,952 ps     -6.2 ps
hold WNS, FF                    -5.0 ps        +5.5 ps
overflow                        0              0
worst slew / limit              356.0 / 320 ps 287.1 / 320 ps
worst capacitance / limit       23.21 / 23.04  16.21 / 23.04 fF
=============================== ============== ==============

Against r09b (-3.1 ps setup, -3.5 ps hold, 300 ps slew after repair),
the better tree left the repair less to do. r10b was not routed.

Routed repair
-------------

The diagnosis of r08 and r09 in the earlier records was wrong. The guides
of unchanged nets are not touched by the incremental global route: on an
8,500-cell routed test design (11,027 nets), ``global_route -start_incremental`` and
``-end_incremental`` in a fresh session left every unchanged net's guides
as they were. The fault is ``extract_parasitics``, which rewrites the wires
it measures and drops the router's patch shapes. Reading a routed
database, extracting it and running ``detailed_route`` with no change at
all gave 5,699 violations in the first pass on a 430-cell test design,
against 4 without the extraction. The routed repair extracted in its own session
before routing, so its router worked on rewritten wires. The same stage
also saved the rewritten wires as ``7_eco.odb`` when nothing needed repair.

Extraction now runs in sessions of its own that never write the database
(commit 37f355b): one before the repair, whose SPEF the repair reads, and
one after it for the report. On the 8,500-cell design, the repair sequence with
the SPEF from a separate session routed 16 changed cells in four passes
(13, 2, 2 and 0 violations) and touched 3 unchanged nets.

Detailed routing and the routed repair of r10c
----------------------------------------------

r10c's global route stage took 1,602 s and ended at core_clk setup -3.0 ps
(TNS -9.2 ps), hold +5.9 ps at FF, worst slew 287.1 ps and capacitance
16.21 fF, with no overflow. Detailed routing took 5,679 s on 8 threads and
ended clean, with 44,796, 5,252, 3,334, 128, 19 and 0 violations after its
passes. On the flow's extracted parasitics (``7_route_extracted.rpt``):

=============================== ==============
Figure                          r10c routed
=============================== ==============
core_clk setup WNS, SS          -7.4 ps
core_clk setup TNS, SS          -18.1 ps
cfg_clk setup WNS, SS           +39.1 ps
rx clocks setup WNS, SS         at least +118.3 ps
hold WNS, FF (func)             +2.5 ps
slew, capacitance, fanout       no violation
=============================== ==============

The first extraction read 725 warnings (STA-1652) on 13 trunk and delay
nets, whose buffers bore their nets' names, and the repair was stopped and
run again after commit 7f04941 renamed them. A second start was stopped
when it was seen that a resized cell's nets kept their old wires (commit
d5817d0). The third start resized 25 cells (19 of them to another Vt)
and added one hold buffer, for an estimated setup WNS of +0.25 ps, and it
freed the wires of 69 nets. Its detailed routing worked incrementally, with the unchanged nets
kept::

  [INFO DRT-0199]   Number of violations = 502.
  [INFO DRT-0199]   Number of violations = 131.

Each pass still walks the whole die, and beside 47 GB of memory and 12 GB
of swap each took about 19 minutes. With the session's time running out,
the repair was stopped after its second pass, so no repaired database
exists. Finishing, the views and the sign-off run took the routed database
unrepaired (``7_eco.odb`` was made a copy of ``7_route.odb`` by hand, which
``make`` does not do), so the sign-off figures below carry the -7.4 ps
setup miss.

Finishing and the project's own checks
--------------------------------------

Finishing took 450 s and renamed the 13 trunk and delay buffers. All seven
own checks passed on r10c's final views. Lines from the clock report at SS,
extracted parasitics::

  core_clk      19812    268.5    289.1    319.9     51.3  pass
  cfg_clk         182    303.5    307.5    311.4      7.9  pass
  rx_clk1         381     53.0     99.2    106.8     53.8  pass
  cfg_clk against core_clk: means differ by 18.4, worst pair 42.9  pass

At FF, core_clk spans 181.4 to 227.1 ps (skew 45.7 ps). The SRAM clock pins
sit 2.7 to 22.3 ps after the core_clk mean at SS. From the lane capture
report (pin-to-D minus pin-to-clock of each lane's worst bits, limit 70 ps,
and the capture clock spread, limit 25 ps; method of *A Timing-Path-Based
Method for Testing FPGA Interface Timing*, section 2.4.2)::

  corner lane   worst_max  worst_min     spread   bits  status
  SS     0           11.6       -5.8        3.6     41  pass
  SS     1            6.0      -12.0        3.3     41  pass
  SS     2           12.6       -5.0        3.7     41  pass
  SS     3            9.5       -7.9        3.0     41  pass
  FF     0            4.6       -8.1        4.0     41  pass
  FF     1            2.0      -10.4        3.5     41  pass
  FF     2            4.6       -8.2        3.9     41  pass
  FF     3            3.6       -8.6        3.2     41  pass

The cell report gives 166,947 cells (23,539.5 um2) against 153,801 at the
floorplan, and an SLVT share of 10.21% (17,050 cells).

Sign-off
--------

``make signoff RECORD=1`` then ran the sign-off command on the unrepaired
final database (patience 4, 8 jobs). Lines from its log::

  PASS  drc          3 of 3 items passed, 1610 s
  PASS  lvs          7 of 7 items passed, 2689 s
  FAIL  electrical   13 of 14 items passed, 3250 s
          fail pending/*: nothing fails under the pending row brx:electrical: remove the row
  OPEN  slack        35 of 36 items passed, 3260 s
          fail setup/func/SS: -0.007378 ns (at least 0), g_port[3].u_search.pattern[49]$_DFF_P_/QN
          to g_port[3].u_search.tested[18]$_SDFF_PP0_/D; 6 of 43764 endpoints miss, by 0.01812 ns in all

The electrical check failed only because ``signoff/pending`` still held
its row: slew, capacitance and fanout are met on the routed design, and
the row was removed. The slack check's only miss is the core_clk setup
miss that the stopped routed repair would have mended. Hold is met in
both modes at every corner, including the reset and scan inputs that r07
missed. DRC and LVS passed on the revised floorplan.

The clocks check missed the clock slew limit at TT on 14 of 21,518 clock
pins, worst 64.57 ps at ``u_handoff.buffer_payload[0][151]``, in both
modes. r07 had 14 pins at up to 123.9 ps. After the clock tree stage, on
placement parasitics, no pin was over 60 ps (worst 44.2 ps), so the routed
wires of some hand-off leaves are longer than estimated there. Which leaves
they are was not read. Insertion, skew and the port registers' arrival
passed.

The run ended::

  PASS  routing      6 of 6 items passed, 6102 s
  SIGNOFF FAIL brx (not signed off): 25 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is FAIL only because of the stale electrical row, which has
since been removed; the two other misses are on the pending list. The
sign-off's figures, written to ``runs/signoff.csv``:

========================== ============================================
Figure                     r10c sign-off
========================== ============================================
setup WNS, func            SS -7.4 ps, TT +130.3 ps, FF +136.8 ps
hold WNS, func             SS +25.3 ps, TT +15.0 ps, FF +4.3 ps
setup WNS, shift           SS +510.2 ps, TT +624.9 ps, FF +689.1 ps
hold WNS, shift            SS +25.3 ps, TT +15.0 ps, FF +4.3 ps
clock slew, TT             64.57 ps (limit 60)
port skew                  46.2 ps
static IR drop             1.51% (10.5 mV), estimate
power                      124.3 mW, estimate
wire length                1,106,042 um, 1,818,573 vias
die                        55,595.3 um2
========================== ============================================

The sign-off ran 6,102 s, most of it in the routing and timing checks.
