.. ============================================================================
.. design_review.rst  Findings of the plan reviews and their cover
.. ============================================================================

=========================
Warrigal-ENC plan review
=========================

1. Findings
===========

The plan was reviewed against the requirements by readers who had no part
in it. Each finding below gives the failing case they worked through, its
severity, the fix taken into the specification and the test or run that
covers it. Bench runs are named by their plusargs.

===== ======== ============================================ ============================================ ===============================
id    severity failing case                                 fix                                          covered by
===== ======== ============================================ ============================================ ===============================
DR-1  high     Empty ports send zero-map end-of-event       Entries count records with hits (9 bits).    ``test=empty``
               records. A count taken from the pointers     The header carries the counts, and an event
               includes them, so the receiver reads lane 1  with all counts zero gets type 3.
               bits as lane 0 bits, and an all-empty event
               never gets type 3.
DR-2  high     The AXI phase set by the core reset's        The phase enters as ``axi_clk_en`` from the  ``test=resets``
               release can end opposite to the bridge's,    chip clock unit. No reset stops or shifts
               so a write is taken twice and the 6.0 ns     ``axi_clk``.
               budgets get 1.5 ns.
DR-3  high     300 records of one trigger in an empty lane  A full buffer holding only the open event    ``test=truncate``
               stall the ports at 256, the event never      discards to the end-of-event, counts the
               ends and every lane fills behind it. An      loss and sets the truncation flag. Counts
               event of exactly 256 overflows 8 bits.       and pointers are 9 bits.
DR-4  high     A lane enabled mid-event merges its ports    The enable is sampled per event at the       ``test=enables``
               one event apart, and the header waits for    merge, a disabled lane still closes entries
               an event never written.                      flagged disabled, and the header mask comes
                                                            from the entries.
DR-5  high     A request lost in reset leaves the next      Requests are compared with the head tag      ``test=requests``
               request ahead of the head, so readout waits  modulo 64, older ones are dropped and
               or sends the wrong event.                    counted, newer ones discard the older
                                                            events.
DR-6  high     Back-to-back events of one 26-bit record     The merger takes pieces of several lanes     ``test=workload``
               per lane need 5 cycles for 3 frames when     into one frame, with prefix sums of the      (``link_rate_pct``)
               one lane is taken per cycle.                 piece lengths.
DR-7  medium   A frame waits for later records to fill it,  Latency is taken from the read of the        ``test=workload``
               and a packer that waits for full words adds  record that completes a frame or ends its    (``read_to_frame_cycles``)
               cycles.                                      lane's part. Packer and FIFO pass data on
                                                            at once.
DR-8  high     The single-drive clock gate gives 0.8 to     Clock-path transition is limited to 0.6 ns   clock slew script on the base
               1.2 ns of slew, legal in the base and        in the SDC, and each gate drives a buffer.   and production layouts
               illegal at the ECO, whose tree is frozen.
R2-1  high     Whole lane sections sent in order let only   Fields are sent in rounds, one field of      ``test=workload``
               one lane read at a time. Events of 100       each lane per round, so all lanes read at    (large-event segment)
               records per lane then run at about a third   once.
               of the record rate.
R2-2  high     After a core reset, ports that discard to    After the first end-of-event the eight       ``test=restart``
               their first end-of-event can stand one       ports' tags are compared, and ports behind
               event apart, so events of two triggers are   the newest discard whole events until all
               merged for ever.                             agree.
R2-3  high     A reset of one domain asserted               Both resets assert and release through their ``test=resets``; timing of the
               asynchronously changes registers that the    synchronizers, so every register clears at   reset nets as register paths
               other domain, a clock gate or a neighbour    a clock edge and every path from the
               samples in the same cycle.                   internal reset is timed.
R2-4  medium   After a long core reset the next request is  Distances 1 to 47 count as ahead and 48 to   ``test=requests``
               more than 16 triggers ahead and is taken as  63 as older. At most 32 requests may pass
               older, so readout locks until the tag wraps. during a core reset.
===== ======== ============================================ ============================================ ===============================

2. Known limits
===============

The next table lists weaknesses found by reasoning that the design accepts.

============================================== ===============================================================
limit                                          effect
============================================== ===============================================================
One field per lane in each merger cycle        When only one or two lanes remain in the rounds and their fields
                                               are short, a frame can take two or three cycles. The link rate
                                               of one frame per cycle holds while all four lanes take part.
                                               A lane's record rate does not depend on its field lengths,
                                               because a cut field moves to the carry register and empties its
                                               lane. One lane alone with 94-bit fields keeps one record every
                                               two cycles (``test=workload``, its lone-lane phase).
Event boundary in the record rate              Events of 100 one-hit records per lane reach 99% of the record
                                               rate (``test=workload``), because each event close costs the
                                               write side one cycle.
Lane registers on both sides of a macro row    Placement keeps lanes 0 and 2's read registers at their SRAM
                                               pins, but puts about half of lanes 1 and 3's, and their first
                                               encoder stage, below row B with the packers, so 880 nets cross
                                               row A and 717 cross row B against about 660 planned. Fences at
                                               the pins made every routed figure worse (run 05). The base
                                               layout closes with a skew of 0.435 ns over every sink (run 41).
                                               The fast revision holds every
                                               read register on a site at its pins, but lanes 1 and 3 keep
                                               their first encoder stage below row B, and 913 and 753 nets
                                               cross rows A and B (run 14).
Mutants that change no port                    Three survivors only hold a lane's clock gate open longer
                                               (``lane_busy`` and the gate enable), and no port shows them.
                                               The sign-off bench may not look inside the design, so the own
                                               check ``make check-gating`` counts gated clock edges while a
                                               lane is disabled and empty and catches all three. One survivor
                                               writes a lane's open-event truncation flag into its table
                                               place in every cycle. That place is free, released, or holds
                                               the oldest entry of a full table, which is never a truncated
                                               one because nothing closes behind a truncated entry. This was
                                               reasoned and checked over every bench run, but a proof did not
                                               finish. The mutant bars are met.
