.. ============================================================================
.. 33_deep_signoff.rst  Sign-off of the deep derivative
.. ============================================================================

=========================================
Run 33: sign-off of the ``deep`` revision
=========================================

The layout of run 32, trial C (DEF checksum ``37d5b488``, commit 7ed13a4)
was signed off by ``signoff run signoff/warrigal_enc_deep.toml --record -j
8`` into ``build/signoff/warrigal_enc_deep`` at commit 133681b, and then by
``--release`` into ``build/signoff_deep_release``. The thrice-patched bench
and model are those of commit 3a6c8f9.

1. Bench of the thrice-patched function
=======================================

The model patch (``variants/deep/model.patch``) changes one file, 5 lines
added and 6 removed: the buffer of 512 records, the header with lane k's
10-bit count at [23+10k:14+10k], and ``REVISION`` 0x00000100. The model
holds events rather than pointers, so the pointer width has nothing to
change there. The bench patch (``variants/deep/tb.patch``) changes 7 files,
523 lines added and 21 removed::

    tb/tb_checks.sv       |    4
    tb/tb_control.sv      |    2
    tb/tb_deep.sv         |  500 +++
    tb/tb_lane_status.sv  |   10 -
    tb/tb_lanes_off.sv    |    2
    tb/tb_tests.sv        |   18 +-
    tb/warrigal_enc_tb.sv |    8 -

No check is removed or loosened. The header print takes the new field
places, the five ``REVISION`` expectations take 0x00000100, and the tests
sized by the 256-record buffer take the same sizes at 512: truncation at
600 records, exactly 512 and 513 records, 513 to 516 records for the
counters, and a wait of 1,800 cycles for 900. The ``truncate`` run now
takes 48,426 cycles, so it runs with ``+max_cycles=75000``. The new tests
are in ``tb/tb_deep.sv`` and run in ``+then=`` chains of the released runs,
which already number twelve. Each was run alone on the ``compact_m1`` RTL
with the thrice-patched model and bench, where each failed. The next table
gives the first error of each there, and the first line of the test's own
checks where an earlier header check failed first, as the bench printed
them.

================== =============================================== =================================================
test               what it checks                                  first error on the ``compact_m1`` RTL
================== =============================================== =================================================
``deep_revision``  ``REVISION`` reads 0x00000100 at every byte     REVISION at 0x0c reads 0x00000001: derivative
(``restart``)      address, also while the core reset is held      0, metal revision 1
``full_event``     512 records stored whole, 513 truncated, 520    header ... trunc 1111 counts 256 128 64 32,
(``restart``)      with zero maps counting 8, in every lane, with  expected ... trunc 1100 counts 512 512 512 512
                   ``TRUNC_L<k>``
``wide_counts``    counts 341, 426, 511 and 256 and the reverse    header ... counts 256 128 64 32, expected ...
(``axi``)          in all lanes at once, every field exact, bits   counts 341 426 511 256
                   [63:54] zero
``deep_stall``     behind closed events of 1, 200, 511 and 512     lane 0 took 257 records behind a closed event
(``requests``)     records a lane takes 512 less that plus the     of 1, expected 513
                   two port slots; 16 closed events still stall
``stopped_link``   ``frame_ready`` low: each lane takes 512        register 0x20 with the link stopped reads
(``axi``)          records of one event, truncates, and the next   0x00000101, expected 0x00000001
                   event stops in the slots
workload           a window of back-to-back 480-record events;     header ... counts 8 4 2 1, expected ... counts
                   the record rate is the lower of both windows    8 8 8 8
================== =============================================== =================================================

A copy of the twice-patched RTL with a 256-record model showed 95% in the
full-buffer window where reads were link-limited, against 100% normally, so
the window sees a shortfall of the read rate. The new tests also passed
bench seeds 2 to 25 on the thrice-patched RTL.

2. Sign-off
===========

