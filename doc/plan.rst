.. ============================================================================
.. plan.rst  Warrigal-ENC specification and implementation plan
.. ============================================================================

==========================
Warrigal-ENC specification
==========================

1. Design
=========

Warrigal-ENC is the hit-map output encoder of a tracker pixel readout chip in
IHP SG13G2. It is the whole data output path between the end-of-column logic
of the pixel matrix and the link serializers. Region records enter on eight
column-bus ports, two per lane. Each lane merges its two streams by region
address, stores the records of each trigger in an SRAM event buffer, encodes
each hit map in the shorter of two codes, keeps only the ToT of hit pixels
and joins the parts into one field per record. A readout request releases
the events in trigger order. The frame merger sends an event header and then
stitches the fields of the four lanes into 64-bit frames without idle bits.
An AXI4-Lite slave holds the chip ID, lane enables, the force-raw control and
the status counters.

The block is one hardened partition, ``warrigal_enc``, with about 33,000
standard cells (38,000 after the first synthesis, section 11) and eight SRAM
macros, clocked at 133 MHz. The ports and
registers are specified in the interface description (Warrigal-ENC interface
specification). This document gives the behaviour, the formats, the
pipeline, the floorplan and the budgets.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The core clock ``clk`` comes from the chip clock unit with a period of
7.5 ns. The AXI domain runs on ``axi_clk``, which is made inside the block by
``clock_divider``, an integrated clock gate (``sg13g2_slgcp_1``) on ``clk``
whose enable is the input ``axi_clk_en``. The chip clock unit drives
``axi_clk_en`` high in one ``clk`` cycle of two and gives the same enable to
the AXI bridge. The gate passes the ``clk`` edge that follows each enabled
cycle, so ``axi_clk`` rises on alternate ``clk`` edges (15 ns period, 3.75 ns
high). No reset of the block stops or shifts ``axi_clk``. Paths between
``clk`` and ``axi_clk`` are ordinary synchronous paths.

The core samples a signal of the AXI domain that must act once per
``axi_clk`` cycle (a counter clear) only in the ``clk`` cycle in which
``axi_clk_en`` is high, because that signal is seen at two ``clk`` edges.

2.2 Resets
----------

Both resets are active low. Each is synchronized to its own domain's clock
by ``reset_sync``, a chain of two flip-flops that both asserts and releases
the internal reset at a clock edge. The internal reset therefore asserts at
the second edge of the domain's clock after the input falls, and releases at
the second edge after it rises. Every flip-flop of the domain is cleared
asynchronously by the internal reset, which is itself a register output, so
every path from it is timed. In test mode (``test_mode`` = 1) both
synchronizers are bypassed.

The next table gives what each reset does alone.

======================= ================================================= ============================================
reset                   clears                                            ports that refuse transfers meanwhile
======================= ================================================= ============================================
``rst_n``               column merge, event buffers, encoders, packers,   ``col*_ready`` low, ``frame_valid`` low,
                        readout control, frame merger, frame FIFO,        ``rdo_valid`` ignored
                        status counters
``s_axi_aresetn``       AXI handshake state, ``CONTROL``                  ``s_axi_awready``, ``s_axi_wready``,
                                                                          ``s_axi_arready`` low, ``s_axi_bvalid``
                                                                          and ``s_axi_rvalid`` low
======================= ================================================= ============================================

During a core reset the AXI port keeps working. Counters read as zero and
``STATUS.ALIGNED`` reads as zero. During an AXI reset the core keeps working
with the reset values of ``CONTROL``. Force-raw is off. All lanes are enabled
in the base, production and ``fast`` revisions, and all lanes are disabled in
the ``production_b``, ``fast_b``, ``compact`` and ``compact_m1`` revisions
(sections 15 to 17). A changed lane enable takes effect at the lane's next
merged close (section 4.3).

A transfer accepted before the internal reset asserts completes normally up
to that edge. Any later result it would have given is lost. A counter clear
acts two ``clk`` edges after its write's transfer, and is lost only when the
internal AXI reset asserts at the edge of that transfer.

Minimum reset lengths are 4 ``clk`` cycles for ``rst_n`` and 4 ``axi_clk``
cycles (8 ``clk`` cycles) for ``s_axi_aresetn``. The synchronizer needs two
edges of its clock to assert and the remaining cycles cover a change of the
input close to an edge. Every pipeline register is cleared directly, so no
longer reset is needed to flush data.

2.3 Restart after a core reset
------------------------------

The end-of-column logic is not reset with the block, so after a core reset
each column port may be in the middle of an event. The core restarts in two
steps before any record is merged.

1. Each port accepts and discards records up to and including its first
   end-of-event.
