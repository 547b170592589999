.. ============================================================================
.. 41_base_tree_bound.rst  Base clock tree bounded over every sink
.. ============================================================================

=====================================================
Run 41: the base tree bounded over every sink
=====================================================

The base, production and ``production_b`` layouts of run 40 missed the
clock skew limit of 0.6 ns at the slow corner once the SRAM clock pins were
counted (1.114 and 1.116 ns). Their registers spread over only 0.283 ns,
but the unbounded tree spent skew on the read paths and clocked the eight
SRAMs at 0.744 to 1.293 ns against registers at 1.575 to 1.858 ns. At
7.5 ns the read path needs no such lead. The base layout was built again
with the clock-tree settings of the 150 MHz grade, and the production ECO
and the lanes-off change were made again on it. Layouts ran at the flow's
thread count of 8, the sign-offs three at once on four cores each.

1. Cause of the earlier attempt
===============================

In run 40 the base tree alone was bounded to 0.3 ns and hung a tree buffer
across row B, 0.77 ns of clock slew. That tree was balanced on the kit's
clock wire values and aimed at the 0.6 ns clock-path limit. The 150 MHz
grade balances on the mean values of Metal4 and Metal5, on which the tree
is routed, aims at 0.17 ns at the clock pins and takes the ideal shift
clock off before the constraints are read again. Three trees were built on
the unchanged base placement and compared at the tree stage.

==================================== =========== ========== ================= =================
tree                                 setup (ns)  hold cells SRAM pins         read registers
==================================== =========== ========== ================= =================
run 40, unbounded                    +1.075      63         0.685 to 1.164 ns 1.456 to 1.551 ns
bound 0.3 ns, 150 MHz grade settings +1.102      207        1.334 to 1.361 ns 1.525 to 1.589 ns
no timing-driven skew                +1.023      610        1.668 to 1.746 ns 1.723 to 1.789 ns
==================================== =========== ========== ================= =================

Figures are the flow's at the tree stage, at the slow corner, and the
arrivals are placement estimates.

The second tree was taken. It keeps about 0.2 ns of SRAM lead, so the
SRAM inputs need fewer hold cells than on a balanced tree (207 against
610), and its largest clock slew at a register was 135 ps. The first detailed route of the new layout stopped on
one write-data net of lane 0, which runs from the top band round the
256x64 macro to its pins, at 1.205 ns against 1.2 ns after three rounds of
routed repair. The base now puts a buffer in the macro row's channel on
such a net, as the 150 MHz grade does, and the route closed in two rounds.

2. Results
==========

The next table gives the clock-tree check on the final layouts.

================ ======== ======== ================= ================= =======
revision         slow     fast     registers (slow)  SRAM pins (slow)  verdict
================ ======== ======== ================= ================= =======
base, run 40     1.114 ns 0.494 ns 1.575 to 1.858 ns 0.744 to 1.293 ns FAIL
base             0.435 ns 0.234 ns 1.670 to 1.916 ns 1.480 to 1.548 ns PASS
production       0.462 ns 0.242 ns 1.670 to 1.940 ns 1.478 to 1.554 ns PASS
``production_b`` 0.462 ns 0.242 ns 1.671 to 1.940 ns 1.478 to 1.554 ns PASS
================ ======== ======== ================= ================= =======

The worst setup path of the base layout in the flow is now a read of lane
0's 256x64 macro into a read register below row B, +0.378 ns against
+0.725 ns in run 40. The SRAM inputs' hold took more hold cells (1.55% of
cell area against 0.70%). The production ECO changed 479 cells of its
budget of 1,873 (302 buffers and delay cells added, 162 resized, 15 moved,
no diode), and ``production_b`` 487 with its eight named inverters. The
fast, ``fast_b``, ``compact`` and ``compact_m1`` layouts of a clean
checkout of this commit kept their run 40 DEF checksums, since their
settings read the same values.

3. Sign-off
===========

