Snowbrush-BRX specification
===========================

Snowbrush-BRX (``brx``) is the upstream burst receiver for four PON ports. Four
PMAs feed it from the west, each with a 40-bit lane and a forwarded clock. For
each granted burst the block finds the burst delimiter, locks the block
boundaries, delineates the FEC codewords and hands each codeword, payload and
parity, to the RS or LDPC decoder that abuts the east edge. It also reports the
local time at which each burst starts. The block is built flat in ASAP7 with
seven SRAM macros and a 1.125 GHz core clock. Ports and registers are described
in ``interface.rst``.

Clocks and modes
----------------

=========== ============= =========== ============ ================================
Clock       Frequency     Period      Source       Relation
=========== ============= =========== ============ ================================
core_clk    1.125 GHz     888.889 ps  north pin    main clock
cfg_clk     562.5 MHz     1777.778 ps north pin    core_clk divided by two outside
                                                   the block, rising edges aligned
rx_clk0..3  644.53125 MHz 1551.515 ps west pins    asynchronous to the core and to
                                                   each other, duty cycle 45 to 55%
=========== ============= =========== ============ ================================

Setup uncertainty is 3% of each period (26.7, 53.3 and 46.5 ps) and hold
uncertainty is 8 ps. Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, and
hold at SS and FF.

The block has two modes. In ``func`` the clocks above run. In ``shift`` all
clock ports carry the 100 MHz test clock, and ``scan_en`` and ``test_mode`` are
both 1. ``test_mode`` forces the clock gates open. The seventeen scan chains
(one for each lane clock, one for cfg_clk and twelve for core_clk) each stay
inside one clock domain, which is why shift needs no lockup latch. No chain
ends on the first stage of a synchronizer. Once the clock trees stand, each
chain is stitched again in order of clock arrival, from its latest leaf to
its earliest, so that no link between two leaves launches from an earlier
leaf than it captures on. Within a leaf the flops follow one another by
location, since their clocks differ by a few ps. There is no at-speed
capture mode.

Line format
-----------

Each lane word is captured on the rising edge of its lane clock. Bit 0 of
``rx_dataN`` is the first bit on the line. A 25G burst fills all 40 bits of each
word. A 10G burst fills bits 15:0, and bits 39:16 are ignored. ``rx_validN`` is
1 for all words of a burst, including its preamble, and 0 between bursts.

A burst is a preamble, a 66-bit delimiter and a sequence of codewords. The
first bit of the first codeword follows the last bit of the delimiter. Within a
codeword, bits are numbered in line order, and a block's bit 0 is its first bit
on the line.

===== ========================= ============================ ======= ======= ========
Codec FEC and line code         Codeword on the line         Payload Parity  Line
                                                             rows    rows    time
===== ========================= ============================ ======= ======= ========
10G   RS(255,223), 64b/66b      27 payload and 4 parity      7       4       223
                                blocks of 66 bits                            cycles
25G   LDPC, 256b/257b           56 payload blocks of 257     57      42      745
                                bits, then 2688 parity bits                  cycles
===== ========================= ============================ ======= ======= ========

A 10G parity block carries a 2-bit header (block bits 1:0) and 64 parity bits
(block bits 65:2). The parity row is those 64 bits, in order. The 25G parity
section is cut into 42 parity rows of 64 bits in line order.

The grant gives the burst length L in payload blocks. A burst carries
ceil(L/K) codewords, with K = 27 at 10G and 56 at 25G. All codewords but the
last are full. The last one carries the remaining L - K(ceil(L/K) - 1) payload
blocks, from 1 to K, and is called shortened when it carries fewer than K. A
shortened codeword is followed by its full parity, 4 or 42 rows.

Grants
------

The scheduler grants each burst ahead of time on the grant interface. Each
grant names its port, codec, length and a window of local time in which the
delimiter is expected. Each port queues up to four grants, in order of arrival.

