.. ============================================================================
.. 22_compact_floorplan.rst  Floorplans and placements of the compact outline
.. ============================================================================

=================================================
Run 22: floorplans and placements of the compact
=================================================

The compact revision was placed and, where placement looked right, routed
globally in trials A to I, each from its own settings on the patched RTL
(``make compact-place``, ``make compact-global-route``). Each was judged by
the band report (``make compact-bands-placed``, ``scripts/band_scope.py`` on
the placed DEF), the placed timing, the layout picture and, from trial D on,
the global router's congestion report. Placed crossings are counted in the
channel nearest to each net's pins on both sides of the row, and routed
ones from the vertical wires in each channel.

1. Trials
=========

All trials keep the 205-row outline, the keep-out and the lowered row B
macros of run 21 (18 rows, 68.04 um). The next table gives what each
changed and what it gave at placement. Densities are of the top band, the
middle channel and the bottom band, at placement.

===== ============================================ ======= ================ ========================
trial change                                       setup   densities        crossings A / B
===== ============================================ ======= ================ ========================
A     no regions, top band 100 um                  +0.992  66.7 71.9 69.1   514 233 487 / 332 201 249
B     bottom band held by a region through repair  -0.294  n/a              n/a / 1075 412 649
C     bottom band region taken off after global    +1.233  77.2 61.0 72.4   506 312 395 / 384 176 231
      placement
D     top band 113.4 um                            +1.494  70.1 64.5 72.6   530 305 504 / 365 183 211
E     middle and bottom regions, top band 62 um    +1.466  69.2 64.8 72.6   342 123 394 / 257 111 279
      (13 rows), chains turn at macro rows
===== ============================================ ======= ================ ========================

In trial A the placer spread every unit evenly: 39,042 um2 of the merger
and 68,940 um2 of the packers stood above row B. Trial B held the bottom
band's units by a placement region, but the placer closes a region that
holds cells to every other cell, so every repair buffer went above row B,
and setup fell to -0.294 ns. From trial C on, the regions are taken off as
soon as global placement ends. With the bottom band alone held, half of
the write side went to the top band (91,843 um2 of event buffer there), the
top band was 77% dense and the middle channel 61%.

Trial D gave the top band 113.4 um. Its clock tree closed at +0.736 ns, but
global routing overflowed on Metal2 and Metal4 (1,386 and 1,793 gcell
edges) and stopped with::

    [WARNING GRT-1285] 1288 nets must cross the edge of the area from (0.0, 0.0)
    to (2664.0, 554.4) um, but at these settings the router counts 1101 tracks
    across it, so the route can't finish.

The crossing of row A had grown with the write side split between the top
band and the middle channel, and 356 of the 1,208 nets across row A were
scan connections, since a chain whose band of flops spans a row turned at
its median height and crossed the row at every flop. Trial E holds the
write side, lane control, read registers and first encoder stage in the
middle channel by a second region, keeps the top band for the column merges
alone, and turns each chain at a macro row. Its placed crossings of row A
fell from 1,208 to 859, and its first global route ended without overflow.

2. Later trials
===============

Trial E routed clean at +0.702 ns setup, but its top band ended 75.9% dense,
because the port buffers and hold cells of the 808 column inputs come after
placement. Trial F gave the top band 14 rows. Its clock tree came out at
+0.120 ns of setup with 2,545 hold buffers, and global routing overflowed
13 gcell edges. The hold report before repair showed every input port
missing hold by up to 1.29 ns::

    Startpoint: rdo_valid (input port clocked by clk)
    Endpoint: u_readout_ctrl.request_valid$_DFF_PP0_
       0.000    0.000 ^ clkbuf_leaf_1__00390_/X (sg13g2_buf_2)
       0.001    0.001 ^ u_axi_regs.clear_request[2]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
              -1.285   slack (VIOLATED)

When the constraints are read again after the tree, the shift scenes still
hold their ideal clock, and each port budget takes as reference the
register nearest the mean arrival over every scene that knows the clock. An
AXI register, which ``clk`` reaches in shift mode alone, lay at the ideal
mean and became the reference of every functional port with no ``clk``
latency. Trial G takes the shift clock off before that second reading
(``tree_constraints_alone``), and the tree then needed 139 hold cells.
Run 26 later found the tree builder leaving the shift clock propagated on
the base layout, so the ideal clock given here as the cause is not settled;
a register that ``clk`` reaches in shift mode alone is ranked on the shift
scenes only either way.

Trial G routed clean at +0.383 ns, but hold repair put 1,836 buffers in the
top band for column inputs whose slack lay within its 50 ps margin, and the
band ended 78.0% dense. Trial H makes each column input's port buffer a
delay cell (``sg13g2_dlygate4sd1_1``), which meets the margin in one cell:
the top band ended 74.2% dense with 14 rows. Trial I gives it 15 rows and
is the layout of run 23.

3. Outcome
==========

The next table gives the bands of trial I, in um2 of cells at placement and
at the end, against the row area of each band.

=============== ======= =============== ============ ==========
band            rows    cells, placed   cells, end   density
=============== ======= =============== ============ ==========
top band        152,635 91,533          104,442      68.4%
middle channel  459,464 311,382         320,797      69.8%
bottom band     541,631 393,536         402,412      74.3%
=============== ======= =============== ============ ==========

Placed setup at the slow corner is +1.390 ns, within 5% of the period. The
placed crossings of row A are 358, 167 and 350 signals in the left, centre
and right channels, and of row B 316, 178 and 272. The routed counts are in
run 23. The spare cells are 93 groups of 12 cells, 9,618 um2, and the
farthest point of the rows lies 148.4 um from a group (``make
compact-check-floorplan``).

Not checked in these trials: the crossing counts come from the project's
own report, whose channel for a placed net is an estimate, and the units of
the flat netlist are assigned by the names of the registers that each cell
feeds (run 21), so a few cells sit in a unit that is not theirs.
