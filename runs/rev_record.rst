.. ===========================================================================
.. rev_record.rst : record run of the release 1.2 metal revision
.. ===========================================================================

==================================================
Run Record: Metal Revision 1.2 on a Working Copy
==================================================

1. Result
=========

Run rev_record was ``make signoff`` on the working copy at commit e9824eb,
with ``SIGNOFF_JOBS=7 REVISION_ARGS=--record``. Its build folder held the
database of release 1.1, whose stage stamps up to the routed database were
equal to the build's inputs. The settings checksum of the Makefile changed
after that build (every settings section now enters its stages' stamps),
so those stamps were written again from the same inputs without running
the stages; the settings of those stages are unchanged since commit
e13cfb1. The ECO and final stages ran again for the changed route scripts,
and the final DEF and netlist came out equal to release 1.1's by sha256
(``runs/eco_held.rst`` section 8). The run took 45 min 39 s
and ended as below.

.. code-block:: text

   signoff hawkbit_pqe: SIGNOFF PASS hawkbit_pqe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own: revision PASS
   own: revision-cells PASS
   own: revision-xcheck PASS
   own: revision-floorplan PASS
   own: revision-ndr-spacing PASS
   own: revision-scan-shift PASS
   signoff hawkbit_pqe_eco-release_1_2: SIGNOFF PASS hawkbit_pqe_eco-release_1_2: 29 passed;
     not applicable: antenna, rebuilt, levels, faults, record

The seven own checks of the release (cell list, four-state check, formal,
unit test, floorplan, rule spacing, scan shift) passed as well. ``record``
of the revision is not applicable in this run, because the run wrote its 19
figures to ``runs/signoff.csv``; they were committed after it. ``record`` of
the release compared 21 figures and passed. This is not a clean checkout,
so it is not the release run of revision 1.2.

2. Revision
===========

``make revision`` applied ``eco/release_1_2.patch`` to a copy of the tree,
wrote the copy's cases again from its model, resynthesised the copy and
mapped the difference onto spares of the released database. The patch
changes the ID register to 0x50514502, adds seven bench cases and one
assertion (``runs/bench_1_2.rst``). The logic difference reads:

.. code-block:: text

   logic_diff: 13666 points compared, 2 changed
   logic_diff:   changed R:u_regs.ack_rdata\[0\]
   logic_diff:   changed R:u_regs.ack_rdata\[1\]
   logic_diff: patch round 2: 0 wired, 0 flipped, 2 rectified deeper, 0 by cone of 0 gates above 0 cut nets: proved

The two read-data bits were changed at gate pins inside the read
multiplexer (``runs/eco_metal.rst`` section 8), on three spares of cluster
046, as listed below.

======  ======================  ====================  ========  ========  ===========
Gate    Master                  Spare                 x (um)    y (um)    Net HPWL
======  ======================  ====================  ========  ========  ===========
g0      XNOR2xp5_ASAP7_75t_L    spare_046_xnor_0      115.911   27.945    32.697 um
g1      INVx1_ASAP7_75t_L       spare_046_inv_1       112.833   27.405    15.309 um
g2      NOR2xp67_ASAP7_75t_L    spare_046_nor_1       113.616   27.945    23.760 um
======  ======================  ====================  ========  ========  ===========

Two pins were rewired and eight nets changed, of which seven were routed
with every other net held (61.7 s, 648 rule obstructions, 0 router
violations), and ``eco_splice: 104763 held nets compared, 7 rerouted, 0
differ``. The repair after routing found nothing to repair. The final
netlist holds 105,279 cells, none outside the approved list (SLVT 9.1%).

The timing of the revision in OpenROAD before and after routing is given
below. The block's worst paths do not pass through the patch, so the
block's figures are those of release 1.1.

==========================  =============  =============
Figure (func, ps)           Before route   After route
==========================  =============  =============
setup SS                    +5.7           +5.7
hold FF                     +6.4           +6.4
setup through the patch SS  +78.1          +70.6
hold through the patch FF   +105.2         +108.0
==========================  =============  =============

3. Sign-Off of the Revision
===========================

Every check of ``signoff/hawkbit_pqe_eco.toml`` ran on the revision. The
figures are listed below.

=============================  ==================================================
Check                          Figure
=============================  ==================================================
frozen                         base layers, pins and outline: 0 changes; 0 cells
                               added, removed, moved or resized; 8 nets rerouted
equiv                          11,879 registers, 102 outputs and 1,752 macro
                               inputs proved equal to the resynthesised copy
bench                          16 of 16, with the seven new cases
gatesim                        24 of 24, from three random starts and all ones
coverage, mutants              pass (patched RTL)
slack, setup func              +5.7 ps SS, +142.0 ps TT, +201.8 ps FF
slack, hold func               +15.7 ps SS, +11.0 ps TT, +6.4 ps FF
slack, shift                   +56.8 ps setup SS, +6.4 ps hold FF
clocks                         port skew 19.9 ps SS, clock-pin slew 24.7 ps TT
routing                        0 violations, 0 opens, 0 shorts
drc, lvs                       pass
ir                             1.344% VDD, 1.658% VSS
power                          146.1 mW
=============================  ==================================================

The figures equal release 1.1's, because the revision changes only the two
read-data paths, which are not the block's worst.

4. Release Check, Hand-Off and Repeat
=====================================

Three runs followed on the same working copy, beside each other. Their
results are given below.

``signoff run signoff/hawkbit_pqe_eco.toml -D eco=release_1_2 --release -j
6`` on the revision's database, with the committed record rows, took 25
min and ended as follows; its ``report.json`` has ``release: true`` and an
empty ``not_run``.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hawkbit_pqe_eco-release_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make -j2 FLOW_THREADS=2 revision-handoff`` wrote the hand-off views of the
revision's database in 13 min 29 s. The abstract check passed, and the
abstract is byte-equal to release 1.1's. The Liberty views differ from
release 1.1's by up to 0.29 ps, not 0.01 ps as first written here: the
setup arcs of core_rst_n rise by 0.24 and 0.29 ps at SS (0.13 and 0.14 ps
at FF), and the clock-to-output tables of the handshake outputs by up to
0.04 ps, both more pessimistic in the revision, and every other value
moves by 0.01 ps or less (``runs/release_1_2.rst`` section 5).
The four model comparisons passed, as listed below.

=======  ========  ======  ===================================
Corner   Driver    Arcs    Model against the block
=======  ========  ======  ===================================
SS       SDC's     896     -4.88 to 0.00 ps
SS       BUFx12f   896     -8.21 to 0.00 ps
FF       SDC's     896     -0.65 to 0.00 ps
FF       BUFx12f   896     -1.32 to 0.00 ps
=======  ========  ======  ===================================

``make eco-metal ECO_PATCH=eco/release_1_2.patch ECO_NAME=release_1_2_repeat``
at the commit that adds the post-route margin setting (7223d3d) repeated
the revision in 24 min 20 s. With its folder name replaced by the
revision's, the final DEF and netlist are byte-equal to those of run
rev_record (sha256 2fcbed28... and b114cd28...).

5. Not Checked
==============

- The runs are not from a clean checkout. The clean run of both
  configurations, and ``signoff run --release`` and the hand-off views
  from its build, have not been made, so release 1.2 is not released.
- The spacing of new wires to held clock wires is measured by the
  project's own script (``make revision-ndr-spacing``), since the sign-off
  holds rule nets only to the LEF spacing.
- The ``revision-handoff`` rule was added to the Makefile while
  ``make signoff`` was going; that run does not use it.
