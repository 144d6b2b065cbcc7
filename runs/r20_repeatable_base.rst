r20 a base that builds the same twice
====================================

Release 1.1's base did not repeat from build to build at a fixed thread
count: r15, r18 and r19 came out a few wires and tenths of a picosecond
apart. r20 finds the cause, removes it and builds the folded base (release
1.1's function in the RTL, commit 1fcad78) twice side by side.

First difference
----------------

``scripts/compare_builds.sh`` (``make compare-builds OTHER=folder``) writes a
snapshot of each checkpoint (every instance with master, location,
orientation, status and id; every net with its type, id and sorted pins;
every net's route guides), compares the netlist and the placed constraints
as text and prints the first difference of each stage. Between r18 and r19,
which were built from the same flow and RTL:

::

  compare: 1_synth identical (973985 lines)
  compare: 2_floorplan identical (316038 lines)
  compare: 3_pdn identical (316040 lines)
  compare: 4_scan_swap identical (316040 lines)
  compare: 5_place identical (319690 lines)
  compare: 5_place_sdc identical (3291 lines)
  compare: 6_cts DIFFERS, 1 lines changed, first difference:
  compare:   < inst g_port\[2\].u_lane.fifo_memory\[4\]\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 17388 105570 MX PLACED id 137706
  compare:   > inst g_port\[2\].u_lane.fifo_memory\[4\]\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L 17388 105570 R180 PLACED id 137706
  compare: 7_global DIFFERS, 1230 lines changed, first difference:
  compare: FAIL, the builds differ or a stage is missing

The placement databases were identical byte for byte, and the tree stage
differed in the orientation of one flop, which the global route then spread
to 1,230 lines of guides and placements. This is also the check's bad input:
it fails on two builds that differ. The placed constraints differ only in
their date line and in the order in which ``write_sdc`` lists the macros'
derates, so the comparison drops the date and sorts the lines.

Cause
-----

The last step of the tree stage, ``optimize_mirroring``, mirrored 55,300
instances in r18 and 55,301 in r19 (``DPL-0020``). Its gain came out 10,912
um of HPWL in both, and the one extra cell is the flop above.

The command is repeatable on a database read from disk. Six sessions read
r19's tree database, legalized it and mirrored it, three with address
randomization and three under ``setarch -R``, four and six at a time with
8 threads each: all six mirrored 55,301 cells, and their lists of mirrored
cells were identical (same MD5). Within the stage, after the tree, the
repairs and the legalization have run on 8 threads, it is not. The
mirroring visits the nets in the order of a hash map keyed by the nets'
addresses in memory and sorts them by HPWL with an unstable sort, then
mirrors greedily, so two nets of equal HPWL can be visited in either order
when the nets lie at other addresses, and one cell more or fewer is
mirrored. That is a property of the tool's command, not of a project
script: the flow's Tcl reads the RTL folder in sorted order and iterates
lists, dicts and arrays, whose order does not change from run to run, and
its only Python, the GDS stream, runs after routing.

The mirroring was also lost. ``detailed_placement`` sets every cell it
legalizes back to its row's orientation: on r19's tree database it turned
55,301 of 57,485 mirrored cells back (HPWL 948,072.9 to 958,985.1 um) with
no cell moved. The placement stage mirrors before its setup repair and
legalizes after it, and the global route stage legalizes after its first
repair, so neither stage's mirroring reached a routed design. Release 1.1's
final HPWL was that of an unmirrored placement.

Fix
---

``optimize_mirroring`` is left out of the placement and tree stages (commit
855b25f). Nothing of the routed design changes by it, other than that its
first global route pass and first repair no longer see a mirrored
placement that the next legalization takes away.

Two builds side by side
-----------------------

Builds A and B ran ``make`` from one clean clone of commit 1fcad78 at the
same time, each with 8 threads, an empty build folder and an empty home
directory, A into ``build/brx`` and B into a folder of its own, while other
work loaded the machine (load average 15 to 19 on 15 cores).

============= ========== ========== =========== =========== ==========================
Stage         A (s)      B (s)      A peak (MB) B peak (MB) A against B
============= ========== ========== =========== =========== ==========================
1_synth       380        381        2,943       2,943       same bytes
2_floorplan   32         26         1,004       1,006       same bytes
3_pdn         25         25         785         785         same bytes
4_scan_swap   4          4          404         404         same bytes
5_place       866        886        1,639       1,638       same bytes
6_cts         1,281      1,271      3,279       3,271       same bytes
7_global      1,433      1,434      4,936       4,923       same snapshot, 18 bytes
============= ========== ========== =========== =========== ==========================

Every checkpoint through the tree stage is the same file byte for byte
(``cmp``). The global route databases have the same snapshot: every
instance, net, pin of each net in its stored order and route guide in its
stored order (``make compare-builds``, ``compare: PASS ... identical through
7_global``). The two files still differ in 18 bytes, which swap two of the
seven ids in one list. The ids are those of ``A`` pins of XOR2x2 and
XNOR2x2 cells, the list of instance pins that share one pin access point.
``pin_access`` fills these lists on 8 threads in the order in which the
threads finish, so this order is the tool's, and the flow leaves it: the
detailed routing stage runs its own pin access (``DRT-0165``) before it
routes, and nothing that the snapshot holds differs.

Build A went on to detailed routing. Its routed repair did not finish, and
its figures, the folded base's, are in ``r22_recovery.rst``. At global
route it gave a core_clk setup WNS of +3.1 ps and a hold WNS of +9.7 ps
(FF); the tree stage inserted 9,618 hold buffers for 6,155 endpoints and
the global route stage 133 for 141.

What was not compared
---------------------

The builds were compared through global route only. B stopped there, so
detailed routing, the routed repair and the finishing stage were not run
twice. Detailed routing runs on 8 threads too, and its own repeatability
is not shown by this run.