Only the head grant of a port is active. Local time is compared in its low 20
bits. Time t is *at or after* a value x when bit 19 of (t - x) mod 2\ :sup:`20`
is 0. The head grant's window is open while ``lt_time`` is at or after its start
and not at or after its end. A grant must therefore end less than 2\ :sup:`19`
core cycles (466 us) after the time at which it is queued.

The head grant is retired in one of three ways:

* The burst that it announced has been received to its end. The burst sync
  then takes the next grant.
* Burst-valid falls before the burst's last parity row, or the lane is reset,
  while the burst is being received. The burst is truncated.
* Its window closes with no delimiter found. The grant is counted as missed.

A grant whose burst does not arrive, or whose delimiter has more errors than
the threshold, is therefore retired when its window closes, or at once when it
starts to apply if its window has already closed, and the next grant applies to
the next burst.

The next grant applies to the words that enter the read register (edge C+2 of
the word, see `Latency`_) at or after the edge given below. Each word is
tested under the grant that heads the queue at that edge, including the word
read in the cycle in which the head changes.

=================== ===========================================================
Head grant retired  Next grant applies from
=================== ===========================================================
burst complete      C+7 of the word that holds the last bit of the burst's last
                    parity row, or C+5 of the burst's first word with rx_validN
                    = 0 if that is later
burst truncated     C+6 of the first word with rx_validN = 0
window closed       E+3, with E the first edge at which ``lt_time`` is sampled
                    at or after the grant's end, or A+2 if that is later, with
                    A the edge from which the grant applies
=================== ===========================================================

While its port waits for burst-valid to fall after a complete burst, the head
grant is not retired, even when its window closes.

``gr_ready`` is 1 while all four port queues have a free entry. A grant is taken
in a cycle in which ``gr_valid`` and ``gr_ready`` are both 1, and enters its
port's queue at the end of that cycle. The queue of a port whose lane is in
reset still takes grants, and their windows still retire them.

Delimiter search
----------------

Each codec has a 66-bit delimiter pattern and a mismatch threshold (0 to 15),
set in the registers. A window of 66 consecutive burst bits matches when
the number of bits that differ from the pattern is at most the threshold.

While the port is enabled and hunting and its head grant's window is open, the
search tests all windows that end in the word just read, which is 40 end
offsets at 25G and 16 at 10G. Offset k means that the last bit of the window is
bit k of the word. Only windows that lie wholly inside the current burst,
counted from its first word with burst-valid set, are tested. When several
windows of one word match, the lowest offset wins. The grant window is checked
for each word against ``lt_time`` sampled at the edge at which the word enters
the read register (C+2 under `Latency`_).

On a match the port reports a burst-start mark, locks on the block boundary
that follows the matching window and starts delineating codewords. The search
is then idle until the burst ends.

The search tests ``SEARCH_OFFSETS`` = 40 end offsets per word. A 25G lane
delivers 25.78125 Gb/s, which is 22.92 bits, or 0.573 words, per core cycle,
and the search must test 22.92 offsets per core cycle on average. Words leave
the lane FIFO on consecutive core cycles whenever the FIFO has a backlog, and
the mark latency is fixed, which means that a word cannot wait for a second
pass. A search of 20 offsets would need two cycles for each 40-bit word. It
would drain 0.5 words a cycle against 0.573 arriving, and its backlog would
grow by about 0.073 words a cycle throughout the preamble. The delimiter would
then be found later the longer the preamble was, while the mark latency must
not depend on the length of the preamble.

A search of 20 to 40 end offsets per word is allowed. With 20, the lock would
come one word later and the bound on the mark latency would be one cycle
longer. The full search is kept for the reason above, at the cost in cells
given under `Size`_.

Codeword delineation
--------------------

After the delimiter, the burst sync cuts the bit stream into payload blocks (66
or 257 bits) and parity rows, and passes them to the packer with their
codeword's position in the burst. It counts payload blocks against the grant's
length and parity rows against the codec's 4 or 42.

When the last parity row of the burst's last codeword has been delineated, the
burst is complete. Words that follow with burst-valid still set are ignored
until burst-valid falls.

