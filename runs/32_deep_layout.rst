.. ============================================================================
.. 32_deep_layout.rst  Layout of the deep derivative
.. ============================================================================

=====================================
Run 32: layout of the deep derivative
=====================================

The ``deep`` revision was built by ``make deep`` from the thrice-patched
RTL in ``build/deep``, in three trials. Trial A is commit ddddd41, trial B
commit 12a9279 and trial C commit 7ed13a4, which is the layout kept. Its
DEF checksum is ``37d5b488``.

1. Synthesis and floorplan
==========================

Synthesis gave 38,385 cells and 7,216 registers, against about 38,400 in the
plan and the ceiling of 66,000 (``compact``: 38,025 and 7,104). Its worst
path before layout, by ideal clocks and fan-out wires, is the merger's
prefix sum at -1.19 ns (``compact``: -0.91 ns on the same path), which
placement and repair close as they did in ``compact``.

The floorplan report gives the outline of the specification, section 18.3::

    die_um           2664.00 945.00
    core_um          10.08 11.34 2653.92 933.66
    keepout_um       2256.96 11.34 2653.92 317.52
    utilization      0.6366
    channel_um       80.16
    middle_um        148.86
    row_b_low_um     260.82

Row A stands at y = 669.06 um, the row B macro over the keep-out at
328.86 um and the three others at 260.82 um.

2. Trials
=========

Trial A took ``compact``'s settings with the taller macros. It routed with
no overflow and no marker, but two checks failed.

* The detailed route stopped with one limit violation that repair may not
  touch. The root net of the core reset tree (``_01703_``) runs from the
  test bypass multiplexer at (291.8, 245.7) um, under lane 1's lowered
  512x64, to its first 8x repeater. That repeater was put on the straight
  line to the top buffer, fell into the macro and was legalized above it at
  (548.6, 472.5) um, so the routed net went round the macro for 1,150 um::

      reset_tree_0_branch_0_0/A               0.80    0.85   -0.05 (VIOLATED)

* The floorplan check failed on the spare cells::

      FAIL  a row point at 819.4 391.2 is 154.3 um from the nearest spare group, over 150 um

  The blockage of row B's left and centre channels reached up to the top
  of lane 3's 512x64 over the keep-out, 259.38 um in all, as in ``compact``.
  The spare groups stand beyond the ends of each channel, so the middle of
  a channel this tall is out of reach.

Trial B ended the blockage of a channel between two lowered macros at their
top (``lowered_channel_top``) and put the branch repeaters of the reset
tree on a path that goes round the macros through a channel
(``reset_tree_channels``). Both settings are off in the released
revisions. The floorplan check then passed with the farthest point
139.2 um from a group, the reset root met its limit, and the layout was
routed to the end with no marker and no flow fault. Its sign-off timing
group failed electrical on three pins::

    FAIL  electrical   17 of 19 items passed, 168 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst load_slew22255/A 0.9162 ns (at most 0.8),
            load_slew23554/A 0.9123 ns (at most 0.8)

The flow read the same pins at 0.694 and 0.697 ns. Both nets run from the
top band at x = 2,530 um to the middle channel under lane 2's 512x64, on
1,961 and 2,036 um of wire round the macro. On the first of them sign-off's
extraction gives 3,036 ohm against the flow's 2,499 ohm, for nearly the same
capacitance (0.292 against 0.296 pF). Trial C gives every routed net over
1,500 um that crosses a macro row a buffer in its channel in the first
round of repair (``channel_buffer_length``); 115 nets took one.

3. Stages
=========

The next table gives the flow's own figures of trial C at each stage.
Setup is at the slow corner and hold at the fast corner, in the functional
mode, in ns. Placement is timed with ideal clocks.

============== ======= ====== ========= ========== ========== ===== =====
stage          setup   hold   cell area hold cells clock skew ovfl. DRC
============== ======= ====== ========= ========== ========== ===== =====
placement      +0.184  n/a    808,493   n/a        n/a        n/a   n/a
clock tree     +0.695  +0.050 838,498   853        0.259      n/a   n/a
global route   +0.069  +0.042 847,927   1,099      0.259      0     n/a
detailed route +0.237  +0.032 851,897   1,073      0.320      n/a   0
============== ======= ====== ========= ========== ========== ===== =====

