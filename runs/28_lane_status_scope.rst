.. ============================================================================
.. 28_lane_status_scope.rst  Joins of the lane status read from compact
.. ============================================================================

================================================
Run 28: joins of the lane status on ``compact``
================================================

The final database of ``compact`` (run 24, DEF checksum ``1c98b79c...``)
was read by ``make compact_m1-scope`` (``flow/lane_status_scope.tcl``, which
reads the database with its extracted parasitics in both modes at both
corners) before the gate list was written. The report is
``build/compact_m1/scope.rpt``. Places are cell centres in um.

1. Applied lane enables
=======================

Each lane's ``event_enabled`` register is an ``sg13g2_sdfrbpq_1`` in the top
band. None of the four ``Q`` nets has wiring above Metal3, so every join to
them can be made on Metal1 to Metal4.

==== ================= ===== ================================ ================
lane place             loads wiring                           to the join
==== ================= ===== ================================ ================
0    (811.0, 735.2)    1     5 um, Metal2                     1,325 um
1    (367.4, 735.2)    4     150 um, Metal2 and Metal3        881 um
2    (1316.9, 735.2)   3     41 um, Metal2 and Metal3         1,831 um
3    (1825.7, 720.1)   1     2 um, Metal2                     2,325 um
==== ================= ===== ================================ ================

The distance to the join is Manhattan, to the mean place of the five read
data registers at (71.2, 150.1). Row A spans the core from x = 10 to 2654 um
but for its three 80 um channels, so the real paths are longer: lanes 0 and
1 go down the left channels (x 795 to 875 um) and lanes 2 and 3 down the
centre and right channels, then along the bottom band.

2. Read data and the hold select
================================

The kit has no enable flop, so each read data register holds its value
through its ``D`` logic. Bits 0 and 1 have a discrete hold select, and in
bits 2 to 4 synthesis folded the hold term into the read multiplexer.

=== ================= ========================================================
bit ``D`` net         driver
=== ================= ========================================================
0   ``_27709_``       ``sg13g2_a21o_1``: ``(~read & Q) | B1``, ``B1`` the read value
                      already qualified by ``read``
1   ``_27721_``       ``sg13g2_a21o_1``, the same form
2   ``_27740_``       ``sg13g2_nand4_1``, one input an ``a221oi`` with the term
                      ``~read & Q``
3   ``_27750_``       ``sg13g2_nand4_1``, the same form
4   ``_27759_``       ``sg13g2_nand4_1``, one input an ``a22oi`` with the term
                      ``~read & Q``
=== ================= ========================================================

So no single hold-select input exists for every bit, and a term ORed at
``D`` would change a held response (review table, MO-1). Every new term is
therefore qualified by the read strobe, and only the five ``D`` pins move.
At a ``STATUS`` read the released value of bits 1 to 4 is 0, so for those
bits a 2-input mux selecting the lane's enable under ``read & word 2`` is
exact, and an AND-OR term with an inverter is the same function.

The read strobe is ``_27663_``, an ``sg13g2_and2_2`` of the ``arvalid``
input buffer and the ``arready`` register (4 loads, 48 um, up to Metal3).

3. Read-word decode
===================

The scope evaluates every net within three cells of the six address input
buffers at the 64 words. The next table gives the nets that it reuses.

============ ================= ==================================================
net          cell              function
============ ================= ==================================================
``_27668_``  ``and4_1``        word 2, the ``STATUS`` select of bit 0
``_27665_``  ``nor2_2``        address bits 7 and 6 both 0
``_27666_``  ``nor2_2``        address bits 5 and 4 both 0
``_27667_``  ``nand2_1``       not (address bits 3 and 2 both 1)
============ ================= ==================================================

No net decodes word 3, so ``REVISION`` needs a NAND of ``_27665_`` and
``_27666_`` and a NOR of that with ``_27667_``.

4. Spare groups
===============

All 93 groups (1,116 cells) are free. Groups 15 at (83.8, 190.9) and 0 at
(83.8, 69.9) are 53 and 93 um from the join; groups 16 and 1 are over
200 um away. Near the enable registers lie groups 85 (26 um from lane 0), 49
(53 um from lane 1), 55 (37 um from lane 2) and 89 (14 um from lane 3).
The left channels of rows A and B hold groups 85 to 88 and 69, 70 and 81 to
84, the centre channel of row B groups 73 and 74, and the right channels
groups 89 to 92 and 78 to 80 below the lowered macro of lane 3.

5. Start slack
==============

The next table gives the slack of the paths that the change lengthens on the
start layout, in ns.

============ ============== ============== ================= =================
scene        read data      read data      from the enable   from the enable
             ``D``, setup   ``D``, hold    registers, setup  registers, hold
============ ============== ============== ================= =================
func slow    +3.294         +0.701         +2.658            +0.474
func fast    +5.820         +0.235         +5.478            +0.155
shift slow   +36.800        +0.748         +45.158           +0.474
shift fast   +38.596        +0.257         +47.978           +0.155
============ ============== ============== ================= =================

6. Form chosen
==============

The change is metal-only. Twelve logic gates in groups 0 and 15 make the
terms, and 16 spare ``buf_2`` cells repeat the four enables, at most about
620 um apart. The first buffer of each chain stands within 55 um of its
enable register, so the 1x register drives only a short branch, and no
segment comes near 0.8 ns at the slow corner. By the slow-corner table of
``sg13g2_buf_2`` and the platform's Metal3 values (0.183 fF and 1.54 ohm a
micron), a 620 um segment loads a repeater with about 0.116 pF, for an
output transition of about 0.38 ns, and the wire's resistance brings it to
about 0.5 ns at the far end. A 1 mm segment would reach about 0.8 ns. The
new short paths, from the read strobe and the decode through two or three
gates to ``D``, lengthen paths that hold 0.235 ns of hold slack at the fast
corner, and the enable chains are long, so no hold miss is expected and no
hold cell is needed. The gate list is ``eco/lane_status/gates.txt`` and run
29 gives the layout.

================= ============================================================ ======================
purpose           gates (group)                                                output
================= ============================================================ ======================
``STATUS`` read   ``nand2`` of ``_27663_`` and ``_27668_``, ``inv_2`` (15)     ``status_read``
word 3            ``nand2`` of ``_27665_`` and ``_27666_``, ``nor2`` with      ``word_3``
                  ``_27667_`` (0)
bit 0             ``a21oi`` (``read``, ``word_3``, ``D0``), ``inv_2`` (0)      D0 or read and word 3
bit 1, lane 0     ``mux2`` (``D1``, enable 0, ``status_read``) (0)             mux
bit 2, lane 1     ``mux2`` (15)                                                mux
bit 3, lane 2     ``a21oi`` (``status_read``, enable 2, ``D3``),               AND-OR and inverter
                  ``inv_1`` (15)
bit 4, lane 3     ``a22oi`` with ``B1`` and ``B2`` both on ``D4``,             AND-OR and inverter
                  ``inv_1`` (0)
repeaters         ``buf_2``: lane 0 in groups 85, 70, 3; lane 1 in 49,         four chains
                  86, 82, 17; lane 2 in 55, 74, 21, 18; lane 3 in 89,
                  78, 10, 6, 2
================= ============================================================ ======================

Two groups hold only two muxes, so bits 3 and 4 take the AND-OR form. No
AND-term input stays on a tie net: the unused second term of the ``a22oi``
takes ``D4`` on both inputs (review table, MO-5).
