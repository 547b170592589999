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
05  cc7e10b  final            +0.441  0     +0.023  0        0     805,581    read-register fences built, left off:
                                                                              more crossings, skew, repairs and slew
06  bed070a  base, production +0.815  0     +0.038  n/a      n/a   801,979    hold meets 60 ps, 152 nets over 0.8 ns
07  bed070a  ECO              +0.502  0     +0.032  0        0     n/a        channel buffers, hold repair only
                                                                              under the margin
08  23d9731  placement        +1.119  0     -0.623  n/a      n/a   769,623    placed slack within 5% of the period
08  23d9731  final, sign-off  +0.491  0     +0.039  0        0     805,581    rebuilt base signed off
09  25c1032  ECO, sign-off    +0.497  0     +0.045  0        0     807,452    frozen cells locked, no sliver
                                                                              channels; production signed off
10  f7333c5  base, release    +0.491  0     +0.039  0        0     805,581    base release bars met
10  a57de2a  ECO, release     +0.497  0     +0.045  0        0     807,452    production release bars met
10  a57de2a  make signoff     +0.491  0     +0.039  0        0     805,581    clean checkout rebuilds both
                              +0.497        +0.045                 807,452    revisions: release 1.0
11  3b999e3  chip top trial   n/a     n/a   n/a     0        0     n/a        abstract with the keep-out open
12  3b999e3  make signoff     +0.491  0     +0.039  0        0     805,581    same layouts, views corrected:
                              +0.497        +0.045                 807,452    release 1.0.1
13  0ffe8a5  fast scope       -0.393  -2.52 +0.003  n/a      n/a   805,581    150 MHz limits on the base layout
14  54e8bc9  fast, final      +0.457  0     +0.020  0        0     816,065    read registers at pins, reset tree,
                                                                              clock-pin slew aim (trial K)
15  54e8bc9  fast, sign-off   +0.501  0     +0.037  0        0     816,065    fast revision signed off
16  2a29aa0  fast, release    +0.501  0     +0.037  0        0     816,065    fast release bars met
17  70b6e43  lanes-off scope  +0.497  0     +0.045  n/a      n/a   807,452    fallback: readers moved, an inverter
                              +0.501        +0.037                 816,065    for each bit's write data
18  5521d91  lanes-off ECO    +0.412  0     +0.047  n/a      0     807,473    touched nets routed with the others
                              +0.457        +0.020                 816,097    held, guides without rip-up
19  5521d91  B sign-off,      +0.497  0     +0.045  n/a      0     807,473    production_b and fast_b signed off,
             release          +0.501        +0.037                 816,097    release bars met
20  24b2ceb  make signoff     +0.491  0     +0.039  0        0     805,581    clean checkout rebuilds all five,
                              +0.497        +0.045                 807,452    the same DEF checksums:
                              +0.501        +0.037                 816,065    release 1.2
                              +0.497        +0.045                 807,473
                              +0.501        +0.037                 816,097
21  22c30f1  compact scope    +0.497  0     +0.045  n/a      n/a   807,452    0.41 mm2 above row B: row B macros
                                                                              clear of the keep-out come down
22  23cdbcd  compact,         +1.390  0     -0.707  0        n/a   797,213    three bands held by regions, chains
             placement                                                        turn at macro rows (trials A to I)
23  944eb9d  compact, final   +0.945  0     +0.069  0        0     831,659    leaf clock pins kept on their side of
                                                                              the macro rows (trials I to K)
24  944eb9d  compact,         +0.992  0     +0.081  0        0     831,659    compact revision signed off, release
             sign-off                                                         bars met
25  04c046b  make signoff     +0.991  0     +0.081  0        0     831,659    six layouts rebuilt, five sign-offs
                                                                              pass, one killed for memory: at most
                                                                              four at once
26  2e84db9  tree, report     n/a     n/a   n/a     n/a      n/a   n/a        released trees took port references
                                                                              of their own mode: flow unchanged
27  2e84db9  make signoff     +0.991  0     +0.081  0        0     831,659    six layouts, six sign-offs, every own
                                                                              check and view check pass, exit 0 on
                                                                              a second clean run: release 1.3 is
                                                                              2e84db9
28  88a8263  lane-status      +0.945  0     +0.069  n/a      n/a   831,659    metal-only: 12 spare gates at the read
             scope                                                            data registers, terms qualified by the
                                                                              read strobe, 16 spare repeaters
29  88a8263  compact_m1 ECO   +0.946  0     +0.069  n/a      0     831,659    new wiring on Metal1 to Metal4 with
                                                                              every other net held, bridges for 4
                                                                              antenna nets (tries a to c)
30  dc65c7f  compact_m1       +0.993  0     +0.081  0        0     831,659    compact_m1 signed off, release bars
             sign-off                                                         met
31  7b701db  make signoff     +0.993  0     +0.081  0        0     831,659    seven layouts, seven sign-offs, every
                                                                              own check and view check pass, exit 0:
                                                                              release 1.4 is 7b701db
32  ddddd41  deep, trial A    +0.100  0     +0.075  0        0     846,541    spare reach 154.3 um, reset root at
                                                                              0.85 ns round lane 1's macro
32  7ed13a4  deep, final      +0.237  0     +0.032  0        0     851,897    channels end at lowered macros, reset
                                                                              branches round the macros, channel
                                                                              buffers on nets over 1,500 um (C)
33  133681b  deep, sign-off   +0.306  0     +0.031  0        0     851,897    deep signed off: lead 0.62 to 1.05 ns
                                                                              closes the 512-word reads
34  a11193c  make signoff     +0.306  0     +0.031  0        0     851,897    eight layouts, eight sign-offs, every
                                                                              own check and view check pass, exit 0:
                                                                              release 1.5 is a11193c
