.. ============================================================================
.. interface.rst  Warrigal-ENC ports, handshakes and registers
.. ============================================================================

=====================================
Warrigal-ENC interface specification
=====================================

1. Ports
========

Every port is synchronous to ``clk`` or ``axi_clk``, as the table gives.
``axi_clk`` is ``clk`` divided by two inside the block (Warrigal-ENC
specification, section 2.1), so an AXI bridge outside uses ``clk`` with the
same ``axi_clk_en`` as its phase.

The ``low_power`` revision has the production revision's ports, registers,
reset values and behaviour in every cycle. Its register clock gates
(Warrigal-ENC specification, section 19) change no value that a port or a
register read shows, so everything in this document that holds for the
production revision holds for it.

=================== ====== ===== =========== =====================================
port                dir    width clock       function
=================== ====== ===== =========== =====================================
``clk``             in     1                 core clock, 7.5 ns
``axi_clk_en``      in     1     ``clk``     high in one ``clk`` cycle of two
``rst_n``           in     1     ``clk``     core reset, active low
``s_axi_aresetn``   in     1     ``axi_clk`` AXI reset, active low
``col<N>_valid``    in     1     ``clk``     record valid, N = 0 to 7
``col<N>_ready``    out    1     ``clk``     record accepted, registered
``col<N>_data``     in     100   ``clk``     region record
``rdo_valid``       in     1     ``clk``     readout request
``rdo_tag``         in     6     ``clk``     trigger tag to release
``frame_valid``     out    1     ``clk``     frame valid, registered
``frame_ready``     in     1     ``clk``     link accepts the frame
``frame_data``      out    64    ``clk``     frame, first stream bit in bit 0
``frame_type``      out    2     ``clk``     0 header, 1 data, 2 last data,
                                             3 empty header
``s_axi_aw*``       in/out       ``axi_clk`` write address: valid, ready,
                                             ``awaddr[7:0]``
``s_axi_w*``        in/out       ``axi_clk`` write data: valid, ready,
                                             ``wdata[31:0]``, ``wstrb[3:0]``
``s_axi_b*``        in/out       ``axi_clk`` write response: valid, ready,
                                             ``bresp[1:0]``
``s_axi_ar*``       in/out       ``axi_clk`` read address: valid, ready,
                                             ``araddr[7:0]``
``s_axi_r*``        in/out       ``axi_clk`` read data: valid, ready,
                                             ``rdata[31:0]``, ``rresp[1:0]``
``test_mode``       in     1                 scan test mode, static
``scan_en``         in     1     ``clk``     scan shift enable
``scan_in``         in     6     ``clk``     scan chain inputs
``scan_out``        out    6     ``clk``     scan chain outputs
=================== ====== ===== =========== =====================================

Column port ``N`` belongs to lane ``N / 2``. The record format is given in
the Warrigal-ENC specification, section 3.1.

2. Handshake contracts
======================

A transfer takes place at a clock edge at which valid and ready are both
high. The next table states for each interface which side may stall, how
long the sender must hold its data, and how long the block holds what it
sends. "Until accepted" means the value must stay unchanged from the cycle
in which valid rises to the edge of the transfer. "One cycle" means the value
is used only at the edge of the transfer.

============== ================ ============================ ==================================
interface      who may stall    sender holds                 block's side
============== ================ ============================ ==================================
column ports   the block        data until accepted; valid   ``ready`` is a register output,
               (``ready`` low)  never falls before accepted  high only when the slot is empty
readout        nobody           ``rdo_tag`` for one cycle    samples every cycle in which
request                         with ``rdo_valid``           ``rdo_valid`` is high
frame port     the link         n/a                          ``frame_valid`` stays high and
               (``frame_ready``                              data and type unchanged until
               low)                                          accepted
AXI write      both             address and data until       ``awready`` and ``wready`` are one
                                accepted                     register output; it rises at the
                                                             ``axi_clk`` edge after a cycle in
                                                             which both valids are high, it is
                                                             low, and no response is pending
                                                             or ``bready`` is high, and falls
                                                             at the next edge; ``bvalid`` rises
                                                             at the edge of the transfer and
                                                             holds until ``bready``
