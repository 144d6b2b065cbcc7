Snowbrush-BRX micro-architecture
================================

The block is one flat level. Each unit below is one SystemVerilog module in
``rtl/``, named ``brx_<unit>``. Shared constants are in ``rtl/brx_pkg.sv``.
Unless noted, a unit runs on core_clk, ``rst`` is the synchronized core reset
(active high, synchronous), and all outputs are registered. Only control
registers take ``rst``. Data registers behind a valid bit are not reset.

Constants
---------

=================== ======= =================================================
Name                Value   Meaning
=================== ======= =================================================
PORTS               4       ports and lanes
LANE_BITS           40      lane word width
SEARCH_OFFSETS      40      end offsets tested per word
DELIMITER_BITS      66      delimiter length
FIFO_DEPTH          8       lane FIFO entries (41 bits each)
GRANT_DEPTH         4       grants queued per port
ROW_BITS            256     payload row width
PARITY_BITS         64      parity row width
BLOCK10_BITS        66      10G block
BLOCK25_BITS        257     25G block
CW_BLOCKS10         27      payload blocks per RS codeword
CW_BLOCKS25         56      payload blocks per LDPC codeword
PARITY_ROWS10       4       parity rows per RS codeword
PARITY_ROWS25       42      parity rows per LDPC codeword
BEATS10             7       beats per RS codeword
BEATS25             57      beats per LDPC codeword
GROUPS              64      row groups of 8 pool rows
GUARANTEE           12      groups guaranteed per port
PARITY_QUEUE_DEPTH  8       parity rows queued per port in the packer
PAYLOAD_QUEUE_DEPTH 2       payload blocks queued per port in the packer
=================== ======= =================================================

Wrappers
--------

====================== ====================================== =============================================
Module                 Ports                                  Contents
====================== ====================================== =============================================
``brx_sync``           ``clk``, ``d``, ``q`` (parameter       two-stage synchronizer, stages ``stage1`` and
                       WIDTH)                                 ``stage2`` with no reset
``brx_reset_sync``     ``clk``, ``rst_n_in`` (raw pin),       a ``brx_sync`` of the raw reset, inverted,
                       ``rst`` (active high)                  with both edges synchronized
``brx_clock_gate``     ``clk``, ``enable``, ``test_enable``,  the ICGx1_ASAP7_75t_L cell of the kit (CLK,
                       ``gclk``                               ENA, SE, GCLK)
``brx_sram_256x128``,  ``clk``, ``test_mode``, ``ce``,        one macro (fakeram_256x128, fakeram_256x64,
``brx_sram_256x64``,   ``we``, ``addr``, ``wdata``,           fakeram7_64x28) as ``u_macro``, clocked
``brx_sram_64x28``     ``rdata``                              through a ``brx_clock_gate`` on ``ce``
                                                              (``u_clock_gate``)
====================== ====================================== =============================================

All clock-domain crossings of control bits go through ``brx_sync``.

A read of an SRAM wrapper (ce = 1, we = 0) sampled at edge t gives ``rdata``
after edge t, valid until the next edge at which ce = 1. A write (ce = 1,
we = 1) stores ``wdata``. Users register ``rdata`` at edge t + 1 and do not use
it otherwise.

The macro sees a clock edge only in cycles with ce = 1, or with
``test_mode`` = 1. A macro keeps its words through edges without ce, and
``rdata`` is used only at edge t + 1 after a read, so the gate changes no
value that a user registers. It saves the clock power of the idle cycles,
which the macros' Liberty charges on every edge whatever ce is.

Lane capture (``brx_lane_capture``, one per lane)
-------------------------------------------------

The rx side runs on ``rx_clk``. It contains a ``brx_reset_sync`` of
``rx_rst_n``, the capture register (40 data bits and burst-valid, named
``capture_data`` and ``capture_valid``), an 8-entry FIFO memory of 41-bit words
written in each lane cycle from the capture register, and a 4-bit binary and
Gray write pointer. In reset the capture register is cleared and writing stops,
and after four cycles in reset the write pointer is cleared. A four-stage shift
line of the synchronized reset times the clear, so it is known after four
cycles in reset from any start state.

