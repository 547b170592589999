.. ============================================================================
.. 10_release.rst  Release runs and the clean build of release 1.0
.. ============================================================================

==============================
Run 10: release 1.0
==============================

Release runs
============

After runs 08 and 09 had recorded their figures, each configuration was
run with the release bars (``signoff run CONFIG --release``), which run
every check, compare the main figures with ``runs/signoff.csv`` and allow
nothing open. The pending list is empty, and no row stands in
``signoff/pending`` or ``tb/pending``.

The base ran at commit f7333c5 on the layout of run 08 and passed in 9
minutes. The release run leaves the kit's extra DRC rules out for a block
of over 10,000 cells. Those rules ran in run 08 and passed. The report's
last lines follow::

    PASS  drc          3 of 3 items passed, 548 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=80.671 period_ns=7.5 setup_slack_ns=0.49142 hold_slack_ns=0.039047
    SIGNOFF PASS warrigal_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The production revision ran at commit a57de2a on the layout of run 09 and
passed in 10 minutes, with the same note on the extra DRC rules, which ran
and passed in run 09::

    PASS  drc          3 of 3 items passed, 575 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=80.709 period_ns=7.5 setup_slack_ns=0.49676 hold_slack_ns=0.045341
    SIGNOFF PASS warrigal_enc_eco: 31 passed; not applicable: rebuilt, levels, faults

A first start of this run was stopped after two minutes, when the
background jobs of the clean build below were restarted together with it.

Clean build
===========

``make signoff`` was run in a fresh clone of commit a57de2a, with an empty
build folder and the default 8 threads. It rebuilt the base from synthesis
to GDS, ran the ECO, both whole sign-off runs, every own check of both
revisions and ``check-views``, and ended with exit status 0 after 84
minutes. The lock check was not applicable there, because the clone lies
apart from the locked folder, and the lock passed in runs 08 to 10 in this
checkout. Both layouts came out the same as those of runs 08 and 09 (the
production DEF files have the same checksum), and both sign-off runs gave
the recorded figures::

    SIGNOFF PASS warrigal_enc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS warrigal_enc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    CHECK ECO CHANGES: PASS
    CHECK ECO LIMITS: PASS
    CHECK CLOCK TREE: PASS
    CHECK HANDOFF SDC PASS: build/views/eco/warrigal_enc_func.sdc
    CHECK MODEL ARCS PASS: build/views/eco/warrigal_enc_slow_1p08V_125C.lib
    make signoff rc=0

Commit a57de2a is release 1.0. The commits after it change documents and
run records only.
