r22 power and area recovery, first attempt
==========================================

r22 is the first run of release 1.2's recovery. It starts from the folded
base, which is release 1.1's function in the RTL (build A of r20, commit
1fcad78), and changes every lever that the figures of the folded base and
of release 1.1 justified, in one run. Run r21, an earlier start with one
more lever, stopped in placement and is described at the end.

Figures before
--------------

The power report (``make power-report``) breaks the sign-off's power at the
workload down by group, here for release 1.1's base (r19, the same function
but for ECO 1's 49 cells) and for the folded base, in mW:

================================ ========= ====================
Group (mW)                       r19       folded base (r20 A)
================================ ========= ====================
clock tree cells and gates       9.429     9.670
clock wires                      2.559     2.566
register and SRAM clock pins     5.243     5.243
other clock net pins             1.557     1.596
flip-flops                       28.459    28.416
hold buffers                     0.451     0.453
other buffers and logic          27.000    27.058
SRAM macros, Liberty             22.140    22.139
SRAM macros, stated              27.500    27.500
total (power_mw)                 124.339   124.641
================================ ========= ====================

The folded base's column comes from its views finished without the routed
repair (below). The SRAM macros' Liberty charges 1.345 pJ on every clock edge whatever
their chip enable is, which is 21.2 of the macros' 22.1 mW. The workload
enables a payload bank in 18% of cycles, a parity bank in 16% and the
descriptor queue in 0.4% (the sign-off's activity of ``ce_in``). The 27.5
mW of stated SRAM power are the specification's full-load figures for the
IR analysis, which the sign-off adds to the table; no change of the design
moves them.

The hold buffer census (``scripts/hold_census.tcl`` in the cell report) on
release 1.1's base:

========================= ================= ==================== ========
Hold buffers              r19               folded base (r20 A)  r22
========================= ================= ==================== ========
all                       9,614 BUFx2       9,751 BUFx2          856 HB4xp67
at scan inputs            5,760             5,958                84
at SRAM inputs            3,461             3,285                600
at functional endpoints   371               496                  160
no hold path              22                12                   12
needed by no corner, mode 5,053             4,955                250
needed at FF func         4,503             4,731                596
area (um2)                701               711                  87
========================= ================= ==================== ========

Levers
------

SRAM clock gates (commit 0ac5578, 244886a). Each SRAM wrapper clocks its
macro through the kit's clock gate on its chip enable, held open by
``test_mode``. A review before the run found that the gate alone cannot
drive the macro's 25 fF clock pin (``doc/design_review.rst``), so the tree
stage puts a clock buffer at the pin and hangs gate and buffer one level
above the feed of the nearest register leaf.

Scan chains stitched after the tree (commit e491bf6). The census counted
5,760 hold buffers at scan inputs in r19, 4,357 of them needed by no
corner and mode at zero margin, because placement stitched the chains by
location before there was a tree and consecutive flops sat on leaves up to
tens of ps apart. The tree stage now stitches each chain again with the
same flops: its leaves in bands of 10 ps of mean clock arrival, from the
latest to the earliest, each band swept by location. A first start that
sorted every leaf by arrival raised the tree stage's HPWL from 948,590 to
1,011,600 um (+6.6%); the bands give 971,612 um (+2.4%).

Hold cells and margins (commit 502accf, 244886a). The hold repairs insert
the kit's HBnxp67 cells, which the platform's list bars with the other
narrow cells: at FF an HB4xp67 delays 28.5 ps in 0.102 um2, a BUFx2 11.0
ps in 0.073 um2. The margins on top of the 8 ps uncertainty come from
the drift of each endpoint's FF hold slack to the extracted wires in r19
(``scripts/hold_endpoints.tcl``): 5 ps at the tree stage (15 before) and
8 ps at global route (10 before), 5 ps in the routed repair as before.

No mirroring (commit 855b25f, run r20).

How the run went
----------------

r22 ran the flow of commit 9ea52dc from r21's synthesis, floorplan, grid
and scan swap. Its first tree stage sorted every leaf by arrival and was
restarted with the bands (commit e491bf6), and its first global route stage
stopped in its second incremental session with GRT-0229 (an edge usage of
65,535, a count gone below zero) and was restarted with a full route
between the two sessions (commit f75669f).

=========================== ================= ================= =================
Stage (SS unless marked)    folded base (A)   r22               change
=========================== ================= ================= =================
synthesized cells           154,489           155,125           +636
placement, cell area        22,516.9 um2      22,518.3 um2      +1.4
placement, core_clk WNS     -0.8 ps           -13.4 ps          -12.6
tree stage, hold buffers    9,618 (6,155 ep)  650 (645 ep)      -8,968
tree stage, HPWL            956,827.5 um      971,895.4 um      +1.6%
tree stage, FF hold WNS     +12.6 ps          +4.2 ps
global route, setup WNS     +3.1 ps           +5.0 ps           +1.9
global route, hold WNS      +9.7 ps           +8.0 ps
global route, hold buffers  9,751             856               -8,895
global route, cell area     23,586.3 um2      22,964.3 um2      -622.0 (-2.6%)
global route, wire length   1,391,656 um      1,399,375 um      +0.6%
detailed routing            4,971 s, 38.2 GB  4,912 s, 37.6 GB
routed, core_clk setup      -13.9 ps (TNS     -4.7 ps (TNS
                            -615.5 ps)        -4.7 ps)
routed, hold                -4.2 ps FF        -14.4 ps SS,
                                              -8.5 ps FF
=========================== ================= ================= =================

Both builds ran detailed routing on 8 threads with 48,330 MB of memory and
no swap: r22 peaked at 37,585 MB, 77.8%, which leaves 22.2%; A at 38,231
MB, 79.1%.

The routed repair
-----------------

The routed repair did not finish on either design. On A, its swaps left 5
slew pins, and ``repair_design`` stopped with RSZ-0074 on a 1 um net (the
incremental global route had no routes in memory); with a full route first
it stopped the same way. Drivers are now upsized instead (commit 3a6c4d4):
one step of two drivers cleared the 5 pins. The repair was then refused,
since it counted its 839 flavour swaps with its 19 placed cells against its
limit of 300 (commit 9ea52dc counts only the placed cells). On r22 the
repair swapped 32 cells for setup (to +3.36 ps) and 4 drivers for slew, and
added 14 hold cells (to +5.0 ps).

Both repairs then routed their changed nets in the same session as their
timing views and three extractions. That session climbed past 44 GB on A
at 30% of the first pass, and the kernel stopped r22's when both ran at
once (``Out of memory: Killed process ... anon-rss:33602292kB``). Routing
the changed nets in a session of its own, as the routing stage does, is
the fix; it was written after the run and was not run.

Figures after
-------------

To measure power and hold buffers without the routed repair, both designs
were finished from their routed databases as they stood (the routed
repair's 50 cells of r22 and 858 of A are left out), and the sign-off's
power check and the census ran on those views. These are not signed-off
views: A's has the routed setup miss above.

============================ ================= ===================
After finishing              folded base (A)   r22
============================ ================= ===================
cell area                    23,586.3 um2      22,964.3 um2 (-622.0)
cells                        167,382           158,992
hold buffers                 9,751 BUFx2       856 HB4xp67 (-91%)
power_mw (sign-off, TT)      124.641           not measured
============================ ================= ===================

r22's power was not measured, because the workload fails on its final
netlist in the sign-off's power check (``BENCH FAIL``, payload and parity
bits wrong from codeword 15 on port 3 at 962 ns on). The sign-off's
equivalence check on the same views names the cause: 9 registers' next
states differ from the synthesized netlist, lane 0's FIFO bit 2 in all
eight entries and ``ho_payload[23]``. The restitch had moved the input of
a repair buffer (``wire1187``) that drove both the old tail flop's FIFO
data loads and the path to ``scan_out0``, so those loads took the new tail
flop's data. ``ho_payload[23]`` was not traced to its move. The fix (commit e538217)
finds the pin to move from the port buffer back through buffers that serve
the port alone, and the tree stage now stops when any load other than a
scan input or that path changes its driving flop. Run on r22's placement
with the old entry, it stops at chain 0 (``restitching chain 0 moved a
load other than a scan input or the path to scan_out``); with the fix it
passes. The netlist simulation with the seven SRAM gates replaced by their
clock failed the same way, so the gates were not the cause.

The folded base's power report (``make power-report`` on A's views):

