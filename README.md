# Hawkbit-PQE

Hawkbit-PQE is the perceptual quality estimator of an adaptive-streaming
transcoder. It compares the reconstructed luma of one rendition with the source
luma and returns a multi-scale SSIM score and a Haar detail-loss ratio for every
64x64 region and for every frame, at two source pixels a cycle. It is one flat
ASAP7 block (`hawkbit_pqe`) at 1.06 GHz, built on a yield-approved cell list,
with twelve `fakeregfile_128x64` SRAM macros.

![Placed units of run lastbeat](runs/pictures/units_lastbeat.png)

The picture shows the final database of run lastbeat without wires or
grid: the L outline with its north-east notch, the twelve SRAMs in three
facing column pairs against the north edge of the west arm, and the
standard cells coloured by the unit that they belong to (cells with
generated names take the unit of their neighbours).

**Status: release 1.3 signed off at commit 9bb4edd, a new layout; not yet released.**
Release 1.3 takes the RTL and bench of revision 1.2 with two repairs.
After a framing error or a CTRL.ABORT, and after a CTRL.ABORT that disarms
an armed frame, the stream input buffers drop the beats that they hold of
that frame, while a TUSER beat that a stream sent after its last beat stays
for the next frame, also when that last beat broke the format
(specification 9.2 and 9.3). The pool's scale-1 operand register holds the
full 27-bit region sum, where it held 25 bits, so a region whose scale-1
windows sum to -2^25 or below no longer pools scale 1 as perfect
(`runs/widths.rst` checks every other sum and product against its range).
The ID reads 0x50514503. The RTL is frozen at commit 16290bd.

