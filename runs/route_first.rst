.. ===========================================================================
.. route_first.rst : first pass through clock tree, routing and sign-off
.. ===========================================================================

===========================================
Run Record: First Routed Pass (route_first)
===========================================

1. Result
=========

Run route_first took the frozen RTL from the placed database through the
clock tree, global and detailed routing, fill, extraction and GDS, and then
through the full ``signoff run`` in both modes and at the SS, TT and FF
corners. The flow scripts were those of commit 9ca9e05 to dc85561, with
synthesis from before commit 9fbe749 (bus ports cut into bits), on 8 threads
(detailed routing on 12). Every stage's log is in ``build/flow/logs``. The
main figures are listed below.

======================================  ====================================
Item                                    Value
======================================  ====================================
Placed cells (fill and taps aside)      101,148
Cell area                               12,059 um2 (47.3% of the core)
Clock tree                              663 tree buffers, 13 on the SRAM branch
Hold buffers                            1,008 after the tree, 117 after
                                        global routing
Global routing                          0 overflow, 23.3% of M2 to M7 used
Detailed routing                        0 violations after 7 iterations,
                                        37 minutes, 28.7 GB peak
Wire length and vias                    467,520 um, 991,386
Setup slack, func SS (sign-off)         +3.6 ps
Hold slack, func FF (sign-off)          +5.8 ps
Clock latency, skew, clock-pin slew     261 ps, 56 ps, 30 ps (SS)
Port register skew                      25 ps from the mean arrival
DRC beyond stock markers, LVS           0, pass
SLVT share, cells outside the list      7.7%, 0 (``cell_list.tcl audit``)
======================================  ====================================

The sign-off slack per mode and corner is given in the following table.

======  ========  ===========  ==========
Mode    Corner    Setup (ps)   Hold (ps)
======  ========  ===========  ==========
func    SS        +3.6         +16.9
func    TT        +139.1       +12.3
func    FF        +183.2       +5.8
shift   SS        +210.8       +16.9
shift   TT        +324.6       +12.3
shift   FF        +361.9       +5.8
======  ========  ===========  ==========

The flow's own reading of the same database with the extracted SPEF gave
the same worst setup slack (``final: extracted parasitics``, WNS 3.6 ps,
hold 5.8 ps), and global routing had been 2 to 6 ps short of it. Setup and
hold, clocks, DRC, LVS, routing, antennas, crossings, structure, macros,
grid, placement, coverage, mutants and the bench passed. What failed is
listed in section 3.

2. Decisions
============

**SRAM clock branch.** The tree builder puts macros on a tree of their own.
Hung instead on the nearest register leaf, all twelve SRAMs landed on two
leaves, since the macro columns hold no flops, and were clocked at 672 ps
against the flops' 263 ps (WNS -162.7 ps before repair). A buffer of each
SRAM's own, on the leaf above the nearest leaf, still sat 60 to 90 um of
wire from its tap (SRAMs at 363 to 427 ps). The flow now builds an SRAM
branch: one driver at the SRAMs' centre, tapped four levels above the
register leaves, and a buffer beside each SRAM's clock pins. The SRAMs are
then clocked at 285 to 292 ps against the flops' 301 to 345 ps, which gives
the read paths some 30 ps and leaves SRAM input hold easy.

============================================  ===========  ==========
Trial on the placed database (before repair)  WNS (ps)     TNS (ns)
============================================  ===========  ==========
SRAMs on one shared leaf                      -162.7       -22.7
SRAMs on own buffers, two levels up            -97.2       -12.2
SRAM branch, four levels up                    -79.1       -20.6
============================================  ===========  ==========

After repair the branch gave WNS -0.2 ps and hold +9.7 ps on the trial.

**Resistance-aware global routing.** The first global route of the tree put
half of the wire on M2 and M3 and read WNS -136.8 ps. With
``-resistance_aware`` the same database read -81.9 ps, and repair then
reached -1.9 ps.

**Scan enable bound.** At global route the worst path was ``scan_en`` to
the SE pins, a chain of 30 slew buffers across the die, bounded in the flow
mode by one core_clk period. The enable changes only with the clocks
stopped, so the flow now bounds it by one shift period. The rerun from
global placement read WNS -29.4 ps and TNS -1.9 ns at placement, against
-22.8 ps and -5.0 ns.

**core_clk pin.** The first global route warned ``GRT-0036 Pin core_clk is
outside die area``: the pin was centred on the south edge. It is now placed
half its length above the edge.

3. Failures and Fixes
=====================

The failures below come from this run's sign-off and flow logs. Each fix
went into the release run (``runs/release.rst``).

**Bus ports.** gatesim, power and ir stopped at ``the final netlist lacks
the RTL's ports src_tdata, rec_tdata, score_tdata, apb_paddr, apb_pwdata and
5 more``. Synthesis ran ``splitnets -ports``, which cut every bus port into
escaped bits. It now keeps bus ports (commit 9fbe749).

**Slew after extraction.** electrical failed with 30 pins over 320 ps at SS
and 45 at FF (worst ``_159592_/A1`` 331 ps, 351 ps at FF), all on sinks of
40- to 60-pin nets of placement's repair. Design repair at global route now
keeps 15% of slew and capacitance margin (commit dc85561).

**Fillers.** The final stage stopped at ``DPL-0050 No fillers found for
LVTN``. Rows take the implant of their cells, so fill cells of all three
flavours are now listed (commit 6e29740).

**SPEF by corner.** ``write_spef -corner`` does not exist. The kit has one
set of extraction rules, so one SPEF is written and read for both corners
(commit df1ccef).

**FF libraries.** The FF corner read both dates of the kit's
SIMPLE_RVT_FF library (``STA-1111 ... timing group combinational not found``)
and kept the later one, while the sign-off reads the earlier one. The flow
now reads the earliest date of each group (commit 9fbe749).

**rtl.** 4,687 of 10,819 registers' next states differ from the RTL, with
1,052 RTL registers and 958 netlist registers left without a partner
(unpacked arrays such as ``u_pool.filled``, mapped to flops without names).
The unmatched registers become free inputs, so the differences follow from
them. ``equiv`` of the final netlist against the synthesized one passes. The
check stays open (``signoff/pending``).

4. Not Run
==========

The scan shift simulation was not run on this database, whose netlist has
the cut ports. The hand-off views were not written from it.
