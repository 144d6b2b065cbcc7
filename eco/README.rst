ECO 1: burst state in STATUS
============================

ECO 1 makes release 1.1. It adds STATUS bits 23:20, where bit 20+p reads 1
while port p delineates a burst. The specification (Burst state) defines the
bits and their timing. Each bit is decoded by gates from two core_clk
flip-flops that release 1.0 already has, the state of the port's burst sync and
the core side's synchronized lane reset. No flip-flop is added, and only the
read data flops of RDATA bits 23:20 get a new fan-in cone.

The release 1.0 sources stay frozen, so that make still rebuilds the released
database. The change to the RTL, the reference model, the testbench and
``design.json`` is ``eco1.patch``, which make applies to a copy of the sources.

Patched sources
---------------

Run ``make eco1-src`` from the project root. It copies ``rtl/``, ``model/``,
``tb/``, ``flow/``, ``constraints/`` and ``design.json`` to ``build/eco1/src/``
and applies ``eco1.patch`` there with ``patch -p1`` and no fuzz. It then writes
``build/eco1/design.json``, the patched ``design.json`` with every path of the
copied folders moved into ``build/eco1/src/``, so that a sign-off configuration
can name it as its design and run from the project root. The documents are not
copied, and the design's specification is still ``doc/specification.rst``.

The target fails and removes the copy if any hunk does not apply exactly. This
happens when the frozen sources change under the patch, and you must then
rebase the patch onto them.

Files in the patch
------------------

======================= ======================================================
File                    Change
======================= ======================================================
rtl/brx_burst_sync.sv   output ``in_burst``, SYNC and not ``lane_reset``
rtl/brx.sv              ``in_burst`` of each port wired to the registers
rtl/brx_regs.sv         STATUS bits 23:20 read ``in_burst``
model/brx_model.sv      the value that a STATUS read may return for each
                        burst, and the window of its fall, from the
                        specification's timing
tb/brx_tb.sv            the ``status_bits`` run
design.json             ``status_bits`` chained into the ``regs+grants`` run
======================= ======================================================

The rest of the bench is unchanged. Its existing STATUS compares expect bits
31:20 to be 0 only when no burst is open, which holds in release 1.1 as well.

The status_bits run
-------------------

The run reads STATUS back to back, one read every second cfg_clk cycle, while
every port goes through six rounds, alternately at 10G and 25G. Each round
holds a lane reset inside a codeword, a complete burst, a truncated burst and a
burst whose delimiter is not found. After the traffic, each read is judged on
every port against the model. The rise is taken from the mark, three edges
before mk_valid is sampled, and each fall from the capture times or the lane
reset assertion, within the windows of the specification. No read may show bits
20+p and 8+p both set. The run also fails if a port and codec has no read in
one of the stages hunt, preamble, delimiter, delineation, burst end, truncation
and lane reset, or if no read was taken at the edge of a rise.

With seed 1 the run makes 1,337 reads. 5,320 port bits are judged exactly and
28 fall inside a timing window, and 16 reads are taken at a rise edge. With the
patch the twelve runs took 24.3 s in all on one core, against 23.8 s for the
base bench.

Bad inputs
----------

The run was seen to fail on two bad inputs in ``tests/cases/``. Each was
applied with ``patch -p1`` to a copy of ``build/eco1/src/``, and the
``regs+grants+status_bits`` run was simulated on it.

================================== ===================================================
Bad input                          Result
================================== ===================================================
eco1_status_tied_low.patch         BENCH FAIL at the first read after a rise
                                   ("STATUS bit 20 read 0 at edge 12617, expected 1"),
                                   stopped after 40 errors
eco1_no_lane_reset_term.patch      BENCH FAIL with 15 errors. At 8 of the 24 lane
                                   resets a read shows a port in a burst with its lane
                                   in reset, and 7 of those reads also lie after the
                                   fall window
================================== ===================================================

