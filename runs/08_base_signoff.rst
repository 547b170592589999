.. ============================================================================
.. 08_base_signoff.rst  Sign-off of the rebuilt base revision
.. ============================================================================

=====================================
Run 08: sign-off of the rebuilt base
=====================================

A review of the base revision of run 04 found that ``s_axi_awready`` and
``s_axi_wready`` were combinational from the write valids, which the AXI
handshake rules forbid. Both readies and ``s_axi_arready`` are now
registers, so the base was built again by make from synthesis to GDS at
commit 23d9731, with 8 threads, and signed off with the whole command
(``signoff run signoff/warrigal_enc.toml --record``). The layout scripts
are those of run 05 with the read-register fences off.

The run ended in SIGNOFF PASS after 36 minutes, 29 checks passed. DRC took
2,178 s of it and LVS 563 s. The report's last lines follow::

    PASS  drc          3 of 3 items passed, 2178 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_record_rate_pct=101 bench_link_rate_pct=100 bench_read_to_frame_cycles=7
             synth_cells=37965 die_area_um2=2.3765e+06 core_area_um2=2.2986e+06
             cell_area_um2=8.0558e+05 wire_length_um=3.3486e+06 power_mw=80.671
             period_ns=7.5 setup_slack_ns=0.49142 hold_slack_ns=0.039047
    SIGNOFF PASS warrigal_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The next table compares the figures with those of run 04. Setup slack fell
by 0.37 ns. The worst path in the flow's report (+0.441 ns) runs from lane
1's write pointer to its column merge (``port_done``), and its last net, a
long wire from a ``sg13g2_nand2b_2`` that leaves the cell at 0.80 ns, takes
0.78 ns. The registered readies do not touch that path, but the placement
differs throughout because the netlist changed. The slack is still about
6.5% of the period.

============================= ================ ================
figure                        run 04 (fc83a58) run 08 (23d9731)
============================= ================ ================
setup slack, slow (ns)        +0.862           +0.491
hold slack, fast (ns)         +0.052           +0.039
power, workload (mW)          82.0             80.7
synthesized cells             37,809           37,965
cell area (um2)               801,979          805,581
wire length (m)               3.54             3.35
clock skew, slow / fast (ns)  0.252 / 0.184    0.331 / 0.209
worst clock-tree slew (ns)    0.273            0.281
hold cells, share of area     0.20%            1.12%
============================= ================ ================

Skew and the clock-tree slew are from ``make check-clock-tree``, and the
hold cell share from ``make check-hold-buffers``, on the same layout. The
hold cells come from the global-route stage: 46 after the clock tree and 960
after global routing, against 25 and 236 in run 03. The cause was not
looked into, since the share stays far below the limit of 8%. All own
checks passed: scan flush of the six chains, the four-state check of the
RTL and of the final netlist, hold cells, keep-out, TopMetal2, the lane
clock-gate rule and the clock tree.

The release run of the same layout (``signoff run
signoff/warrigal_enc.toml --release``) is recorded in run 10.