::

  == by group
  group                                cells   internal  switching    leakage      total       %
  clock network
    tree buffers                         934      9.612          -      0.050      9.662    7.75
    clock gates                            8      0.008          -      0.000      0.008    0.01
    dummy loads                          190      0.207      0.000      0.001      0.208    0.17
    clock wires                            -          -      2.566          -      2.566    2.06
    register and SRAM clock pins           -          -      5.243          -      5.243    4.21
    dummy load input pins                  -          -      0.257          -      0.257    0.21
    tree cell input pins                   -          -      1.131          -      1.131    0.91
    clock network                                                                 19.075   15.30
  registers
    flip-flops                         21518     27.302      1.055      0.059     28.416   22.80
  combinational
    hold buffers                        9751      0.280      0.165      0.009      0.453    0.36
    repair buffers                      1024      0.067      0.097      0.008      0.172    0.14
    port buffers                         945      0.078      0.171      0.001      0.250    0.20
    high-fanout net buffers              855      0.104      0.217      0.002      0.322    0.26
    other buffers                      12234      0.850      3.979      0.105      4.934    3.96
    logic                             119923     12.016      9.198      0.165     21.379   17.15
    combinational                                                                 27.511   22.07
  SRAM macros
    SRAM macros, Liberty                   7     21.218      0.019      0.902     22.139   17.76
    SRAM macros, stated                    7                                      27.500   22.06
  physical
    ties                                  37      0.000      0.000      0.000      0.000    0.00
    taps and end caps                   7394      0.000      0.000      0.000      0.000    0.00
    fillers                           720890      0.000      0.000      0.000      0.000    0.00
    physical                                                                       0.000    0.00
  table total                         895710                                      97.141   77.94

