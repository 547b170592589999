.. ============================================================================
.. 11_abstract_trial.rst  Abstract footprint and the chip top trial
.. ============================================================================

====================================================
Run 11: abstract footprint and the chip top trial
====================================================

The abstracts of release 1.0 were written by the layout tool's abstract
writer with every layer in use closed over the whole outline. Metal1 to
TopMetal1 each held one rectangle from (0, 0) to (2664, 892.08), the
keep-out included, and the abstract had no footprint. A chip top reading it
sees the radiation monitor's cells overlap the block, and its router finds
Metal1 to Metal4 blocked in the corner that the block keeps free for them.

``flow/abstract.tcl``, sourced by ``flow/views.tcl``, now writes the
abstract of each revision. It keeps the writer's pins with their antenna
data and replaces the obstructions. The keep-out is taken from the
floorplan's routing obstructions in the final database (x 2256.96 to
2664.00 um, y 0 to 317.52 um). The footprint is one polygon on the OVERLAP
layer, the outline less the keep-out. Every layer in use is closed over the
footprint, and over the keep-out only the block's own shapes are given: the
20 TopMetal1 supply straps, which are pins already, and two pieces of one
Metal5 signal wire along the upper edge. ``scripts/check_abstract.tcl``
reads each abstract against its final layout, and ``make top-trial`` places
and routes a small top with it in a fresh session of the layout tool.

The trial placed two rings of a NAND gate, four inverters and an output
buffer in the keep-out, routed them and one pin of each pin edge of the
block (``clk``, ``frame_valid``, ``rdo_valid``) to ports on Metal2 to
Metal4, and fed the block's TopMetal1 straps from a TopMetal2 grid of 6 um
straps at a 40 um pitch. The monitor's rails take their supply from the
block's straps that cross the keep-out, through via stacks from Metal1 to
TopMetal1. The trial found no fault in the abstract, since the block's pins
under the closed layers were reached from outside the outline without a
violation. It found two properties of the layout tool. Its legalizer takes
the block's whole outline as occupied (``detailed_placement`` moved all 12
cells into the die margin right of the block, 0 of 12 left in the keep-out,
while OpenROAD's legalizer kept all 12), so the trial places the cells on
sites by script and checks them with ``check_placement``, which reads the
footprint. Its grid generator put no via on rails that lay wholly inside the
outline of a block with Metal1 obstructions, whatever the footprint. With
the rows ending at the block's right edge, a variant of the trial got no
Via1 cut on any rail. It got 720 with the obstructions of Metal1 to Metal5
taken out of a test copy of the abstract, and again none with those of
Metal1 alone left in. The trial therefore runs its rows on 40 um past the
block's right edge, and all 750 stacks are then made.

The next table compares the trial with the abstract of release 1.0 and with
the new one, both of the base revision, at 4 threads.

================================ ============================== ==============================
figure                           release 1.0 abstract           new abstract
================================ ============================== ==============================
footprint                        none (whole outline)           outline less 407.04 x 317.52 um
Metal1 to Metal4 over keep-out   closed                         open
``make check-abstract-*``        FAIL, 5 faults                 PASS (base and production)
placement check                  12 cells overlap ``u_block``   clean, 12 of 12 in the keep-out
filler cells                     858, all in the die margin     8972, 8116 of them in the keep-out
global route overflow            24                             0
detailed route                   stopped, 26 cell pins without  0 violations
                                 an access point
TopVia2 onto the block's straps  2838                           2838
rail via stacks onto the straps  750 (79 rails on obstructions) 750
power grid check                 connected                      connected
runtime                          under 10 s                     under 10 s
================================ ============================== ==============================

The production abstract gives the same figures in the trial
(``make top-trial TOP_TRIAL_REVISION=eco``). Some lines of the reports
follow::

    abstract: keep-out 2256.96 0 2664 317.52 um
    abstract: shapes kept over the keep-out: Metal1 0, Metal2 0, Metal3 0, Metal4 0, Metal5 2, TopMetal1 0
    footprint       2247257.8 um2, 0.0 um2 of it in the keep-out
    layer Metal5     closed outside the keep-out: yes open in the keep-out:  99.9%
    layer TopMetal1  closed outside the keep-out: yes open in the keep-out:  71.6%
    keep-out shapes 42 of the layout over the keep-out, 42 given in the abstract
    CHECK ABSTRACT PASS
    FAIL  the abstract gives no footprint on the OVERLAP layer, so the keep-out counts as occupied
    FAIL  obstruction on Metal1 in the keep-out (line 15150)
    CHECK ABSTRACT FAIL (5 faults)
    check_placement        clean
    cells_in_keepout       12 of 12
    global_overflow        0
    drc_violations         0
    TOP TRIAL PASS

The commands were ``make check-abstract-base check-abstract-eco
check-abstract-bad`` and ``make top-trial TOOL_THREADS=4``. Their logs are
``build/views/base/check_abstract.log``, ``build/views/eco/check_abstract.log``,
``build/views/base/check_abstract_bad.log``, the abstract's lines in
``build/views/base/views_slow_1p08V_125C.log``, and ``build/top_trial/top_trial.log``
with its summary ``build/top_trial/top_trial.rpt``. The release 1.0 column
comes from the same trial script run on a copy of the release abstract.

The trial's detailed route is checked by the router's own rule check only.
The kit's DRC, antenna and LVS checks were not run on the trial top, no
timing was taken through it, the temperature diode is not represented, and
the monitor's current was not added to the block's IR drop.
