.. ============================================================================
.. integration.rst  Hand-off views and chip integration notes
.. ============================================================================

==============================
Warrigal-ENC integration notes
==============================

1. Block
========

``warrigal_enc`` is delivered as one hardened block in IHP SG13G2, with one
supply (``VDD``, ``VSS``), its own clock tree and eight SRAM macros inside.
The die is 2664.00 x 892.08 um with its origin at the lower left corner.
Signals are routed on Metal1 to Metal5, and the power grid ends in TopMetal1
straps that are also the supply pins. The block holds no TopMetal2 shape, so
that layer is left to the chip top. Ports and registers are specified in the
Warrigal-ENC interface specification, and clocks, resets and budgets in the
Warrigal-ENC specification, sections 2 and 10.

2. Views
========

Nine revisions of the block are delivered: the base revision for the
engineering run, the production ECO revision, which differs from it in
hold margin and transition limit only (Warrigal-ENC specification,
section 13), the 150 MHz grade ``fast``, laid out afresh from the same
RTL (section 14), ``production_b`` and ``fast_b``, which are the
production revision and the 150 MHz grade with ``CONTROL.LANE_EN`` reset to
0 (section 15), ``compact``, the function of ``production_b`` laid out
afresh on a lower outline with spare cells (section 16 and section 11 of
these notes), and ``compact_m1``, the compact layout with a lane status and
a revision register added on its metal layers (section 17 and section 12 of
these notes), ``deep``, the function of ``compact_m1`` with 512-record
event buffers on a taller outline (section 18 and section 13 of these
notes), and ``low_power``, the production function with register clock
gates, laid out afresh on the released outline (section 19 and section 14
of these notes). ``make views`` writes the views of each revision into its
own folder, ``build/views/base``, ``build/views/eco``,
``build/views/fast``, ``build/views/production_b``,
``build/views/fast_b``, ``build/views/compact``,
``build/views/compact_m1``, ``build/views/deep`` and
``build/views/low_power`` (``make views-base`` and so on write one). The next
table lists the views, which have the same names in every folder.

==================================== =======================================================
file                                 content
==================================== =======================================================
``warrigal_enc.gds``                 layout with the cells and SRAMs merged in
``warrigal_enc.v``                   routed netlist without filler cells
``warrigal_enc_func.sdc``            hand-off constraints, functional mode
``warrigal_enc_shift.sdc``           hand-off constraints, scan shift mode
``warrigal_enc.lef``                 abstract: footprint, pins with antenna data, obstructions
``warrigal_enc_slow_1p08V_125C.lib`` timing model, slow corner (1.08 V, 125 C)
``warrigal_enc_typ_1p20V_25C.lib``   timing model, typical corner (1.20 V, 25 C)
``warrigal_enc_fast_1p32V_m40C.lib`` timing model, fast corner (1.32 V, -40 C)
``warrigal_enc_<corner>.spef``       extracted parasitics of each corner
==================================== =======================================================

The next table gives the sources of each revision. The ECO constraint files
read the base ones and then raise the hold uncertainty to 60 ps and lower
the transition limit on core nets to 0.8 ns. The fast files are arranged as
the base ones, with a 6.666 ns clock and the production margins. Each B
revision takes the constraints of its start revision.

============ ================================ ==============================================================
revision     layout                           mode constraints
============ ================================ ==============================================================
base         ``build/flow/final.*``           ``constraints/func.sdc``, ``constraints/shift.sdc``
ECO          ``build/eco/final.*``            ``constraints/func_eco.sdc``, ``constraints/shift_eco.sdc``
fast         ``build/fast/flow/final.*``      ``constraints/func_fast.sdc``, ``constraints/shift_fast.sdc``
production_b ``build/production_b/final.*``   ``constraints/func_eco.sdc``, ``constraints/shift_eco.sdc``
fast_b       ``build/fast_b/final.*``         ``constraints/func_fast.sdc``, ``constraints/shift_fast.sdc``
compact      ``build/compact/flow/final.*``   ``constraints/func_eco.sdc``, ``constraints/shift_eco.sdc``
compact_m1   ``build/compact_m1/final.*``     ``constraints/func_eco.sdc``, ``constraints/shift_eco.sdc``
deep         ``build/deep/flow/final.*``      ``constraints/func_eco.sdc``, ``constraints/shift_eco.sdc``
low_power    ``build/low_power/flow/final.*`` ``constraints/func_eco.sdc``, ``constraints/shift_eco.sdc``
============ ================================ ==============================================================

