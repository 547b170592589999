.. ============================================================================
.. 25_release_1_3.rst  make signoff of release 1.3 from a clean checkout
.. ============================================================================

=========================================
Run 25: release 1.3 from a clean checkout
=========================================

``make signoff`` ran on a fresh clone of commit 04c046b with an empty build
folder and an empty home folder. It built the six layouts at the flow's
eight threads, one after another, and then ran the six sign-offs with their
own checks and the function checks of the lanes-off RTL all side by side, on
three cores each. The sign-off of the production revision lost its router
check to the machine's memory, and the run was stopped during the view
checks, so it did not end with exit 0. Section 4 gives what was run after.

1. Layouts
==========

Every DEF checksum equals that of the recorded layout. The next table gives
them.

============== ================================== ==================
revision       DEF checksum                       recorded in
============== ================================== ==================
base           017e91714f1c2b291bf7c9949acee042   runs 08, 12, 16, 20
production     8c5c4d29647d95abcdfe7f1aee7180a0   runs 09, 12, 16, 20
fast           11b4544dc9c38d2f3192fa09bc946a0f   runs 15, 16, 20
production_b   4ed9d5e18b28abeba7225b7ddabedeb7   runs 18, 19, 20
fast_b         c9bdc24638ca8543d84139ba36a1c39b   runs 18, 19, 20
compact        1c98b79c313f7de347c8bba53713d2aa   runs 23, 24
============== ================================== ==================

The layout stages gained the compact revision's settings in this release,
each off for the released revisions, and the five released layouts did not
change.

2. Sign-off
===========

Five of the six sign-offs passed. The lock check is not applicable in a
clone outside the project's workspace, as in runs 12, 16 and 20.

.. code-block:: text

   SIGNOFF PASS warrigal_enc_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_fast_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_production_b: 30 passed; not applicable: lock, rebuilt, levels, faults

============== ============ ============ ========= =========== ===========
revision       setup (ns)   hold (ns)    power     cell area   synthesis
============== ============ ============ ========= =========== ===========
base           +0.49142     +0.039047    80.7 mW   805,581     37,965
fast           +0.500775    +0.03738     92.3 mW   816,065     37,561
production_b   +0.496732    +0.045347    80.5 mW   807,473     38,017
fast_b         +0.500775    +0.037397    92.2 mW   816,097     38,017
compact        +0.991573    +0.080942    80.0 mW   831,659     38,017
============== ============ ============ ========= =========== ===========

Slack is read to the digits that the command prints, and the figures are
those of runs 20 and 24. DRC took 3,459 to 3,657 s in each
run side by side.

The production revision's sign-off gave no verdict. The tool of its router
check was killed for want of memory, with six sign-offs and their DRC runs
in 47 GB, and the sign-off itself was killed after it::

   ERROR routing      5 of 6 items passed, 643 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 134 STEP 6614 ;; see build/signoff/warrigal_enc_eco/routing/tile46.log

``make signoff`` now runs at most four sign-offs at once (commit 8230f50).
That change was not run as a whole ``make signoff`` before this record.

3. Own checks, proofs and views
===============================

Every own check that ran passed: 6 scan flushes, 9 four-state checks, 8
gate-rule runs, 6 hold cell checks, 6 keep-out checks, 6 TopMetal2 checks,
6 clock-tree checks, 4 floorplan checks, the compact bands, 2 change
counts, 10 limit readings of the production margins, and the layer and
clock-wire comparisons of both B layouts. The six final netlists are proved
equal to their RTL (six ``EQUIVALENT (exit 0)`` verdicts). The views
checks passed for the base, production, fast and B revisions (hand-off SDC
at both corners, model arcs, abstract) and for the compact revision's
hand-off SDC of both modes at the slow corner, where the run was stopped.

4. After the run
================

In the same clone, the production revision's router check was run again
alone (``signoff run signoff/warrigal_enc_eco.toml --only routing`` with
its own output folder), and the compact revision's remaining view checks and
both top trials were run by their make targets. The results are in the
next table.

=================================== =================================================
step                                result
=================================== =================================================
production router check             PASS, 6 of 6 items, 166 s, wire length
                                    3,336,000 um as recorded
compact model arcs                  CHECK MODEL ARCS PASS
compact abstract                    CHECK ABSTRACT PASS
compact hand-off SDC, both modes    CHECK HANDOFF SDC PASS at the slow and fast
at both corners                     corners
top trial, base abstract            12 of 12 monitor cells in the keep-out, placement
                                    clean, global overflow 0, 0 DRC violations
top trial, compact abstract         the same, with a footprint of the outline less
                                    407.04 x 317.52 um
=================================== =================================================

The production revision's own checks, change count, limit readings and
proof passed in this run, and its whole sign-off passed in run 20 on the
same layout (DEF checksum ``8c5c4d29``), but the checks of its sign-off that
the killed run did not reach (among them DRC and LVS) were not run again
here. Release 1.3 therefore has not had one clean ``make signoff`` that
ended with exit 0. A whole run with at most four sign-offs at once stays to
be made; run 27 made it on commit 2e84db9.
