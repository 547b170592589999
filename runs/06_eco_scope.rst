.. ============================================================================
.. 06_eco_scope.rst  Production limits on the base layout
.. ============================================================================

=======================================
Run 06: production limits on the base
=======================================

The base revision's final layout of run 04 was timed with the production
constraints (``make eco-scope``, ``flow/eco_scope.tcl``), in both modes at
both corners, with the parasitics that the finishing stage extracted. The
hold uncertainty is 60 ps and the transition limit on core nets 0.8 ns.

Hold already holds at 60 ps. The worst hold slack at the fast corner falls
from 58 to 38 ps in the layout tool's timer, and no endpoint lies under the
ECO's hold margin of 30 ps. The sign-off command read 52 ps at 40 ps in run
04, which gives about 32 ps at 60 ps. The transition limit is the real
work. The next table gives the figures of each scene.

=========== ========= ========= ================ ==================
scene       setup WNS hold WNS  hold ends < 0 ns signal nets > 0.8 ns
=========== ========= ========= ================ ==================
func slow   +0.815    +0.153    0                152
func fast   +2.400    +0.038    0                0
shift slow  +26.728   +0.153    0                154
shift fast  +28.543   +0.038    0                0
=========== ========= ========= ================ ==================

The nets over the limit are classed in this order: a net on an SRAM pin, a
port net, a clock-gate enable, a net with pins on both sides of a macro
row, which the router takes through a channel, a net with six loads or
more, and the rest. The next table gives the count of each class at the
slow corner.

=========== ==== ==== ============ ======= ============ =====
scene       SRAM port gate enable  channel high fanout  other
=========== ==== ==== ============ ======= ============ =====
func slow   0    0    0            140     0            12
shift slow  0    0    0            142     0            12
=========== ==== ==== ============ ======= ============ =====

The channel nets are the crossings of run 03, which the detours through
the three channels of each row make several times longer than the span of
their pins. The worst reads 1.08 ns (``net14647``) and the mean of the 152
nets 0.90 ns. The
12 other nets reach 0.80 to 0.98 ns. Shift mode has two nets more,
because its test ports are not held constant. No clock-path pin is over
0.6 ns, and setup is unchanged from the base.

The base layout has 47,017 counted cells (66,851 fillers left out), so the
change budget is 1,880 cells.

.. code-block:: text

    counted_instances            47017
    change_budget                1880
    hold_margin_ns               0.030