The base and production revisions have the same outline, pins, macros,
flops and clock tree. The fast revision has the same outline, pins, pin
order, macros and their places, and the same RTL, but its own placement,
clock tree, reset tree and routing, and its read registers stand at their
SRAM pins. Its ``clk`` period is 6.666 ns and ``axi_clk``'s 13.332 ns, and
every port keeps its outside delay in ns, so a port budget leaves the block
0.834 ns less than in the other revisions. The next table gives what
differs, from the sign-off runs of each (runs 41, 41 and 40).

============================= ================== ================== ==================
item                          base revision      production         fast
============================= ================== ================== ==================
``clk`` period                7.5 ns             7.5 ns             6.666 ns
hold uncertainty              40 ps              60 ps              60 ps
max transition, core nets     1.2 ns             0.8 ns             0.8 ns
worst net transition, slow    1.054 ns           0.723 ns           0.792 ns
setup slack, slow             +0.426 ns          +0.611 ns          +0.585 ns
hold slack, fast              +0.058 ns          +0.036 ns          +0.015 ns
mean clock arrival, slow      1.76 ns            1.76 ns            1.57 ns
power, workload run           81.7 mW            81.8 mW            90.5 mW
cells (fillers left out)      46,832             47,134             47,621
cells added, resized, moved   n/a                302, 162, 15       n/a
============================= ================== ================== ==================

The B revisions keep their start revision's outline, pins, pin order,
macros, flops, clock tree and every other cell in its place. Each adds one
inverter for each bit's write data and one for each reader that stands more
than 150 um from its bit, eight in all, in place of fill, and routes again
the nets whose pins changed, with every other net as it was. The next table
gives what differs from the start revisions, from the sign-off runs (runs
41 and 40).

============================= ================== ================== ================== ==================
item                          production         production_b       fast               fast_b
============================= ================== ================== ================== ==================
``CONTROL`` after AXI reset   0x0000000F         0x00000000         0x0000000F         0x00000000
setup slack, slow             +0.61102 ns        +0.61810 ns        +0.58473 ns        +0.58473 ns
hold slack, fast              +0.035500 ns       +0.035496 ns       +0.015326 ns       +0.015326 ns
power, workload run           81.8 mW            81.6 mW            90.5 mW            90.3 mW
cells added                   302 to the base    8 to production    n/a                8 to fast
nets routed again             n/a                23                 n/a                21
============================= ================== ================== ================== ==================

The masks that each B revision changes against its start are read from a
comparison of the two GDS files, layer by layer (runs 41 and 40). The next table
gives them.

============== ================================================ ==========================================
revision       masks that change                                masks that stay
============== ================================================ ==========================================
production_b   Activ, GatPoly, Cont, pSD and NWell at the 8     TopVia1, TopMetal1, TopVia2, TopMetal2
               inverters and their fill, Metal1 to Metal5,
               Via1 to Via4
fast_b         Activ, GatPoly, Cont, pSD and NWell at the 8     TopVia1, TopMetal1, TopVia2, TopMetal2
               inverters and their fill, Metal1 to Metal5,
               Via1 to Via4
============== ================================================ ==========================================

Software that runs on a B revision must enable the lanes after every AXI
reset. To keep the first event after start-up, it writes ``LANE_EN`` while
the core reset is held and releases ``rst_n`` after the write response, in
the steps of the interface specification, section 4. A write between events
applies from the second event after it. The AXI reset alone disables each
lane at its own next merged close, so the lane masks of the events around it
are mixed (specification, section 15.4).