============================================== ===============================================================

3. Layout review
================

The base revision of run 04 was read again as a chip integrator reads a
hand-off: constraints, floorplan, flow, run records, layout picture and
integration notes. The next table gives each finding with its failing
case, its severity, the fix and the test or run that covers it.

===== ======== ============================================ ============================================ ===============================
id    severity failing case                                 fix                                          covered by
===== ======== ============================================ ============================================ ===============================
L-1   low      The locked limits now hold the outline fixed The locked file is copied as it is, and      lock and goals checks,
               at RTL freeze as a goal (die area at most    ``die_area_um2`` is met at 2,376,500 um2.    run 08
               2,376,600 um2), and the lock check fails on
               an older copy.
L-2   high     ``awready`` and ``wready`` were              Every AXI output comes from a register. A    ``test=axi``, ``test=resets``;
               ``awvalid & wvalid & ~bvalid``. A bridge     write is taken one ``axi_clk`` cycle after   ``make check-views`` reads the
               that is legal on its own can close a loop    both valids are seen, and ``arready`` is     slow model for arcs from an
               through the block, and the arc spends part   the inverse of ``rvalid`` from the first     input to an output (none)
               of the 15 ns that the 6.0 ns budgets leave.  edge after reset.
L-3   medium   Read registers away from their SRAMs: about  Fences at the SRAM data pins, found by       run 05
               900 nets cross each macro row, the detours   query, were built. They held every read
               cause the repairs after routing and raise    register at its pins but made crossings,
               skew, and they threaten the 0.8 ns limit of  skew, repairs and nets over 0.8 ns worse,
               the production revision.                     so the layout without them is kept.
L-4   medium   The hand-off SDC sourced the sign-off        Each mode's SDC is written by the timer      ``make check-views``, which
               tool's helper and read a flow variable, so   from the final database with every value     fails on a budget changed in
               no other SDC reader could load it.           as a number, and budgets count from one      ``tests/cases/``
                                                            register's clock pin.
L-5   low      Three mutants that hold a lane clock gate    A probe testbench counts gated edges while   ``make check-gating``, which
               open survive, since nothing checks when the  a lane is disabled and empty, in a step      fails on a copy of the RTL
               gate is open.                                that disables a lane, drains it and holds    with one gate held open
                                                            it idle. The sign-off bench may not look
                                                            inside the design, so this is an own check.
L-6   low      The floorplan, clock-tree, hold-cell and     These checks run in the layout tool, and     ``make own-checks``,
               keep-out checks ran in the open tool, which  only the pictures stay with the open tool.   ``make check-clock-tree``
               the tools rules keep for steps the layout
               tool fails at.
===== ======== ============================================ ============================================ ===============================

4. Production ECO
=================

The next table lists the risks of the production ECO that were found by
reasoning, with their cover.

===== ======== ============================================ ============================================ ===============================
id    severity failing case                                 fix or reason for none                       covered by
===== ======== ============================================ ============================================ ===============================
E-1   high     A net across a macro row is buffered on the  From the second round, a net still over the  runs 07 and 09
               straight line over the macros, while the     limit gets a buffer at the mouth of the
               router takes it through a channel, so it is  nearest channel of the planned width. The
               still over 0.8 ns after routing.             stage fails if a net is left over.
E-2   high     Resizing a cell shifts an unlocked flop by   Flops, macros and clock cells stay locked    ``make check-eco-changes``,
               one site, and the frozen design moves.       through every round.                         run 09
E-3   medium   The configuration cannot state 60 ps or      Timing and the electrical check take both    ``make check-eco-limits``,
               0.8 ns, because the locked limits set 40 ps  from the production constraints, and an own  which fails on constraints
               and 1.2 ns, so a loosened production         check reads both back from the timer and     with the base's margins
               constraint file would pass sign-off.         every signal net in each mode and corner.
E-4   medium   Buffer chains on channel detours cost setup  Setup repair runs where a scene goes         runs 07 and 09, sign-off
               (run 07 lost 0.3 ns in its first round).     negative, and the slack is read after
                                                            every round.
E-5   low      A channel buffer ahead of a frozen flop's    The flop's mark is lifted for the insertion  ``make check-eco-changes``,
               pin needs the flop's do-not-touch mark       alone. The flop itself is unchanged.         frozen logic check
               lifted.
E-6   low      The router can move clock wires, and the     The clock-tree check runs on the ECO layout  ``make check-clock-tree-eco``
               frozen clock-tree check compares cells,      with the production constraints.
               places and sinks, not wires.
===== ======== ============================================ ============================================ ===============================

5. Hand-off review of release 1.0
=================================

Release 1.0 was read as a chip team reads a hand-off: README, integration
notes, view scripts and run records, with one ``make signoff`` from a clean
checkout to compare with the README. The layouts of both revisions stay as
released. The next table gives each finding with its failing case,
severity, fix and cover.

===== ======== ============================================ ============================================ ===============================
id    severity failing case                                 fix                                          covered by
===== ======== ============================================ ============================================ ===============================
H-1   high     The abstract closed every layer from Metal1  The abstract gives the footprint, the        ``make check-abstract-base``,
               to TopMetal1 over the whole outline, so the  outline less the keep-out, as one polygon    ``-eco`` and ``-bad``;
               chip top's placer saw the radiation monitor  on the OVERLAP layer, closes the layers      ``make top-trial``, run 11
               overlap the block and its router found       that the block uses over the footprint, and
               Metal1 to Metal4 blocked in the keep-out.    gives over the keep-out only the block's
                                                            own Metal5 and TopMetal1 shapes.
