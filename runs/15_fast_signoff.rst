.. ============================================================================
.. 15_fast_signoff.rst  Sign-off of the 150 MHz grade
.. ============================================================================

=======================================
Run 15: sign-off of the 150 MHz grade
=======================================

The fast revision of run 14 (trial K, layout of commit 54e8bc9) was signed
off with ``signoff run signoff/warrigal_enc_fast.toml --record``. The
configuration includes the locked limits of the grade, which state
6.666 ns, 60 ps of hold uncertainty and 0.8 ns on core nets, so the command
judges the production margins itself. Three runs were made.

The first, on trial J's layout, failed its clock check on two pins of the
readout queue at 165.5 ps of clock slew at the typical corner, over the
command's 150 ps, and its power check, because the workload ran the clock at
the bench's 7.5 ns::

    FAIL  clocks       11 of 13 items passed, 263 s
            fail slew/func/typ_1p20V_25C: 165.54 ps (at most 150), u_readout_ctrl.queue[13]$_DFFE_PP_/CLK; 2 of 7104 pins over
    FAIL  power        2 of 3 items passed, 247 s
            fail period/clk: the workload test=workload runs clk at 7.5 ns, and the mode func signs it off at 6.666 ns; pass the bench that period in power.workload

The tree now aims at 0.17 ns of clock-pin slew at the slow corner (run 14,
trial K), and the configuration runs the workload with ``+period_ns=6.666``,
which the locked bench reads. A second run was stopped once the power
failure showed, and the third passed in 34 minutes::

    PASS  slack        42 of 42 items passed, 86 s
    PASS  clocks       13 of 13 items passed, 310 s
    PASS  power        3 of 3 items passed, 262 s
    PASS  drc          3 of 3 items passed, 2061 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=37561 ... power_mw=92.35 period_ns=6.666 setup_slack_ns=0.50077 hold_slack_ns=0.03738
    SIGNOFF PASS warrigal_enc_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The next table gives the fast revision's figures against its targets, with
the check that gave each. The own checks ran on the same layout with
``make fast-own-checks``, ``make fast-check-clock-tree``,
``make fast-check-floorplan`` and ``make fast-equivalence-final``.

================================ ================= ========================= ==============================
figure                           target            fast revision             source
================================ ================= ========================= ==============================
setup, slow corner               >= 0 at 225 ps    +0.501 ns                 sign-off
hold, fast corner                >= 0 at 60 ps     +0.037 ns                 sign-off
worst core net transition        0.8 ns            0.781 ns                  sign-off, electrical
worst clock pin slew, typical    150 ps            86.6 ps                   sign-off, clocks
clock-tree slew, slow            0.6 ns            0.236 ns                  ``make fast-check-clock-tree``
register skew, slow and fast     0.6 ns            0.230 ns, 0.146 ns        same, both modes
hold cells                       under 8%          0.31% of cell area        ``make fast-own-checks``
static IR drop                   3% a rail         0.21% VDD, 0.18% VSS      sign-off
power, workload at 6.666 ns      none              92.3 mW                   sign-off
DRC, LVS, antennas               clean             clean                     sign-off
record and link rate             100%              101%, 100%                bench ``test=workload``
read-to-frame latency            8 cycles          7 cycles                  bench ``test=workload``
outline                          as released       2664.00 x 892.08 um       sign-off goals
cells                            66,000 ceiling    37,561 synthesized        sign-off
scan                             6 chains          flushed                   ``make fast-own-checks``
keep-out, TopMetal2              empty, none       empty, 0 shapes           ``make fast-own-checks``
utilization and floorplan        as released       pass                      ``make fast-check-floorplan``
proof against the RTL            exit 0            EQUIVALENT, exit 0        ``make fast-equivalence-final``
================================ ================= ========================= ==============================

The power is 14% above the production revision's 80.7 mW, near the 12%
that the plan expected from the clock ratio (7.5 / 6.666 = 1.125) with
more repair buffers. The power figure rests on the kit's SRAM Liberty at
each corner, not on an abstract. The gate rule is an RTL check
(``make check-gating`` passes on the released RTL), and the fast netlist
is proved equal to that RTL.
