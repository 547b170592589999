.. ============================================================================
.. 27_release_1_3_clean.rst  Whole make signoff of release 1.3 from a clean checkout
.. ============================================================================

======================================================
Run 27: release 1.3, whole run from a clean checkout
======================================================

``make signoff`` ran on a fresh clone of commit 2e84db9 (release 1.3:
commit 04c046b with at most four sign-offs at once, commit 8230f50, and
documents) with an empty build folder and an empty home folder. It started
at 13:44 and its log ends at 16:06, 142 minutes. It built the six layouts
at the flow's eight threads, one after another, then ran the six
sign-offs with their own checks and the function checks of the lanes-off
RTL, at most four at once on three cores each, and last the views of all
six and the chip top trials with the base and compact abstracts. During
its first 20 minutes the reports of run 26 ran beside it at four threads.

The shell that started the run did not keep its exit status. The
``signoff`` recipe ends with ``exit $status``, set to 1 by any failed
step, and make writes an error line for any recipe that ends non-zero;
the log holds none, and every step below reports a pass. Section 5 gives
the run that repeats it with the exit status kept, which ended with exit 0.

1. Layouts
==========

Every DEF checksum equals that of the recorded layout.

============== ================================== ======================
revision       DEF checksum                       recorded in
============== ================================== ======================
base           017e91714f1c2b291bf7c9949acee042   runs 08, 12, 16, 20, 25
production     8c5c4d29647d95abcdfe7f1aee7180a0   runs 09, 12, 16, 20, 25
fast           11b4544dc9c38d2f3192fa09bc946a0f   runs 15, 16, 20, 25
production_b   4ed9d5e18b28abeba7225b7ddabedeb7   runs 18, 19, 20, 25
fast_b         c9bdc24638ca8543d84139ba36a1c39b   runs 18, 19, 20, 25
compact        1c98b79c313f7de347c8bba53713d2aa   runs 23, 24, 25
============== ================================== ======================

2. Sign-off
===========

All six sign-offs passed. The lock check is not applicable in a clone
outside the project's workspace, as in runs 12, 16, 20 and 25.

.. code-block:: text

   SIGNOFF PASS warrigal_enc_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_fast_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_production_b: 30 passed; not applicable: lock, rebuilt, levels, faults

============== ============ ============ ========= =========== ===========
revision       setup (ns)   hold (ns)    power     cell area   synthesis
============== ============ ============ ========= =========== ===========
base           +0.49142     +0.039047    80.7 mW   805,581     37,965
production     +0.496764    +0.045341    80.7 mW   807,452     37,965
fast           +0.500775    +0.03738     92.3 mW   816,065     37,561
production_b   +0.496732    +0.045347    80.5 mW   807,473     38,017
fast_b         +0.500775    +0.037397    92.2 mW   816,097     38,017
compact        +0.991573    +0.080942    80.0 mW   831,659     38,017
============== ============ ============ ========= =========== ===========

The figures are read from each sign-off's report and equal those of runs
20 and 24. DRC took 2,494 to 2,684 s in each run, four side by side. The
machine's kernel log shows no process killed for memory during the run.

3. Own checks, proofs and views
===============================

Every own check passed: 6 scan flushes (6 chains, 1,312 shifts each), 9
four-state checks, 7 gate-rule runs, 6 hold cell checks, 6 keep-out
checks, 6 TopMetal2 checks, 6 clock-tree checks, 4 floorplan checks, the
compact bands, 2 change counts, 10 limit readings of the production
margins, and the layer and clock-wire comparisons of both B layouts. The
six final netlists are proved equal to their RTL (six ``EQUIVALENT (exit
0)`` verdicts). The views checks passed for all six revisions: hand-off
SDC of both modes at the slow and fast corners (24 readings), model arcs,
abstract.

4. Top trials
=============

.. code-block:: text

   base abstract      cells_in_keepout 12 of 12, check_placement clean, global_overflow 0, drc_violations 0
   compact abstract   footprint outline less 407.040 x 317.520 um
                      cells_in_keepout 12 of 12, check_placement clean, global_overflow 0, drc_violations 0

5. Repeat with the exit status kept
===================================

``make signoff`` ran again on a second fresh clone of commit 2e84db9, with
an empty build folder and an empty home folder, from 16:14, its exit status
kept by the shell that started it::

   make signoff exit status: 0 after 160 minutes

It gave the same six DEF checksums, the same six ``SIGNOFF PASS`` lines
with the figures of section 2, and the same own checks, proofs, view checks
and top trials as sections 3 and 4, with no failure line and no make error
line. DRC took 2,819 to 3,000 s in each run. No process was killed for
memory.
