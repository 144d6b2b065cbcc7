# Snowbrush-BRX

Snowbrush-BRX (`brx`) is the upstream burst receiver of a dual-generation EPON
OLT. It takes four PMA lanes of 40 bits, each on its own forwarded 644.53 MHz
clock, finds each granted burst's delimiter at any bit offset, locks the 64b/66b
or 256b/257b block boundaries and delineates the RS(255,223) and LDPC codewords.
Whole codewords are stored in a shared pool of six SRAM macros and handed to
the RS and LDPC decoders on the east edge, and every burst start is reported
with its local time. The block is one flat ASAP7 design with a 1.125 GHz core
clock and seven SRAM macros.

![Routed layout of brx](runs/r27_route.png)

The picture shows run r27's final routed layout, supply nets hidden. The two payload bank columns face their shared channel
east of the middle, the parity pair faces its own channel at mid height,
and the lane capture regions lie along the west edge.

## Status

Release 1.1 (run r19, tag `v1.1`) is the released design: its base and
ECO 1, built by one `make signoff RECORD=1` from a clean checkout, each
passed `signoff run --release` with nothing on the pending list
(`runs/r19_release11.rst`). Release 1.0 (run r13, tag `v1.0`) is signed off
too.

The main line is **not signed off**. Run r27, `make signoff RECORD=1` on
the repaired RTL's layout, gave SIGNOFF OPEN: every check group passed at
the specification's limits, and all eight own checks passed, but the
recovery's own area goal is missed (23,270 um2 of cells against 22,575)
and stands in `signoff/pending`. The main line differs from release 1.1 in:

- Four RTL repairs, each with a bench test that fails on the RTL before it
  (`runs/r25_rtl_repairs.rst`). The grant window is judged on `lt_time`
  sampled at the edge at which the word enters the read register, so a
  window of one cycle opens for one read (`grant_window`). The delimiter
  search keeps a history per codec, so a burst whose first words are read
  before its grant heads the queue is found, and the word read in the
  cycle in which the head codec changes is tested too (`codec_change`). A
  codeword's last two parity rows go first on their bank, so the first
  beat stays within 22 cycles when the other ports write parity rows
  (`parity_contention`). The lane FIFO's pointer clear follows a shift line
  of the lane reset, so the four-state reset check, now with a grant and a
  burst on every lane, sees no unknown output.
- ECO 1 is in the RTL, model and bench, and ID reads 0x42525802
  (`doc/interface.rst`). `make signoff` signs off the base alone. ECO 1's
  patch, hints, configuration and held-route scripts run at tag `v1.1`
  (commit 42f29f9); `eco/` keeps the method for the next ECO
  (`eco/README.rst`).
- The flow of the power and area recovery (run r22,
  `runs/r22_recovery.rst`): a clock gate on each SRAM's clock, scan chains
  stitched again after the clock tree in bands of clock arrival, starting
  in the band of the clock's mean arrival, the kit's hold cells, and hold
  margins set from the measured drift. `optimize_mirroring` is left out, so
  the base builds the same twice through global route (r20).
- A threshold trim after the routed repair (`flow/7_trim.tcl`): on the
  repaired routes' parasitics it swaps the cells of every path under 5 ps
  to SLVT, which needs no routing.

Runs r26 and r27 lay out the repaired RTL with that flow
(`runs/r25_rtl_repairs.rst`). r26 met core_clk at +5.1 ps on the global
routes with no overflow, detailed routing left no violation, and the
routed repair (56 cells to SLVT, 12 hold cells) routed clean in four
passes. Its sign-off met every limit but failed the recovery's setup goal
(+2.2 ps against +3 ps) and area goal. r27 is r26's build folder with the
trim and the finishing stage run again: 47 cells of four delimiter search
paths went to SLVT, and the sign-off reads core_clk setup +5.1 ps. r27 was
not built from an empty folder. Its stages up to the routed repair are
r26's, from the same flow inputs.

