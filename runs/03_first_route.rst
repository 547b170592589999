.. ============================================================================
.. 03_first_route.rst  First clock tree and routed layout
.. ============================================================================

==================================
Run 03: first clock tree and route
==================================

The first routed layout was made at commit 95a1bc8 with a frame FIFO of four
frames. Four findings decided the stages after placement.

The kit's global-route capacity reductions of 0.65 on Metal2 and 0.50 on
Metal3 overflowed the channels between the macros by about 16,000 tracks.
Without reductions global routing had no overflow and detailed routing
ended with no marker, so the flow sets none.

The layout platform's wire-value file gives each via 0.002 ohm where the
technology LEF gives 20 ohm. The router's timer then read 0.87 ns on a net
that the sign-off command read at 1.26 ns. The flow now takes via resistance
from the LEF for its estimates and extraction.

One tie cell drove the 5,030 unused reset pins of the scan flops through 628
buffers and 344 inverters. A constant net has no slew for the router's
timer, so nothing repaired it, but the sign-off command held those wires to
1.2 ns and failed them. The clock-tree stage now gives each pin its own tie
cell and removes the buffers. The same stage buffers every port, since the
sign-off command failed 887 ports without a buffer.

Nets through the channels route several times longer than placed, so the
routed design is extracted and its violating nets are repaired and routed
again, for up to three rounds.

============================== ========== ============= ================ =========
figure                         tree       global route  detailed route   sign-off
============================== ========== ============= ================ =========
setup WNS, slow (ns)           +1.188     -0.149        +0.609           +0.733
hold WNS, fast (ns)            +0.050     +0.059        +0.056           +0.048
overflow, router markers       n/a        0             0                0
hold cells (area share)        25         236           234 (0.30%)      n/a
clock skew (ns)                0.118      0.256         0.305            0.296
cells                          46,958     47,378        47,413           47,413
============================== ========== ============= ================ =========

The sign-off column is a run of the command's placement, macros, grid,
routing, antenna, slack, clocks and electrical groups on that layout, all of
which passed. The tree clocks the SRAMs 0.39 to 0.96 ns ahead of the
registers' mean arrival at the slow corner. A balanced trial tree needed 473
hold cells at the tree stage instead of 25, and lowered setup slack from
1.188 to 1.057 ns, so the early SRAM clock was kept.

A weakness remains. Placement puts 43 of lane 0's 64 ToT read registers in
the top band and all of lane 1's in the bottom band, so 936 nets cross row A
and 806 cross row B, against about 220 per channel in the plan. The detours
cause most of the repairs after routing and the rise of skew from 0.12 to
0.30 ns.
