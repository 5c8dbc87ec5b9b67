.. ===========================================================================
.. scan_shift.rst : scan shift simulation of the gate netlist
.. ===========================================================================

=====================================
Run Record: Scan Shift Simulation
=====================================

1. Result
=========

``make scan-shift`` simulates a gate netlist of hawkbit_pqe in shift mode
with ``scripts/scan_shift/scan_shift.tcl`` and the testbench beside it. The
netlist defaults to ``build/flow/final/hawkbit_pqe.v`` and is set with
``SCAN_NETLIST``. No routed netlist exists yet, so the check was run on the
two netlists below, copied into the build folder so that they stay fixed
while the flow runs on.

================  ==============================================  ================================
Netlist           Source                                          MD5
================  ==============================================  ================================
placed            ``build/flow/place.v``                          23cbf3310eca5f0ad36df0a680426725
after clock tree  ``write_verilog`` of ``build/flow/cts.odb``,    72db960c6a2e8e2daa24a5f50a63fa9b
                  with 515 clock buffers, 550 clock loads and
                  1,008 hold buffers
================  ==============================================  ================================

Both passed. The chains found in the placed netlist are listed below.

=====  ========  ======  =========  ======
Chain  Clock     Flops   Inversion  Result
=====  ========  ======  =========  ======
0      core_clk  1,623   inverting  PASS
1      core_clk  1,624   none       PASS
2      core_clk  1,623   inverting  PASS
3      core_clk  1,624   none       PASS
4      core_clk  1,623   inverting  PASS
5      core_clk  1,624   none       PASS
6      core_clk  1,624   none       PASS
7      apb_clk   92      none       PASS
total            11,457
=====  ========  ======  =========  ======

The netlist after clock tree synthesis gave the same lengths and inversions.
The lengths add up to the 11,457 SDFH instances of each netlist. Each run
takes one thread, and its times are listed below. The shift takes 17,955
cycles of the longest chain, at 9 to 13 cycles a second.

=================================================  =========  =========  ======
Run                                                Build (s)  Shift (s)  Total
=================================================  =========  =========  ======
placed, ``make scan-shift``                        11         1,364      23 min
placed, 13 of the 15 cores busy                    13         1,725      29 min
after clock tree, 13 of the 15 cores busy          15         1,914      32 min
=================================================  =========  =========  ======

The report of ``make scan-shift`` on the placed netlist ends as follows.

.. code-block:: text

   6      core_clk     1624  none       PASS
   7      apb_clk        92  none       PASS
   scan_shift: 12 SRAM collision reports during shift, not counted as faults
   scan_shift: build 11 s, shift 1364 s, total 1378 s
   scan_shift: PASS, 8 chains hold all 11457 scan flops

2. Method
=========

The testbench holds the pins below for the whole run. In test mode
``pqe_reset_sync`` passes each reset pin straight to its domain, and every
reset acts on the D side of its flops, which ``scan_en`` deselects. The reset
pins therefore take no part in shift and are held deasserted.

===================  ===========================================
Pin                  Value
===================  ===========================================
core_clk             10 ns period
apb_clk              10 ns period, rising 2 ns after core_clk
scan_en, test_mode   1
core_rst_n           1
apb_rst_n            1
scan_in[k]           driven at the falling edge of the chain's clock
scan_out[k]          strobed 1 ns before the rising edge
other inputs         0
===================  ===========================================

Every chain is shifted by its own process in the three steps below, where
``N`` is the SDFH count of the netlist and ``L`` the chain's length. Because
the strobe comes after the new input bit is driven, a chain without a flop
shows a length of 0 and fails.

========  ==========================================  =============
Step      Action                                      Cycles
========  ==========================================  =============
flush     shift zeros, longer than any chain can be   N + 1
marker    shift a single one and count the cycles     L + 1
          until it appears at ``scan_out``
