.. ============================================================================
.. 19_lanes_off_signoff.rst  Sign-off of production_b and fast_b
.. ============================================================================

=========================================
Run 19: sign-off of the B revisions
=========================================

Both B revisions were signed off on the layouts of run 18 (commit
5521d91), side by side on six cores each:

* ``signoff run signoff/warrigal_enc_production_b.toml --record``:
  SIGNOFF PASS, 30 passed, not applicable rebuilt, levels, faults, record
  (first recording), 3,002 s of DRC.
* ``signoff run signoff/warrigal_enc_fast_b.toml --record``: SIGNOFF PASS,
  30 passed, the same not applicable, 3,092 s of DRC.
* ``signoff run ... --release`` on both configurations, with their own
  output folders: SIGNOFF PASS, 31 passed, not applicable rebuilt, levels,
  faults. The release bars find nothing open.

Each configuration includes the locked limits of its start revision, names
the patched RTL, model and bench through ``eco/lanes_off/design.json``, and
holds a ``[frozen]`` table with the start layout: placement, clock tree,
ports, pins, pin order, outline, and the layers TopVia1 and TopMetal1.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 376 s
   figures: cells_added=4 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=22
   SIGNOFF PASS warrigal_enc_production_b: 30 passed; not applicable: rebuilt, levels, faults, record

1. Figures
==========

The next table gives the sign-off figures of each B revision beside its
start revision (runs 09 and 15). Slack is in ns.

========================== ============ ============== ============ ============
figure                     production   production_b   fast         fast_b
========================== ============ ============== ============ ============
setup slack, slow          +0.49676     +0.49673       +0.50077     +0.50078
hold slack, fast           +0.045341    +0.045347      +0.03738     +0.03740
worst net slew, slow       0.726 ns     0.726 ns       0.781 ns     0.781 ns
clock pin slew, typical    103.0 ps     103.0 ps       86.6 ps      86.6 ps
clock skew                 0.345 ns     0.345 ns       0.236 ns     0.233 ns
IR drop VDD, VSS           0.22%, 0.11% 0.22%, 0.11%   0.21%, 0.18% 0.22%, 0.18%
power, workload run        80.7 mW      80.5 mW        92.3 mW      92.2 mW
cells added (frozen)       n/a          4              n/a          6
nets rerouted (frozen)     n/a          22             n/a          20
DRC, LVS, antennas         clean        clean          clean        clean
coverage, lines/branches   99.69/98.34  99.69/98.76    same RTL     99.69/98.76
mutants, all/control       93.3/90.0    93.3/90.0      same RTL     93.3/90.0
========================== ============ ============== ============ ============

The workload run of the patched bench enables the lanes after the AXI
reset, as software does, and gives the released rates and latency (record
rate 101%, link rate 100%, read to frame 7 cycles). Its power is 0.2 and
0.1 mW lower than the start's, because the bench's reset sequence differs.
Synthesis of the patched RTL, the proofs' reference, has 38,017 cells.

2. Proofs
=========

``make production_b-equivalence`` and ``make fast_b-equivalence`` prove each
final netlist equal to the patched RTL, with scan_en held at 0, and both end
with exit 0 (``No difference was found``). The same proof of the
``production_b`` netlist against the released RTL
(``make production_b-equivalence-released``) ends with exit 1.

.. code-block:: text

   size of diff0 outputs: 1
   Found difference for PO: s_axi_rdata[0] (index 0)
   diagnosis: points that differ, with registers paired by name or behaviour (16): _7868_[0]:data, _7868_[1]:data, _7868_[2]:data, _7868_[3]:data and 12 more
   diagnosis: suspect: _58471_ (sg13g2_o21ai_1) net _27678_
   diagnosis: suspect: _58479_ (sg13g2_a221oi_1) net _27686_
   Verdict: NOT-EQUIVALENT (exit 1)

``_7868_`` is ``s_axi_rdata`` of the reference, and bits 3 to 0 are where
``CONTROL`` reads ``LANE_EN``. The suspects are readers of the bits in the
AXI read multiplexer. The two RTL versions differ in the reset value of the
four bits alone (``eco/lanes_off/rtl.patch``, one line), and the netlist is
proved equal to the patched one, so the failure comes from the four bits.
The log names 4 of the 16 points and not the other 12.

3. Testbench patch
==================

The next table gives the diffstat of the patches that the B sign-off reads,
in lines added and removed.

================== ============================== ======= ========
patch              file                           added   removed
================== ============================== ======= ========
``rtl.patch``      ``rtl/axi_regs.sv``            1       1
``model.patch``    ``model/warrigal_model.sv``    1       1
``tb.patch``       ``tb/tb_env.sv``               10      2
``tb.patch``       ``tb/tb_control.sv``           12      5
``tb.patch``       ``tb/warrigal_enc_tb.sv``      6       4
``tb.patch``       ``tb/tb_lanes_off.sv``         593     0
================== ============================== ======= ========

The changes to released files are the write of ``LANE_EN`` = 0xF after each
AXI reset of the common sequence (with an argument that keeps the reset
value for the added tests), a virtual ``finish`` so that the runs named by
``+then=`` follow, the top's dispatch of the added tests, three reads of
``CONTROL`` in the ``axi`` test that now expect 0xF after the common
sequence, the first-cycle accesses of the ``axi`` test, which keep the reset
value and expect 0, and a 20-cycle pause of the column ports around the
mid-traffic AXI reset of the ``resets`` test (review rows B-1 and B-2). No
check is removed. The six added tests fail on the released RTL: with
the patched bench and model and the released RTL, ``CONTROL`` reads 0xF
where 0 is expected and events carry data where empty headers are expected
(``reset_values``, ``lanes_off``, ``enable_write``, ``reset_traffic``,
``reset_gating``, ``first_access``, each run alone).

4. Own checks
=============

The next table gives the own checks of both B layouts, each seen to fail on
a bad input in earlier runs or in this one.

===================================== ============================== ==============================
check                                 production_b                   fast_b
===================================== ============================== ==============================
scan flush (``make REV-own-checks``)  6 chains, 1,312 shifts, pass   6 chains, 1,312 shifts, pass
four-state check of the netlist       14 outputs known, pass         14 outputs known, pass
hold cells                            1.114%, pass                   0.311%, pass
utilization and keep-out              59.96%, keep-out clear         60.33%, keep-out clear
TopMetal2 spacing                     0 shapes, pass                 0 shapes, pass
clock-tree slew, slow and fast        0.279, 0.169 ns, pass          0.234, 0.135 ns, pass
clock skew, slow and fast             0.346, 0.217 ns, pass          0.230, 0.146 ns, pass
floorplan, pins and chains            pass                           pass
layer comparison                      pass, run 18                   pass, run 18
clock-wire comparison                 1,203 nets unchanged           1,203 nets unchanged
changes against the base              276 of 1,907, 4 named          n/a
production margins (60 ps, 0.8 ns)    0 nets over 0.8 ns, pass       locked limits
===================================== ============================== ==============================

The change count fails on the bad copy of ``make_eco_changes_bad.py``
(2,656 cells changed against 1,907, a flop resized, 356 flops moved), and
the comparisons fail on theirs (run 18).

The floorplan check reads the placement of each layout with its signal
routing taken out (``scripts/strip_routing.py``), and now follows delay
cells on scan paths. Before that change it stopped at them and failed on
the released production layout too. On the patched RTL and bench,
``make lanes-off-gating`` passes the gate rule in the runs ``gating``,
``enables`` and ``reset_gating`` (162 or more cycles disabled and empty per
lane with no gated edge), and ``make lanes-off-xcheck-rtl`` passes.