The folded base's census and r22's are in the table above. 91% of r22's
hold cells serve SRAM inputs and functional endpoints, against 39% of the
folded base's buffers: after the restitch, 84 of r22's are at scan inputs
against 5,958.

Run r23
-------

r23 built the RTL of ``runs/r23_register_gates.patch`` on the flow of
commit 8e779ac: 95 clock gates more on core_clk, one per memory entry or
wide register whose load enable exists (the packer's queues and slots, the
hand-off buffer, the codeword buffer's bank write registers and tables, the
grant queues' entries, the delimiter search's history and the mark relays).
Synthesis gave 133,146 cells and 25,461 um2 against 155,125 and 27,537
(the flops with a hold mux went from 14,819 to 3,950), placement
20,455 um2 against r22's 22,518 with core_clk setup at +0.1 ps. The bench
passed with the same figures, and the mutants check passed. The tree stage
stopped:

::

  core_clk_west: 13442 registers, mean arrival 363.7 ps
  core_clk_channel: 90 registers, mean arrival 185.6 ps
  core_clk_east: 6275 registers, mean arrival 362.5 ps
  Error: 6_cts.tcl, 536 core_clk_channel is still 9.6 ps ahead after 10 buffers

Each new gate got a tree of its own under its clock pin, so the gated
registers came out 35 ps later than r22's (363.7 against 328.2 ps mean
at SS), above the specification's 350 ps insertion limit, and the payload
channel's tree kept 90 of its 1,072 registers. The gates need to stand at
the leaves, one copy for each cluster of registers, before this lever can
be built. Only where the enable equals the gate's enable was the register's
own enable dropped, so with ``test_mode`` at 1 such a register loads on
every edge; ``test_mode`` is 1 only in shift, where every flop takes its
scan input.

Run r24
-------

r24 rebuilt r22's tree and global route stages with the restitch fix
(commit 0569f0f, from r22's placement, which has the same inputs). The
tree stage's new load check passed on all 17 chains, and the global route
stage gave r22's figures: core_clk setup +5.0 ps and cfg_clk +6.2 ps at SS,
hold +8.0 ps at FF, 856 HB4xp67 hold cells, 22,964.2 um2. The one scan
link that r22's routing took from +19.9 to -14.4 ps of hold at SS
(``u_buffer.payload_write_data[0][84]/SI``) stands at +19.9 ps here too.
r24 was not routed.

That link is the head of chain 12, fed from ``scan_in[12]``. On r22's
routed wires at SS (flow constraints):

::

  268.1  276.1 v scan_in[12] (in)
   38.0  314.1 v scan_in12_buffer/Y (BUFx2_ASAP7_75t_L)     16.2 fF, 81.6 ps
   38.5  352.7 v u_buffer.payload_write_data[0][84]$_DFFE_PP_/SI   145.2 ps
  357.0  365.0   capture clock with 8.0 ps of uncertainty
                 slack -13.2 ps (VIOLATED)

The port's timing counts from core_clk's mean arrival (268.1 ps), and the
restitched chain starts with its latest band, whose clock arrives 89 ps
later, at the end of a long wire from the port. The next build must start
each chain where the port's reference can reach it, for example at the
band of the mean arrival.

What failed or went unchecked
-----------------------------

- r22 did not reach its sign-off. Its routed repair was stopped by the
  kernel, and its final netlist, finished without the repair, is not
  equivalent to its RTL (fixed in commit e538217, not yet rebuilt).
- The routed repair's routing in a session of its own (flow/7_eco_route.tcl)
  was written after r22 and run once on r22's routed database with
  r22's repair (28 changed nets): it peaked at 38,478 MB instead of passing
  44 GB, reached 70% of its first pass with 97 violations, and stopped
  with ``DRT-1231 Pin g_port[0].u_sync.gearbox[306]$_SDFF_PP0_/SE does
  not have access point``, an untouched scan pin, as the routed repairs of
  r11 and r13 did. A routed repair that adds cells still cannot be routed
  by the router's incremental passes; ECO 1's held route is the method that
  routed new cells on this block.
- r22's gated SRAM clocks were not checked against the clock report's
  slew limit at TT, since the clock report runs in the own checks after
  the sign-off.
- The power and area goals are not met: r22's cell area is 22,964 um2
  against 22,575, and its power was not measured.

Run r21
-------

r21 also removed ABC's buffers before placement (``remove_buffers``), since
9,893 of its 10,400 SLVT BUFx2 cells were still in release 1.1's final
design, with 721 um2 and 4.2 mW. ``remove_buffers`` took out 12,959
buffers, and the placement's ``repair_design`` then showed no progress
line for 33 minutes on 144,943 nets (``0 | +0.0% | 0 | 0 | 0 | 144943``)
before r21 was stopped. The nets that ABC had buffered for fanout were left
to a repair that buffers one net at a time, and the lever was dropped from
this run. r22 reused r21's synthesis, floorplan, grid and scan swap, whose
inputs are the same.