If burst-valid falls (a word with ``rx_validN`` = 0 is read) before the burst
is complete, or the lane is reset, the open codeword is aborted. Its partial
rows and queued parity rows are discarded, its row groups are freed, the burst
is counted as truncated, the grant is retired and the burst sync returns to
hunting. The next burst is not joined to the truncated one.

Only the open codeword is aborted. A block or parity row whose last bit was
read before the word with burst-valid 0 is still delineated. A codeword whose
bits all arrived before burst-valid fell is therefore complete. Its queued rows
are written, and it is stored, given a descriptor and handed off as if the
burst had continued, however soon after its last parity row the burst ends.

Codeword buffer
---------------

Payload blocks are packed whole and in order into 256-bit rows. Row r of a
codeword holds bits 256r to 256r + 255 of the concatenation of its payload
blocks, with the first block's bit 0 at row bit 0. The last payload row is
filled with zeros. A codeword with b payload blocks has P payload rows, with
P = ceil(66b/256) at 10G and P = b + 1 at 25G. Its parity has Q rows, with
Q = 4 at 10G and 42 at 25G.

The payload pool is 512 rows of 256 bits in four 256x128 macros, and the parity
pool is 512 rows of 64 bits in two 256x64 macros. Bank 0 holds the even rows
and bank 1 the odd rows. Each payload bank is a pair of macros, for bits 127:0
and 255:128. Payload row i of a codeword and its parity row i share one pool
row, so one beat reads the three macros of one bank at one address.

Rows are allocated in 64 groups of 8 pool rows. Group g holds pool rows 8g to
8g + 7. Row i of a codeword lies in the codeword's group number i/8 (rounded
down), at row i mod 8 of that group. A pool row lies in bank (row mod 2) at
bank address (row / 2). A codeword takes group k when its first row in that
group (payload or parity) is written. It needs ceil(max(P, Q)/8) groups: 1 at
10G and 8 for a full 25G codeword. A shortened 25G codeword with fewer than 41
payload rows takes further groups for its parity rows.

Free groups are kept in a 64-bit free map. Allocation takes the lowest free
group, and at most one group is allocated per cycle. A 64-entry link table,
6 bits an entry, chains each codeword's groups in order.

Each port is guaranteed 12 groups (96 rows), more than one 25G codeword, and
the remaining 16 groups are shared. A port that holds fewer than 12 groups
always gets a group. A port that holds 12 or more gets one only while the
number of free groups is greater than the sum, over the other three ports, of
their unused guarantees (12 minus held, where positive). When a port is refused
a group, its open codeword is dropped. Its groups are freed, its remaining
blocks and parity rows are discarded, and the drop is counted. A group returns
to the free map when the hand-off has read its last row, or when its codeword
is dropped or aborted.

A continuous 25G port holds about 9 groups, and about 11 while its codeword
waits behind three others. Four 25G ports at full rate with full codewords and
ready decoders therefore drop nothing.

Short codewords are limited by the hand-off instead. Every LDPC codeword takes
57 beats, and a codec gets at most one beat every two cycles, fewer while its
banks are written, so four ports need at least 456 cycles per codeword and
port. Four 25G ports with ready decoders drop nothing while, on every port,
each burst and the idle time after it last at least 520 core cycles (298 lane
words) for each codeword in the burst. Bursts of one codeword of 36 blocks or
more, of two codewords of 72 blocks or more, and of three or more codewords
meet this with one idle word between bursts. Codewords that come faster fill
the pool, and codewords of either codec are then dropped under the guarantee
rule.

A codeword is complete when its last payload row and its last parity row have
been written. Its descriptor is then stored in the 64x28 descriptor macro at the
address of its first group, and the codeword joins the completed list of its
codec. Because no two codewords share a first group, the 64 entries are
always enough, and no codeword is dropped for lack of a descriptor entry. Each
codec keeps an ordered list of completed codewords, linked through a second
64-entry table of 6-bit links by first group. When the hand-off of that codec is
idle and its list is empty, the descriptor bypasses the macro. Completions are
taken one per cycle, lowest port first. A second codeword that completes in the
same cycle is listed one cycle later.

