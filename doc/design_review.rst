Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan followed. Each fault that held is listed here with its fix
and the test or run that covers it. Bench runs are named by their ``+test=``
argument (``tb/brx_tb.sv``).

First review
------------

===== ============================================ ======== ============================================ ===============================================
ID    Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ===============================================
R1    Four 25G ports start bursts in the same      high     Rows are allocated as written, in 64 groups  ``workload``: four aligned 25G ports, at least
      cycle. Reserving 57 rows per codeword at               of 8 rows from a free map, with a link       four codewords each, no drop, every beat
      its first block sent every second codeword             table. Each port is guaranteed 12 groups,    checked, ``line_mbps`` printed. ``random``: the
      into a shared ring of two, and about one               16 are shared.                               same with random phases and gaps.
      codeword in four was dropped.
R2    The same aligned run. Overlapping 25G parity high     A parity queue per port, and one parity      ``workload``: no parity row lost, parity queue
      sections need 91.7 bits a cycle against one            write lane per bank (128 bits a cycle).      high-water mark read from STATUS and printed.
      64-bit write a cycle, and 51 rows fall                 Writes go before hand-off reads.
      behind.
R3    Rings free rows only from their tail, so a   medium   The group free map takes groups back in any  ``shortened``: port 1 ends a burst with a
      short codeword behind a long one, or an RS             order.                                       10-block codeword while three ports run 25G.
      codeword held by a stalled decoder, blocks                                                          ``backpressure``: RS stall while port 0 moves
      the port's later rows.                                                                              from 10G to 25G. Free groups return to 64.
R4    An RS beat held by a decoder whose ready is  medium   One read position per codec, and a ready     ``backpressure``: ports 0 and 1 at 10G, 2 and 3
      low for 2,000 cycles blocks the shared bus,            latency of one cycle on ``ho_ready``, so     at 25G, ``ho_ready[0]`` low for 2,000 cycles:
      and the 25G ports fill and drop.                       beats of the two codecs interleave.          LDPC beats continue, nothing dropped.
R5    Four 10G ports with the RS decoder stalled   medium   Superseded by case 4 below: descriptors are  ``backpressure``: four 10G ports with
      fill a 32-entry RS ring with half the pool             stored by first group, so a codeword is      ``ho_ready[0]`` low until the pool fills, then
      free, and the next codeword has no defined             dropped only for want of a group, and        high. Every admitted codeword is handed off and
      action.                                                every drop is counted.                       every drop counted.
R6    A lane reset mid-codeword leaves the open    high     The core side of a lane reset aborts the     ``resets``: lane 0 reset at its minimum length
      codeword's rows allocated for ever.                    port's open codeword, frees its groups and   mid-codeword, then traffic on all ports. Free
                                                             counts it.                                   groups return to 64.
R7    A reset asserted just after an edge with a   medium   Every valid and ready output is gated by its ``resets``: each reset asserted just after an
      handshake open lets the neighbour count a              domain's synchronized reset.                 edge with a transfer open on each interface,
      transfer that the block then clears.                                                                and an access in the first cycle after release.