AXI read       both             address until accepted       ``arready`` is a register output,
                                                             high in every cycle with no read
                                                             response pending, from the first
                                                             ``axi_clk`` edge after reset;
                                                             ``rvalid`` rises at the edge of
                                                             the transfer with ``rdata`` and
                                                             holds until ``rready``
============== ================ ============================ ==================================

A column port accepts at most one record every two cycles. ``frame_ready``
may fall while ``frame_valid`` is high. Every AXI output is driven by a
register, so no path runs from an input port to an output port. A write
therefore takes two ``axi_clk`` cycles from the cycle in which both valids
are high, and back-to-back writes with ``bready`` high are accepted every
second cycle. A read is accepted in the cycle in which ``arvalid`` rises,
unless the previous response is still waiting for ``rready``. While
``s_axi_aresetn`` is asserted all AXI outputs are low, and no transfer takes
place. ``bresp`` and ``rresp`` are always ``OKAY`` (0).

3. Registers
============

The registers are 32 bits wide at byte addresses that are multiples of 4.
Address bits [1:0] are ignored. Reads of addresses not listed for the
revision return zero, and writes to them are ignored. A write to a
read-only register is ignored. Every access gets the response ``OKAY``.
The rows marked ``compact_m1`` apply to that revision and to ``deep``, and
their ``STATUS`` row takes the place of the one above it.

============ ================= ====== ====================== =================================
address      name              access reset                  content
============ ================= ====== ====================== =================================
0x00         ``CHIP_ID``       RO     0x57454E43             block identifier ("WENC")
0x04         ``CONTROL``       RW     0x0000000F in base,    [3:0] ``LANE_EN``, [8] ``FORCE_RAW``
                                      production and
                                      ``fast``, 0x00000000
                                      in ``production_b``,
                                      ``fast_b``,
                                      ``compact``,
                                      ``compact_m1`` and
                                      ``deep``
0x08         ``STATUS``        RO     0x00000000             [0] ``ALIGNED``
0x08         ``STATUS``        RO     0x00000000             in ``compact_m1``: [0] ``ALIGNED``,
                                                             [4:1] ``LANE_ACTIVE``
0x0C         ``REVISION``      RO     0x00000001 in          in ``compact_m1``: [7:0] metal
                                      ``compact_m1``,        revision, [15:8] buffer
                                      0x00000100 in          derivative (0 for 256 records,
                                      ``deep``               1 for 512), constant
0x10         ``EVT_SENT``      RC     0                      [15:0] events released
0x14         ``FRAMES_SENT``   RC     0                      [15:0] frames transferred
0x18         ``REQ_DROPPED``   RC     0                      [15:0] requests dropped
0x1C         ``EVT_DISCARDED`` RC     0                      [15:0] events discarded
0x20         ``TRUNC_L0``      RC     0                      [15:0] records truncated, lane 0
0x24         ``TRUNC_L1``      RC     0                      [15:0] records truncated, lane 1
0x28         ``TRUNC_L2``      RC     0                      [15:0] records truncated, lane 2
0x2C         ``TRUNC_L3``      RC     0                      [15:0] records truncated, lane 3
============ ================= ====== ====================== =================================

RO is read-only. RW is read and write, written byte by byte under
``wstrb`` (``LANE_EN`` with ``wstrb[0]``, ``FORCE_RAW`` with ``wstrb[1]``).
RC is a counter that any write to its address clears, whatever ``wdata`` and
``wstrb`` hold. Unused bits read as zero.

``CONTROL`` is reset by ``s_axi_aresetn``. ``STATUS`` and the counters
belong to the core domain and read as zero while ``rst_n`` is asserted.
``ALIGNED`` is set one ``clk`` edge before merging starts after a core
reset (Warrigal-ENC specification, section 2.3). A counter steps at the
``clk`` edge of its event, and a read accepted at an ``axi_clk`` edge
returns it as it was just before that edge (section 8 of the same
specification). A counter whose clear has been accepted on the
AXI port but has not yet acted in the core reads as zero, which is its value
once the clear acts.