Bank access
~~~~~~~~~~~

Each cycle a bank takes at most one payload row write (from the packer), one
parity row write (from the parity lane of that bank) and one read (from the
hand-off). A parity lane takes one row per cycle from the heads of the ports'
parity queues, a codeword's last two rows first, and otherwise in round-robin
order over the ports. A read uses the payload and parity macros of its bank together and
cannot share a cycle with either write to that bank. The order is:

1. A read of the first row of a codeword goes first. The payload and parity
   writes to its bank wait one cycle in their registers and queues.
2. Payload and parity writes go next.
3. Any other read waits until its bank has no write.

Rule 1 bounds the first beat's latency when other ports are writing parity
rows to the bank of row 0. A write displaced by rule 1 is held, not lost.

Hand-off
--------

The hand-off keeps one read position per codec. Beats of an RS and an LDPC
codeword therefore interleave, and a stalled decoder does not hold up the
other's beats on the bus. Its codewords keep their groups, so a long stall
fills the pool, and codewords of either codec are then dropped under the
guarantee rule. Each codeword reaches its decoder as 7 (RS) or 57 (LDPC) beats of 256
payload bits and 64 parity bits. Beat i carries payload row i if i < P and
zeros otherwise, and parity row i if i < Q and zeros otherwise. Codewords of one
codec leave in the order in which they were completed.

``ho_ready`` has a ready latency of one cycle. A beat is offered to decoder c
(``ho_valid[c]`` = 1) only in a cycle that follows a cycle in which
``ho_ready[c]`` was 1, and the decoder must take each beat offered. At most one
beat is offered per cycle on the shared bus.

Burst-start marks
-----------------

Each burst start produces one mark on its port. ``mk_valid[p]`` is 1 for one
cycle, and ``mk_codec[p]`` and ``mk_time[48p+47:48p]`` are valid with it. The
mark time is the value of ``lt_time`` sampled three cycles before the cycle in
which the mark is presented, that is, at the edge at which the mark leaves the
burst sync.

Latency
-------

Latencies are counted from the rising edge of the lane clock at which the word
that holds the relevant bit is captured at the pins, to the core_clk edge at
which the receiver samples the output. All ports have the same pipeline, and
they differ only by the uncertainty of one core cycle in the synchronizer.

======================================================= ============= ================
Stage (edges of core_clk, C is the first synchronizer   Mark          First beat
stage that samples the new write pointer)
======================================================= ============= ================
capture to FIFO write, one lane clock cycle             1.745         1.745
FIFO write to C                                         0 to 1        0 to 1
C, C+1: synchronizer stages                             2             2
C+2: read register                                      1             1
C+3, C+4: search stages, data delayed alongside         2             2
C+5: mark register; gearbox register                    1             1
C+6: payload block or parity row out                                  1
C+7: parity queue                                                     1
C+8: parity write register, codeword complete                         1
C+9: descriptor to hand-off                                           1
C+10: read request register                                           1
C+11: macro read; C+12: read data register                            2
C+13: west-to-east register; C+14: beat buffer                        2
C+15: output register; C+16: sampled                                  1
C+6, C+7: west-to-east registers; C+8: sampled          2
total                                                   9.745 to      17.745 to
                                                        10.745        18.745
bound                                                   12            22
======================================================= ============= ================

The mark latency is fixed at 10.245 cycles with an uncertainty of plus or minus
0.5, and ranging subtracts it as a constant. The mark time is sampled at C+5,
which is 7.245 plus or minus 0.5 cycles after the delimiter's last bit was
captured.

The first-beat figure holds with ready decoders and no earlier codeword of the
same codec waiting. Contention adds to it. A codeword's last two parity rows
lie on both banks, and each parity lane takes them before other rows, so they
wait only behind the last rows of other ports' codewords and behind the first
read of another codeword (rule 1 under `Bank access`_), which also keeps this
codeword's first read from waiting. The bound of 22 cycles leaves 3.25 cycles
for these waits.

