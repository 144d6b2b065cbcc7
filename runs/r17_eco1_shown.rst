r17 ECO 1: held nets shown to the router as fixed routes
========================================================

r16's held route (``r16_eco1_held.rst``) left corner spacing markers that
the router's own report did not have, and rerouting their held nets did not
converge. r17 finds why and changes how the held nets that matter are given
to the router. All runs start from r15's final database
(``build/brx/final.odb``) and the ECO database of r16's placement stage
(``eco1_global.odb``, the same 22 cells and 75 changed nets), on 8 threads.

Cause: special shapes are not judged for corner spacing
-------------------------------------------------------

Round 4 of r16 left 54 markers of the router's checker that the base does
not have. Of these, 45 lie between a rerouted and a held net (all corner
spacing), 8 on one rerouted net, and 1 between two rerouted nets. One of
them was read in detail, at (55.350, 113.467) um on M3::

  Corner Spacing | net:_014887_ net:_067292_ | (55.3500, 113.4670) - (55.3680, 113.4670) on Layer M3

``_014887_`` is held, ``_067292_`` rerouted. The checker
(``drt::check_drc``, a 6 um box) finds this marker in the spliced database
and nothing in the scratch copy that the router worked in. The wires are
not to blame: the path shapes of all 337 rerouted nets (layers, boxes, vias
and the vias' boxes) are the same in both databases, 0 of 337 differ. Then,
on the spliced database alone:

============================================ ==========================
``_014887_`` in the spliced database          Markers in the 6 um box
============================================ ==========================
as it is, a routed net                        1 (the one above)
made special, vias kept as vias               0
made special, vias as their layers' boxes     0
its wire encoded again with type FIXED        1 (the one above)
============================================ ==========================

So the checker, and the router that uses it, does not judge the corner
spacing rule (``LEF58_CORNERSPACING``) between a route and the shapes of a
special net, but does judge it against a routed net whose wire is typed
FIXED. Every corner spacing marker of r16 against a held wire follows from
that.

r16's record also says that round 3's two ``M3.S.6`` markers of the deck
lay between two rerouted nets. That reading classified them with round 4's
list of rerouted nets, which had replaced round 3's by then. In round 3's
own database the wires of ``_106082_`` and ``_019006_`` are those of
``eco1_global.odb``, code for code, so both were held in round 3, and both
markers lie between a rerouted and a held net like the rest.

First trial: every net beside the guides shown
----------------------------------------------

The first change kept every net with a shape within 1 um of a rerouted
net's guide as a routed net typed FIXED, and made only the others special:
27,505 shown nets and 139,690 special ones. The held route's first pass
climbed to 29.4 GB at 80% and stopped there::

  [ERROR DRT-1231] Pin g_port\[1\].u_search.slice_count\[0\]\[10\]$_DFF_P_/SE does not have access point

the pin that stopped r15's attempt 1 as well. Its net, port 1's scan
enable, was one of the shown nets. The stage peaked at 30.8 GB (GNU time),
against 12.3 GB with every net special. Counted on the database instead of
routed, the nets within 0.3 to 1 um of the rerouted nets' guides or of
their wires, on the same or the next layer, number 12,600 to 26,300, so no
selection by distance alone keeps the held route near r16's memory.

Rounds: the check names the nets to show
----------------------------------------

The committed flow shows only the held nets that the check names. Round 1
holds every other net as special, exactly as r16's round 1. From then on,
each held net of a marker that the base does not have is shown in the next
round as a routed net typed FIXED (``reports/eco1_shown_nets.txt``), so
that the router sees that conflict and moves its own wire. A shown net
still in a new marker is rerouted in the next round, and a shown net on
whose pin the router stops with DRT-1231 is held as special again. After
the route, the held route checks that every shown net's wire is unchanged,
code for code. The check's tiles were cut from 50 to 25 um, which lowered
its peak from 10.9 to 5.0 GB and let it run beside the base's detailed
routing; it then finds 934 markers in the base's box instead of 1,038, so
the counts of the two tile sizes are not comparable.

(results follow)