``LANE_ACTIVE[k]`` is the enable that lane k applies to the event that it is
writing now (Warrigal-ENC specification, section 17.2). A read accepted at
an ``axi_clk`` edge returns it as it was just before that edge. It changes
at the lane's merged close (section 5), and until merging starts after a
core reset it follows ``LANE_EN[k]`` one ``clk`` edge later. ``REVISION``
reads 0x00000001 in ``compact_m1`` and 0x00000100 in ``deep``, and address
0x0C reads zero in every other revision. Its buffer derivative field tells
the header forms of section 6 apart.

4. Start-up
===========

In the ``production_b``, ``fast_b``, ``compact``, ``compact_m1`` and
``deep`` revisions every lane is disabled after the AXI reset. A disabled lane
accepts and discards its records, so each released event gives one empty
header until software enables the lanes. Software enables them with the
following steps, so that the first event after the restart carries data.

1. Assert ``rst_n`` and ``s_axi_aresetn`` for at least their minimum lengths
   (Warrigal-ENC specification, section 2.2).
2. Release ``s_axi_aresetn`` and keep ``rst_n`` asserted.
3. Read ``REVISION`` (0x0C). It reads 0x00000001 in ``compact_m1``,
   0x00000100 in ``deep`` and 0 in every other revision. ``LANE_ACTIVE`` is
   used only where it is not 0, and bits [15:8] choose the header form of
   section 6.
4. Configure the matrix front ends.
5. Write ``CONTROL`` with the wanted ``LANE_EN`` and ``FORCE_RAW``, and wait
   for the write response.
6. Release ``rst_n``.

The lanes sample ``LANE_EN`` in every cycle until merging starts after a core
reset, so the first merged event takes the written value. In
``compact_m1`` and ``deep``, ``LANE_ACTIVE`` reads the written ``LANE_EN`` once the
internal core reset has released. The same steps serve the base, production,
``fast`` and ``low_power`` revisions, in which step 5 can be left out when
every lane is to be enabled.

5. Requests that meet
=====================

The next table gives the outcome wherever two requests can meet on one
register or resource.

=============================================== =====================================================
case                                            outcome
=============================================== =====================================================
AXI write and read to one register in the same  the read returns the value before the write
``axi_clk`` cycle
counter increment and its clear in the same     the counter is zero afterwards
``clk`` cycle
change of ``CONTROL.LANE_EN[k]`` by a write or  the change takes effect in lane k at the close of the
by the AXI reset                                lane's current event, which is the event that
                                                started at the lane's last close, even if none of
                                                its records has arrived. The enable is sampled at
                                                each close for the next event, as it was just
                                                before the close's edge, and in every cycle
                                                until merging starts after a core reset.
change of ``CONTROL.LANE_EN[k]`` less than 8    the event that starts at that event's close takes
``clk`` cycles after, or less than 2 ``clk``    either value (the order is free)
cycles before, the ports' close of an event of
lane k, while the lane's write side takes items
change of ``CONTROL.LANE_EN[k]`` after the      the next event of lane k takes the new value,
ports' close of an event of lane k, while the   because the event whose end-of-event records wait
lane holds 16 closed events that are neither    closes only when an entry is freed
released nor discarded
write of ``CONTROL.LANE_EN[k]`` and read of     the read returns ``LANE_ACTIVE[k]`` as it was just
``STATUS`` in ``compact_m1``                    before the read's accepting edge. The write changes
                                                it at lane k's first close after the write's edge,
                                                or at the next ``clk`` edge while merging has not
                                                started, so a read accepted at the write's edge
                                                returns the old value.
close of an event of lane k at the ``axi_clk``  the read returns the enable of the event that
edge that accepts a read of ``STATUS`` in       closes, from before the edge
``compact_m1``
read response held with ``rready`` low while    ``rdata`` keeps the held response whatever
``araddr`` shows the next address (0x08, 0x0C   ``araddr`` shows, and the next read is accepted
or any other)                                   at the earliest at the edge after the response
                                                transfers
