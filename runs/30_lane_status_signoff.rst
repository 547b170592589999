.. ============================================================================
.. 30_lane_status_signoff.rst  Sign-off of compact_m1
.. ============================================================================

==================================
Run 30: sign-off of ``compact_m1``
==================================

The layout of run 29 (DEF checksum ``4590ae5b59ec...``, built by commit
88a8263 and again, with the same checksum, from a clean clone) was signed
off by ``signoff run signoff/warrigal_enc_compact_m1.toml --record -j 4``
into ``build/signoff_m1_record``, after a first run without the patched
bench (section 3), and then by ``--release`` into
``build/signoff_m1_release``. The twice-patched bench and its model are
those of commit dc65c7f.

1. Bench of the twice-patched function
======================================

The bench patch (``eco/lane_status/tb.patch``) changes 5 files with 627
lines added and 10 removed: ``tb/tb_lane_status.sv`` (600 lines, new),
``tb/tb_checks.sv`` (15 added), ``tb/tb_control.sv`` (7 added, 7 removed),
``tb/tb_lanes_off.sv`` (1 and 1) and ``tb/warrigal_enc_tb.sv`` (4 added, 2
removed). The model patch changes 98 lines and removes 7. No check is
removed or loosened. Five released checks of ``STATUS`` keep ``ALIGNED`` as
the bench's own literal and take bits [4:1] from the model, and the two
checks of unlisted addresses that include 0x0C take their expectation from
the model. ``tb/tb_checks.sv`` adds a check of every ``STATUS`` read against
the model.

The released model closes an event as the ports see it and holds no
16-entry table (``try_close`` at the edge that accepts the later
end-of-event record, ``closed`` an unbounded queue). A copy of the model
that samples the enable there passes all 12 released runs on the correct
RTL and fails ``full_table`` (``ERROR cycle 747: header type 0 tag 26 mask
0110 ... expected ... mask 1111``), so no released test tells the two
closes apart. That is listed against the released bench (review table,
L-1). The patched model takes the merged close, which it sees at the edge
at which the slot holding the last end-of-event record empties and its
``ready`` rises.

The six added tests run in the two ``+then=`` chains of the released bench,
which already has its twelve runs. Each was run alone on a copy of the
``compact`` RTL with the patched model and bench (bench seed 1), where all
six failed, and passes on the twice-patched RTL with bench seeds 1 to 40.
The next table gives the first error of each on the ``compact`` RTL.

================ =================================================== ===============================================
test             what it checks                                      first error on the ``compact`` RTL
================ =================================================== ===============================================
``revision``     0x0C to 0x0F read 1, writes ignored, every other    ``register 0x0c REVISION reads 0x00000000,
                 address 0x30 to 0xFF reads 0, through both resets   expected 0x00000001``
``lane_active``  0 in a core reset; follows ``LANE_EN`` one edge     ``register 0x08 before merging reads
                 later before merging; in a quiet gap changes only   0x00000000, expected 0x0000001e``
                 at the next close; 16 writes in traffic with every
                 read checked exactly
``active_reset`` AXI reset alone with lane 0's table full, lane 1    ``register 0x08 before the AXI reset reads
                 inside an event, lanes 2 and 3 quiet: 0x1F, then    0x00000001, expected 0x0000001f``
                 0x1B, 0x13, 0x03, 0x01 as each lane closes
``full_table``   16 closed events and the next event's end-of-event  ``register 0x08 with the table full after the
                 records in the slots; ``LANE_EN`` written in the    write reads 0x00000001, expected 0x0000001f``
                 wait; ``STATUS`` unchanged until an entry is freed,
                 new mask in the event after the waiting one
``held_read``    18 reads held with ``rready`` low 1 to 4 cycles     ``read of 0x0c held 1 cycles: read 1 gave
                 while the next address (0x08, 0x0C, others) waits   0x00000000, expected 0x00000001``
                 on ``araddr``