Registers and counters
----------------------

The registers are behind a 32-bit AXI4-Lite port on cfg_clk. Configuration
registers (port enables, patterns, thresholds) drive the core logic directly,
and the counters and status in the core are read directly, because cfg_clk and
core_clk are edge-aligned and timed against each other. Because the patterns
and thresholds serve all four ports, change them only while the ports are
disabled. Counters count core events, wrap at 2\ :sup:`16`, and are cleared by
the core reset.

Burst state
~~~~~~~~~~~

From release 1.1 (ECO 1), STATUS bits 23:20 show which ports are receiving a
burst. In release 1.0 these bits read 0. Bit 20+p is 1 while the burst sync of
port p delineates a burst, from the accepted delimiter until the burst is
complete or truncated or its lane or the core is reset, and 0 otherwise. A
codeword dropped for want of a group does not end the burst, and neither does
clearing the port's bit in PORT_ENABLE, which only stops the search.

The burst sync of each port is in one of three states. It hunts under its head
grant (HUNT), delineates the burst once it has accepted a delimiter match
(SYNC), and after a complete burst waits for burst-valid to fall (DONE). Bit
20+p is the SYNC state of port p gated by the port's synchronized lane reset,
which STATUS shows in bit 8+p. Both are existing core_clk flip-flops, and the
bit adds gates only. The burst sync enters SYNC at the core_clk edge at which
it accepts a delimiter match. It leaves SYNC at the edge at which it delineates
the last parity row of the burst's last codeword, at the edge at which it reads
a word with burst-valid 0 before the burst is complete, and one edge after the
synchronized lane reset rises. The lane reset term clears the bit one edge
before the state changes, at the edge at which bit 8+p rises. The bit is therefore 0 while the port hunts, in DONE,
for a burst whose delimiter is not found, while the lane is in reset and after
the core reset, which puts every burst sync in HUNT.

The table gives the edges as seen from the pins. C is the first synchronizer
stage that samples the write pointer of the word named (see `Latency`_), and
times after a capture are counted in core_clk cycles from the lane clock edge
at which that word is captured.

==================== ====== ==================================================
Event                Bit    core_clk edge
==================== ====== ==================================================
delimiter match      rises  C+5 of the word that holds the delimiter's last
accepted                    bit, 6.745 to 7.745 cycles after its capture and
                            three edges before the edge at which the receiver
                            samples mk_valid[p] = 1
burst complete       falls  C+6 of the word that holds the last bit of the
                            last parity row, 7.745 to 8.745 cycles after its
                            capture
burst-valid falls    falls  C+5 of the first word with rx_validN = 0, 6.745
                            to 7.745 cycles after its capture
lane reset asserted  falls  the edge at which bit 8+p rises. The lane's
                            synchronizer takes the assertion at the second
                            lane clock edge after rx_rst_nN falls, and bit
                            8+p rises 2 to 3 core_clk cycles after that edge.
lane reset released  stays  0 until the burst sync accepts the next delimiter
                     0      match after the release. Bit 8+p falls 2 to 3
                            core_clk cycles after the lane's synchronizer
                            takes the release, at the second lane clock edge
                            after rx_rst_nN rises.
core reset asserted  falls  3 to 4 cycles after core_rst_n falls, then 0 until
                            a delimiter match is accepted after the release
==================== ====== ==================================================

A read returns the bits as they are at the cfg_clk edge that takes the read
address (ARVALID and ARREADY both 1) and loads RDATA. A change at that same
edge is seen by the next read. With M the core_clk edge at which mk_valid[p] is
sampled 1, a read taken at edge M-3 returns 0, and one taken at M-1 returns 1
unless the burst has ended by then. All STATUS fields are taken at the same
edge, so no read shows both bit 20+p and bit 8+p set.

Resets
------