The timing models of each revision carry its own clock insertion delay, and
the top must take the fast revision's hand-off SDC and models with the fast
clock unit only.

Every figure of these notes comes from the block's extracted layout with
the kit's Liberty views of the SRAMs at each corner, none from an abstract
or a typical-only view. The kit's fast SRAM view is characterized at
-55 C, while the fast cell library is at -40 C, so fast-corner figures of
paths into and out of the SRAMs are estimates.

The hand-off constraints are written by the timer from the final database
after the clock tree, one file for each mode. They hold the clocks, the
generated ``axi_clk``, case analysis, derates, limits, port drivers and
loads, and the port budgets (section 6), all as plain numbers. They read
no variable and source no other file, so any SDC reader can load them with
the netlist, the parasitics and the kit's libraries. Each starts with a
banner that says it is generated and by which script.

Each timing model is written in a session that loads only its own corner,
because a session with several corners mixes their figures (the fast model
then took the slow corner's minimum period). The SRAMs are timed with the
kit's fast views at -55 C in the fast model. The models come from the
functional constraints without their ``set_driving_cell`` line, so that no
driver, the clock pin's included, can be counted into the arcs. They carry the
block's clock insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path``) and no OCV derate. With the 5% derate applied by
the top, a clock-to-output arc read from a model agrees with flat timing of
the same parasitics to within 2 ps.

The typical parasitics are the nominal extraction. The slow and fast files
carry the same values with the capacitance unit scaled to 1.12 PF and
0.88 PF in their ``*C_UNIT`` line, so a reader must honour that line.

The abstract closes every layer that the block uses, from Metal1 to
TopMetal1, over the block's footprint, which is the outline less the
keep-out (section 7). Outside the keep-out the top therefore routes over the
block in TopMetal2 only.

Three checks run on the views of each revision (``make check-views-base``,
``make check-views-eco`` and so on for each of the seven). The first reads each hand-off SDC, one command at
a time, into a fresh timer with the netlist and the parasitics and the
kit's libraries of one corner, once at the slow corner and once at the fast
corner. It fails on any command that errors or prints a warning, on any
finding of ``check_setup``, on any port budget, read back from the timer's
paths, that differs from section 6, and on a clock uncertainty that differs
from the revision's (hold 40 ps in the base, 60 ps in the production
revision, setup 225 ps). Setup budgets are read at the slow corner, and
hold budgets and the hold uncertainty at both. The second reads
the slow timing model and fails on any arc from an input to an output that
is not clocked (section 4). The third reads the abstract against the final
layout (``make check-abstract-base``, ``make check-abstract-eco``). It fails
on any line that it cannot parse, on a footprint that covers any of the
keep-out or leaves any of the rest of the outline, on any obstruction or pin
on Metal1 to Metal4 in the keep-out, on any part of the outline outside the
keep-out that is left open on a routing layer that the block uses there, and
on any shape of the block over the keep-out that the abstract does not
give.

3. Pins
=======

3.1 Signal pins
---------------

The 1007 signal pins lie on three edges, on the cells' track grid, as the
next table gives. Each pin is 0.20 um wide and reaches 0.72 um into the
block. The right edge holds no pin. Coordinates are pin centres in um.

====== ====== ===== ==========================================================
edge   layer  pins  ports along the edge
====== ====== ===== ==========================================================
top    Metal2 818   ``col0`` to ``col3`` left to right (x 11.52 to 1310.40)
                    ``clk`` (x 1327.20) and ``axi_clk_en`` (x 1336.80)
                    ``col4`` to ``col7`` left to right (x 1353.60 to 2652.48)
bottom Metal2 68    frame port (x 999.84 to 1267.68)
left   Metal3 121   ``rdo_*``, ``s_axi_*``, scan chains 0 and 1 (y 22.68 to 317.52)
                    ``rst_n``, ``test_mode``, ``scan_en``, scan chains 2 and 3
                    (y 479.22 to 617.40)
                    scan chains 4 and 5 (y 789.18 to 858.90)
====== ====== ===== ==========================================================

Each column port keeps its valid, ready and data pins together.

