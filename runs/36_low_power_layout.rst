.. ============================================================================
.. 36_low_power_layout.rst  Layout trials of the low-power revision
.. ============================================================================

================================================
Run 36: layout of the ``low_power`` revision
================================================

The gated RTL was synthesized and laid out with the production constraints
and the settings of ``flow/settings_low_power.tcl``, which take the 150 MHz
grade's placement, reset tree, clock tree and repair settings on the
released floorplan. Each trial ran ``make low-power-layout`` at the flow's
thread count of 8 into ``build/low_power``.

1. Trial A
==========

The first synthesis gave 32,959 cells (7,104 registers, 108 clock gates)
against about 35,000 planned. The hold multiplexers that the true-enable
banks lose took 5,014 cells off the released 37,973. The tree stopped on
the flow's own rule that a clock gate drives one buffer::

    clock gate u_clock_divider.u_gate.u_cell drives 2 pins, not one buffer
    clock gate u_readout_ctrl.g_queue[0].u_queue_gate.u_cell drives 2 pins, not one buffer
    clock gate u_readout_ctrl.g_queue[5].u_queue_gate.u_cell drives 2 pins, not one buffer
    Error: cts.tcl, 164 clock tree: 3 clock gates drive other than one buffer

The tree had split those gates' sinks over two leaf buffers. The flow now
puts one buffer at such a gate to drive both (three in this layout, none in
the released ones). The layout then routed in under two minutes with no
marker. Its power over the whole workload run was 61.58 mW, and its whole
sign-off run passed every check but ``record``, which needs the first
recorded run (29 passed, DRC clean after 3,087 s).

A review of the patch found that the table and FIFO entries kept only the
close and the write in front of their registers, with the entry index
moved into the gate's enable. A gate held open then writes its entry at
every close, which the gating bench's held-open table case showed as a
deadlock of the lanes. The released load conditions were put back in front
of those registers (commit 94cd13b), so an open gate changes no register.

2. Trial B
==========

The next table gives both trials from the flow's own reports, and the
power from the sign-off power check of each layout.

========================== ==================== ====================================
figure                     trial A              trial B
========================== ==================== ====================================
commit of the patch        99d4eed              94cd13b
cells, synthesis           32,959               34,063
setup, slow (flow)         +0.464 ns            +0.729 ns
hold, fast (flow)          +0.039 ns            +0.022 ns (shift), +0.056 ns (func)
cells, final               44,140               45,206
hold cells                 2.08% of cell area   1.29% of cell area
clock tree cells           1,670                1,483
clock skew, slow (flow)    0.458 ns             0.315 ns
power, whole workload run  61.58 mW             61.07 mW
========================== ==================== ====================================

Trial B is the layout of the revision (DEF checksum ``d2c85510``). A second
build in another folder gave the same checksum. At the first tree the
clock-gate enables had +1.823 ns of setup slack at the slow corner and
+0.380 ns of hold slack at the fast corner, with 60 ps of hold
uncertainty, and +1.969 ns and +0.370 ns on the final layout (``make
low-power-report``). No bank was left ungated. The next table gives each
gate class's worst distance from the centre of its registers and their
spread (half perimeter), from ``flow/gate_banks.tcl``.

==================== ====== ========== =============== =============
class                gates  registers  worst distance  worst spread
==================== ====== ========== =============== =============
table entry          64     1,088      112.8 um        404.5 um
packer slot          16     1,600      100.3 um        869.5 um
merger field         4      404        75.6 um         957.3 um
request queue pair   8      96         14.5 um         143.6 um
FIFO entry           2      132        15.1 um         507.6 um
status counter       8      128        13.7 um         130.7 um
AXI read data        1      32         5.7 um          135.2 um
==================== ====== ========== =============== =============

Every gate drives one buffer with a subtree below it. The packer slots'
and merger fields' registers spread along the bottom band as their lanes'
data paths place them, and their subtrees span that spread.

3. Power
========

The power check of the whole run and of the two windows of run 35 was run
on trial B (``make power-breakdown-low_power power-windows-low_power``).
The next table gives the totals against production.

