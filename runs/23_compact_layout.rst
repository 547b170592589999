.. ============================================================================
.. 23_compact_layout.rst  Layout of the compact revision
.. ============================================================================

======================================
Run 23: layout of the compact revision
======================================

The compact revision was built by ``make compact`` from the placement of
run 22, trial I, to the GDS. Trials I, J and K differ in the clock tree
alone, and trial K is the layout kept. It was built in ``build/compact``, in
a folder of its own and in a clean checkout, and all three gave the DEF
checksum ``1c98b79c``.

1. Stages
=========

The next table gives the flow's own figures of trial K at each stage, from
its stage reports (``build/compact/flow/*_summary.rpt``). Setup is at the
slow corner and hold at the fast corner, both in the functional mode, in ns.
Hold cells count the 808 delay cells that serve as port buffers of the
column inputs. Clock skew is the spread of the register arrivals at the
slow corner.

============== ======= ====== ========= ========== ========== ===== =====
stage          setup   hold   cell area hold cells clock skew ovfl. DRC
============== ======= ====== ========= ========== ========== ===== =====
placement      +1.390  n/a    797,213   n/a        n/a        n/a   n/a
clock tree     +1.286  +0.050 821,912   869        0.130      n/a   n/a
global route   +1.152  -0.038 828,700   1,082      0.385      0     n/a
detailed route +0.945  +0.069 831,659   1,423      0.389      n/a   0
============== ======= ====== ========= ========== ========== ===== =====

Global routing ended without overflow on its first pass. Its fullest area,
at (0, 346) um beside lane 1's lowered 256x64, asks for 115% of what the
detailed router can fill, and 0.9% of the die is above 100%. Metal2 is 16.3%
used, Metal3 27.1%, Metal4 22.5% and Metal5 25.4%. The SRAMs are clocked
0.45 to 0.95 ns ahead of their read registers at the slow corner. The hold
misses left after global routing (-0.038 ns) were repaired on the extracted
routes, routed repair took two rounds and left no electrical fault, and the
router ended with no marker and no antenna fault.

2. Clock tree
=============

In trial I a leaf net of the tree (``clknet_leaf_13__00388_``, an
``sg13g2_buf_16``) took five read registers of lane 1 at y = 393 um, above
the lowered 256x64, and one encoder register at y = 246 um, under it. The
tree builder clusters sinks by distance and does not see the macro, so the
wire went round the row through the left channel, and the sign-off run of
trial I failed its clock check on that pin alone::

    FAIL  clocks       11 of 13 items passed, 362 s
            fail slew/func/typ_1p20V_25C: 154.16 ps (at most 150),
            g_lane[1].u_lane.u_hit_encoder.tot_bits[12]$_DFF_P_/CLK; 1 of 7104 pins over

Trial J limited each leaf cluster to 100 um, under the 139 um of a macro row
and its halos. Its clock check passed, but the AXI registers, spread over
150 by 230 um by their pins, fell into leaves of unequal wire, ``axi_clk``
spread over 0.053 ns, and the hand-off SDC check of its views failed on
every AXI input::

    FAIL s_axi_arvalid input min: counts from 1.4641 ns, mean register arrival 1.4533 ns

No ``axi_clk`` register lay within 10 ps of the mean at all three corners.
Trial K builds the tree without the limit and then moves each register
clock pin whose leaf driver stands across a macro row to a leaf net of the
same root and depth on its own side, within 100 um, with room under the
fanout of 8 (``flow/clock_leaf_rows.tcl``). It moved 26 pins and left 9 that
had no such leaf within reach. The next table gives the three trials.

============================= ============ ============ ============
figure                        trial I      trial J      trial K
============================= ============ ============ ============
setup, slow                   +0.348 ns    +0.750 ns    +0.945 ns
hold, fast                    +0.028 ns    +0.044 ns    +0.069 ns
cell area                     828,511 um2  827,524 um2  831,659 um2
hold cells                    1,154        1,002        1,423
worst clock pin slew, slow    0.194 ns     0.140 ns     0.150 ns
``clk`` skew, slow            0.337 ns     0.393 ns     0.370 ns
``axi_clk`` skew, slow        0.015 ns     0.053 ns     0.017 ns
============================= ============ ============ ============

3. Bands and crossings
======================

The next table gives the bands of trial K at the end (``make
compact-bands``).

=============== ======= ============ ==========
band            rows    cells, end   density
=============== ======= ============ ==========
top band        152,635 105,282      69.0%
middle channel  459,464 323,780      70.5%
bottom band     541,631 401,447      74.1%
=============== ======= ============ ==========

The routed crossings of row A are 233, 138 and 218 signals in the left,
centre and right channels, and of row B 283, 121 and 222. The released
production layout had 345, 217 and 346, and 317, 187 and 246 (run 21). The
widest channel carries 283 signals, more than the 230 that the plan set at
placement, in a channel of about 330 tracks on Metal2 and Metal4, and it
routed without a marker. Its largest groups are the registers of the first
and second encoder stages of lanes 0 and 1 (82, 73, 28 and 22 nets by
driving unit), which cross row B as planned.

4. Paths before and after routing
=================================

The layout report (``make compact-report``, ``flow/fast_scope.tcl``) reads
the paths by class after the tree, on placement estimates, and on the
final layout with its extracted parasitics, in both modes at both corners.
The next table gives the worst setup slack at the slow corner and the worst
hold slack at the fast corner in the functional mode, in ns. No path of any
class fails in any scene, before or after routing.

============================== ============ ============ ============ ============
class                          setup, tree  setup, final hold, tree   hold, final
============================== ============ ============ ============ ============
SRAM read data                 +1.847       +1.905       +1.345       +1.268
SRAM inputs                    +4.372       +4.194       +0.050       +0.100
reset recovery and removal     +3.534       +3.822       +0.315       +0.330
merger fill-offset loop        +1.434       +1.167       +0.147       +0.148
event buffer to column merge   +2.382       +6.089       +0.273       +0.302
clock-gate enables             +2.512       +2.334       +0.740       +0.706
ports (column and frame)       +1.286       +1.251       +0.051       +0.069
``LANE_EN`` fan-out, 20 ends   +2.512       +2.334       +0.223       +0.157
encoder stage 1 to stage 2,    +3.970       +3.459       +0.087       +0.108
876 ends, across row B
other                          +1.329       +0.945       +0.068       +0.103
============================== ============ ============ ============ ============

Every read register stands in the middle channel, 13 to 71 um from the data
pin that drives it, and its read path keeps at least +1.9 ns. The worst
setup path of the final layout runs from the merger's field register
through the shifter to the frame FIFO (+0.945 ns), in the bottom band. The
synchronized core reset reaches its 2,157 pins through 329 cells, 13 to 15
deep, by 4.77 ns after the clock at the slow corner.