The next table gives the sign-off figures of the three layouts, against
run 40's. The base run ran in a clone without the locked files beside it,
so its lock check did not apply; ``signoff lock`` passes in the work
folder.

================ ========== ================= ================= =============== ===============
revision         verdict    setup (ns)        hold (ns)         power           IR drop VDD
================ ========== ================= ================= =============== ===============
base             PASS, 28   +0.4259 (+0.7297) +0.0578 (+0.0680) 81.69 (80.33)   0.399% (0.205%)
production       PASS, 30   +0.6110 (+0.4380) +0.0355 (+0.0355) 81.85 (80.43)   0.403% (0.223%)
``production_b`` PASS, 30   +0.6181 (no run)  +0.0355 (no run)  81.62 mW        0.403%
================ ========== ================= ================= =============== ===============

Power is in mW, read until ``power_end_ns``. Every bench gave 100%, 100%
and 8 cycles, and coverage and mutants kept their scores (99.67% and 98.71%;
93.3% and 90.0%). The own checks of the three layouts passed: scan flush,
four-state check, hold cells (1.55%, 1.54%, 1.54%), keep-out, TopMetal2,
the ECO change counts and limits (worst net 0.723 ns against 0.8 ns), the
diode refusal on its bad input, the layer and clock-wire comparisons of
``production_b``, and the proofs of the three final netlists (EQUIVALENT,
exit 0). The production full-rate and idle windows read 105.29 mW and
70.12 mW, and those of ``low_power`` 84.04 mW and 45.04 mW.

The static drop on VDD rose from about 0.21% to 0.40%, still far under 3%.
The worst node moved from the bottom band at (806, 325) um to the middle
band at (850, 453) um, beside the tree buffer ``clkbuf_4_2_0_clk`` of the
new tree. The grid there was not changed.

4. Clean checkout
=================

``make signoff`` on a clean checkout of a77390a rebuilt the nine layouts in
about 42 minutes with these DEF checksums: base f8d0e8e3, production
83ff403a, ``production_b`` 93442f97, and the run 40 checksums of the other
six. Its first start ran four sign-offs beside the three above, the machine
came within 3 GB of its memory, and it was stopped and started again on
the same build. The sign-offs of ``compact``, ``deep``, ``fast`` and
``low_power`` (29 passed) and of ``fast_b`` and ``compact_m1`` (30) gave
SIGNOFF PASS. Those of the base and production failed only their record
check, which reads ``runs/signoff.csv`` of a77390a, where run 40's figures
still stood:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.42587, recorded as 0.72971 (within 0.15)
           fail setup_slack_ns: 0.61102, recorded as 0.43797 (within 0.15)

Both figures equal those of section 3, which the file holds from commit
33d525a on. The ``production_b`` run (29 passed) failed its record check
against that file's rows of release 1.6 in the same way, with setup
+0.6181 ns, hold +0.035496 ns and 81.619 mW as in section 3. The view
checks of the nine revisions passed. The top
trials passed with the base and ``deep`` abstracts. With the ``compact``
and ``compact_m1`` abstracts detailed routing ended with 10 violations:

.. code-block:: text

   violation type: Short
       srcs: net:VSS inst:u_block
       bbox = (2347.3500, 362.7800) - (2348.8100, 362.9800) on Layer Metal5

The shorts lie every 40 um at the ``VSS`` straps, where the via stacks of
the monitor's top row reach TopMetal1. The compact layout runs 11 signal
nets on Metal5 in the keep-out, down to y 309.02 um, and the abstract
obstructs Metal5 there (137 shapes). The requirements allow Metal5 in the
keep-out, so the layout breaks no rule, but the trial's monitor cannot be
powered from its top row. The base abstract has one wire there at
y 317.00 um and the ``deep`` abstract none. A Metal5 blockage over the
keep-out in the compact flow, or monitor rows that stop below the wires,
would close it; neither was tried, and both trials stand in
``signoff/pending``.
