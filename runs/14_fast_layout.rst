.. ============================================================================
.. 14_fast_layout.rst  Layout of the 150 MHz grade
.. ============================================================================

=======================================
Run 14: layout of the 150 MHz grade
=======================================

The ``fast`` revision was laid out from the frozen RTL with the constraints
of the grade (``make fast``), first with the released scripts alone and then
with one change after another, each taken from the scope of run 13 or from
the failing paths of the trial before it. Every trial ran the whole flow
from synthesis to the finished layout in a scratch build folder at 8
threads, in about five minutes. The figures are from the flow's own stage
summaries: setup at the slow corner and hold at the fast corner, both in the
functional mode with 60 ps of hold uncertainty, and skew as the spread of
the late register clock arrivals at the slow corner. Reset figures are from
``flow/fast_scope.tcl`` on the finished layout.

1. Trials
=========

The next table gives each trial with its change and its figures in ns.

===== ================================================ ======= ======== ======= ====== ====== ======= ==================
trial change                                           placed  global   final   hold   skew   limits  reset tree
                                                                route                          left
===== ================================================ ======= ======== ======= ====== ====== ======= ==================
A     released scripts, synthesis at high effort       +0.349  -1.417   +0.069  +0.028 0.318  12      repair buffers
B     read registers at their pins, reset tree of four +0.683  +0.005   +0.336  +0.035 0.243  0       4 to 34 cells,
      levels, clock wires of Metal4 and Metal5, repair                                                5.18 ns
      wire limit 600 um and 20% margin
C     lower two tree levels kept from repair, repair   +0.683  -0.249   +0.562  +0.041 0.237  2       n/a
      after timing repair on global routes
D     five routed repair rounds                        +0.683  -0.249   +0.559  +0.041 0.248  2       n/a
E     buffers in the channels of macro rows            +0.683  -0.249   +0.559  +0.041 0.248  0       12 to 26 cells,
                                                                                                      4.50 ns
F     lower levels by band, 8x repeaters every 400 um  n/a     +0.329   +0.586  +0.043 0.378  0       15 to 26 cells,
      on the upper levels                                                                             4.37 ns
G     whole tree kept from repair, tree skew bounded   n/a     n/a      n/a     n/a    n/a    n/a     n/a
      to 0.15 ns; stopped after the tree
H     G with each SRAM clock taken 2 or 3 nets up the  n/a     +0.555   +0.181  +0.025 0.498  0       n/a
      tree through a buffer
I     whole tree kept from repair, no skew bound       n/a     +0.275   +0.039  +0.062 0.239  0       8 to 11 cells,
                                                                                                      2.25 ns
J     I with routed setup repair up to 0.1 ns          n/a     +0.275   +0.100  +0.062 0.240  0       8 to 11 cells,
                                                                                                      2.25 ns
K     J with the tree aimed at 0.17 ns of clock-pin    n/a     +0.535   +0.457  +0.020 0.242  0       8 to 11 cells,
      slew                                                                                            2.26 ns
===== ================================================ ======= ======== ======= ====== ====== ======= ==================

Trial A failed at global routing on a read path of lane 0, whose register
lay far from its SRAM: a 1x buffer drove 0.436 pF with a slew of 2.74 ns.
Its routed repair left 12 nets over 0.8 ns. With the read registers on sites
at their pins (trial B) the read registers lie 13 to 22 um from the pins
that drive them, against up to 525 um on the released layout, and the worst
read path has +1.04 ns. The reset tree of trial B was taken apart by
electrical and timing repair into chains of 1x and 2x buffers, 4 to 34
cells deep.

In trial C the global routes left one encoder path of lane 0 at -0.249 ns,
behind an ``sg13g2_a21oi_2`` driving 258 fF at 1.68 ns of slew, which routed
repair mended. Two write-data nets of lane 0 stayed at 0.841 and 0.812 ns
through five rounds (trial D). They run from the column-port registers in
the top band round the 256x64 macro, which stands flush with the core's
side, to its pins, and repair buffers them on the straight line over the
macro, where no cell can stand. The channel buffers of the production ECO
(trial E) mended both.

Trials F to I rebuilt the reset tree. The groups of its two lower levels lie
in one band between the macro rows, so that their wires never go round a
row, and each branch of the upper levels longer than 400 um gets its own 8x
repeaters. With the upper levels left to repair (trial F), repair strung
1x and 2x buffers into them again. Kept from repair as a whole (trial I),
the tree is 8 to 11 cells deep with at most four single loads in a row, and
the release reaches every reset pin 2.25 ns after the synchronizer's output
at the slow corner, against 5.65 ns on the released layout (run 13).

