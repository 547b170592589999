.. ============================================================================
.. README.rst  Patches of the ECO revisions
.. ============================================================================

===========
ECO patches
===========

The production revision changes no function, so it has no patch, and its
layout is made by ``flow/eco.tcl`` from the routed base layout.

The revisions ``production_b`` and ``fast_b`` reset ``CONTROL.LANE_EN`` to 0
(Warrigal-ENC specification, section 15). Their patches stand in
``lanes_off/``, and ``make lanes-off-src`` applies them to a copy of the
RTL, the reference model and the testbench in ``build/lanes_off/src``. The
released files stay as they are. The next table lists the patches.

========================== ================================================================
file                       change
========================== ================================================================
``lanes_off/rtl.patch``    reset value of ``lane_enable`` in ``axi_regs``
``lanes_off/model.patch``  reset value of ``CONTROL`` in the reference model
``lanes_off/tb.patch``     ``LANE_EN`` = 0xF written after each AXI reset of the common
                           sequence, released checks that read ``CONTROL`` after it, and
                           the added tests in ``tb/tb_lanes_off.sv``
``lanes_off/design.json``  the design description of both B revisions, naming the copies
                           and the bench runs with the added tests
========================== ================================================================

Synthesis of the patched RTL is the reference netlist of the proofs only.
The layouts are made by ``flow/lanes_off_edit.tcl``,
``flow/lanes_off_route.tcl`` and ``flow/lanes_off_final.tcl`` from the
routed production and 150 MHz layouts.

The ``compact_m1`` revision adds ``STATUS.LANE_ACTIVE`` and ``REVISION`` to
the function of ``compact`` (Warrigal-ENC specification, section 17). Its
patches stand in ``lane_status/`` and go on top of the lanes-off patches:
``make lane-status-src`` applies both sets in order to a copy in
``build/lane_status/src``, and the RTL patch alone gives the copy in
``build/lane_status/rtl_src`` that synthesis, the proofs and the RTL checks
read. The next table lists the files.

============================= ================================================================
file                          change
============================= ================================================================
``lane_status/rtl.patch``     each lane's applied enable out of ``col_merge`` to ``axi_regs``,
                              ``STATUS[4:1]`` and ``REVISION`` at 0x0C
``lane_status/model.patch``   the merged close, ``LANE_ACTIVE`` and ``REVISION`` in the
                              reference model
``lane_status/tb.patch``      the added tests in ``tb/tb_lane_status.sv``, the check of every
                              ``STATUS`` read against the model, and the released checks of
                              ``STATUS`` and unlisted addresses taking bits [4:1] and 0x0C
                              from the model
``lane_status/design.json``   the design description of ``compact_m1``
``lane_status/gates.txt``     the gate list of the metal-only change: spare pins, their nets
                              and the five moved ``D`` pins
============================= ================================================================

The layout is made by ``flow/lane_status_edit.tcl``,
``flow/lane_status_route.tcl``, ``flow/splice_branches.py`` and
``flow/lane_status_final.tcl`` from the routed compact layout.


The ``deep`` derivative (Warrigal-ENC specification, section 18) is laid
out afresh, not made by an ECO, but its function is kept in the same way
as three patch sets in order. Its own patches stand in ``variants/deep/``,
and ``make deep-src`` applies them to a copy of the twice-patched files in
``build/deep/src`` (``make deep-rtl-src`` for the RTL alone, in
``build/deep/rtl_src``). The next table lists them.

============================= ================================================================
file                          change
============================= ================================================================
``variants/deep/rtl.patch``   wrappers ``sram_512x32`` and ``sram_512x64`` in place of the
                              256-word ones, 10-bit pointers, end pointers and counts, 10-bit
                              header counts at [23+10k:14+10k], ``REVISION`` 0x00000100
``variants/deep/model.patch`` 512-record buffer, header form and ``REVISION`` in the
                              reference model
``variants/deep/tb.patch``    the added tests in ``tb/tb_deep.sv``, the header print, and the
                              tests sized by the buffer taken to 512 records
``variants/deep/design.json`` the design description of ``deep``
============================= ================================================================
