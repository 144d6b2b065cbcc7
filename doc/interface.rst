Snowbrush-BRX interface
=======================

``brx`` takes four lanes on its west edge, grants, local time and an
AXI4-Lite register port on its north edge, and drives the hand-off bus and the
burst-start marks on its east edge. The ports and registers below are enough
to verify the block from its pins, and the behaviour behind them is described
in ``specification.rst``.

Ports
-----

All inputs are sampled and all outputs are launched on the rising edge of the
clock given. Valid and ready outputs are 0 while their domain is in reset.

Lanes (west edge, lane 0 southmost, N = 0 to 3)

============== ===== ====== ========= =====================================================
Port           Width Dir    Clock     Description
============== ===== ====== ========= =====================================================
rx_clkN        1     in               forwarded lane clock, 644.53125 MHz
rx_rst_nN      1     in     async     lane reset, active low (north edge, over the
                                       capture band)
rx_dataN       40    in     rx_clkN   lane word, bit 0 first on the line (10G: bits 15:0)
rx_validN      1     in     rx_clkN   burst-valid, 1 for all words of a burst
============== ===== ====== ========= =====================================================

Grants and local time (north edge, core_clk)

============== ===== ====== =====================================================
Port           Width Dir    Description
============== ===== ====== =====================================================
gr_valid       1     in     grant descriptor valid
gr_ready       1     out    1 while all four grant queues have a free entry
gr_desc        64    in     grant descriptor
lt_time        48    in     local time
============== ===== ====== =====================================================

AXI4-Lite (north edge, cfg_clk). The slave has the usual five channels with a
12-bit address and 32-bit data. Protection signals are not used.

============================================= ===== ====== ============================
Port                                          Width Dir    Description
============================================= ===== ====== ============================
s_axi_awvalid, s_axi_awready                  1, 1  in/out write address handshake
s_axi_awaddr                                  12    in     write byte address
s_axi_wvalid, s_axi_wready                    1, 1  in/out write data handshake
s_axi_wdata                                   32    in     write data
s_axi_wstrb                                   4     in     byte strobes
s_axi_bvalid, s_axi_bready                    1, 1  out/in write response handshake
s_axi_bresp                                   2     out    always OKAY (0)
s_axi_arvalid, s_axi_arready                  1, 1  in/out read address handshake
s_axi_araddr                                  12    in     read byte address
s_axi_rvalid, s_axi_rready                    1, 1  out/in read data handshake
s_axi_rdata                                   32    out    read data
s_axi_rresp                                   2     out    always OKAY (0)
============================================= ===== ====== ============================

Hand-off and marks (east edge, core_clk)

============== ===== ====== =====================================================
Port           Width Dir    Description
============== ===== ====== =====================================================
ho_valid       2     out    beat offered to decoder: bit 0 RS, bit 1 LDPC
ho_ready       2     in     decoder can take a beat in the next cycle
ho_payload     256   out    payload row, bit 0 first
ho_parity      64    out    parity row
ho_tag         12    out    codeword and beat tag
mk_valid       4     out    burst-start mark, one bit per port
mk_codec       4     out    codec of the burst (0 10G, 1 25G), one bit per port
mk_time        192   out    48-bit mark time per port, port p in bits 48p+47:48p
============== ===== ====== =====================================================

Clocks, resets and test (north edge)

============== ===== ====== =====================================================
Port           Width Dir    Description
============== ===== ====== =====================================================
core_clk       1     in     core clock, 1.125 GHz
cfg_clk        1     in     register clock, core_clk divided by two
core_rst_n     1     in     core reset, active low, asynchronous
cfg_rst_n      1     in     register reset, active low, asynchronous
scan_en        1     in     scan shift enable
test_mode      1     in     1 in test modes: every clock gate open
scan_in        17    in     scan chain inputs
scan_out       17    out    scan chain outputs
============== ===== ====== =====================================================

Each scan chain holds flip-flops of one clock domain. In the RTL the scan
outputs are tied to 0, and the chains are stitched after global placement.