The figures below are r27's sign-off (`make signoff RECORD=1`, commit
9c6f232) and own checks, with the bench figures of the same run. Figures
that rest on the SRAM macros' typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, four ports at 25G | at least 103,120 Mb/s | 103,125 Mb/s | r27 sign-off `bench` (`workload`) |
| Burst-start mark latency | at most 12 cycles | 10.71 cycles worst on any port | r27 sign-off `bench` (`alternate`) |
| Mark latency spread | at most 1 cycle | 0.96 cycles worst on any port | r27 sign-off `bench` (`alternate`) |
| First-beat latency after the last block | at most 22 cycles | 18.78 cycles worst on any port | r27 sign-off `bench` (`alternate`, `parity_contention`) |
| Synthesized cells | about 50,000 planned (`cells = 100000` in the limits) | 155,651 | r26 synthesis, reused by r27 |
| Outline | 1.5:1 at 52% utilization | core 283.932 by 189.270 um, die 290.412 by 193.590 um (56,221 um2), 51.94% at the floorplan | r27 cell report |
| Setup, SS | no negative slack | +5.1 ps (core_clk; TNS 0) in func, +520.9 ps in shift | r27 sign-off `slack` |
| Hold, SS and FF | no negative slack | +4.8 ps (FF), +22.1 ps (SS) in func and shift | r27 sign-off `slack` |
| core_clk insertion and skew, SS | at most 350 ps and 80 ps | 273.0 to 329.8 ps, skew 56.8 ps | r27 clock report |
| cfg_clk balance to core_clk | within 80 ps | means 12.8 ps apart (SS), worst pair 41.1 ps | r27 clock report |
| rx clocks insertion and skew, SS | at most 350 ps and 80 ps | at most 107.2 ps and 54.7 ps | r27 clock report |
| Clock pin slew at TT | at most 60 ps | 39.3 ps worst of 22,141 register and macro pins | r27 sign-off `clocks` |
| Clock gate pin slew at TT | at most 60 ps | 46.7 ps worst of 15 gates | r27 clock report |
| Lane capture budget | within 70 ps, spread at most 25 ps | worst 13.7 ps (SS) and 10.4 ps (FF), spread at most 4.4 ps | r27 lane report |
| SLVT share of cells | at most 35% | 11.21% of 159,812 cells | r27 cell report |
| Static IR drop | at most 3% | 1.26% (8.8 mV, estimate) | r27 sign-off `ir` |
| Power at the workload | none (recovery goal at most 118.1 mW) | 107.2 mW (estimate) | r27 sign-off `power` |
| Cell area | none (recovery goal at most 22,575 um2) | 23,270 um2, open | r27 sign-off `goals` |

### Latency per port

The bench prints each port's figures on the runs with 10G and 25G bursts
alternating on every port. These come from the bench runs of the RTL
sign-off groups (`signoff run --only lock,design,bench,coverage,mutants,faults`)
on commit e5738a6, whose RTL r27 lays out, in core cycles; r27's sign-off
bench gives the same worst figures. The parity lanes'
priority for a codeword's last rows took the worst first beat from 19.661
(r14) to 18.778.

| Run | Port | Worst mark latency | Mark spread within the port | Worst first beat |
|---|---|---|---|---|
| `alternate` seed 1 | 0 | 10.619 | 0.689 | 18.712 |
| `alternate` seed 1 | 1 | 10.712 | 0.961 | 18.745 |
| `alternate` seed 1 | 2 | 10.680 | 0.917 | 18.680 |
| `alternate` seed 1 | 3 | 10.483 | 0.678 | 18.581 |
| `alternate` seed 2 | 0 | 10.445 | 0.629 | 18.723 |
| `alternate` seed 2 | 1 | 10.654 | 0.896 | 18.698 |
| `alternate` seed 2 | 2 | 10.714 | 0.590 | 18.516 |
| `alternate` seed 2 | 3 | 10.701 | 0.844 | 18.778 |

The planned size of 50,000 cells is corrected by the first synthesis (r01);
the four 40-offset delimiter searches and the packer's queues are most of
it.