3.2 Supply pins
---------------

``VDD`` and ``VSS`` are each 66 TopMetal1 straps, 6 um wide, that run over
the core height (y from about 11 to 881 um). The ``VDD`` straps are centred at
x = 40.08 + 40k um and the ``VSS`` straps at x = 20.08 + 40k um, for k = 0
to 65. The SRAM array supply is joined to ``VDD`` inside the block. The top
connects the straps from TopMetal2 through TopVia2. The grid was sized for
a 3% drop, and the sign-off run reads 0.24% on ``VDD`` and 0.13% on ``VSS``
at 82 mW with every strap fed as an ideal supply. The drop of the top's own
grid adds to these.

4. Clocks
=========

``clk`` has a period of 7.5 ns. Port budgets count from the mean clock
arrival at the block's registers. The next table gives that arrival after
the ``clk`` pin, as the hand-off constraints of each revision were written
(``make views``, run 41). A top that balances its own registers against the
block's must reach the ``clk`` pin that much earlier.

=========== ========== ========== ========== ==========
clock       revision   slow       typical    fast
=========== ========== ========== ========== ==========
``clk``     base       1.760 ns   1.114 ns   0.748 ns
``clk``     production 1.760 ns   1.115 ns   0.749 ns
``axi_clk`` base       1.756 ns   1.119 ns   0.756 ns
``axi_clk`` production 1.763 ns   1.123 ns   0.759 ns
=========== ========== ========== ========== ==========

``axi_clk`` is made inside the block by a clock gate on ``clk`` whose
enable is ``axi_clk_en``. The chip clock unit drives ``axi_clk_en`` high in
one ``clk`` cycle of two and gives the same enable to the AXI bridge, which
runs on ``clk`` with that enable as its phase. The gate passes the ``clk``
edge that follows each enabled cycle, so ``axi_clk`` has a period of 15 ns
and is high for 3.75 ns. ``axi_clk_en`` must meet the gate's setup and hold
like any other input, and no reset of the block stops or shifts
``axi_clk``. Because ``axi_clk`` exists only inside the block, every arc of
the models refers to ``clk``. The AXI budgets of section 6 count from the
``axi_clk`` edges, which follow every second ``clk`` edge.

Every output port, the AXI readies included, is driven by a register, so
the models have no combinational arc from an input to an output. A write is
accepted one ``axi_clk`` cycle after both valids are seen (Warrigal-ENC
interface specification, section 2).

5. Resets
=========

Both resets are active low and are synchronized inside the block, so each
asserts and releases its domain at a clock edge. The next table gives their
minimum lengths.

=================== =========== ======================================
reset               domain      minimum length
=================== =========== ======================================
``rst_n``           ``clk``     4 ``clk`` cycles
``s_axi_aresetn``   ``axi_clk`` 4 ``axi_clk`` cycles (8 ``clk`` cycles)
=================== =========== ======================================

Each reset may be asserted alone. The AXI port keeps working through a core
reset, and the core keeps working through an AXI reset with the reset
values of ``CONTROL``. In test mode (``test_mode`` = 1) both synchronizers
are bypassed.

6. Port budgets
===============

Every port is timed against the budget below. The input delay is the time
that the top takes before the block's pin, and the output delay the time
that it needs after it. The block closes timing against these budgets, so
the top must stay within them.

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

The budgets count from the mean clock arrival at the block's registers
(section 4), not from the edge at the ``clk`` pin. Clock gates and SRAMs are
not counted in the mean. In the hand-off constraints each budget is given
against the clock pin of one register, the one whose arrival lies nearest
the mean at the slow, typical and fast corners, for example::

    set_input_delay 3.0000 -clock [get_clocks {clk}] -max -add_delay \
        -reference_pin [get_pins {<register>/CLK}] [get_ports {col0_valid}]

A reader that honours ``-reference_pin`` therefore times each port from
that register's propagated clock arrival at every corner. The register is
chosen afresh whenever the views are written, so its name differs between
the base and the ECO revision. ``axi_clk`` has its own reference register.

