.. ============================================================================
.. 13_fast_scope.rst  The 150 MHz limits on the base layout
.. ============================================================================

==========================================
Run 13: the 150 MHz limits on the base
==========================================

The released base layout was timed with the constraints of the 150 MHz
grade (``make fast-scope``, ``flow/fast_scope.tcl``) in both modes at both
corners, with the parasitics that its finishing stage extracted. The clock
is 6.666 ns, hold uncertainty 60 ps and the transition limit 0.8 ns, and
the port budgets keep their times in ns. The layout itself is unchanged, so
the figures show what the new revision must gain over the released
placement, tree and repairs. The run took 10 s on four threads.

The next table gives the figures of each scene in the layout tool's timer.
Slack is in ns.

=========== ========= ========= ========= ======== ========= ========== ========= ==========
scene       setup WNS setup TNS setup     hold WNS hold      pins       nets      worst
                                endpoints          endpoints  > 0.8 ns   > 0.8 ns  slew (ns)
=========== ========= ========= ========= ======== ========= ========== ========= ==========
func slow   -0.393    -2.520    23        +0.198   0          244        107       1.079
func fast   +1.942    0         0         +0.003   0          0          0         n/a
shift slow  +33.268   0         0         +0.207   0          262        111       1.079
shift fast  +37.168   0         0         +0.007   0          0          0         n/a
=========== ========= ========= ========= ======== ========= ========== ========= ==========

Setup fails only in the functional mode at the slow corner. Hold meets in
every scene at 60 ps. The tightest end is the first stage of the core
reset synchronizer, fed from ``rst_n``, with +0.003 ns at the fast corner.
The nets over 0.8 ns are those of run 06 (99 channel crossings and 8
others at the slow corner), which the production ECO mended, and no
clock-path pin exceeds 0.6 ns.

1. Failing paths by class
=========================

Every endpoint's worst path was classed by its start and end points, in
this order: reset recovery and removal, clock-gate enables, SRAM inputs,
SRAM read data, ports, paths from the merger's loop state (``fill``,
``fill_position``, ``prefix``, ``prefix_end``, ``eligible``, ``start``,
``carry``, ``carried``, ``prefix_total``), event buffer to column merge,
and the rest. The next table gives setup in the functional mode at the
slow corner, with the count of endpoints within 5% of the period
(0.333 ns), and the worst hold over all four scenes.

================================ ======= ========= ========= ====== ==========
class                            failing within 5% worst     gain   worst hold
================================ ======= ========= ========= ====== ==========
a SRAM read data                 0       6         +0.223    0      +1.366
b SRAM inputs                    0       0         +2.574    0      +0.048
c reset recovery and removal     0       101       +0.002    0      +0.129
d merger fill-offset loop        9       99        -0.306    0.306  +0.093
e event buffer to column merge   1       2         -0.393    0.393  +0.136
f clock-gate enables             0       0         +2.313    0      +0.713
g ports                          0       0         +0.371    0      +0.003
h other                          13      233       -0.114    0.114  +0.066
================================ ======= ========= ========= ====== ==========

The worst path is that of run 08, from lane 1's ``write_pointer[3]`` to its
column merge's ``port_done[0]``, at -0.393 ns. Its three largest stages are
long nets, 0.78 ns behind a ``sg13g2_nand2b_2`` at 0.80 ns of slew, 0.63 ns
behind a ``sg13g2_and2_2`` and 0.49 ns behind a ``sg13g2_nor2_1``. Twelve of
the 13 failing ends of class h are lane 1's ``entry_end`` registers, from
``event_start[2]`` and ``write_pointer[3]`` through the same logic
(-0.114 ns), and one merger ``field`` register from lane 0's packer
(-0.061 ns). All nine failing ends of the merger start at ``carried`` and
end in the frame FIFO, through a ``sg13g2_a22oi_1`` that takes 0.82 ns at
0.95 ns of slew. The merger therefore needs 0.31 ns, close to the 0.35 ns
of the budget.

The reset recovery meets with +0.002 ns. The synchronized core reset
drives 2,157 reset pins through 557 buffers and the test multiplexer,
from 3 to 36 cells deep, with at most 12 cells in a row that each drive a
single pin. Its release leaves the synchronizer at 2.222 ns and reaches the
pins between 2.804 and 7.873 ns at the slow corner, so the tree takes
5.65 ns (2.20 ns at the fast corner). The latest pins are in lane 3's
column merge, the merger and the frame FIFO.

2. Read registers and SRAM clock
================================

Every read path meets, because the tree clocks each SRAM well ahead of its
registers. The next table gives each lane's read registers, their bands and
their distance from the data pin that drives them.

==== ========= ======= ========= ======= ============= ==========
lane registers middle  below     in      distance,     worst read
               channel row B     row A   mean/max (um) slack
==== ========= ======= ========= ======= ============= ==========
0    93        93      0         0       144 / 521     +0.696
1    93        34      59        0       166 / 525     +0.223
2    93        91      0         2       132 / 379     +0.617
3    93        55      38        0       139 / 440     +0.314
==== ========= ======= ========= ======= ============= ==========