H-2   medium   No run proved the base's final netlist       ``make equivalence-final`` proves it with    ``make signoff``, run 12
               against the RTL. The sign-off RTL check      the same job as the production netlist.
               leaves 9 of 22,308 compare points (the hit
               encoders' ``stage_hits``) to random
               simulation.
H-3   low      The hand-off SDC was read at the slow corner Each SDC is read at the fast corner too,     ``make check-views``,
               only, so the hold budgets and the hold       with the fast libraries and parasitics, and  ``make check-handoff-sdc-bad``
               uncertainty were never read back where hold  the hold budgets and the hold uncertainty
               is decided.                                  are compared with the specification.
H-4   low      The hand-off SDC named the slow library in   The port drivers name no library, so a       ``make check-views`` at the
               each ``set_driving_cell``, so a reader that  reader at any corner finds the cell in the   fast corner
               loads only the fast libraries stops on it.   library that it has loaded.
H-5   low      The layout tool's legalizer takes a block's  Not a fault of the views. Integration        run 11
               whole outline as occupied, and its grid      notes, section 7, say so, and the top trial
               generator puts no via on a rail inside the   places the monitor by script and runs its
               outline, so a top built with it moves the    rows past the block's right edge.
               monitor out of the keep-out.
===== ======== ============================================ ============================================ ===============================

6. 150 MHz grade
================

The budgets of the 150 MHz grade (specification, section 14) were reviewed
by one reader who had no part in them. The next table gives the findings of
that review (SG-1 to SG-5) and the risks that were found by reasoning while
the grade was laid out (F-1 to F-5), each with its cover.

===== ======== ============================================ ============================================ ===============================
id    severity failing case                                 fix or reason for none                       covered by
===== ======== ============================================ ============================================ ===============================
SG-1  high     Port budgets scaled by the share of the      The grade keeps the outside delays of the    sign-off ``sdc`` check of the
               period cut the neighbours' delays, so the    released revisions in ns (3.0, 3.75, 3.4     fast configuration; hand-off
               frame port would need 7.04 ns of 6.666 ns    and 6.0 ns), which leaves the block 3.44,    SDC check of the fast views
               at the chip while the block signs off.       2.69, 3.04 and 7.11 ns inside.
SG-2  medium   An early SRAM clock was taken to worsen the  The specification states that the lead       run 13 (hold cells and SRAM
               SRAM input hold, and two delay cells on      helps the read path and the input hold and   inputs), the SRAM clock lead
               each SRAM input were taken as the cause of   costs input setup. The hold report of the    check of the flow, sign-off
               the 960 hold cells of 1.0.                   released layout shows 797 of them on the     hold
                                                            column buses and only 54 at SRAM inputs.
SG-3  medium   Misses were to stand in the bench's list     Misses stand in ``signoff/pending``. The     lock check
               instead of ``signoff/pending``.              locked list of the bench holds one row
                                                            ``*``.
SG-4  medium   The merger loop needs about 0.35 ns more,    Synthesis at high effort and sizing. The     run 13, run 14, sign-off
               and placing the merger at its frame port     loop's worst path went from -0.306 ns on
               gains nothing, since it is there already.    the released layout to +0.23 ns.
SG-5  medium   The cell ceiling of 66,000 with the          Not taken. The ceiling is twice the          sign-off ``size`` check
               command's ratio lets a netlist of 99,000     estimate in every limits file of the
               cells pass.                                  project, and the grade synthesizes the same
                                                            RTL (37,569 cells).
F-1   high     A tree built to a skew bound clocks the      The bound is 0.3 ns over every sink, which   run 14 (trials G and H), run
               SRAMs with their registers, and the read     leaves 0.2 to 0.3 ns of lead. The flow       40, the flow's lead check,
               path loses the lead that it needs.           checks after the tree that every SRAM leads  sign-off setup
                                                            its read registers by 0.2 to 1.5 ns.
F-2   high     Repair strings 1x and 2x buffers into the    The tree is built after placement, its lower run 14 (trials B, F, J),
               reset tree, and the release reaches the      levels by band, its long branches with 8x    sign-off recovery and removal
               last pins after 4.4 to 5.2 ns.               repeaters, and it is kept from repair.
F-3   high     A change to a shared script moves the        Every new step is switched by a setting      ``make signoff``: the base and
               released layouts.                            that is off for the released revisions.      production DEF checksums
F-4   medium   Nets from the top band round a macro that    Routed repair puts a buffer in the channel   run 14 (trials D and E), the
               stands flush with the core's side cannot be  of the row, as the production ECO does.      routing stage, which fails on
               buffered where repair puts them.                                                          any limit left
F-5   low      The gate rule is checked on the RTL only,    The fast netlist is proved equal to the RTL  ``make fast-signoff``
               not on the fast revision's netlist.          by the equivalence checker, so its gates     (equivalence-final)
                                                            open and close as the RTL's do.
===== ======== ============================================ ============================================ ===============================


7. Lanes disabled at reset
==========================

The plan of the B revisions (specification, section 15) was reviewed by two
readers who had no part in it. The next table gives the findings of that
review (LR-1 to LR-8) and the weaknesses that the work itself found (B-1 to
B-6), each with its cover.

===== ======== ============================================ ============================================ ===============================
id    severity failing case                                 fix or reason for none                       covered by
===== ======== ============================================ ============================================ ===============================
LR-1  high     The only flop with a set pin is a scan cell, A script reads the bits, their write side    run 17; ``[frozen]`` placement,
               so each bit stores its complement. The       and their readers from the final netlist     clock tree, ports, pins, pin
               production ECO's flow (cone copy, sweep,     and reconnects pins, with no repair, no      order, outline and TopMetal1 in
               fill removal, repair) fails frozen layers,   sweep and no cell moved. The write side      each B sign-off; layer
               and a copy of the D side alone leaves every  folds the inversion into an AOI22 and no     comparison; proof against the
               reader inverted.                             inverted write data exists, so the fallback  patched RTL
                                                            adds one inverter a bit in place of fill and
                                                            moves the readers.