======= ========= ============================================================
Bits    Clock     Flip-flops
======= ========= ============================================================
0 to 3  rx_clkN   all rx_clkN flip-flops
4       cfg_clk   all cfg_clk flip-flops
5 to 16 core_clk  one slab each of equal count, chain 5 westmost, 16 eastmost
======= ========= ============================================================

A core_clk chain holds about 1,650 flip-flops, so a pattern shifts in about
1,650 cycles. Hold ``scan_en`` and ``test_mode`` at 0 in functional operation.

Grant descriptor
----------------

========= ======= ============================================================
Bits      Field   Meaning
========= ======= ============================================================
19:0      start   window start, in lt_time[19:0]
39:20     end     window end, in lt_time[19:0]
55:40     length  payload blocks in the burst, minus one (1 to 65,536 blocks)
57:56     port    port 0 to 3
58        codec   0: 10G (RS over 64b/66b), 1: 25G (LDPC over 256b/257b)
63:59     -       ignored
========= ======= ============================================================

The window is open while lt_time[19:0] is at or after ``start`` and not at or
after ``end``, with *at or after* as defined in the specification (Grants).

Hand-off
--------

A codeword is handed to its decoder as 7 (RS) or 57 (LDPC) beats with the same
tag apart from the beat index.

``ho_valid[c]`` is 1 in a cycle only if ``ho_ready[c]`` was 1 in the cycle
before. The decoder takes each beat offered, and the beat is not repeated. In
any cycle at most one bit of ``ho_valid`` is 1, and ``ho_payload``,
``ho_parity`` and ``ho_tag`` belong to that beat. They are undefined in a cycle
with no beat.

======= ============ ===========================================================
Tag bit Field        Meaning
======= ============ ===========================================================
5:0     beat         beat index within the codeword, 0 to 6 or 0 to 56
7:6     port         port that received the codeword
8       codec        0 RS, 1 LDPC (equal to the ho_valid bit used)
9       first        first codeword of its burst
10      last         last codeword of its burst
11      shortened    the codeword has fewer than 27 or 56 payload blocks
======= ============ ===========================================================

The contents of each beat and the order of the codewords are given in the
specification (Hand-off). Beats of the two codecs interleave in any order.

Marks
-----

``mk_valid[p]`` is 1 for one cycle for each burst whose delimiter was found on
port p. In that cycle ``mk_codec[p]`` gives the burst's codec and
``mk_time[48p+47:48p]`` the value of ``lt_time`` sampled at the core_clk edge
three edges before the edge at which the mark is sampled by the receiver. The
latency of the mark is given in the specification (Latency).

Register map
------------

Addresses are byte addresses. All registers are 32 bits wide, and accesses are
whole words (``awaddr[1:0]`` and ``araddr[1:0]`` are ignored). Reading an
unlisted address returns 0, and writing one does nothing. Writes honour
``wstrb``. Both responses are always OKAY.

======= ============= ==== ============ ==================================================
Address Name          Type Reset        Fields
======= ============= ==== ============ ==================================================
0x000   ID            RO   0x42525802   bits 31:8: 0x425258, bits 7:0: release (see below)
0x004   PORT_ENABLE   RW   0x0000000F   bit p: port p searches for bursts
0x008   THRESHOLD     RW   0x00000000   bits 3:0: 10G threshold, bits 11:8: 25G threshold
0x010   PATTERN10_0   RW   0xD45A9C3B   10G delimiter bits 31:0 (bit 0 first on the line)
0x014   PATTERN10_1   RW   0x6E0F2B71   10G delimiter bits 63:32
0x018   PATTERN10_2   RW   0x00000002   10G delimiter bits 65:64 in bits 1:0
0x020   PATTERN25_0   RW   0x8B3E61D5   25G delimiter bits 31:0
0x024   PATTERN25_1   RW   0x1F94C72A   25G delimiter bits 63:32
0x028   PATTERN25_2   RW   0x00000001   25G delimiter bits 65:64 in bits 1:0
0x030   STATUS        RO   see fields   bits 6:0: free row groups (64 after reset),
                                        bits 11:8: lanes in reset (bit per lane, as seen
                                        by the core), bits 19:16: highest parity queue
                                        depth seen on any port since the core reset,
                                        bits 23:20: ports in a burst (bit per port, from
                                        release 1.1, 0 in release 1.0)