2. Each port then holds its next record without accepting it and shows its
   tag. When all eight ports hold a record, the newest tag is found
   (``N = T0 + max(d)``, where ``d`` is the difference of each tag from port
   0's tag taken as a signed 6-bit number). Every port whose tag is not
   ``N`` discards records up to and including its next end-of-event and then
   holds its next record again. When all eight tags equal ``N``,
   ``STATUS.ALIGNED`` is set and merging starts.

``ALIGNED`` is set at the third ``clk`` edge after the first edge at which
every port shows a record of tag ``N`` and accepted no record at the edge
before, and merging starts at the next edge, at which the ports' ready rises.

Records discarded in these steps are not counted. Readout requests are
ignored while the internal core reset is asserted. Requests that arrive
after it releases are queued as usual (section 5.2).

2.4 Modes
---------

=========== ============= =========== ================================================
mode        ``test_mode`` ``scan_en`` clocks
=========== ============= =========== ================================================
``func``    0             0           ``clk`` 7.5 ns, ``axi_clk`` 15 ns
``shift``   1             1           ``clk`` 50 ns (20 MHz), no ``axi_clk``
=========== ============= =========== ================================================

In ``shift`` every clock gate is open through its test enable and all
flip-flops shift on ``clk``. The six scan chains run from ``scan_in[k]`` to
``scan_out[k]``. The RTL declares the scan ports and ties ``scan_out`` low.
The chains are stitched after the first global placement.

3. Record format and codes
==========================

3.1 Region record
-----------------

================ ========= =================================================
field            bits      meaning
================ ========= =================================================
tag              [99:94]   trigger tag
address          [93:81]   region address
map              [80:65]   hit map, bit ``i`` is pixel ``i``
ToT              [64:1]    4-bit ToT per pixel, pixel ``i`` in ``[4i+4:4i+1]``
end-of-event     [0]       last record of this port for this trigger
================ ========= =================================================

A region has 2 x 8 pixels. Pixel ``i`` lies in row ``i / 8`` and column
``i mod 8``. Every record of one event on one port carries the same tag, and
a port sends the records of an event in ascending region address. A port
with no hits for a trigger still sends one record with a zero map and the
end-of-event bit set. Such a record carries only the end of the event. A
record with a zero map and no end-of-event bit is discarded. Only records
with a non-zero map are stored, counted and encoded.

3.2 Raw code
------------

The raw code is the 16-bit map, bit 0 first.

3.3 Tree code
-------------

The tree code describes the map as a binary tree over its 16 pixels, in four
levels. Every non-empty node emits two bits: the first is 1 when its lower
half holds a hit and the second is 1 when its upper half holds a hit. Empty
nodes emit nothing. The levels are sent in order, and within a level the
nodes are sent in ascending pixel order.

===== ========================================= ================================
level nodes                                     halves
===== ========================================= ================================
1     the map (pixels 0 to 15)                  row 0 (0 to 7), row 1 (8 to 15)
2     each row                                  pixels 0 to 3 and 4 to 7 of the row
3     each group of four pixels                 its two pairs
4     each pair                                 its two pixels
===== ========================================= ================================

The tree code is 8 to 30 bits long (one hit gives 8, a full map 30). The
level-4 bits of a non-empty pair are the two map bits of that pair.

For example, a map with pixels 0 and 9 hit (``0x0201``) gives, level by
level, ``11``, ``10`` ``10``, ``10`` ``10``, ``10`` ``01``, so the code is
the bit sequence 1 1 1 0 1 0 1 0 1 0 1 0 0 1 (14 bits).

3.4 Field
---------

The encoder keeps the tree code if it is strictly shorter than 16 bits and
force-raw is off, and the raw code otherwise. Each record with hits gives
one field, sent bit 0 first:

=========== ========== ==================================================
part        length     content
=========== ========== ==================================================
address     13         region address, bit 0 first
flag        1          0 for the tree code, 1 for the raw code
code        8 to 16    tree code or raw code
ToT         4 per hit  ToT of each hit pixel in ascending pixel order,
                       bit 0 of each nibble first
=========== ========== ==================================================

A field is 26 to 94 bits long. It can be parsed without its length, because
the code tells the number of hits.

4. Lane units
=============

4.1 Column merge
----------------

``col_merge`` has one registered slot for each of its two ports. ``ready`` is
a register output and is high when the slot is empty, so each port accepts at
most one record every two cycles. The merge compares the two held records of
the current event and passes on the one with the lower region address. On
equal addresses the even port goes first. A port that has delivered its
end-of-event is done for the event, and the other port's records then pass
alone. When both ports are done, the merge closes the event. A record with
hits and the end-of-event bit is passed on before the port is marked done.
The merge waits while a port that is not done has an empty slot, since the
order cannot be decided.

4.2 Event buffer
----------------

Each lane stores the address, map and end-of-event bit of a record in a
256x32 SRAM (``[12:0]`` address, ``[28:13]`` map, ``[29]`` end-of-event) and
its ToT in a 256x64 SRAM at the same address. Write and read pointers are 9
bits. The buffer writes at most once and reads at most once every two
cycles. A read is issued only in a cycle that follows a cycle without a read,
and a write uses any cycle that has no read. After a cycle with no access, a
read waits one cycle for a record that is waiting to be written, at most once
in a row, so that neither side starves the other at full rate. Reads are
allowed four fields ahead of the frame merger by credits, one for each place
in the packer's queue, so no stage between the buffer and the packer
stalls.

The end-pointer table holds up to 16 closed events in flip-flops. Each entry
holds the tag, the end pointer, the count of records with hits (9 bits, 0 to
256), the lane-enabled flag and the truncation flag. The event being written
is held in the same form until it closes.

The following rules keep the lane live at its limits.

* When the buffer holds 256 records and the event being written is the only
  one with records in it, the lane keeps its ports ready, discards further
  records with hits up to the event's end-of-event, counts each in
  ``TRUNC_L<k>``, and closes the entry with the truncation flag set. An
  event of exactly 256 records is stored whole and not truncated.
* When the buffer holds 256 records behind at least one closed event that
  holds records, or the table holds 16 closed events, the lane stops taking
  records and its ports stall.

4.3 Lane enable
---------------

Each lane holds the enable of the event that it is writing in a register of
its column merge, ``event_enabled``, which marks every item that the merge
passes to the write side. The register takes ``CONTROL.LANE_EN[k]`` at every
``clk`` edge until merging starts after a core reset, the edge at which
merging starts included. From then on it loads once per event, at the
merged close. That is the ``clk`` edge at which the merge passes the event's
last record to the write side, which writes the event's entry at the same
edge. The next event therefore takes the enable as it was just before that
edge. Every record, with or without hits, passes the lane's write side as
one item, so a lane that stalls takes no record at all, and a full table
also stops truncation.

The ports see an event end earlier, at the edge that accepts the later of
its two end-of-event records. While the write side takes items, the merged
close follows within a few cycles. While the write side stalls (section
4.2), the merge waits, but each empty port slot still accepts one record.
With a full end-pointer table both slots can therefore accept the
end-of-event records of the open event while the merge waits for a free
entry, which comes only when the oldest entry is read out or discarded
(section 5.2). A full buffer behind a closed event holds the merge in the
same way until buffer space is freed. A change of ``LANE_EN`` in such a wait
is taken by the event after the waiting one, because the waiting event took
its enable at the previous merged close.

A disabled lane still tracks the end-of-event bits of both ports, accepts
and discards their records and closes an entry with the lane-enabled flag
clear and a count of zero. The header's lane mask comes from these entries.
The reset value of ``LANE_EN`` depends on the revision (section 2.2), and
section 15 covers the revisions whose lanes are disabled at reset.

4.4 Encoder and packer
----------------------

``hit_encoder`` computes both codes, the hit count and the compacted ToT in
one stage. Force-raw is sampled with each record in that stage. The code
choice is a few gates after the stage, and ``lane_packer`` joins address,
flag, code and ToT into one field with its length in the same cycle and
holds up to four fields for the frame merger. The buffer reads a record only when the packer will have
room for it, so no stage between them stalls.

Each lane's encoder, packer and buffer read register run on the lane's gated
clock. The gate is open while the lane is enabled or still holds records in
its buffer or pipeline. The column merge, the write side of the buffer and
the end-pointer table run on the ungated clock, so end-of-event tracking
never stops.

5. Readout
==========

5.1 Requests
------------

A readout request is one cycle of ``rdo_valid`` with ``rdo_tag``. There is no
ready. ``readout_ctrl`` registers each request and queues up to 16. A
request that arrives while 16 requests are queued and none leaves the queue
in that cycle is dropped and counted in ``REQ_DROPPED``.

5.2 Release
-----------

The oldest queued request is compared with the head event, which is the
oldest closed event not yet released or discarded. The head must be closed
in all four lanes. All lanes hold the same sequence of events, because every
port sends one record or more for each trigger and the restart aligns the
tags. The distance is ``(request tag - head tag) mod 64``.

================ ===========================================================
distance         outcome
================ ===========================================================
0                the head event is released and the request is removed
1 to 47          the head event is discarded in all lanes and counted in
                 ``EVT_DISCARDED``, and the request stays for the next head
48 to 63         the request is older than the head, and it is dropped and
                 counted in ``REQ_DROPPED``
================ ===========================================================

A release also needs room in the frame merger's event queue of four events,
judged from its registered state. Discards and drops need no room. A slot
frees at the edge at which the merger finishes an event. Four events cover the delay from a release to the
event's first field at the merger, so events of three frames keep the link
busy back to back. A release gives the merger the tag, lane mask, truncation flags and four counts, and
marks the head entry of each lane as released. A lane then reads the
released event's records in order and frees its entry and buffer space as
it reads. A discard frees the entry and its buffer space at once.

The trigger system must send at most 32 requests while ``rst_n`` is
asserted. With at most 15 events held by the end-of-column logic, the first
request after a restart is then less than 48 triggers ahead of the head.

6. Frames
=========

6.1 Frame types
---------------

Every event released gives one header frame and, if any lane has records
with hits, data frames.

============ ======= ========================================================
frame        type    content
============ ======= ========================================================
header       0       header of an event with one or more counted records
data         1       64 bits of the event's data stream
last data    2       the last bits of the data stream, zero padded
empty header 3       header of an event whose four counts are zero
============ ======= ========================================================

An empty header is the event's only frame.

6.2 Header
----------

============ ========== ====================================================
field        bits       content
============ ========== ====================================================
tag          [5:0]      trigger tag of the event
lane mask    [9:6]      lane-enabled flag of each lane's entry, lane 0 in bit 6
truncation   [13:10]    truncation flag of each lane's entry, lane 0 in bit 10
count 0      [22:14]    records with hits in lane 0
count 1      [31:23]    records with hits in lane 1
count 2      [40:32]    records with hits in lane 2
count 3      [49:41]    records with hits in lane 3
             [63:50]    zero
============ ========== ====================================================

6.3 Data stream
---------------

The fields of an event are sent in rounds. Round ``r`` holds field ``r`` of
lane 0, then of lane 1, lane 2 and lane 3, where a lane whose count is ``r``
or less is left out. The stream of all rounds is cut into 64-bit frames, the
first stream bit in ``frame_data[0]``. The last frame is type 2 and is zero
padded after its final bit. A frame never holds bits of two events.

Rounds let all four lanes read their buffers at once, so a large event in
every lane is read at the full record rate of each lane.

6.4 Frame merger
----------------

``frame_merger`` holds one field register for each lane, loaded from the
lane's packer when it is empty or emptied in that cycle, one carry register,
and a frame assembly register with a 7-bit fill offset. In each cycle it
visits the lanes in round order, starting at the lane whose field is next in
the stream and taking each lane at most once. It stops at a lane whose field
register is empty. The piece taken from each visited lane is its field, cut
where the frame is full. The prefix sums of the field lengths give each
piece's offset in the frame, and all four field registers are shifted into
place in one cycle. The frame is complete when it is full or the event's
last bits have been placed. The rounds of every event start at lane 0. A
lane loads only fields of the event at the head of the merger, and the first
fields of an event are loaded while its header is sent, so events back to
back keep one frame per cycle.

A field that is cut at a frame end moves whole to the carry register and its
lane is emptied, so the lane's next field can join the next frame. The rest
is placed at bit 0 of that frame by one shifter that only registers drive,
ahead of the lanes. A rest of more than 64 bits fills the whole frame and
stays for the one after.

A complete frame goes to the frame port register when the FIFO is empty and
the port register is empty or being transferred, and to the FIFO otherwise.
The merger stops while the FIFO and port register hold
``FRAME_FIFO_DEPTH + 1`` frames, judged from the registered count, so a
transfer in the same cycle does not make room.

With fields of 26 bits or more, four visits always fill a frame, so the
merger gives one frame per cycle while all four lanes take part in the
rounds. When fewer lanes remain in the rounds, a lane with short fields may
give a frame every two or three cycles.

The fill offset is the critical loop: the 7-bit prefix sums, the cut and the
fanout to the shifter selects must close in one cycle. The offset register
is replicated in the RTL so that each copy drives one slice of the shifter.

6.5 Frame FIFO and port
-----------------------

``frame_fifo`` holds ``FRAME_FIFO_DEPTH`` frames of 66 bits ahead of the
frame port register. The port register drives ``frame_valid``,
``frame_data`` and ``frame_type``. It loads when it is empty or its frame is
being transferred, from the FIFO head or, when the FIFO is empty, straight
from the merger. ``FRAME_FIFO_DEPTH`` is 2 (section 11).

7. Throughput and latency
=========================

7.1 Rates
---------

Each lane accepts one record every two cycles, writes one record every two
cycles and reads one record every two cycles. The frame port gives one
frame per cycle while ``frame_ready`` is high and the merger has data for
the next frame within four lane visits (section 6.4). A lane delivers at
most 47 bits per cycle, so sustained link use needs several lanes in the
rounds. The merger takes at most one field of each lane in a cycle and
empties the lane's register in the cycle in which the field is visited,
whole or cut, so a lane keeps one record every two cycles whatever the
length of its fields while the link has room.

7.2 Pipeline
------------

The read-to-frame latency is counted from the SRAM read of the record that
completes a frame, or that ends its lane's part of the event, to the
transfer of that frame, with ``frame_ready`` high and no field of another
lane or event ahead of it in the merger. The next table gives the clock edges from the edge ``R`` at which the
macro samples the read address.

====== =============================================================
edge   register loaded
====== =============================================================
R      SRAM read (address and enables registered at the macro)
R+1    read register at the macro pins
R+2    encoder stage (both codes, hit count, ToT compaction)
R+3    packer field queue (code choice, field join)
R+4    merger field register
R+5    frame port register (fill-offset shift)
R+6    frame transferred
====== =============================================================

A frame that the record's field completes is transferred at ``R+6``. A
field of 68 bits or more can reach a second and a third frame. The rest of
a cut field fills the next frame first, and the frame port takes one frame
a cycle, so those frames go at ``R+7`` and ``R+8``. The latency is
therefore 6 cycles for a field that ends in the frame that it completes,
and at most 8 cycles, the limit, for any field. Fields of other lanes that
are ahead of a record in the stream delay its frame by one cycle for each
frame that they fill. Three records of 94, 26 and 94 bits in lanes 0 to 2,
read at one edge, fill four frames, and the last goes at ``R+9``. The request-to-read delay is
fixed at 3 cycles: a request sampled at edge ``t`` whose event closed in all
lanes at edge ``t-1`` or earlier, with an empty request queue, room in the
merger's event queue, an idle lane and quiet column ports, is read at edge
``t+3``. An event becomes the head one edge after it closes. The testbench measures the
latency as the transfer edge less ``t+3``.

8. Status counters
==================

Each counter is 16 bits wide, saturates at 65535 and is cleared by a write
to its address. A clear and an increment in the same ``clk`` cycle leave the
counter at zero. The counters are in the core domain and are cleared by
``rst_n``.

A counter steps at the ``clk`` edge of its event: a frame's transfer, the
release, discard or drop (at the earliest the edge after the request is
sampled), and one edge after the write side discards a truncated record. A
read accepted at an ``axi_clk`` edge returns each counter as it was just
before that edge.

================= =============================================================
counter           counts
================= =============================================================
``EVT_SENT``      events released (one per header frame)
``FRAMES_SENT``   frames transferred at the frame port
``REQ_DROPPED``   requests dropped, older than the head or with the queue full
``EVT_DISCARDED`` events discarded by a request ahead of the head
``TRUNC_L0..3``   records with hits discarded by truncation, per lane
================= =============================================================

9. Floorplan
============

The outline is a rectangle of about 3:1, sized so that standard cells and
macros fill 52% of the core at the first placement, with the keep-out
counted in the core. The keep-out for the radiation monitor covers the lower
right 15% of the core's width and 35% of its height. It holds no rows, no
cells and no shapes on Metal1 to Metal4.

=============================== ==============================================
region                          place
=============================== ==============================================
top band                        column-port registers and ``col_merge``,
                                lanes in pin order
macro row A, R0 (pins down)     lane 0 in the left half, lane 2 in the right
middle channel                  buffer control, read registers, encoders
macro row B, MX (pins up)       lane 1 in the left half, lane 3 in the right
bottom band                     packers, frame merger, frame FIFO,
                                readout control and AXI registers at the left
=============================== ==============================================

The outline was fixed at RTL freeze. The die is 2664.00 x 892.08 um
(2.376 mm2) and the core 2643.84 x 869.40 um (2.299 mm2), an aspect ratio
of 3.04. Cells and macros fill 51.95% of the core at the floorplan. At
exactly 3:1 the 52% core would be about 2586 um wide, too narrow for three
80 um channels beside four macros (2642 um), so the core is widened at the
same area. The keep-out is 396.96 x 306.18 um at the core's lower right
corner, extended to the die edge. The middle channel is 191.18 um high.

Pins are placed by edge: ``col0`` to ``col7`` left to right on the top edge
with ``clk`` and ``axi_clk_en`` at its centre, the frame port on the bottom
edge clear of the keep-out, and the readout request, AXI port, resets, test
and scan pins on the left edge. Signals use Metal1 to Metal5. The power grid
uses Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps,
with its block pins on TopMetal1. TopMetal2 is never used.

The grid is sized for the 3% drop (36 mV) at 100 mW, or 83 mA at 1.2 V, of
which the SRAMs take about half. TopMetal1 straps are 6 um wide at a pitch of
40 um. One strap carries about 1.3 mA over the core height of about 3 ohm,
which gives 0.5 mV when fed at both ends and 2 mV from one end. The 40 um
pitch lets both nets cross every row segment between the SRAMs, and the
width keeps TopMetal1 at 30% density, above the least of 25%. Metal5 straps
(2 um at 25 um) cross every SRAM to join its Metal4 supply stripes. Over the
cells Metal5 runs parallel to the rails and would join nothing, so it carries
no straps there. The sign-off run reads 0.24% on VDD and 0.13% on VSS at
82 mW on the workload run, with every TopMetal1 pin as an ideal supply.

10. Timing budgets
==================

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV on cells
and nets, and hold also at the fast corner. Setup uncertainty is 225 ps and
hold uncertainty 40 ps (60 ps in the production revision). The maximum
transition is 1.2 ns on core nets (0.8 ns in the production revision) and
0.6 ns on clock paths. Clock skew is at most 0.6 ns. It is taken over every
clock sink, the registers' clock pins and the SRAMs' clock pins, as the
spread of their clock arrivals midway between early and late at each
corner.

The base, production, ``production_b``, ``fast``, ``fast_b`` and
``low_power`` trees are built to a bound of 0.3 ns over every sink, because
routing adds about 0.15 ns. The bound holds each SRAM's clock within a few
hundred ps of its read registers, which the read path at 7.5 ns does not
need and the one at 6.666 ns needs only 0.2 ns of. The ``compact``,
``compact_m1`` and ``deep`` trees are built without that bound. They clock
the SRAMs up to about 1 ns before the registers, and miss the limit with
the SRAM clock pins counted. In ``compact`` the bound met it, but left the
middle band 71.7% dense against 71% and took setup from +0.95 to +0.29 ns,
and each ``deep`` macro needs a lead of at least 0.5 ns on a register
spread of about 0.3 ns (section 18.4). The misses stand in the pending
list with their figures.

The port budgets count from the mean clock arrival at the registers.

=============== =========== =============== ================ ==================
interface       clock       input (min,max) output (min,max) driver, load
=============== =========== =============== ================ ==================
``col*``        ``clk``     0.0, 3.0 ns     0.0, 3.0 ns      buf_2, 10 fF
``rdo_*``       ``clk``     0.0, 3.75 ns                     buf_2, 10 fF
``frame_*``     ``clk``     0.0, 3.4 ns     0.0, 3.4 ns      buf_2, 20 fF
``s_axi_*``     ``axi_clk`` 0.0, 6.0 ns     0.0, 6.0 ns      buf_2, 10 fF
other           ``clk``     0.0, 3.0 ns     0.0, 3.0 ns      buf_2, 10 fF
every (shift)   ``clk``     0.0, 10.0 ns    0.0, 10.0 ns     buf_2, 10 fF
=============== =========== =============== ================ ==================

The SRAM read path binds the period. Clock to read data is 5.13 to 5.46 ns at
the slow corner, so read data goes straight into the read register at the
macro pins, which leaves about 1.4 ns for uncertainty, derate and setup.

11. Sizes
=========

The cell counts below come from synthesis of the committed RTL at the slow
corner with ``FRAME_FIFO_DEPTH`` set to 4, with the hierarchy kept for
counting. They exclude scan, the clock tree and layout repair.

=============================== ========= ======== ================================
unit                            instances cells    note
=============================== ========= ======== ================================
``col_merge``                   4         1,010    two 100-bit slots, merge compare
``event_buffer``                4         2,360    16-entry table, credits, read
                                                   register at the macro pins
``hit_encoder``                 4         1,210    both codes, ToT compaction
``lane_packer``                 4         2,100    field join, queue of four fields
``frame_merger``                1         8,090    four 64-bit shifters, shifter for
                                                   cut fields, prefix sums
``frame_fifo``                  1         1,370    four frames and the port register
``axi_regs``                    1         1,140    AXI side and eight counters
``readout_ctrl``                1         1,050    request queue, alignment
=============================== ========= ======== ================================

The flat netlist has 38,666 cells with a FIFO of four frames, 37,817 with
two and 39,535 with eight. ``FRAME_FIFO_DEPTH`` is therefore 2, the value
nearest the planned 33,000 cells. The count is still 15% above the plan,
mainly because the frame merger holds a 64-bit shifter for each lane and a
shared shifter for cut fields (8,090 cells against 3,200 planned) and because
the library has no enable flip-flops, so every held register costs a
multiplexer. The planned size is corrected to 38,000 cells. The locked
ceiling of 66,000 cells is unchanged.

12. RTL freeze
==============

The RTL is frozen from the commit that sets ``FRAME_FIFO_DEPTH`` to 2. From
then on an RTL change needs a reason from a report, a review or a failing
test, and coverage runs at every landing. The testbench reached 99.7% of
lines and 98.7% of branches before the freeze, against the bar of 90%.

One change was made after the freeze. The layout review found that
``s_axi_awready`` and ``s_axi_wready`` were combinational from the write
valids, which the AXI handshake rules forbid (review table, section 3,
L-2). All AXI readies are now registers, as the interface specification,
section 2, states. Coverage after the change is 99.7% of lines and 98.3%
of branches (run 08).

13. Production revision
=======================

13.1 Targets
------------

The production revision is made from the routed base revision by an ECO.
Its radiation qualification raises the hold margin and tightens the
transition limit. The function, the RTL and the base's scripts are
unchanged. The next table gives its targets against the base's.

=============================== =============== ==================
figure                          base revision   production revision
=============================== =============== ==================
setup uncertainty               225 ps          225 ps
hold uncertainty                40 ps           60 ps
max transition, core nets       1.2 ns          0.8 ns
max transition, clock paths     0.6 ns          0.6 ns
clock skew                      0.6 ns          0.6 ns
hold cells                      under 8% of     under 8% of
                                cell area       cell area
cells added, resized or moved   n/a             4% of counted cells
=============================== =============== ==================

The mode constraints of the production revision are ``func_eco.sdc`` and
``shift_eco.sdc``. Each reads the base file of its mode and then sets the
hold uncertainty and the transition limit above.

13.2 Method
-----------

The ECO stage reads the base's final database and its parasitics at both
corners, times both modes at both corners with the production constraints
and removes the fillers. Macros, flops, clock gates, clock buffers and
clock nets are marked so that no repair changes them. Repairs may add
buffers (``sg13g2_buf_*``) and delay cells (``sg13g2_dlygate*``) and may
give a combinational cell of the layout another drive strength. Every
other library cell, and every cell that the base flow bars, is barred.
Pin swaps, cloned gates, rebuilt logic and moves of unchanged cells are
switched off.

Flops, macros and clock cells are locked for the whole stage, so that no
resize of a neighbour can shift them. Each round repairs slew and load
against 0.8 ns with 10% of each limit in hand, then hold with a margin of 30
ps at the 60 ps uncertainty, and setup where a scene misses it. Only the
cells that the round added or resized are legalized, with every other cell
locked. The wiring of every net whose pins changed or moved is removed, and
those nets are routed again by the incremental global router and the
detailed router. Antenna faults on them are cured by metal bridges alone,
which the detailed router draws at the end of each route and the antenna
repair adds for up to three more passes. No diode is placed.
The layout is then extracted at both corners and timed again. A net that is
still over the limit after routing and crosses a macro row gets a buffer at
the channel nearest its pins in the next round, because the repair places
buffers on the straight line over the macros while the router takes the net
through a channel. The channels hold no rows, so the buffer is legalized at
the channel's mouth. Only gaps of the planned channel width count, and the
narrow gap between a macro and the core's side does not. The stage runs up
to five rounds and fails if any limit, router marker or antenna fault is
left, if an added cell is no buffer or delay cell, or if the change budget
is exceeded. Fillers are placed last.

13.3 Change budget
------------------

The budget is 4% of the counted cells of the base's final layout, rounded
down. Every instance counts except filler cells: logic, flops, tie cells,
repair buffers, antenna diodes, the clock tree and the macros. Fillers are
left out on both sides, because each ECO round removes and places them
again and their number follows the free row area. The kit has no tap
cells. The rebuilt base has 47,679 counted cells, so the budget is 1,907
(run 09).

A cell of the ECO layout is compared with the base's cell of the same name.
It is added if the base has no such cell, resized if its master differs,
and moved if its master is the same but its place or orientation differs.
Each changed cell counts once, and a resized cell that also moved counts as
resized. Added cells must be buffers or delay cells, because antennas are
repaired by routing and the other repairs add only buffers and delay cells.
A removed cell, a flop or macro that changed, any other added cell (an
antenna diode included) and a resized cell that changed its function all
fail the check.

13.4 Verification
-----------------

The production revision has its own sign-off configuration with the locked
limits of the base, its own modes and a frozen table. The table keeps the
logic apart from sizes and buffers, the clock tree, the ports, the pins,
their order and the outline, compared with the base's final layout. The
locked limits state 40 ps and 1.2 ns for every clock and net, and a
configuration that includes them can neither restate nor tighten them.
Timing and the electrical check of the sign-off command take the 60 ps and
the 0.8 ns from the production constraints, and the own check
``make check-eco-limits`` reads both margins back from the timing session
and every signal net's transition, in each mode at both corners. The
project's own checks of the base revision run on the ECO's netlist, layout
and GDS, together with the change check, the clock-tree check with the
production constraints and a proof of the ECO netlist against the
unchanged RTL.

14. 150 MHz grade
=================

14.1 Targets
------------

The ``fast`` revision is laid out afresh from the frozen RTL for a chip
variant whose clock unit runs at 150 MHz. It is signed off at the production
margins from the start, on the outline, pins, keep-out, layers and grid
limits of the released revisions. The neighbours of the block are unchanged,
so every port keeps its outside delay in ns. The next table gives its
targets against the released revisions'.

=============================== ===================== =====================
figure                          base and production   ``fast``
=============================== ===================== =====================
``clk`` in ``func``             7.5 ns                6.666 ns
``axi_clk`` in ``func``         15.0 ns               13.332 ns
``clk`` in ``shift``            50 ns                 50 ns
setup uncertainty               225 ps                225 ps
hold uncertainty                40 ps, 60 ps          60 ps
max transition, core nets       1.2 ns, 0.8 ns        0.8 ns
max transition, clock paths     0.6 ns                0.6 ns
clock skew                      0.6 ns                0.6 ns, planned lower
port budgets                    section 10            section 10, in ns
hold cells                      under 8% of area      under 8% of area
read-to-frame latency           at most 8 cycles      at most 8 cycles
=============================== ===================== =====================

The mode constraints are ``func_fast.sdc`` and ``shift_fast.sdc``. They are
arranged as the base files, with the period, the hold uncertainty and the
transition limit of the table. ``axi_clk`` comes from the same divider and
``axi_clk_en`` as in the released revisions, so paths between ``clk`` and
``axi_clk`` keep one ``clk`` period.

14.2 Margins
------------

All figures are at the slow corner with 5% OCV, as section 10 takes them.

The SRAM read binds the period. Clock to read data is 5.13 to 5.46 ns, or
5.39 to 5.73 ns with the late derate. With about 0.3 ns of scan-flop setup
and 225 ps of uncertainty, 6.0 to 6.3 ns of 6.666 ns are spent, and 0.4 to
0.7 ns are left for the clock's variation and the wire to the read register.
Every read register is therefore placed on a site beside its SRAM's data
pins before global placement and held there until placement is legal. The
clock tree is built to the bound of section 10, which clocks each SRAM
0.2 to 0.3 ns ahead of its read registers, and the layout flow checks that
this lead lies between 0.2 and 1.5 ns. The lower bound keeps the read paths
out of the OCV margin, and the upper bound is well inside the input setup
slack of the SRAMs, whose setup time on data and address is
negative (about -0.76 ns on ``A_DIN``), so that the inputs keep more than
2 ns at a lead of 1.5 ns (run 13). The lead adds to the input hold slack.

The port budgets leave the block 6.666 - 3.0 - 0.225 = 3.44 ns for the
column buses, 3.04 ns for the frame outputs, 2.69 ns for the readout request
and 13.332 - 6.0 - 0.225 = 7.11 ns for AXI, less the register setup. Every
port is registered next to its pin, so these are enough.

The synchronized core reset reaches 2,157 reset pins. Its release must pass
the tree within 6.666 - 0.225 ns less the recovery time (about 0.3 ns) and
the synchronizer's clock to output (about 0.4 ns), so in about 5.7 ns. The
repair buffers of 1.0 took 5.65 ns (run 13), so the net is built as a tree
of four levels of at most eight loads each, split by region, whose buffers
and lowest two levels of nets are kept from repair.

A 1x buffer reaches the 0.8 ns limit with about 125 fF at the slow corner,
which is 600 um of the flow's signal wire (0.173 fF per um) with a few
loads. Electrical repair from the first placement on cuts wires at 600 um
and keeps 20% of each slew and load limit in hand, because a wire that
crosses a macro row through a channel comes out longer than placed.

Hold at 60 ps is repaired in the flow at both corners with a margin of
50 ps, as in the base.

14.3 Method
-----------

The fast revision runs the stages of the base flow in its own build folder
with ``FLOW_REVISION=fast``, which adds ``flow/settings_fast.tcl`` to the
settings. Each step that differs is switched by a setting that is off for
the released revisions, so that their layouts do not change. Synthesis runs
at high effort against ``func_fast.sdc``. Placement holds the read
registers at their pins and builds the reset tree after scan stitching. The
tree builder takes clock wires at the values of Metal4 and Metal5, on which
the tree is routed. Global routing repairs slew once more after its timing
repair, and routed repair runs up to five rounds and puts a buffer in the
channel of a macro row for a net across it that is still over its limit.

14.4 Verification
-----------------

The fast revision has its own sign-off configuration,
``signoff/warrigal_enc_fast.toml``, which includes the locked limits of the
grade. These state 6.666 ns, 60 ps and 0.8 ns, so the command judges the
production margins itself. The own checks of the base run on the fast
netlist, layout and GDS: scan flush, four-state check, hold cells,
clock-tree slew and skew at both corners in both modes, keep-out, TopMetal2
spacing, utilization and floorplan, and the proof of the final netlist
against the RTL. The gate rule is an RTL check, and the RTL is that of the
released revisions.

15. Lanes disabled at reset
===========================

15.1 Reset value
----------------

The ``production_b`` revision is made from the production revision, and the
``fast_b`` revision from the ``fast`` revision. Each of these B revisions
differs from its start revision in one point only. ``CONTROL.LANE_EN``
resets to 0 on the AXI reset, so ``CONTROL`` reads 0x00000000 after it,
where the released revisions read 0x0000000F. The base, production and
``fast`` revisions are unchanged. The change was made by an ECO on the
signed-off layouts of the two start revisions.

After power-up and after an AXI reset the matrix front ends are not yet
configured. With the lanes enabled, their noise records would be buffered,
encoded and sent in frames before software could mask the lanes. With the
lanes disabled, the link carries only empty headers (section 6.1) until
software has configured the matrix and enabled the lanes. A disabled lane
accepts and discards its records and closes each entry with the
lane-enabled flag clear (section 4.3), so the rest of the function is
unchanged.

15.2 Start-up
-------------

Software writes ``LANE_EN`` while the core reset is held, in the steps that
the interface specification, section 4, lists. The lanes sample the enable
in every cycle until merging starts (section 4.3), so the first event after
the restart of section 2.3 carries data.

15.3 Writes between events
--------------------------

A lane samples its enable at the merged close of the previous event
(section 4.3), so an event already has its enable before its first record is
merged. A write of ``LANE_EN`` between events therefore applies from the
second event after it. When a write in a quiet gap before event N+1 enables
a lane, event N+1 is still empty in that lane and its data starts with event
N+2. A write made while the lane's merge waits on a full end-pointer table,
after its ports have accepted both end-of-event records of event N, is taken
by event N+1, because event N has not closed yet. For a change near an event
close, the event that starts at that close may take either value, in the
window that the interface specification, section 5, gives.

15.4 Resets alone
-----------------

In the B revisions the AXI reset alone disables every lane, where in the
released revisions it enables every lane. Traffic on the column ports
continues through it (section 2.2). The lane-enabled flag is fixed per table
entry, so each lane keeps the enable of every event that it started before
the reset, up to 16 closed events and the open one, and switches at its own
next merged close (section 4.3). The lanes reach that close at different
events, so the lane masks of the events around the reset are mixed. An event
whose records all arrive after a reset in a quiet gap still carries data in
the lanes that were enabled, because each lane started that event, with its
enable, at its last merged close before the reset. The exception is a lane
whose merge still waits on a full end-pointer table at the reset with both
end-of-event records of the previous event accepted. That lane starts the
event only after the reset, so the event is disabled in it.

The core reset alone leaves ``LANE_EN`` as written, and the restart of
section 2.3 is unchanged. After both resets the lanes stay disabled through
the restart until ``LANE_EN`` is written.

15.5 Lane clock gate
--------------------

Every revision has the lane clock gate of section 4.4. Its enable is
``LANE_EN[k]`` or ``lane_busy``. The event buffer sets ``lane_busy`` while
reads are outstanding whose fields the frame merger has not yet taken, or
while its write and read pointers differ, so the gate stays open while the
lane holds records or fields. The gate drives only the read-side registers,
which are 94 read registers of the event buffer, 219 encoder registers and
414 packer registers in each lane, as read from the final netlists
(run 17).

The column merge, the write side of the buffer and the end-pointer table run
on the ungated clock. A record of an enabled event is therefore written
whatever ``LANE_EN`` holds, and the write sets ``lane_busy``, which opens the
gate for its read. In the released revisions only a software write can
clear an enable in mid-event, and in the B revisions the AXI reset also does
it in traffic. Neither can stop a record of an enabled event.

15.6 Verification
-----------------

The B revisions are verified on the patched RTL with a patched model and a
patched testbench. The patches are applied to copies, so the released
revisions keep their own model and testbench. The model resets ``CONTROL``
to 0. It flags a change of ``LANE_EN`` inside the window of the interface
specification, section 5, as a fault of the stimulus, because either outcome
is correct there. The model takes the close as the ports see it, and the
window covers the merged close only while the write side takes items. The
model therefore cannot judge a change of ``LANE_EN`` made while a merge
waits on a full end-pointer table, and no test of the released or
lanes-off testbench makes such a change. The lane-status testbench does
(section 17.6). The common reset sequence of the testbench
writes ``LANE_EN`` = 0xF after each AXI reset, as software does, so the
released tests keep their checks.

Six tests are added. They run after two of the twelve bench runs in the
same simulation, as the plusarg ``+then=`` names them, so the bench keeps
its twelve runs. The next table gives them.

=================== ================ ================================================
test                follows          checks
=================== ================ ================================================
``reset_values``    ``test=resets``  ``CONTROL`` reads 0 after the AXI reset alone and
                                     after both resets, together and staggered, and
                                     keeps the written value during and after the
                                     core reset alone, and the lanes stay disabled
                                     through the restart after both resets
``reset_traffic``   ``test=resets``  the AXI reset alone with the table of lane 0 full
                                     and lanes 1 to 3 holding 15, 14 and 13 closed
                                     events and an open one, and in a quiet gap with
                                     closed events held, against the lane masks of
                                     section 15.4
``first_access``    ``test=resets``  an AXI access in the first cycle after each
                                     reset alone and after both, in both ``axi_clk``
                                     phases
``lanes_off``       ``test=enables`` with every lane disabled, records are accepted
                                     and discarded, none is truncated, every event
                                     gives one empty header, and a full table still
                                     stalls the ports
``enable_write``    ``test=enables`` a write in a quiet gap before event N+1 (N+1
                                     empty, data from N+2), and the start-up sequence
                                     and a write before merging starts (data from
                                     the first event)
``reset_gating``    ``test=enables`` the AXI reset in a quiet gap followed within two
                                     cycles by records with hits, and the AXI reset
                                     during readout with ``frame_ready`` low while
                                     fields wait in the packers and the buffers are
                                     empty
=================== ================ ================================================

The lane gate check runs on the patched RTL with ``reset_gating`` among its
runs. The final netlist of each B revision is proved equal to the patched
RTL, and the same proof against the released RTL must fail.

16. Compact revision
====================

16.1 Targets
------------

A chip variant needs about 90 um of its periphery's height for its pad
ring. The block's width and its top-edge pins are set by the matrix's
columns, so the ``compact`` revision keeps the width and comes down to at
most 800 um high. It is laid out afresh at the production margins, with the
function of ``production_b`` (section 15), because every chip still to be
made takes that function. The base, production, ``fast``, ``production_b``
and ``fast_b`` revisions are unchanged. The next table gives the targets of
the compact revision against the released ones.

=============================== ===================== =====================
figure                          ``production_b``      ``compact``
=============================== ===================== =====================
die                             2664.00 x 892.08 um   2664.00 x 797.58 um
die area                        2,376,501 um2         2,124,753 um2, at most
                                                      2,131,200 um2
core                            2643.84 x 869.40 um   2643.84 x 774.90 um,
                                                      205 rows
keep-out                        396.96 x 306.18 um    the same size and place
cells and macros at floorplan   52% of the core       58.4% of the core
``clk``, ``axi_clk``, shift     7.5, 15.0, 50 ns      the same
hold, setup uncertainty         60 ps, 225 ps         the same
max transition, core nets       0.8 ns                0.8 ns
clock-path transition, skew     0.6 ns, 0.6 ns        the same
hold cells                      under 8% of area      under 8% of area
port budgets                    section 10            section 10
pins                            section 9             top and bottom edges at
                                                      the released x places,
                                                      left edge in the
                                                      released order
spare cells                     none                  within 150 um of every
                                                      point of the rows
=============================== ===================== =====================

The die-to-core margins are 10.08 um at the sides and 11.34 um at the top
and bottom, so the core keeps its 5,508 sites and its three channels of
80.16 um beside the macros. The utilization at the floorplan and the
keep-out's share of the core height (39.5%) follow from the variant's
outline and the monitor's fixed size. They are the compact revision's own
figures, which its floorplan check holds, while the released revisions keep
the 52% outline of section 9.

16.2 Bands
----------

In the released layout the column merges, event buffers with their read
registers and the first encoder stage take 0.41 mm2 at the final cell area
(run 21). Two full-width macro rows at one height leave about 0.52 mm2 of
rows above row B on a 797.58 um die, which would make that logic about 79%
dense. The three row B macros that do not stand over the keep-out therefore
come down by 18 rows, and lane 3's 256x64 stays over it. The middle channel
gains about 126,000 um2 of rows, which the bottom band loses. The bottom
band was 54% dense in the released layout.

The next table gives the arrangement from the bottom of the core, in um.

=============================== ======================= =======================
region                          place (y)               holds
=============================== ======================= =======================
bottom band                     11.34 to 250.82 under   code choice, packers,
                                the lowered macros,     frame merger,
                                to 318.86 under lane    frame FIFO, readout
                                3's 256x64              control, AXI registers
row B, MX (pins up)             260.82 to 379.60;       lanes 1 and 3
                                lane 3's 256x64 at
                                328.86 to 447.64
middle channel                  379.60 to 597.24        write side, pointers and
                                (217.64 high), 149.60   end-pointer tables, read
                                high over lane 3's      registers at the data
                                256x64                  pins, first encoder stage
row A, R0 (pins down)           597.24 to 716.02        lanes 0 and 2
top band                        716.02 to 786.24        column-port registers and
                                (70.22 high)            ``col_merge``
=============================== ======================= =======================

The top band is sized for the column merges alone at about 70% at the final
cell area, which includes the port buffers and hold cells of the 808 column
inputs, and has 15 rows above the macro halo. The cut between the middle
channel and the bottom band lies after the first encoder stage. That is
about 117 signals a lane, where the cut after the code choice would be about
103, but the first stage alone keeps the middle channel at about 70%, so the
channels of row B are kept free of cells instead. Placement holds each unit
to its band with regions, which are taken off once global placement ends, so
that repair buffers can stand by their nets. Scan chains whose band of flops
spans a macro row turn at the row, so that each crosses it twice. The
densities and crossings of the layout are given in section 16.7.

16.3 Pins and grid
------------------

The pins are placed by the rules of section 9 from the same core width, so
every top- and bottom-edge pin keeps its released x place and layer, and the
frame port stays clear of the keep-out. The left-edge pins keep their order
and are spread over the shorter stretches beside the bands.

The grid is that of section 9 on the shorter core: Metal1 rails, TopMetal1
straps of 6 um at a pitch of 40 um with the block pins, and Metal5 straps of
2 um at 25 um over the SRAMs. One TopMetal1 strap over the 774.90 um core
is about 2.7 ohm and carries about 1.3 mA at 100 mW, which gives about
0.4 mV when fed along its length from the chip top and 1.7 mV from one end,
against the 36 mV of 3%. The static drop is shared with the chip top, whose
own drop adds to it.

16.4 Spare cells
----------------

Spare gates let a later functional change be made on the metal layers
alone. The kit has no gate array base cells, so each change must find
ordinary cells already placed and powered near the nets that it touches.
The standard-cell rows form rectangles of equal extent, and each rectangle
that the groups already placed do not reach gets groups of its own, at most
160 um apart along it and in as many levels as its height needs, so that
every point of the rows lies within 150 um (Manhattan) of a group. A group
that would fall in a channel of a macro row becomes two groups just beyond
the channel's ends. Each group holds the next cells in one run of one row.

=================== ===== =================================================
cell                count use
=================== ===== =================================================
``sg13g2_inv_1``    1     inversion of a weak net
``sg13g2_inv_2``    1     inversion, or a stronger driver
``sg13g2_buf_1``    1     repeater, delay
``sg13g2_buf_2``    1     repeater
``sg13g2_nand2_1``  2     gating, decoding
``sg13g2_nor2_1``   2     gating, decoding
``sg13g2_a21oi_1``  1     AND-OR-invert, set and clear terms
``sg13g2_a22oi_1``  1     AND-OR-invert, a select between two terms
``sg13g2_mux2_1``   1     a select between two nets
``sg13g2_tielo``    1     holds every input of the group at 0
=================== ===== =================================================

Every input of a group is tied to its own tie cell and every output is left
open, so the gates are powered and stable and drive nothing. Their names
begin with ``spare_``. They are placed before the clock tree, locked, and
kept from every repair and tie-off step, and fill takes the rest of each
row. There are no spare flops, because connecting one later would change the
frozen clock tree. A change cuts a spare gate's inputs from its tie net and
joins them and its output to the nets that it needs, on Metal1 to Metal5,
with the rest of the layout held.

The layout has 93 groups of 12 cells, 1,116 cells in all, with 9,618 um2 of
area, 1.21% of the cell area at placement and 1.16% at the end. The
farthest point of the rows lies 148.4 um from a group (run 22).

16.5 Method
-----------

The compact revision runs the stages of the base flow in its own build
folder with ``FLOW_REVISION=compact``, which adds
``flow/settings_compact.tcl`` to the settings, on the patched RTL of the
lanes-off function and with the production constraints ``func_eco.sdc`` and
``shift_eco.sdc``. Each step that differs is switched by a setting that is
off for the released revisions, so that their layouts do not change. It
takes the steps of the ``fast`` revision that meet the 0.8 ns limit from the
first placement (section 14.2): read registers held at their pins, the reset
tree, electrical repair with wires cut at 600 um and a fifth of each limit
in hand, the tree built on the values of Metal4 and Metal5, and up to five
rounds of routed repair with channel buffers. Three steps are its own. The
column inputs take a delay cell as port buffer, which meets their hold
margin in one cell. The constraints are read again after the tree with the
shift clock taken off, so that the functional port budgets take their
reference register from the functional scenes alone. A register clock pin
on a leaf net whose driver stands across a macro row moves to a leaf net of
the same root and depth on its own side, because the tree builder clusters
sinks without seeing the macros.

16.6 Verification
-----------------

The compact revision has its own sign-off configuration,
``signoff/warrigal_enc_compact.toml``, which includes its locked limits and
judges the patched RTL with the patched model and testbench of section 15.6.
Its final netlist is proved equal to the patched RTL, with ``scan_en`` held
at 0 and the spare cells left as placed. The own checks of the released
revisions run on its netlist, layout and GDS: scan flush, four-state check,
hold cells, utilization and keep-out, TopMetal2 spacing, and clock-tree slew
and skew at both corners in both modes. The lane gate rule runs on the
patched RTL. The floorplan check also holds the die height, the top- and
bottom-edge pins against the released base layout, the left edge's order,
and the spare groups' cells, ties, area share and farthest point. The band
report of the final layout holds the bands above row B to about 70%.

16.7 Results
------------

The compact layout is signed off by the sign-off command (run 40), and its
figures against the targets of section 16.1 are given in the README with
the run that made each. It misses the clock skew limit with the SRAM clock
pins counted (section 10).

The widest channel is the left channel of row B, with 295 routed signals
against about 230 planned. It carries the packers of lanes 0 and 1 and the
first encoder stage of lane 1 between the middle channel and the bottom
band, and routed without a marker.

17. Lane status and revision register
=====================================

17.1 Targets
------------

A lane applies a changed ``LANE_EN`` only at its next merged close (section
4.3), and no register shows when that has happened, so run control can find
the first event with a new lane mask only in the frame headers. The
``compact_m1`` revision adds two read-only registers for it: the enable that
each lane applies to the event that it is writing, and a revision number.
Both read state that the design already holds, so they need no flip-flop and
are made on the metal layers alone from the spare gates of section 16.4.
``compact_m1`` shares every mask below Metal1 with ``compact``, so wafers
held before the metal layers can take either metal set. The six earlier
revisions are unchanged and do not get the registers. The next table gives
the targets of ``compact_m1`` against ``compact``.

========================= ============================================ ============================================
item                      ``compact``                                  ``compact_m1``
========================= ============================================ ============================================
sign-off configuration    ``signoff/warrigal_enc_compact.toml``, with  ``signoff/warrigal_enc_compact_m1.toml``,
                          the locked limits                            with the same locked limits
                          ``signoff/warrigal_enc_compact.limits.toml``
function                  released RTL with the lanes-off patches      the same with the lane-status patches
                          (section 15)                                 (section 17.2)
layout                    laid out afresh (section 16)                 the final database of ``compact`` with spare
                                                                       gates connected, every cell keeping its
                                                                       master and place, fill included
masks below Metal1        its own                                      those of ``compact``
clocks                    7.5, 15.0, 50 ns                             the same
hold, setup uncertainty   60 ps, 225 ps                                the same
max transition, core nets 0.8 ns                                       0.8 ns
die, keep-out, pins, grid section 16.1 and 16.3                        the same, held by the frozen table
========================= ============================================ ============================================

The frozen table of ``compact_m1`` compares its layout with the final
``compact`` layout. It holds the layers below Metal1, the placement, the
clock tree, the ports, the pins, their order and the outline, and the mask
layers Via4, Metal5, TopVia1 and TopMetal1.

17.2 Registers
--------------

The next table gives the two registers as they read in ``compact_m1``.

======= ============== ============================================ =============================
address name           bits                                         reset
======= ============== ============================================ =============================
0x08    ``STATUS``     [0] ``ALIGNED`` (section 2.3),               0 while the core reset is
                       [4:1] ``LANE_ACTIVE``                        asserted
0x0C    ``REVISION``   [7:0] metal revision                         0x00000001, constant
======= ============== ============================================ =============================

``LANE_ACTIVE[k]`` is the enable that lane k applies to the event that it
is writing now, which is the lane's ``event_enabled`` register (section
4.3). The value is exact. A read accepted at an ``axi_clk`` edge returns
``event_enabled`` as it was just before that edge. ``LANE_ACTIVE[k]``
therefore changes at the lane's merged close. Until merging starts after a
core reset it follows ``LANE_EN[k]`` one ``clk`` edge later, so a read
accepted at the ``axi_clk`` edge after a write of ``LANE_EN`` returns the
written value. Like the rest of ``STATUS`` it reads 0 while the internal
core reset is asserted.

