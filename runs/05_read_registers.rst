.. ============================================================================
.. 05_read_registers.rst  Fences for the read registers
.. ============================================================================

=======================================
Run 05: fences for the read registers
=======================================

Run 03 found that placement leaves many of the lanes' read registers away
from the SRAM data pins. On the working tree of commit cc7e10b, placement
keeps all read registers of lanes 0 and 2 in the middle channel, but puts
59 of lane 1's 93 and 38 of lane 3's in the bottom band, and the whole first
encoder stage of lanes 1 and 3 (115 registers each) with their packers
below row B. The global placer pulls these lanes' encoders to the packers,
so the read data crosses row B instead of staying in the middle channel as
the floorplan of the specification (section 9) has it.

``flow/read_regions.tcl`` finds the registers by query. The read registers
are those whose D pin is driven by an SRAM data output, and the encoder
registers are those whose D pin the read registers reach through logic
alone. Each lane gets a fence of one strip under each of its two macros,
on the data-pin edge just beyond the halo, and the two groups are put in
it before global placement. The fences are removed once placement is
legal, so that clock and repair buffers, which join no group, are not
pushed out of the strips. The step is switched by ``read_regions`` in
``flow/settings.tcl`` (``FLOW_READ_REGIONS`` in the environment).

Three forms of the step were built. The first fenced the registers alone,
at a density of 0.5, in one strip across both macros of a lane. The placer
keeps every other cell out of a region, even an inclusive one, so the
strips pushed about 1,000 cells each out of the rows next to the pins and
the vertical channels' mouths. Global-route wire length rose by 20%, and
the lane clock trees, whose registers now lay on both sides of row B, got
a 2.7 mm net round the lane 1 macro (0.51 ns clock slew). Detailed routing
stopped with 8 slew violations after three repair rounds. The second added
the encoder logic to the fence (about 1,000 cells a lane, 0.6 density, 9
rows) and left the vertical channels open. The middle channel then had no
room for lane 1 and 3's event buffers, which went below row B, and global
routing failed because 1,148 nets had to cross row A through 1,101 tracks.
The third fences the registers alone in four rows at 0.8 density, with the
channels open. It routes clean, but is worse than the layout without
fences in every figure below except hold cells.

The next table compares the layout without fences and the third form,
each built from synthesis in its own folder with 4 threads. Slack is at the
slow corner for setup and at the fast corner for hold. Skew is from the
clock-tree check on the final layout at the slow corner. Transitions are
signal nets over 0.8 ns at the slow corner on the extracted layout, in
both modes.

=============================================== ================ ================
figure                                          without fences   with fences
=============================================== ================ ================
nets across row A                               880              936
nets across row B                               717              941
read registers in the middle channel            273 of 372       372 of 372
encoder registers in the middle channel         209 of 460       460 of 460
setup WNS, func (ns)                            +0.441           +0.375
setup TNS (ns)                                  0                0
hold WNS, func / shift (ns)                     +0.023 / +0.027  +0.014 / +0.007
clock skew, clk, func / shift (ns)              0.331 / 0.331    0.371 / 0.371
clock slew, worst tree pin (ns)                 0.281            0.326
repair rounds after routing                     1                2
buffers / resized cells after routing           5 / 23           73 / 168
signal nets over 0.8 ns, func / shift           107 / 107        225 / 225
hold cells                                      959              847
cells                                           47,671           47,451
free row area                                   45.17%           44.83%
=============================================== ================ ================

Some lines of the reports follow::

    read region lane 1: 93 read and 115 encoder registers, 4 rows, 73% full
    row A   638.82 to 757.60 um, crossed by 880 nets     (without fences)
    row B   328.86 to 447.64 um, crossed by 941 nets     (with fences)
    PASS  func  slow clk  skew 0.371 ns (limit 0.600) over 7053 registers
    TRANSITION COUNT: 225 signal nets over 0.80 ns       (with fences)

The fences hold the registers where the floorplan wants them, but the
crossings only move. With the first encoder stage of lanes 1 and 3 in the
middle channel, the second stage and the packers stay below row B, and the
packers of lanes 0 and 2 move there too, as the floorplan has it. Row B is
then crossed by the field of all four lanes instead of the read data of
two, and each lane clock tree is split by the row. The fences are
therefore off by default. The cause to work on is the split of the lane
clock trees and the capacity of the middle channel, which already holds
the event buffers at about the placement density.

Both layouts pass the floorplan check (utilization 52.04% at the
floorplan) and the clock-tree check. The nets across the rows are counted
by ``scripts/row_crossings.tcl``, and the transitions by
``scripts/transition_count.tcl``. Neither is a pass or fail check. The
sign-off command was not run on these layouts. Only one placement seed was
built for each form, and the equal counts in the two modes show that the
shift constraints leave no further net over the limit.