LR-2  high     Making ``production_b`` the production       ``production`` stays as defined, and         production sign-off and DEF
               revision breaks the production ECO's proof   ``production_b`` is a variant. Its change    checksum in ``make signoff``;
               and cell kinds, and nothing checks the       count is read against the base: 276 of 1,907 ``make production_b-changes``
               cumulative budget.                           cells, the 4 inverters named.
LR-3  medium   The locked bench expects ``CONTROL`` = 0xF,  The bench patch writes ``LANE_EN`` = 0xF in  run 19 (diffstat), B sign-off
               and a loosened check in the unlocked         the common reset sequence, changes the       bench
               patched bench would pass.                    model's reset value and adds six tests. No
                                                            check is removed. B-1 and B-2 list what
                                                            changed in released tests.
LR-4  medium   The edits land on the D side, the fan-out    The fan-out, the D side, the gate enables    runs 17 and 18 (before and
               and the gate enables, and the router moves   and the reset pins are timed in both modes   after), B sign-off timing;
               neighbours and clock trunks, which the       at both corners before and after. Every      ``make production_b-compare``,
               frozen tree check does not see.              other net is held, and clock nets are        ``make fast_b-compare``
                                                            compared wire by wire (1,203 nets).
LR-5  low      A test that expects ``CONTROL`` = 0 after    0 after the AXI reset alone or with the core ``reset_values``
               each reset fails on a correct design after   reset, the written value after the core
               the core reset alone.                        reset alone.
LR-6  medium   A write in a quiet gap leaves the next       The specification states it and gives the    ``enable_write``
               event empty, and every start-up loses an     start-up sequence, with ``LANE_EN`` written
               event unless software knows.                 while the core reset is held.
LR-7  medium   Events after the AXI reset do not all carry  Section 15.4 of the specification gives the  ``reset_traffic``
               an empty mask: the flag is fixed per entry   outcome lane by lane.
               and each lane switches at its own close.
LR-8  medium   With the write registers behind the lane     The netlist shows the gate driving only      run 17, ``reset_gating``,
               gate and the enable from the bit, the AXI    read-side registers, with the write side on  ``make lanes-off-gating``
               reset could stop the gate in an enabled      the ungated clock, so no correction is
               event.                                       needed.
B-1   low      The released ``resets`` test pauses the      Kept, because the model cannot judge events  ``reset_traffic``
               column ports for 20 cycles around its        that close near a change of ``LANE_EN``. The
               mid-traffic AXI reset in the patched bench,  AXI reset in traffic is judged exactly in
               which weakens that step's stimulus.          the full-table form.
B-2   low      Three reads of ``CONTROL`` in the released   They follow the common reset sequence. The   ``reset_values``,
               ``axi`` test expect 0xF in the patched       reset value 0 is checked after every reset.  ``first_access``
               bench, not the reset value.
B-3   medium   A reader moved onto a bit's one-times output The plan gives such a reader an inverter of  run 17, B electrical and
               across 450 to 580 um would drive a long      its own beside it, fed from the net that     ``make production_b-limits``
               wire weakly.                                 reaches it (2 in ``fast_b``).
B-4   medium   The global router counted held wires as      Global routing of the touched nets without   run 18 (tries d to f)
               demand and sent a 0.5 mm net round a 2 mm    rip-up; the detailed router sees the real
               detour that broke 0.8 ns.                    shapes.
B-5   low      The scratch session reports 1,673 to 1,675   Only markers on touched nets or new cells    sign-off DRC and LVS of each
               markers between held shapes that its own     count there (0). The layout's rules are      B GDS
               copy of them creates.                        judged by the sign-off decks.
B-6   low      Four mutants survive the B bench, as in the  Three only hold a gate open and fail the     ``make lanes-off-gating``; B
               released revisions.                          gate rule in ``reset_gating``; one is        sign-off mutants
                                                            thought equivalent and was not decided.
===== ======== ============================================ ============================================ ===============================

8. Compact outline
==================

The plan of the compact revision (specification, section 16) and its locked
limits were reviewed for budgets and limits by one reader who had no part in
them. The next table gives the five findings (CO-1 to CO-5) and the
weaknesses that the work itself found (C-1 to C-6), each with its cover.

===== ======== ============================================ ============================================ ===============================
id    severity failing case                                 fix or reason for none                       covered by
===== ======== ============================================ ============================================ ===============================
CO-1  high     With two full-width macro rows the bands     The area of each unit in each band of the    run 21 (scope); runs 22 and 23
               above row B lose 90 um, about 0.55 mm2 of    production layout is measured first: 0.41    (bands at placement and at the
               rows remain, and the lane logic that must    mm2 above row B with the first encoder       end); ``make compact-bands``
               stay there needs about 0.44 mm2, 81%.        stage. Row B's three macros clear of the
                                                            keep-out come down 18 rows, and the top band
                                                            holds the column merges alone.
CO-2  medium   All of encoder stage 2 below row B widens    The cut lies after the first encoder stage   runs 22 and 23 (crossings by
               each lane's crossing from about 103 to       and the channels of row B are free of        channel at placement and on the
               about 135 signals, about 285 in a channel    cells. C-1 gives the counts against the 230  routed wires)
               of two lanes, with cells taking Metal2.      of the plan.
CO-3  medium   58.4% at the floorplan and a 39.5% keep-out  Both are the compact revision's own          ``make compact-check-floorplan``
               share are changed without saying so, and     figures, held by its floorplan check. The    (utilization 58.42%, keep-out
               spare cells meet the rule that every cell    released revisions keep the 52% outline.     396.96 x 306.18 um); section
               serves the function.                         The specification lists the spare cells and  16.4 of the specification
                                                            their use.
