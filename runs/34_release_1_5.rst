.. ============================================================================
.. 34_release_1_5.rst  Clean make signoff of release 1.5
.. ============================================================================

======================================================
Run 34: make signoff of release 1.5 from a clean clone
======================================================

A fresh clone of commit a11193c, with empty build and home folders, ran
``make signoff`` from 02:16 with the exit status kept. It built all eight
layouts at the flow's eight threads, then ran the eight sign-offs at most
four at once on three cores each, with the own checks, comparisons and
proofs of each, and last the hand-off views of all eight revisions, their
checks and the four top trials. It ended with ``make signoff exit status: 0 after
211 minutes``. The kernel log shows no process killed for memory during
the run, and the release run of ``deep`` (run 33) ran beside its layout
builds.

1. Layouts
==========

The next table gives the DEF checksum of each final layout. The seven
released revisions have the checksums recorded in run 31, and ``deep`` has
that of run 32, trial C.

================ ==============
revision         DEF checksum
================ ==============
base             ``017e9171``
production       ``8c5c4d29``
fast             ``11b4544d``
``production_b`` ``4ed9d5e1``
``fast_b``       ``c9bdc246``
``compact``      ``1c98b79c``
``compact_m1``   ``4590ae5b``
``deep``         ``37d5b488``
================ ==============

2. Sign-offs and checks
=======================

The eight verdicts read as follows, in the order in which they ended.

.. code-block:: text

   SIGNOFF PASS warrigal_enc_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_fast_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_deep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_compact_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_production_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in the clone, which has no copy of the
locked files beside it; it passed in run 33 in the working tree. The next
table counts the own checks, proofs and view checks that passed in the
same run.

=========================================== ======= ==========================================
check                                       passes  revisions
=========================================== ======= ==========================================
scan flush                                  8       all
four-state check                            13      the eight final netlists and the RTL of
                                                    each function
lane clock-gate rule                        13      three runs on each patched function, one
                                                    released
hold cells, keep-out, TopMetal2, clock tree 8 each  all, with the SRAM lead window on ``deep``
floorplan check                             6       fast, ``production_b``, ``fast_b``,
                                                    ``compact``, ``compact_m1``, ``deep``
band check                                  3       ``compact`` at the end, ``deep`` at
                                                    placement and at the end
GDS layer and clock-wire comparisons        3 each  ``production_b``, ``fast_b``,
                                                    ``compact_m1``
production limit readings, change counts    10, 2   production and ``production_b``
proofs, exit 0                              9       each final netlist, and ``compact_m1``
                                                    with its moved pins put back
hand-off SDC readings                       32      two modes at two corners, all eight
model arcs, abstracts                       8 each  all
top trials                                  4       base, ``compact``, ``compact_m1``,
                                                    ``deep``: 12 of 12 monitor cells,
                                                    overflow 0, DRC 0
=========================================== ======= ==========================================

3. CI
=====

CI (``.ci/run``) on a clean clone of 8bfbc8f, a later commit that changes
documents and run records only, with an empty home folder, ended with exit
0 in 791 s (803 s on c3ac5d0). It
adds the lock, design and bench checks of the thrice-patched function and
the deep layout to placement with its floorplan and band checks, the proof
of its placed netlist and its early sign-off, to the checks of release 1.4,
whose CI took 590 s. That is about 13 minutes, within the 20-minute aim.