Trials G and H tried a tree built to a skew bound of 0.15 ns, an option of
the layout tool's tree builder. The bounded tree clocks the SRAMs with their
registers (leads of 0.08 to 0.11 ns), and the flow's check of the SRAM
clock lead stopped trial G.
Taking each SRAM's clock from higher up the tree restored the lead, but the
routed register skew came out at 0.475 ns (midway values), worse than
without a bound, because the tree is balanced on placed wires and the
routed clock nets go round the macro rows. The bound was dropped.

Trial I kept 0.039 ns of setup on paths between lanes, whose long nets
repair had buffered with 1x and 2x cells after global routing (lane 2's
``head_valid`` to lane 3's ``oldest_discarded``). Routed repair now also
takes setup to 0.1 ns where it lies under that, which took one more round
(trial J).

The sign-off run of trial J's layout failed its clock check on two pins of
the readout queue, at 165.5 ps of clock slew at the typical corner against
the command's 150 ps (0.209 ns at the slow corner)::

    FAIL  clocks       11 of 13 items passed, 263 s
            fail slew/func/typ_1p20V_25C: 165.54 ps (at most 150), u_readout_ctrl.queue[13]$_DFFE_PP_/CLK; 2 of 7104 pins over

The tree builder aims at the constraints' clock-path limit of 0.6 ns, and
the ratio of typical to slow slew on those pins is 0.79, so the tree stage
now aims at 0.17 ns at the slow corner (trial K). The worst clock pin then
has 0.139 ns at the slow corner, and the rebuilt tree also gave setup back
(+0.457 ns). Hold at the fast corner came out at +0.020 ns, above 0 but
under the repair margin, at three endpoints.

2. Chosen layout
================

Trial K is the fast revision (``make fast`` at commit 54e8bc9). The next
table compares it with the released base layout at the same constraints
(run 13), from ``make fast-report`` and ``make fast-scope``.

======================================= ============== ==============
figure (ns, slow corner unless noted)   released base  fast revision
======================================= ============== ==============
setup WNS                               -0.393         +0.457
hold WNS, fast corner                   +0.003         +0.020
read registers from their pins (um)     up to 525      13 to 23
worst read path                         +0.223         +0.895
merger fill-offset loop                 -0.306         +0.562
reset release to the latest pin         5.651          2.257
reset recovery                          +0.002         +3.531
reset removal, fast corner              +0.129         +0.107
register clock skew (midway)            0.331          0.230
register clock skew, fast (midway)      0.209          0.146
SRAM lead over their read registers     0.35 to 0.92   0.35 to 0.79
hold cells, share of cell area          1.12%          0.31%
nets over 0.8 ns                        107            0
======================================= ============== ==============

The sign-off run of the fast revision (run 15) gives the figures of
record.

The read registers of every lane now stand in the middle channel, but the
first encoder stage of lanes 1 and 3 is still placed below row B with the
packers, so the read data's encoded form crosses row B as in the released
layout. The next table gives the signal nets that cross each macro row
(``scripts/row_crossings.tcl`` on the final layouts) against the plan's
figure of about 660 a row. Neither layout comes near it, and the fast
revision's crossings are a few percent higher.

================================ ============ ============ ==========
figure                           plan         released     fast
================================ ============ ============ ==========
nets across row A                about 660    880          913
nets across row B                about 660    717          753
read registers in the middle     372          273          372
encoder registers below row B    0            230          209
================================ ============ ============ ==========

The reset release and its slack at both corners, from the same report, are
given in the next table in ns.

====== =========================== ========= =========================
corner release to the latest pin    recovery  removal, func and shift
====== =========================== ========= =========================
slow   2.257                       +3.531    +0.821, +0.457
fast   0.947                       +5.187    +0.280, +0.107
====== =========================== ========= =========================

3. Not checked
==============

The trials were judged by the flow's timer with its own extraction, not by
the sign-off command. The skew of the trials in the first table is the late
spread that the stage summaries give, and only trials F, H, I and K were also
read with midway values. Each trial was run once at 8 threads, so a figure
that moved by a few tens of ps between trials may owe as much to placement
as to the change.
