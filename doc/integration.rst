Snowbrush-BRX integration
=========================

``brx`` is the upstream burst receiver of four PON ports. You place four of
these blocks on the chip, each with its four PMAs abutting the west edge and
the RS and LDPC decoders abutting the east edge. Grants, local time, the
register port, clocks, resets and test controls enter from the north. The
behaviour is in ``specification.rst``, and the ports and registers are in
``interface.rst``.

The block is signed off (run r13, release 1.0, and run r14 after it). The
measured figures are kept in one table under `Status and measured
figures`_, each with the run that made it.

Edges and abutment
------------------

Data flows west to east through the block.

======= ========= =========================================================== =====================
Edge    Pin layer Ports                                                       Abuts
======= ========= =========================================================== =====================
west    M4        ``rx_dataN``, ``rx_clkN`` and ``rx_validN`` of lanes 0 to   the four PMAs
                  3, lane 0 southmost
north   M5        lane resets, grants and local time, AXI4-Lite,              chip routing
                  ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``,
                  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
east    M4        hand-off bus (``ho_*``) and burst-start marks (``mk_*``)    RS and LDPC decoders
south   none      no pins
======= ========= =========================================================== =====================

The block routes its signals on M2 to M7 and its power grid on M5 to M9. The
abstract LEF covers every layer from M1 to M9 with one obstruction over the
whole block, so you cannot route anything across it. The RS and LDPC decoders
share ``ho_payload``, ``ho_parity`` and ``ho_tag``, and each has one bit of
``ho_valid`` and ``ho_ready`` (bit 0 RS, bit 1 LDPC).

Pin order
---------

Three hand-written files, ``pins/brx_west.pins``, ``pins/brx_north.pins`` and
``pins/brx_east.pins``, give the order of the pins on each edge. The floorplan
stage (``flow/2_floorplan.tcl``, run by ``make floorplan``) places all ports
from them. The resulting order, and the band over which each group is spread,
are listed in the specification (Pins, under Floorplan).

Each file is a list of lines:

========================== ===================================================================
Line                       Meaning
========================== ===================================================================
``edge west``              the edge that the file fills (``west``, ``north`` or ``east``)
``span BAND``              starts a group spread evenly over the band
``span BAND FROM TO``      starts a group spread over the part of the band from fraction
                           FROM to fraction TO (``span ports 0.05 0.55``)
port names                 the group's ports in order, one or more to a line
``name[a:b]``              a bus range, taken in the order written (``rx_data0[0:19]`` puts
                           bit 0 first)
``#``                      a comment to the end of the line
========================== ===================================================================

On the west and east edges a band is ``lane0`` to ``lane3`` (a quarter of the
core height each, kept 2 um clear of its ends) or ``edge`` (the full core
height, 1 um clear of each corner). On the north edge a band is one of the
floorplan's bands, ``capture``, ``ports``, ``packer``, ``macros`` and
``handoff``, or ``core``, which runs from the east side of the capture band to
the east edge. The band edges follow from the synthesized areas, and the
floorplan report (``build/brx/reports/2_floorplan.rpt``) gives them for each
run.

The floorplan stage reads the three files, expands the bus ranges and gives
each port of a group an equal share of its span. It then takes the pins of
an edge in order of position and puts each on the next free track of the
edge's layer at the die boundary. Spans may overlap, as ``core`` does on the
north edge, and their pins then interleave. The stage stops on a port that no
file names, a port that is named twice, a name that is not a port, a line it
cannot read, a port before the first span line, an unknown band or an edge
that runs out of tracks.

To change an order, edit the file so that each port is still named once and
rerun the flow. The floorplan depends on the pin order files, so it and all
later stages are rebuilt from the new order.

``make check-floorplan`` checks the result:

* lane pins on the west (lane resets excepted), ``ho_*`` and ``mk_*`` on the
  east, all others on the north, and no pin on the south edge
* each pin on the layer of its edge
* each port in file order within its span
* lane 0 southmost, with each lane clock amid its data bits