CO-4  medium   Spare groups 250 um apart leave points about Groups at most 160 um apart at the rows'     ``make compact-check-floorplan``
               200 um from any group, against 150 um.       centre lines, in as many rows as each band   (farthest point, count, area
                                                            needs, and two groups at the ends of each    share); bad inputs in
                                                            channel.                                     ``make compact-check-floorplan-bad``
CO-5  low      Equal margins of 11.34 um give a core that   Margins of 10.08 um at the sides and 11.34   floorplan report: core
               is not a whole number of sites and 79.7 um   um at the top and bottom, 5,508 sites and    2643.84 x 774.90 um, channels
               channels.                                    80.16 um channels.                           80.16 um
C-1   medium   The widest channel (row B, left) carries     Not changed. The channels routed with no     run 23; sign-off routing and
               283 routed signals, against about 230 in     marker, and the released layout carried up   DRC
               the plan; at placement the estimate was 358  to 346. The write data of two lanes must
               in row A's left channel (run 22). Row A's    cross row A on each side of the centre.
               channels carry the write data of two lanes
               each.
C-2   medium   The flow reads the constraints again after   The compact flow takes the shift clock off   run 22 (trials F and G); hold
               the tree with the shift clock loaded, and an before that reading. The released            cells at the tree: 2,545 before,
               AXI register, clocked by ``clk`` in shift    revisions keep their flow, so that their     139 after; run 26
               mode only, became the reference of every     layouts do not change. Run 26 reads their    (``make tree-reference``)
               functional port (1.29 ns of false hold       references after the tree: each is a
               misses, 2,545 hold buffers). Why it won in   register of its own mode within 2 ps of the
               trial F is not settled (run 26).             mean at both corners.
C-3   low      The band report and the placement regions    The regions steer placement only and are     runs 21 to 23; sign-off timing
               give each flat cell the unit of the          taken off after global placement. Timing
               registers that it feeds, so a few cells      and routing are judged on the layout.
               count in another unit than their own.
C-4   low      The farthest row point lies 148.4 um from a  Not changed. The floorplan check fails when  ``make compact-check-floorplan``
               spare group, 1.6 um inside 150 um, and the   a change of the bands takes it over 150 um.
               bottom band ends 74.1% dense, against 54%
               in the released layouts (no limit there).
C-5   low      The band check holds the bands above row B   The plan asks for about 70%. The bands end   ``make compact-bands``,
               to 71%, not 70%.                             at 69.0% and 70.5% (run 23).                 ``make compact-bands-bad``