pattern   shift 2L pseudo-random bits and L zeros,    3L
          compare every bit that leaves the chain
========  ==========================================  =============

The level of ``scan_out`` after the flush gives the chain's inversion, which
is then held for the marker and the pattern. A chain fails when its marker
does not appear within N + 1 cycles, when any bit differs, or when
``scan_out`` is X or Z at any strobe after the flush. The run fails when the
lengths do not add up to the SDFH count, when the netlist holds a flop without
scan, on a missing file, model or tool, on any line of the simulation output
that is not understood, and after ``SCAN_SHIFT_TIMEOUT`` seconds (3,600 by
default).

The kit has simulation models of its RVT cells only
(``platforms/asap7/verilog/stdcell``), which are read in place. Each LVT and
SLVT cell of the netlist is simulated by a wrapper of its RVT twin, written at
run time into the work folder (126 cell types for the placed netlist). The
script first compares the pins, directions and functions of the two in the
typical Liberty files and fails on any difference. The SRAM macros use the
project's own model (``macros/fakeregfile_128x64.sv``). Random data in the
address and enable flops makes that model report read and write collisions,
which have no bearing on shift and are counted but not failed.

3. Failing inputs
=================

The script was also run on copies of the placed netlist spoiled in the build
folder, one fault each, and without its simulator, its kit or enough time. It
failed every time, as listed below.

==========================================  ====================================================
Input                                       Verdict
==========================================  ====================================================
chain 3, SI of flop 813 tied to 0           FAIL, chain 3 marker lost; chains hold 9833 flops,
                                            the netlist 11457
chain 1, SI of flop 812 left open           FAIL, chain 1 marker lost, 2 samples X or Z; chains
                                            hold 9833 flops, the netlist 11457
chain 5, flop 812 bypassed                  FAIL, chains hold 11456 flops, the netlist 11457
no routed netlist (``make scan-shift``)     FAIL, cannot read .../flow/final/hawkbit_pqe.v
Icarus not on the path                      FAIL, iverilog is not installed
Icarus 12 first on the path                 FAIL, iverilog is Icarus Verilog version 12.0
                                            (stable) (), Icarus 13 or later is needed
kit folder missing                          FAIL, no kit folder /tmp/platforms/asap7
time limit of 60 s                          FAIL, simulation timed out after 60 s
==========================================  ====================================================

A bypassed flop leaves a chain that shifts correctly, one flop short (chain 5
reported 1,623 flops with its inversion turned). Only the count of SDFH
instances catches it, and the verdict then names no chain. Icarus 12, which is
also installed on the machine, stops on an internal assertion in this
netlist, so the script asks for version 13.

4. Simulator
============

Verilator 5.046 was tried first on an earlier placement of the same netlist.
It built in 7.5 minutes and shifted in 15 s, but found chains of 781 to 831
flops and a chain 7 of 51, 5,691 flops in all. With Verilator's translation
of the kit's sequential UDP tables, a flop can take the value that its
predecessor took at the same clock edge, so about every second flop drops out
of its chain. Icarus 13 keeps the event order of the UDPs and four-state
values, so the check runs in Icarus, and an open scan input shows as X.

5. Not checked
==============

The simulation has no delays. A clock tree whose branches differ in depth
could let a flop take its neighbour's new value, which shows as a short chain
and fails the run. It did not happen in the netlist after clock tree
synthesis. Capture is not simulated, and the reset pins were only held
deasserted.

6. Routed Netlist
=================

In run release, ``make signoff`` ran the check on the routed netlist
``build/flow/final/hawkbit_pqe.v``, with bus ports. Every chain passed with
the lengths and inversions of the placed netlist (1,623 or 1,624 flops on
chains 0 to 6, 92 on chain 7), and the verdict was ``scan_shift: PASS, 8
chains hold all 11457 scan flops``. The run took 1,352 s (build 19 s, shift
1,328 s), beside the sign-off command.