Global routing ended without overflow. The SRAM read path sets the slack
at placement, where the clocks are ideal. Routed repair took three rounds
and left no electrical fault. Hold cells are 1.56% of the cell area.

4. SRAM clock lead and read paths
=================================

The next table gives the lead of each macro over its read registers and
the read-path slack, from the layout report (``make deep-report``) and the
clock-tree check (``make deep-own-checks``) on the final layout, in ns. The
lead is the mean midway latency of the read registers less the macro's;
the least lead is that of the earliest read register. The window is 0.5 to
1.5 ns at the slow corner.

========== ========== ========== ========== ========== ============
lane macro lead, slow least,     lead, fast read slack read slack,
                      slow                  slow       fast
========== ========== ========== ========== ========== ============
0 map      0.897      0.843      0.397      +0.947     n/a
0 tot      0.995      0.971      0.399      +1.093     n/a
1 map      0.622      0.618      0.293      +0.766     n/a
1 tot      0.916      0.841      0.405      +0.975     n/a
2 map      0.888      0.854      0.401      +0.960     n/a
2 tot      1.052      0.955      0.451      +1.072     n/a
3 map      0.848      0.829      0.384      +0.960     n/a
3 tot      1.024      0.971      0.425      +1.066     n/a
all        0.622 to   0.618      0.293 to   +0.766     +4.937
           1.052                 0.451
========== ========== ========== ========== ========== ============

The report gives the read-path slack at the fast corner for all macros
together. Every read register stands in the middle channel, 13 to 24 um
from its data pin. At this lead the macros' inputs keep at least +4.195 ns
of setup at the slow corner (enables) and +0.032 ns of hold at the fast
corner (data inputs), with no failing input. The lead closed the read
paths, so the fallback of the specification, section 18.4, was not taken.

5. Bands and crossings
======================

The next table gives the density of each band at placement and at the end
(``make deep-bands-placed``, ``make deep-bands``), which the check holds to
76%.

=============== ======= ========== ==========
band            rows    placement  end
=============== ======= ========== ==========
top band        161,946 57.2%      65.2%
middle channel  459,009 70.0%      73.1%
bottom band     541,631 72.8%      75.4%
=============== ======= ========== ==========

At placement, where each crossing net is given the channel nearest to its
pins, row A is crossed by 316, 130 and 420 signals in the left, centre and
right channels, and row B by 405, 188 and 325 (``compact``: 358, 167 and
350, and 316, 178 and 272). The global routes were not counted by channel.
The routed crossings of row A are 208, 109 and 301 signals, and of row B
361, 227 and 291. The widest
channel carries 361 signals against about 291 in the plan and 283 in
``compact``. Of them, 77 are nets of lane 0's event buffer and 31 of lane
1's, against 10 in ``compact``: 3,128 um2 of event buffer logic and
1,769 um2 of lane control ended below row B. The channel
routed without a marker, and the worst setup path of the final layout
(+0.237 ns in the flow) runs from lane 0's head entry to its decided end
through that channel.

6. Other paths
==============

The next table gives the worst slack of each class of paths after the tree
and on the final layout, in ns, at the slow corner for setup and the fast
corner for hold, in the functional mode. No path of any class fails in any
scene.

============================== ============ ============ ============ ============
class                          setup, tree  setup, final hold, tree   hold, final
============================== ============ ============ ============ ============
SRAM read data                 +0.695       +0.766       +1.794       +1.735
SRAM inputs                    +4.617       +4.195       +0.050       +0.032
reset recovery and removal     +3.362       +3.122       +0.318       +0.302
merger fill-offset loop        +0.771       +0.459       +0.107       +0.105
event buffer to column merge   +2.181       +1.619       +0.316       +0.830
clock-gate enables             +3.146       +1.296       +0.582       +0.581
ports                          +0.983       +0.737       +0.052       +0.067
other                          +0.792       +0.237       +0.058       +0.047
============================== ============ ============ ============ ============

The synchronized core reset reaches its 2,249 pins through 342 cells, 8 to
11 deep, by 5.54 ns after the clock at the slow corner.