Clocks
------

============ ========= ========================================================
Clock        Pin       Source and relation
============ ========= ========================================================
core_clk     north     chip clock unit
cfg_clk      north     core_clk divided by two in the chip clock unit, rising
                       edges aligned with those of core_clk
rx_clk0..3   west      forwarded by each PMA with its lane, asynchronous to the
                       core and to each other
============ ========= ========================================================

The frequencies, duty cycle and uncertainties are given in the specification
(Clocks and modes).

The block times the paths between core_clk and cfg_clk as synchronous. Its
constraints create both clocks at their pins with rising edges at the same
time, and its clock tree delays cfg_clk to meet the skew target against
core_clk (specification, Clock targets). In your constraints the cfg_clk pin
must therefore carry the divided clock itself, as a clock generated from
core_clk, and not an independent clock of the same frequency. Deliver both
clocks to their pins with the same arrival. The block was timed with no skew
between the two pins, so any skew that you leave there comes off the margins of
the paths between the two domains.

Each PMA forwards its lane clock beside its data. Keep the lane clock and its
data wires matched from the PMA to the block, since the lane timing is
counted at the block's pins (see `Port timing budgets`_).

The measured insertion delays and skews are in the table under `Status and
measured figures`_.

Resets
------

The resets (``core_rst_n``, ``cfg_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3``)
enter on the north edge, the lane resets over the capture band. They are
active low and asynchronous, and each passes a two-stage synchronizer in its
domain. The minimum assertion of each reset and what it clears are given in
the specification (Resets).

Because the specification defines what each reset does alone, no order
between them is required, and you can assert any of them in mid-traffic. At
power-up, assert all of them with the clocks running for at least their
minimum assertion. The outputs of a domain are undefined until its reset has
been asserted for two cycles of its clock. The bench releases core_rst_n first, then
cfg_rst_n, then the four lane resets.

A core reset drops all queued grants, and bursts are searched again only after
the scheduler has queued new grants.

Port timing budgets
-------------------

The functional constraints (``constraints/brx_func.sdc``) split each
interface's period between the block and your side. An input delay is the
part of the period that your side takes before the pin, and an output delay
the part that your side needs after it.

================ =========================================== ========= =========== ============
Interface        Ports                                       Clock     Input delay Output delay
================ =========================================== ========= =========== ============
lanes            ``rx_dataN``, ``rx_validN``                 rx_clkN   window      none
grants and time  ``gr_valid``, ``gr_desc``, ``lt_time`` in,  core_clk  45%         45%
                 ``gr_ready`` out
AXI4-Lite        ``s_axi_*``                                 cfg_clk   50%         50%
hand-off, marks  ``ho_ready`` in, ``ho_*`` and ``mk_*`` out  core_clk  40%         40%
================ =========================================== ========= =========== ============

The minimum input and output delays are 0. Your side must hold each input
until the edge, and the block holds each output until the edge. The block was
timed with a BUFx4_ASAP7_75t_L driving each input and with 5 fF on each port.

These budgets count from the mean clock arrival, not from the clock pin. Each
is referenced to the block's register whose clock arrives nearest the mean
insertion delay of that clock's registers. Your registers at the other end of
an interface are in step with the block when your clock tree delivers their
edge at that mean arrival. The Liberty views are written from the propagated
clock tree, so their arcs count from the clock pins and include the
insertion delay.

The lanes are the exception. Their budget is a valid window around each rising
edge of the lane clock at its pin, at SS and at FF, and the block counts its
capture from the lane clock pin. The window and the margin that the block
keeps inside it are given in the specification (Lane capture budget), and the
lane report at each corner gives the figures for each bit.

The remaining ports have no budget in ``func`` mode. ``scan_en`` and ``test_mode``
must be held at 0. ``scan_in`` and ``scan_out`` and the resets are bounded by
one period of their clock, with no hold check.

Scan
----

