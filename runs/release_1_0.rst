.. ===========================================================================
.. release_1_0.rst : release 1.0, clean-checkout sign-off of commit 13c2920
.. ===========================================================================

==========================================
Run Record: Release 1.0 (release_1_0)
==========================================

1. Result
=========

Release 1.0 of Hawkbit-PQE is commit **13c2920**. Run release_1_0 is
``make signoff`` in a fresh ``git clone`` of that commit, with an empty
build folder, on 8 threads. Every stage ran from synthesis to GDS, the ECO
stage included, then ``scripts/signoff.sh``. It took 142 min 12 s (real)
and ended:

.. code-block:: text

   own: cells-routed PASS
   own: xcheck PASS
   own: formal PASS
   own: unit PASS
   own: check-floorplan-final PASS
   own: scan-shift PASS
   signoff: SIGNOFF PASS hawkbit_pqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both ``lock`` (the clone lies beside the locked limits) and ``record``
(21 figures within 2% of ``runs/signoff.csv``, which run tap recorded)
passed. The five checks that are not applicable say why:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run

Then, in the same clone and build folder, ``signoff run
signoff/hawkbit_pqe.toml --release -j 8 --out build/signoff/release`` took
20 minutes and ended as below; its ``report.json`` has ``release: true``
and an empty ``not_run`` list.

.. code-block:: text

   SIGNOFF PASS hawkbit_pqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After it, ``make handoff`` and ``make handoff-compare`` built the hand-off
views and the model comparison from the released database (section 4),
and ``make cell-report`` wrote ``runs/cell_list_report.txt`` from its
routed netlist.

2. Figures
==========

The flow repeats exactly at a pinned thread count: the tree stage's log,
the global-route figures, the ECO report and every sign-off figure below
equal those of run tap (``runs/tap.rst``), which ran the same flow and RTL
at commit e369ef9 in a working copy. The unit and routed pictures drawn
from the released final DEF are byte for byte those of run tap
(``runs/pictures/units_tap.png``, ``runs/pictures/route_tap.png``), so no
new pictures were committed.

=======================================  ==================================================
Item                                     Release 1.0 (run release_1_0)
=======================================  ==================================================
Setup, func, SS / TT / FF                +8.6 / +137.0 / +204.7 ps
Setup, shift, SS (output path)           +74.6 ps
Hold, SS / TT / FF (both modes)          +16.5 / +10.8 / +6.8 ps
Worst setup path (func, SS)              ``g_eval[0].u_eval.tag[12][1]`` to
                                         ``u_pool.total[1][113]``
Worst hold path (FF)                     ``u_pool.msssim_step9[10]`` to the scan input of
                                         ``u_pool.msssim_total[9]``
Clock latency, skew, port skew (SS)      278.3 ps, 65.4 ps, 20.6 ps (0 of 1194 port
                                         registers over 47.15 ps)
Clock-pin slew (TT)                      47.6 ps at ``u_upv.wr_data_q[1]`` (limit 60)
Slew, capacitance                        0 pins over at SS, TT and FF in both modes; worst
                                         slew 288.4 ps at SS (limit 320)
Static IR drop, VDD                      1.346% (9.42 mV) at
                                         ``clkbuf_sram_u_upv_u_line_ram_0_u_macro``
                                         (14.094, 127.17) um
Static IR drop, VSS                      1.660% (11.6 mV), same cell, (14.094, 126.9) um
Routing                                  0 violations, 0 opens, 0 shorts, 104,678 nets
DRC, LVS                                 0 markers beyond the kit's stock ones; LVS pass
Placed cells, flops, SLVT                104,346; 11,826; 9.3% (0 outside the list)
Wire length, vias                        515,807 um; 1,036,830
Power (workload, TT)                     145.9 mW, of which the SRAMs 112.1 mW
Bench                                    1997 px per 1000 cycles (998.5 per lane),
                                         latency 45 (workload), 49 worst
Gate-level simulation                    24 of 24, each from three random starts and
                                         from all ones
