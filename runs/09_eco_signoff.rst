.. ============================================================================
.. 09_eco_signoff.rst  Production ECO on the rebuilt base and its sign-off
.. ============================================================================

===============================================
Run 09: production ECO on the rebuilt base
===============================================

The ECO stage of runs 06 and 07 was run unchanged on the base of run 08
(``make eco-scope eco``, 4 threads at first). It is the layout that the
production revision is delivered from.

Scope
=====

With the production constraints, the base meets hold at 60 ps, but only
just at the fast corner (+0.003 ns). It meets it at all because the base
flow repairs hold with 50 ps of margin over its 40 ps uncertainty, of which
routing leaves about 23 ps. Hold is still repaired and signed off on the ECO
layout, whose first round restores +0.045 ns. 107 signal nets in functional
mode and 111 in shift mode break 0.8 ns at the slow corner. Almost all run through a
channel of a macro row. The next table gives the scope report.

=========== ========= ========= ================== ==================== =========== =====
scene       setup WNS hold WNS  ends under 30 ps   nets > 0.8 ns        of which    other
                                                                        channel
=========== ========= ========= ================== ==================== =========== =====
func slow   +0.441    +0.198    0                  107                  99          8
func fast   +2.776    +0.003    1                  0                    0           0
shift slow  +33.268   +0.207    0                  111                  103         8
shift fast  +37.168   +0.007    1                  0                    0           0
=========== ========= ========= ================== ==================== =========== =====

No net over the limit is on an SRAM pin, a port, a clock-gate enable or a
net of high fanout, and no clock-path pin is over 0.6 ns. The base has
47,679 counted cells (fillers left out), so the change budget is 1,907.

Two faults and their fixes
==========================

The first ECO on this base closed in three rounds, but the change check
failed::

    FAIL  g_lane\[0\].u_lane.u_hit_encoder.stage_tot\[43\]$_DFF_P_ (sg13g2_sdfrbpq_1) was moved
    CHECK ECO CHANGES: FAIL (1 faults)

The flop had moved one site to the left with a neighbouring buffer. The
stage locked only the cells that were unchanged at the start of a round
around legalization, and a resize next to the flop had shifted it before
that. Flops, macros and clock cells are now locked for the whole stage
(commit 25c1032).

With that lock, and at the 8 threads that ``make`` uses, two nets stayed
over the limit for five rounds (0.92 ns at the input of a channel buffer)
and the stage failed. The buffer had been put in the 10 um gap between the
right-hand ToT macro of row A and the core's side, which the stage took for
a channel. Only gaps of the planned channel width (80 um) now count as
channels, and the stage closed in three rounds.

Rounds
======

The next table gives the figures after each round of the final run, in the
layout tool's timer on extracted wires, with hold at 60 ps. Setup is at the
slow corner and hold at the fast corner.

======== ========= ========= ========== ============== ======== =========
round    setup WNS hold WNS  hold WNS   nets > 0.8 ns  cells    hold cell
         func      func      shift      func, shift    changed  area
======== ========= ========= ========== ============== ======== =========
base     +0.441    +0.003    +0.007     107, 111       0        1.115%
1        +0.445    +0.045    +0.045     12, 12         222      1.114%
2        +0.404    +0.047    +0.047     1, 1           269      1.114%
3        +0.412    +0.047    +0.047     0, 0           272      1.114%
======== ========= ========= ========== ============== ======== =========

The ECO added 136 buffers, resized 135 cells and moved one buffer of the
base, 272 changes against the budget of 1,907 (14%). No cell was removed,
and no flop, macro or clock-tree cell changed.

Checks and sign-off
===================

The own checks of the production layout passed: the change check (272 of
1,907), the production limits in both modes at both corners (worst signal
net 0.719 ns at the slow corner in the flow's extraction), the clock tree
(0.279 ns worst tree slew, skew 0.346 ns slow and 0.217 ns fast), hold
cells (1.11% of cell area), keep-out, TopMetal2, scan flush of the six
chains and the four-state check of the ECO netlist. The ECO netlist was
proved equal to the unchanged RTL (exit 0).

The whole sign-off run with the production configuration (``signoff run
signoff/warrigal_enc_eco.toml --record``) ended in SIGNOFF PASS after 37
minutes::

    PASS  frozen       6 of 6 items passed, 242 s
    PASS  electrical   19 of 19 items passed, 102 s
    PASS  slack        42 of 42 items passed, 110 s
    PASS  drc          3 of 3 items passed, 2223 s
    figures: ... cell_area_um2=8.0745e+05 wire_length_um=3.336e+06 power_mw=80.709
             period_ns=7.5 setup_slack_ns=0.49676 hold_slack_ns=0.045341
    SIGNOFF PASS warrigal_enc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no change to the logic beyond sizes and buffers, the
clock tree, the ports, the pins or the outline. It counts 61 cells as
moved, because it also counts the resized cells that moved, which the
change check counts once as resized. The worst slew of the electrical check
is 0.726 ns at the slow corner (``remap12405/B``), against 0.8 ns from the
production constraints. Setup is limited by lane 3's column merge into its
event table (+0.497 ns), and hold at the fast corner by 60 ps of
uncertainty (+0.045 ns).

The table compares the production revision with the base of run 08, both
from the sign-off command.

=========================== ============== ==============
figure                      base, run 08   production
=========================== ============== ==============
setup slack, slow (ns)      +0.491         +0.497
hold slack, fast (ns)       +0.039 (40)    +0.045 (60)
worst net slew, slow (ns)   1.063          0.726
cell area (um2)             805,581        807,452
wire length (m)             3.35           3.34
power, workload (mW)        80.7           80.7
IR drop VDD / VSS           0.21% / 0.11%  0.22% / 0.11%
=========================== ============== ==============

The hold slack is given with its uncertainty in ps.