The record run gave ``SIGNOFF PASS warrigal_enc_deep: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` in 53 minutes, and
wrote its 15 figures to ``runs/signoff.csv``. The next table gives its main
figures against those of ``compact`` (run 24).

========================== ============== ==============
figure                     ``compact``    ``deep``
========================== ============== ==============
setup slack, slow corner   +0.991573 ns   +0.306063 ns
hold slack, fast corner    +0.080942 ns   +0.031238 ns
worst core-net slew        0.7226 ns      0.7492 ns
clock-pin slew, typical    n/a            103.0 ps
power, workload run        80.0 mW        96.97 mW
static IR drop             0.16%, 0.17%   0.230%, 0.181%
die area                   2,124,753 um2  2,517,480 um2
wire length                3,134,860 um   3,741,058 um
cells, synthesized         38,017         38,377
cells, placed              n/a            51,287
========================== ============== ==============

The worst core-net slew is the reset root of run 32 (0.7492 ns at
``reset_tree_0_branch_0_0/A``). The power is 1.9 mW over the estimate of
the specification, section 18.5: the macros take 30.1 mW, the clock
network 14.6 mW. The lines of the report read as follows.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 198 s
   PASS  electrical   19 of 19 items passed, 228 s
   PASS  slack        42 of 42 items passed, 232 s
   PASS  gatesim      24 of 24 items passed, 522 s
   PASS  power        3 of 3 items passed, 561 s
   PASS  rtl          7 of 7 items passed, 594 s
   PASS  ir           2 of 2 items passed, 658 s
   PASS  mutants      2 of 2 items passed, 801 s
   PASS  lvs          11 of 11 items passed, 852 s
   PASS  drc          3 of 3 items passed, 3201 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS warrigal_enc_deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage of the thrice-patched RTL is 99.687% of lines (637 of 639) and
98.76% of branches (239 of 242). The mutants reach 90% of all (27 of 30,
one proved equivalent) and 90% in control logic (18 of 20). Four
survivors are those of the released lanes-off runs: the lane 1 clock gate
enable stuck at 1, two mutants of ``lane_busy`` in ``event_buffer.sv`` and
``close`` stuck at 1 for ``entry_truncated``. The fifth, mutant 11, inverts
lane 2's ``sram_512x32`` clock. Every input of the macro comes from a
register on the rising edge, so the macro sees the same values half a
cycle early, and reads are two cycles apart, so the read register takes the
same data. No port shows the difference in zero-delay simulation, and it is
listed in the review table (D-5). The goals pass at a record rate of 100%,
a link rate of 100%, a read-to-frame latency of 7 cycles and a die of
2,517,480 um2.

3. Own checks and proof
=======================

``make deep-own-checks`` and ``make deep-function`` passed on the same
layout: scan flush of 6 chains (1,331 shifts), the four-state check of the
netlist (14 control outputs known) and of the RTL, hold cells 1.558% of the
cell area, the keep-out empty, no TopMetal2 shape, the clock tree within
0.6 ns of slew (0.280 ns) and skew (0.289 ns slow, 0.170 ns fast) in both
modes with every SRAM lead in its window, the floorplan check (die
945.00 um, pins at ``compact``'s places, 6 chains of 1,202 and 1,203
flops, 103 spare groups within 139.2 um, 1.31% of cell area), the bands
(65.2%, 73.1%, 75.4%) and the lane gate rule on the thrice-patched RTL
(``gating``, ``enables``, ``reset_gating``). ``make deep-equivalence-final``
proved the final netlist equal to the thrice-patched RTL with ``scan_en``
held at 0 and the spare cells left out (``Verdict: EQUIVALENT (exit 0)``).
``make views-deep check-views-deep`` wrote the views and passed the
hand-off SDC check at both corners in both modes, the model arc check and
the abstract check, and ``make top-trial TOP_TRIAL_REVISION=deep`` placed
12 of 12 monitor cells with no overflow and no DRC marker.

4. Release run
==============

The release run read the same layout with the release bars in its own
folder and compared the figures with ``runs/signoff.csv``: ``PASS  record
17 of 17 items passed`` and ``SIGNOFF PASS warrigal_enc_deep: 30 passed;
not applicable: frozen, rebuilt, levels, faults``, in 14.5 minutes, with
the same figures.