### Known weaknesses

- Four 25G ports drop nothing only while each port's bursts, with the idle
  time after them, last at least 520 core cycles per codeword
  (`doc/specification.rst`, Codeword buffer). Faster short codewords fill the
  pool, since every LDPC codeword takes 57 beats at no more than one beat
  every two cycles, and codewords are then dropped by the guarantee rule and
  counted. Sweeps of burst shapes found the drop-free spacing between 483 and
  503 cycles (`runs/r25_rtl_repairs.rst`), so the bound leaves about 3%.
  Mixed RS and LDPC traffic is not covered by it: one-block RS codewords
  were dropped while LDPC codewords of short bursts held the pool.
- The four-state reset check (`xcheck`) runs a gate netlist in Icarus,
  which keeps some counters unknown through reset because their reset term
  meets their own unknown output again (the packer's queue counts and
  pointers, the buffer's group counts, the hand-off's read pointer). During
  reset the check stops the clocks, tries both values of each unknown flop
  and sets a flop only where its next state is the same known value either
  way. It makes no AXI transfer and sends one shortened codeword a lane.
  Icarus does not compile the RTL itself.
- The `parity_contention` test measures ports 0 and 1 only, since ports 2
  and 3 always wait behind their hand-off; its RS rounds read 21.73 cycles
  on the RTL before the repair and so do not fail it. Its 80 rounds fail
  that RTL through the 10 rounds aimed at row 40 on row 4 of the other
  ports; the random rounds alone hit the fault about once in a hundred.
- The `grant_window` and `codec_change` tests place each delimiter's read
  from the bench's model of the lane pipeline (FIFO write one lane cycle
  after capture, C at the next core edge), which every found mark confirms
  by arriving at C+8; a point at which no mark is expected has no such
  check. `grant_timing` places the next delimiter at each edge of the
  specification's table and, for a truncation and a closed window, one
  edge earlier. After a complete burst no legal burst can put its
  delimiter one edge earlier, so there the test shows only that the
  stated edges are not late, with a copy of the pattern in a trailer word
  as a coarse check of the early side. Retirement by a lane reset has no
  row in the table and no test.
- AWREADY and WREADY rise one cycle after the request while ARREADY is high
  when idle, so whether a read and a write meet in one cycle depends on the
  master's timing. The outcome when they do meet is the one in
  `doc/interface.rst`.
- The capture registers are placed beside their pins and fixed, because
  placement with their regions enforced diverged.
- The routed repair closes setup and slew by swapping cells to SLVT and by
  upsizing drivers. A repair that moves or adds cells needs detailed
  routing, whose incremental passes each walk the whole die; in a session
  of its own that peaks at 38.5 GB, and on r22's 14 hold cells it stopped
  with DRT-1231 on an untouched scan pin. Nor did it
  converge in r11 on one moved clock buffer (119 spacing markers after two
  passes, then DRT-1231 on an untouched scan pin), nor in r13 on three slew
  buffers (153 markers at 80% of the first pass, then DRT-1231 on an
  untouched scan pin). ECO 1 met the same stop on r15, and is now routed
  in a scratch copy with every other wire held as fixed shapes
  (`eco/README.rst`); the routed repair does not use that method yet. In
  r26 the routed repair's 12 hold cells routed clean in four passes over
  the whole die (2,656 s, 39.3 GB), the first time it converged.
- Detailed routing keeps every routing window of a batch with its
  design-rule data until the batch ends, so its memory follows the shapes
  per window, not the thread count. With the rails' vias spaced out it
  peaks at 38.3 GB for the whole design (r15) and 37.9 GB in the clean
  rebuild r18 (`runs/r18_clean_rebuild.rst`). That leaves about 21% of a
  48 GB machine. r18 read no swap in use at six readings, but kept no
  continuous record of it. ECO 1's held route peaks at 12.9 GB with every
  other net special and at 19.7 GB with about 1,400 nets shown as fixed
  routes, and its checks at 5.0 GB (r17).