A read catches the missing lane reset term only when it is taken in the one
core_clk cycle in which the synchronized lane reset is 1 and the state is still
SYNC, which is why only some lane resets show it.

The ECO on the routed database
------------------------------

``make eco1`` builds the changed layout from the base's final database,
``build/brx/final.odb``, in ``build/eco1/``. Each step is a make target of
its own and logs its time and peak memory in ``build/eco1/logs/``.

============================ =================================================
Step                         What it does
============================ =================================================
``eco1_synth``               synthesizes the patched copy with the base's own
                             ``flow/1_synth.tcl``
``eco1_base_json``,          write the base and the patched netlist as Yosys
``eco1_patched_json``        JSON (``netlist_json.tcl``)
``eco1_start_nets``          lists every net of the start database with its
                             driver (``start_nets.tcl``)
``eco1_cones``               finds the register pins whose logic changed and
                             writes their new cones (``cone_diff.py``)
``eco1_place``               copies the cones into the start database, removes
                             the gates that no longer drive anything, places
                             the new cells and routes the changed nets
                             globally (``eco1.tcl``)
``eco1_hold_N``              routes the changed nets and their neighbours in
                             detail in a scratch copy with every other wire
                             held, the nets that the check named shown as
                             fixed routes (``eco1_hold.py``), round N
``eco1_splice_N``            copies their new wires into the ECO database and
                             checks the antennas (``eco1_splice.py``)
``eco1_check_base_N``,       run the router's own checker over the box of the
``eco1_check_N``             rerouted wires on the start database and on the
                             ECO database, and check each new marker again in
                             a box centred on it (``eco1_check.py``)
``eco1_finish``              fills the rows, writes the final views and streams
                             the GDS with the base's ``flow/8_finish.tcl``
============================ =================================================

``cone_diff.py`` pairs the registers of the two netlists. Synthesis names a
register after a wire that holds its output, and where an array is held by
wires of different shapes the two netlists name its bits differently. Such
arrays, and registers without a name of their own, are paired by logic. Both
netlists are then simulated with the same random patterns at every register
output and input port, and a register pin whose patterns differ has changed.
Equal patterns over different cone inputs can hide a change that only a rare
input shows (the STATUS address decode is one), so those pins are proved with
z3. The comparison stops unless the changed pins are exactly those that
``eco1.sinks`` names. In the new cones, a net is taken over from the start
database where the base netlist has a net of the same logic that the start
database still holds under its name and driver, and z3 proves the two equal.
Only the rest is copied.

``eco1.tcl`` names every new cell and net ``eco1_`` and the old name. It
moves each changed register pin to its new cone and then removes, from the
nets that lost a load, every core cell that no longer drives anything. New
cells are placed at the middle of the pins they connect and legalized with
every start cell locked, and the script stops if a start cell moved. Every
net that gained or lost a pin loses its wires and is routed again globally.

On the routed database the detailed router rips up and reroutes every net in
a routing window that it works on, whether that net has guides or not, so an
ECO route there reroutes the whole die in each pass (``runs/r15_eco1.rst``).
``eco1_hold.py`` therefore routes in a scratch copy read from the DEF of the
ECO database. There every net that is not rerouted becomes a special net,
with its wires, vias and patches as special shapes, which the router keeps
as fixed shapes. The rerouted nets are the changed ones and every signal net
with a wire, via or patch on M1 to M3 within 0.1 um of a new cell, since such
a shape can block a new pin's access or stand too close to it; they are
routed in their guides, copied from the ECO database. Clock nets and nets
with a non-default rule are always held. The stage stops unless the router
ends with no marker, and ``eco1_splice.py`` then gives each rerouted net of
the ECO database the wire that it got in the scratch copy, code by code,
and compares every copy with its source. ``make check-eco1-splice-bad``
runs a copier that drops the patches and a box of the guides 20 um
narrower on every side (``tests/cases/``), and passes only if the splice
stops on both.

