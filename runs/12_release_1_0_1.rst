.. ============================================================================
.. 12_release_1_0_1.rst  Clean build of release 1.0.1
.. ============================================================================

================================
Run 12: release 1.0.1
================================

Release 1.0.1 corrects the hand-off views of both revisions and proves the
base revision's final netlist against the RTL. The layouts are those of
release 1.0. The changes are listed in the review table, section 5.

``make signoff`` was run in a fresh clone of commit 3b999e3, with an empty
build folder and the default 8 threads. It rebuilt the base from synthesis
to GDS and ran the production ECO, both whole sign-off runs, every own
check of both revisions, the proof of each final netlist against the RTL,
the view checks of both revisions (the hand-off SDC at the slow and the
fast corner, the timing models and the abstract) and the chip top trial.
It ended with exit status 0 after 76 minutes. The lock check was not
applicable in the clone, which lies apart from the locked folder.

Both layouts came out as those of release 1.0. The final DEF files have the
checksums of the layouts of runs 08 and 09 (``017e9171...`` for the base,
``8c5c4d29...`` for the production revision), and both sign-off runs gave
the recorded figures. Some lines of the log follow::

    figures: ... power_mw=80.671 period_ns=7.5 setup_slack_ns=0.49142 hold_slack_ns=0.039047
    SIGNOFF PASS warrigal_enc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    CHECK HOLD BUFFERS: PASS (1.115% of cell area, limit 8%)
    CHECK CLOCK TREE: PASS
    Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 8
    figures: ... power_mw=80.709 period_ns=7.5 setup_slack_ns=0.49676 hold_slack_ns=0.045341
    SIGNOFF PASS warrigal_enc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    CHECK ECO CHANGES: PASS
    CHECK ECO LIMITS: PASS
    Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 8
    CHECK HANDOFF SDC PASS: build/views/base/warrigal_enc_func.sdc
    CHECK MODEL ARCS PASS: build/views/eco/warrigal_enc_slow_1p08V_125C.lib
    CHECK ABSTRACT PASS
    check_placement        clean
    global_overflow        0
    drc_violations         0

The next table compares the checks of release 1.0.1 with those of 1.0.

============================================= ======================= =========================
check                                         release 1.0 (run 10)    release 1.0.1 (this run)
============================================= ======================= =========================
proof of the base's final netlist             none                    exit 0
proof of the production netlist               exit 0                  exit 0
hand-off SDC read back                        slow corner             slow and fast corners
hold budgets and hold uncertainty read back   no                      yes, both corners
abstract footprint                            none, layers closed     outline less the keep-out
chip top trial with monitor cells             none                    clean (run 11)
final DEF checksums                           017e9171, 8c5c4d29      the same
============================================= ======================= =========================

The sign-off RTL check of each final netlist still notes ``not a full
proof: 9 of 22308 compare points rest on 20000 random cycles`` for the hit
encoders' ``stage_hits`` registers. The equivalence checker's proof of the
same netlist covers them. The release runs (``signoff run --release``) were
not repeated for 1.0.1, since neither layout changed.