The 17 scan chains, their clocks and the stage at which they are stitched are
given in ``interface.rst`` (Ports).

In shift, ``scan_en`` and ``test_mode`` are 1, and all clock ports
(``core_clk``, ``cfg_clk``, ``rx_clk0`` to ``rx_clk3``) must carry the same
100 MHz test clock. The shift constraints (``constraints/brx_shift.sdc``) give
each input and output, the resets included, 40% of the test period from the
mean arrival of its clock. There is no at-speed capture mode.

Power grid
----------

The grid has rails on M1 and M2 along the rows, straps on M5 and M6 that carry
them up, and a mesh on M7 to M9. Each strap in the table is a VDD and VSS pair
per pitch, with the spacing between the two. The figures are those of
``flow/settings.tcl``.

===== =========== ========== ============ ========== ===========
Layer Direction   Width (um) Spacing (um) Pitch (um) Offset (um)
===== =========== ========== ============ ========== ===========
M1    along rows  0.018                   each row
M2    along rows  0.018                   each row
M5    vertical    0.12       0.072        5.4        0.3
M6    horizontal  0.288      0.096        5.4        0.513
M7    vertical    0.544      4.856        10.8       1.0
M8    horizontal  1.6        3.8          10.8       2.0
M9    vertical    1.6        3.8          10.8       2.0
===== =========== ========== ============ ========== ===========

Your grid meets the block at its top mesh on M8 and M9. The grid stage makes
the M9 straps the block's VDD and VSS pins, joined to the M8 straps at every
crossing, so you connect to the M9 straps. Inside the block the SRAM macros
take their supply from their M4 pins through the M5 straps.

The specification's limit on static IR drop is 3%. In the chip that limit is
shared between the levels, because the drop in your grid down to the block's
pins adds to the drop inside the block. The drop inside the block was
computed with all M9 straps held at the supply, at the sign-off workload, and
the table under `Status and measured figures`_ gives it with the share of the 3%
that it takes and what is left for your grid. That figure is an estimate,
since it rests on the SRAM macros' typical-only views and on stated macro
powers.

SRAM views
----------

The seven SRAM macros (four fakeram_256x128, two fakeram_256x64 and one
fakeram7_64x28) have a Liberty view at the typical corner only. The
constraints of both modes derate their delays by 10%, early and late, at all
corners. The timing of paths through the macros, the power and the IR drop
rest on these views and are estimates. The macros have no layout in the kit.
They are empty cells in the block's GDS, and you must merge their layouts at
the chip.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/brx/views/``, one OpenROAD session per corner, and runs the flow
through the GDS first if needed. ``make signoff`` also writes them, and then
runs the sign-off and the project's checks.

===================================== ========================== ===============================================
File                                  Written by                 Use
===================================== ========================== ===============================================
``build/brx/final.gds``               ``make finish``            layout for chip assembly, SRAM cells empty
``build/brx/views/brx.lef``           ``make views`` (SS)        abstract for placement and routing: outline,
                                                                 pins and obstructions
``build/brx/views/brx_slow.lib``      ``make views`` (SS)        timing model for setup at SS
``build/brx/views/brx_fast.lib``      ``make views`` (FF)        timing model for hold at FF
``build/brx/views/brx.v``             ``make views`` (SS)        final netlist with the scan chains, fillers
                                                                 removed, for LVS and gate-level simulation
``build/brx/views/brx.spef``          ``make views`` (SS)        extracted parasitics for flat chip timing with
                                                                 the netlist (one SPEF serves both corners)
``build/brx/views/brx_func.sdc``      ``make views`` (SS)        the block's functional constraints and budgets
``build/brx/views/brx_shift.sdc``     ``make views`` (SS)        the block's scan shift constraints
``build/brx/reports/lane_slow.rpt``   ``make own-checks``        lane capture report at SS
``build/brx/reports/lane_fast.rpt``   ``make own-checks``        lane capture report at FF
``pins/brx_*.pins``                   by hand                    pin order of each edge
===================================== ========================== ===============================================

