.. ============================================================================
.. 21_compact_scope.rst  Bands and row crossings of the production layout
.. ============================================================================

===================================================
Run 21: bands and row crossings of the 1.0 layout
===================================================

The final layout of the production revision (run 09) was read by
``make compact-scope`` (``scripts/band_scope.py`` on ``build/eco/final.def``)
before the compact floorplan was written. The report is
``build/compact/scope_production.rpt``.

The layout is flat, so each cell is given the unit of the register whose
name its output net carries, and a cell without such a net takes the unit of
the cells that it feeds, or else of those that feed it. Nets of more than 16
loads are not followed. Registers named ``stage_*`` in the encoder are its
first stage, and ``read_*`` in the event buffer its read registers and read
pointers. Every cell of the layout got a unit.

1. Cell area by band
====================

The next table gives the cell area of each unit in each band, in um2, for
the four lanes together. The channel segments beside the macros of rows A
and B hold no cells. Row area is the area of the standard-cell rows of the
band.

================= ======= ======= ======= ======= =======
unit              top     middle  bottom  total   share
================= ======= ======= ======= ======= =======
``col_merge``     96,697  1,112   33      97,842  12.1%
event buffer      51,426  119,905 41,820  213,150 26.4%
read registers    537     38,500  20,668  59,705  7.4%
encoder stage 1   1,459   19,498  21,954  42,911  5.3%
encoder stage 2   1,357   21,613  25,222  48,192  6.0%
lane control      33      1,012   1,408   2,453   0.3%
``lane_packer``   0       62,805  94,459  157,265 19.5%
``frame_merger``  0       8,254   119,104 127,358 15.8%
``frame_fifo``    0       0       18,073  18,073  2.2%
``readout_ctrl``  8,090   176     11,794  20,060  2.5%
``axi_regs``      34      45      20,363  20,443  2.5%
all cells         159,633 272,920 374,899 807,452
row area          292,547 444,499 689,996
density           54.6%   61.4%   54.3%
================= ======= ======= ======= ======= =======

The column merges, the four event buffers with their read registers and
the first encoder stage need 413,608 um2 at the final cell area, 0.41 mm2.
With the second encoder stage it is 461,800 um2. Both are above the
0.38 mm2 for which the middle channel and top band of a 797.58 um die, with
two macro rows across the whole width, stay at about 70%. The rows above row
B of such a die hold about 522,000 um2, so 0.41 mm2 there is about 79%.

2. Signals across the macro rows
================================

A net crosses a row when it has pins on both sides of the row's centre line,
and it is counted in each channel in which one of its routed vertical wires
crosses that line. The next table gives the count of each channel, with the
units that drive most of them.

=== ======= ===== ===============================================================
row channel nets  largest groups by driving unit
=== ======= ===== ===============================================================
A   left    345   lane 0 event buffer 132, lane 1 event buffer 104, lane 0 read
                  registers 33, lane 0 encoder stage 1 25, lane 1 merge 20
A   centre  217   lane 2 event buffer 173, lane 1 event buffer 17
A   right   346   lane 3 event buffer 122, lane 2 event buffer 121, lane 2 read
                  registers 37, lane 2 encoder stage 1 25
B   left    317   lane 1 read registers 135, merger 41, lane 0 event buffer 39,
                  lane 0 packer 35, lane 1 event buffer 33
B   centre  187   merger 109, lane 0 packer 36, lane 3 read registers 19
B   right   246   lane 3 read registers 96, lane 2 packer 70, lane 2 encoder
                  stage 2 28, merger 23
=== ======= ===== ===============================================================

Every channel of the released layout carries more than the 230 signals that
the compact plan allows at placement, on the routed wires of a layout that
routed clean. In row B the largest groups are the read registers of lanes 1
and 3 that were placed below the row (135 and 96 nets) and the merger's
cells above it. Both go away when the read registers stand at their pins and
the merger is held below the row.

3. Outcome
==========

The measured area above row B is over 0.38 mm2, so the compact floorplan does
not keep two full-width macro rows at one height. The three row B macros
that do not stand over the keep-out (both macros of lane 1 and lane 3's
256x32) come down by 18 rows (68.04 um) towards the bottom band, which is
54% dense in the released layout, and the 256x64 of lane 3 stays over the
keep-out. The middle channel gains about 126,000 um2 of rows from it. The
top band then holds the column merges alone, and the cut between the middle
channel and the bottom band lies after the first encoder stage, with the
channels of row B kept free of cells. Runs 22 and 23 give the floorplans
that were tried and the one that was kept.
