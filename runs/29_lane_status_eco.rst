.. ============================================================================
.. 29_lane_status_eco.rst  ECO stage of compact_m1
.. ============================================================================

====================================
Run 29: ECO stage of ``compact_m1``
====================================

``make compact_m1`` applies the gate list of run 28
(``eco/lane_status/gates.txt``) to the final database of ``compact`` at the
flow's eight threads. The stage has three sessions and a splice.

1. ``flow/lane_status_edit.tcl`` reads the start database, checks the list
   (the refusals are in section 5), connects the spare pins and moves the
   five ``D`` pins, and sorts the changed nets. Nets that only gain a load
   keep their wiring (joined nets). New nets, nets that lost a pin and the
   spare tie nets that lost a load lose their wiring (routed nets).
2. ``flow/lane_status_route.tcl`` reads the edited DEF in a scratch
   session, makes every other net special with its wiring as special
   shapes, and routes on Metal1 to Metal4 only. The routed nets are routed
   whole and the joined nets from their own wiring, which the router loads
   and extends.
3. ``flow/splice_branches.py`` copies both kinds into the edited DEF. It
   refuses new wiring on Via4 and above, and a start element of a joined
   net that the new wiring does not cover.
4. ``flow/lane_status_final.tcl`` checks placement, supplies and antennas,
   writes the database, DEF and netlist, extracts both corners, times both
   modes and stops on an antenna fault, a net over 0.8 ns, a clock pin over
   its limit or a failing scene.

No cell is added, removed, moved or resized, no repair round runs and no
fill is removed. The route stage also stops if the cell count changes.

1. Attempts
===========

=== ================================================================ ====================================================
try result                                                           fix for the next try
=== ================================================================ ====================================================
a   3 antenna nets, ``lane_status_enable_0_2``, ``_2_4``, ``_3_2``   the router's own cure of antennas by bridges,
    (Metal3 cumulative ratio 293 against 200 at a buffer or AOI      ``-bridge_antennas -no_timing``, so that no
    input after 440 to 510 um of Metal3), and one short between      repeater can be added
    ``lane_status_enable_1_2`` and the tie net ``spare_84_low`` at
    (802.5, 247.3) um on Metal3, beside the pins of group 84
b   the same: the cure runs at the end of a closed route only,       bridges by ``repair_antennas -jumper_only`` after
    and the held shapes leave markers of their own, so the           the route, then one more route; the third
    route does not close                                             repeater of lane 1 in group 82, 58 um to the right
                                                                     of the crowded pins of group 84
c   0 markers on changed nets, 0 antenna nets, 4 bridges on          none
    Metal4; built
=== ================================================================ ====================================================

Every try reported about 2,170 markers in all, each between held shapes
alone, as in run 18. A marker that names a changed net counts. In try c
the splice first put back the start elements that the router had left out
of joined nets. Each of those five was a wire split where the branch joins
it, or a pin patch that a new wire covers, so the splice now checks that
cover and writes the router's wiring alone.

2. Figures
==========

The next table gives the flow's figures of the final layout against its
start (run 23), from ``final_summary.rpt``, in ns.

============== ======== ======== ======= ======= ======== ======== ========= =========
revision       setup    setup    hold    hold    cells    cells    routed    joined
               start    final    start   final   start    final    nets      nets
============== ======== ======== ======= ======= ======== ======== ========= =========
``compact_m1`` +0.945   +0.946   +0.069  +0.069  49,865   49,865   51        9
============== ======== ======== ======= ======= ======== ======== ========= =========

The next table gives the worst slack of the whole layout in each scene,
setup over hold, in ns. No scene moves by more than 3 ps.

============ ================= =================
scene        ``compact``       ``compact_m1``
============ ================= =================
func slow    +0.945 / +0.263   +0.946 / +0.263
func fast    +2.822 / +0.069   +2.824 / +0.069
shift slow   +33.665 / +0.267  +33.662 / +0.270
shift fast   +37.286 / +0.095  +37.284 / +0.095
============ ================= =================

The 51 routed nets are 28 new nets, the five old ``D`` nets and 18 spare
tie nets. The nine joined nets are the four enables, the read strobe and
four decode nets. The new nets hold 8,164 um of wire, 7,602 um of it in the
four enable chains. The worst clock-tree slew (0.284 ns) and the spread of
register arrivals (0.383 ns) are those of the start. The DEF checksum is
``4590ae5b59ec...``.

3. Changed paths and nets
=========================

The next table gives the worst slack of the paths that the change makes or
lengthens, from ``build/compact_m1/changed_paths.rpt``, in ns, setup over
hold.

