ECO method
==========

An ECO on brx changes the RTL, the reference model or the testbench after a
release and builds the change into the released layout instead of running
the flow again. The change is a patch to the sources, which make applies to a
copy of them, so that the main sources still build the base. Scripts then
copy the changed logic into the base's final database, place and route it
with every other cell and wire held, and finish the layout with the base's
finishing stage. The ECO is signed off with a separate configuration, which
includes the base's limits and adds a ``[frozen]`` table and the ECO's goals.

Release 1.1 was made this way. Its ECO 1 added STATUS bits 23:20 with 22
cells and moved no start cell (run r19). Tag v1.1 holds ECO 1's patch and
configuration as the worked example.

What you write for an ECO
-------------------------

You write the patch, the list of the register pins that it changes and the
sign-off configuration. Make takes them from variables, and every ECO target
stops at once with a message that names the missing variable when
``ECO_PATCH`` or ``ECO_SINKS`` is not given or the file does not exist. It
stops in the same way on an ``ECO_NAME`` that is not lower-case letters and
digits, on a given ``ECO_HINTS`` or ``ECO_REROUTE`` that does not exist, and,
for ``signoff-eco``, on a missing ``ECO_CONFIG``.

==================== ================================== ==========================================
Variable             Default                            Meaning
==================== ================================== ==========================================
``ECO_NAME``         ``eco2``                           name of the ECO, lower-case letters and
                                                        digits, which prefixes every new cell and
                                                        net
``ECO_PATCH``        none                               the change to ``rtl/``, ``model/``,
                                                        ``tb/``, ``flow/``, ``constraints/`` or
                                                        ``design.json``, for ``patch -p1``
``ECO_SINKS``        none                               the register pins whose logic the patch
                                                        changes, one instance and pin a line
``ECO_DIR``          ``build/$(ECO_NAME)``              build folder of the ECO
``ECO_START``        ``$(BUILD_DIR)/final.odb``         the base's final database
``ECO_CONFIG``       ``signoff/brx_$(ECO_NAME).toml``   the ECO's sign-off configuration
``ECO_HINTS``        none                               a folder of net lists that seed round 1
                                                        of the held route
``ECO_REROUTE``      none                               pins of unchanged nets to reroute, one
                                                        instance and pin a line
``ECO_ROUNDS``       8                                  most rounds of the held route
``ECO_FIRST_ROUND``  1                                  round at which the held route starts
``ECO_SIGNOFF_OUT``  ``build/signoff/brx_$(ECO_NAME)``  output folder of the sign-off
``ECO_PICTURE``      ``runs/$(ECO_NAME)``               prefix of the two pictures
==================== ================================== ==========================================

Name the three files after the ECO, for example ``eco/eco2.patch``,
``eco/eco2.sinks`` and ``signoff/brx_eco2.toml``. The pin
list names each pin as the synthesized netlist does (ECO 1's first line was
``s_axi_rdata[20]$_SDFFE_PN0P_ D``), and lines starting with ``#`` are
comments. The base must be built before the ECO, because the ECO starts from
its final database and compares against its netlist.

A typical ECO is built and signed off with::

    make signoff-eco ECO_NAME=eco2 ECO_PATCH=eco/eco2.patch ECO_SINKS=eco/eco2.sinks

Steps
-----

Each step is a make target and logs its wall time and peak memory in
``$(ECO_DIR)/logs/``.

======================== ================================= =============================================
Target                   Log                               What it does
======================== ================================= =============================================
``eco-src``              none                              applies the patch to a copy of the sources
``eco-cones``            ``eco_synth``, ``eco_base_json``, synthesizes the copy, writes both netlists as
                         ``eco_patched_json``,             JSON, lists the start database's nets and
                         ``eco_start_nets``,               finds the changed cones
                         ``eco_cones``
``eco-place``            ``eco_place``                     copies the cones into the start database,
                                                           places them and routes the changed nets
                                                           globally
``eco-route``            ``eco_hold_N``, ``eco_splice_N``, routes the changed nets in detail with every
                         ``eco_check_base_N``,             other wire held, copies the new wires into
                         ``eco_check_N``                   the ECO database and checks them, in rounds