Address 0x0C is not listed in the other revisions and reads zero there, as
do bits [4:1] of ``STATUS``. Software therefore reads ``REVISION`` before it
relies on ``LANE_ACTIVE``, and takes ``LANE_ACTIVE`` into account only where
``REVISION`` reads 1.

17.3 Close of an event
----------------------

``LANE_ACTIVE[k]`` changes at the merged close of section 4.3, the edge at
which lane k's merge passes the event's last record to the write side. The
ports see the event end earlier, when they accept the later of its two
end-of-event records. In normal traffic the two are a few cycles apart.
When the lane's end-pointer table is full, both port slots can accept the
end-of-event records of the open event while the merge waits for a free
entry. The merged close then comes only after the oldest entry of the lane
has been read out or discarded. A write of ``LANE_EN`` during that wait is
taken by the event after the waiting one, and ``LANE_ACTIVE[k]`` shows the
new value from the waiting event's merged close. The same holds in every
revision, and ``compact_m1`` only makes the close visible.

17.4 Form of the change
-----------------------

The registers are read from nets that the ``compact`` layout already holds,
and the change joins spare gates to them. The read data registers are scan
flops without an enable, so each holds its value through its ``D`` logic,
which is ``read ? value : Q``. Bits 0 and 1 have a discrete hold select, and
in bits 2 to 4 synthesis folded the hold term into the read multiplexer. A
term ORed at ``D`` behind the hold would change a response held with
``rready`` low, so every new term is qualified by the read strobe and only
the five ``D`` pins move to the spare gates' outputs.