35  3227f3f  production power n/a     n/a   n/a     n/a      n/a   807,452    80.71 mW: registers 41.8, macros 16.2,
                                                                              clock tree 13.4; full-rate 101.7, idle
                                                                              70.4; gate the load-condition banks
36  99d4eed  low_power, final +0.464  0     +0.039  0        0     792,829    one buffer at a gate whose sinks the
                                                                              tree split; 61.58 mW (A)
36  94cd13b  low_power, final +0.729  0     +0.022  0        0     795,360    released load conditions kept under
                                                                              superset gates; 61.07 mW (B)
37  e9982e2  low_power,       +0.828  0     +0.046  0        0     795,360    low_power signed off: 61.07 mW against
             sign-off,                                                        72.0 mW; release bars met
             release
38  18c7199  make signoff     +0.828  0     +0.046  0        0     795,360    nine layouts at their checksums; six
                                                                              sign-offs passed before the session
                                                                              ended: release 1.6 is 18c7199
39  a8edd53  RTL bench        n/a     n/a   n/a     n/a      n/a   n/a        carry register and one encoder stage:
                                                                              100%, 100%, 8 cycles (was 82%, 9)
40  ec287cb  base, sign-off   +0.730  0     +0.068  0        0     776,668    skew over every sink 1.114 ns, missed
40  ec287cb  ECO, sign-off    +0.438  0     +0.035  0        0     780,087    438 changed, no diode; skew missed
40  ec287cb  fast, sign-off   +0.585  0     +0.015  0        0     795,926    tree bounded to 0.3 ns: skew 0.502 ns
40  ec287cb  fast_b, sign-off +0.585  0     +0.015  0        0     795,970    eight inverters in fill
40  ec287cb  compact,         +0.669  0     +0.028  0        0     811,336    SRAM lead kept: skew 1.333 ns, missed
             sign-off
40  ec287cb  compact_m1,      +0.668  0     +0.028  0        0     811,336    gate list remapped, 24 chain buffers
             sign-off
40  ec287cb  deep, sign-off   +0.429  0     +0.006  0        0     820,359    SRAM lead kept: skew 1.292 ns, missed
40  ec287cb  low_power,       +1.068  0     +0.007  0        0     777,051    60.45 mW; skew 0.459 ns
             sign-off
41  a77390a  base, sign-off   +0.426  0     +0.058  0        0     786,092    tree bounded over every sink: skew
                                                                              0.435 ns, met
41  a77390a  ECO, sign-off    +0.611  0     +0.036  0        0     790,088    479 changed, no diode; skew 0.462 ns
41  a77390a  production_b,    +0.618  0     +0.035  0        0     790,131    487 changed, eight inverters; skew
             sign-off                                                         0.462 ns
41  a77390a  make signoff     n/a     n/a   n/a     0        0     n/a        nine layouts at their checksums; top
                                                                              trials of compact and compact_m1
                                                                              fail on Metal5 in the keep-out
=== ======== ================ ======= ===== ======= ======== ===== ========== ======================================

Runs 01 and 02 used the RTL just before its first commit, with a frame FIFO
of four frames. Run 03 is read from the sign-off command's timing and
layout groups, and runs 04, 08, 09 and 10 from its whole runs. Run 05 and the
ECO rounds are read from the flow's own timer, run 07 from the command's
timing groups, and hold at placement is taken with ideal clocks. Runs 06
and 07 worked on the base of run 04, before the AXI readies became
registers. From run 07 on, hold of the production revision is at 60 ps of
uncertainty. The figures of runs 08 to 10 are also in ``signoff.csv``.
Runs 13 and 14 time the 150 MHz grade at 6.666 ns with 60 ps of hold
uncertainty in the flow's own timer, and runs 15 and 16 are whole runs of
the sign-off command on it. Run 17 gives the sign-off figures of the two
start layouts that it read, run 18 the flow's own figures of the B layouts
(first line ``production_b``, second ``fast_b``) with the router markers
on touched nets, and run 19 the sign-off figures of both. Run 20 lists the
five revisions in the order base, production, fast, ``production_b``,
``fast_b``. Runs 21 to 23 of the compact revision are read from the flow's
own timer and the band report, with hold at 60 ps of uncertainty, run 22
at the placement of trial I that was kept, and run 24 from the sign-off
command's whole runs, and run 25 gives the compact revision's figures of
its clean-checkout sign-off. Run 26 reads the port budget references on the
trees of run 27's clean checkout and gives no slack, and run 27 gives the
compact revision's figures of the whole clean-checkout run.
Runs 28 and 29 of ``compact_m1`` are read from the flow's own timer on the
start and final layouts, with hold at 60 ps of uncertainty, run 30 from
the sign-off command's whole runs, and run 31 gives ``compact_m1``'s
figures of the whole clean-checkout run.
Run 32 of ``deep`` is read from the flow's own timer, trial A at its
detailed route, which stopped on one limit violation, and run 33 from the
sign-off command's whole run. Run 34 gives ``deep``'s
figures of the whole clean-checkout run.
Run 35 reads the production layout's power alone and gives no slack. Run
36 of ``low_power`` is read from the flow's own timer, with hold at 60 ps
of uncertainty, and run 37 from the sign-off command's whole run.
Run 38 gives ``low_power``'s figures of the clean-checkout run, which did
not end within the session.
Run 39 gives the workload bench's figures on the RTL alone. Run 40 gives
each revision's whole sign-off run, except ``production_b``, whose run did
not end (its flow figures: setup +0.430 ns, hold +0.034 ns). Run 41 gives
the whole sign-off runs of the base, production and ``production_b``
layouts built again with the bounded tree.
