.. ============================================================================
.. 16_release_1_1.rst  Release runs and the clean build of release 1.1
.. ============================================================================

==============================
Run 16: release 1.1
==============================

Release run
===========

After run 15 had recorded the fast revision's figures, its configuration
was run with the release bars (``signoff run signoff/warrigal_enc_fast.toml
--release``) on the layout of run 15, which compare the main figures with
``runs/signoff.csv`` and allow nothing open. No row stands in
``signoff/pending``. The run passed in 10 minutes. As for the released
revisions, the release run leaves the kit's extra DRC rules out for a block
of over 10,000 cells, and those rules ran and passed in run 15::

    PASS  drc          3 of 3 items passed, 576 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS warrigal_enc_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release runs of the base and production revisions (run 10) were not
repeated, since neither layout changed (run 12).

Clean build
===========

``make signoff`` was run in a fresh clone of commit 2a29aa0, with an empty
build folder and the default 8 threads. It rebuilt the three revisions from
synthesis to GDS, ran the three whole sign-off runs one after the other,
every own check of each revision, the proof of each final netlist against
the RTL, the view checks of the three revisions and the chip top trial with
the base abstract. The trial with the fast revision's abstract
(``make top-trial TOP_TRIAL_REVISION=fast``) was run once in the working
checkout on the layout of run 15 and gave the same figures: placement
clean with 12 of 12 cells in the keep-out, no overflow, no router
violation.
It ended with exit status 0 after 146 minutes. The lock check was not applicable in the clone, which lies
apart from the locked folder.

Every layout came out as recorded. The final DEF files have the checksums
``017e9171...`` (base, as in runs 08 and 12), ``8c5c4d29...`` (production,
as in runs 09 and 12) and ``11b4544d...`` (fast, as in run 15), and the
three sign-off runs gave the recorded figures. Some lines of the log
follow::

    figures: ... power_mw=80.671 period_ns=7.5 setup_slack_ns=0.49142 hold_slack_ns=0.039047
    SIGNOFF PASS warrigal_enc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: ... power_mw=80.709 period_ns=7.5 setup_slack_ns=0.49676 hold_slack_ns=0.045341
    SIGNOFF PASS warrigal_enc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    CHECK ECO CHANGES: PASS
    CHECK ECO LIMITS: PASS
    figures: ... power_mw=92.35 period_ns=6.666 setup_slack_ns=0.50077 hold_slack_ns=0.03738
    SIGNOFF PASS warrigal_enc_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    CHECK HOLD BUFFERS: PASS (0.311% of cell area, limit 8%)
    CHECK KEEPOUT: PASS (utilization 60.33%, keep-out clear)
    CHECK CLOCK TREE: PASS
    CHECK FLOORPLAN: PASS
    Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 8
    CHECK HANDOFF SDC PASS: build/views/fast/warrigal_enc_func.sdc
    CHECK MODEL ARCS PASS: build/views/fast/warrigal_enc_slow_1p08V_125C.lib
    CHECK ABSTRACT PASS
    check_placement        clean
    global_overflow        0
    drc_violations         0

The next table gives the own checks of the fast revision in this run, each
of which also passed on the base and, where it applies, the production
revision.

=========================================== ==================================
check                                       fast revision
=========================================== ==================================
scan flush, six chains                      PASS, 1312 shifts
four-state check, RTL and final netlist     PASS, 14 control outputs known
hold cells                                  0.311% of cell area
utilization and keep-out                    60.33%, keep-out clear
TopMetal2 spacing                           0 shapes
gate rule (RTL)                             PASS in both runs
clock-tree slew and skew                    PASS, both corners and modes
floorplan and scan                          PASS
final netlist against the RTL               EQUIVALENT, exit 0
hand-off SDC, slow and fast corners         PASS, both modes
timing model arcs                           PASS, no unclocked arc
abstract against the layout                 PASS
=========================================== ==================================

Commit 2a29aa0 is release 1.1. The commits after it change documents and
run records only.