The block was laid out from synthesis in an empty build folder (run
lastbeat, `runs/lastbeat.rst`). The flow clocks the score FIFO's storage
one buffer late (`runs/storelate.rst`), and its ECO stage takes the last
setup misses on the routed database by threshold swaps and by clocking a
missed endpoint's register one buffer late, rerouting only the nets that it
changed. Run lastbeat's database was signed off by `make signoff` in a
clone of commit 4a8916a on that build folder: `SIGNOFF PASS hawkbit_pqe:
29 passed` (lock compared, record written anew). Run faults rebuilt the
layout from synthesis in an empty build folder (`make gds` at commit
828703f; the stage slacks in its logs, the ECO stage's repairs and every
sign-off figure equal run lastbeat's) and signed it off with the bench
tests of `runs/bench_faults.rst`, by `make signoff` in a clone of commit
9bb4edd: `SIGNOFF PASS hawkbit_pqe: 30 passed` (lock and record
compared), with every own check passing, the scan shift through all 8
chains included (`runs/bench_faults.rst` section 4).
The hand-off views, `signoff run --release` and the tag are still to come.

Revision 1.2's patch and the metal-only trials of `eco/` were made for
release 1.1's database, so they run at commit fa96827, where `make
revision` and `make eco-metal ECO_PATCH=eco/NAME.patch` build them; `make
signoff` and CI no longer build the revision. The metal-only procedure
itself (`make eco-metal`) stays for release 1.3.

Earlier releases: release 1.2 at commit 7fed996 (tag v1.2, run
release_1_2, `runs/release_1_2.rst`) was the metal revision of release
1.1, which set the ID to 0x50514502; release 1.1 at commit e13cfb1 (tag
v1.1, `runs/release_1_1.rst`) added spare cells, an ECO stage that keeps
the routed wires, the metal-only ECO procedure and timing models that are
never optimistic; release 1.0 at commit 13c2920 (tag v1.0,
`runs/release_1_0.rst`) was the first signed-off block. All three ended
SIGNOFF PASS from a clean checkout, with `signoff run --release` passing.

## Targets and results

The figures come from the sign-off of run faults, `make signoff` in a
clone of commit 9bb4edd on run lastbeat's layout rebuilt from synthesis,
unless the last column names another source. They equal those of run
lastbeat's sign-off at commit 4a8916a. Timing is the sign-off's, on extracted parasitics
with propagated clocks and 5% OCV.

| Target | Requirement | Result | Source |
|---|---|---|---|
| Function against the reference model | every record bit-exact | 12 of 12 bench runs; on the synthesized and final netlists all 12 from three random starts and from all ones (24 of 24) | `signoff` bench, gatesim |
| Throughput per lane | >= 950 px per 1000 cycles | 998.5 (1997 at LANES = 2) | bench run `workload` |
| Score latency | <= 60 core cycles | 45 in the workload run, 49 worst over all runs | `signoff` goals, bench |
| Coverage | 90% of lines and branches | 100% and 100% (3 exclusions with reasons) | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (2 and 1 others proved equivalent) | `signoff` mutants |
| Setup, func and shift, SS/TT/FF | >= 0 | +3.71 ps func SS, +141 ps func TT, +204 ps func FF, +139 ps shift SS | `signoff` slack |
| Hold, func and shift, SS/TT/FF | >= 0 | +3.90 ps (FF), +8.1 ps (TT), +6.5 ps (SS) | `signoff` slack |
| Port budgets from the mean clock arrival | registers within 5% of the period (47.2 ps) | 26.7 ps at SS, 0 of 1,194 port registers over | `signoff` clocks |
| Clock-pin slew (typical) | <= 60 ps | 50.3 ps (a spare flop) | `signoff` clocks |
| Slew, capacitance, fanout | Liberty limits | 0 pins over at SS, TT and FF (worst 286.5 ps against 320) | `signoff` electrical |
| Cells outside the approved list | 0 | 0 in the routed netlist | `make cells-routed` |
| SLVT share | <= 32% | 9.1% | `make cells-routed` |
| Starting utilisation | 52% of the area left by macros and halos | 51.4% (the check allows 3 points) | `make check-floorplan` |
| Static IR drop | <= 3% per rail, 3.5 mW per SRAM | 1.35% VDD, 1.67% VSS | `signoff` ir |
| DRC, LVS, routing | clean | 0 markers beyond the stock ones, LVS pass, 0 router violations | `signoff` drc, lvs, routing |
| Antennas | clean | no rules in the kit (N/A) | `signoff` antenna |
| Scan | 8 chains, shift through every chain | 11,882 flops in 8 chains (53 of them spare), all shift | `make scan-shift` |
| Placed cells | about 50,000 | 105,189 | `make cells-routed` |
| Power (workload, TT) | reported | 146.7 mW | `signoff` power |
| ECO stage | reroutes only what it changed | 70 threshold swaps, 3 late clock buffers for 5 registers, 6 nets rerouted, every other wire held, 0 cells moved | `make eco`, `signoff` frozen |
| Timing model against the block | optimistic by at most 1 ps, pessimistic by at most 10 ps, per port and sign | not built for release 1.3 (release 1.2's views: 0 of 896 arcs outside) | `make handoff-compare` |

The cell count is about twice the requirements' estimate. LANES is the only
sizing parameter, and only LANES = 2 meets the stated two pixels a cycle; the
units of the pyramid, Haar and block-sum paths are written for LANES = 2 only,
so LANES = 1 and 4 do not elaborate (`runs/synthesis.rst`).

## What is closed and what is open

The RTL was frozen at commit 9ca9e05. One RTL round followed, for the
gate-level start from all ones, the narrow-rendition rule, the stripe-record
reuse and the unread-row latency, and the RTL was frozen again at commit
52ffdd6. Release 1.3 repairs the stream input buffers and the scale-1
operand, and its RTL is frozen at commit 16290bd (specification 14.1). The
outline stays as fixed at the first freeze: die 259.74 x 129.87 um
(bounding box 33,733 um2), notch 104.22 x 65.07 um.

Closed:

* specification, interface, integration notes and review table (`doc/`)
* bit-exact reference model and its vectors (`model/`, `tests/cases/`)
* RTL at LANES = 2, testbench of twelve runs, unit test of the score FIFO
  (`make unit`), coverage, mutants, and the proof of the stripe-count reload
  (`make formal`)
* flow from synthesis to GDS: scan swap and eight chains, L floorplan, power
  grid with its own straps over each SRAM, placement with a fanout limit,
  clock tree with an SRAM branch, routing on M2 to M7, an ECO stage on the
  routed database, fill, extraction and GDS, and the hand-off views
  (`make handoff`, `runs/handoff.rst`)
* sign-off: hold in both modes at every corner, setup at TT and FF and in
  the shift mode, clocks, port budgets, SDC and exceptions, crossings,
  structure, equivalence, register pairing (`rtl`), gate-level simulation
  from every start, slew and capacitance, static IR drop, power, placement,
  macros, grid, DRC and LVS
* own checks in `make signoff`: cell list on the routed netlist, scan shift
  through every chain, four-state reset check, stripe-count proof, score FIFO
  unit test, floorplan check
* setup at SS in the func mode, with the pool's weight factor clocked one
  buffer late and the SRAM branch moved up the tree until the SRAMs lead the
  registers (specification 14.4, `runs/tap.rst`)
* routing with no violation, since the band between the core and the notch
  gets no global-route capacity
* release 1.0: `make signoff` from a clean checkout of commit 13c2920,
  then `signoff run --release`, both SIGNOFF PASS (`runs/release_1_0.rst`)
* spare cells: 53 clusters of 19 cells over every unit, weighted to the
  evaluator and the pool, with one SDFHx1 scan flop each in the chains,
  placed after global placement so that the logic is placed as in release
  1.0 (specification 14.5, `runs/spares.rst`)
* an ECO stage that reroutes only the nets that it changed and holds every
  other wire, checks that every held net is unchanged, and falls back to a
  full reroute on the stored guides; sign-off's `frozen` check compares the
  final database with the routed one before the stage (`runs/eco_held.rst`)
* a metal-only ECO procedure on the spare cells of a release: a patch in
  `eco/`, `make eco-metal`, and a sign-off configuration of its own
  (`eco/README.rst`, `signoff/hawkbit_pqe_eco.toml`). It rectifies a change
  at the gate pin of the fan-in cone that the base's timing ranks best,
  takes the spares that add the least wire, relieves a loaded driver with a
  spare buffer for its sinks off the path, takes back a repair round that
  worsens timing, and repairs again on its own extraction after routing.
  The ID revision (`eco/id_revision.patch`) passed `frozen`, `equiv`,
  `corners`, `parasitics` and `slack` on release 1.1's database (run
  eco_timing, `runs/eco_metal.rst` section 8), and the revision 1.2 patch,
  which holds the same change, passed every check (runs rev_record and
  release_1_2). After release 1.2, a new core_clk register takes a free
  spare SDFHx1 in its chain: a sticky STATUS bit
  (`eco/trial_register.patch`) passed `frozen`, `equiv`, `rtl`, `slack`,
  `routing`, `clocks`, `bench` and the scan shift through every chain, and
  the revision came out byte-equal with the same scripts (run spareflop);
  every check of that trial's configuration but `record` then passed in
  one run (`runs/eco_metal.rst` section 9.8)
* the held-net route, with held wires drawn exactly as routed and rule
  obstructions around held clock wires: a 34-cell trial on release 1.1's
  routed database passed `frozen` and `routing` with 0 misses, where it
  had left 9 corner-spacing misses, and `make check-ndr-spacing` measures
  new wires against the clock rule's spacing (`runs/eco_held.rst`
  section 8); in a metal-only trial the obstructions kept a rerouted net
  from an 18 nm gap to a ruled clock wire (section 9)
* bench cases for score back-pressure at the densest region records,
  framing faults in unread rec lines of stripes that later stripes follow,
  and two geometries with 10 and 14 unread rec lines in 8 and 6 stripes, in
  the revision's bench; none fails on release 1.1's RTL
  (`runs/bench_1_2.rst`)
* the tree stage's hold-buffer count: release 1.1's tree holds 998 hold
  buffers against 1,023 in release 1.0; the logs' 788 and 237 are the
  resizer's count, which it clears at every backed-out insertion
  (`runs/hold_tree.rst`)
* timing models fitted separately for setup and hold from the block's own
  timing, for two drivers, with `make handoff-compare` judging every port
  and sign against -10 to +1 ps, and `make handoff-fault` showing it fail on
  planted faults (`runs/handoff.rst` section 9)
* release 1.1: `make signoff` from a clean checkout of commit e13cfb1,
  then `signoff run --release`, both SIGNOFF PASS; hand-off views, model
  comparison, cell-list report and integration notes from its database
  (`runs/release_1_1.rst`, `doc/integration.rst`)
* release 1.2: `make signoff` from a clean checkout of commit 7fed996, with
  SIGNOFF PASS for the release's and the revision's configurations and
  every own check passing, then `signoff run --release` of the revision,
  SIGNOFF PASS; hand-off views and model comparison from the revision's
  database (`runs/release_1_2.rst`)

* release 1.3 layout and sign-off: run lastbeat from synthesis in an
  empty build folder, with the score FIFO's storage clocked one buffer late
  (runs flush and storelate, `runs/storelate.rst`) and the ECO stage's late
  clock for the last setup misses, then `make signoff` in a clone of commit
  4a8916a on that build folder, SIGNOFF PASS (`runs/lastbeat.rst`); the
  same layout rebuilt from synthesis and signed off with the bench of
  commit 9bb4edd, SIGNOFF PASS (run faults, `runs/bench_faults.rst`)
* bench tests of the repairs (tb/README.rst section 4): seven cases fail on
  the RTL before the first repair (commit a55f481), and lastbeat_tlast and
  lastbeat_tuser fail on the RTL before the last-beat repair (commit
  f2ef44c), and all pass on the release's RTL, with coverage, mutants and
  gate-level simulation in its sign-off
* width audit of every sum and product of rtl/ against the specification's
  ranges, with probe cases at the bounds (`runs/widths.rst`)
* bench tests for two one-line faults of pqe_seq that passed every test at
  commit 828703f: a frame started by a rec beat without TUSER while armed
  (apb run, beats without TUSER on each stream of an armed block) and no
  skip of the first half-beat at alignments 2 and 3 (ratios run, case
  tap3). Each fails on its fault and passes on the committed RTL, and
  both ran in the sign-off of run faults, gate-level simulation included
  (`runs/bench_faults.rst`)

Open in the release's own sign-off: no check. `signoff/pending` is empty.

Open beyond it:

* onebeat passes on the RTL before the first repair as well, and fails on
  scratch copies that purge both buffers at every abort or never keep the
  next frame's beat. discard_rate hits its condition in only 2 to 4% of its
  160 trials, and its hit cannot be seen at the ports. lastbeat_src cannot
  fail, since a source line is two beats at least and the source buffer
  never takes a beat past its frame's last one. The lastbeat rec cases run
  the rec stream at full rate, so the buffer always holds two entries when
  the faulty beat leaves, and the case of one entry, with the next frame's
  TUSER beat taken in the abort cycle, is not reached.
* Release 1.3 has no hand-off views yet (`make handoff`, `make
  handoff-compare`), no `signoff run --release` and no tag. The views in
  use are release 1.2's, which do not describe this layout.
* The metal-only procedure of release 1.2 refuses a change that needs a
  new register. The commits after 7fed996 map a new core_clk register onto
  a spare SDFHx1 (run spareflop, `runs/eco_metal.rst` section 9). Its trial
  passed 28 checks in one sign-off run and the scan shift, but `record`
  has no rows for a trial, so the run ended SIGNOFF PARTIAL and the trial
  is not signed off.

The known weaknesses below are not fixed.

The block is flat, so flat timing across a hierarchy does not apply. The SDC
sets no slew limit on clock paths (`set_max_transition -clock_path`), so no
clock-slew script of the project's applies.

## Known weaknesses

These were found by tests, by the run records or by reasoning, and are not
fixed yet.

* The pyramid, Haar and block-sum units accept LANES = 2 only.
* A reconstructed frame taller than the upscaler needs lowers the throughput,
  because its last rows are taken and discarded at the end of every stripe.
  With both streams always valid, case surplus8 (source 4096 x 8, rec 2048
  x 16, STEP_H and STEP_V 32768, 8 stripes with 10 rec lines past the last
  read row in each) ran at 776 pixels per 1000 cycles per lane, and case
  surplus6 (3072 x 24, 1024 x 22, STEP_H 21845, STEP_V 16384, 6 stripes with
  14 such lines) at 922 (run surplus_rate, `runs/surplus_rate.rst`).
* When the reconstructed beat is the last one that a region needs, the front
  end takes 14 to 15 cycles against its budget of 12. The total stays within
  60 in every bench run.
* The bench is at its limit of 12 runs, so the repairs' tests are folded
  into the malformed, apb and geometry runs, and the tests of
  `runs/bench_faults.rst` into the apb and ratios runs; apb is the longest
  run.
* The reset_min runs hold each reset, and both together, for 25 ns, which
  is below the core reset's minimum of 30 ns (specification 10.2), not at
  it, and the review table's entry R5 still gives 25 ns as the length of
  each reset.
* The four-state check misses a lost reset whose next state Icarus resolves
  from other reset state (`runs/function.rst`).
* The core-side two-cycle wait of the register handshake never acts on a
  cleared toggle, so no test fails without it (specification section 10.2).
* The mutant survivor of the stripe-count reload has no port effect, proved by
  `make formal` under one assumption about the frame record
  (`runs/function.rst`).
* The block bench passes with score FIFO indices that wrap to 1 instead of
  0, since no bench run queues more than 12 of the 15 stored records (the
  drip cases of `runs/bench_1_2.rst`). The unit test (`make
  unit`) fills the FIFO to all 16 entries and fails on that fault, but at
  the block's ports it has no effect at LANES = 2 (`runs/function.rst`).
* The score FIFO's space flag (`out_space_ok`) is registered from counts
  that miss the markers of the two cycles before it, so markers on
  consecutive cycles can reach 12 outstanding records before it falls, and
  the six-record reserve then leaves room for 4 more, not the 5 that the
  reserve's comment counts at LANES = 4. A scratch unit bench that sent 5
  after the flag fell put 17 records into the 16 entries. At LANES = 2 the
  revision's drip cases hold the FIFO at its space limit whenever a region
  closes: at most 2 markers arrived after the flag fell and at most 12
  entries were held, and scratch copies showed that a reserve of 3 suffices
  there (`runs/bench_1_2.rst`). LANES = 4 does not elaborate.
* When a reset synchroniser starts at 0, the first one or two clock edges
  can still reach the SRAMs before the reset acts. Every random-start run
  passes. The wrapper's reset assertion watches the gated enables, so it
  only guards against later edits.
* The 8x4 partial-product function of the vertical and horizontal filters is
  written twice.
* Synthesis keeps equal registers of different units as separate flops
  (114 more flops than a merging synthesis), so that the sign-off's `rtl`
  check can pair each with its RTL register (`runs/rtl_names.rst`).
* The clock tree spreads register arrivals over about 70 ps. The SRAM
  branch's own two stages take about 115 ps, so its tap ends near the clock
  port, and the walk that places it works on the tree stage's placement
  estimates. Routed and extracted, the latest SRAM clock (late) led the
  mean register arrival by 51.6 ps in release 1.0 (SS), against about 30 ps
  on the estimates.
* The route stage does not fail on router violations; a miss is found by the
  sign-off's `routing` check.
* Setup at SS has 3.7 ps of margin and hold at FF 3.9 ps at sign-off
  (run lastbeat). The evaluator's result registers steer the pool's
  accumulators, and the region score's 40-bit sum runs from the pool's
  weight products into the score FIFO at the score port, both SLVT from end
  to end. The ECO stage closed the last misses with late clocks on five
  capture registers. A register on the region record in the pool would
  take the sum out of the FIFO's path, at one cycle of latency. Release 1.3
  as first laid out (run storelate) had +0.24 and +0.54 ps, releases 1.1
  and 1.2 +5.7 and +6.4 ps, release 1.0 +8.6 and +6.8 ps.
* The held-net route keeps new wires at the rule spacing of held clock
  wires by routing obstructions. In a metal-only trial whose old data net
  ran 18 nm from a ruled M3 clock wire without them (36 nm needed), the
  router took it away, and pins under ruled M2 wires kept their access
  (`runs/eco_held.rst` section 9). No signal pin of release 1.1 lies
  wholly inside an obstruction (at most 25% of a pin's box), and the four
  that overlap one kept their access. A database with a rerouted clock tree is not
  covered by that count. An ECO that changes many
  nets (149 in one trial) may not converge with every other wire held and
  then falls back to the full reroute (28 minutes at 33 GB in release
  1.0), unless `eco_route_fallback` is none.
* OpenROAD's hold repair clears its own count of inserted buffers whenever
  it backs out an insertion, so the stage logs under-report them (788 in
  release 1.1 and 237 in release 1.0, against 998 and 1,023 hold buffers in
  their tree databases). The same reset can end the repair early with no
  more than a warning (`RSZ-0064`), which the stages do not act on
  (`runs/hold_tree.rst`).
* The scan shift simulation takes about 30 minutes in Icarus. Capture is not
  simulated, and has no timing mode of its own.
* The timing models take the more pessimistic of a BUFx2 and a BUFx12f
  driver for each arc, so they are up to 4.9 ps (BUFx2) and 8.2 ps
  (BUFx12f) pessimistic at SS; drivers in between and loads other than the
  SDC's were not compared. They carry the block's derates, so the chip must
  not derate the `hawkbit_pqe` cell again. The abstract gives the L by
  obstructions (the kit's technology LEF has no overlap layer), has no
  antenna data, and obstructs M9 and Pad over the whole L, strap ends
  included (`runs/handoff.rst`, `doc/integration.rst`).
* The metal-only ECO procedure ranks its rectification points with
  estimated gate and wire delays, and a cover that a failed proof replaces
  is not ranked again. Its repair after routing has closed one routed miss:
  with the repair before routing held to a 0 ps margin, the FLOOR reset
  trial missed by 5.7 ps on the ECO's own extraction, and one round with a
  relief buffer brought it to +24.7 ps, with sign-off `slack` passing
  (`runs/eco_metal.rst` section 10). Each such round costs a held-net route,
  an extraction and two timing sessions (about 14 minutes), and its buffer
  is still chosen on estimates, so a round that the extraction finds worse
  is only taken back. A new register on core_clk takes a spare SDFHx1,
  while one of another clock, behind a clock gate or with an asynchronous
  set or reset is refused. In the one trial its D cone took NOR2 gates of
  four clusters, since a cluster holds two (`runs/eco_metal.rst` section
  9). The bench and gate
  simulation of a patch run in its sign-off configuration, not in `make
  eco-metal` (`runs/eco_metal.rst` section 8). Its logic difference proves
  the unchanged points in at most 40 rounds, each of which adds about one
  changed point from a counterexample, so a change that random patterns
  seldom reach and that spreads over many registers stops it: the
  last-beat repair on run storelate's database (both input buffers' data
  and count registers) stopped after 40 rounds with 60 points found
  (`runs/lastbeat.rst` section 3).
* The evaluator's `tag[12][0]` is not clocked early with `tag[12][7:3]`,
  and in run lastbeat it launched the last setup misses into the pool's
  totals, 51 ps after their capture clock. The ECO stage clocks the
  captures late instead. That stage judges a late register by its slacks
  on the routed database and has been used on one database only.

## Tools

The project needs the machine's EDA tools: Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout and its Python module,
Python 3, and the installed `signoff` command, which is the sign-off of this
project. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`, and the flow's `def2stream.py` and
`generate_klayout_tech.py` stream the GDS.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage` beside the other steps, the four-state check, the stripe-count proof, the score FIFO unit test, the flow through global placement with its checks, and `signoff run --early` |
| `make signoff` | everything from the cell list to GDS, the ECO stage included, then `signoff run` (every check, both modes, every corner) beside the own checks (cell list on the routed netlist, scan shift, four-state reset check, stripe-count proof, score FIFO unit test, floorplan check, clock-rule spacing); fails unless all pass |
| `make gds` | synthesis, scan, floorplan, power grid, placement with the spare cells, clock tree, routing, ECO, fill and GDS |
| `make handoff` | GDS, netlist, SPEF, SDC per mode and corner, abstract LEF and Liberty models at SS and FF, in `build/flow/handoff` |
| `make handoff-compare` | the Liberty models against the block's own timing at every port, arc and sign, at SS and FF with a BUFx2 and a BUFx12f driver; fails outside -10 to +1 ps |
| `make handoff-fault` | the comparison on copies of the models with planted faults, each of which must fail |
| `make eco-metal ECO_PATCH=eco/NAME.patch` | metal-only ECO of a patch on the spare cells of the released database, in `build/eco/NAME` (`eco/README.rst`) |
| `make cell-report RUN_NAME=...` | instances by cell of the routed netlist |
| `make picture PICTURE_RUN=... [PICTURE_MODE=spares]` | the unit picture of the final database, or with the spare clusters marked |
| `make reports` | timing reports of the placed, globally routed and final databases |
| `make check-floorplan ODB=...` | the floorplan and scan targets on a database |
| `make check-ndr-spacing [ODB=... NETS=...]` | the ECO's new wires against the rule spacing of held clock wires, on the final database and the stage's `build/flow/eco/nets.txt` by default |
| `make scan-shift` | shift through every chain of the routed netlist in Icarus |
| `make formal` | proof that the stripe count is reloaded wherever it is used (SymbiYosys) |
| `make unit` | score FIFO unit test in Verilator, on the unit and on a copy whose indices wrap to 1, which must fail |
| `python3 model/test_model.py` | self-tests of the reference model |
| `scripts/xcheck/run.sh` | four-state reset simulation |

`build/` holds every result and is rebuilt from the committed files. CI
(`bash .ci/run`, empty HOME) passed from a clean clone of commit 9bb4edd
(`ci: 9 passed, 0 failed`), run beside a flow run with 4 sign-off and 3
function jobs, so its time does not stand for CI's length. The landing CI
of commit 828703f took 1,768 s, 9 minutes over the 20-minute aim; the
cause was not traced. Run lastbeat took from synthesis to GDS about 3 hours
(`runs/lastbeat.rst`), of which detailed routing 63 minutes at 29.8 GB.
Detailed routing needs about 30 GB of
memory, so nothing else large should run beside it. An ECO stage that has
something to repair reroutes only the changed nets (minutes and a few GB),
unless that fails and it falls back to the full reroute (about 30 minutes
at 33 GB).