``eco-build``            ``eco_finish``                    fills the rows, writes the final views and
                                                           streams the GDS
``eco-views``            ``eco_views_slow``,               writes the hand-off views and the lane
                         ``eco_views_fast``                capture reports
``signoff-eco``          none                              signs off the ECO against ``ECO_CONFIG`` and
                                                           runs the own checks on its views
``picture-eco``          none                              draws the changed area
======================== ================================= =============================================

Patched sources
~~~~~~~~~~~~~~~

``make eco-src`` copies ``rtl/``, ``model/``, ``tb/``, ``flow/``,
``constraints/`` and ``design.json`` to ``$(ECO_DIR)/src/`` and applies the
patch there with ``patch -p1`` and no fuzz. It then writes
``$(ECO_DIR)/design.json``, in which every path of the copied folders points
into the copy, so that the sign-off configuration can name it as its design
and run from the project root. The documents are not copied, and the
specification is still ``doc/specification.rst``. The target fails and
removes the copy if any hunk does not apply exactly, and you must then rebase
the patch onto the sources.

Changed cones
~~~~~~~~~~~~~

The copy is synthesized with the base's own ``flow/1_synth.tcl``.
``cone_diff.py`` then pairs the registers of the base and the patched
netlist. Synthesis names a register after a wire that holds its output, and
where an array is held by wires of different shapes the two netlists name its
bits differently. Such arrays, and registers without a name of their own, are
paired by logic. Both netlists are simulated with the same random patterns at
every register output and input port, and a register pin whose patterns
differ has changed. Equal patterns over different cone inputs can hide a
change that only a rare input shows (an address decode, for example), so
those pins are proved with z3. The comparison stops unless the changed pins
are exactly those that ``ECO_SINKS`` names.

In the new cones, a net is taken over from the start database where the base
netlist has a net of the same logic that the start database still holds under
its name and driver, and z3 proves the two equal. Only the rest is copied.
The cells to add are listed in ``reports/eco_cones.rpt``.

Cone copy and placement
~~~~~~~~~~~~~~~~~~~~~~~

``eco_copy.tcl`` removes the fill, because each removal costs far more once
the timing views are read. It stops if the start database already has a
cell or net whose name starts with ``$(ECO_NAME)_``, since the later steps
find the new cells by that prefix. Every new cell and net is named
``$(ECO_NAME)_`` followed by its name in the patched netlist. Each changed
register pin is moved to its new cone, and then every core cell that no
longer drives anything is removed from the nets that lost a load
(``reports/eco_removed.txt``). The new cells are placed at the middle of the
pins that they connect and legalized with every start cell locked, and the
script stops if a start cell moved. The timing of the changed cones on
estimated wires is written to ``reports/eco_timing.rpt``. Every net that
gained or lost a pin, and every net of a pin that ``ECO_REROUTE`` names,
loses its wires and is routed again globally. The result is
``eco_global.odb`` and its DEF.

Held route
~~~~~~~~~~

On the routed database the detailed router rips up and reroutes every net in
a routing window that it works on, whether that net has guides or not, so an
ECO route there reroutes the whole die in each pass (``runs/r15_eco1.rst``).
``eco_hold.py`` therefore routes in a scratch copy read from the DEF. There
every net that is not rerouted becomes a special net, with its wires, vias
and patches as special shapes, which the router keeps as fixed shapes. The
rerouted nets are the changed ones, every signal net with a wire, via or
patch on M1 to M3 within 0.1 um of a new cell, and the nets that an earlier
round named. They are routed in their guides, copied from the ECO database.
Clock nets and nets with a non-default rule are always held. The route stops
after 24 passes, and the stage fails unless the router ends with no marker.
The held signal nets of any marker that it leaves are rerouted in the next
round.

