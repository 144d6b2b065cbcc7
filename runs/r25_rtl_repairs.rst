r25 to r27: the RTL repairs laid out
====================================

Four RTL faults were mended after the layout of release 1.1 (commit
2bcbe07): the grant window was judged one cycle early at its start and
closed one read early, a burst whose first words were read before its
grant headed the queue was searched with the wrong codec's history, a
codeword's last two parity rows could wait behind other ports' rows on both
banks (first beat 22.8 to 23.4 cycles), and the lane FIFO's pointer clear
depended on a counter without reset. Each has a bench test that fails on
the RTL before the mend (`grant_window`, `codec_change`,
`parity_contention`) or an extended four-state reset check (traffic on
every lane). The block was then laid out again with all four.

r25: the first layout, stopped in the clock tree stage
------------------------------------------------------

r25 ran the flow of the main line (the recovery levers of r22, and the scan
restitch now starting each chain in the band of its clock's mean arrival) on
commit 2bcbe07, on 10 threads. Placement closed at -22.5 ps with 198
failing endpoints, against -13.4 ps and 12 in r22::

  group          setup WNS   setup TNS  failing  hold WNS  hold TNS  failing
  core_clk           -22.5     -1675.4      198      19.9       0.0        0
  standard cell area       22683.9 um2

Every failing endpoint was in the four delimiter searches. The mended search
keeps a history and a burst bit count per codec and chose between them by
the head codec in front of the comparators. Synthesis merged the search's
copy of the head codec with the grant queue's register, whose output fanned
out through three buffers to the 65 history multiplexers; the first
comparator gate saw its input at 252.1 ps (SS, ideal clocks, placement
parasitics), against about 60 ps from a register::

  g_port[3].u_grants.head_codec$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)   59.5
  _158622_/Y (BUFx2_ASAP7_75t_SL)                                   209.2
  _160430_/Y (BUFx3_ASAP7_75t_L)                                    252.1
  _166903_/Y (XNOR2x2_ASAP7_75t_L)                                  297.4
  ...
  g_port[3].u_search.tested[17]$_SDFF_PP0_/D                        747.2

The run was stopped in the clock tree stage. Commit da27d26 registers the
selected history and count from the grant queue's next head codec, so the
comparators start at a register, and opens the stage clock when the head
codec changes.

r26: the repairs laid out
-------------------------

r26 is the same flow on commit da27d26, from an empty build folder, on 12
threads (`make build/brx/final.gds base-views NUM_THREADS=12`). The bench
tests were added on the main line while it ran and change no input of the
layout.

=============== ========== ========== =============================================
Stage           Time (s)   Peak (MB)  Result
=============== ========== ========== =============================================
1_synth         581        2,944
5_place         1,063      1,647      core_clk -9.4 ps (TNS -55.8, 12 endpoints)
6_cts           1,396      3,290      core_clk +0.2 ps SS, hold +5.0 ps FF
7_global        2,153      4,882      core_clk +5.1 ps SS, hold +8.0 ps FF
=============== ========== ========== =============================================

The restitched chains start in the band of their clock's mean arrival
(``reports/6_scan_chains.rpt``, start band 0 to 3 of 1 to 6 bands on the
core_clk chains). The clock tree stage added 650 hold buffers and global
routing 188.

Codeword spacing sweep
----------------------

The specification's bound on short codewords comes from bench sweeps on
the mended RTL (commit 2bcbe07, not committed as runs): four 25G ports,
decoders always ready, preambles under 60 bits, 400 codewords per port,
lanes at 644.53125 MHz with 10 to 60 ppm offsets, random phases and start
offsets, 16 seeds a point (8 at a gap of one word). The interval is the
shortest of the four ports' mean times between codeword ends.

=================== ================== =========== ============================
Blocks per burst    Smallest drop-free Interval    First failing gap
                    gap (words)        (cycles)    (interval)
