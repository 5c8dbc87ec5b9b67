.. ===========================================================================
.. cell_list.rst : approved cell list and its netlist audit
.. ===========================================================================

=====================================
Run Record: Approved Cell List
=====================================

1. Build
========

``make cells`` runs ``scripts/cell_list.tcl build`` on the installed ASAP7
views: the AO, INVBUF, OA, SIMPLE and SEQ Liberty of LVT, RVT and SLVT, the
three cell LEFs and the kit's CDL netlists. The series stack of each cell is
the longest chain of like transistors from a rail through diffusion-only
nodes, taken from the CDL. The script examined 636 cells and kept 462.

The removals by rule are listed below. A cell that breaks two rules counts
under the first one checked (stack before drive).

==========================  =======  =============================================
Rule                        Removed  Cells
==========================  =======  =============================================
SLVT flop                   17       DFF*, SDF* of the SLVT flavour
SLVT latch                  6        DHL*, DLL* of the SLVT flavour
SLVT clock gate             10       ICG* of the SLVT flavour
Four or more in series      45       AND4, AND5, OR4, OR5, NAND4, NAND5, NOR4,
                                     NOR5 and HB4xp67, each flavour
Drive below x0.5            93       every xp33, xp25 and xp2 cell
No transistor netlist       3        TAPCELL_WITH_FILLER, each flavour
==========================  =======  =============================================

No AOI or OAI cell of the kit has a four-high stack (AOI333 and OAI333 reach
three). HB4xp67 is a delay cell whose four stacked inverters show up as a
four-high stack, so it is removed by the rule as written. The fillers have no
subcircuit in the CDL and are kept as spacers without devices.

2. Audit
========

``scripts/cell_list.tcl audit`` counts the instances of a netlist by cell and
fails on any cell outside the list or on an SLVT share above 32% of the logic
cells (taps, fillers and decaps aside). It was run on the placed netlist of an
earlier state of the RTL (11,444 flops) and on a copy in which one line of
``sed`` changed two instances:

.. code-block:: text

   sed -e '0,/ INVxp67_ASAP7_75t_R /s// INVxp33_ASAP7_75t_R /' \
       -e '0,/ SDFHx1_ASAP7_75t_L /s// SDFHx1_ASAP7_75t_SL /' place.v > place_forbidden.v

The script's own lines for the two netlists follow.

.. code-block:: text

   cell_list: 104646 logic cells, 11444 flops, SLVT 4.7%, 0 cells outside the list
   cell_list: 104644 logic cells, 11443 flops, SLVT 4.7%, 2 cells outside the list
   cell_list: FAIL 1 instances of INVxp33_ASAP7_75t_R, which is outside the approved list
   cell_list: FAIL 1 instances of SDFHx1_ASAP7_75t_SL, which is outside the approved list

The results are summarised below.

=====================  ============  ===========  ====
Netlist                Outside list  SLVT share   Exit
=====================  ============  ===========  ====
placed netlist         0             4.7%         0
with the two edits     2             4.7%         1
=====================  ============  ===========  ====

The share limit was seen to fail on the register-access logic alone when ABC
mapped it with all three flavours (38.5% SLVT). Synthesis therefore maps with
LVT and RVT, and SLVT enters only through timing repair.

3. Not checked
==============

The audit reads structural Verilog. The routed netlist, with its clock tree,
hold buffers and fill, has not been audited yet.