``status_bits``  ``ALIGNED`` before and after the first event,       ``register 0x08 before alignment reads
                 ``STATUS`` read-only, restart with port 5 silent,   0x00000000, expected 0x0000001e``
                 core reset alone in traffic
================ =================================================== ===============================================

An RTL copy that ORs the new terms in after the hold select fails
``held_read`` (``rdata 0x00000001, expected 0x00000000``, a ``CONTROL`` read
held while 0x0C is on ``araddr``), and copies with ``LANE_ACTIVE`` one clock
late, one clock early or taken straight from ``LANE_EN`` fail
``lane_active``.

2. Sign-off
===========

The record run gave ``SIGNOFF PASS warrigal_enc_compact_m1: 30 passed; not
applicable: rebuilt, levels, faults, record``, and wrote its 15 figures to
``runs/signoff.csv``. The next table gives its main figures against those
of ``compact`` (run 24).

========================== ============== ==============
figure                     ``compact``    ``compact_m1``
========================== ============== ==============
setup slack, slow corner   +0.991573 ns   +0.993063 ns
hold slack, fast corner    +0.080942 ns   +0.080814 ns
worst core-net slew        0.7226 ns      0.7226 ns
power, workload run        80.0 mW        80.05 mW
static IR drop             0.16%, 0.17%   0.157%, 0.172%
wire length                3,134,860 um   3,143,890 um
cells, synthesized         38,017         37,829
========================== ============== ==============

The synthesized cell count is that of the twice-patched RTL, which serves
only as the proof's reference. The frozen check compares the layout with
the final ``compact`` DEF and passes all 11 items with 0 changes each:
``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``,
``pin_order``, ``outline`` and the layers Via4, Metal5, TopVia1 and
TopMetal1. Its figures are ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 60, the 51
routed and 9 joined nets of run 29. The lines of the report read as
follows.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 948 s
   PASS  coverage     3 of 3 items passed, 1218 s
   PASS  mutants      2 of 2 items passed, 1828 s
   PASS  gatesim      24 of 24 items passed, 1621 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  rtl          7 of 7 items passed, 479 s
   PASS  frozen       11 of 11 items passed, 262 s
   PASS  slack        42 of 42 items passed, 397 s
   PASS  electrical   19 of 19 items passed, 396 s
   PASS  drc          3 of 3 items passed, 2500 s
   PASS  lvs          11 of 11 items passed, 626 s
   SIGNOFF PASS warrigal_enc_compact_m1: 30 passed; not applicable: rebuilt, levels, faults, record

Coverage of the twice-patched RTL is 99.687% of lines (637 of 639) and
98.76% of branches (239 of 242). The mutants reach 93.3% of all (28 of 30,
one proved equivalent) and 90% in control logic (18 of 20). The four
survivors are those of the released lanes-off runs: the lane 1 clock gate
enable stuck at 1, two mutants of ``lane_busy`` in ``event_buffer.sv`` and
``close`` stuck at 1 for ``entry_truncated``. None lies in the lane-status
logic, and ``make lane-status-function`` passes the lane gate rule
(``gating``, ``enables``, ``reset_gating``) and the four-state check on the
twice-patched RTL. The netlist simulations (``gatesim``) pass every run,
the six added tests included, on the final netlist from three random
starts and from all ones.

The release run read the same layout with the release bars and compared
the figures with ``runs/signoff.csv``: ``PASS  record  17 of 17 items
passed`` and ``SIGNOFF PASS warrigal_enc_compact_m1: 31 passed; not
applicable: rebuilt, levels, faults``, with the same figures. Its DRC took
1,138 s beside the first sign-offs of run 31.

3. First run
============

A first run of the layout checks, before the bench patch was committed
(``build/signoff_m1_layout``), passed every layout, timing, logic and deck
check, DRC included (2,601 s), and failed ``power`` and ``ir``: the
workload on the final netlist stopped at ``register 0x08 STATUS reads
0x0000001f, expected 0x00000001``, because the released model does not
know ``LANE_ACTIVE``. The same message stopped CI's bench on the lanes-off
model. Both pass with the patched model.
