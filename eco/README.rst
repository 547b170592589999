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