- The sign-off's clock slew item does not judge clock gate pins. The clock
  report judges them against the same limit in a TT session of its own
  (`clock_typical` in `make own-checks`). On r27's final design the
  15 gates read 13.7 to 46.7 ps and pass. On r13's eight they read 63.8 to
  79.4 ps, and the report fails. The report also lists the inputs of the
  1,079 clock tree buffers and inverters, which have no limit. Their worst
  is 91.3 ps in r14, at a leaf buffer of the payload channel tree.
- The clock tree stage gives some trunk buffers their net's name, and every
  later session renames them before extraction.
- core_clk insertion reaches 329.8 ps at SS on the routed design (r27),
  within the 350 ps limit but above the 300 ps that was aimed at. In r14
  the latest registers were port 3's grant queue at the north end of the
  payload channel tree, whose tap is fed through five delay buffers that
  match its mean arrival to the west tree's. The hold repairs leave 850
  hold cells in r27, 586 of them at SRAM inputs (cell report).
- The margins left at sign-off are small: core_clk setup +5.1 ps at SS,
  hold +4.8 ps at FF, and the worst signal slew at SS 316.0 ps against
  320 ps (r27).
- Six mutants survive the sign-off's draw. Five were read on the frozen RTL
  (`runs/r04_mutants.rst`). The sixth (survivor 5) lets port 2's flush
  branch of the packer's parity queue count ignore the reset. Flush is
  itself cleared by the reset, so the two meet only in the first reset
  cycle, and the reset branch clears the count on the second. A core
  reset of the specified 16 cycles therefore never shows it. A 1-cycle
  reset does show it, in a two-packer simulation that was not committed.
  The bench run `reset_parity` asserts the core reset at its minimum
  length in each cycle of the 10G and 25G parity sections while the four
  ports' rows wait in their queues. It catches a count that the reset
  never clears, but not survivor 5.
- The draw on the repaired RTL (commit e5738a6, RTL sign-off groups) leaves
  seven survivors: the six above and survivor 29, which changes the lane
  FIFO's clear to a pattern that the reset shift line never holds, so a
  lane reset never clears the write pointer. The core side follows the
  synchronized write pointer through every lane reset, so no pin differs
  in two-state simulation. From an unknown start the pointer would stay
  unknown, which only the four-state reset check sees, and that check is
  not part of the draw. No bench test catches it.
- ECO 1's route passed its own check only in round 7 of up to eight on
  r15's base (r17) and in round 4 on r19's with r17's hints, and the check
  judges only markers that a box of 4 um centred on them finds again.
  r17's round 7 left 12 markers that the centred boxes did not find, two
  of them corner spacing markers between two nets, and r19's round 4 left
  7. The sign-off's deck read 116 of the die's 580 windows in each of its
  three draws on r17's layout (the sign-off's, `--seed 2` and `--seed 3`),
  which may overlap, and in one draw on r19's. The held route does not see corner
  spacing against held wires that are not shown, and a shown wire is not
  always kept clear either (round 4), so another change of the design may
  need more rounds or not reach zero.
- Two builds of one commit agree through global route (r20), where the
  global route databases still differ in the order of the pins that share
  one pin access point, which `pin_access` writes in thread order. Detailed
  routing and the later stages were not built twice.
- The held route's check that every shown wire is unchanged after the
  route, and its stop on DRT-1231 at a shown net's pin, fail on two bad
  copies of the script that skip the route (`make check-eco1-hold-bad` at tag `v1.1`, `make check-eco-hold-bad` for the next ECO).
  The second found that the first form of the stop stripped the DEF's
  escapes from the instance name that the router writes, and so could not
  find the instance; it now takes the name as written. No DRT-1231 came up
  in ECO 1's rounds, so neither form was met in a real route. The splice's
  check that every rerouted wire lies inside the box of the guides fails on
  a box 20 um narrower (`make check-eco1-splice-bad` at tag `v1.1`).
