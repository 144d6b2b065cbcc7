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