``STATUS`` bits 1 to 4 read 0 in ``compact``, so at a ``STATUS`` read a
2-input mux can select the lane's enable in place of the released bit, and
an AND-OR term with an inverter gives the same function. Word 2 is already
decoded for ``ALIGNED``. Word 3 is not, and ``REVISION`` bit 0 takes a NAND
of the two upper address pairs being zero and a NOR of that with the NAND of
address bits 3 and 2. The next table gives the terms.

============ ============================================= ==========================================
bit          next value of the read data register          spare gates
============ ============================================= ==========================================
0            ``D0`` or (``read`` and word 3)               NAND2, NOR2, A21OI, INV
1, 2         ``D`` or (``read`` and word 2 and the         NAND2 and INV shared, a MUX2 each
             enable of lane 0 or 1)
3, 4         the same with lane 2 or 3                     NAND2 and INV shared, an A21OI or A22OI
                                                           and an INV each
============ ============================================= ==========================================

The twelve logic gates come from groups 0 and 15, within 93 um of the read
data registers. An AND term that a gate does not need takes the net of the
other input of its term, never the tie net, so the A22OI of bit 4 has
``D4`` on both inputs of its second term. Each enable runs from its lane's
register in the top band through a channel of rows A and B to the bottom
band, 1.4 to 2.3 mm, and 16 spare ``buf_2`` repeaters split the four runs
into segments of at most about 620 um. The first repeater of each chain
stands within 55 um of its register. The gate list
(``eco/lane_status/gates.txt``) names every spare pin, its net and the five
moved ``D`` pins, 28 spare cells in all.