C-6   medium   The layout on the RTL of run 39 routes 11    Not changed. The requirements allow Metal5   run 41 (top trials of
               signal nets on Metal5 in the keep-out, down  in the keep-out. A Metal5 blockage over the  ``compact`` and
               to y 309.02 um, and the chip top trial's     keep-out, or monitor rows below the wires,   ``compact_m1``), listed in
               monitor rows cannot reach the ``VSS`` straps would close it; neither was tried.           ``signoff/pending``
               there (10 router violations).
===== ======== ============================================ ============================================ ===============================


9. Lane status and revision register
====================================

The plan of the ``compact_m1`` revision (specification, section 17), a
metal-only change on the spare cells of the compact layout, was reviewed by
one reader who had no part in it, for ordinary operation, limits and mode
changes, and budgets. The next table gives the five findings (MO-1 to MO-5)
and the weaknesses that the work itself found (L-1 to L-8), each with its
cover.

===== ======== ============================================ ============================================ ===============================
id    severity failing case                                 fix or reason for none                       covered by
===== ======== ============================================ ============================================ ===============================
MO-1  high     The kit has no flop with an enable, so each  Every new term is qualified by ``read``.     ``held_read`` test, which fails
               ``s_axi_rdata`` bit loads ``read ?           Synthesis folded the hold of bits 2 to 4     on an RTL copy with the terms
               read_value : Q``. A term ORed in behind that into the read multiplexer (L-2), so the      behind the hold; runs 28 and
               select changes a held response: a            terms join at the ``D`` pins: 12 logic       29; proof against the twice-
               ``CONTROL`` read held with ``rready`` low    gates, 16 repeaters.                         patched RTL
               turns bit 0 to 1 when the next read puts
               0x0C on ``araddr``, and 0x08 ORs the lane
               enables into a held counter read.
MO-2  medium   A script that refuses every edit of a non-   The gate list names the five ``D`` pins that ``make compact_m1-edit-bad``
               spare cell cannot make any join, because the move. The script refuses any other change of (13 bad lists, each refused);
               D-side pins of ``s_axi_rdata`` must move to  a non-spare pin, any new instance and a      run 29
               the outputs of spare gates.                  spare that is already used.
MO-3  medium   Routing every touched net again, as in       Nets that only gain a load keep their wiring sign-off ``frozen`` (run 30);
               release 1.2, changes Via4 and Metal5 where a and the router joins the new pin to it, on   ``make compact_m1-compare``;
               net that only gains a load (the four         Metal1 to Metal4. The frozen layers are      ``make compact_m1-splice-bad``
               ``event_enabled`` outputs, ``read``, the     Via4, Metal5, TopVia1 and TopMetal1. None of
               address decode) has Metal5 wiring. A frozen  the nine joined nets had Metal5 wiring (run
               table holding only TopVia1 and TopMetal1     28).
               would not see it.
MO-4  medium   ``event_enabled`` loads at the merged close, The specification (sections 4.3, 15.3, 15.4  ``full_table`` test; the
               and the interface took the close as the      and 17.3) and the interface (section 5)      corrected specification
               ports see it. With a full end-pointer table  state the merged close and the wait for
               the ports accept the open event's end-of-    every revision. ``LANE_ACTIVE`` is exact at
               event records while the merge waits, so a    that close. The released model takes the
               ``LANE_EN`` write in that wait reaches an    ports' close (L-1), and the model of
               earlier event than the interface gave it to. ``compact_m1`` takes the merged close.
MO-5  low      Every input of a spare group sits on a       An unused input of an AND term joins the     ``and_term_tied`` bad list of
               ``tielo``, so an unused input of an AND term other input of its term, as ``B2`` of the    ``make compact_m1-edit-bad``
               left tied holds the gate constant. A NAND2   A22OI of bit 4 does, and the script refuses
               used as an inverter gives 1, and an A21OI    one left on a tie net.
               used as a NOR with A2 tied gives the inverse
               of B1.
L-1   medium   The released model closes an event as the    Listed against the released bench, which is  ``full_table`` test
               ports see it and holds no 16-entry table, so locked and stays as it is. The
               no released test tells the two closes apart: ``compact_m1`` model takes the merged close.
               a model copy that samples at the ports'      The model copy fails ``full_table``.
               close passes all 12 released runs.
L-2   low      Synthesis folded the hold term of bits 2 to  The terms join at the ``D`` pins, qualified  run 28; the proofs of run 29
               4 into the read multiplexer, so no one       by ``read``. Bits 1 and 2 use a MUX2, which
               select input serves the plan's join ahead of is exact because the released ``STATUS``
               the hold.                                    bits 1 to 4 read 0.
L-3   medium   The held shapes leave router markers of      Bridges on Metal4 by a jumper-only antenna   run 29; sign-off ``antenna``,
               their own, so the route never closes and the repair after the route (4 nets), then one    ``routing``, ``drc`` (run 30)
               router's own cure of antennas does not run:  more route, and lane 1's third repeater
               3 nets broke the Metal3 ratio (293 against   moved to group 82.
               200) at a repeater or AOI input, and one
               short stayed beside the pins of group 84.
L-4   low      The router splits a joined net's start wire  The splice checks that the new wiring covers ``make compact_m1-splice-bad``;
               where the branch joins it and covers pin     each such element and refuses any start wire ``make compact_m1-compare``
               patches with new wires, so 5 start elements  that moved. The masks from Via4 up are
               are not kept as written.                     unchanged.
L-5   low      After the change the 91 groups whose NAND,   Reported, not held, as the plan asks. A      ``make compact_m1-check-
               NOR and AOI gates are all free reach every   later change there takes logic from groups 1 floorplan``
               row point within 284.2 um, not 150 um. The   or 16, about 150 um farther.
               worst point is beside the AXI registers,
               where groups 0 and 15 are now used.
L-6   low      The widest row B channel carries 285         Within the 287 of the plan; routed with no   run 29 (band scope)
               signals, 2 more than ``compact`` (C-1).      marker.
L-7   low      The edit script's comparison of every other  Seen to fail once on a copy of the script    run 29, section 5
               non-spare pin with the start cannot be       that also moved a ``D`` pin. No bad list
               reached from a gate list, because the script covers it.
               connects only the pins that a list names.
L-8   low      The model infers the merged close from the   Listed. A fault that moved the slot's        the bench's data checks
               column ports, at the edge at which the       emptying would move the model too, and the
               slot's ``ready`` rises, because the bench    data checks would have to catch it.
               may not look inside the design. Reads on
               both sides of a ``LANE_ACTIVE`` change are
               required only in ``lane_active``.
===== ======== ============================================ ============================================ ===============================

The review recomputed these budgets and found them to close. A 1x buffer
drives about 600 um and a 2x about 1 mm of Metal3 within 0.8 ns, so 10 to
14 repeaters serve the four long nets. The worst new path from ``clk`` to
``axi_clk`` takes about 4.4 ns of the 7.5 ns period. With the driver's
diffusion on the net, jumpers on Metal1 to Metal4 meet the antenna limit.
The widest channel of row B goes from 283 to at most 287 of about 334
tracks, and the keys of the frozen table pass the change as planned.

10. Deep derivative
===================

The plan of the ``deep`` revision (specification, section 18) and its
locked limits were read against the requirements, the specification, the
RTL, the run records and the kit's SRAM data by one reader who had no part
in them, for the budgets only. The next table gives the five findings
(DP-1 to DP-5) and what the work itself found (D-1 to D-5), each with its
cover.

===== ======== ============================================ ============================================ ===============================
id    severity failing case                                 fix or reason for none                       covered by
===== ======== ============================================ ============================================ ===============================
DP-1  medium   Capturing the read data one cycle later      A fifth queue place and credit a lane if the run 32 (the lead closed the
               lengthens the read credit loop from 8 to 9   fallback is taken. It was not taken: the     read paths, +0.766 ns worst);
               cycles, so four credits give 89% of the      clock lead closed every read path. The       workload run's full-buffer
               record rate and a buffer fed at full rate    workload run also measures the record rate   window (``test=workload``)
               fills after about 9,200 cycles.              over back-to-back events of 480 records.
DP-2  low      Clock to read data of the 512-word macros is Figures corrected. The window of the lead    ``make deep-own-checks``
               6.27 to 6.73 ns (7.06 ns derated), so the    starts at 0.5 ns, and the lead is read per   (lead per macro, least per
               lead must be at least about 0.36 ns, while   macro and per read register at both          register); ``make deep-report``
               ``compact``'s window starts at 0.2 ns.       corners.                                     (read slack per macro); run 32
DP-3  low      One energy figure for reads and writes does  About 95 mW estimated, IR drop about         sign-off ``power`` and ``ir``
               not bound the power rise: a 512-word write   0.23%. The sign-off figures stand, with no    (run 33)
               takes 26% more and a read 39% more.          limit.
DP-4  low      The limits format has no key for clock-path  The own clock-tree check holds slew and      ``make deep-own-checks``;
               slew and skew, and a lead of 0.5 to 1.0 ns   skew over every sink, SRAM clock pins        ``make deep-clock-lead-bad``
               would fail a skew figure that counted the    included, and holds each macro's lead to its
               macros.                                      window at the slow corner. The skew misses
                                                            0.6 ns (1.292 ns, run 40) and stands in the
                                                            pending list.
DP-5  low      The whole-core density hides the bands,      The band check reads every band at placement ``make deep-bands-placed``,
               which reach about 64%, 72% and 75%.          and at the end and holds it to 76%: 65.2%,   ``make deep-bands``,
                                                            73.1% and 75.4% at the end.                  ``make deep-bands-bad``
D-1   medium   With ``compact``'s channel blockage, row B's The blockage of a channel between two        ``make deep-check-floorplan``;
               left and centre channels are 259 um high and lowered macros ends at their top (the        run 32, trial A
               the spare groups beyond their ends leave a   setting ``lowered_channel_top``, off in the
               point 154.3 um from the nearest group.       released revisions): 139.2 um.
D-2   medium   A reset-tree repeater on the straight line   Branch repeaters follow a path round the     run 32, trial A; sign-off
               fell into lane 1's 512x64 and was legalized  macros through a channel                     ``electrical``
               above it, and the root net went round the    (``reset_tree_channels``, off in the
               macro for 1,150 um at 0.85 ns, which repair  released revisions).
               may not touch.
D-3   medium   Sign-off's extraction gives the longest      Routed nets over 1,500 um across a macro row sign-off ``electrical`` (runs
               channel nets about 21% more resistance than  get a channel buffer in the first repair     32 and 33)
               the flow's: 0.916 ns at three pins that the  round (115 nets).
               flow read at 0.69 ns.
