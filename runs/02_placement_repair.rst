.. ============================================================================
.. 02_placement_repair.rst  Timing repair after legal placement
.. ============================================================================

===========================================
Run 02: setup repair after legal placement
===========================================

Detailed placement moved some cells up to 200 um out of the SRAM rows, where
global placement had left them over the macros' halos. Readout paths then
zigzagged across row B, and placed setup slack at the slow corner fell to
-0.52 ns.

``flow/place.tcl`` now repairs slew again on the legal placement and then
repairs setup before the final detailed placement. Placed slack rose to
+1.05 ns with TNS 0, and the worst path became the lane 0 ToT read from the
macro to its read register (clock to data 5.44 ns), as the plan expects.

============================ ============ ============
figure (slow corner)         before       after
============================ ============ ============
setup WNS (ns)               -0.52        +1.050
setup TNS (ns)               n/a          0.000
hold WNS, ideal clocks (ns)  n/a          -0.647
utilization                  58.5%        58.5%
============================ ============ ============

Hold at this stage is read with ideal clocks and is repaired after the clock
tree. Like run 01, this run used the RTL just before its first commit.