17.5 Method and results
-----------------------

``make compact_m1`` applies the gate list to the final ``compact`` database.
The edit script refuses a spare that is already used, a pin of a non-spare
cell that the list does not name as moved, a new instance, and an AND-term
input left on a tie net while the other input of its term carries a signal.
No cell is added, removed, moved or resized, no repair round runs and no
fill is removed. The new and changed nets are routed on Metal1 to Metal4 in
a scratch session in which every other net is held as fixed special
wiring. Nets whose wiring passes over a used spare cell on Metal1 or Metal2
and lies on Metal1 to Metal4 alone are routed again with them. Nets that
only gain a load keep their wiring, and the router joins the new pin to it.
Three antenna faults found by global routing were cured by the detailed
router's bridges. The splice back into the database refuses new wiring on
Via4 and above and a start wire of a joined net that the new wiring does
not cover.

The next table gives the figures of the change on the ``compact`` layout of
run 40.

=============================== ===================================================
item                            ``compact_m1``
=============================== ===================================================
spare cells used                37 of 1,116 (13 logic gates, 24 buffers)
nets routed whole, joined       68, 9; 293 nets over used spares routed again
new wire                        11,492 um, 8,913 um of it in the enable chains
worst slew of a new net         0.455 ns (limit 0.8 ns)
enable to read data, setup      +3.056 ns (one ``clk`` period, slow corner)
read data, hold                 +0.231 ns (fast corner, 60 ps uncertainty)
address to read data, setup     +5.064 ns under the AXI input budget of 6 ns
layers that differ              Metal1 to Metal4, Via1 to Via3
=============================== ===================================================