The reset inputs are active low and asynchronous to their clocks. Each passes
a two-stage synchronizer in its domain, and both its assertion and its release
take effect on clock edges. Control flip-flops (state, valid bits, pointers,
counters, configuration) have a synchronous reset from the synchronized reset
of their domain. Data registers whose contents are qualified by a valid bit
that is reset (FIFO and queue words, pipeline data, rows, partial counts) are
not reset, which saves about a tenth of the cells and most of the load on the
reset net. No flip-flop has an asynchronous reset, because ASAP7 has no scan
flip-flop with one.

The valid and ready outputs of a domain are gated by its synchronized reset.
No port takes a transfer while the logic behind it is in reset, and outputs to
running neighbours change only on clock edges. The clocks must run while a
reset is asserted. Because the assertion also passes the synchronizer, the
outputs of a domain are undefined after power-up until its reset has been
asserted for two cycles of its clock.

=========== ============================= ====================================================
Reset       Minimum assertion             What it clears
=========== ============================= ====================================================
core_rst_n  16 core_clk cycles            grant queues, searches, burst syncs, packer, codeword
                                          buffer, hand-off, counters. Lane FIFOs are flushed.
cfg_rst_n   8 cfg_clk cycles              AXI4-Lite slave and configuration registers (to their
                                          reset values)
rx_rst_nN   16 rx_clkN cycles             lane N: capture flops and FIFO write side. The core
                                          side then flushes the lane FIFO, aborts the port's
                                          open codeword and resets the port's burst sync
=========== ============================= ====================================================

A lane reset takes effect in the rx domain two to three lane clock cycles after
assertion, and the rx side stops writing its FIFO. The write pointer returns to
zero four cycles later, after the core side has seen the reset through its
two-stage synchronizer. That order keeps the core side from reading a pointer
that jumps. The core side holds the port idle and keeps its read pointer equal
to the synchronized write pointer until the release has been synchronized.
The lane's synchronizer takes the release at the second lane clock edge after
rx_rst_nN rises. The words captured at those two edges are discarded, and the
word captured at the third edge is the first one kept.

A core reset alone clears all core state and flushes the lane FIFOs, while the
lanes keep running. A grant or burst in flight is lost. After the release,
bursts are searched again once new grants are queued. A cfg reset alone
returns the configuration registers to their reset values and leaves the core
running. It disables no port, because all ports are enabled after reset.

Floorplan
---------

The core is a rectangle 1.5 times as wide (west to east) as it is tall, sized
at 52% utilization of the synthesized cells and macros. The die has the same
ratio. Synthesis gives 20,502 um2 of cells and 7,110 um2 of macros, so the core
is 282.3 by 188.2 um and the die 288.8 by 192.5 um (55,595 um2). Data flows
west to east through bands, and the macros are placed in one group between the
packer and the hand-off.

.. code-block:: text

     north: lane resets and chains | grants | AXI | clocks, resets | core chains
    +---+--------------------+-------------+----+---+----+----------------------+
    | c | port 3             |             | H0 |   | H1 |                      |
    | a +--------------------+             |    | c |    |  P0  pc  P1          |
    | p | port 2             |   packer    |    | h |    |  (mid height)        |
    | t +--------------------+             | L0 |   | L1 |        hand-off      |
    | u | port 1             |             |    |   |    |                      |
    | r +--------------------+             |    |   |    |                      |
    | e | port 0             |             |    |   |    |                      |
    +---+--------------------+-------------+----+---+----+----------------------+
     west: lanes 0 to 3, lane 0 south                    east: hand-off, marks

Band widths
~~~~~~~~~~~

Each band is as wide as the synthesized area of its units needs at a common
density, chosen so that the bands together fill the core outside the macro
group. The area of a unit is that of its registers and of the logic that feeds
them. The floorplan stage measures it this way on the synthesized netlist
because synthesis flattens the design and only the registers keep the unit
name. A gate that feeds two units is counted once, with the first. The stage
stops if the units cover less than 98% of the cell area or if the density
exceeds 0.55, which keeps room for the 10 to 20% that scan, repair and the
clock tree add.

