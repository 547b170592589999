.. ============================================================================
.. 01_floorplan_channels.rst  Channels between the SRAMs of a row
.. ============================================================================

==============================================
Run 01: two or three channels in each SRAM row
==============================================

The 52% outline at exactly 3:1 is about 2586 um wide, and a row of two
256x64 and two 256x32 macros with three channels of 80 um needs about
2642 um. The first floorplan therefore put the two 256x32 macros of a row
side by side in the middle of the core, which left two channels of 81.6 um
in each row.

Global routing of that placement failed. The router's edge report showed 934
nets that had to cross macro row B against 865 vertical tracks in its two
channels. Read data of lanes 1 and 3 goes down to the packers and write data
of lanes 0 and 2 comes down from the top band, so every lane's nets cross a
row once, and two channels cannot hold them.

The fix keeps the area and widens the outline, up to an aspect ratio of 3.3,
until three channels of 80 um fit. The outline became 2664.00 x 869.40 um
(3.12:1) and the trial global route finished without overflow. The two
channel arrangement stays in ``flow/floorplan.tcl`` as a fallback for a
smaller core.

============================= ================ ================
figure                        two channels     three channels
============================= ================ ================
die (um)                      2586 x 862       2664.00 x 869.40
channels per row              2 x 81.6 um      3 x 80.16 um
nets crossing row B           934              about 830
global route                  overflow         no overflow
worst tile, detailed estimate not reached      140%
============================= ================ ================

A further trial fenced each unit into its band (top band, middle channel,
bottom band). The placer then shut every other cell out of the fences, and
global routing overflowed by 4,741 tracks, so fences were dropped.

These runs were made on the RTL just before its first commit, whose cell
count was within 1% of the committed RTL's.