0x100   COUNT_MARK0   RO   0            bursts found on port 0
0x104   COUNT_MISS0   RO   0            grants of port 0 retired with no delimiter
0x108   COUNT_DROP0   RO   0            codewords of port 0 dropped for want of a group
0x10C   COUNT_TRUNC0  RO   0            bursts of port 0 truncated (burst-valid fell or
                                        lane reset before the burst was complete)
0x110   ...           RO   0            the same four counters for port 1 at 0x110, port 2
                                        at 0x120 and port 3 at 0x130
======= ============= ==== ============ ==================================================

Counters are 16 bits wide in bits 15:0, wrap, and are cleared by the core
reset. Reserved bits read as 0.

The low byte of ID gives the release, so that firmware can tell whether
STATUS bits 23:20 are present. Release 1.1 kept release 1.0's value, so a
block that reads 0x42525801 may have the bits or not.

======= ========== ===================
Release ID         STATUS bits 23:20
======= ========== ===================
1.0     0x42525801 read 0
1.1     0x42525801 ports in a burst
1.2     0x42525802 ports in a burst
======= ========== ===================

Requests that meet
------------------

Where two requests can meet on one register or resource, the outcome is as
follows.

============================================== ================================================
Case                                           Outcome
============================================== ================================================
AXI read and write to one register in the same The read returns the value before the write. The
cycle                                          write takes effect at the end of that cycle.
AXI write address and data                     The slave takes a write only when AWVALID and
                                               WVALID are both 1, and takes both in the same
                                               cycle. BVALID follows one cycle later.
AXI write or read while the previous response  AWREADY and WREADY (ARREADY) stay 0 until the
is not taken                                   B (R) response has been taken.
Counter read while the counter counts          The read returns the count at the cfg_clk edge
                                               that loads RDATA. An event in the same cycle is
                                               seen by the next read. Counter bits are not
                                               mixed between two counts.
STATUS read in the cycle in which a port's     The read returns the bit as it was before the
burst state bit (23:20) changes                edge that takes the read address. The change
                                               is seen by the next read. All STATUS fields are
                                               taken at that edge.
Grant arriving as a burst takes its grant      Not possible. A grant applies from the cycle
                                               after it is taken. A grant taken while its port
                                               is hunting under an earlier grant waits in the
                                               queue.
Grants of one port                             Strictly in the order taken. Grants of different
                                               ports are queued apart, but gr_ready is 0 while
                                               any port's queue is full, so a full queue holds
                                               back the grants of every port.
Two codewords of one codec complete in the     The lower port is listed first and handed off
same cycle                                     first.
Descriptor store and descriptor fetch in the   The store goes first. The fetch waits one cycle.
same cycle
Payload or parity row write against a read of  Writes go first, except the read of a
the same bank                                  codeword's first row, which goes before both
                                               writes. A displaced write waits one cycle.
Two ports' parity rows for one bank            One row per bank per cycle. A codeword's last
                                               two parity rows go first, and rows of equal
                                               rank are taken in round-robin order over the
                                               ports.
Payload blocks of several ports                One block per cycle enters the packer, in
                                               round-robin order over the ports.
RS and LDPC beats ready in the same cycle      One beat per cycle on the shared bus. The codecs
                                               alternate while both have a beat in the
                                               hand-off's output buffers and ready. The
                                               buffers are not visible at the pins, so the
                                               order is otherwise free.
Lane reset while a codeword of that port is    The open codeword is aborted and counted in
open                                           COUNT_TRUNC. Completed codewords of the port are
                                               still handed off.
============================================== ================================================