D-4   low      The widest channel of row B carries 361      Listed. It routed with no marker, and the    run 32, section 5
               routed signals, not about 291: 3,128 um2 of  worst setup path runs through it with
               lane 0's and 1's event buffer logic and      positive slack. Holding those cells to the
               1,769 um2 of lane control ended below row B. middle channel was not tried.
D-5   low      Mutant 11 of the sign-off draw inverts lane  Listed, thought equivalent. Every input of   sign-off ``mutants`` (run 33)
               2's ``sram_512x32`` clock. The macro then    the macro comes from registers on the rising
               samples half a cycle early, and since reads  edge, so no port can show the difference in
               are two cycles apart the read register takes zero-delay simulation. Timing analysis would
               the same data.                               time the read as a half-cycle path.
===== ======== ============================================ ============================================ ===============================

The review recomputed these budgets and found them to close: 39 added rows
for a core of 2643.84 x 922.32 um and a die of 2,517,480 um2 under the goal
of 2,530,800 um2, the stack over the keep-out, about 63.5% utilization at
the floorplan, 10-bit pointers and counts in a 54-bit header, about 38,400
cells against the ceiling of 66,000, the input setup and hold of the
512-word macros at a lead of up to 1.5 ns, read-data hold at the fast
corner and an IR drop of about 0.23%.

11. Low-power revision
======================

The plan of the ``low_power`` revision (specification, section 19) and its
locked limits were read against the requirements, the plan, the
specification, the RTL, the run records and the kit's cell and SRAM data
by one reader who had no part in them, for the budgets, the limits and the
mode changes. The next table gives the five findings (LP-1 to LP-5) and
what the work itself found (G-1 to G-7), each with its cover.

