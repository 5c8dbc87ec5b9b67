.. ===========================================================================
.. synthesis.rst : first synthesis, lanes and outline
.. ===========================================================================

==================================
Run Record: First Synthesis
==================================

1. Cell counts
==============

``make synth`` maps the RTL with Yosys (``read_slang``, flat) to the LVT and
RVT SS libraries of the approved list, at 943 ps. The counts of the full RTL at
LANES = 2 are listed below. The standard cell area after the scan swap is the
figure that sizes the outline.

===================================  ==========
Item                                 LANES = 2
===================================  ==========
Logic cells                          90,279
Flops                                11,457
Clock gates (ICGx1_ASAP7_75t_R)      5
Synthesis buffers (BUFx2)            5,730
SRAM macros                          12
Cell area, synthesis                 9,860 um2
Cell area, after the scan swap       10,764 um2
SLVT share                           0.0%
Run time                             73 s
===================================  ==========

LANES = 1 and LANES = 4 were tried with ``make synth LANES=1`` and ``LANES=4``.
Both stop at elaboration, because three units refuse any other width:

.. code-block:: text

   rtl/pqe_pyramid.sv:48:5: error: $error encountered: pqe_pyramid is written for LANES = 2
   rtl/pqe_haar.sv:29:5: error: $error encountered: pqe_haar is written for LANES = 2
   rtl/pqe_blocksum.sv:40:5: error: $error encountered: pqe_blocksum is written for LANES = 2

The placed design holds about 98,000 logic cells at LANES = 2, about twice the
50,000 of the requirements' estimate. The flops alone (11,457, each an SDFHx1
of 0.36 um2 after the scan swap) take two fifths of the cell area.

2. ABC script
=============

The first synthesis used the platform's ABC speed script, which has no
``{D}`` in it, so the 943 ps target reached only the constraint file. Yosys's
own script maps with ``&nf`` and sizes with ``upsize`` and ``dnsize`` against
``-D``. Both were placed from one state of the RTL (11,457 flops), with the
same settings otherwise. The comparison is shown below.

==============================  =============  =============
Item                            Speed script   Yosys script
==============================  =============  =============
Logic cells, synthesis          94,899         90,279
Cell area, synthesis (um2)      10,296         9,860
WNS after placement, func       -113.9 ps      -22.8 ps
TNS after placement, func       -96.8 ns       -5.1 ns
SLVT share, placed              3.9%           5.1%
==============================  =============  =============

The speed script's netlist carried ripple carries through its adders (16
MAJx2 cells in a row from ``u_uph.pair_q`` to ``pix_up``), which repair could
not undo. ``flow/synth.tcl`` now calls ``abc`` without a script.

3. Outline
==========

The die follows the utilisation rule of the plan: the cells take 52% of the L
core less the union of the macros and their 2 um halos. The numbers of this
synthesis are:

* placed cell area 10,764 um2, so the free area must be at least
  10,764 / 0.52 = 20,700 um2;
* union of the macro keep-outs 4,653 um2 (six columns of two, 66.2 um by
  70.3 um inside the core);
* L core 25,353 um2, which is 0.8 of a box of 31,691 um2, so H = 125.9 um
  and W = 251.8 um.

The floorplan stage also keeps a 1.08 um margin inside the die and along the
notch, and steps H by 2.16 um so that the top row of macros meets the row and
M4 track grids. It chose the outline below, the smallest on that grid within
52%.

===========================  ====================
Item                         Value
===========================  ====================
Die                          259.74 x 129.87 um
Notch                        104.22 x 65.07 um
Core box                     32,895.5 um2
Notch and its margin         6,781.6 um2
Macro keep-out union         4,653.1 um2
Free area                    21,460.8 um2
Starting utilisation         50.2%
===========================  ====================

The outline is not frozen yet (``die_height_um`` is empty in
``flow/settings.tcl``), so it follows the cell area until RTL freeze.
