r25 and r26: the RTL repairs laid out
======================================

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

Checks on r26's final views
---------------------------

No whole sign-off run was made on r26 in this session: the layout was
finished with about half an hour left, and a whole run takes about 80
minutes. These groups ran on r26's final views (commit ec143b1, the same
flow inputs as da27d26), each with its own output folder:

=================================== =======================================
Check                               Result
=================================== =======================================
logic: size, structure, equiv,      PASS (equiv compared with scan_en and
crossings                           test_mode at 0); ``rtl`` not finished
layout: placement, grid, power      PASS; routing and ir not finished;
                                    antenna N/A (no kit rules)
timing                              not finished
own ``xcheck`` on ``final.v``       PASS: 4 marks, 128 beats, 101 s
own ``scan_sim`` on ``final.odb``   PASS: 17 chains, 309 s
=================================== =======================================

The RTL groups ran on commit e5738a6 (lock, design, bench 20 of 20,
coverage 98.9% of lines and 98.3% of branches, mutants 86.7% and 85.0%
of control mutants, faults 3 of 3): all PASS. A sum of the final
database's core cells, without taps, fillers and decaps and not by the
cell report, gives 159,775 cells and 23,268.1 um2, with 850 hold cells.

The power check's instance table (``power/instances.tsv``, TT, the
workload's activity) sums to 79.7 mW, of which the SRAM macros' Liberty
views give 4.05 mW, against 22.1 mW on the folded base without the SRAM
clock gates (r20 A); these rest on the macros' typical-only views and are
estimates. The sign-off's own power figure, which also counts the
macros' stated power, was not read, since the group had not finished.