The router's checker does not judge its corner spacing rule
(``LEF58_CORNERSPACING``) between a route and the shapes of a special net, but
does judge it against a routed net whose wire is typed FIXED
(``runs/r17_eco1_shown.rst``). The held nets that the check of a round names
are therefore shown to the router in the next round
(``reports/eco_shown_nets.txt``). ``eco_hold.py`` keeps their wires as routed
nets, encoded again with the wire type FIXED, and checks after the route that
every shown wire is unchanged, code for code. A shown net that is still in a
confirmed marker is rerouted in the next round
(``reports/eco_extra_nets.txt``), unless it is a clock net or has a
non-default rule. A shown net on whose pin the router stops with DRT-1231 (a
pin without access point) is held as special again
(``reports/eco_special_nets.txt``), and the next round starts.

A held clock wire that is not shown keeps its shapes but not its non-default
rule in the scratch copy, so a rerouted wire may pass it at the layer's
minimum spacing rather than the rule's. A shown clock wire keeps its rule.

Splice and check
~~~~~~~~~~~~~~~~

``eco_splice.py`` gives each rerouted net of the ECO database the wire that
it got in the scratch copy, code by code, and compares every copy with its
source. It stops if a point of a rerouted wire lies outside the box of the
rerouted nets' guides, widened by 1 um, and if the antenna check finds a
violation. It writes ``7_eco.odb``.

``eco_check.py`` then runs the router's checker (``drt::check_drc``) on the
spliced database, where every net is regular again, in tiles of at most 25 um
over that box, and on the start database without its fill over the same
tiles. The start database is checked again only when the box changes. The
checker's markers depend on where its box lies, and many that it reports in
the base layout, which the sign-off deck passes, are not found again in a box
centred on them. A marker that the start database does not have is therefore
checked again in a box of 4 um centred on it, and only a marker found again
fails the check. The others are listed in ``reports/eco_drc_unconfirmed.rpt``.
The held nets of a confirmed marker, and those with a shape within 0.5 um of
it and at most 32 pins, are shown in the next round.

Rounds and hints
~~~~~~~~~~~~~~~~

``eco_route.sh`` runs the rounds, up to ``ECO_ROUNDS``, and passes when a
check finds no confirmed marker. ``ECO_FIRST_ROUND`` restarts at a later
round with the lists that the rounds before it left in ``reports/``. The
rounds repeat exactly at a fixed thread count on the same base, so a restart
gives what a whole run gives.

``ECO_HINTS`` names a folder that holds ``eco_shown_nets.txt`` and, if
needed, ``eco_extra_nets.txt`` and ``eco_special_nets.txt``, in which lines
starting with ``#`` are comments. Round 1 starts with these lists in place of
empty ones. Hints are copied by hand from the ``reports/`` of an earlier run
of the same ECO, with a header naming their source. On the same base they let
a rebuild start where that run ended, and on another base they are only a
start. The check and further rounds run as
before. A hint that names a net which the database lacks stops the held
route, and a hinted shown net that the base puts within 0.1 um of a new cell
is rerouted, not shown.

Finishing, views and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-build`` runs the base's ``flow/8_finish.tcl`` on ``7_eco.odb``,
which fills the rows around the new cells and writes ``final.odb``,
``final.v``, ``final.spef`` and ``final.gds`` in ``$(ECO_DIR)``.
``make eco-views`` writes the hand-off views there with the base's
``flow/9_views.tcl``. ``make signoff-eco`` copies the base's scan stitching
report, since the scan chains are the base's, and then runs
``signoff run $(ECO_CONFIG)`` and the own checks on the ECO's views in the
same way as ``make signoff`` does for the base (``RECORD=1`` and
``RELEASE=1`` apply). ``make picture-eco`` draws the changed area with the new
cells highlighted and a 12 um window with the rerouted wires, and writes
``$(ECO_PICTURE)_area.png`` and ``$(ECO_PICTURE)_zoom.png``.

The sign-off configuration
--------------------------

The ECO's configuration includes the same locked limits as the base's,
``signoff/brx.limits.toml``, and has the base's modes, macros, allowances and
crossings. It differs from ``signoff/brx.toml`` as follows.

================ ================================================================
Entry            Value for an ECO
================ ================================================================
``design``       ``build/<name>/design.json``, the patched copy's
``[files]``      ``synth`` is ``build/<name>/synth/1_synth.v``, the resynthesized
                 netlist, and ``odb`` and ``gds`` are the ECO's final ones