==================== ============= ================ ======================================
Band                 Area (um2)    x (um from west) Contents
==================== ============= ================ ======================================
capture              fixed         0 to 8           lane capture regions at their pins
ports                11,142        8 to 126         one horizontal band per port: FIFO
                                                    read side, delimiter search, burst sync,
                                                    grant queue
packer               4,994         126 to 179       aligner, partial rows, parity queues
macros               7,110         181 to 274       payload banks and their channel, parity
                                                    pair and its channel
hand-off             4,062         227 to 282       hand-off, codeword buffer control,
                                                    registers and counters, output
                                                    registers, around the parity pair
==================== ============= ================ ======================================

With this synthesis the density is 0.503. The hand-off band contains all units
that work east of the payload banks. The floorplan report of each run gives the
measured areas and band edges.

Macro columns
~~~~~~~~~~~~~

Each payload bank is a column of two 256x128 macros, with bits 127:0 to the
south and bits 255:128 to the north. The column is 170.4 um tall, including a
2.4 um gap that keeps the pins of the north macro on the row and M4 grids.
Bank 0 is placed MY with its pins facing east, and bank 1 is placed R0 with its
pins facing west, both toward the payload channel between them. Each write pin
of bank 0 lies at the same height as the same pin of bank 1, and each read pin
faces the matching pin of the other bank. A write register can then be placed
at its pin, and the read select joins two pins that face each other.

East of bank 1 the parity macros are arranged the same way. Parity 0 (MY) and
parity 1 (R0) face the parity channel at mid height, and the descriptor macro
is placed above parity 1, one halo away, with its pins in the same channel. The
parity macros form a separate pair because a bank column with its parity macro
would need 219 um with halos, against a core height of 188 um. Each macro has
a 2 um halo.

A channel is sized from the rows beside the write pins, which are the densest.
The pins are 0.288 um apart, and a 0.27 um row faces 0.94 pins of each macro.
Each pin needs its register (SDFHx1), a select and two hold buffers, because
the macros need 50 ps of hold. That is 2.4 um of cells per pin, or 4.5 um per
row for both macros, which needs 7.4 um at a density of 0.6. With both halos
each channel is 11.4 um wide.

Routing over the macros
~~~~~~~~~~~~~~~~~~~~~~~

The macros block M1 to M4. Signals cross them on M5 to M7, of which M6 is the
only horizontal layer. M6 has a track every 0.064 um, 2,660 tracks over a
bank column, and the power straps take about 13% of them, which leaves about
2,300. Bank 0 is crossed by the 256-bit row from the packer to both banks'
write registers, the two 64-bit parity write lanes, the four 48-bit marks on
their way east, the write addresses, the descriptor write and bypass, and
the allocator's, counters' and status signals, about 760 nets or 33% of the
free tracks. Bank 1 carries the 256 selected read bits east instead of the
row, about 720 nets or 31%. Over the 42 um of the parity pair, about 310
nets share some 570 free tracks (54%). No wide bus runs
north to south over a macro.

Pins
~~~~

The pin order files in ``pins/`` give the order of the pins on each edge and
the band over which each group is spread. The floorplan stage places all ports
from these files, and ``integration.rst`` (Pin order) describes their format
and the checks that the stage makes on them. The west and east edges are
listed from south to north, and the north edge from west to east.

======= ========================================================= =====================
Edge    Groups, in order                                          Over
======= ========================================================= =====================
west    four lanes in PMA order, lane 0 first, each with data     a quarter of the core
        bits 0 to 19, its clock, data bits 20 to 39 and           height for each lane
        burst-valid
north   lane resets and lane scan chains                          capture band
north   ``gr_*`` and ``lt_time``                                  west half of the ports
north   AXI4-Lite port and the cfg_clk scan chain                 east part of the ports
north   ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``, middle of the packer
        ``scan_en``, ``test_mode``