The driver (``sg13g2_buf_2``) names no library, so that a reader finds it
in the libraries of whatever corner it has loaded. The driver and load
stand in for the top while the block is closed. They are not part of the
models.

7. Keep-out
===========

The lower right corner of the block, x 2256.96 to 2664.00 um and y 0 to
317.52 um, is kept for the chip's radiation monitor (ring oscillators and a
temperature diode). The block has no rows, cells or shapes on Metal1 to
Metal4 there. The top places the monitor in rows of its own inside the
corner and wires it there on Metal1 to Metal4. TopMetal2 is the top's over
the corner as over the rest of the block (section 8).

The abstract gives the block's footprint on the technology's OVERLAP layer,
as one polygon that is the outline less the keep-out::

    OBS
      LAYER OVERLAP ;
        POLYGON 0 0 2256.96 0 2256.96 317.52 2664 317.52 2664 892.08 0 892.08 ;

``SIZE`` stays 2664 by 892.08, the bounding box, so a placer or router that
reads only the size sees the corner as occupied. The next table gives what
the abstract obstructs on each layer.

========== ============================ ==============================================
layer      outside the keep-out         over the keep-out
========== ============================ ==============================================
Metal1     closed                       open
Metal2     closed                       open
Metal3     closed                       open
Metal4     closed                       open
Metal5     closed                       open but for one signal wire of the block
                                        along its upper edge (y 317.00 um and above,
                                        x up to 2659.07 um, run 41)
TopMetal1  closed                       open between the block's supply straps
TopMetal2  open                         open
========== ============================ ==============================================

The keep-out meets the block's lower and right edges, so the top reaches it
on Metal1 to Metal4 from below and from the right. From any other side a wire
must come over the block in TopMetal2 and drop into the corner between the
supply straps. The right edge holds no pin, and the frame port on the lower
edge ends about 990 um short of the corner (section 3.1).

Ten ``VDD`` straps (x centres 2280.08 to 2640.08 um) and ten ``VSS`` straps
(2260.08 to 2620.08 um) of TopMetal1 cross the keep-out, each 6 um wide and
running from y 11.12 um to the top of the core. They are the block's supply
pins, and the monitor can take its supply from them. The rails of the
monitor's rows are joined to them by via stacks from Metal1 to TopMetal1,
as the block's own rails are, and the top's TopMetal2 grid feeds the straps
from above through TopVia2 (section 3.2). The lowest rail must lie above the
ends of the straps with room for a via. The monitor's current adds to the
drop on these straps, and the block's sign-off figure does not include it.

A top trial (``make top-trial``) reads the abstract as the chip top does.
In a fresh session of the layout tool it places the block 48 um and
52.92 um from the die edges and makes 78 rows from the keep-out into the die
margin on its right. Two rings of a NAND gate and four inverters, each with
an output buffer, stand in for the monitor. The rings and one pin of each
pin edge of the block (``clk``, ``frame_valid``, ``rdo_valid``) are routed to
ports on Metal2 to Metal4, and a TopMetal2 grid of 6 um straps at a 40 um
pitch feeds the block's straps and through them the monitor's rails. With
the abstract of each of the three revisions the placement check is clean
with all 12 cells in the keep-out and global routing ends without overflow
for every abstract tried. With the base and ``deep`` abstracts detailed
routing ends with no violation. With the ``compact`` and ``compact_m1``
abstracts it ends with 10 violations (section 11.1, run 41).

The trial met two properties of the layout tool that matter to the chip
top. Its legalizer takes the block's whole outline as occupied and moves
cells out of the corner, so the trial places the monitor on sites by script
and checks it with the placement check, which reads the footprint. Its grid
generator puts no via on a rail that lies wholly inside a block with Metal1
obstructions, footprint or not, so the trial runs its rows on past the
block's right edge into the die margin.

8. TopMetal2
============