write to ``CONTROL.FORCE_RAW`` while records    each record uses the value at its encoder stage 1;
are in the encoder                              the order of records is kept
readout request and a discard of the same head  the request decides: a release or discard acts once,
event                                           in the order of the queued requests
readout request with the request queue full     the request is dropped and counted in
                                                ``REQ_DROPPED``
readout request in the same cycle as the        the request is ignored and not counted
internal core reset
two column ports of a lane with equal region    the even port's record goes first
addresses
two events released back to back                the second header follows the first event's last
                                                frame with no frame between
=============================================== =====================================================

In the lane enable rows a write changes ``LANE_EN`` at the ``axi_clk`` edge of
its transfer, and the AXI reset changes it at the edge at which the internal
AXI reset asserts (Warrigal-ENC specification, section 2.2). The close of an
event is the merged close, the ``clk`` edge at which the lane's merge passes
the event's last record to the write side (Warrigal-ENC specification,
section 4.3). The start of merging after a core reset counts as a close.
The ports' close is the earlier ``clk`` edge that accepts the record with
the end-of-event bit on the later of the lane's two ports. While the lane's
write side takes items, the merged close follows it by less than 8 ``clk``
cycles. While the write side stalls, both port slots can accept the
end-of-event records of the open event and the merge waits. With 16 closed
events held, the wait ends only when the oldest entry is read out or
discarded, and a full buffer behind a closed event holds the merge in the
same way until buffer space is freed. In ``compact_m1`` and ``deep`` the bit
``LANE_ACTIVE[k]`` changes at the merged close, so a read shows which
enable the next event of lane k has taken.

In the ``production_b``, ``fast_b``, ``compact``, ``compact_m1`` and ``deep``
revisions the AXI reset alone clears ``LANE_EN``, and the column ports keep
working through it. Each lane keeps the enable of every event that it
started before the reset, which can be up to 16 closed events and its open
event, and the event that it starts at its next close is disabled. The
lanes reach that close at different events, so the events around the reset
can carry mixed lane masks. An event whose records all arrive after the
reset in a quiet gap still carries data in every lane that was enabled,
because each lane started that event at its last close before the reset. A
lane whose merge still waits with 16 closed events held and both
end-of-event records of the previous event accepted has not started the
event yet, so the event is disabled in it.

6. Event header and buffer limits
=================================

The event header has one of two forms, which ``REVISION[15:8]`` tells
apart. The next table gives both. Data frames have the same form in every
revision (Warrigal-ENC specification, section 6.3).

============ ======================== ======================== ==========================================
field        bits, 256-record form    bits, 512-record form    content
============ ======================== ======================== ==========================================
tag          [5:0]                    [5:0]                    trigger tag of the event
lane mask    [9:6]                    [9:6]                    lane-enabled flag of each lane's entry
truncation   [13:10]                  [13:10]                  truncation flag of each lane's entry
count k      [22+9k:14+9k]            [23+10k:14+10k]          records with hits in lane k
zero         [63:50]                  [63:54]                  reads zero
============ ======================== ======================== ==========================================

The 256-record form is that of the base, production, ``fast``,
``production_b``, ``fast_b``, ``compact``, ``compact_m1`` and ``low_power``
revisions, and the 512-record form that of ``deep``. The next table gives the buffer
limits of each form. N is 256 or 512.

=============================================== =====================================================
case                                            outcome
=============================================== =====================================================
event of exactly N records with hits            stored whole, count N, truncation flag clear
event of more than N records with hits, the     ports stay ready, records with hits past the N-th
only one with records in the buffer             discarded up to its end-of-event and counted in
                                                ``TRUNC_L<k>``, count N, truncation flag set
N records held behind at least one closed       the lane's ports stall until a read frees space
event that holds records
16 closed events held                           the lane's ports stall until an entry is released
                                                or discarded
=============================================== =====================================================