The Liberty views are written without input drivers, so your timing supplies
the real ones. Both SDC files source the ``signoff`` command's ``sdc.tcl`` for
``at_mean_arrival``, so read them where that command is installed. The lane
report gives, for each bit of each lane, the pin-to-D delay minus the
pin-to-clock delay of its capture flop, and each lane's clock spread. Use it
to check the PMA's window at the block's pins.

Burst state bits (release 1.1)
------------------------------

Release 1.1 is release 1.0 with ECO 1, which adds STATUS bits 23:20. Bit
20+p reads 1 while port p delineates a burst, from the accepted delimiter
until the burst is complete or truncated, or its lane or the core is reset.
Firmware can poll it to see which ports are inside a burst without reading
the counters. Bit 20+p is never 1 while bit 8+p (the port's lane in reset)
is 1 in the same read. The edges of each bit, counted from the pins, and
what a read at the edge of a change returns, are given in the
specification (Burst state) and in ``interface.rst`` (Requests that meet).

In release 1.0 these bits read 0. The ID register reads 0x42525801 in both
releases, so a 0 in bits 23:20 does not tell the two apart. Release 1.2 has
the bits in its RTL and reads 0x42525802 (``interface.rst``, Register map). The bits are
gates on two flip-flops that release 1.0 already has, so the ports, the
pins, the scan chains, the clock tree and every timing budget above are
the same in both releases.

Status and measured figures
---------------------------

Release 1.1 (run r19, ``runs/r19_release11.rst``) is the last release
that gave SIGNOFF PASS. ``make views`` on the current flow builds the views
of run r27 (``runs/r25_rtl_repairs.rst``), which lay out the repaired RTL.
Its ``signoff`` run gave SIGNOFF OPEN: every check passed, and the only
open item is the recovery's own cell area goal. All eight own checks
passed on its final views. The figures below come from r27, at SS on
extracted parasitics unless marked.

=============================== ==================== ======================================== =====
Figure                          Limit                Measured                                 Run
=============================== ==================== ======================================== =====
die                             1.5:1 at 52%         290.412 by 193.590 um (56,221 um2)       r27
core_clk setup, SS              no negative slack    +5.1 ps (TNS 0)                          r27
cfg_clk setup, SS               no negative slack    +36.9 ps (flow extraction)               r27
rx_clk0..3 setup, SS            no negative slack    at least +117.1 ps (flow extraction)     r27
setup, shift, SS                no negative slack    +520.9 ps                                r27
hold, FF                        no negative slack    +4.8 ps in both modes                    r27
core_clk insertion and skew     350 ps, 80 ps        273.0 to 329.8 ps, 56.8 ps at SS,        r27
                                                     185.9 to 229.5 ps, 43.6 ps at FF
cfg_clk against core_clk        within 80 ps         means 12.8 ps apart at SS, 15.5 ps at FF r27
rx_clk0..3 insertion and skew   350 ps, 80 ps        at most 107.2 ps and 54.7 ps at SS       r27
lane capture, pin-to-D minus    within 70 ps,        worst 13.7 ps (SS) and 10.4 ps (FF),     r27
pin-to-clock, and spread        at most 25 ps        spread at most 4.4 ps
signal slew, SS                 at most 0.32 ns      316.0 ps worst, no violation             r27
clock pin slew, TT              at most 60 ps        39.3 ps worst of 22,141 pins             r27
static IR drop (estimate)       3% shared with       1.26% (8.8 mV), 1.74% left for your      r27
                                the chip             grid
power (estimate)                                     107.2 mW at the sign-off's workload      r27
scan chains                     17                   17, shifted in simulation                r27
=============================== ==================== ======================================== =====

Hold at FF has 4.8 ps of margin inside the block. Flat timing of the chip
with this block's netlist and SPEF can read hold a few picoseconds worse
than the block alone, so time the block flat rather than through its
Liberty view where hold is close.
