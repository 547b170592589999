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
Address bits [1:0] are ignored. Reads of addresses not listed return zero,
and writes to them are ignored. A write to a read-only register is ignored.
Every access gets the response ``OKAY``.

============ ================= ====== ====================== =================================
address      name              access reset                  content
============ ================= ====== ====================== =================================
0x00         ``CHIP_ID``       RO     0x57454E43             block identifier ("WENC")
0x04         ``CONTROL``       RW     0x0000000F in base,    [3:0] ``LANE_EN``, [8] ``FORCE_RAW``
                                      production and
                                      ``fast``, 0x00000000
                                      in ``production_b``,
                                      ``fast_b`` and
                                      ``compact``
0x08         ``STATUS``        RO     0x00000000             [0] ``ALIGNED``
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
``ALIGNED`` is set when merging starts after a core reset (Warrigal-ENC
specification, section 2.3). A counter whose clear has been accepted on the
AXI port but has not yet acted in the core reads as zero, which is its value
once the clear acts.

4. Start-up
===========

In the ``production_b``, ``fast_b`` and ``compact`` revisions every lane is
disabled after the AXI reset. A disabled lane accepts and discards its records, so each
released event gives one empty header until software enables the lanes.
Software enables them with the following steps, so that the first event
after the restart carries data.

1. Assert ``rst_n`` and ``s_axi_aresetn`` for at least their minimum lengths
   (Warrigal-ENC specification, section 2.2).
2. Release ``s_axi_aresetn`` and keep ``rst_n`` asserted.
3. Configure the matrix front ends.
4. Write ``CONTROL`` with the wanted ``LANE_EN`` and ``FORCE_RAW``, and wait
   for the write response.
5. Release ``rst_n``.

The lanes sample ``LANE_EN`` in every cycle until merging starts after a core
reset, so the first merged event takes the written value. The same steps
serve the base, production and ``fast`` revisions, in which step 4 can be
left out when every lane is to be enabled.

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
                                                each close for the next event, and in every cycle
                                                until merging starts after a core reset.
change of ``CONTROL.LANE_EN[k]`` less than 8    the event that starts at that close takes either
``clk`` cycles after, or less than 2 ``clk``    value (the order is free)
cycles before, the close of an event of lane k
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
event is taken as the ports see it, at the ``clk`` edge that accepts the
record with the end-of-event bit on the later of the lane's two ports. The
start of merging after a core reset counts as a close.

In the ``production_b``, ``fast_b`` and ``compact`` revisions the AXI reset
alone clears ``LANE_EN``, and the column ports keep working through it. Each
lane keeps the enable of every event that it started before the reset, which
can be up to 16 closed events and its open event, and the event that it
starts at its next close is disabled. The lanes reach that close at
different events, so the events around the reset can carry mixed lane masks.
An event whose records all arrive after the reset in a quiet gap still
carries data in every lane that was enabled, because each lane started that
event at its last close before the reset.