===== ======== ============================================ ============================================ ===============================
id    severity failing case                                 fix or reason for none                       covered by
===== ======== ============================================ ============================================ ===============================
LP-1  medium   The budget was stated at the full record     The budget is on the whole workload run, as  sign-off ``power`` (runs 35 and
               rate from a run average. The workload is     the locked limits fix it. Production's       37); ``make
               about half idle, so a goal on the run could  breakdown and both revisions' full-rate and  power-windows-production``,
               pass with the full-rate power above it.      idle windows are reported without a limit:   ``make
                                                            the macros take 16.2 mW of production's run  power-windows-low_power``
                                                            and the registers 41.8 mW.
LP-2  medium   About 410 registers a lane load in every     They stay on the lane gate or the ungated    ``make low-power-lockstep``;
               cycle, and gating them by a valid bit        clock, and 3,480 registers with a load       ``make
               changes register contents that no output     condition are gated. The                     low-power-rtl-equivalence``
               shows, so a register-by-register proof fails register-by-register proof ends undecided    (G-3)
               and a held-open gate there is invisible.     for another reason (G-3), and the lockstep
                                                            bench stands for it.
LP-3  medium   The true enables of the end-pointer entries  Table entries, merger field registers,       ``make low-power-report`` (run
               and the FIFO entries arrive too late for a   request queue pairs and FIFO entries are     36); sign-off ``slack``
               gate that leads its registers by 0.3 to 0.6  gated on register supersets with the
               ns.                                          released condition kept. The enables had
                                                            +1.823 ns of setup at the first tree, so no
                                                            bank was left ungated.
LP-4  medium   Where the hold multiplexer is kept, a        The specification states each bank's open    ``make low-power-gating``,
               held-open gate changes no output, so no      cycles from the model and ports, and the     ``make low-power-gating-bad``
               bench or mutant sees it.                     gating bench fails outside them. It was seen
                                                            failing on a gate held open in each of the
                                                            seven bank classes.
LP-5  low      Some banks are under 8 registers, and status Request places are gated in pairs, the       sign-off ``bench`` (counter
               counters below the divider's gate would      discard flags, ``LANE_EN`` and ``FORCE_RAW`` tests); ``make
               count every other edge.                      stay as released, and the counter gates are  low-power-lockstep``
                                                            on ``clk``.
G-1   high     The first patch kept only the close and the  The released load conditions were put back   run 36, trials A and B; ``make
               write in front of the table and FIFO entries in front of the registers (trial B), so an   low-power-gating-bad``
               and moved the entry index into the gate      open gate changes no register.
               enable. A held-open table gate then wrote
               every entry at a close and deadlocked the
               lanes.
G-2   low      The tree split the sinks of the divider's    One buffer at the gate drives the split      run 36; own clock-tree check
               gate and of two request queue gates (12      leaves, so each gate drives exactly one      (108 gates, both clock pins
               registers each) over two leaf buffers,       buffer. The released trees need none.        read)
               against the rule of one buffer a gate.
G-3   medium   The register-by-register proof against the   Listed. A mode with free registers found no  ``make
               released RTL ends undecided. The tag         relation, and letting unread registers go    low-power-rtl-equivalence``
               registers of lanes 1 to 3's tables reach no  unpaired needs a reset on every register.    (exit 2); ``make
               output, because lane 0 gives the head tag,   The lockstep bench stands as simulation, and low-power-lockstep``
               so 288 registers a side find no partner.     the final netlist is proved equal to the
                                                            gated RTL.
G-4   low      Mutant 98 writes a request into both places  The lockstep bench fills the queue to 15 and ``make low-power-mutant-bad``;
               of a queue pair. Only a queue that has       16 requests in every alignment and fails on  sign-off ``mutants`` (run 37)
               wrapped with 15 requests pending shows it,   the mutant. It stays alive in the sign-off's
               which the locked bench never reaches.        draw, which runs the locked bench only.
G-5   low      Mutants 104 and 105 hold a table entry's     The lockstep bench fails on the mutant       ``make low-power-mutant-bad``;
               load condition at 1. With 16 closed events   within its workload phases. The locked bench sign-off ``mutants`` (run 37)
               held, the next entry to close is the oldest  shows no difference from it in lanes 1 and
               one, whose gate is then open, and it takes   3, so both stay alive in the sign-off's
               the current item in every cycle.             draw.
G-6   low      The superset gates keep one table entry a    Listed as a cost. The open shares are in the ``make low-power-gating``
               lane clocked in every cycle, idle ones too,  gating bench's table.
               and FIFO entry 0 in about half the cycles
               with ``frame_valid`` high.
G-7   low      Mutant 11 sets lane 3's ``LANE_EN`` to 1 in  Listed, thought equivalent. A slot gate      sign-off ``mutants`` (run 37);
               the lane gate's condition that the packer's  opens only with a field inserted, a field    lane gate rule on mutated
               slot gates take, and survives.               means a read still outstanding, and so       copies (run 37)
                                                            ``lane_busy`` is high in every such cycle.
                                                            Mutants 13 and 109, which hold the lane gate
                                                            open, fail the lane gate rule.
===== ======== ============================================ ============================================ ===============================


The review recomputed these figures and found them to hold: 96.9 pJ a write
and 75.6 pJ a read of a lane's SRAM pair, about 0.022 pJ a cycle in a
closed ``sg13g2_slgcp_1`` and so the bank minimum of 8 registers, enable
hold at 60 ps, the first cycle after each reset, scan shift with
``scan_en`` as the new gates' test enable, lane enable changes, skew,
clock-path slew and the port budgets.

12. Read-to-frame latency and lane rate
=======================================

The RTL change of the encoder's code choice and the merger's carry register
(specification, sections 6.4, 7.1 and 7.2) was read against the
requirements and the specification by one reader who had no part in it.
The reader worked the cases through the RTL and ran the sign-off bench and
a bench of the frame merger alone, which compares every frame bit for bit
with the stream of rounds over about 90,000 random events (held loads, a
full FIFO, counts of 0 to 12, fields of 25 to 94 bits) and was first seen
failing on a copy with a wrong carry shift. The next table gives the
findings.

===== ======== ============================================ ============================================ ===============================
id    severity failing case                                 fix or reason for none                       covered by
===== ======== ============================================ ============================================ ===============================
RF-1  medium   Section 7.2 gave 8 cycles for any field with Section 7.2 counts with no field of another  specification, section 7.2
               no other event in the merger. Records of     lane or event ahead of the record, and
               94, 26 and 94 bits in lanes 0 to 2, read at  states what fields ahead add. The link
               one edge, fill four frames, so the last one  block's bound is the requirements' "without
               goes at R+9, the least that one frame a      contention".
               cycle allows.
RF-2  low      The 94-bit carry register takes its data     Not taken: the path arrives with about 3 ns  sign-off ``slack`` of every
               select and load enable from the late cut     to spare at 7.5 ns and closed at 6.666 ns.   revision (run 40)
               decision, where the released merger loaded   Loading from the last visited position, with
               four flags. Synthesized alone with ideal     an enable from registers, gives the same
               wires, it has -0.11 ns at 4.0 ns (the flags  function.
               +0.71 ns), and the fill loop -0.28 ns
               against -0.13 ns; the merger grows by about
               5%.
RF-3  low      The path from the encoder stage to the       The compact layouts close it (flow setup     sign-off ``slack`` of
               packer queue crosses row B in the compact    +0.58 ns at the final stage, run 40); the    ``compact`` and ``deep``
               floorplan and now takes the code choice,     scope report's class names it.
               the ToT placement and the join in the same
               cycle.
RF-4  low      The locked deep RTL patch named the removed  The locked patch has the context of the      ``signoff lock``;
               per-lane carry flags in its context and was  changed merger and applies without fuzz.     ``make deep-test``
               applied with a fuzz of 3, which ignores its  The build applies it with a fuzz of 2, as
               three context lines, so a later change could the other deep patches, so a hunk that no
               place a hunk wrongly without a refusal.      longer fits is refused.
===== ======== ============================================ ============================================ ===============================

Cases worked through and found to hold: a rest over 64 bits cut again, a
carry with three or more lane fields in one frame, a stop right after a
cut, an event end right after a carry with rests under, at and over 64
bits, events back to back, a full FIFO with a carry pending, a frame end
reached exactly, every lane cut in turn, the prefix-sum candidates after a
cut, the lane rates of one lane of 94-bit fields and of mixed lanes against
a model of the read credits (2.000 to 2.005 cycles a read), and the read
credit loop of six cycles with four credits.
