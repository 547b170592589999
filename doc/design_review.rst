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
One piece per lane in each merger cycle        When only one or two lanes remain in the rounds and their fields
                                               are short, a frame can take two or three cycles. The link rate
                                               of one frame per cycle holds while all four lanes take part.
Event boundary in the record rate              Events of 100 one-hit records per lane reach 99% of the record
                                               rate (``test=workload``), because each event close costs the
                                               write side one cycle.
Lane registers on both sides of a macro row    Placement puts part of a lane's read registers in the top band
                                               and part in the bottom band, so about 900 nets cross each row
                                               against about 220 planned. The layout closes, but the detours
                                               raise clock skew from 0.12 to 0.30 ns (run 03).
Mutants that change no port                    Three survivors only hold a lane's clock gate open longer
                                               (``lane_busy`` and the gate enable), and no port shows them.
                                               One writes a lane's open-event truncation flag into its table
                                               place in every cycle. That place is free, released, or holds
                                               the oldest entry of a full table, which is never a truncated
                                               one because nothing closes behind a truncated entry. This was
                                               reasoned and checked over every bench run, but a proof did not
                                               finish. The mutant bars are met.
============================================== ===============================================================
