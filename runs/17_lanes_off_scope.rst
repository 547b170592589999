.. ============================================================================
.. 17_lanes_off_scope.rst  Lane-enable bits read from the final netlists
.. ============================================================================

=================================================
Run 17: the lane-enable bits of the start layouts
=================================================

The four ``LANE_EN`` bits, their write side, their readers, the lane clock
gates and the tie cells were read from the final databases of the
production revision (run 09) and the 150 MHz grade (run 15) by
``make production_b-scope`` and ``make fast_b-scope``
(``flow/lanes_off_scope.tcl``, which reads each database with its extracted
parasitics in both modes at both corners). The reports are
``build/production_b/scope.rpt`` and ``build/fast_b/scope.rpt``. The form of
the change was chosen from them.

1. The bits
===========

Synthesis turns each bit, which resets to 1, into a scan flop with an
active-low reset that stores the complement. The flop is
``sg13g2_sdfrbpq``, which has ``Q`` and no ``Q_N``. The kit's only flop with
a set pin, ``sg13g2_sdfbbp_1``, is not used. Bit 0 of the production
revision reads as follows.

.. code-block:: verilog

   sg13g2_sdfrbpq_1 \u_axi_regs.lane_enable[0]$_DFFE_PP1P_  (.Q(_00001_),
       .CLK(clknet_leaf_2__00394_),
       .RESET_B(net4252),
       .SCD(net13952),
       .D(net16350),
       .SCE(net1668));
   sg13g2_a22oi_1 _59171_ (.Y(_28378_),
       .B1(net13839),
       .B2(net5210),
       .A2(net3684),
       .A1(net14380));
   sg13g2_inv_4 rebuffer3684 (.A(_00001_),
       .Y(net3684));

``_59171_`` is the write-select gate. ``B1`` carries the write data
``s_axi_wdata[0]`` through an input buffer, ``B2`` and ``A1`` the write
select and its complement, and ``A2`` the bit itself, inverted by
``rebuffer3684``. Three hold buffers lead ``_28378_`` to ``D``. The gate's
output is the complement of the next value, so the inversion of the stored
bit is folded into it. All four bits of both revisions have this form: an
``sg13g2_a22oi_1`` on the write side, one discrete inverter on ``Q``, and
the readers behind buffers and inverters.

The next table gives what each bit's ``Q`` feeds in each revision, from the
scope reports. A reader is a pin of a gate that is not a buffer or an
inverter. Scan pins and the bit's own write-select gate are kept apart.

============ === ========= =============== ======== =====================================
revision     bit repeaters readers         scan pin readers far from the bit
============ === ========= =============== ======== =====================================
production   0   2         3               1        gate enable and sampler, lane 0
production   1   6         3               1        gate enable and sampler, lane 1
production   2   4         3               1        gate enable and sampler, lane 2
production   3   5         3               1        gate enable and sampler, lane 3
fast         0   3         3               1        gate enable and sampler, lane 0
fast         1   1         3               1        gate enable and sampler, lane 1
fast         2   6         3               1        gate enable and sampler, lane 2
fast         3   7         3               1        gate enable and sampler, lane 3
============ === ========= =============== ======== =====================================

Each bit has one reader in the AXI read multiplexer, next to the bit, and
two in its lane: the clock-gate enable (``lane_enable | lane_busy``) and the
enable sampler of the column merge (``event_enabled``).

2. Lane clock gates
===================

Each lane's gate (``g_lane[k].u_lane.u_gate.u_cell``, ``sg13g2_slgcp_1``)
drives 94 registers of the event buffer (``read_valid``, ``read_addr``,
``read_map``, ``read_tot``), 219 of the encoder and 414 of the packer, the
same in all four lanes of both revisions. Its enable cone reaches the
registers ``outstanding[2:0]``, ``read_pointer[8:0]`` and
``write_pointer[8:0]`` of its event buffer and ``u_axi_regs.lane_enable[k]``,
and nothing else. The column merge, the buffer's write side and the
end-pointer table are on the ungated clock, so clearing the bit can stop no
record of an enabled event, and the gate's enable needs no correction. The
AXI reset clears the bit at an ``axi_clk`` edge, since the AXI reset asserts
through its synchronizer, so the enable changes at a clock edge as a
software write does.

3. Form of the change
=====================

With the bit reset to 0 the flop must store the true value, because the
only reset it has clears ``Q``. The write side must then give
``sel ? wdata : enable``. The write-select gate inverts every input, so the
write data must reach it inverted, and no net of either netlist carries an
inverted ``s_axi_wdata[k]``. A metal-only change is therefore ruled out for
the write side. The inverters that a reconnection could free are the
repair's copy of the write select (``rebuffer14754`` in the production
revision, ``rebuffer5937`` in the 150 MHz grade) and inverters on scan paths
and in the repeater chains of the lanes. Using them would change the drive
of the select of all four bits or of a scan chain, so they were left as
they are.

The change is the fallback form, and the start cells stay in place.

* The bit's ``A2`` pin stays on the inverted bit, which is now the inverted
  enable.
* One ``sg13g2_inv_1`` is added for each bit's write data, on the pin that
  traces back to ``s_axi_wdata[k]``, in place of fill next to the gate.
* Each reader moves to the nearest net of the other polarity in its bit's
  tree of buffers and inverters, so it sees the value it saw before. A
  chain of repeaters that feeds readers alone moves whole by its first input
  where that adds less wire. Scan pins and the write-select pin stay.
* A reader that would move onto the flop's own ``Q`` across more than
  300 um gets an ``sg13g2_inv_1`` of its own beside it instead, fed from the
  net that already reaches it, because the flop's one-times output would
  then drive the wire that an inverter drove before.

The next table gives the planned edits.

============ ============== ================ ==================
revision     reader moves   write inverters  reader inverters
============ ============== ================ ==================
production   12             4                0
fast         7              4                2
============ ============== ================ ==================

The two reader inverters of the 150 MHz grade serve bit 1 (``_60485_/B``
and ``_31040_/B``, 443 to 461 um from the bit) and bit 2 (``rebuffer3902``,
583 um from it). No tie cell and no reset pin takes part in the change.

4. Timing of the changed paths before the change
================================================

The next table gives the worst slack, in ns, of the paths that the change
touches on the start layouts, from the same reports. The fan-out runs from
the four bits (``axi_clk``) into the lanes (``clk``) in one ``clk`` period.
The reset class is the recovery and removal of the AXI reset at the four
bits.

================ =================== ============ ============ ============ ============
revision         class               func slow    func fast    shift slow   shift fast
================ =================== ============ ============ ============ ============
production       fan-out, setup      +3.292       +5.741       +45.792      +48.241
production       fan-out, hold       +0.553       +0.189       +0.553       +0.189
production       gate enables, hold  +2.055       +0.716       +2.055       +0.716
production       AXI reset, removal  +1.798       +0.675       +1.591       +0.576
fast             fan-out, setup      +1.530       +4.602       +44.864      +47.936
fast             fan-out, hold       +0.481       +0.155       +0.481       +0.155
fast             gate enables, hold  +1.706       +0.640       +1.706       +0.640
fast             AXI reset, removal  +1.438       +0.525       +1.110       +0.367
================ =================== ============ ============ ============ ============

The setup slack of the gate enables equals that of the fan-out in every
scene, and recovery at the bits is over +11 ns. Section 4 of run 18 gives
the same table after the change.
