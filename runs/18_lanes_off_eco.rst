.. ============================================================================
.. 18_lanes_off_eco.rst  ECO stage of the two B revisions
.. ============================================================================

======================================
Run 18: ECO stage of the B revisions
======================================

``make production_b`` and ``make fast_b`` run the ECO stage of the change
chosen in run 17 on the final databases of the production revision and of
the 150 MHz grade, at the flow's eight threads. The stage has three
sessions and a splice.

1. ``flow/lanes_off_edit.tcl`` reads the start database, works out every
   edit on the unchanged netlist, moves the reader pins, places each new
   inverter in place of a fill cell and closes the rest of the fill's width
   with smaller fill, and removes the wiring of every net whose pins
   changed (the touched nets).
2. ``flow/lanes_off_route.tcl`` reads the edited DEF in a scratch session,
   makes every other routed net special with its wires and vias as special
   shapes, and routes the touched nets alone.
3. ``flow/splice_nets.py`` copies the touched nets' routing into the edited
   DEF.
4. ``flow/lanes_off_final.tcl`` reads the spliced DEF, checks placement,
   supplies and antennas, writes the database, DEF and netlist, extracts
   both corners and times both modes, and stops on an antenna fault, a net
   over 0.8 ns, a clock pin over its limit or a failing scene.

No repair round runs and no start cell moves. Every run of the stage, the
failed ones included, is listed below.

1. Attempts
===========

=== ============== =========================================================== ====================================================
try revision       result                                                      fix for the next try
=== ============== =========================================================== ====================================================
a   production_b   the detailed router found no access point for the pin Y     fill under a Metal1 or Metal2 shape of another net
                   of ``lane_enable_write_inv_0``, placed in fill under        is passed over (14 fills for that inverter)
                   held Metal2 wires
b   production_b   a special box of 145 x 45 nm, a router patch, is odd in     such a patch grows by 1 nm, in the scratch session
                   both sides, which special wiring refuses (ODB-0465)         only
c   production_b   1,675 router markers, every one between held shapes         only markers that name a touched net or a new cell
                   (1,667 off grid from the grown patches, 6 spacing, 2        count
                   width), none on a touched net
d   production_b   built: setup and hold as the start, 0 antenna nets          none
d   fast_b         stopped on ``max_length12494/A`` at 0.847 ns: ``net3897``   routing allowed up to Metal5, as in the flow
                   ran 2,107 um where the start had 491, over Metal2 to
                   Metal4
e   fast_b         0.87 ns: ``net3897`` ran 2,037 um, 1,410 of them on Metal5, global routing without rip-up
                   round the SRAMs of row A
f   both           built, 0 markers on touched nets, 0 antenna nets            none
=== ============== =========================================================== ====================================================

The global router counts the held nets' wires as demand and found the
channels beside the SRAMs full, though the touched nets' own tracks were
free again, so its rip-up sent ``net3897`` round row A. Its first pattern
route was direct, and the detailed router, which sees the real shapes,
found room along it (375 um in a trial). Runs d and e also built
``production_b``, with the same figures as run f.

2. Figures
==========

The next table gives the flow's figures of the final layouts against their
start layouts (runs 09 and 14), from ``final_summary.rpt``. Slack is in ns,
setup in the functional mode at the slow corner and hold at the fast
corner.

============== ======== ======== ======= ======= ======== ======== ============ ============
revision       setup    setup    hold    hold    cells    cells    touched      reader and
               start    final    start   final   start    final    nets         write pins
============== ======== ======== ======= ======= ======== ======== ============ ============
production_b   +0.412   +0.412   +0.047  +0.047  47,807   47,811   22           12 and 4
fast_b         +0.457   +0.457   +0.020  +0.020  47,801   47,807   20           10 and 4
============== ======== ======== ======= ======= ======== ======== ============ ============

No net exceeds 0.8 ns and no clock pin its limit in either layout. The
worst clock-tree slew (0.279 and 0.234 ns) and the spread of register
arrivals (0.363 and 0.241 ns) are those of the start layouts. DEF checksums
are ``4ed9d5e18b28...`` (``production_b``) and ``c9bdc24638ca...``
(``fast_b``).

3. Layers and clock wires
=========================

``make production_b-compare`` and ``make fast_b-compare`` compare each GDS
with its start, layer by layer, and each DEF's clock nets wire by wire. The
next table gives the mask layers that differ.

============== ====================================== ======================================= ==================
revision       below Metal1                           Metal1 to Metal5 and vias               unchanged
============== ====================================== ======================================= ==================
production_b   Activ, GatPoly, Cont, pSD, NWell at    Metal1 to Metal5, Via1 to Via4          TopVia1, TopMetal1,
               the 4 inverters and their fill                                                 TopVia2, TopMetal2
fast_b         Activ, GatPoly, Cont, pSD, NWell at    Metal1 to Metal5, Via1 to Via4          TopVia1, TopMetal1,
               the 6 inverters and their fill                                                 TopVia2, TopMetal2
============== ====================================== ======================================= ==================

The layers below Metal1 differ only inside the new inverters and their
fill, which the comparison checks. Metal5 and Via4 differ because some
touched nets had Metal5 in the start layouts. All 1,203 clock nets
(51,229 wires) are unchanged in both layouts. The comparisons fail on an
Activ box drawn in the top cell and on a clock wire moved by one track
(``make production_b-compare-bad``, ``make fast_b-compare-bad``).

4. Timing of the changed paths after the change
===============================================

The next table repeats the table of run 17, section 4, on the final
layouts, in ns.

================ =================== ============ ============ ============ ============
revision         class               func slow    func fast    shift slow   shift fast
================ =================== ============ ============ ============ ============
production_b     fan-out, setup      +2.744       +5.590       +45.244      +48.090
production_b     fan-out, hold       +0.697       +0.232       +0.697       +0.232
production_b     gate enables, hold  +2.054       +0.714       +2.054       +0.714
production_b     AXI reset, removal  +1.801       +0.676       +1.593       +0.576
fast_b           fan-out, setup      +1.413       +4.567       +44.747      +47.901
fast_b           fan-out, hold       +0.588       +0.187       +0.587       +0.187
fast_b           gate enables, hold  +1.707       +0.640       +1.707       +0.640
fast_b           AXI reset, removal  +1.437       +0.525       +1.106       +0.365
================ =================== ============ ============ ============ ============

The fan-out loses 0.55 ns of setup in ``production_b`` and 0.12 ns in
``fast_b``, where readers moved to the bits' own outputs, and keeps over
1.4 ns. Hold of the fan-out gains, and the gate enables and the reset pins
are within 2 ps of the start. Recovery at the bits stays over +11 ns.