- In the held route a clock wire that is not shown keeps its shapes but
  not its non-default rule, so a rerouted wire may pass it at the layer's
  minimum spacing rather than the rule's double spacing. A shown clock wire
  keeps its rule. No rerouted clock net was needed.
- The sign-off's drc check reads a fifth of the die's windows (116 of
  580). ECO 1's own check covers the whole box of its rerouted nets'
  guides, but with the router's rules, which report several hundred
  markers in the base layout that the deck passes. It judges only the
  markers that the base does not have and that a box of 4 um centred on
  them finds again; none of a sample of 40 of the base's markers was found
  again so. A real marker that the centred box misses would pass it.
- The ID register reads the same in releases 1.0 and 1.1, so firmware
  cannot tell from it whether STATUS bits 23:20 exist. The main line reads
  0x42525802.
- ECO 1's patched RTL had the sign-off's coverage and mutant checks in
  ECO 1's sign-off (r17): 98.9% of lines and 98.0% of branches covered,
  none of the uncovered ones in the patched lines, and 26 of 30 mutants
  caught. The one survivor more than the base's is mutant 13, a delimiter
  search clock gate's test enable stuck at 1, which the base's run proved
  equivalent and whose proof ended without a verdict under its CPU limit
  in r17's ECO sign-off; in r19's it was proved equivalent (27 of 30
  caught). None of the draw's 30 mutants lies on a line that the
  patch changed, so the new STATUS bits are covered by the `status_bits` run
  and its two bad inputs in `tests/cases/` (`eco/README.rst`), not by a
  mutant.
- Of the three hand-made lane reset faults in `tests/faults/`, only the
  core that never sees a lane reset is caught by a functional check. The
  bench run `truncate+reset_lane` fails on it because gr_ready stays low
  past the release of a lane reset with four grants queued, and because
  COUNT_TRUNC and the free groups have not changed while the lane is still
  in reset. The sign-off's faults check plants it. The other two pass every
  run, and no pin of the block differs from the unmodified RTL in any of
  the twelve runs (a comparison that was not committed). A write pointer
  cleared at once reaches the core one or two cycles after the lane reset
  state, so the read side is already held. A read side that is not held
  reads up to 15 stale FIFO words, but the last of them arrives by core
  cycle 24 of the 28 in which the burst sync sees the reset, and the first
  word after the release has burst-valid 0. Neither fault therefore
  reaches an output in zero-delay simulation while a lane reset lasts its
  specified 16 cycles.

## Release

Release 1.0 is run r13. After `make signoff RECORD=1` gave SIGNOFF PASS,
`signoff run signoff/brx.toml --release` on r13's final views, with the
configuration of commit 47f739f and nothing on the pending list, gave
SIGNOFF PASS with 29 checks passed, its figures matching the record in
`runs/signoff.csv` (`record`: 19 of 19 items). The final database was built
by the flow of commit 8fe8e65, and the release is tagged `v1.0`.

Run r14 came after the release. It changed only the clock tree stage and
gave SIGNOFF PASS with `--record`, but no release run has been made on
its views yet, so it is not a release.

Release 1.1 is run r19: release 1.0 with ECO 1, built by `make signoff
RECORD=1` from a clean clone of commit f6257b5 with an empty build folder.
Its base gave SIGNOFF PASS with `--record`, and `signoff run
signoff/brx.toml --release` on the same final views, with the record of
commit f481f9c, gave SIGNOFF PASS with 30 checks passed (`record`: 19 of
19 items). ECO 1's held route stopped in round 1 on a hint that r19's base
reroutes; commit fa65e4e, which changes only `eco/eco1_hold.py` and its
notes, fixed it, and `make signoff-eco1 RECORD=1` continued in the same
checkout and build folder without rebuilding the base. Its route passed
its own check in round 4, its `--record` sign-off gave SIGNOFF PASS with
29 checks passed, `frozen` among them, 22 cells added and none moved, and
`signoff run signoff/brx_eco1.toml --release` on its final views, with the
record of commit be0e47f, gave SIGNOFF PASS. All eight own checks passed
after the record runs and the base's release run. The release is tagged `v1.1` on the commit that records it.

