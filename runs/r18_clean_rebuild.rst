r18 clean rebuild of the base
=============================

r18 rebuilt the base design from a clean clone of commit 059110f, with an
empty build folder and an empty home directory, on 8 threads pinned to
eight of the machine's 15 cores (``taskset -c 0-7``)::

  env -i PATH=... HOME=$(mktemp -d) FLOW_HOME=... PDK_ROOT=... \
    taskset -c 0-7 make build/brx/final.gds base-views NUM_THREADS=8

The flow's scripts have not changed since r15 (``r15_route_memory.rst``).
The ECO rounds of r17 ran beside it on the other seven cores.

Stages
------

Wall time and peak resident memory of each stage (``logs/STAGE.time``,
GNU time), against r15:

=============== ========== ========== ============
Stage           r15 (s)    r18 (s)    r18 peak (MB)
=============== ========== ========== ============
1_synth         385        323        2,976
2_floorplan     26         27         1,002
3_pdn           25         24         778
4_scan_swap     4          4          403
5_place         858        709        1,546
6_cts           1,009      948        3,240
7_global        1,350      1,221      4,948
7_route         4,451      4,275      37,899
7_extract       355        332        4,330
7_eco           452        424        7,548
7_eco_extract   356        328        4,329
8_finish        438        382        5,568
9_views_slow    104        102        3,444
9_views_fast    91         90         2,840
=============== ========== ========== ============

Detailed routing peaked at 37.9 GB, 78% of the machine's 48,330 MB, which
leaves 22%; the routed repair peaked at 7.5 GB. The machine has a swap file
of 24 GB; ``swapon --show`` read 0 B in use at each of six readings during
detailed routing and after it, but no continuous record of swap use was
kept, so the run does not show that no page was swapped at any moment.
Beside detailed routing ran, on the other cores, a trial held route of the
ECO at 12.3 GB during its first 14 minutes (while the router was still
below 35 GB), then the ECO's checks at up to 5.0 GB and spot checks at
2.5 GB. The machine's used memory read 34 to 41 GB in that time.

The router's passes repeat r15's (44,618, 5,216, 3,607, 150, 25, 0
markers), and the final netlist (``final.v``) and synthesized netlist
(``1_synth.v``) are byte for byte r15's (same MD5), as is the flow's final
timing report.

Sign-off
--------

The clone was then moved next to the project's lock (its build folder is a
link, so nothing was rebuilt), and ``make signoff-base RECORD=1
SIGNOFF_JOBS=4`` ran there on cores 0 to 7 in 84 minutes, beside the ECO
rounds of r17::

  PASS  drc          3 of 3 items passed, 2325 s
  PASS  slack        36 of 36 items passed, 2540 s
  PASS  routing      6 of 6 items passed, 4684 s
  PASS  faults       1 of 1 items passed, 329 s
  SIGNOFF PASS brx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  own checks: PASS, all 8

The record it wrote in ``runs/signoff.csv`` is r15's, figure for figure, so
the file did not change. Worst slack of each mode and corner (sign-off's
``slack``, ns): func setup +0.00326 at SS and +0.13678 at FF, hold
+0.021263 at SS and +0.003282 at FF; shift setup +0.5161 at SS and
+0.69232 at FF, hold as in func. The clock report's TT session reads the
eight clock gate pins at 14.8 to 29.1 ps against 60 ps.

A first start of the sign-off in the clone's first place, beside the
build folders, was stopped after its first lines: there was no lock beside
it, and its ``lock`` check read N/A.