R8    One scan input and output for six clock      low      Eight chains, one or more per domain, none   Scan shift simulation through every chain, and
      domains forces a chain across domains with             crossing a domain, none ending on a          the floorplan and scan check (each chain on one
      up to 250 ps of hold skew and no lockup                synchronizer's first stage.                  clock).
      latches.
R9    Four 16.72 um macros and a 12 um channel     low      Band edges taken from the LEF widths         The floorplan check on every placed database.
      need 78.9 um against a 75 um band, and the             (macros from 100 to 181 um), and a minimum
      east column needs 132 um of height.                    core height of 130 um.
R10   The mark latency rows summed to 9.75 to      low      Total corrected. The bench measures the      ``alternate``: ``mark_latency_cycles`` and
      10.75 cycles, but the total read 10.75 to              latency on every port.                       ``mark_spread_cycles`` on every port with 10G
      11.75.                                                                                              and 25G bursts alternating.
R11   The limits allow twice the planned cells and none     ``bench_line_mbps`` at least 103,120, four   First synthesis count in ``runs/``. Clock
      accept 103,000 Mb/s against 103,125, and set          times 25.78 Gb/s. The cell ceiling stays.     report at every corner.
      no insertion or skew bound.                           Insertion and skew are measured by the
                                                            project's clock report.
R12   A proposal to cut the delimiter offsets      none     None. 22.9 offset tests a cycle are needed   ``offsets``: delimiters at every end offset of
      toward 20.                                             on average, and the mark latency is fixed.   back-to-back words, with errors at and above the
                                                                                                          threshold, on every port.
===== ============================================ ======== ============================================ ===============================================

Second review
-------------

===== ============================================ ======== ============================================ ===============================================
Case  Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ===============================================
1     A granted burst that never arrives leaves    high     The grant carries a window in local time.    ``grants``: a silent grant and a burst with too
      its grant at the head, and every later                 The search is armed only inside it, and the  many delimiter errors. Each is retired and
      burst is searched under its predecessor's              grant is retired when it closes with no      counted as missed, and the next burst uses its
      grant.                                                 delimiter found.                             own grant.
2     Burst-valid falls after 20 of 56 blocks.     high     Burst-valid falling before the burst is      ``grants``: a burst truncated after 20 blocks,
      The open codeword stays open and the next              complete aborts the open codeword as a lane  then a full burst. No beat of the truncated
      burst is appended to it.                               reset does, counts it and retires it.        codeword, the next burst intact.
3     An asynchronously asserted reset gates       medium   Both edges of every reset are synchronized,  ``resets``: outputs checked to change only
      ``ho_valid``, ``mk_valid`` and ``gr_ready``            and only the registered result gates         after core_clk edges while ``core_rst_n`` is
      between clock edges, inside the receivers'             outputs and resets flip-flops.               asserted between edges.
      setup window.
4     Fixed descriptor rings (RS and LDPC) fill    medium   Each descriptor is stored at the address of  ``backpressure``: four 10G ports with the RS
      before a port has used its 12 guaranteed               its codeword's first group, and completed    decoder stalled. Port 3 keeps its guarantee and
      groups, so port 3 loses codewords with                 codewords of each codec are linked.          no codeword is dropped while its port holds
      groups free.                                                                                        fewer than 12 groups.
5     The first read of a codeword waits three     medium   The read of a codeword's first row goes      ``alternate`` and ``workload``:
      cycles behind other ports' parity writes to           before payload and parity writes to its      ``codeword_latency_cycles`` at most 22 with
      its bank, after its own last parity row               bank. A codeword's last two parity rows go   ports finishing codewords a few cycles apart.
      waited three, giving 22.75 cycles.                    first on their bank's parity lane, since     ``parity_contention``: four ports end
                                                            their waits on the two banks added up        codewords together, port 0's last rows on
                                                            (22.8 to 23.4 cycles with four ports).       row 4 of the others, first beat at most 22.
                                                            The displaced write waits one cycle.
===== ============================================ ======== ============================================ ===============================================

After the first sign-off
------------------------

===== ============================================ ======== ============================================ ===============================================
ID    Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ===============================================
R13   Routed core_clk setup of -149.9 ps at SS     high     Bands derived from the measured unit areas,  Timing on the global routes before detailed
      (r07). The bands were sized for a 212 um              the payload banks as two columns facing a    routing (stage ``7_global``), then the full
      core, the packer's 20 um band held a fifth            shared channel, the packer west of it and    sign-off run.
      of the logic, and 768 row and read bits               the hand-off east (specification,
      crossed the macros on M6 over half the core           "Floorplan"), reviewed below.
      height.
R14   A burst truncated a few cycles after a       medium   Only the open codeword is aborted. A ready   ``truncate``: a burst cut at each cycle from
      codeword's last parity row loses that                 item still leaves the burst sync, and the    the last parity row of one codeword to the first
      complete codeword, because the abort empties          packer keeps the complete codeword's         block of the next, at 10G and 25G.
      the port's whole parity queue.                        queued parity rows.
R15   core_clk chains of 6,593 flops against lane  low      core_clk split into twelve chains of about   Scan shift simulation through every chain.
      chains of 381, so every pattern shifts                1,650 flops, one domain per chain, 17
      6,594 cycles.                                         chains in all.
===== ============================================ ======== ============================================ ===============================================

Review of the revised floorplan
-------------------------------

The revised floorplan was read before its first run by a reader who had only
the requirements and the revised specification. The reader  recomputed the
track counts over each macro column, the pin counts per edge, the row, read
and parity paths against 888.9 ps, and the clock's reach from its pin, and
found these faults. The timing paths kept at least 220 ps of slack in the
reader's estimate, the M6 crossings took at most 54% of the free tracks,
and every edge had at least 7 tracks per pin.

===== ============================================ ======== ============================================ ===============================================
Case  Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ===============================================
1     The band table left 2,565 um2 (12.5%) of     medium   The hand-off band takes every unit east of   The floorplan stage stops below 98% coverage
      the cells in no band, and the west bands at           the banks. All bands share the one density   or above a density of 0.55. Its report gives
      0.55 had no room for 10 to 20% growth, while          that fills the core (0.503), which moves     the figures of each run.
      the hand-off band sat at 0.14.                        the macro group 15 um east.
2     The channel rule counted plain flops at the  medium   Channels sized from the write pin rows: a    The floorplan report (pin pitch and channel
      column's average density. A row beside the            scan register, a select and two hold         width), and hold at FF on the macro inputs
      write pins holds 1.9 registers and their              buffers per pin at 0.6, so 11.4 um in place  after the global route repair.
      hold buffers, 0.54 to 0.79 of the channel.            of 9.3 and 9.7 um.
3     The lane resets sat on the west edge,        low      ``rx_rst_n0`` to ``rx_rst_n3`` moved to the  The floorplan check (pin sides from the pin
      against the rule that control enters on the           north edge over the capture band.            order files).
      north edge.
4     The die was 1.489 times as wide as it was    low      The west and east margins are widened so     The floorplan report (die 288.792 by
      tall, because equal margins break the core's          the die is 1.5 times as wide as it is tall.  192.510 um) and the outline goal in the
      ratio.                                                                                             sign-off.
5     The first-beat column of the latency table   low      The sampling edge counts as in the mark      ``alternate`` and ``workload``: measured
      added to one cycle more than its total.               column, so the row gives 1.                  codeword latency against the total.
6     The east pin order did not say from which    low      The files and the specification state the    The floorplan check (pin order along each
      end it runs. From the north, read bits 0 to           direction: west and east from the south,     edge).
      127 would run 170 um north to their pins.             north from the west.
===== ============================================ ======== ============================================ ===============================================

Review of ECO 1
---------------

Before ECO 1 was designed, the change and its method were given to one
reader who had only the requirements, the plan and the specification. The
reader worked reads, lane resets, truncations, the related-clock read path,
scan shift and the ECO's steps through the design. Reads in the cycle of a
change, hold on the core_clk to cfg_clk path, each reset alone, scan shift
and the claim that no flip-flop is needed held. These faults were found.

===== ============================================ ======== ============================================ ===============================================
Case  Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ===============================================
1     The change ended the burst at the grant's    high     The bit follows the SYNC state, which ends   ``status_bits``: reads in every stage of each
      last block. A 25G burst then reads "not in a          only at the last parity row of the last      burst at 10G and 25G, its end included, and
      burst" for 117 cycles of parity and can               codeword, at a truncation or at a lane       truncated bursts.
      still be truncated.                                   reset. The specification (Burst state)
                                                            defines it so.
2     A sign-off against the resynthesized netlist high     None needed. The sign-off writes the netlist ECO 1's sign-off run. Not done: a fault planted
      alone would pass a cone wired to the wrong            of the ECO's final database itself and       in the ECO script, which would need a second
      port.                                                 proves it against the resynthesized netlist  ECO route.
                                                            (``equiv``) and the patched RTL (``rtl``),
                                                            and LVS reads the ECO's own GDS.
3     Copying each whole cone gives new loads to   medium   Nets of the new cones that the start         The cone report (``eco1_cones.rpt``): 22 cells
      16 pattern flops, the address pins, the               database already carries are taken over      copied, 25 nets taken over, 75 nets rerouted.
      reset root and shared decode, all of which            where z3 proves them equal, so only the
      must then be rerouted.                                changed logic is copied.
4     A final database has fill on every free      medium   Fill is removed first and put back by the    ECO 1's sign-off run (``placement``,
      site, the new nets may be long and                    finishing stage. New cells are placed at the ``electrical``, ``slack``, ``routing``,
      unbuffered, removed nets leave wire, and a            middle of their pins and legalized with      ``drc``, ``lvs``, ``frozen``). The ECO script
      sweep may delete cells that drive nothing by          every start cell locked. Only nets that lost stops if a start cell moved.
      nature.                                               a load are swept, and only core logic cells
                                                            on them. Every net that gained or lost a pin
                                                            loses its wires and is routed again. The
                                                            cone's setup slack on placement estimates
                                                            was +103.8 ps, so no buffer is added.
5     Matching cones by structure and register     medium   Registers are paired by name where both      ``make check-eco1-cones-bad``: an expectation
      name can pick the wrong flops, because                netlists name an array alike and by logic    without bit 23 stops the comparison.
      synthesis names arrays and merged registers           otherwise. Changed pins are found by
      differently and restructures shared logic.            simulation and proved with z3, and the
                                                            script stops unless exactly the pins in
                                                            ``eco/eco1.sinks`` changed. Only D pins of
                                                            existing registers are reconnected.
6     The timing was given at internal edges, and  medium   The specification gives every edge from the  ``status_bits``: every read checked, exactly
      a read lands in the one cycle where the lane          pins, with its window, and a read inside a   outside the windows. It fails with the term
      reset term matters only one time in four.             window may return either value.              left out (8 of 24 lane resets show it).
7     "0 while the lane is in reset" is false at   low      The bit is 0 while bit 8+p reads 1, and the  ``status_bits``: no read shows bits 20+p and
      the pins for up to 7.3 ns after                       specification gives the lane reset's edge    8+p both set.
      ``rx_rst_nN`` falls.                                  from the pins.
8     "Aborted" is not the specification's term    low      The burst ends when it is complete or        ``status_bits`` (truncation). A cleared enable
      for a burst, and a dropped codeword or a              truncated, or at a lane or core reset. A     in mid-burst is not tested.
      cleared port enable could be read as one.             dropped codeword or a cleared enable does
                                                            not end it.
9     The frozen table keeps no scan chains, no    low      The scan shift simulation runs on the ECO's  ECO 1's own checks (``scan_sim``) and the ECO's
      existing routes and no list of removed                final database. The ECO script writes the    reports.
      cells.                                                lists of removed gates and rerouted nets.
10    A read at a shared edge in RTL simulation    low      The bench drives both clock pins from one    ``status_bits``: reads taken at rise edges
      depends on how the bench makes cfg_clk.               generator, so that their edges fall in one   return the value before the change.
                                                            time step.
11    A lane reset racing the delimiter or the     none     None needed, as long as the bit, COUNT_TRUNC ``status_bits``: a lane reset inside a codeword
      burst's last word.                                    and the hand-off agree.                      in every round. The exact race is not swept.
12    Words after a complete burst while the next  none     None needed. DONE waits for burst-valid to   Not covered by a run of its own.
      grant's window is open could be searched.             fall.
===== ============================================ ======== ============================================ ===============================================

Review of the release 1.2 recovery
----------------------------------

Before the first run of release 1.2's recovery, its changes to the plan
(a clock gate on each SRAM's clock, the scan chains stitched again after
the tree, and the hold repair margins with the drift they rest on) were
given to one reader who had only the requirements and the plan. A read
followed by a write, the gate's enable timing, a core reset and scan shift
held for the SRAM gates, and chain membership and lengths held for the
restitch. These faults were found.

===== ============================================ ======== ============================================ ===============================================
Case  Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ===============================================
1     An ICGx1 driving a macro's 25 fF clock pin   high     The gate drives a clock buffer at the pin,   The clock report's SRAM latency and the clock
      gives about 138 ps of slew at FF and 300 ps           as the SRAM's old buffer did, and gate and   slew at TT, and the macros' max transition in
      at SS, against 60 ps at TT and the macro's            buffer hang one level above the leaf's feed  the sign-off's ``electrical`` check.
      227 ps, and clocks the macro about 50 ps              to make up for the gate's delay.
      later at FF, which adds hold cells at its
      inputs.
2     Sorting every flop of a chain by clock       medium   Flops are grouped by leaf, the leaves are    Wire length and congestion of the run, and the
      arrival interleaves flops of the three                sorted, and the flops of a leaf follow by    scan shift simulation.
      core_clk trees, which are balanced to one             location, so only links between leaves
      mean, and doubles the wire across the bank            cross the slab.
      column.
3     At 5 ps, the worst measured drift from the   medium   The global route stage's margin is 8 ps,     The routed repair's cell count and the hold
      global routes (-16.1 ps) leaves an endpoint           which leaves about two endpoints in a        slack of the run.
      at -11 ps after routing.                              thousand to the routed repair.
4     "The gate changes nothing at the wrapper's   low      The wrapper's contract is stated as the      The testbench's SRAM model and runs.
      pins" is not true of a macro whose output             value registered at edge t + 1 after a read.
      goes unknown on an edge without ce.
===== ============================================ ======== ============================================ ===============================================