As in run 05, most of lane 1's and many of lane 3's read registers sit below
row B. Lane 1's ``map`` registers are 141 to 525 um from their pins. Its
worst read path, to a ``read_tot`` register at +0.223 ns, spends 0.70 ns
in a slew buffer whose output reaches 0.86 ns.

The next table gives the clock latencies in ns: the least early value, the
mean of the midway values and the greatest late value. Skew is the spread
of the midway values, as the clock-tree check takes it. The lead is the
mean latency of the registers that feed an SRAM, less that of the SRAM.

=========== ===================== ===== ===================== =============
corner      registers, min /      skew  SRAMs, min /          SRAM lead
            mean / max                  mean / max            over inputs
=========== ===================== ===== ===================== =============
slow        1.454 / 1.629 / 1.954 0.331 0.671 / 0.961 / 1.367 0.36 to 1.05
fast        0.601 / 0.679 / 0.884 0.209 0.293 / 0.406 / 0.569 0.16 to 0.43
=========== ===================== ===== ===================== =============

3. Hold cells
=============

The layout holds 959 hold cells: 780 that hold repair inserted and 179
buffers that it resized into delay cells, 168 of them the port buffers of
inputs. 46 date from the clock-tree stage and 913 from global routing. Only
54 pad SRAM inputs. Of the 464 SRAM inputs that logic drives, 421 have no
hold cell before them, 32 have one and 11 have two, so two delay cells on
each SRAM input do not explain the count. The early SRAM clock of the
previous table leaves the inputs with +0.212 ns of hold at the slow corner
and +0.048 ns at the fast one.

Most of the count pads the column buses. 797 hold cells sit on paths from
``col*_data`` to the column merges' ``slot_data`` registers, at 606
endpoints, and 62 more on other port paths. These inputs have a minimum
delay of 0 ns from the mean register latency, while the column-merge
registers of lanes 1 and 3 are clocked about 0.04 ns later than the mean at
the fast corner, and some up to 0.11 ns later. A replay of the 1.0 global-route
stage up to its hold repair, in a scratch session from the clock-tree
database with the base constraints, shows the step. The next table gives
its figures at the fast corner.

=============================================== =============== =============== ============
figure                                          tree stage      global route,   after hold
                                                (placement)     before repair   repair
=============================================== =============== =============== ============
register skew (ns)                              0.108           0.232           0.232
``slot_data`` latency over the mean, mean / max +0.007 / +0.046 +0.030 / +0.095 unchanged
column-data ends under 0 / 0.05 / 0.1 ns        0 / 14 / 193    31 / 229 / 599  0 / 0 / 16
hold buffers added, cells resized               n/a             n/a             731, 179
=============================================== =============== =============== ============

The replay gives the 731 buffers and the worst hold slack of +0.076 ns
that the 1.0 log reports, and 623 of those buffers pad column-data paths. The global-route wires spread
the tree, the column-merge registers fall later than the mean, and the
repair pads the column buses, mostly with ``sg13g2_buf_1`` cells. The
hold cells take 1.12% of cell area.

The next table gives the worst hold and setup slack of the SRAM inputs, and
the same with the SRAMs clocked a further 0.3 ns early, taken as a plain
shift.

======== ========= ========= ========== ============= ==============
kind     hold,     hold,     setup,     hold, fast,   setup, slow,
         slow      fast      slow       0.3 ns early  0.3 ns early
======== ========= ========= ========== ============= ==============
address  +0.279    +0.070    +3.310     +0.370        +3.010
data     +0.212    +0.048    +3.456     +0.348        +3.156
enables  +0.590    +0.191    +2.574     +0.491        +2.274
======== ========= ========= ========== ============= ==============

The SRAMs' input setup times are negative (-0.76 ns on ``A_DIN`` at the slow
corner), so the inputs keep over 2 ns of setup in any case, and the read
paths would gain the 0.3 ns (+0.523 ns worst).

Some lines of the reports follow::

    func_slow       -0.393    -2.520     23     0.198     0.000      0      0       244       107  1.079
    e        1      2   -0.393  g_lane[1].u_lane.u_event_buffer.write_pointer -> g_lane[1].u_lane.u_col_merge.port_done
    release_func_slow            output 2.222, pins 2.804 / 5.602 / 7.873 (min/mean/max, late), tree 5.651
    func_slow    registers clk   7053    1.454    1.629    1.954    0.331
      g ports                           859     17    842      0      0    0.065
         157        90  col3_data -> lane.u_col_merge.slot_data
      din           339       29        8        0

4. Not checked
==============

The sign-off command was not run with these constraints, and every figure
is from the layout tool's timer with the base revision's parasitics, whose
corners are the nominal extraction scaled. The 0.3 ns shift is arithmetic,
not a timing run. The stage of each hold cell is found by its name in the DEF
files of the stages, and the cause of the rise from the replay alone, which
kept no files. The class of the merger loop rests on the register names
above. Power, IR drop and the transition repair of a new layout were not
looked at.