===================== ================= ================= ================= =================
paths                 func slow         func fast         shift slow        shift fast
===================== ================= ================= ================= =================
enable to read data   +3.589 / +1.896   +5.925 / +0.666   +46.089 / +1.896  +48.425 / +0.666
address to read data  +5.441 / +0.607   +7.487 / +0.198   +36.365 / +0.675  +38.443 / +0.238
read data ``D`` pins  +3.016 / +0.607   +5.724 / +0.198   +36.358 / +0.675  +38.443 / +0.238
from enable registers +2.606 / +0.500   +5.460 / +0.164   +45.106 / +0.500  +47.960 / +0.164
===================== ================= ================= ================= =================

Against run 28, the read data setup slack fell by 0.28 ns and its hold slack
by 37 ps at the fast corner, and both stay clear of 0 with the 60 ps hold
uncertainty, so no short path needed a longer route. The enable paths have
3.6 ns of setup slack in the one ``clk`` period of 7.5 ns. The port paths
through the new decode meet the AXI input budget of 6 ns with 5.4 ns to
spare.

The next table gives the worst slew at a load of the longest new nets over
all four scenes, with their wire length.

=========================== ====== ======= =========================== ====== =======
net                         slew   length  net                         slew   length
=========================== ====== ======= =========================== ====== =======
``lane_status_enable_3_3``  0.481  625 um  ``lane_status_enable_1_3``  0.378  549 um
``lane_status_enable_3_4``  0.404  609 um  ``lane_status_enable_0_1``  0.374  502 um
``lane_status_enable_1_1``  0.384  618 um  ``_27759_`` (bit 4 ``D``)   0.495  98 um
=========================== ====== ======= =========================== ====== =======

No changed net is over 0.8 ns. ``_27759_`` is driven by an ``nand4_1``
that now reaches the ``a22oi`` of group 0, 88 um away.

4. Channels, layers and clock wires
===================================

``scripts/band_scope.py`` on the final DEF counts the signals across the
macro rows by channel. The left channels carry lanes 0 and 1.

====== ===================== =====================
row    ``compact`` (run 23)  ``compact_m1``
====== ===================== =====================
A      233, 138, 218         235, 139, 219
B      283, 121, 222         285, 122, 223
====== ===================== =====================

``make compact_m1-compare`` compares the GDS with that of ``compact``,
layer by layer, and the DEF's clock nets wire by wire. Metal1 to Metal4 and
Via1 to Via3 differ. No layer below Metal1 differs and no cell, and Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged. Every
clock net is unchanged. The comparison fails on an Activ box and on a
Metal5 box drawn in the top cell, and on a clock wire moved by one track
(``make compact_m1-compare-bad``).

5. Gate list and splice checks
==============================

``make compact_m1-edit-bad`` runs the edit on 13 bad gate lists in
``tests/cases/``, and each is refused with its own message and nothing
written: a spare line naming a non-spare (an unlisted move), a new
instance, a missing pin, a used spare, an AND-term input left on a tie net,
two drivers, a new net without a driver or a load, a spare output with no
load, a moved driver, a joined spare with its output open, a net name
without the new prefix, and a clock net. The check that compares every
non-spare pin with the start cannot be reached from a gate list, because
the script connects only the pins that the list names. It was seen to fail
once on a copy of the script that also moved ``s_axi_rdata[3]``'s ``D``
pin. ``make compact_m1-splice-bad`` gives the splice a start wire of the
read strobe moved by one track and a Metal5 wire on a routed net, and both
are refused.

6. Proofs
=========

``make compact_m1-equivalence`` proves the final netlist equal to the
twice-patched RTL with scan held off: ``Verdict: EQUIVALENT (exit 0)``.
``make compact_m1-equivalence-compact`` runs the same proof against the
``compact`` RTL, which fails at ``s_axi_rdata[0]`` (``Verdict:
NOT-EQUIVALENT (exit 1)``), and then proves a copy of the final netlist
with the five moved ``D`` pins put back equal to the ``compact`` RTL
(``EQUIVALENT (exit 0)``). The change therefore lies at
``s_axi_rdata[4:0]`` alone.

7. Own checks
=============

``make compact_m1-own-checks`` passed: scan flush of the six chains (1,184
flops each), the four-state check (14 control outputs known for 40
cycles), hold cells at 2.05% of cell area, utilization 68.45% with the
keep-out clear, no TopMetal2, the clock tree in both modes at both corners
(worst tree slew 0.284 ns, skew 0.365 ns at the slow corner), and the
floorplan check. The floorplan check names the 28 spare cells used, all of
the list, and reports that the 91 groups whose NAND, NOR and AOI gates are
all still free reach every row point within 284.2 um, at (10.1, 130.4) in
the bottom left corner beside groups 0 and 15. With every group counted,
the reach stays 148.4 um. Without the gate list the same placement fails
the check on every used spare (``make compact_m1-check-floorplan-bad``).