The sign-off figures of the revision are given in the README, with the run
that made each.

17.6 Verification
-----------------

The testbench of ``compact_m1`` runs on the RTL with the lanes-off patches
and then the lane-status patches, with the model and testbench patched in
the same order, all applied to copies. The testbench patch comes on top of the
lanes-off patch and removes or loosens no check. The model takes the
merged close, where the released model takes the close as the ports see it
(section 15.6). The added tests check the following:

* ``REVISION`` reads 0x00000001, and the other unlisted addresses still
  read zero.
* ``LANE_ACTIVE`` reads zero while the core reset is asserted, follows
  ``LANE_EN`` while merging has not started, and after a write of
  ``LANE_EN`` in traffic changes in each lane at that lane's next merged
  close.
* After the AXI reset alone in traffic, each lane's bit falls at that
  lane's own merged close.
* With the end-pointer table full, a write of ``LANE_EN`` after the ports
  have accepted both end-of-event records of the open event is taken by the
  event after it, and ``LANE_ACTIVE`` changes only at the merged close.
* A read response held with ``s_axi_rready`` low keeps its data while
  ``s_axi_araddr`` shows 0x08 or 0x0C for the next read.
* ``ALIGNED`` and the other bits of ``STATUS`` keep their meaning.

Each added test is also run on the ``compact`` RTL and must fail there
where it tests the new function. The mutants of the twice-patched RTL must
reach the scores of the released revisions. The final netlist is proved
equal to the twice-patched RTL, and the same proof against the ``compact``
RTL must fail at ``s_axi_rdata[4:0]`` alone. A layer-by-layer comparison of
the GDS with that of ``compact`` must show no difference below Metal1.

18. Deep derivative
===================

18.1 Targets
------------

A chip variant for the innermost layer sees more hits per trigger and a
longer trigger latency, so its events run to about 500 records a lane and
more of them wait in each buffer. The ``deep`` revision doubles every lane's
event buffer to 512 records in the kit's 512-word SRAMs. It takes the
function of ``compact_m1`` (sections 15 and 17) as RTL, the depth change on
top, and is laid out afresh at the production margins, at the width and pin
places of ``compact``, with spare cells as in section 16.4. The seven
earlier revisions are unchanged. The next table gives the targets of
``deep`` against ``compact_m1``.

=============================== ========================================== =========================================
item                            ``compact_m1``                             ``deep``
=============================== ========================================== =========================================
sign-off configuration          ``signoff/warrigal_enc_compact_m1.toml``   ``signoff/warrigal_enc_deep.toml``, with
                                                                           the locked limits
                                                                           ``signoff/warrigal_enc_deep.limits.toml``
function                        released RTL with the lanes-off and        the same with the deep patches
                                lane-status patches                        (``variants/deep``), applied in that
                                                                           order
event buffer SRAMs per lane     ``RM_IHPSG13_1P_256x32_c2_bm_bist``,       ``RM_IHPSG13_1P_512x32_c2_bm_bist``
                                ``RM_IHPSG13_1P_256x64_c2_bm_bist``        (416.64 x 191.34 um),
                                                                           ``RM_IHPSG13_1P_512x64_c2_bm_bist``
                                                                           (784.48 x 191.34 um)
records per lane                256                                        512
``REVISION``                    0x00000001                                 0x00000100
``clk``, ``axi_clk``, shift     7.5, 15.0, 50 ns                           the same
hold, setup uncertainty         60 ps, 225 ps                              the same
max transition, core nets       0.8 ns                                     0.8 ns
clock-path transition, skew     0.6 ns, 0.6 ns                             the same, missed with the SRAM clock
                                                                           pins counted (section 10)
SRAM clock lead                 0.2 to 1.5 ns                              0.5 to 1.5 ns at the slow corner
die                             2664.00 x 797.58 um                        2664.00 x 945.00 um, at most 950 um
                                                                           high (2,517,480 um2, at most
                                                                           2,530,800 um2)
