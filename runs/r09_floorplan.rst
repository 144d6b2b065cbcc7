r09: the revised floorplan, judged at global route
==================================================

Run r09 took the RTL with the truncation fix and the 17 scan chains
through the revised floorplan to detailed routing on 8 threads, with the
flow of commit 9ca40b8 and the clock tree and global route changes of
e8aea3c. The floorplan derives its bands from the measured unit areas
and faces the payload banks across one channel (specification,
"Floorplan"). Its global route stage ran three times, as told below.

Floorplan
---------

Lines from ``reports/2_floorplan.rpt``::

  cell area           20502.3 um2
  macro area           7110.2 um2
  core                282.312 x 188.190 um
  die                 288.792 x 192.510 um
  ports area          11142.3 um2
  handoff area         4061.9 um2
  packer area          4993.9 um2
  payload channel       223.9 um2, pins 0.288 um apart, 11.43 um wide
  band density          0.503
  packer band          125.78 to 178.57 um
  macros band          180.57 to 274.30 um

Synthesis gave 153,808 cells (27,457 um2 with the macros). Every constant
load now has its own tie cell (37 TIELO). Placement took 537 s and ended at
56.0% utilization with core_clk setup at -9.4 ps on placement parasitics,
on the new abort path from ``parity_index`` to ``abort_out``, and the
floorplan check passed all 20 rules.

Clock tree
----------

The first tree (r09a) was the stock one from the core_clk pin. It clocked
every register east of bank 0's west edge 30 to 60 ps after the rest,
because its branches to them had to pass the macro columns. Lines from the
clock report at SS on placement parasitics::

  core_clk      19812    259.0    295.6    362.7    103.6  FAIL

Its hold repair added 12,603 buffers. A map of the mean latency over 40 um
tiles showed the west and middle at 280 to 290 ps and the tiles east of
x = 200 um at 315 to 352 ps. The second tree (r09b) splits core_clk at bank
0's west edge, with one tap buffer for each side at the pin and one tree
below each tap. The tiles then agree within about 40 ps, and skew fell::

  core_clk      19812    275.8    306.0    359.1     83.2  FAIL

It still misses both limits. The tiles around the payload channel are the
latest (up to 354 ps), where the SRAM clock buffers load the nets that feed
their neighbouring register leaves. Hold repair still added 10,103 buffers
at the clock tree stage.

The clock path of a gated search register shows where the insertion goes::

  11.0  899.9 ^ core_clk (in)
  21.0  921.0 ^ core_clk_pin_buffer1683/Y (BUFx16f_ASAP7_75t_SL)
  40.8  961.8 ^ wire1682/Y (BUFx16f_ASAP7_75t_SL)
  44.8 1006.6 ^ core_clk_west_tap/Y (BUFx16f_ASAP7_75t_SL)
  20.5 1027.1 ^ clkbuf_0_core_clk_west/Y (BUFx16f_ASAP7_75t_SL)
  27.4 1054.4 ^ clkbuf_1_1__f_core_clk_west/Y (BUFx16f_ASAP7_75t_SL)
  46.2 1100.6 ^ g_port[0].u_search.u_stage_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
  21.1 1121.7 ^ clkbuf_0_core_clk_gated1/Y (BUFx16f_ASAP7_75t_SL)
  26.2 1147.9 ^ clkbuf_1_1__f_core_clk_gated1/Y (BUFx16f_ASAP7_75t_SL)
  31.8 1179.7 ^ clkbuf_leaf_11_core_clk_gated1/Y (BUFx16f_ASAP7_75t_SL)

The tree builder moved both tap buffers from the pin to the middle of their
sinks, at (94, 100) and (252, 99) um, so the net from the pin to them became
a long wire, and its repair put one buffer 80 um south of the pin
(``wire1682``). That trunk costs 107 ps before either tree starts. The eight
clock gates of the delimiter searches sit two levels down the west tree,
and their registers get three more levels behind the gate, so the gated
registers are the latest. The next tree therefore needs a trunk with its
buffers placed along the route from the pin, and the clock gates fed from
the trunk rather than from the register tree.

A trial of the tree alone (no repair) with such a trunk, a buffer every
50 um from the pin to each tap at the middle of its registers, clocked that
gated register at 287.9 ps against 291.4 ps, and spread the tiles from 236
to 321 ps against 249 to 306 ps for the split tree in the same trial. The
trunk went into the clock tree stage after r09 (commit 81a4f1d). It has not
been through a full clock tree stage, and the leaves that the SRAM clock
buffers load are still the latest.

