.. ============================================================================
.. 24_compact_signoff.rst  Sign-off of the compact revision
.. ============================================================================

=========================================
Run 24: sign-off of the compact revision
=========================================

The compact revision was signed off on the layout of run 23, trial K
(commit 944eb9d, DEF checksum ``1c98b79c``):

* ``signoff run signoff/warrigal_enc_compact.toml --record``: SIGNOFF PASS,
  29 passed, not applicable frozen, rebuilt, levels, faults and record
  (first recording), 2,440 s of DRC.
* ``signoff run signoff/warrigal_enc_compact.toml --release`` in an output
  folder of its own, on the same layout: SIGNOFF PASS, 30 passed, not
  applicable frozen, rebuilt, levels and faults.

The configuration includes the locked limits of the compact revision,
which state 7.5 ns, 60 ps of hold uncertainty, 0.8 ns and the die-area
goal, and names the patched RTL, model and bench through
``eco/lanes_off/design.json``. It has no ``[frozen]`` table, because the
layout is made afresh.

.. code-block:: text

   PASS  clocks       13 of 13 items passed, 359 s
   PASS  drc          3 of 3 items passed, 2440 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_record_rate_pct=101 bench_link_rate_pct=100 bench_read_to_frame_cycles=7 synth_cells=38017
     die_area_um2=2.1248e+06 core_area_um2=2.0487e+06 cell_area_um2=8.3166e+05 wire_length_um=3.1349e+06
     power_mw=80.034 period_ns=7.5 setup_slack_ns=0.99157 hold_slack_ns=0.080942
   SIGNOFF PASS warrigal_enc_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

1. Figures
==========

The next table gives the sign-off figures of the compact revision beside
those of ``production_b`` (run 19), whose function it has. Slack is in ns.

========================== ============== ==============
figure                     production_b   compact
========================== ============== ==============
die                        2664.00 x      2664.00 x
                           892.08 um      797.58 um
setup slack, slow          +0.49673       +0.99157
hold slack, fast           +0.045347      +0.080942
worst net slew, slow       0.726 ns       0.7226 ns
clock pin slew, typical    103.0 ps       92.0 ps
clock skew                 0.345 ns       0.364 ns
port skew, clk, slow       n/a            0.124 ns
IR drop VDD, VSS           0.22%, 0.11%   0.16%, 0.17%
power, workload run        80.5 mW        80.0 mW
cell area                  807,473 um2    831,659 um2
wire length                n/a            3,134,860 um
DRC, LVS, antennas         clean          clean
coverage, lines/branches   99.69/98.76    99.69/98.76
mutants, all/control       93.3/90.0      93.3/90.0
========================== ============== ==============

The four mutant survivors are those of the released bench on the patched
RTL (review table, section 7): a lane gate enable held at 1, two terms of
``lane_busy``, and the entry close of ``entry_truncated``, which is thought
equivalent and not proved. The worst setup path runs from the merger's
field register through the shifter into the frame FIFO, and the worst hold
path at the fast corner lies in the shift mode.

2. Own checks
=============

The own checks of the compact layout ran in the main checkout, one by one,
on three threads. Every one passed.

================================== ====================================================
check                              result
================================== ====================================================
``make compact-check-scan-flush``  6 chains, 1,312 shifts
``compact-check-xcheck-netlist``   14 control outputs known for 40 cycles
``compact-check-hold-buffers``     2.049% of cell area (limit 8%)
``compact-check-keepout``          utilization 68.45%, keep-out clear
``compact-check-tm2-spacing``      no TopMetal2 shape
``compact-check-clock-tree``       tree slew 0.284 / 0.194 ns, clock pin slew 0.150 /
                                   0.061 ns, ``clk`` skew 0.370 / 0.216 ns, ``axi_clk``
                                   skew 0.017 / 0.007 ns (slow / fast, both modes)
``compact-equivalence-final``      EQUIVALENT (exit 0), ``scan_en`` held at 0, spare
                                   cells in the netlist
``compact-check-floorplan``        utilization 58.42%, die 797.58 um, 886 pins at
                                   their released x, 121 left pins in order, 93 spare
                                   groups, 1,116 cells, 1.21% of placed cell area,
                                   farthest row point 148.4 um
``compact-bands``                  top band 69.0%, middle channel 70.5% (limit 71%)
``check-views-compact``            hand-off SDC of both modes at both corners, model
                                   arcs and abstract pass
``top-trial``, compact abstract    12 of 12 monitor cells in the keep-out, placement
                                   clean, no overflow, no routing violation
``compact-check-floorplan-bad``    each of the four bad layouts fails with its message
``compact-bands-bad``              the bad layout fails at 75.0%
================================== ====================================================

The lane gate rule runs on the patched RTL in ``make lanes-off-function``
(run 19), since the gate check's probe bench names the RTL's gated clocks.

3. Release run
==============

The release run compares every recorded figure with ``runs/signoff.csv``
and finds nothing open::

   SIGNOFF PASS warrigal_enc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

A ``make signoff`` of a clean checkout of commit 944eb9d rebuilt the compact
layout with the same DEF checksum and the same figures (setup +0.99157 ns,
hold +0.080942 ns, 80.034 mW). Its compact sign-off stopped at the record
check, because that commit holds no recorded row of the compact revision
yet::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for warrigal_enc_compact: run once with --record, and commit it

The rows came in with commit 20cfdc6, and run 25 is the clean run of the
release.