================================== =========== ========== ==========
window                             production  low_power  change
================================== =========== ========== ==========
whole run, 35,355 ns               80.71 mW    61.07 mW   -19.64 mW
full-rate, 1,635.0 to 6,885.0 ns   101.71 mW   82.17 mW   -19.54 mW
idle, 10,042.5 to 10,282.5 ns      70.37 mW    46.92 mW   -23.45 mW
================================== =========== ========== ==========

The next table splits the whole run by figure.

======================== ================ ================
figure, whole run        production       low_power
======================== ================ ================
registers (sequential)   41.81 mW         25.86 mW
clock tree               13.38 mW         9.55 mW
macros                   16.16 mW         16.12 mW
combinational            9.37 mW          9.53 mW
internal, switching      62.81, 17.89 mW  46.35, 14.71 mW
======================== ================ ================

The next table splits the whole run by unit, summed over the lanes.

==================== ============ ============
unit                 production   low_power
==================== ============ ============
``event_buffer``     17.032 mW    11.952 mW
SRAM macros          16.155 mW    16.123 mW
clock tree buffers   13.344 mW    9.265 mW
``lane_packer``      9.444 mW     1.516 mW
``col_merge``        8.146 mW     8.090 mW
``frame_merger``     7.131 mW     5.869 mW
``hit_encoder``      5.252 mW     5.514 mW
``frame_fifo``       1.424 mW     0.972 mW
``readout_ctrl``     1.299 mW     0.816 mW
``axi_regs``         0.921 mW     0.184 mW
clock gates          0.034 mW     0.288 mW
other                0.528 mW     0.482 mW
==================== ============ ============

The next table gives the banks and the clock tree.

======================== ============ ============
bank                     production   low_power
======================== ============ ============
end-pointer table        6.057 mW     0.975 mW
packer queue             9.005 mW     1.053 mW
merger field registers   2.869 mW     1.542 mW
frame FIFO entries       0.759 mW     0.269 mW
readout request queue    0.578 mW     0.082 mW
status counters          0.726 mW     0.060 mW
AXI registers            0.142 mW     0.054 mW
clock tree buffers       13.344 mW    9.265 mW
clock gates              0.034 mW     0.321 mW
======================== ============ ============

The gated banks fell from 20.1 mW to 4.0 mW, and the clock tree from 13.3 mW
to 9.3 mW, because every buffer below a closed gate stands still. The
column-port slots, encoder stages, read registers and macro write
registers, which load in every cycle, are as in production.

4. Own checks
=============

On trial B the scan flush passed on 6 chains of 1,184 flops, hold cells
took 1.291% of cell area, utilization was 59.43% with the keep-out clear,
TopMetal2 held no shape, and the four-state check found every control
output and the enables and gated clocks of all 108 gates known after
reset, on the gated RTL and on the final netlist. The clock-tree check
read both clock pins of all 108 gates in both modes at both corners:
tree slew 0.272 ns and clock pin slew 0.140 ns at the slow corner, skew
0.300 ns (slow) and 0.166 ns (fast) over 7,053 registers, and SRAM clock
lead 0.389 to 1.057 ns (slow) and 0.174 to 0.454 ns (fast) per macro. The
floorplan check found 50.66% utilization at the floorplan, 6 chains and
the 886 top and bottom pins at the released layout's places with the 121
left pins in order.

5. Proof against the released RTL
=================================

Three jobs of the equivalence checker compared the gated placed netlist
with the released RTL, each clock gate read as the load enable of its
registers (``make low-power-rtl-equivalence`` runs the first):

* registers paired: ``Verdict: INCONCLUSIVE (exit 2): unmatched-registers
  _7839_[0]:data differs, with registers that no name pairs``. 679
  registers have no partner: the 288 tag registers of lanes 1 to 3's
  end-pointer tables on each side, which reach no output because lane 0
  gives the head tag, and the 103 new gates.
* free registers, mode replace: ``INCONCLUSIVE (exit 2): no-proof no
  relation between the registers was found``.
* ``unread: spare``, which lets unread registers go unpaired, is refused
  unless every register has a reset, and the released RTL's data
  registers have none.

The checker proved the same pattern (a gate on an entry index with the
load condition kept) on a small design of two 8-bit entries. The proof
stays undecided, and the lockstep bench stands for it as simulation.