The core side runs on ``core_clk``. It contains a ``brx_sync`` of the Gray
write pointer and of the synchronized reset of the rx side, a read pointer and
the read register. While ``rst`` or the synchronized lane reset is 1, the read
pointer follows the synchronized write pointer and nothing is read. Otherwise
one word is read per cycle while the FIFO is not empty.

========================= ===== ==== ================================================
Port                      Width Dir  Description
========================= ===== ==== ================================================
rx_clk, rx_rst_n          1     in   lane clock, raw lane reset
rx_data, rx_valid         40, 1 in   lane pins
core_clk, rst             1     in   core clock and reset
word_valid                1     out  a word was read (read register)
word_data                 40    out  its data
word_burst                1     out  its burst-valid bit
lane_reset                1     out  core-side lane reset, 1 from the synchronized
                                     assertion to the synchronized release
========================= ===== ==== ================================================

Grant queue (``brx_grant_queue``, one per port)
-----------------------------------------------

A 4-entry FIFO of {start, end, length, codec}. The head's window flags are
registered from ``lt_now``, so ``head_open`` in the cycle after a word enters
the read register reflects ``lt_time`` sampled at that edge. ``next_codec`` is
the codec that ``head_codec`` takes at the next edge.

============== ===== ==== ===================================================
Port           Width Dir  Description
============== ===== ==== ===================================================
push           1     in   take ``push_*`` this cycle (not when full)
push_start     20    in
push_end       20    in
push_length    16    in   payload blocks minus one
push_codec     1     in
lt_now         20    in   lt_time[19:0], registered at the top
full           1     out  four grants queued
head_valid     1     out
head_codec     1     out
next_codec     1     out  codec of the head at the next edge
head_length    16    out
head_open      1     out  head window open at the previous cycle's lt_now
head_closed    1     out  lt_now at or after the head's end
pop            1     in   retire the head
============== ===== ==== ===================================================

Delimiter search (``brx_delimiter_search``, one per port)
----------------------------------------------------------

Two pipeline stages after the read register. Stage 1 counts, for each of
the 40 end offsets, the mismatches of the window's two 33-bit halves in
carry-save trees whose first level is shared between windows, and registers
the low 4 bits of each half count. A half with more than 15 mismatches cannot
match and clears the tested bit of the window instead. Stage 2 adds the
halves, compares against the threshold and registers the lowest matching
offset. The word itself is delayed alongside, so the hit and its word leave
together. Each codec has a history of the 65 line bits before the current
word, stepped by 16 bits (10G) or 40 bits (25G) for every word read, and a count
of burst bits seen (saturating at 66) that a word with burst-valid 0 clears.
A word is tested on the history and count of the head codec, so the first
words of a burst read before its grant heads the queue are still tested
correctly. A window that reaches into older bits is not tested. The pattern
and a copy of the head codec are registered from ``next_codec``, so a word
read in the cycle in which the head codec changes is tested too. The grant
window is applied in stage 2 through ``window_open``. The stage-1 registers
sit behind a ``brx_clock_gate`` enabled by ``word_valid``.

=============== ===== ==== ===================================================
Port            Width Dir  Description
=============== ===== ==== ===================================================
test_mode       1     in   clock gate test enable
pattern10       66    in   10G delimiter, bit 0 first
pattern25       66    in
threshold10     4     in
threshold25     4     in
word_valid      1     in   from lane capture
word_data       40    in
word_burst      1     in
next_codec      1     in   codec of the head grant at the next edge
armed           1     in   test this word (sampled with the word)
window_open     1     in   head window open (sampled in stage 2)
hit_valid       1     out  two cycles after the word: a window of the word
                           matched
hit_offset      6     out  lowest matching end offset
delay_valid     1     out  the word, two cycles later
delay_data      40    out
delay_burst     1     out
=============== ===== ==== ===================================================

Burst sync (``brx_burst_sync``, one per port)
---------------------------------------------

The states are HUNT, SYNC (delineating) and DONE (burst complete, waiting for
burst-valid to fall). The gearbox keeps up to 320 bits and the fill count. In
SYNC each delayed word is appended, the hit word from bit ``hit_offset`` + 1.
At most one item (a payload block or a parity row) leaves per cycle. An item
that is whole in the gearbox when the word with burst-valid 0 is read still
leaves in that cycle, since it can be the last parity row of a complete
codeword. ``armed`` = HUNT and ``enable`` and ``head_valid`` and not
``lane_reset`` and not ``grant_pop``.

