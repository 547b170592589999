.. ============================================================================
.. 07_eco_rounds.rst  Repair rounds of the production ECO
.. ============================================================================

==================================
Run 07: production ECO, its rounds
==================================

The ECO stage (``make eco``, ``flow/eco.tcl``) ran on the base layout of
run 06 with four threads and took one minute. It closed in three rounds.
The next table gives the figures after each round, in the layout tool's
timer on extracted wires, and those of the sign-off command's frozen,
slack, electrical, sdc and clocks groups on the final layout. Slack is in
ns, and hold is at the 60 ps uncertainty.

============== ========= ========= ========= ========== ========== ============ ========= =========
round          setup WNS hold WNS  hold WNS  hold WNS   hold WNS   nets > limit cells     hold cell
               func slow func slow func fast shift slow shift fast slow, fast   changed   area
============== ========= ========= ========= ========== ========== ============ ========= =========
base           +0.815    +0.153    +0.038    +0.153     +0.038     154, 0       0         0.199%
1              +0.304    +0.137    +0.032    +0.137     +0.032     19, 2        313       0.197%
2              +0.410    +0.137    +0.032    +0.137     +0.032     2, 0         383       0.197%
3              +0.401    +0.137    +0.032    +0.137     +0.032     0, 0         385       0.197%
sign-off       +0.502    +0.133    +0.032    +0.133     +0.032     0, 0         385       0.197%
============== ========= ========= ========= ========== ========== ============ ========= =========

The change budget is 1,880 cells. The ECO added 181 buffers, resized 192
cells and moved 12, all buffers, inverters and gates of the combinational
logic. No cell was removed, and no flop, macro or clock-tree cell changed.
The sign-off command's frozen group passed with no change to the logic
beyond sizes and buffers, the clock tree, the ports, the pins or the
outline. It counts 107 cells as moved, because it also counts the resized
cells that moved, which the change check counts once as resized.

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 95 s
    PASS  electrical   19 of 19 items passed, 96 s
    PASS  slack        42 of 42 items passed, 96 s
    PASS  clocks       13 of 13 items passed, 359 s
    PASS  sdc          22 of 22 items passed, 360 s
    slew/func/slow_1p08V_125C pass 0 pins over; worst load_slew15469/A 0.7626 ns (at most 0.8)

Round 1 repaired 320 slew faults by resizing 234 cells and inserting 122
buffers, and hold repair found nothing under its margin. Setup fell to
+0.304 ns because the new buffers of the channel nets sit on the straight
line over the macros, and the router takes those nets through the
channels. Of the 19 nets left over the limit, all crossed a macro row. Round
2 gave each of them a buffer at the mouth of the channel nearest its pins,
and round 3 mended the last two. The worst setup path now runs from the
column merge of lane 1 to its event table through such a channel, behind
five buffers, with +0.40 ns in the layout tool and +0.50 ns at sign-off.

Two trials failed before. Without the channel buffers, three rounds left
two nets over the limit, the worst at 1.47 ns at the right end of row A,
and five rounds still left one of 0.91 ns at its left end. Each round added
buffers on the straight line, and the router took the new nets round the
row. With the
layout tool's default hold repair, 342 hold buffers were added in round 1
to pad 371 endpoints that met the margin, for coupling that no limit asks
for. The stage therefore repairs only the endpoints under the margin.

The scope and the stage were run again from the same base and gave the
same figures. The own checks of the production layout passed: scan flush
of all six chains, the four-state check, hold cell area (0.197%), keep-out,
TopMetal2 spacing, the change check (385 of 1,880) and the clock tree
(0.275 ns worst tree slew and 0.241 ns skew at the slow corner). The ECO
netlist was proved equal to the RTL from which the base was built. Against
the current RTL, whose AXI readies are registered since, the proof failed
on 36 points, as it must. The drc, lvs, antenna, routing, power and other
groups of the sign-off command were not run on the production layout.

The command cannot hold the production margins by its configuration. The
locked limits give 1.2 ns and 40 ps. Setting ``max_slew_ns`` to 0.8 in the
production configuration is refused as an override of an included value,
and clock entries with 60 ps of hold uncertainty are accepted but do not
bind, since the locked entry for each clock matches first. A probe
configuration that timed the production layout with the base constraints
passed the sdc check. The electrical check does read the 0.8 ns of the
production constraints, and its worst pin is quoted above.