| Figure (r19) | Base | ECO 1 |
|---|---|---|
| Setup, func, SS / FF (sign-off `slack`) | +3.443 / +136.8 ps | +3.348 / +136.8 ps |
| Hold, func, SS / FF | +21.389 / +3.779 ps | +21.364 / +3.776 ps |
| Setup, shift, SS / FF | +514.81 / +691.76 ps | +514.8 / +691.76 ps |
| Detailed routing | 4,278 s, 38.0 GB peak | held route 1,072 s, 21.5 GB (round 4 of 4) |
| Routed repair | 434 s, 7.6 GB, 140 cells swapped | none; 22 cells added, 0 moved, 244 nets rerouted |
| Clock gate slew, TT | 14.7 to 29.2 ps (limit 60) | 14.7 to 29.2 ps |
| Power (sign-off record) | 124.339 mW | 124.341 mW |

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the `signoff`
command, which is the project's sign-off tool.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | sign-off of the RTL and bench (lock, design, bench, coverage, mutants), the flow through global placement, the floorplan and scan check, and `signoff --early` on the placed database |
| `make synth floorplan pdn scan place` | the flow stage by stage, checkpoints in `build/brx/` |
| `make cts global route eco finish` | clock tree, global routing with repair on its parasitics, detailed routing, the repair of the routed design and its threshold trim, fill, extraction and GDS |
| `make views` | hand-off views of the final design: GDS, Liberty at each corner, abstract LEF, netlist, SPEF, both modes' SDC and the lane capture report at SS and FF in `build/brx/views/` |
| `make signoff` | the flow and its views, then `signoff run` on `signoff/brx.toml` followed by `make own-checks` on the final views (`RECORD=1` adds `--record`, `RELEASE=1` adds `--release`, `SIGNOFF_JOBS` sets the cores, 8) |
| `make power-report` | the sign-off's power at the workload by group, floorplan band, instance and master (`build/brx/reports/power_report.rpt`), after `make signoff` |
| `make compare-builds OTHER=folder` | compares this build with another of the same commit stage by stage through global route and prints the first difference of each stage |
| `make eco-build ECO_NAME=... ECO_PATCH=... ECO_SINKS=...` | an ECO on the base's final database (`eco/README.rst`): patched sources, changed cones, their placement, the held route in rounds, fill and GDS; `make signoff-eco` signs it off with its own configuration |
| `make own-checks` | the project's own checks on the final views: lane capture report and clock report at SS and FF, clock gate slew at TT, cell report (SLVT share, outline, utilization, hold buffer census at SS and FF in both modes), four-state reset simulation, scan shift simulation |
| `make check-floorplan-bad check-clock-bad check-lane-bad check-cells-bad check-xcheck-bad check-scan-bad check-views-bad check-power-bad` | each own check run once on bad inputs, which it must fail; `check-eco-cones-bad check-eco-splice-bad check-eco-hold-bad` do the same for an ECO's scripts |

`build/` may be a link to a scratch folder. Every stage reads the previous
stage's checkpoint, so you can restart from the stage whose inputs changed.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface and register map, micro-architecture, design review, chip integration guide (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the SRAM macro models |
| `tb/` | self-checking top-level bench |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `pins/` | pin order files, one per edge, which the floorplan stage places the ports from |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks (floorplan and scan, lane capture, clocks, cells with the hold buffer census, four-state reset, scan shift), the power report, the build comparison and the endpoint hold slack used to set the hold margins |
| `tests/` | benches of those checks and cell models for netlist simulation |
| `eco/` | the block's ECO method: cone comparison, cone copy, held route, splice and check on the routed database (ECO 1's patch is in the RTL since release 1.2's work, and tag `v1.1` builds it as released) |
| `signoff/` | sign-off configuration and the locked limits (`pending` holds the open items) |
| `runs/` | run table and run records |
