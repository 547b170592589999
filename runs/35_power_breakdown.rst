.. ============================================================================
.. 35_power_breakdown.rst  Where the production revision's power goes
.. ============================================================================

=====================================================
Run 35: power breakdown of the production revision
=====================================================

The production layout (DEF checksum ``8c5c4d29``, run 09) was read by the
sign-off power check alone, ``signoff run signoff/warrigal_enc_eco.toml
--only power`` into ``build/signoff_power_prod``, at commit 3227f3f, and
then over two windows of the same workload run by
``signoff/warrigal_enc_eco_power_full_rate.toml`` and
``signoff/warrigal_enc_eco_power_idle.toml`` (``make
power-windows-production``). ``scripts/power_breakdown.py`` summed each
run's power by instance into units and register banks, and each table adds
up to the check's total within 0.5%. All figures are at the typical corner
(1.2 V, 25 C) with the workload's activity on the final netlist, annotated
on 100% of 172,003 pins.

1. Figures
==========

The whole run is 35,355 ns (4,714 cycles of 7.5 ns). The next table gives
the check's figures for the whole run and both windows, in mW.

============================ ========== ================= ===========
figure                       whole run  full-rate window  idle drain
============================ ========== ================= ===========
``power_mw``                 80.709     101.707           70.366
``clock_power_mw``           13.378     13.378            13.378
``sequential_power_mw``      41.809     42.095            45.969
``combinational_power_mw``   9.368      9.611             7.513
``macro_power_mw``           16.155     36.623            3.507
``leakage_power_mw``         0.011      0.011             0.011
``internal_power_mw``        62.810     83.710            53.998
``switching_power_mw``       17.889     17.986            16.358
============================ ========== ================= ===========

The full-rate window is 1,635.0 to 6,885.0 ns, the 700 falling clock edges
over which the bench measures ``record_rate_pct`` (``NOTE lane 0 accepted
353 records from cycle 219 to 917``). Clock cycle N rises at 3.75 + 7.5(N-1)
ns, read from the trace lines of the sign-off's own bench binary. The idle
drain is 10,042.5 to 10,282.5 ns, cycles 1,340 to 1,371, from the link
phase's last frame to the first latency probe's record, the longest
stretch of the run with no transfer on any port. The bench drives random
data on the column buses while their valids are low, so the column-port
slots and the macro write registers toggle in the idle window too.

2. By unit and bank
===================

The next table gives the whole run by unit, in mW, summed over the lanes.

================================ ======= ======
unit                             mW      share
================================ ======= ======
``event_buffer``                 17.032  21.1%
SRAM macros                      16.155  20.0%
clock tree buffers (1,197)       13.344  16.5%
``lane_packer``                  9.444   11.7%
``col_merge``                    8.146   10.1%
``frame_merger``                 7.131   8.8%
``hit_encoder``                  5.252   6.5%
``frame_fifo``                   1.424   1.8%
``readout_ctrl``                 1.299   1.6%
``axi_regs``                     0.921   1.1%
other                            0.560   0.7%
================================ ======= ======

The register banks of section 19.3 of the specification take the
following share of the whole run, with the cells whose whole fan-out ends
in the bank (their hold multiplexers).

============================= ========= ======== ===========
bank                          registers mW       idle drain
============================= ========= ======== ===========
end-pointer table             1,152     6.057    6.970
packer queue                  1,600     9.005    9.093
merger field registers        404       2.869    2.291
frame FIFO entries            132       0.759    0.746
readout request queue         96        0.578    0.642
status counters               128       0.726    0.727
AXI registers                 49        0.142    0.141
column-port slots             860       7.970    10.987
encoder stages                876       5.250    4.994
read registers                376       2.701    2.478
============================= ========= ======== ===========

3. Findings
===========

* A held register takes about 5.9 uW at 133 MHz (0.044 pJ a cycle), not
  the 0.025 pJ of the plan's estimate, and the registers take 41.8 mW in
  every window whatever the traffic: the lane gates stay open while the
  lanes are enabled.
* The macros take 16.2 mW of the run, not about 23 mW, and 36.6 mW at the
  full record rate, not about 45.9 mW.
* The banks with a load condition take 20.1 mW of the run. Gated at their
  open shares, they would save about 17 mW, more than the 8.7 mW between
  80.7 mW and the budget of 72.0 mW. The specification's estimates were
  corrected from these figures (section 19.2).
* The idle drain is 32 cycles long. No longer quiet stretch exists in the
  workload run, and its column buses carry random data.
