.. ============================================================================
.. README.rst  Table of layout runs
.. ============================================================================

=====
Runs
=====

The next table lists the runs that decided something, with the stage each
reached. Slack is at the slow corner for setup and at the fast corner for
hold, in ns. Each run has a record of its own in this folder, named by its
number.

=== ======== ================ ======= ===== ======= ======== ===== ========== ======================================
run commit   stage            WNS     TNS   hold    overflow DRC   cell area  decision
=== ======== ================ ======= ===== ======= ======== ===== ========== ======================================
01  pre-RTL  global route     n/a     n/a   n/a     failed   n/a   n/a        three channels in each SRAM row
02  pre-RTL  placement        +1.050  0     -0.647  n/a      n/a   738,920    setup repair after legal placement
03  95a1bc8  detailed route   +0.733  0     +0.048  0        0     812,463    tree with early SRAM clock, no layer
                                                                              reductions, LEF via resistance
04  fc83a58  placement        +1.148  0     -0.648  n/a      n/a   773,582    placed slack within 5% of the period
04  fc83a58  final, sign-off  +0.862  0     +0.052  0        0     801,979    base revision signed off
=== ======== ================ ======= ===== ======= ======== ===== ========== ======================================

Runs 01 and 02 used the RTL just before its first commit, with a frame FIFO
of four frames. Run 03 is read from the sign-off command's timing and
layout groups, and run 04 from its whole run. Hold at placement is taken with
ideal clocks.