=================== ===== ==== ===================================================
Port                Width Dir  Description
=================== ===== ==== ===================================================
lane_reset          1     in   from lane capture; holds the unit in HUNT, clears
                               it, and raises ``abort``
enable              1     in   port enable
head_*              -     in   head grant: valid, closed, codec, length
grant_pop           1     out  retire the head grant (one cycle)
armed               1     out  to the search
hit_*, delay_*      -     in   from the search
lt_now              48    in   lt_time, registered at the top
mark_valid          1     out  mark register (C+5)
mark_codec          1     out
mark_time           48    out  lt_now at the mark register's edge
item_valid          1     out  item register (C+6)
item_parity         1     out  0: payload block, 1: parity row
item_data           257   out  block bits (66 at 10G), or parity bits in 63:0
item_codec          1     out
item_first          1     out  payload: first block of its codeword
item_last           1     out  payload: last payload block; parity: last parity row
item_cw_first       1     out  codeword is the first of its burst
item_cw_last        1     out  codeword is the last of its burst
item_shortened      1     out  codeword has fewer than K payload blocks
abort               1     out  the open codeword is abandoned (one cycle or held
                               during a lane reset); no item of it follows after
                               the item of the abort cycle
event_mark          1     out  count a burst found
event_miss          1     out  count a grant retired without a delimiter
event_trunc         1     out  count a truncated burst
=================== ===== ==== ===================================================

Packer (``brx_packer``)
-----------------------

Per port: a payload queue of 2 blocks and a parity queue of 8 rows (each row
with its index j, its last flag and a tail flag that marks a codeword's last
two rows). A round-robin arbiter takes one payload block
per cycle into the shared aligner, which has three stages. Stage A registers
the block with the fill offset f of its port. Stage B shifts by the coarse part
of f (multiples of 64). Stage C shifts by the fine part, merges into the
partial row of the port and registers a complete row. The shift and codec
controls are registered and copied per 64-bit slice. The last block of a
codeword flushes the partial row with zeros. When it also completes a full row,
the two rows leave in consecutive cycles. Port
arrays are unpacked, index = port.

An ``abort`` of port p drops only the open codeword. It empties the payload
queue, clears the partial row and squashes the port's blocks in flight, which
all belong to the open codeword. The parity queue can still hold rows of a
complete codeword when the burst ends a few cycles after its last parity row,
so it is cut back to the pointer behind the newest last row
(``parity_closed``), and the rows in front of it (``parity_kept``) drain to the
buffer as usual. ``abort_out[p]`` follows one cycle after the flush once
``parity_kept`` is zero, so the complete codeword is already marked complete
when the buffer releases the open one. Until then the port's payload queue is
held out of the arbiter.

=================== ======== ==== ===================================================
Port                Width    Dir  Description
=================== ======== ==== ===================================================
test_mode           1        in
item_* [4]          as above in   from the burst syncs (no ready, as the queues
                                  cannot fill)
abort [4]           1        in
abort_out [4]       1        out
row_valid           1        out  payload row register
row_port            2        out
row_index           6        out  row i of its codeword
row_data            256      out
row_last            1        out  last payload row (P = i + 1)
row_codec           1        out
row_cw_first        1        out
row_cw_last         1        out
row_shortened       1        out
row_ready           1        in   codeword buffer takes the row this cycle
parity_valid [4]    1        out  parity queue heads
parity_data [4]     64       out
parity_index [4]    6        out  parity row j
parity_last [4]     1        out
parity_tail [4]     1        out  one of the codeword's last two parity rows
parity_pop [4]      1        in
parity_depth_max    4        out  highest parity queue depth since reset
=================== ======== ==== ===================================================

Codeword buffer (``brx_codeword_buffer``)
-----------------------------------------

Holds the six data macros and the descriptor macro, the free map, the link
table, held-group counts, each port's open codeword (its up to 8 groups, rows
written, parity rows written, P), the two completed lists and the bank
arbiter. The bank order is the specification's. One allocation per cycle:
payload rows first, then the bank 0 and bank 1 parity lanes. A row with index 0
of a port whose previous codeword is not complete is not taken. A port that is
refused a group drops its codeword: payload rows of it are taken and discarded
until a row with index 0 arrives, parity rows until the last one. Each parity
lane takes one queue head per cycle in round-robin order over the ports, heads
with the tail flag first, since a codeword's last two rows lie on both banks
and their waits would otherwise add up. Each SRAM
output is registered in the cycle after the read.