Global route
------------

The global route stage repairs on global-route parasitics at both corners.
Its first pass (r09a tree) stopped with GRT-0229 (a usage of 65,535 on one
edge) in the incremental route after ``optimize_mirroring`` had mirrored
57,068 cells, so mirroring was taken out of that stage. The second pass
(r09b tree) repaired and routed, and stopped at its own gate. Figures at SS
unless marked, global-route parasitics:

=============================== ============== ============== ==============
Figure                          r05 (old plan) r09b, before   r09b, after
                                               repair         repair
=============================== ============== ============== ==============
core_clk setup WNS              -132.9 ps      -36.0 ps       -3.1 ps
core_clk setup TNS              -26,628 ps     -10,237 ps     -11.5 ps
hold WNS, FF                    not repaired   -9.8 ps        -3.5 ps
overflow                        0              0              0
worst slew / limit              not read       not read       300 / 320 ps
M6 use                          not read       8.7%           8.7%
=============================== ============== ============== ==============

The hold figure before repair was read after the setup repair. The repair
resized 440 cells and added 15 buffers for setup, 241 buffers
for slew and capacitance, and 88 hold buffers. The gate stopped the stage
on the hold miss of -3.5 ps at FF (``u_buffer.open_mask[2][44]`` SI), and
make then deleted the database that the stage had written before the gate.
The gate now lets a hold miss of up to 5 ps pass to the routed repair and
keeps a stopped stage's database as ``7_global_unmet.odb``. The third pass
repeated the stage on the same tree in 1,528 s, with the same figures
(setup -3.1 ps, hold -3.5 ps), and passed the gate. Detailed routing of
that database started on 8 threads.

Detailed routing
----------------

Detailed routing of the third pass's database took 6,802 s on 8 threads
and ended clean. Memory ran out beside it (47 GB and 13 GB of swap during
the first passes), so the time is an upper bound. The router's violation
counts after each pass were 45,611, 5,527, 3,421, 152, 7 and 0.

The routed repair stage extracts the routed wires first. Lines from
``reports/7_eco_timing.rpt``, slow corner then fast::

  u_packer.a_data[94]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1119.9 1125.7   -5.9 (VIOLATED)
  g_port[1].u_search.slice_count[4][3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  308.0  330.6   22.6 (MET)
  g_port[2].u_search.history[13]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  221.7  224.0    2.3 (MET)
  tns max -19.0
  _255650_/A2                           320.00  330.31  -10.31 (VIOLATED)

============================ ============== ==============
Figure, extracted            r07 (old plan) r09 routed
============================ ============== ==============
core_clk setup WNS, SS       -149.9 ps      -5.9 ps
core_clk setup TNS, SS       -35,116 ps     -19.0 ps
cfg_clk setup WNS, SS        +4.8 ps        +25.5 ps
rx clocks setup WNS, SS      +117.4 ps      +118.3 ps
hold WNS, FF (func)          -22.5 ps       +2.3 ps
slew over 320 ps, SS         1,653 pins     2 pins (330 ps)
router violations            0              0
============================ ============== ==============

These figures come from the flow's own extraction, which equalled the
sign-off's in r07.

The routed repair stage then repaired the setup miss and the two slew pins.
It changed 17 cells (5 buffers in 3 nets, 8 resized) and freed the wires of
15 nets. Its detailed routing went through pin access and then started a
full pass over the die. At 30% of that pass it reported 2,366,950
violations, and at 50%, after 18 minutes, the kernel ended it for want of
memory (43 GB)::

    Completing 30% with 2366950 violations.
    Completing 50% with 2366950 violations.
    elapsed time = 00:18:48, memory = 43360.43 (MB).
  Killed

This is r08's failure again, with 15 changed nets instead of 2,712, so the
number of changes is not its cause. The stage ends the incremental global
route and then runs a plain detailed route on a database that is already
routed. The markers lie where the old wires stand, which suggests that the
router takes every net's new guides while the old wires are still in place.
The next attempt should keep the guides of unchanged nets or route only the
freed nets, as the kit notes' ECO sequence does, and be judged by its first
pass. No ``7_eco.odb`` exists, so finishing did not run.

That suggestion was wrong. The cause was the extraction in the same
session, which rewrites the wires before the router reads them
(``r10_clock_tree.rst``, "Routed repair").

Not checked
-----------

No sign-off verdict comes from this run, so shift-mode hold, the clock
figures after routing, the lane report, DRC and LVS are not known. The
clock targets are missed at the clock tree stage, as above.
