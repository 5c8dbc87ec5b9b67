# Hawkbit-PQE

Hawkbit-PQE is the perceptual quality estimator of an adaptive-streaming
transcoder. It compares the reconstructed luma of one rendition with the source
luma and returns a multi-scale SSIM score and a Haar detail-loss ratio for every
64x64 region and for every frame, at two source pixels a cycle. It is one flat
ASAP7 block (`hawkbit_pqe`) at 1.06 GHz, built on a yield-approved cell list,
with twelve `fakeregfile_128x64` SRAM macros.

![Placed layout](runs/pictures/place_lanes2.png)

The picture shows the placed database of run place_first (table below): the L outline
with its north-east notch closed, the twelve macros in three facing pairs
against the north edge of the west arm, and the power grid.

**Status: not signed off.** The block has been taken through placement. Clock
tree, routing, GDS and the full `signoff run` have not been run yet, so most
sign-off checks are open (listed in `signoff/pending`).

## Targets and results

Figures come from the commit named in the last column and from the runs in
`runs/runs.csv`. "Open" means not measured yet.

| Target | Requirement | Result | Source |
|---|---|---|---|
| Function against the reference model | every record bit-exact | 12 of 12 bench runs pass | `signoff --only bench`, commit 7628f31 |
| Throughput per lane | >= 950 px per 1000 cycles | 998 (1997 at LANES=2) | bench run `workload`, commit 7628f31 |
| Score latency | <= 60 core cycles | 49 worst over all runs | bench runs, commit 7628f31 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `signoff --only mutants`, commit 7628f31 |
| Setup at placement, SS, func | WNS >= -47 ps (ideal clocks) | -22.8 ps, TNS -5.0 ns | run place_first, commit 81e5b95 |
| Cells outside the approved list | 0 | 0 (placed netlist) | run place_first |
| SLVT share | <= 32% | 5.0% (placed netlist) | run place_first |
| Starting utilisation | 52% of the area left by macros and halos | 50.2% (the check allows 3 points) | run place_first, `make check-floorplan` |
| Placed cells | about 50,000 | about 98,000 at LANES=2 | run place_first, see below |
| Setup and hold in both modes, routed | closed | open | not run |
| Static IR drop | <= 3% per rail | open | not run |
| DRC, LVS, antennas | clean | open | not run |

The cell count is about twice the requirements' estimate. LANES is the only
sizing parameter, and only LANES = 2 meets the stated two pixels a cycle; the
units of the pyramid, Haar and block-sum paths are written for LANES = 2 only,
so LANES = 1 and 4 do not elaborate (`runs/synthesis.rst`).

## What is closed and what is open

Closed at this commit:

* specification, interface and review table (`doc/`)
* bit-exact reference model and its vectors (`model/`, `tests/cases/`)
* full RTL at LANES = 2, testbench of twelve runs, mutants
* four-state reset simulation in Icarus (`scripts/xcheck/run.sh`)
* approved cell list and its netlist audit (`scripts/cell_list.tcl`)
* flow through placement with scan chains stitched, and the floorplan check

Open, each with its row in `signoff/pending`:

* clock tree, routing, GDS and the hand-off views
* the full `signoff run` (timing with parasitics, power, IR drop, DRC, LVS)
* coverage (joins CI at RTL freeze), gate-level simulation and equivalence
* scan shift simulation through every chain

The block is flat, so flat timing across a hierarchy does not apply.

## Known weaknesses

These were found by tests, by the run records or by reasoning, and are not
fixed yet.

* The pyramid, Haar and block-sum units accept LANES = 2 only.
* A rendition so narrow that a stripe would have no reconstructed columns is
  not refused at ARM, and the block does not handle it.
* A reconstructed frame taller than the upscaler needs lowers the throughput
  (848 pixels per 1000 cycles per lane in a unit test), because its last rows
  are taken and discarded at the end of every stripe.
* When the reconstructed beat is the last one that a region needs, the front
  end takes 14 to 15 cycles against its budget of 12. The total stays within
  60 in every bench run.
* The four-state check misses a lost reset whose next state Icarus resolves
  from other reset state (`runs/function.rst`).
* The core-side two-cycle wait of the register handshake never acts at these
  clock ratios, so no test fails without it.
* The mutant survivor of the stripe-count reload has no port effect, argued in
  `runs/function.rst` and not proved.
* The 8x4 partial-product function of the vertical and horizontal filters is
  written twice.

## Tools

The project needs the machine's EDA tools: Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator 5, Icarus Verilog, KLayout's Python module, Python 3,
and the installed `signoff` command, which is the sign-off of this project.
The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, `signoff run --only lock,design,bench,mutants`, the four-state check, the flow through global placement with its checks, and `signoff run --early` |
| `make synth LANES=2` | synthesis on the approved list |
| `make place` | floorplan, power grid, scan, global and detailed placement |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `python3 model/test_model.py` | self-tests of the reference model |
| `scripts/xcheck/run.sh` | four-state reset simulation |

`build/` holds every result and is rebuilt from the committed files. From a
clean clone, `bash .ci/run` took 21 minutes on 8 threads and ended with
`ci: 7 passed, 0 failed` on commit ba53c64.