``[frozen]``     ``start`` is the base's final database, and ``keep`` lists
                 ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``
                 and ``clock_tree``
``except``       in ``[frozen]``, the gates in ``reports/eco_removed.txt``, with a
                 reason
``[[goal]]``     ``cells_added`` at most twice the cells that
                 ``reports/eco_cones.rpt`` lists, and ``cells_moved`` 0
================ ================================================================

The paths in the configuration must agree with ``ECO_DIR`` and
``ECO_START``. Tag v1.1's ``signoff/brx_eco1.toml`` is a complete example,
in which ten removed gates are excepted and the goals allow 44 added cells
and no moved cell.

Bad inputs
----------

Each check of the method is run once on a bad input, which it must fail. The
checks run on the databases of an ECO, so they can run only once an ECO has
been built to the step that they need. They have not been run in their
present form, since the main line holds no ECO.

========================== =============================== ===========================================
Target                     Needs                           Proves
========================== =============================== ===========================================
``check-eco-cones-bad``    ``eco-cones``                   the comparison stops when a changed pin is
                                                           missing from the expectation (the last pin
                                                           of ``ECO_SINKS`` is left out)
``check-eco-hold-bad``     ``eco-place``                   the held route stops when a shown net's
                                                           fixed route is taken away, and holds a
                                                           shown net as special and stops in the words
                                                           that ``eco_route.sh`` takes for a stop that
                                                           a next round can clear when the router
                                                           stops with DRT-1231 on its pin
``check-eco-splice-bad``   ``eco-route``                   the splice stops on a copy without the
                                                           wires' patches, and on a wire outside a box
                                                           20 um narrower on every side
========================== =============================== ===========================================

The bad copies of ``eco_hold.py`` and ``eco_splice.py`` are made from the
patches in ``tests/cases/`` and skip the route itself. The shown nets of
``check-eco-hold-bad`` are those of ``ECO_HINTS`` if you give it, and
otherwise one held signal net that the bad copy picks. The first half of
``check-eco-splice-bad`` needs a rerouted wire with a patch, and the check
fails if the ECO's route has none.

ECO 1 after release 1.1
-----------------------

Commit 74d39e2 folded ECO 1 into ``rtl/``, ``model/``, ``tb/`` and
``design.json``, so the main sources build it as the base, and its patch no
longer applies. ECO 1's own files and targets were then removed from the main
line, and the method's scripts lost the "1" in their names.

========================================= ==============================================
Removed                                   Now
========================================= ==============================================
``eco/eco1.patch``                        in the main sources since commit 74d39e2
``eco/eco1.sinks``                        ``ECO_SINKS`` of each ECO
``eco/eco1_hints/``                       ``ECO_HINTS`` of each ECO
``eco/eco1_reroute.txt`` (an empty list)  ``ECO_REROUTE`` of each ECO
``signoff/brx_eco1.toml``                 ``ECO_CONFIG`` of each ECO
``make eco1-src``, ``eco1``,              ``make eco-src``, ``eco-build``,
``eco1-views``, ``signoff-eco1``,         ``eco-views``, ``signoff-eco``,
``picture-eco1``                          ``picture-eco``
``make check-eco1-cones-bad``,            ``make check-eco-cones-bad``,
``check-eco1-hold-bad``,                  ``check-eco-hold-bad``,
``check-eco1-splice-bad``                 ``check-eco-splice-bad``
``eco1.tcl``, ``eco1_hold.py``,           ``eco_copy.tcl``, ``eco_hold.py``,
``eco1_route.sh``, ``eco1_splice.py``,    ``eco_route.sh``, ``eco_splice.py``,
``eco1_check.py``, ``eco1_picture.tcl``   ``eco_check.py``, ``eco_picture.tcl``
========================================= ==============================================

Tag v1.1 builds ECO 1 and its sign-off exactly as released. There,
``make signoff`` builds the base and ECO 1 and signs off both, and
``make eco1`` and ``make signoff-eco1`` build and sign off ECO 1 alone. The
run records in ``runs/`` keep ECO 1's old names.