=================== ======== ==== ===================================================
Port                Width    Dir  Description
=================== ======== ==== ===================================================
row_*               as above in   from the packer, ``row_ready`` out
parity_* [4]        as above in   from the packer, ``parity_pop`` out
abort [4]           1        in   from the packer's ``abort_out``
desc_valid [2]      1        out  per codec: head completed codeword available
desc_group [2]      6        out  its first group
desc_rows [2]       6        out  its payload rows P
desc_port [2]       2        out
desc_cw_first [2]   1        out
desc_cw_last [2]    1        out
desc_shortened [2]  1        out
desc_take [2]       1        in   hand-off takes the head descriptor
link_group [2]      6        in   per codec: group whose successor is wanted
link_next [2]       6        out  its successor (combinational)
read_valid [2]      1        in   per codec read request (registered in hand-off)
read_row [2]        9        in   pool row
read_first [2]      1        in   first row of a codeword (rule 1)
read_grant [2]      1        out  request served this cycle (at most one)
data_valid          1        out  read data register (cycle after the macro read)
data_codec          1        out
data_payload        256      out
data_parity         64       out
free_valid          1        in   hand-off returns a group
free_group          6        in
free_count          7        out  free groups
event_drop [4]      1        out  count a dropped codeword
=================== ======== ==== ===================================================

Hand-off (``brx_handoff``)
--------------------------

The hand-off keeps one read position per codec, with the current descriptor,
beat index, current group and the number of rows to read R = max(P, Q). Each
position requests one read per beat below R and inserts zero beats at and
above R. Beat data (from the read data register of the buffer, through one
west-to-east register) enters a 3-beat buffer per codec, with credits counted
from read request to buffer. A credit returns six cycles after it is spent,
and three beats are therefore needed for one beat every two cycles per codec.
The output register offers the head beat of codec c when ``ho_ready[c]`` was 1
in the previous cycle, alternating between the codecs when both qualify. A
group is returned when its last row has been read (beat 8k + 7 or R - 1).
Outputs are gated by ``rst``.

Registers (``brx_regs``, cfg_clk) and counters (``brx_counters``)
-----------------------------------------------------------------

``brx_regs`` is the AXI4-Lite slave and holds the configuration registers. It
reads ``brx_counters`` (16 counters of 16 bits, core_clk) and the status
directly, since the clocks are edge-aligned and timed together.

Timing structure
----------------

The first placement showed which paths do not fit in one 888.889 ps cycle,
and each was cut in the RTL:

* Each unit takes a registered copy of the synchronized core reset and gates
  its valid and ready outputs with that copy. All copies load from the same
  synchronizer, and all units therefore enter and leave reset in the same
  cycle, one cycle after the synchronizer.
* The packer row output is a registered skid buffer, and the aligner stalls on
  the registered fill state of the buffer, not on ``row_ready`` directly.
* Parity queue heads are registered in the packer.
* ``abort`` is registered in the packer before it flushes anything, and
  ``abort_out`` follows one cycle later, or later still while rows of a
  complete codeword are queued.
* The codeword buffer finds the next free groups and each port's permission
  under the guarantee rule one cycle ahead.
* The hand-off chooses the codec to present from registered state (buffer not
  empty and ``ho_ready`` of the previous cycle), and loads the output data
  from that codec every cycle. Only ``ho_valid`` and the buffer pop depend on
  the ``ho_ready`` pins.

Top (``brx``)
-------------

The top holds a ``brx_reset_sync`` for core_rst_n and one for cfg_rst_n. Each
lane has its reset synchronizer inside ``brx_lane_capture``. ``lt_time`` is
registered once. A grant is pushed into the queue of its port straight from
the ``gr_*`` pins. ``gr_ready`` is 1 when no grant queue is full and the core
is out of reset. The mark passes two further registers (C+6, C+7) to
``mk_*``, gated by ``rst``. The mark time is taken from ``lt_now`` at C+6, not
from ``mark_time`` of the burst sync, because ``mark_time`` holds ``lt_time``
of one edge earlier and ``mk_time`` must be ``lt_time`` sampled at C+5.
``scan_out`` is tied to 0 in the RTL.
