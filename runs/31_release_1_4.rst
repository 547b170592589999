.. ============================================================================
.. 31_release_1_4.rst  Clean make signoff of release 1.4
.. ============================================================================

======================================================
Run 31: make signoff of release 1.4 from a clean clone
======================================================

A fresh clone of commit 7b701db, with empty build and home folders, ran
``make signoff`` from 20:52 with the exit status kept. It built all seven
layouts at the flow's eight threads, then ran the seven sign-offs at most
four at once on three cores each, with the own checks, comparisons and
proofs of each, and last the hand-off views of all seven revisions, their
checks and the three top trials. It ended with ``make signoff exit status:
0 after 158 minutes``. The kernel log shows no process killed for memory
during the run, and the release run of ``compact_m1`` (run 30) ran beside
its first sign-offs.

1. Layouts
==========

The next table gives the DEF checksum of each final layout. The six
released revisions have the checksums recorded in run 27, and
``compact_m1`` has that of run 29.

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
================ ==============

2. Sign-offs and checks
=======================

The seven verdicts read as follows, in the order in which they ended.

.. code-block:: text

   SIGNOFF PASS warrigal_enc_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_compact_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_fast_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_production_b: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in the clone, which has no copy of the
locked files beside it; it passed in runs 30 and 24 in the working tree.
The next table counts the own checks, proofs and view checks that passed in
the same run.

=========================================== ======= ==========================================
check                                       passes  revisions
=========================================== ======= ==========================================
scan flush                                  7       all
four-state check                            11      the seven final netlists and the RTL of
                                                    each function
lane clock-gate rule                        10      three runs on each patched function, one
                                                    released
hold cells, keep-out, TopMetal2, clock tree 7 each  all
floorplan check                             5       fast, ``production_b``, ``fast_b``,
                                                    ``compact``, ``compact_m1`` with its spares
GDS layer and clock-wire comparisons        3 each  ``production_b``, ``fast_b``,
                                                    ``compact_m1``
proofs, exit 0                              8       each final netlist, and ``compact_m1``
                                                    with its moved pins put back
proof against the ``compact`` RTL           1       ``compact_m1``, fails at
                                                    ``s_axi_rdata[0]``, as it must
production limit readings                   10      production and ``production_b``, each
                                                    mode and corner and the whole
hand-off SDC readings                       28      two modes at two corners, all seven
model arcs, abstracts                       7 each  all
top trials                                  3       base, ``compact``, ``compact_m1``: 12 of 12
                                                    monitor cells, overflow 0, DRC 0
=========================================== ======= ==========================================

The floorplan check of ``compact_m1`` names the 28 spare cells used, all
of the gate list, and reports the reach of the 91 groups whose logic gates
are all free as 284.2 um, as in run 29.

3. CI
=====

CI (``.ci/run``) on a clean clone of a170b11, a later commit that changes
run records only, with an empty home folder, ended with exit 0 in 532 s.
It adds the lock, design and bench checks of the twice-patched function
and the 13 bad gate lists, which build the compact layout to its final
database first, to the checks of release 1.3, whose CI took 436 s.
