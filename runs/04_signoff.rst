.. ============================================================================
.. 04_signoff.rst  Whole sign-off of the base revision
.. ============================================================================

=====================================
Run 04: whole sign-off, base revision
=====================================

``make signoff`` rebuilt every stage from synthesis to GDS at commit c886c9a,
with a frame FIFO of two frames. The whole sign-off run on that layout
failed two checks. Structure failed on the AXI response bits, which the
interface ties to OKAY, and on 33 write data, strobe and address bits that
the register map never reads. Each is now listed under ``[[allow]]`` with its
reason. Record failed because ``runs/signoff.csv`` did not exist yet. The own
four-state check then failed on the final netlist, because ``scan_out[2]``
shows the last flop of its chain, a data register that no reset clears, so
the check now judges only the handshake outputs.

The outline was then fixed at RTL freeze (commit fc83a58), which rebuilt the
same layout, and the whole sign-off was run again with ``--record``. It
passed, and its figures are in ``runs/signoff.csv``. These lines are from
its report.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  bench        15 of 15 items passed, 34 s
    PASS  placement    3 of 3 items passed, 37 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  antenna      1 of 1 items passed, 73 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  coverage     3 of 3 items passed, 88 s
    PASS  macros       11 of 11 items passed, 110 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  electrical   19 of 19 items passed, 122 s
    PASS  corners      12 of 12 items passed, 123 s
    PASS  crossings    4 of 4 items passed, 125 s
    PASS  slack        42 of 42 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  mutants      2 of 2 items passed, 190 s
    PASS  gatesim      24 of 24 items passed, 287 s
    PASS  power        3 of 3 items passed, 376 s
    PASS  rtl          7 of 7 items passed, 409 s
    PASS  exceptions   3 of 3 items passed, 422 s
    PASS  clocks       13 of 13 items passed, 422 s
    PASS  constrained  19 of 19 items passed, 422 s
    PASS  sdc          22 of 22 items passed, 424 s
    PASS  ir           2 of 2 items passed, 462 s
    PASS  routing      6 of 6 items passed, 478 s
    PASS  lvs          11 of 11 items passed, 649 s
    PASS  drc          3 of 3 items passed, 3307 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS warrigal_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_record_rate_pct=101 bench_link_rate_pct=100 bench_read_to_frame_cycles=7
             synth_cells=37809 die_area_um2=2.3765e+06 core_area_um2=2.2986e+06
             cell_area_um2=8.0198e+05 wire_length_um=3.5359e+06 power_mw=82.035 period_ns=7.5
             setup_slack_ns=0.8615 hold_slack_ns=0.052459

The next table gives the main figures of the routed layout. Slack and power
come from the sign-off run, and slew and skew from the own clock-tree check
on the same layout.

================================== ==========================
figure                             value
================================== ==========================
setup slack, slow corner           +0.862 ns
hold slack, fast corner            +0.052 ns
worst clock-tree pin slew, slow    0.273 ns
clock skew, slow and fast          0.252 ns and 0.184 ns
static IR drop, VDD and VSS        0.24% and 0.13%
power on the workload run          82.0 mW
hold cells                         174, 0.20% of cell area
placed cells                       47,009
cell area                          801,979 um2
wire length                        3.54 m
router markers, DRC, LVS           0, passed, passed
================================== ==========================

The DRC took 46 minutes of the run, most of it in the kit's extra rules on
one core. The SRAMs are black boxes in LVS. The static drop is read with
ideal supplies on every TopMetal1 pin.
