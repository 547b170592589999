.. ============================================================================
.. 37_low_power_signoff.rst  Sign-off of the low-power revision
.. ============================================================================

==============================================
Run 37: sign-off of the ``low_power`` revision
==============================================

The layout of run 36, trial B (DEF checksum ``d2c85510``, gated RTL of
commit 94cd13b), was signed off by ``signoff run
signoff/warrigal_enc_low_power.toml --record -j 8`` into
``build/signoff/warrigal_enc_low_power``, which wrote the 15 recorded
figures committed in e9982e2, and then by ``--release -j 3`` into
``build/signoff_low_power_release``. The locked bench and model ran
unchanged on the gated RTL.

1. Sign-off
===========

The record run ended ``SIGNOFF PASS warrigal_enc_low_power: 29 passed;
not applicable: frozen, rebuilt, levels, faults, record`` in 52 minutes,
3,108 s of them in DRC. The release run ended ``SIGNOFF PASS
warrigal_enc_low_power: 30 passed; not applicable: frozen, rebuilt,
levels, faults`` in 31 minutes, with ``record`` at 17 of 17 items. The
next table gives the figures against production's.

=========================== ==================== ================== ================
figure                      production (run 09)  ``low_power``      limit
=========================== ==================== ================== ================
setup slack, slow           +0.497 ns            +0.8284 ns         0
hold slack, fast, 60 ps     +0.045 ns            +0.04559 ns        0
worst net transition        0.726 ns             0.7047 ns          0.8 ns
clock pin slew, typical     n/a                  86.9 ps            150 ps
port skew, clk, slow        n/a                  0.133 ns           0.5 ns
static IR drop, VDD, VSS    0.22%, 0.11%         0.214%, 0.109%     3%
power, workload run         80.71 mW             61.07 mW           72.0 mW
die area                    2,376,501 um2        2,376,501 um2      2,376,600 um2
cells, synthesis            37,965               34,055             66,000
coverage, lines, branches   99.69%, 98.34%       99.69%, 98.36%     90%
mutants, all, control       93.3%, 90.0%         93.3%, 80.0%       85%, 70%
record, link rate, latency  101%, 100%, 7        101%, 100%, 7      100%, 100%, 8
=========================== ==================== ================== ================

The mutation run's draw left six mutants alive::

    survivor 11 (all): encoder_lane.sv:87: u_axi_regs.lane_enable[3] stuck at 1 in 'lane_enable | lane_busy'
    survivor 13 (all): event_buffer.sv:338: 'write_pointer != read_pointer' inverted
    survivor 98 (control): readout_ctrl.sv:135: 'push & (queue_write == 4'(2 * j + 1))' stuck at 1
    survivor 104 (control): event_buffer.sv:206: 'close && close_entry[3:0] == 4'(i)' stuck at 1
    survivor 105 (control): event_buffer.sv:206: the same in lane 3
    survivor 109 (control): event_buffer.sv:338: 'outstanding != 3'd0' stuck at 1

Mutants 13 and 109 hold a lane gate open, as the survivors of the released
revisions do. The lane gate rule fails on each, applied by hand to copies
of the gated RTL (``make check-gating GATING_RTL=...``)::

    GATE RULE: FAIL (lane 0 ticked 324 times while disabled and empty, ...)

Mutant 11 sets ``LANE_EN`` of lane 3 to 1 in the lane gate's condition
that the packer's slot gates take (``lane_open``), not in the lane gate
itself. A slot gate opens only with a field inserted, and a field in the
packer means a read still outstanding, so ``lane_busy`` is high in every
such cycle and the term changes no enable. It is thought equivalent, and
the lane gate rule passes on it. Mutant 98 writes a request into both
places of a queue pair, which only a queue wrapped with 15 requests shows,
and mutants 104 and 105 load a table entry in every cycle its gate is
open, which a full table shows. The lockstep bench was given a phase that
fills the request queue to 15 and 16 requests in every alignment, and it
fails on both kinds (``make low-power-mutant-bad``)::

    LOCKSTEP mismatch at cycle 4917 on frame_valid: patched 0, released 1
    LOCKSTEP mismatch at cycle 4182 on col0_ready: patched 0, released 1

The sign-off's draw runs the locked bench only, so these stay alive there,
and the control score is 80.0% against 90.0% in production.

2. Benches and proofs
=====================

The lockstep bench passed on seeds 1 to 3 (21,402 cycles compared on seed
1, with 18 resets and an access in the first cycle after each), and the
gating bench printed ``GATING BANKS PASS`` on seeds 1 and 2, with the open
shares of the specification, section 19.7. The lane gate rule of the
released bench passed on the gated RTL. The final netlist was proved equal
to the gated RTL (``Verdict: EQUIVALENT (exit 0)``, mode replace, scan_en
held at 0, ``make low-power-equivalence-final``). The proof against the
released RTL stays undecided (run 36, section 5).

3. Own checks
=============

The own checks of run 36, section 4, passed on the same layout. The hand-off
views were built (``make views-low_power``) and ``make
check-views-low_power`` passed: the hand-off SDC read at the slow and fast
corners in both modes, the timing model arcs and the abstract.

4. Not checked
==============

The power figures come from zero-delay activity, so glitch power is left
out, as in every revision. The power windows were run on production and
``low_power`` only, and the idle window is 32 cycles long.