north   core_clk scan chains, westmost chain first                ports band to east edge
east    ``ho_valid``, ``ho_ready``, ``ho_tag``, ``ho_payload``,   full core height
        ``ho_parity`` in the decoders' bit order, bit 0 first,
        then the mark of each port (``mk_valid``, ``mk_codec``,
        ``mk_time``), port 0 first
======= ========================================================= =====================

The lane resets are control signals and enter on the north edge over the
capture band. Each passes a two-stage synchronizer in its lane, and the length
of the wire down to the lane does not matter. The core_clk pin is placed over
the packer, about 150 um from the west edge, near the middle of the core. The
farthest registers, at the south-west and south-east corners, are about 330 um
of wire away, and the clock tree must reach them within its insertion delay
target (`Clock targets`_). Signals route on M2 to M7, and the top straps of the
power grid are on M8 and M9.

Lane capture budget
-------------------

Lane data and burst-valid are stable at the pins from 200 ps before to 200 ps
after each rising edge of the lane clock, at both corners. The method follows
*A Timing-Path-Based Method for Testing FPGA Interface Timing* (Aerospace
Control, 2017, section 2.4.2), in which the path of each bit is checked against
the valid window of the sender, at the slow corner for setup and at the fast
corner for hold. With the clock of the capture flop arriving D_clk after the
clock pin, and the bit arriving D_data after its data pin, setup is met when
D_data - D_clk + t_setup < 200 ps and hold is met when
D_data - D_clk - t_hold > -200 ps.

The block budget is tighter than the window. The pin-to-D delay of each bit
stays within 70 ps of the pin-to-CK delay of its flop, and the capture flops of
one lane are clocked within 25 ps of each other. The capture flops are placed
in a region at their pins, on a short branch of the lane clock tree.

Clock targets
-------------

========== ================== ===================================================
Clock      Insertion delay    Skew
========== ================== ===================================================
core_clk   350 ps or less     80 ps or less
cfg_clk    350 ps or less     within 80 ps of core_clk
rx_clkN    350 ps or less     80 ps or less, capture flops as in `Lane capture
                              budget`_
========== ================== ===================================================

The core_clk tree is split at the west edges of the two payload banks into
three trees: the port and packer bands, the bank 0 column with the payload
channel, and the parity, descriptor and hand-off area east of it. A tree built
over the whole core reaches the channel only around or over a macro column,
and its registers come out late. Each tree hangs below a tap buffer at the
middle of its registers, fed from the pin by a trunk along the north edge with
a buffer every 50 um. Delay buffers ahead of the earlier taps bring each tree's
mean arrival to the latest tree's. A leaf buffer whose registers span more
than 50 um (width plus height) is split in two, since its clock pins would
otherwise exceed the clock slew limit of 60 ps at TT, and a leaf buffer more
than 10 um from the centroid of its registers moves there, so that the long
wire carries the buffer's one input rather than every clock pin. A clock
gate or buffer more than 60 um from the buffer that drives it gets a buffer
halfway along that wire. The tree builder hangs the four delimiter search
gates on one buffer in the middle of the west tree, up to 95 um from each
gate, and those wires would otherwise set the gates' clock slew. Each SRAM
is clocked through the clock gate of its wrapper and a clock buffer at the
macro's clock pin, since the gate alone cannot drive the pin within the slew
limit. Gate and buffer hang one level above the feed of the nearest register
leaf, which makes up for the gate's delay. cfg_clk gets delay buffers at its
root until its mean arrival matches core_clk's.

The clock slew limit at TT holds for the clock pins of the clock gates as it
does for those of the registers. The clock report checks the gate pins at TT
and also lists the input slew of every clock tree buffer and inverter, for
which no limit is set.

Size
----

The block synthesizes to 154,138 cells, of which 141,159 are logic cells
without buffers and ties (run r03). The first synthesis gave 161,670 cells (run
r01), far above the early estimate of about 50,000, and the measured count
replaces that estimate. The four delimiter searches are about a third of the
count (12,900 cells each), because each tests 40 windows of 66 bits in
carry-save trees (see `Delimiter search`_). The packer queues and aligner and
the hand-off beat buffers are most of the rest.