TopMetal2 belongs to the chip top over the whole block. Lines of the top
wider than 5 um that run side by side for over 50 um must be kept 5 um
apart (the kit's rule TM2.bR), in power straps too.

9. Scan
=======

In functional mode ``test_mode`` and ``scan_en`` are held at 0. In shift
mode both are 1, ``clk`` has a period of 50 ns, and six chains run from
``scan_in[k]`` to ``scan_out[k]``. The models hold functional timing only,
so the top times shift mode flat, from the netlist, the parasitics and
``warrigal_enc_shift.sdc``.

10. What the views leave out
============================

The following is not in the views:

* shift-mode timing in the models, which the top takes flat from the
  netlist, the parasitics and ``warrigal_enc_shift.sdc`` (section 9),
* timing arcs of ``test_mode`` and ``scan_en``, which functional mode holds
  constant,
* timing arcs of the AXI bits that the register map never reads
  (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_wdata[31:9]``,
  ``s_axi_wdata[7:4]``, ``s_axi_wstrb[3:2]``) and of ``s_axi_bresp`` and
  ``s_axi_rresp``, which are tied to OKAY,
* OCV derates in the models, crosstalk and power data, which the top
  applies or takes from the block's sign-off,
* the radiation monitor and any wiring to it.

The hand-off constraints are those of the block's own sign-off, with the
reference registers of the layout that they were written from. They name
the block's inner pins, so they serve flat timing of that revision's
netlist and parasitics only, and a top that reads the block as a model
takes its budgets from section 6. The ports above that have no timing path
keep their budgets in the files, but a timer reports no path for them.

11. Compact revision
====================

The ``compact`` revision is the block on a 797.58 um high outline for a
chip variant with a taller pad ring (Warrigal-ENC specification, section
16). It has the function of ``production_b``, so ``CONTROL`` reads 0 after
the AXI reset and software enables the lanes as section 2 gives. Its views
are written into ``build/views/compact`` by ``make views-compact``, with the
names of section 2 and one more file, ``warrigal_enc_spares.txt``. Its mode
constraints are the production ones, ``constraints/func_eco.sdc`` and
``constraints/shift_eco.sdc``, and its layout is ``build/compact/flow``.

11.1 What differs
-----------------

The next table gives what differs from ``production_b``, from the sign-off
runs of each (runs 41 and 40).

============================= ============================ ============================
item                          ``production_b``             ``compact``
============================= ============================ ============================
die                           2664.00 x 892.08 um          2664.00 x 797.58 um
footprint (OVERLAP polygon)   0 0, 2256.96 0, 2256.96      0 0, 2256.96 0, 2256.96
                              317.52, 2664 317.52, 2664    317.52, 2664 317.52, 2664
                              892.08, 0 892.08             797.58, 0 797.58
keep-out                      x 2256.96 to 2664.00,        the same
                              y 0 to 317.52
top and bottom pins           section 3.1                  the same places and layers
left pins, y                  22.68 to 858.90              22.26 to 771.12, same order
supply straps, y              about 11 to 881 um           about 11 to 786 um
placement, tree, routing      production ECO of the base   laid out afresh
spare cells                   none                         1,116 in 93 groups
setup slack, slow             +0.61810 ns                  +0.66890 ns
hold slack, fast              +0.035496 ns                 +0.028358 ns
mean clock arrival, slow      1.76 ns                      1.65 ns
power, workload run           81.6 mW                      79.8 mW
============================= ============================ ============================

The left-edge pins keep their order and their grouping by band: ``rdo_*``,
``s_axi_*`` and scan chains 0 and 1 from y 22.26 to 249.90 um, ``rst_n``,
``test_mode``, ``scan_en`` and chains 2 and 3 from 412.86 to 573.72 um, and
chains 4 and 5 from 740.88 to 771.12 um. The top reads the block as for the
other revisions, with the abstract's footprint polygon of the table. Over
the keep-out the abstract is open on Metal1 to Metal4 as section 7 gives,
but 11 signal nets of the compact layout run on Metal5 in the keep-out down
to y 309.02 um. The top trial of ``make signoff`` reads the compact
abstract the same way (``build/top_trial_compact``) and its detailed route
ends with 10 Metal5 shorts where the via stacks of the monitor's top row
meet the ``VSS`` straps under those wires (run 41). A top must keep the
monitor's rails and their via stacks below about 309 um in the keep-out
of ``compact`` and ``compact_m1``.

11.2 Spare cells
----------------

The block carries spare gates so that a later functional change can be
made on Metal1 to Metal5 and their vias alone. ``warrigal_enc_spares.txt``
lists each spare cell with its group, instance name, cell, place and
orientation. Each group is a run of an ``sg13g2_tielo`` and eleven gates
(two inverters, two buffers, two NAND2, two NOR2, an A21OI, an A22OI and a
MUX2) in one row. Every gate input is on the group's tie net
``spare_N_low`` and every output is open. The instances are named
``spare_N_K_CELL`` and the tie cell ``spare_N_tie``. Every point of the
standard-cell rows lies within 150 um (Manhattan) of a group.

A change that uses a spare gate cuts the inputs that it needs from the tie
net, joins them and the output to the nets of the change, and routes them
with every other net held, as the lanes-off ECO of release 1.2 did
(Warrigal-ENC specification, section 15). The gates are on no scan chain and
in no clock tree, and they are not in the netlist's function, so the
equivalence proof of the revision leaves them out and the proof of a change
takes them in. There are no spare flops. A change that needs state must use
the block's own registers or a new revision.

12. Lane status revision
========================

The ``compact_m1`` revision is the ``compact`` layout with two read-only
registers added, ``STATUS.LANE_ACTIVE`` and ``REVISION`` (Warrigal-ENC
specification, section 17, and Warrigal-ENC interface specification,
section 3). The change connects spare gates of the compact layout on
Metal1 to Metal4 and Via1 to Via3 alone. Every cell keeps its master and
place, and every mask below Metal1 is that of ``compact``, so wafers held
before the metal layers can take either metal set. The rest of the function
is that of ``compact``, so ``CONTROL`` reads 0 after the AXI reset and
software enables the lanes as section 2 gives.

The next table gives what differs from ``compact``.

============================= ============================ ====================================
item                          ``compact``                  ``compact_m1``
============================= ============================ ====================================
``STATUS`` (0x08)             [0] ``ALIGNED``              [0] ``ALIGNED``, [4:1] ``LANE_ACTIVE``
address 0x0C                  not listed, reads zero       ``REVISION``, reads 0x00000001
layout                        laid out afresh              the ``compact`` layout with spare
                                                           gates connected
masks that differ             n/a                          Metal1 to Metal4, Via1 to Via3
============================= ============================ ====================================

Software reads ``REVISION`` before it relies on ``LANE_ACTIVE``. Address
0x0C and bits [4:1] of ``STATUS`` read zero in every other revision, so a
lane status of zero there would be taken for disabled lanes. The start-up
steps of the interface specification, section 4, begin with that read.

The views of ``compact_m1`` are built as those of ``compact``, into
``build/views/compact_m1`` by ``make views-compact_m1``, from the layout in
``build/compact_m1`` with the production constraints. The footprint, the
keep-out, the pins and the supply straps are those of ``compact``
(section 11.1), so the top reads the block as it reads the compact
revision. The timing models and hand-off constraints are written from the
``compact_m1`` layout.

13. Deep derivative
===================

The ``deep`` revision is the function of ``compact_m1`` with every lane's
event buffer doubled to 512 records, in the kit's 512-word SRAMs, laid out
afresh on a 945.00 um high outline (Warrigal-ENC specification, section
18). Its event header carries 10-bit counts, so the link block and the data
acquisition read ``REVISION`` (0x00000100 in ``deep``) to choose the header
form, as the Warrigal-ENC interface specification, section 6, gives.
``CONTROL`` reads 0 after the AXI reset and software enables the lanes as
section 2 gives. Its views are written into ``build/views/deep`` by ``make
views-deep``, with the names of section 2 and the spare-cell list
``warrigal_enc_spares.txt``. Its mode constraints are the production ones,
and its layout is ``build/deep/flow``.

The next table gives what differs from ``compact``, from the sign-off runs
of each (run 40).

============================= ============================ ============================
item                          ``compact``                  ``deep``
============================= ============================ ============================
die                           2664.00 x 797.58 um          2664.00 x 945.00 um
footprint (OVERLAP polygon)   0 0, 2256.96 0, 2256.96      0 0, 2256.96 0, 2256.96
                              317.52, 2664 317.52, 2664    317.52, 2664 317.52, 2664
                              797.58, 0 797.58             945, 0 945
keep-out                      x 2256.96 to 2664.00,        the same
                              y 0 to 317.52
top and bottom pins           section 3.1                  the same places and layers
left pins, y                  22.26 to 771.12              22.26 to 918.12, same order
SRAMs                         256x32 and 256x64            512x32 and 512x64
header counts                 9 bits, [49:14]              10 bits, [53:14]
``REVISION`` (0x0C)           reads zero                   0x00000100
spare cells                   1,116 in 93 groups           1,236 in 103 groups
setup slack, slow             +0.66890 ns                  +0.42927 ns
hold slack, fast              +0.028358 ns                 +0.005516 ns
mean clock arrival, slow      1.65 ns                      1.68 ns
============================= ============================ ============================

The left-edge pins keep their order and their grouping by band: ``rdo_*``,
``s_axi_*`` and scan chains 0 and 1 from y 22.26 to 249.90 um, ``rst_n``,
``test_mode``, ``scan_en`` and chains 2 and 3 from 485.52 to 645.54 um, and
chains 4 and 5 from 885.78 to 918.12 um. The abstract is open over the
keep-out as section 7 gives, and the top trial of ``make signoff`` reads
the ``deep`` abstract the same way (``build/top_trial_deep``).

14. Low-power revision
======================

The ``low_power`` revision has the production function, with register clock
gates added to the RTL and the block laid out afresh on the released
outline with the released pins (Warrigal-ENC specification, section 19).
Software and the link see no difference: every port, register and reset
value is that of the production revision (interface specification,
section 1). Its views are written into ``build/views/low_power`` by
``make views-low_power``, with the names of section 2. Its mode constraints
are the production ones, and its layout is ``build/low_power/flow``.

The next table gives what differs from the production revision, from the
sign-off runs of each (runs 41 and 40).

============================= ============================== ==================================
item                          production                     ``low_power``
============================= ============================== ==================================
die, pins, keep-out           2664.00 x 892.08 um, section 3 the same places, layers and order
function, registers           released RTL                   the same; 103 more clock gates
setup slack, slow             +0.611 ns                      +1.0685 ns
hold slack, fast              +0.0355 ns                     +0.0073 ns
worst net transition, slow    0.723 ns                       0.701 ns
mean clock arrival, slow      1.760 ns                       1.594 ns
clock skew, slow and fast     0.462 ns, 0.242 ns             0.459 ns, 0.221 ns
cells (fillers left out)      47,134                         44,553
static IR drop, VDD and VSS   0.403%, 0.149%                 0.203%, 0.198%
============================= ============================== ==================================

The next table gives the power that the chip's budget counts, at the
typical corner (1.2 V, 25 C) with the activity of the workload run on the
final netlist, without glitches (runs 40 and 41). The workload run is read
until the bench's ``power_end_ns``, where the mixed traffic has drained.
The full-rate window is the 700 cycles over which the record rate is
measured, and the idle window the 40 cycles after the link phase with no
transfer, in which the bench still drives random data on the column buses.
The budget is 72.0 mW on the workload run.

======================== ============ ==============
power, typical corner    production   ``low_power``
======================== ============ ==============
workload run             81.85 mW     60.45 mW
full-rate window         105.29 mW    84.04 mW
idle window              70.12 mW     45.04 mW
======================== ============ ==============

In scan shift every new gate is open through ``scan_en``, and in capture
cycles each gate follows its functional enable, so a test program sees the
gated registers hold their value where the load condition is false. The
lane gates and the divider stay open through ``test_mode`` as in the other
revisions.