keep-out, pins, layers, grid    sections 16.1 and 16.3                     the same size, places and order
rates, read-to-frame latency    100%, 100%, at most 8 cycles               the same
=============================== ========================================== =========================================

18.2 Function
-------------

The buffer holds 512 records a lane. Write and read pointers are 10 bits, 9
address bits and a wrap bit. Each end-pointer table entry's end pointer and
count of records with hits are 10 bits (0 to 512), and the table keeps its
16 entries. The rules of section 4.2 keep their form at the new size:

* When the buffer holds 512 records and the event being written is the only
  one with records in it, the lane keeps its ports ready, discards further
  records with hits up to the event's end-of-event, counts each in
  ``TRUNC_L<k>`` and closes the entry with the truncation flag set. An event
  of exactly 512 records is stored whole.
* When the buffer holds 512 records behind at least one closed event that
  holds records, or the table holds 16 closed events, the ports stall.

The stall tolerance of each lane doubles. With ``frame_ready`` low a lane
takes 512 records of one event before it truncates, and 512 records behind
a closed event before its ports stall. Record rate, link rate and the
read-to-frame latency of at most 8 cycles are those of section 7.

A count of 512 does not fit the 9-bit fields of section 6.2, so the header
of ``deep`` carries four 10-bit counts. The next table gives it. Data frames
keep their form.

============ ========== ====================================================
field        bits       content
============ ========== ====================================================
tag          [5:0]      trigger tag of the event
lane mask    [9:6]      lane-enabled flag of each lane's entry, lane 0 in bit 6
truncation   [13:10]    truncation flag of each lane's entry, lane 0 in bit 10
count k      [23+10k:   records with hits in lane k (0 to 512)
             14+10k]
             [63:54]    zero
============ ========== ====================================================

``REVISION`` (0x0C) has two fields in every revision: bits [7:0] give the
metal revision and bits [15:8] the buffer derivative, 0 for 256 records and
1 for 512. ``deep`` reads 0x00000100, ``compact_m1`` 0x00000001 and the six
earlier revisions 0. The link block and the data acquisition read
``REVISION`` to choose the header form.

18.3 Outline
------------

The 512-word SRAMs keep the widths of the 256-word ones, so the columns of
both macro rows, the three vertical channels of 80.16 um and the pin places
of ``compact`` carry over, and only the macro rows grow, each by 72.56 um.
The bands of ``compact`` were sized from measured unit areas and ended at
69.0%, 70.5% and 74.1% (section 16.7), and the standard-cell logic grows by
about 1%, so every band keeps its height and the core grows by the two
macro rows alone. That is 145.12 um, rounded up to 39 rows of 3.78 um, from
205 to 244 rows: a core of 2643.84 x 922.32 um and a die of
2664.00 x 945.00 um (2,517,480 um2, aspect ratio 2.82). The next table gives
the arrangement from the bottom of the core, in um.

=============================== ======================= =======================
region                          place (y)               holds
=============================== ======================= =======================
bottom band                     11.34 to 250.82 under   as in section 16.2
                                the lowered macros,
                                to 318.86 under lane
                                3's 512x64
row B, MX (pins up)             260.82 to 452.16;       lanes 1 and 3
                                lane 3's 512x64 at
                                328.86 to 520.20
middle channel                  452.16 to 669.06        as in section 16.2
                                (216.90 high), 148.86
                                high over lane 3's
                                512x64
row A, R0 (pins down)           669.06 to 860.40        lanes 0 and 2
top band                        860.40 to 933.66        as in section 16.2
                                (73.26 high)
=============================== ======================= =======================

The stack over the keep-out is 306.18 + 11.34 + 191.34 + 148.86 + 191.34 +
73.26 = 922.32 um. Cells and SRAMs fill 63.7% of the core at the floorplan.
The area gained over ``compact`` lies mostly in the channel strips beside
the taller macros, where row B takes no cells and row A few, so the
whole-core figure says little. The floorplan check reads the density of
each band at placement and at the end and holds every band to at most
76%. Each crossing of a macro row is about 73 um longer than in
``compact``.

18.4 SRAM read path and clock lead
----------------------------------

At the slow corner the 512-word macros give read data 6.27 to 6.73 ns after
the clock over the library's load and slew indices, or up to 7.06 ns with
the 5% late derate, against 5.02 to 5.46 ns for the 256-word macros. With
about 0.3 ns of scan-flop setup and 225 ps of uncertainty, 7.59 ns of the
7.5 ns period are spent before any wire or clock variation, so the read
paths fail on a balanced tree. Each SRAM is therefore clocked ahead of its
read registers, which stand on sites beside its data pins. About 0.17 ns of
OCV on a clock insertion of about 1.7 ns and about 0.1 ns of wire and slew
at the read register need a lead of at least about 0.36 ns at the worst
index.

The lead costs input setup at the macros. At the slow corner their input
setup is at most about 0.97 ns on the enables and negative on address and
data, and those inputs are registered at the macro, so they keep several ns
at a lead of 1.5 ns. The lead adds to the input hold slack (address hold up
to 1.38 ns at the slow corner and 0.64 ns at the fast). The window of the
lead is therefore 0.5 to 1.5 ns at the slow corner, with 0.5 to 1.0 ns
planned. The lead is the mean clock latency of a macro's read registers
less the macro's own, each midway between early and late. The flow checks
it once the tree is built and the clock-tree check again on the final
layout, which also gives the least lead of any one read register.

Should no lead in the window close the read paths, the read data would be
captured one cycle later, as a multicycle path of two inside ``clk`` with a
testbench assertion that no read follows a read in the next cycle and that
the data holds until captured. That adds one cycle to the read-to-frame
latency and to the read credit loop, which needs a fifth place in each
packer's queue. The layout results of section 18.7 say
whether it was taken.

18.5 Power and grid
-------------------

From the macros' typical tables a write of the 512-word pair takes 122.3 pJ
against 96.9 pJ and a read 104.9 pJ against 75.6 pJ. At the full record
rate the macros take about 46 mW of ``compact``'s 80.0 mW, so the workload
power is estimated at about 95 mW. The grid of section 16.3 is kept in
form, with the Metal4 stripes laid over the taller macros. The static drop
of ``compact`` (0.16% and 0.17%) is expected to rise to about 0.23%, against
3%.

18.6 Verification
-----------------

The testbench of ``deep`` is the locked testbench with the lanes-off,
lane-status and deep patches, applied in that order to copies, as are the
model's. The deep patch changes the model's buffer size, pointer and count
widths, header form and ``REVISION`` value. It removes or loosens no check,
and a test whose sizes were set by the 256-record buffer takes the same
sizes at 512. The added tests check the following:

* ``REVISION`` reads 0x00000100.
* An event of exactly 512 records is stored whole with a count of 512 in its
  header, and one of 513 records is truncated with ``TRUNC_L<k>`` counting
  the discarded records with hits.
* Counts between 256 and 511 in all four lanes at once give every header
  field exactly, with bits [63:54] zero.
* 512 records behind a closed event stall the ports, and 16 closed events
  still stall them.
* With ``frame_ready`` held low, each lane takes 512 records of one event
  before it truncates.
* The workload runs at record and link rates of 100% with a read-to-frame
  latency of at most 8 cycles.

Each added test is also run on the ``compact_m1`` RTL and must fail there.
The mutants and coverage of the thrice-patched RTL must reach the scores of
the released revisions. The final netlist is proved equal to the
thrice-patched RTL with scan held off and the spare cells unconnected. The
own checks of ``compact`` run on ``deep`` with its die height of at most
950 um, the density of every band and the SRAM clock lead window.

18.7 Results
------------

The next table gives the figures of the ``deep`` layout of run 40, from the
flow's reports and own checks. The sign-off figures of the revision are
given in the README with the run that made each.

=============================== ===================================================
item                            ``deep``
=============================== ===================================================
cells, synthesized              38,415 in synthesis, 38,407 as sign-off counts
                                them (ceiling 66,000)
utilization at the floorplan    63.21%
band densities, placement       57.1%, 69.0%, 69.2% (top, middle, bottom)
band densities, end             64.6%, 71.4%, 71.1%
SRAM clock lead, slow corner    0.531 to 1.185 ns per macro, least 0.456 ns at one
                                read register
SRAM clock lead, fast corner    0.190 to 0.510 ns
read-path slack                 +0.542 ns (slow), +4.794 ns (fast)
SRAM input slack at the lead    +4.013 ns setup (slow), +0.007 ns hold (fast)
widest macro-row channel        342 signals routed (row B, left)
spare cells                     1,236 in 103 groups, 1.35% of cell area, every row
                                point within 139.2 um
=============================== ===================================================

The lead closed every read path, so the fallback of section 18.4 was not
taken and the read-to-frame latency is that of section 7.2. Three settings of
the layout differ from ``compact``. The blockage of a row B channel between
two lowered macros ends at their top, because the taller channels left a
point 154.3 um from the nearest spare group. The reset tree's branch
repeaters follow a path through a channel, because a repeater on the
straight line fell into a macro and its net went round it at 0.85 ns of
slew. Routed nets over 1,500 um that cross a macro row get a buffer in
their channel, because sign-off's extraction gave such nets about 21% more
resistance than the flow's. Some event buffer and lane control logic of
lanes 0 and 1 ended below row B, so the widest channel carries 342 signals
against about 291 planned. It routed without a marker.

19. Low-power revision
======================

19.1 Targets
------------

The pixel chip's power budget leaves the encoder 72.0 mW on the workload
run, against the production revision's 80.7 mW. The ``low_power`` revision
keeps the production function and clocks the registers that hold their
value through clock gates of their own. It is the released RTL with
``FRAME_FIFO_DEPTH`` 2 and ``CONTROL`` reset to 0x0000000F, with one patch
(``variants/low_power/rtl.patch``), laid out afresh at the production
margins on the released outline, floorplan and pins. The eight earlier
revisions are unchanged. The next table gives the targets against the
production revision.

=============================== ========================================== =========================================
item                            production                                 ``low_power``
=============================== ========================================== =========================================
sign-off configuration          ``signoff/warrigal_enc_eco.toml``          ``signoff/warrigal_enc_low_power.toml``,
                                                                           with the locked limits
                                                                           ``signoff/warrigal_enc_low_power.limits.toml``
function                        released RTL                               the same with ``variants/low_power``;
                                                                           bench and model unchanged