The router's checker does not judge its corner spacing rule
(``LEF58_CORNERSPACING``) between a route and the shapes of a special net,
but does judge it against a routed net whose wire is typed FIXED (r17,
``runs/r17_eco1_shown.rst``). So the held route alone leaves corner spacing
markers between rerouted and held wires, which the sign-off deck finds
(``M3.S.6``, r16). ``eco1_check.py`` therefore runs the router's checker
(``drt::check_drc``) on the spliced database, where every net is regular
again, in tiles of at most 25 um over the box of the rerouted wires, and on
the start database without its fill over the same tiles. The checker's
markers depend on where its box lies: almost none of those that it reports
in the base layout, which the deck passes, are found again in a box of 4 um
centred on them (0 of a sample of 40 in r17). A marker that the start
database does not have is therefore checked again in a box centred on it,
and only a marker found again fails the check; the others are listed in
``reports/eco1_drc_unconfirmed.rpt``.

The held nets of a confirmed marker are shown to the router in the next
round (``reports/eco1_shown_nets.txt``): ``eco1_hold.py`` keeps their
wires as routed nets, encoded again with the wire type FIXED, which the
router's checker judges as routes and which the router leaves in place; the
stage checks after the route that every shown wire is unchanged, code for
code. Showing every net near the rerouted nets instead cost 30.8 GB in r17
(27,505 nets), against 12.3 GB with every net special. A shown net that is
still in a confirmed marker is rerouted in the next round, unless it is a
clock net or has a non-default rule. A shown net on whose pin the router
stops with DRT-1231 (a pin without access point) is held as special again.
``make check-eco1-hold-bad`` runs two bad copies of ``eco1_hold.py`` that
skip the route (``tests/cases/eco1_hold_*.patch``): one takes a shown net's
fixed route away, the other stops as the router does with DRT-1231 on a
shown net's pin. It passes only if the first stops on the changed fixed
route and the second holds that net as special and stops in the words that
``eco1_route.sh`` takes for a stop that a next round can clear.
The held signal nets of any marker that the held route itself cannot clear
in 24 passes are rerouted as well. ``eco1_route.sh`` runs the rounds, up to
``ECO1_ROUNDS``, and ``ECO1_FIRST_ROUND`` restarts at a later round with the
nets that the rounds before it named. In r17 the confirmed markers went 58, 21,
7, 4, 3, 1 and 0 in rounds 1 to 7, each round taking about 25 minutes
(``runs/r17_eco1_shown.rst``).

``make eco1`` starts round 1 with the lists in ``eco1_hints/``
(``ECO1_HINTS``): the 1,506 shown nets and the 2 nets to reroute that rounds
1 to 6 of r17 named for round 7, on the same base. They are generated files,
copied from r17's ``reports/`` by hand with a header naming their source.
Since the rounds repeat exactly at a fixed thread count on the same base,
round 1 with the hints is r17's round 7, and the route takes one round in
place of seven. The hints only seed the lists: the check and further rounds
run as before, and a hint that names a net which the database lacks stops
the held route. A hinted shown net that the round reroutes, because the
base puts it within 0.1 um of a new cell, is rerouted and not shown (r19,
whose base differs from r15's by the placement's mirroring of one cell). ``make eco1 ECO1_HINTS=`` starts from empty lists, as r17
did.

A held clock wire that is not shown keeps its shapes but not its
non-default rule in the scratch copy, so a rerouted wire may pass it at the
layer's minimum spacing rather than the rule's double spacing. The deck's
rules hold either way. A shown clock wire keeps its rule.

The sign-off configuration ``signoff/brx_eco1.toml`` includes the same locked
limits, points at the patched design and the resynthesized netlist, and holds
the layout to the base's final database in its ``[frozen]`` table: ports,
pins, pin order, outline, placement and the clock tree. The gates that the
ECO removes are excepted. Fill needs no exception: the frozen check found no
fill change to list once the rows were filled again (r16).
Its own goals are at most 44 added cells, twice the 22 that the changed cones
need, and no start cell moved.
