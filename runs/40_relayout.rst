.. ============================================================================
.. 40_relayout.rst  Every revision laid out again from the changed RTL
.. ============================================================================

=====================================================
Run 40: the nine revisions on the changed RTL
=====================================================

Every revision was laid out again from the RTL of run 39, or made again by
its ECO or metal change on the new start layout, with the clock-tree check
that takes every sink, the production ECO that adds no antenna diode, and
each flow fix below. Layouts ran at the flow's thread count of 8 in
``build/``. The sign-off figures of section 5 are from whole runs of the
sign-off command with ``--record``, four at once on three cores each.

1. Flow faults found on the way
===============================

* The compact layout's tie-high net reached 302 reset and bit-mask pins and
  got a reset tree, whose do-not-touch nets then stopped the tree stage
  (``ODB-0372`` at an SRAM's ``A_BM``). Tie nets now get no reset tree.
* The band grouping of ``compact`` and ``deep`` gave the field join the
  first encoder stage's band, because a combinational cell whose loads were
  not yet labelled took its drivers' unit. The deep layout's middle channel
  took 17,283 cells against 14,648 on the released RTL, and its global
  route overflowed on 31% of the die. The join now waits for the unit that
  it feeds (3,841, 14,793 and 19,773 cells in the top band, the middle
  channel and below row B), and the deep route closed.
* The placement and tree stages did not list every script that they source
  (``reset_tree.tcl``, ``channels.tcl``, ``read_register_pins.tcl``,
  ``clock_leaf_rows.tcl``), so a change there did not redo them.
* ``production_b``: a lane-enable reader moved 225 um onto an inverter's
  net gave that net 1.0 ns of slew against 0.8 ns. A reader moved more
  than 150 um now gets an inverter of its own (four reader inverters in
  each B layout).
* ``fast_b``: every load of one net moved away, and the splice stopped on
  that net's missing wire. A net left with its driver alone needs none.
* ``compact_m1``: see section 3.

2. Clock skew over every sink
=============================

The clock-tree check now takes the SRAM clock pins into each clock's
skew. The next table gives the check on the final layouts at the slow
corner, with the registers' and the SRAMs' arrival ranges that it prints.

================ ======== ======== ================= ================= =======
revision         slow     fast     registers (slow)  SRAM pins (slow)  verdict
================ ======== ======== ================= ================= =======
base             1.114 ns 0.494 ns 1.575 to 1.858 ns 0.744 to 1.293 ns FAIL
production       1.116 ns 0.497 ns 1.577 to 1.860 ns 0.744 to 1.293 ns FAIL
``production_b`` 1.116 ns 0.497 ns as production     as production     FAIL
``fast``         0.502 ns 0.247 ns 1.472 to 1.754 ns 1.252 to 1.452 ns PASS
``fast_b``       0.502 ns 0.247 ns 1.472 to 1.754 ns 1.252 to 1.452 ns PASS
``compact``      1.333 ns 0.592 ns 1.541 to 1.901 ns 0.568 to 1.184 ns FAIL
``compact_m1``   1.333 ns 0.592 ns as ``compact``    as ``compact``    FAIL
``deep``         1.292 ns 0.560 ns 1.523 to 1.858 ns 0.566 to 1.102 ns FAIL
``low_power``    0.459 ns 0.221 ns 1.482 to 1.750 ns 1.291 to 1.385 ns PASS
================ ======== ======== ================= ================= =======

A tree bounded to 0.3 ns over every sink (``clock_tree_skew``) met the
limit in ``fast``, ``fast_b`` and ``low_power``, with 0.2 to 0.3 ns of SRAM
lead left at the tree. In the base layout the same bound hung a tree buffer
(``clkbuf_5_2__f_clk``) across row B from its leaf buffers, and its net went
round the row through the left channel on Metal5, 1,296 um of wire for pins
170 um apart, to 0.77 ns of clock slew against 0.6 ns. The detailed-route
stage stopped on those eight pins. A pass that moved such tree buffers to a
net on their own side moved 40 and found no net within 300 um for 42,
among them this one, and was taken out. The base, production and
``production_b`` trees therefore stay unbounded, as do those of
``compact``, ``compact_m1`` and ``deep``, whose SRAM lead the specification
plans. Their misses stand in ``signoff/pending``.

3. The lane-status change on the new compact layout
====================================================

The compact layout of the changed RTL names other nets, so the gate list
was made again. The read strobe, the address terms and the D nets of
``s_axi_rdata[4:0]`` were found by their function in the final netlist;
word 2 of the address has no net there, so one spare NOR2 makes it from the
upper-address term that REVISION already uses. The four ``event_enabled``
flops stand elsewhere in the top band, so each enable chain starts at the
spare buffer nearest its flop and runs down a channel of both macro rows in
segments of at most about 500 um, 24 buffers in all.

The first metal-only route left two shorts at spare buffers' output pins,
which held nets of the start layout passed over on Metal2. The route now
leaves to the router every net whose Metal1 or Metal2 wire passes over a
used spare cell and whose wiring lies on Metal1 to Metal4 alone (208 nets),
and the splice refuses any change of theirs on a held layer. The final
stage then stopped on a variable that only its slow-net report reads, which
the metal-only stage had never set. The lane 1 chain first started at its
old spare buffer, 506 um from the moved flop, which gave 0.97 ns of slew;
it starts 59 um from it now. The lane 0 chain's first buffer then moved the
start wiring of its flop's net, which the splice refused, and the chains
were planned anew from each flop as described above.

4. Antenna diodes in the ECO
============================

The production ECO's routes cure antennas by bridges, its antenna passes
add bridges, and the change check refuses an added diode. Built on the
released RTL, the ECO kept its DEF checksum 8c5c4d29 with no diode. On the
new base it changed 438 cells of the budget of 1,840 (237 added, 190
resized, 11 moved), none a diode.

5. Sign-off
===========

The next table gives the sign-off figures. The ``production_b`` run was
killed for memory (the kernel's out-of-memory killer, five sign-offs side
by side). A second run alone passed every check up to LVS and was stopped
in its DRC when the session ended, so it has no verdict. Its own checks
passed but the skew, with 446 cells changed of 1,840 and eight named
inverters.

================ ========== =========== ======= ======== ========== =========== ===========
revision         verdict    setup (ns)  hold    power    cells      coverage    mutants
================ ========== =========== ======= ======== ========== =========== ===========
base             PASS, 29   +0.7297     +0.0680 80.33 mW 37,462     99.67/98.71 93.3/90.0
production       PASS, 30   +0.4380     +0.0355 80.43 mW 46,230     same RTL    same RTL
``fast``         PASS, 29   +0.5847     +0.0153 90.51 mW 37,206     99.67/98.71 93.3/90.0
``fast_b``       PASS, 30   +0.5847     +0.0153 90.28 mW 47,629     99.67/98.71 93.3/90.0
``compact``      PASS, 29   +0.6689     +0.0284 79.77 mW 37,459     99.67/98.71 93.3/90.0
``compact_m1``   PASS, 30   +0.6678     +0.0283 79.78 mW 37,436     99.67/98.71 93.3/90.0
``deep``         PASS, 29   +0.4293     +0.0055 95.34 mW 38,407     99.67/98.71 90.0/90.0
``low_power``    PASS, 29   +1.0685     +0.0073 60.45 mW 33,662     99.68/98.72 93.3/80.0
================ ========== =========== ======= ======== ========== =========== ===========

Cells are those of synthesis (final for the production revision). Every
bench gave 100%, 100% and 8 cycles. The power is read until
``power_end_ns`` (34,005 ns on the base's bench), where the mixed traffic
has drained, so that the full-map probes add nothing to it. The own checks
passed on every layout except the skew above: scan flush, four-state
check, hold cells (0.70% to 2.32%), keep-out, TopMetal2, floorplan, bands
of ``compact`` (69.0%, 70.1%, 70.7%) and ``deep`` (64.6%, 71.4%, 71.1%),
the ECO change counts and limits, the layer and clock-wire comparisons of
the B and ``compact_m1`` layouts, the lane-status bad gate lists, the
low-power lockstep and gating benches, and every proof of a final netlist
(EQUIVALENT, exit 0). ``make check-views`` built the hand-off views of the
nine layouts again and every view check passed (exit 0). The top trials
and the power windows were not run on these layouts.
