.. ============================================================================
.. 38_release_1_6.rst  make signoff of release 1.6
.. ============================================================================

======================================================
Run 38: make signoff of release 1.6 from a clean clone
======================================================

A fresh clone of commit e9982e2, with empty build and home folders, ran
``make signoff`` from 08:18. It built all nine layouts and passed the
sign-offs of ``compact``, ``low_power``, ``fast`` and ``deep``, with the
own checks, benches and proofs of ``low_power``. At 09:45 the disk of the
machine filled up, mostly with old clean clones of earlier releases, and
the base sign-off stopped on ``Error: close for final.def failed:
basic_ios::clear: iostream error`` in its export, followed by compile and
synthesis errors of the runs beside it. The run was stopped and the old
clones removed, which left 78 GB free.

A second fresh clone, of commit 18c7199 (documents and run records only
after e9982e2), ran ``make signoff`` from 09:51 with the exit status kept,
at most four sign-offs at once on three cores each. At the time this record was written (12:06), six sign-offs had ended with SIGNOFF PASS, those of the base and production revisions were running, and production_b's sign-off, the lanes-off function checks, the view checks and the top trials had not started. The session's time ran out before the run ended, so its exit status is not known, and release 1.6 was not signed off by one whole make signoff.

1. Layouts
==========

The next table gives the DEF checksum of each final layout in the second
clone. The eight released revisions have the checksums recorded in run 34,
and ``low_power`` has that of run 36, trial B.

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
``low_power``    ``d2c85510``
================ ==============

2. Sign-offs and checks
=======================

The verdicts of the second clone read as follows, in the order in which
they ended.

.. code-block:: text

   SIGNOFF PASS warrigal_enc_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_low_power: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_deep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_compact_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_fast_b: 30 passed; not applicable: lock, rebuilt, levels, faults

In the same run the ``low_power`` sign-off target passed its own checks
(scan flush, hold cells, keep-out, TopMetal2, the four-state check with 108
gates on the gated RTL and the final netlist, the clock-tree check, the
floorplan check against the released layout), the lane gate rule, the
lockstep bench on three seeds, the gating bench on two seeds and the proof
of its final netlist against the gated RTL (``Verdict: EQUIVALENT (exit
0)``).

3. CI
=====

CI (``.ci/run``) on a clean clone of d394d1a, which differs from 18c7199 in
documents and run records only, with an empty home folder, ended with exit
0 in 986 s. It adds the lock, design and bench checks of the gated RTL, the
lockstep and gating benches, and the ``low_power`` layout to placement with
its floorplan check against the released layout, the proof of its placed
netlist and its early sign-off, to the checks of release 1.5, whose CI took
791 s. That is about 16 minutes, within the 20-minute aim.