=================== ================== =========== ============================
1                   200                482.8       198 (479.3), 2 of 16 seeds
7                   164                487.2       162 (483.7)
14                  118                485.4       116 (481.9)
28                  32                 492.3       30 (488.8)
42                  1                  595.2       none
56                  1                  752.2       none
56 + 1              70                 500.5       68 (498.8)
56 + 7              34                 502.8       32 (501.0), 1 of 16 seeds
56 + 28             1                  591.7       none
=================== ================== =========== ============================

With 40 codewords per port the thresholds came out lower (184 words for
one-block bursts), because the backlog grows slowly near the threshold.
The threshold is not monotone in the gap (56 + 7 dropped at 32 words and
not at 30 over 8 seeds), and aligned starts were not tried. At 520 cycles
per codeword every shape above, and random mixes of one-codeword bursts of
1 to 35 blocks and two-codeword bursts of 57 to 70, dropped nothing over 12
seeds with at least 19 groups free; the mixes dropped at 480. The bench run
`pool_rate` checks the bound on 56 + 1 bursts in 40 codewords per port and
does not fail on the RTL before the mend, since none of the four faults
slows the hand-off.

Detailed routing and the routed repair
--------------------------------------

Detailed routing took 4,903 s on 12 threads and peaked at 39,216 MB
(81.1% of the machine's 48,327 MB), with no violation left
(``reports/7_route_drc.rpt``); the memory sampler read no swap at any
sample. On the extracted routes, before the repair (``logs/7_eco.log``)::

  slow  setup  core_clk  u_buffer.link_write_from[3]/D           -2.4 (TNS -3.1)
  slow  setup  cfg_clk   s_axi_rdata[12]/D                       +31.8
  slow  setup  rx_clk2   g_port[2].u_lane.capture_data[20]/D     +117.1
  fast  hold   core_clk  u_buffer.u_payload_low1.u_macro/wd_in[84]  -0.5
  fast  hold   cfg_clk   g_port[0].u_search.pattern25[42]/D      +7.2
  fast  hold   rx_clk0   g_port[0].u_lane.fifo_memory[5][20]/D   +4.8
  routed design: setup miss 1, hold miss 1, 22 electrical pins, 0 clock nets over the slew target

The repair swapped 56 cells of the paths under 3 ps to SLVT (setup +3.11
ps) and the drivers of the 22 slew pins (11 drivers, none left), and
inserted 12 hold cells for the endpoints under its 5 ps margin, so 24 nets
were routed again in a session of their own (``7_eco_route``).

The routing session walked the whole die: 183 violations after its first
pass (M1 and M2 spacing), 135 after the second and third, none after the
fourth, in 2,656 s with a peak of 39,284 MB. This is the first time the
routed repair's own routing converged on added cells; r11, r13 and r22
stopped with DRT-1231. Extracted again (``reports/7_eco_extracted.rpt``)::

  slow  setup  core_clk  g_port[3].u_search.tested[17]/D         +2.2
  slow  setup  cfg_clk   s_axi_rdata[5]/D                        +36.9
  slow  setup  rx_clk2   g_port[2].u_lane.capture_data[20]/D     +117.1
  fast  hold   core_clk  u_handoff.east_parity[17]/D             +5.0
  fast  hold   cfg_clk   g_port[0].u_search.pattern25[42]/D      +7.1
  fast  hold   rx_clk2   g_port[2].u_lane.fifo_memory[6][32]/D   +5.3
  tns max 0.0
  tns min 0.0

These are the flow's figures with its own constraints (scan inputs free).
The repaired setup slack of core_clk, +2.2 ps, lies under the recovery's
goal of +3 ps.

Sign-off of r26
---------------

``make signoff RECORD=1 SIGNOFF_JOBS=12`` ran on r26's final views from
commit 384b835, whose flow inputs equal da27d26's. The command took about
107 minutes (its last group, ``routing``, ended at 6,389 s) and the own
checks 25 more. Every check group passed except ``goals``::

  FAIL  goals        8 of 11 items passed, 0 s
        fail setup_slack_ns: 0.002213 (at least 0.003)
        fail pending/power_mw: nothing fails under the pending row brx:goals:power_mw: remove the row
        fail cell_area_um2: 23270 (at most 22575) [open: ...]
  SIGNOFF FAIL brx (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, record

The locked limits were all met: setup at SS +2.213 ps in ``func`` (worst
``g_port[3].u_search.tested[17]``) and +520.9 ps in ``shift``, hold +4.772
ps at FF (``g_port[0].u_search.pattern25[42]`` from ``s_axi_wdata[10]``)
and +24.9 ps at SS, bench 20 of 20, gate simulation 24 of 24, the deck on
120 of 600 windows, IR, routing and the electrical limits. All eight own
checks passed. The failures are the recovery's own goals. Setup lies 0.8
ps under its goal of 3 ps, and only that one endpoint does (4 endpoints
under 5 ps, 11 under 6 ps). Power reads 107.17 mW against 118.1, so its
pending row was removed. The instance table's 79.7 mW of cells and the
27.5 mW that the limits state for the seven macros make up that figure
(estimates, typical-only SRAM views). Cell area reads 23,270 um2 against
22,575 and stays pending.

r27: the threshold trim
-----------------------

The routed repair swaps the cells of paths under 3 ps to SLVT on the
parasitics of the routes before its own detailed routing. That routing
moved the worst path by about a picosecond (+3.11 ps in the repair's
session, +2.2 ps once extracted), so the repair's margin equal to the goal
left no room. Commit faf79f4 adds a stage after the repaired routes'
extraction (``flow/7_trim.tcl``): it reads ``7_eco.spef`` and swaps the
cells of every path under 5 ps to SLVT, with the routed repair's hold guard
of 15 ps at the cells' outputs. A flavour swap keeps outline, pins and
wires, so the stage routes nothing and the extracted parasitics stay exact.
It writes ``7_trim.odb``, which the finishing stage reads.

r27 is r26's build folder with the trim and the finishing stage run
again (``make BUILD_DIR=... final.gds base-views NUM_THREADS=8``, the
earlier stages up to date)::

  repaired design: setup 2.21 ps, hold 4.97 ps
  swap pass 1: 4 paths under 5.0 ps, 47 cells swapped, setup 5.27 ps, hold 4.97 ps

======================= ============ ==============================
Stage                   Time (s)     Peak (MB)
======================= ============ ==============================
7_trim (4 threads)      464          4,184
8_finish                568          5,628
9_views_slow, _fast     153, 156     3,520, 2,871
======================= ============ ==============================

The 47 cells are mostly XOR, XNOR and majority gates of four delimiter
search comparator trees, one on each port, and three of their end
registers. The
finishing stage's extraction reads core_clk +5.3 ps at SS
(``g_port[1].u_search.slice_count[2][19]``) and hold +5.0 ps at FF
(``u_handoff.east_parity[17]``).

Sign-off of r27
---------------

``make signoff RECORD=1 SIGNOFF_JOBS=12`` on r27's final views (commit
9c6f232, with the power row removed from ``signoff/pending``) took about
115 minutes, its last group ``routing`` ending at 6,915 s::

  OPEN  goals        9 of 10 items passed, 0 s
        fail cell_area_um2: 23270 (at most 22575) [open: ...]
  SIGNOFF OPEN brx (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

=============================== ============ ============
Figure (sign-off)               r26          r27
=============================== ============ ============
setup, func, SS                 +2.213 ps    +5.077 ps
hold, func, FF / SS             +4.772 /     +4.772 /
                                +24.890 ps   +24.890 ps
setup / hold, shift, SS         +520.9 /     +520.9 /
                                +22.1 ps     +22.1 ps
power (estimate)                107.17 mW    107.17 mW
leakage                         1.3096 mW    1.3101 mW
cell area                       23,270 um2   23,270 um2
static IR drop (estimate)       1.256%       1.256%
verdict                         FAIL (goals) OPEN (area)
=============================== ============ ============

The worst setup endpoint is now ``g_port[2].u_grants.entry_length[3][9]``
from the ``gr_valid`` input (+5.08 ps), which the flow's constraints,
with scan inputs free, read at +5.3 ps on another path. The only open item
is the recovery's area goal, which r22, the register clock gates of r23
and r26 have missed. r27 is not a clean build, since its stages up to the
routed repair are r26's.
