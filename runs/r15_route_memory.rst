r15: detailed routing within the machine's memory
=================================================

From a clean checkout of release 1.0's flow (commit 7277dd2), detailed
routing was killed for lack of memory at 80% of its first pass on a machine
of 48 GB without swap. Every record since r06 shows the same 43 to 48 GB,
which was met only with 12 to 13 GB of swap. r14's routing stage::

  [INFO DRT-0194] Start detail routing.
      Completing 10% with 0 violations.
      elapsed time = 00:02:01, memory = 20085.46 (MB).
      Completing 20% with 0 violations.
      elapsed time = 00:03:51, memory = 31355.89 (MB).
      Completing 80% with 24435 violations.
      elapsed time = 00:20:10, memory = 47422.38 (MB).
  [INFO DRT-0267] cpu time = 03:25:45, elapsed time = 00:27:33, memory = 47147.83 (MB), peak = 47765.40 (MB)

The session held 5.2 GB when routing started and 20 GB after the first
tenth of the routing windows.

Measurements
------------

Copies of r14's global route database (``7_global.odb``) were routed with
``detailed_route -droute_end_iter 1`` for the first tenths of the first
pass, each pinned to its own cores. The flow's session reads both corners'
Liberty and the SDC before routing, and the router-only sessions read only
the database.

================================ ======= ============ ============ ============
Session                          Threads After pin    At 10%       At 20%
                                         access (GB)  (GB)         (GB)
================================ ======= ============ ============ ============
flow session (r14)               8       2.67         20.1         31.4
router only                      4       1.04         17.6
router only                      2       1.04         17.2
router only, jemalloc            4       0.99         16.7
router only, no M1-M2 rail vias  4       0.99         11.1         18.1
================================ ======= ============ ============ ============

The thread count does not set the peak: two threads reached 17.2 GB at 10%
and eight 20.1 GB, of which 1.7 GB is the timing views that the flow's
session holds. Another allocator changes little. The fixed shapes do: the
same windows without the vias that join the M1 and M2 rails grew by 8.0 GB
instead of 14.5 GB in the first tenth.

Cause
-----

The router builds every window of a pass before it routes the first, in
batches of non-overlapping windows, and frees a batch's windows only when
the whole batch has been written back. Each routed window keeps its
design-rule checker with a copy of every shape inside it until then
(``FlexDRWorker::main`` does not drop it, unlike the distributed worker,
which calls ``setGCWorker(nullptr)`` before its cleanup). The memory
therefore follows the shapes per window times the windows per batch, not
the thread count. In the kit's grid the M1 and M2 rails overlap along every
row and are joined at the minimum cut pitch, 4,521,027 V1 cuts in 2,181
arrays, more than any other layer's shapes (the router's region query held
4.8 million shapes on V1 and 3.6 million on M1, against 0.19 million on
M2).

Fix
---

- The M1-M2 rail connection takes a cut pitch of 0.54 um (10 cell sites),
  ``pdn_cut_pitch_m1_m2`` in ``flow/settings.tcl``. pdngen then places
  302,345 cuts, 6.7% of the former number, in the same 2,181 arrays, and
  ``check_power_grid`` finds both nets connected.
- The routing stage reads no timing views, which saves 1.7 GB.
- The thread count stays pinned at 8. A lower count alone would not have
  helped, as the table shows.
- Every stage now records its peak memory beside its wall time in
  ``build/brx/logs/STAGE.time``.

Because the grid changed, the run rebuilt every stage from synthesis, from
an empty build folder, with ``make views NUM_THREADS=8`` on commit 778b45a.

Result
------

Stages from synthesis to global routing repeated r14's figures exactly
(global route: setup WNS -2.2 ps, hold WNS +6.9 ps, no overflow), since
the rail vias change nothing that placement, the tree or global routing
read. The router's region query held 624,921 shapes on V1 instead of
4,843,603, and the routing stage peaked at 38.3 GB instead of 47.8 GB::

  [INFO DRT-0033] V1 shape region query size = 624921.
  [INFO DRT-0199]   Number of violations = 44618.
  [INFO DRT-0267] cpu time = 02:48:16, elapsed time = 00:24:06, memory = 35019.14 (MB), peak = 36014.53 (MB)
  [INFO DRT-0199]   Number of violations = 5216.
  [INFO DRT-0267] cpu time = 02:58:19, elapsed time = 00:23:35, memory = 35731.78 (MB), peak = 38300.20 (MB)
  [INFO DRT-0198] Complete detail routing.
  [INFO DRT-0267] cpu time = 08:04:19, elapsed time = 01:06:30, memory = 35397.48 (MB), peak = 38300.20 (MB)

========================== ================ ================
Routing stage, 8 threads   r14              r15
========================== ================ ================
after pin access           2.67 GB          0.95 GB
pass 1 at 10% / 80%        20.1 / 47.4 GB   12.4 / 33.3 GB
peak                       47.8 GB          38.3 GB
passes to 0 violations     6                6
router time                84.4 min         66.5 min
stage wall time            5,778 s          4,451 s
========================== ================ ================

The peak is 79% of the machine's 48,330 MB, which leaves 21%. The run's
swap use was not recorded. The passes found the same violations as r14's
within one marker. Extraction gave r14's figures exactly (core_clk setup
-14.4 ps, TNS -32.3 ps, cfg_clk +30.4 ps, hold +8.1 ps), and the routed
repair swapped the same 132 cells and reached the same estimate::

  swap pass 1: 13 paths under 3.0 ps, 132 cells swapped, setup 3.26 ps, hold 3.28 ps

Every stage, with its wall time and peak memory (``build/brx/logs``):

=============== ========== ========== ============
Stage           r14 (s)    r15 (s)    r15 peak (MB)
=============== ========== ========== ============
1_synth         406        385        2,944
2_floorplan     31         26         1,002
3_pdn           115        25         778
4_scan_swap     4          4          403
5_place         805        858        1,476
6_cts           1,202      1,009      3,265
7_global        1,507      1,350      4,955
7_route         5,778      4,451      38,300
7_extract       426        355        4,325
7_eco           611        452        7,548
7_eco_extract   465        356        4,329
8_finish        509        438        5,566
9_views_slow    127        104        3,444
9_views_fast    130        91         2,840
=============== ========== ========== ============

r14 restarted from r13's placed database, so its first five rows are
r13's. The routed repair, which changed no wire, peaked at 7.5 GB.

``signoff run signoff/brx.toml -j 3 --record`` on r15's final views gave::

  PASS  faults       1 of 1 items passed, 469 s
  SIGNOFF PASS brx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

IR drop stayed at 1.42% on VDD and 1.51% on VSS with the spaced rail vias.
All eight own checks passed on the same views.
