.. ===========================================================================
.. flow_checks.rst : floorplan, scan and constraint checks on bad inputs
.. ===========================================================================

=========================================
Run Record: Floorplan and Flow Checks
=========================================

1. Floorplan and scan check
===========================

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on a database
(``ODB``, the placed one by default). It passed on a placement of an earlier
state of the RTL (11,444 flops), whose report is reproduced below in part.

.. code-block:: text

   PASS macro_channels             narrowest pin channel 14.05 um
   PASS keepouts                   halo 2.0 um, uncovered {}, cells inside 0, rows inside 0
   PASS utilisation                50.2% of 22359 um2 free (target 52%, tolerance 3 points), starting cells 11228 um2
   INFO utilisation_now            54.7% with the 12230 um2 of cells now placed
   PASS supplies                   VDD and VSS pins on M9, every supply pin connected, macros reached, grids in one piece
   PASS scan_chains                8 chains of {1621 1622 1622 1621 1622 1622 1622 92} flops

A copy of that database was then spoiled in three places: the macro
``u_pyr.u_line_ram_0.u_macro`` was turned to MX, the pin ``core_rst_n`` was
moved to the north edge, and the halo blockage of that macro was deleted. The
check failed on every one of them:

.. code-block:: text

   FAIL macro_orientation          u_pyr.u_line_ram_0.u_macro MX
   FAIL macro_overlap              u_pyr.u_line_ram_0.u_macro/u_pyr.u_line_ram_1.u_macro
   FAIL macro_channels             u_pyr.u_line_ram_0.u_macro 0.01 um
   FAIL keepouts                   halo 2.0 um, uncovered {u_pyr.u_line_ram_0.u_macro}, cells inside 0, rows inside 0
   FAIL pin_sides                  core_rst_n other
   check_floorplan: FAIL, 5 items

Two faults of the flow itself were found by the check while the scripts were
brought up on a trial netlist, before the RTL was complete. The buffers added
by placement repair were left off the supply nets (45,252 supply pins off
their net), so ``global_connect`` now ends both placement stages. The chain
trace stopped at the output buffers that ``buffer_ports`` puts on
``scan_out``, so links are now followed through buffers and inverters.

2. Constraint check
===================

``flow/ci_check.tcl`` fails on any warning while the SDC is read, and in the
flow mode on any endpoint or input that no constraint times. On the scan
database, before the chains are stitched, every SI pin was reported:

.. code-block:: text

   ci_check: FAIL unconstrained pin: _177492_/SI
   ci_check: FAIL unconstrained pin: _177493_/SI
   ci_check: FAIL, 11444 items in flow mode

With ``req_strb*`` misspelt in a copy of the SDC, the func mode failed on the
name that matches nothing, and the SDC as committed passed:

.. code-block:: text

   ci_check: FAIL sdc: [WARNING STA-0349] instance 'req_strobe*' not found.
   ci_check: FAIL, 1 items in func mode
   ci_check: PASS in func mode

The outcomes are summarised below.

==============================  ==================  ======
Input                           Check               Result
==============================  ==================  ======
placed database                 check_floorplan     PASS
placed database, three faults   check_floorplan     FAIL
scan database, unstitched       ci_check flow       FAIL
placed database                 ci_check func       PASS
misspelt SDC                    ci_check func       FAIL
==============================  ==================  ======

3. Not checked
==============

The supply item relies on ``check_power_grid`` for the pieces of each grid.
It was not shown failing on a grid cut in two, only on cells off their nets.