``clk``, ``axi_clk``, shift     7.5, 15.0, 50 ns                           the same
hold, setup uncertainty         60 ps, 225 ps                              the same
max transition, core nets       0.8 ns                                     0.8 ns
clock-path transition, skew     0.6 ns, 0.6 ns                             the same
die, keep-out, pins, layers     section 9, die 2664.00 x 892.08 um         the same (at most 2,376,600 um2)
power, workload run             80.7 mW, no limit                          at most 72.0 mW, whole run, ``func``
rates, read-to-frame latency    100%, 100%, at most 8 cycles               the same
=============================== ========================================== =========================================

19.2 Where the power goes
-------------------------

The sign-off reads the power at the typical corner (1.2 V, 25 C) on the
final netlist, with the activity of the whole workload run (4,714 cycles).
The workload is about half idle between its phases, so the run average
lies between the full-rate and the idle figures. The next table gives the
production revision's figures over the whole run and two windows of it
(run 35). The full-rate window is the 700 cycles over which the bench
measures the record rate (1,635.0 to 6,885.0 ns), and the idle window is
the 32 cycles between the link phase's last frame and the first latency
probe (10,042.5 to 10,282.5 ns), the longest stretch with no transfer.

======================== ========= ================ ==========
figure, mW               whole run full-rate window idle
======================== ========= ================ ==========
total                    80.71     101.71           70.37
registers (sequential)   41.81     42.10            45.97
clock tree               13.38     13.38            13.38
macros                   16.16     36.62            3.51
combinational            9.37      9.61             7.51
======================== ========= ================ ==========

The registers take the largest share in every window. A held register
takes about 0.044 pJ a cycle, not the 0.025 pJ first estimated, because
its hold multiplexer and internal nodes switch with the clock, and the lane
gates stay open while the lanes are enabled. The macros take 16.2 mW of
the run, less than the 23 mW estimated, and 36.6 mW at the full record
rate. The registers with a load condition, with the cells that only feed
them, take 20.1 mW of the run: 9.0 mW in the packer queues, 6.1 mW in the
end-pointer tables, 2.9 mW in the merger's field registers and 2.1 mW in
the FIFO, request queue, counters and AXI read data. Gated at their open
shares they were estimated to save about 17 mW. The column buses carry
random data in the bench's idle cycles, so the column-port slots and the
macro write registers, which load in every cycle, keep switching when no
record moves.

19.3 Banks and gates
--------------------

A bank is a group of registers with one load condition in the released
RTL. Each bank of at least 8 registers gets its own gate, an instance of
``clock_gate`` (``sg13g2_slgcp_1``) on ``clk`` or on ``axi_clk``. The next
table gives the 103 gates and 3,480 gated registers.

============================= ====== ========= ===================================== ===========
bank                          gates  registers enable                                clock
============================= ====== ========= ===================================== ===========
end-pointer table entry       64     1,088     entry is the next to close (superset) ``clk``
packer queue slot             16     1,600     a field is inserted into the slot,    ``clk``
                                               and the lane gate's condition
merger field register         4      404       the lane's packer shows a field and   ``clk``
                                               the event expects more of the lane
                                               (superset)
readout request queue pair    8      96        a request was sampled and the write   ``clk``
                                               index is in the pair (superset)
frame FIFO entry              2      132       ``frame_valid`` or a held frame, and  ``clk``
                                               the write index (superset)
status counter                8      128       the counter counts or its clear acts  ``clk``
AXI read data                 1      32        an accepted read                      ``axi_clk``
============================= ====== ========= ===================================== ===========

Registers that load in every cycle have no condition to gate on and stay
as released: the read registers, both encoder stages, the macro address
and write-data registers, the column-port slots, the head registers of the
end-pointer table, the merger's event queue, shifters and assembly
register, and the frame port register. Banks under 8 registers stay as
released too: the discard flags (1 bit an entry), ``LANE_EN`` and
``FORCE_RAW`` (4 bits and 1 bit on different byte strobes) and the packer's
head length. The request queue's places are 6 bits each and are gated in
pairs. The status counters run on ``clk`` with the core reset, so their
gates are on ``clk``. A packer slot gate takes the lane gate's condition
(lane enabled, records or fields held, or ``test_mode``) into its enable
and runs from ``clk``, so no register has two gates in series. The AXI read
data gate is below the divider's gate, the only clock path with two gates.

Where the true condition comes too late for a gate's enable, the gate opens
on a superset of it taken from registers and the released load condition
stays in front of the registers. A close into the table follows the column
inputs and the stall, a take of the merger comes out of the fill-offset
loop, a push into the request queue waits for the release decision, and a
push into the FIFO follows the offset loop and ``frame_ready``. In the
other banks the gate's enable is the load condition itself and the hold
multiplexer is gone.

The new gates take ``scan_en`` as their test enable, so every gate is open
while the chains shift and the enables are exercised in capture cycles.
The lane gates and the divider keep ``test_mode``. Every enable comes from
registers with a reset or from inputs, and each SRAM's ``A_MEN``,
``A_WEN`` and ``A_REN`` are registered from a store or a read issued in
that cycle, so they are low in every cycle that neither writes nor reads
the macro.

19.4 Gate open cycles
---------------------

A gate is open in a cycle when its clock rises at the edge that ends the
cycle. The next table gives the cycles in which each bank's gate may open,
in terms of the model and the ports. The gating bench derives them from
the model and port monitors, never from the design's enables, and fails
on a gate that opens outside them.

============================= =====================================================================
bank                          may open
============================= =====================================================================
table entry i, lane L         when i is c mod 16 for a count c of the lane's closed events since
                              the core reset, between the events whose two end-of-event records
                              have left their port slots and those whose end-of-event records the
                              ports have accepted; at most one entry a lane in a cycle, and entry
                              0 only in an idle window after reset
packer slot s, lane L         only in the cycle of an insert: slots open in the order 0, 1, 2, 3,
                              0, ... from the core reset, at most one a cycle, as often as the lane
                              has records with hits in released events (n mod 4 = s)
merger field, lane L          from the release of an event whose lane L count is not zero to the
                              transfer of its last frame (type 2)
request queue pair            only in the cycle after one with ``rdo_valid`` high, at most one
                              pair a cycle
FIFO entry                    only in cycles with ``frame_valid`` high, at most one entry a cycle
counter ``FRAMES_SENT``       exactly in the cycles of a frame transfer, and the cycle in which its
                              clear acts (two ``clk`` edges after the write's transfer)
other counters                as often as the model counts their events, and once for each clear
                              that acts
AXI read data                 exactly in the ``axi_clk`` cycles of an accepted read
============================= =====================================================================

With no traffic after a reset only table entry 0 of each lane is open.

19.5 Enable timing
------------------

A gate stands upstream of its registers in the tree, so its clock arrives
earlier by the subtree below it, and its latch needs 0.09 to 0.19 ns of
setup at the slow corner. The flow places each gate among its bank's
registers, and the tree builds a subtree below each gate from one buffer
that the gate drives. Where the tree split a gate's sinks over two leaf
buffers, the flow puts one buffer between (three gates in the first
layout). At the first tree the gate enables had +1.823 ns of setup slack
at the slow corner and +0.380 ns of hold slack at the fast corner, with
60 ps of hold uncertainty, so no bank was left ungated.

19.6 Verification
-----------------

The locked bench and model run unchanged on the gated RTL. A lockstep bench
runs the released and the gated RTL side by side on the same inputs and
compares every output in every cycle, from the first reset on, over the
workload traffic, random traffic with column and link stalls, each reset
alone in mid-traffic with a readout request and AXI accesses in the first
cycle after it, lane enable and force-raw changes, and reads of every
register. The gating bench of section 19.4 runs the workload with a phase
of truncation, discards, dropped requests and link stalls, then an idle
window of 4,000 cycles, and reports each bank's open share. The own checks
of the production revision run on ``low_power``, the four-state check
reading every gate's enables and gated clock after reset and the clock-tree
check reading both clock pins of every gate.

The equivalence checker compares registers one to one only where each has a
partner, and the tag registers of lanes 1 to 3's end-pointer tables reach
no output, because lane 0 gives the head tag. A proof of the gated netlist
against the released RTL register by register, with each gate read as the
load enable of its bank, therefore ends undecided, and the lockstep bench
stands for it as simulation. The final netlist is proved equal to the
gated RTL.

19.7 Results
------------

The next table gives each bank class's open share, the mean over its gates
of the cycles in which a gate opens, from the gating bench's workload run
(6,050 cycles) and its idle window (4,000 cycles) on the RTL of run 39,
with seed 1.

==================== ============================ ==================
bank                 open share, workload         open share, idle
==================== ============================ ==================
table entry          6.25%                        6.25%
packer slot          6.70%                        0
merger field         37.5%                        0
request queue pair   0.29%                        0
FIFO entry           28.0%                        0
status counter       6.76%                        0
AXI read data        0.93% of ``axi_clk`` cycles  0
==================== ============================ ==================

The next table gives the figures of the ``low_power`` layout of run 40,
from the flow's reports, own checks and power runs. The sign-off figures of
the revision are given in the README with the run that made each. The
full-rate window is that of section 19.2. On the RTL of run 39 the idle
window is ``clk`` cycles 1133 to 1172 (8,490.0 to 8,790.0 ns), the 40
cycles from the last column record of the link phase's events to their
first readout request, which is the longest stretch of the workload run
with no transfer on any port. The column buses carry random data in it.

============================== ======================================================================
item                           ``low_power``
============================== ======================================================================
cells                          33,662 as sign-off counts them, 44,553 in the final layout
clock gates                    108: the 103 of section 19.3, the four lane gates and the divider's
utilization at the floorplan   49.98%
clock tree                     1,635 cells; skew 0.459 ns (slow), 0.221 ns (fast) over every sink;
                               tree slew 0.225 ns
gate enables, first tree       +1.992 ns setup (slow), +0.378 ns hold (fast)
gate enables, final            +1.221 ns setup (slow), +0.350 ns hold (fast)
SRAM clock lead                0.237 to 0.375 ns (slow), 0.058 to 0.176 ns (fast) over the read
                               registers
hold cells                     2.32% of cell area
power, workload run            60.45 mW (production 81.85 mW)
power, full-rate window        84.04 mW (production 105.29 mW)
power, idle window             45.04 mW (production 70.12 mW)
============================== ======================================================================

The gated banks fell from 20.3 mW to 4.1 mW of the workload run and the
clock tree from 14.4 mW to 9.4 mW, since no buffer below a closed gate
switches (``make power-breakdown-production`` on the layout of run 41 and
``make power-breakdown-low_power`` on that of run 40). The registers that
load in every cycle and the macros take what they take in production. Of
the 21.4 mW saved, the gated banks gave 16.2 mW and the clock tree 5.0 mW,
less 0.3 mW for the new gates. Cells with more than 0.5 ns of setup slack
were not downsized, because the workload power is 11.55 mW under its goal
without that (run 40).
