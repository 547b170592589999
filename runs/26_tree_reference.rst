.. ============================================================================
.. 26_tree_reference.rst  Port budget references after the clock tree
.. ============================================================================

=====================================================
Run 26: port budget references read after the tree
=====================================================

Run 22 found that the compact flow's second reading of the constraints
after the clock tree gave every functional port an AXI register as
reference, which ``clk`` reaches in shift mode alone, and the compact
revision takes the shift clock off before that reading. Whether the
released revisions' flow met the same choice was not checked (review
table, C-2). This run reads it on the databases saved after the tree.

1. Method
=========

``make tree-reference`` (and ``fast-tree-reference``,
``compact-tree-reference``) runs ``flow/tree_reference.tcl`` on the
revision's ``cts.odb``. The script opens the database with both modes at
both corners as the tree stage does, gives the clocks of every mode
propagated timing, reads the constraints of each mode again in the flow's
order, and after each mode asks the sign-off library's ``at_mean_arrival``
for each clock's reference, since the library keeps no record of the
choice that the constraints made. It writes, for each mode and clock, the
register chosen, whether the clock reaches it in that mode, and its clock
arrival against the mean of the mode's registers (midway between early and
late, macros left out) at both corners. It is a report, with no verdict.

The databases are those of the clean ``make signoff`` of run 27 (a fresh
clone of commit 2e84db9, built at the flow's eight threads), read with the
script of this commit at four threads. The working tree's databases,
rebuilt at four threads on the way to the first readings, gave the same
references and figures.

Before the script gives the clocks propagated timing, a probe on the base
revision's placed database ran the tree builder alone and read the clocks
of both modes before and after: none was propagated before, and all three
(``clk`` and ``axi_clk`` in ``func``, ``clk`` in ``shift``) were after.
The tree stage therefore reads the constraints again with the shift clock
propagated, not ideal. A first version of the script left the shift clock
ideal; on the base tree it then chose ``u_axi_regs.clear_request[0]`` for
``clk`` in ``func``, a register that ``clk`` does not reach there, and the
column and readout inputs missed hold by 0.769 ns at the slow corner. That
state is not the flow's, and the script was changed as described above.

2. Result
=========

======== =========== ================================================== ======= ==============================
revision mode, clock reference                                          reached off the mean, slow / fast (ns)
======== =========== ================================================== ======= ==============================
base     func clk    ``g_lane[2].u_lane.u_event_buffer.event_start[0]`` yes     -0.000 / +0.000
base     func axi    ``u_axi_regs.clear_request[0]``                    yes     -0.001 / -0.000
base     shift       ``g_lane[2].u_lane.u_event_buffer.event_start[0]`` yes     -0.001 / -0.000
fast     func clk    ``g_lane[3].u_lane.u_event_buffer.read_tot[2]``    yes     -0.000 / -0.001
fast     func axi    ``u_axi_regs.s_axi_rdata[11]``                     yes     +0.001 / -0.000
fast     shift       ``g_lane[3].u_lane.u_event_buffer.read_tot[2]``    yes     -0.001 / -0.001
compact  func clk    ``g_lane[1].u_lane.u_hit_encoder.stage_nodes[0]``  yes     -0.000 / -0.001
compact  func axi    ``u_axi_regs.clear_request[0]``                    yes     -0.002 / -0.001
compact  shift       ``g_lane[1].u_lane.u_hit_encoder.stage_nodes[0]``  yes     -0.000 / -0.001
======== =========== ================================================== ======= ==============================

The means are 1.040 / 0.451 ns (base), 1.023 / 0.445 ns (fast) and 1.013 /
0.441 ns (compact) for ``clk`` over 7,053 registers. On the base tree the
hold path from ``rdo_valid`` counts from the reference's 0.987 ns and meets
hold by 0.218 ns (slow) and 0.070 ns (fast). The production revision and
the two B revisions keep the trees of base and fast, and their ECO flows
read the functional constraints before the shift mode has a clock.

The released flows therefore chose registers of their own mode at the mean
arrival, as their tree stages' hold repair showed (24 hold buffers for
base, 66 for fast). The same script with the shift clock left on (the
compact flow's step taken out, in a scratch copy) chose the same compact
references as above, so on the final compact tree the step changes nothing.

3. Not settled
==============

Why trial F of run 22 chose the AXI register is not known. Run 22 gives an
ideal shift clock as the cause, and the comment of the tree stage repeats
it; the probe above shows the tree builder propagating the shift clock on
the base layout, and trial F's database was not kept. What holds either
way: a register that ``clk`` reaches in shift mode alone is ranked on the
shift scenes only, so it can come nearest the mean and be chosen for the
functional ports. The compact revision's step removes that case, and the
released revisions did not meet it. The stage's comment is left as it is,
since a change to the tree stage's script restarts every layout from it.
