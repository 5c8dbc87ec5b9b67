.. ===========================================================================
.. placement.rst : first placement of the full RTL
.. ===========================================================================

==================================
Run Record: First Placement
==================================

1. Result
=========

``make place reports`` took the full RTL at LANES = 2 from synthesis to a
legal, timing-repaired placement in 18 minutes on 8 threads (global placement
10 minutes). Timing is read in the func mode at SS with scan flops, clock
gates, the 5% derates and the clock uncertainties, with ideal clocks and
placement parasitics. The figures are listed below.

================================  ===========================
Item                              Value
================================  ===========================
Logic cells, placed               98,381
Flops (all SDFH)                  11,457, in 8 chains
Utilisation, starting / now       50.2% / 54.3%
SLVT share                        5.0%
WNS, func                         -22.8 ps (goal -47 ps)
TNS, func                         -5.0 ns, 527 endpoints
Floorplan and scan check          PASS
CI checks (flow, func, shift)     PASS
================================  ===========================

The violations by unit and the worst start and end buses follow, from
``build/flow/reports/place_func.rpt``.

.. code-block:: text

   unit                         endpoints   worst (ps)   total (ps)
   g_eval[0]                          62        -22.7       -587.1
   top level                          70        -22.8       -711.1
   u_bsum                             40        -21.4       -431.5
   u_pool                            198        -21.1      -2194.3
   u_seq                              11        -19.6       -147.9
   u_uph                             128        -13.3       -873.5

   -22.8 ps    10 endpoints  u_uph.pair_q[*][*] -> pix_up[*]
   -22.7 ps     5 endpoints  g_eval[*].u_eval.u_log.rise_s1[*] -> g_eval[*].u_eval.out_log[*]
   -22.3 ps    16 endpoints  u_haar.h3_region[*] -> region_ds[*]
   -22.0 ps     3 endpoints  g_eval[*].u_eval.numerator_s7[*] -> g_eval[*].u_eval.product_high_s8[*]
   -21.4 ps    26 endpoints  line_wr_addr[*] -> rec_head_data[*]
   -21.3 ps   185 endpoints  g_eval[*].u_eval.out_valid -> u_pool.total[*][*]

The worst paths are 22 to 32 cells deep. Most run through a carry chain of
MAJ cells (``u_uph.pair_q`` to ``pix_up``, ``u_haar``, the accumulators of
``u_pool``), and ``g_eval[*].u_eval.out_valid`` reaches 185 accumulator bits
of ``u_pool`` through a tree of OR3 cells and buffers.

2. Decisions
============

Four changes of the flow came out of the placements of this RTL and of its
earlier states, and of a trial netlist on which the scripts were brought up
before the RTL was complete.

**Routability mode off.** With ``-routability_driven`` global placement took
17 minutes, three quarters of its iterations in the routability mode, and
ended above its congestion target (``Routability finished. Reverting to
minimal observed routing congestion, could not reach target``, 16.9% of the
tiles over). Global routing of the same placement found no overflow, with 22%
of the M2 to M7 resources used (M2 45%, M3 40%). Placement is now
timing-driven only, which took 10 minutes.

**HB delay cells kept for hold.** On the trial netlist, timing repair strung
up to 28 HB1xp67 cells of 25 ps each in a row (``rebuffer*``) on setup paths. The HB cells now
stand in the flow's own dont-use list, to be freed for hold fixing.

**Supplies after repair.** On the trial netlist, the buffers of repair were
left off VDD and VSS (45,252 supply pins), which the floorplan check caught. Both placement stages
end with ``global_connect``.

**Legal global placement.** The check of the global placement failed on 180
cells inside macro halos and on cells off their rails (``PSM-0039
Unconnected instance``), because the database was not legal. The global
placement stage now ends with ``detailed_placement``, so the CI checks read a
legal database.

3. Not run
==========

No clock tree, global or detailed routing belongs to this stage. Hold has
not been timed, and the congestion figure above comes from a global route
run by hand on an earlier placement. The SRAM timing rests on its typical
view with a 10% derate and is an estimate.