Scan shift                               8 chains hold all 11,826 scan flops
=======================================  ==================================================

3. Stages
=========

======================  ========  =========================================================
Stage                   Ended     Note
======================  ========  =========================================================
synthesis, floorplan     02:38     start 02:36
global placement        02:48
placement               02:56
clock tree              03:04     SRAM branch on ``delaynet_2_core_clk`` after 3 moves,
                                  latest SRAM clock 269.5 ps against 266.8 ps
global route            03:20
detailed route          03:50     27 min 01 s, 29.8 GB peak
ECO                     04:27     route -17.1 ps setup, -8.4 ps (SS) and -7.0 ps (FF) hold
                                  on ``scan_in[0]`` to chain 0's first register; 19
                                  threshold swaps and 1 HB3xp67, full reroute of 104,678
                                  nets on the stored guides in 28 min 25 s (32.7 GB peak),
                                  0 violations; the swap session found nothing
final, GDS              04:30
sign-off, own checks    04:58     the scan shift simulation took 25 min 48 s beside the
                                  sign-off command
======================  ========  =========================================================

4. Hand-off Views
=================

``make handoff`` took 7 minutes and ``make handoff-compare`` 4 minutes.
The abstract passed ``scripts/check_abstract.tcl``. Every view except the
GDS and the SPEF is byte for byte the one built from run tap's database;
the SPEF differs only in its ``*DATE`` line. The derates moved the model
tables by up to 29.9 ps in the setup view and 179.0 ps in the hold view at
SS (17.5 and 93.3 ps at FF). The arrivals held in the func SDCs are listed
in ``doc/integration.rst`` section 3. The model against the block's own
timing on the port paths (``build/flow/reports/handoff_compare_SS.rpt``):

.. code-block:: text

   group     dir  check    signoff     block     model   largest  missing
   src_t*    in   setup       78.2      78.2      85.5       7.3        0
   src_t*    in   hold        35.3      35.3      30.6      -4.7        0
   src_t*    out  setup      179.7     179.7     175.1      -4.6        0
   src_t*    out  hold       173.3     173.3     180.4       7.1        0
   score_t*  in   setup       14.1      14.1      21.4       7.3        0
   score_t*  out  setup       62.1      62.1      57.7      -4.6        0
   score_t*  out  hold       176.3     176.3     183.3       7.0        0
   apb_p*    in   setup     2216.3    2216.3    2218.0       1.8        0

At FF the largest difference is 6.1 ps (src_t* and rec_t* input setup,
model optimistic) and the smallest model slack is src_t* input hold,
3.8 ps against 9.3 ps in the block.

5. Checks Outside the Run
=========================

- CI: ``HOME=/tmp/cihome bash .ci/run`` in a fresh clone of commit 13c2920,
  beside the first 20 minutes of this run, took 18 min 22 s and ended
  ``ci: 9 passed, 0 failed``.
- On the released final database at SS (func SDC, SPEF, read in OpenROAD
  with the flow's ``mean_clock_arrival``), the SRAM clock pins arrive at
  222.5 to 226.7 ps late and 193.6 to 197.3 ps early (208.0 to 212.0 ps
  midway), against a mean register arrival of 278.3 ps. On the measure of
  the tree stage's walk (latest late SRAM arrival against the mean) the
  SRAMs lead by 51.6 ps; on the stage's placement estimates they led by
  27.3 ps, 2.7 ps short of the 30 ps aimed for. Routed, the branch comes out
  earlier than its estimate.

6. Not Checked
==============

- The sign-off's own notes stand: the equivalence and register-pairing
  checks compare only with ``scan_en`` and ``test_mode`` at 0, and 22 of
  37,573 compare points rest on 20,000 random cycles rather than a proof;
  paths and power that touch an SRAM rest on its typical-only view; glitch
  power is left out; one set of RC rules serves both corners; the kit has
  no LVS deck, so the GDS was traced to the cells' pins without device
  extraction.
- No fault of the project's own is listed in the configuration, so
  ``faults`` was not applicable in either run.
- The weaknesses that the README lists were not changed by this run.
