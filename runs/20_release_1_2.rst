.. ============================================================================
.. 20_release_1_2.rst  make signoff of release 1.2 from a clean checkout
.. ============================================================================

=================================================
Run 20: release 1.2 from a clean checkout
=================================================

``make signoff`` ran on a fresh clone of commit 24b2ceb with an empty build
folder and ended with exit 0 after 106 minutes. It built the five layouts
at the flow's eight threads, one after another, and then ran the five
sign-offs with their own checks and the function checks of the B revisions
side by side on three cores each, and last the views of all five and the
chip top trial.

1. Layouts
==========

Every DEF checksum equals that of the recorded layout. The next table gives
them.

============== ================================== ==================
revision       DEF checksum                       recorded in
============== ================================== ==================
base           017e91714f1c2b291bf7c9949acee042   runs 08, 12, 16
production     8c5c4d29647d95abcdfe7f1aee7180a0   runs 09, 12, 16
fast           11b4544dc9c38d2f3192fa09bc946a0f   runs 15, 16
production_b   4ed9d5e18b28abeba7225b7ddabedeb7   runs 18, 19
fast_b         c9bdc24638ca8543d84139ba36a1c39b   runs 18, 19
============== ================================== ==================

2. Sign-off
===========

The next table gives each verdict and its figures. The lock check is not
applicable in a clone outside the project's workspace, as in runs 12
and 16.

.. code-block:: text

   SIGNOFF PASS warrigal_enc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_production_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS warrigal_enc_fast_b: 30 passed; not applicable: lock, rebuilt, levels, faults

============== ============ ============ ========= =========== ===========
revision       setup (ns)   hold (ns)    power     cell area   synthesis
============== ============ ============ ========= =========== ===========
base           +0.49142     +0.039047    80.7 mW   805,581     37,965
production     +0.496764    +0.045341    80.7 mW   807,452     37,965
fast           +0.500775    +0.03738     92.3 mW   816,065     37,561
production_b   +0.496732    +0.045347    80.5 mW   807,473     38,017
fast_b         +0.500775    +0.037397    92.2 mW   816,097     38,017
============== ============ ============ ========= =========== ===========

The released revisions give their recorded figures, and the B revisions
those of run 19. DRC took 3,408 to 3,702 s in each of the five runs side by
side.

3. Own checks, proofs and views
===============================

Every own check passed. The log holds 5 scan flushes, 8 four-state checks
(the RTL of both functions and the five netlists), 7 gate-rule runs (two
for each released function and three for the B function), 5 hold cell
checks, 5 keep-out checks, 5 TopMetal2 checks, 5 clock-tree checks, 3
floorplan checks (fast and both B layouts), 2 change counts (production
against the base, and ``production_b`` cumulatively), 10 limit readings of
the production margins (four scenes and the total for ``production`` and
``production_b``), and the layer and clock-wire comparisons of both B
layouts. The five final netlists are proved equal to their RTL, the released
RTL for the first three and the patched RTL for the B revisions (five
``EQUIVALENT (exit 0)`` verdicts).

``make check-views`` passed on all five revisions: each hand-off SDC at
both corners, the model arcs and each abstract. The chip top trial with the
base abstract placed its 12 monitor cells in the keep-out, with
``check_placement`` clean, global overflow 0, 0 DRC violations and the
power grid connected.

Not run here: the release runs (``--release``), which runs 16 and 19 made
on the same layouts, and the failing proof against the released RTL, which
run 19 shows.
