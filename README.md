# Warrigal-ENC

Warrigal-ENC is the hit-map output encoder of a tracker pixel readout chip in
IHP SG13G2. It takes region records from eight column-bus ports, buffers them
per lane in SRAM by trigger, encodes each hit map in the shorter of a raw and
a binary-tree code, and stitches the four lanes into 64-bit frames for the
link serializers. It runs at 133 MHz with about 38,000 standard cells and
eight SRAM macros, as one hardened block named `warrigal_enc`, and a speed
grade of the same block runs at 150 MHz. Two further revisions of the
production revision and of the speed grade come out of the AXI reset with
every lane disabled, a compact revision of that function fits a
797.58 um high outline and carries spare cells, a metal-only revision
of the compact layout adds a lane status and a revision register, a deep
derivative doubles every lane's event buffer to 512 records, and a
low-power revision of the production function clocks the registers that
hold their value through clock gates of their own.

![Final layout](doc/layout.png)

The picture is the routed layout of the production revision with the
TopMetal1 straps left out. It is made by `flow/final_image.tcl` and reduced
to 900 pixels wide.

## Targets and results

Nine revisions are delivered. The base revision goes to the engineering
run. The production revision is made from the routed base by an ECO, to the
hold uncertainty of 60 ps and the transition limit of 0.8 ns that the
radiation qualification sets, and changes no function. The `fast` revision
is the 150 MHz grade for a chip variant, laid out afresh from the same RTL
at the production margins on the same outline. The revisions
`production_b` and `fast_b`, the `compact` revision, its metal-only
revision `compact_m1`, the `deep` derivative and the `low_power` revision
follow in tables of their own below. The next table
holds the targets of the specification against the measured results of the
first three, from the layouts of commit a77390a: the base and production
figures from run 41, the `fast` figures from run 40, whose layout has the
same DEF checksum. The runs are listed in `runs/README.rst`.

| target | base limit | base | production limit | production | fast limit | fast | source |
|---|---|---|---|---|---|---|---|
| clock period, setup at 225 ps | 7.5 ns | +0.426 ns | 7.5 ns | +0.611 ns | 6.666 ns | +0.585 ns | sign-off, slow corner |
| hold | 40 ps uncertainty | +0.058 ns | 60 ps uncertainty | +0.036 ns | 60 ps | +0.015 ns | sign-off, fast corner |
| max transition, core nets | 1.2 ns | 1.054 ns worst | 0.8 ns | 0.723 ns worst | 0.8 ns | 0.792 ns worst | sign-off; `make check-eco-limits` |
| clock-path transition | 0.6 ns | 0.262 ns | 0.6 ns | 0.279 ns | 0.6 ns | 0.264 ns | `make check-clock-tree(-eco)`, `make fast-check-clock-tree` |
| clock skew over every sink, SRAM clock pins included | 0.6 ns | 0.435 ns (slow), 0.234 ns (fast) | 0.6 ns | 0.462 ns (slow), 0.242 ns (fast) | 0.6 ns | 0.502 ns (slow), 0.247 ns (fast) | same |
| hold cells | < 8% of cell area | 1.55% | < 8% | 1.54% | < 8% | 1.85% | `make check-hold-buffers` |
| cells changed by the ECO | n/a | n/a | 1,873 (4%) | 479: 302 buffers and delay cells added, 162 resized, 15 moved, no diode | n/a | n/a | `make check-eco-changes` |
| static IR drop per rail | 3% | 0.399% VDD, 0.148% VSS | 3% | 0.403% VDD, 0.149% VSS | 3% | 0.449% VDD, 0.227% VSS | sign-off |
| power, workload run until `power_end_ns` | none | 81.7 mW | none | 81.8 mW | none | 90.5 mW | sign-off |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | sign-off |
| record rate | 100% | 100% | 100% | 100% | 100% | 100% | bench `test=workload` |
| link rate | 100% | 100% | 100% | 100% | 100% | 100% | bench `test=workload` |
| read-to-frame latency | 8 cycles | 8 cycles (6 for a field that ends in the frame it completes) | 8 cycles | 8 cycles | 8 cycles | 8 cycles | bench `test=workload` |
| outline | about 3:1 | die 2664.00 x 892.08 um | frozen | unchanged | as released | unchanged | sign-off goals |
| utilization at the floorplan | 52% | 51.33% | n/a | n/a | n/a | 51.22% | `make check-floorplan` |
| keep-out | no cells, no Metal1-4 | empty | same | empty | same | empty | `make check-keepout` |
| scan | 6 chains | 6 chains, flushed | same | 6 chains, flushed | same | 6 chains, flushed | `make check-scan-flush` |
| cells | 66,000 ceiling | 37,462 synthesized, 46,832 final | same | 47,134 final | same | 37,206 synthesized, 47,621 final | sign-off |
| coverage | 90% lines, branches | 99.67%, 98.71% | same | same RTL | same | same RTL | sign-off |
| mutants | 85% all, 70% control | 93.3%, 90.0% | same | same RTL | same | same RTL | sign-off |
| equivalence with the RTL | proved | proved, `make equivalence-final` | proved | proved, `make equivalence-eco` | proved | proved, `make fast-equivalence-final` | equivalence checker |

The record rate is the lowest of the sparse window and of one lane alone
with full maps, and counts records accepted at the ports. The static IR drop is read with
ideal supplies on every TopMetal1 pin of the block. The chip top adds its
own drop, and the 3% limit is shared between the levels. The sign-off RTL
check of the base's final netlist notes `not a full proof: 5 of 21354
compare points rest on 20000 random cycles` (the hit encoders'
`stage_hits` registers, run 41), and the equivalence checker's proof of the
same netlist covers them.

### Lanes disabled at reset

The revisions `production_b` and `fast_b` are the production revision and
the `fast` revision with `CONTROL.LANE_EN` reset to 0, made by an ECO on
their signed-off layouts (specification, section 15). They are judged by
the locked limits of their start revisions with a patched model and bench.
The next table holds their figures from the layouts of commit a77390a,
`production_b`'s from run 41 and `fast_b`'s from run 40, whose layout has
the same DEF checksum.

| target | production_b limit | production_b | fast_b limit | fast_b | source |
|---|---|---|---|---|---|
| `CONTROL` after the AXI reset | 0x00000000 | 0x00000000 | 0x00000000 | 0x00000000 | bench `reset_values`, `first_access` |
| clock period, setup at 225 ps | 7.5 ns | +0.618 ns | 6.666 ns | +0.58473 ns | sign-off, slow corner |
| hold | 60 ps | +0.035 ns | 60 ps | +0.015326 ns | sign-off, fast corner |
| max transition, core nets | 0.8 ns | 0.723 ns worst | 0.8 ns | 0.792 ns worst | `make production_b-limits`; sign-off |
| clock-path transition, skew over every sink | 0.6 ns, 0.6 ns | 0.279 ns; 0.462 ns (slow), 0.242 ns (fast) | 0.6 ns, 0.6 ns | 0.264 ns; 0.502 ns (slow), 0.247 ns (fast) | `make REV-own-checks` |
| hold cells | < 8% | 1.54% | < 8% | 1.85% | `make REV-own-checks` |
| cells changed against the base | 1,873 (4%) | 487, 8 inverters named | n/a | n/a | `make production_b-changes` |
| cells added to the start layout | inverters in fill only | 8 inverters | inverters in fill only | 8 inverters | `make REV-compare` |
| clock nets wire by wire | unchanged | unchanged | unchanged | unchanged | `make REV-compare` |
| static IR drop per rail | 3% | 0.403% VDD, 0.149% VSS | 3% | 0.449% VDD, 0.227% VSS | sign-off |
| power, workload run until `power_end_ns` | none | 81.6 mW | none | 90.3 mW | sign-off |
| DRC, LVS, antennas | clean | clean | clean | clean | sign-off |
| record rate, link rate, latency | 100%, 100%, 8 cycles | 100%, 100%, 8 cycles | same | 100%, 100%, 8 cycles | patched bench `test=workload` |
| coverage, mutants | as released | 99.67%, 98.71%; 93.3%, 90.0% | same | 99.67%, 98.71%; 93.3%, 90.0% | sign-off |
| equivalence | with the patched RTL | proved (exit 0) | same | proved (exit 0) | `make REV-equivalence` |

The form of the change is the fallback: the bits store their complement
and the write side folds the inversion into an AOI22 gate, so each bit's
write data gets an inverter in place of fill, and the readers move to the
net of the other polarity (run 17). The proof against the released RTL
fails at the four bits' readback, as it must (run 19).

### Compact outline

The `compact` revision has the function of `production_b` on an outline
2664.00 um wide and 797.58 um high, for a chip variant whose pad ring needs
the height (specification, section 16). It is laid out afresh at the
production margins. The three row B macros that do not stand over the
keep-out sit 18 rows lower than the fourth, to give the middle channel
room, and 93 groups of spare gates let a later change be made on the metal
layers alone. The next table holds its figures, from
run 40 (layout of commit ec287cb) unless named.

![Compact layout](doc/layout_compact.png)

| target | limit | compact | source |
|---|---|---|---|
| die | 2664.00 um wide, at most 800 um high, at most 2,131,200 um2 | 2664.00 x 797.58 um, 2,124,753 um2 | sign-off goals; `make compact-check-floorplan` |
| clock period, setup at 225 ps | 7.5 ns | +0.6689 ns | sign-off, slow corner |
| hold | 60 ps | +0.02836 ns | sign-off, fast corner |
| max transition, core nets | 0.8 ns | 0.7129 ns worst | sign-off |
| clock-path transition, skew | 0.6 ns, 0.6 ns over every sink | 0.266 ns; 1.333 ns (slow, missed: SRAM clock pins 0.568 to 1.184 ns, registers 1.541 to 1.901 ns), 0.592 ns (fast) | `make compact-check-clock-tree`, listed in `signoff/pending` |
| hold cells | < 8% of cell area | 1.98% | `make compact-check-hold-buffers` |
| bands above row B | about 70% at the end | 69.0% top, 70.1% middle (bottom 70.7%) | `make compact-bands` |
| widest macro-row channel | about 230 signals | 295 routed | `make compact-bands`, listed in the review table |
| utilization at the floorplan | the compact revision's own, 58.3% | 57.63% | `make compact-check-floorplan` |
| pins | released places and order | 886 top and bottom pins at their x, 121 left in order | `make compact-check-floorplan` |
| spare cells | within 150 um of every row point, about 1% | 93 groups, 1,116 cells, 148.4 um, 1.24% | `make compact-check-floorplan` |
| keep-out | no cells, no Metal1-4 | empty | `make compact-check-keepout` |
| scan | 6 chains | 6 chains of 1,184, flushed | `make compact-check-scan-flush` |
| static IR drop per rail | 3% | 0.238% VDD, 0.186% VSS | sign-off |
| power, workload run until `power_end_ns` | none | 79.8 mW | sign-off |
| DRC, LVS, antennas | clean | clean | sign-off |
| record rate, link rate, latency | 100%, 100%, 8 cycles | 100%, 100%, 8 cycles | patched bench `test=workload` |
| coverage, mutants | 90% and 85%, 70% | 99.67%, 98.71%; 93.3%, 90.0% | sign-off |
| equivalence | with the patched RTL | proved (exit 0) | `make compact-equivalence-final` |
| views, top trial | released views; chip top trial routes clean | view checks pass; top trial missed: 10 Metal5 shorts, because 11 signal nets run on Metal5 in the keep-out down to y 309.02 um (run 41), listed in `signoff/pending` | `make check-views-compact`, `make top-trial TOP_TRIAL_REVISION=compact` |

### Lane status on the compact layout

The `compact_m1` revision is the `compact` layout with two
read-only registers added on its metal layers alone: `STATUS[4:1]`
(`LANE_ACTIVE`), the enable that each lane applies to the event that it is
writing, and `REVISION` at 0x0C, which reads 1 (specification, section 17).
It shares every mask below Metal1 with `compact`. Thirteen spare gates beside the AXI registers
make the read terms, each qualified by the read strobe so that a held
response keeps its data, and 24 spare buffers repeat the four enables
from the top band through the macro rows' channels. The picture shows the
new wiring (red: enable chains, green: read terms, yellow: spare cells
used) over the macros and the keep-out, drawn by
`flow/lane_status_image.py`. The next table holds its figures, from run 40
(layout of commit ec287cb) unless named.

![Lane status wiring](doc/layout_compact_m1.png)

| target | limit | compact_m1 | source |
|---|---|---|---|
| function | `compact` and the two registers | twice-patched bench passes, 15 of 15 items | sign-off bench |
| metal-only | no cell added, removed, resized or moved | 0 changes of placement, clock tree, pins and outline; 52 nets routed whole, 9 joined, 208 over used spare cells moved on Metal1 to Metal4 | sign-off `frozen`; `build/compact_m1/splice.log` |
| held masks | Via4, Metal5, TopVia1, TopMetal1 unchanged | 0 changes on each | sign-off `frozen`; `make compact_m1-compare` |
| clock nets | unchanged | every clock wire unchanged | `make compact_m1-compare` |
| clock period, setup at 225 ps | 7.5 ns | +0.6678 ns | sign-off, slow corner |
| hold | 60 ps | +0.028327 ns | sign-off, fast corner |
| new paths, `clk` to `axi_clk` | one `clk` period | met in the final stage's timing of every changed path | `changed_paths.rpt` |
| max transition, core nets | 0.8 ns | 0.7354 ns worst | sign-off |
| clock-path transition, skew | 0.6 ns, 0.6 ns over every sink | 0.266 ns; 1.333 ns (slow, missed as in `compact`), 0.592 ns (fast) | `make compact_m1-own-checks`, listed in `signoff/pending` |
| hold cells | < 8% of cell area | 1.98% | `make compact_m1-own-checks` |
| spare cells used | from the gate list | 37 of 1,116 (13 logic gates, 24 buffers); free-logic reach 284.2 um (reported) | `make compact_m1-check-floorplan` |
| widest macro-row channel | about 287 signals | 295 routed in `compact`; not measured on `compact_m1` in run 40 | `make compact-bands`, listed in the review table |
| keep-out, TopMetal2, scan | as `compact` | empty, 0 shapes, 6 chains flushed | `make compact_m1-own-checks` |
| static IR drop per rail | 3% | 0.238% VDD, 0.187% VSS | sign-off |
| power, workload run until `power_end_ns` | none | 79.8 mW | sign-off |
| DRC, LVS, antennas | clean | clean | sign-off |
| record rate, link rate, latency | 100%, 100%, 8 cycles | 100%, 100%, 8 cycles | twice-patched bench `test=workload` |
| coverage, mutants | 90% and 85%, 70% | 99.67%, 98.71%; 93.3%, 90.0% | sign-off |
| equivalence | with the twice-patched RTL | proved (exit 0); against the `compact` RTL it fails at `s_axi_rdata[0]`, and with the five moved pins put back it proves (exit 0) | `make compact_m1-equivalence`, `make compact_m1-equivalence-compact` |
| views, top trial | as `compact` | view checks pass (run 41); top trial missed: 10 Metal5 shorts where the monitor's top row joins the `VSS` straps under the block's Metal5 wires in the keep-out (run 41), listed in `signoff/pending` | `make check-views-compact_m1`, `make top-trial` |

### Deep derivative

The `deep` revision has the function of `compact_m1` with every lane's
event buffer doubled to 512 records in the kit's 512-word SRAMs, for a chip
variant whose events run to about 500 records a lane (specification,
section 18). The header counts are 10 bits and `REVISION` reads 0x00000100,
so software tells the header forms apart. It is laid out afresh at the
production margins at `compact`'s width, pin places and bands, with the two
macro rows 72.56 um taller each, and each SRAM is clocked about 0.5 to
1.2 ns ahead of its read registers to meet the slower read. The next table
holds its figures, from run 40 (layout of commit ec287cb) unless named.

![Deep layout](doc/layout_deep.png)

| target | limit | deep | source |
|---|---|---|---|
| function | `compact_m1` at 512 records | thrice-patched bench passes, 15 of 15 items; five added tests and the full-buffer window fail on the `compact_m1` RTL | sign-off bench; run 33 |
| die | 2664.00 um wide, at most 950 um high, at most 2,530,800 um2 | 2664.00 x 945.00 um, 2,517,480 um2 | sign-off goals; `make deep-check-floorplan` |
| cells | about 38,400, ceiling 66,000 | 38,407 synthesized, 49,428 placed | sign-off |
| clock period, setup at 225 ps | 7.5 ns | +0.4293 ns | sign-off, slow corner |
| hold | 60 ps | +0.005516 ns | sign-off, fast corner |
| SRAM clock lead | 0.5 to 1.5 ns per macro, slow corner | 0.531 to 1.185 ns, least read register 0.456 ns | `make deep-own-checks` |
| SRAM read paths | met | +0.542 ns (slow), +4.794 ns (fast) in the flow's timer on the layout of run 40 | `make deep-report` |
| max transition, core nets | 0.8 ns | 0.7141 ns worst | sign-off |
| clock-path transition, skew | 0.6 ns, 0.6 ns over every sink | 0.229 ns; 1.292 ns (slow, missed: SRAM clock pins 0.566 to 1.102 ns, registers 1.523 to 1.858 ns), 0.560 ns (fast) | `make deep-own-checks`, listed in `signoff/pending` |
| hold cells | < 8% of cell area | 1.50% | `make deep-own-checks` |
| band densities | about 75% at the end | 64.6% top, 71.4% middle, 71.1% bottom | `make deep-bands` |
| widest macro-row channel | about 291 signals | 342 routed, listed in the review table | `make deep-bands` |
| utilization at the floorplan | about 63.5% | 63.21% | `make deep-check-floorplan` |
| pins | `compact`'s places and order | 886 top and bottom pins at their x, 121 left in order | `make deep-check-floorplan` |
| spare cells | within 150 um of every row point, about 1% | 103 groups, 1,236 cells, 139.2 um, 1.35% | `make deep-check-floorplan` |
| keep-out, TopMetal2, scan | as `compact` | empty, 0 shapes, 6 chains flushed | `make deep-own-checks` |
| static IR drop per rail | 3% | 0.155% VDD, 0.113% VSS | sign-off |
| power, workload run until `power_end_ns` | about 95 mW estimated | 95.34 mW | sign-off |
| DRC, LVS, antennas | clean | clean | sign-off |
| record rate, link rate, latency | 100%, 100%, 8 cycles | 100%, 100%, 8 cycles | thrice-patched bench `test=workload` |
| coverage, mutants | 90% and 85%, 70% | 99.67%, 98.71%; 90.0%, 90.0% | sign-off |
| equivalence | with the thrice-patched RTL | proved (exit 0) | `make deep-equivalence-final` |
| views, top trial | as `compact` | view checks pass; top trial passed (run 41) | `make check-views-deep`, `make top-trial` |

### Low-power revision

The `low_power` revision is the production function, the released RTL with
register clock gates added by one patch, laid out afresh on the released
outline with the released pins at the production margins (specification,
section 19). Its 3,480 registers with a load condition are clocked through
103 gates of their own, which open only when their bank loads, or on a
superset of that with the released load condition kept where the condition
comes too late for a gate. The chip's budget leaves the encoder 72.0 mW on
the workload run. The next table holds its figures, from run 40 (layout
of commit ec287cb) unless named.

![Low-power layout](doc/layout_low_power.png)

| target | limit | low_power | source |
|---|---|---|---|
| function | production's, outputs equal in every cycle | locked bench passes unchanged, 15 of 15 items; lockstep bench against the production RTL passes (seeds 1 to 3) | sign-off bench; `make low-power-lockstep` |
| power, workload run until `power_end_ns`, typical corner | 72.0 mW | 60.45 mW | sign-off |
| power, full-rate and idle windows | reported without a limit | 84.04 mW and 45.04 mW (production 105.29 and 70.12 mW), run 41 | `make power-windows-low_power` |
| die | released outline, at most 2,376,600 um2 | 2664.00 x 892.08 um, 2,376,501 um2 | sign-off goals |
| cells | about 35,000, ceiling 66,000 | 33,662 synthesized, 44,553 placed; 108 clock gates | sign-off |
| clock period, setup at 225 ps | 7.5 ns | +1.0685 ns | sign-off, slow corner |
| hold | 60 ps | +0.007298 ns | sign-off, fast corner |
| clock-gate enables | met at both corners | +1.221 ns setup (slow), +0.350 ns hold (fast) in the flow's timer on the layout of run 40 | `make low-power-report` |
| max transition, core nets | 0.8 ns | 0.7014 ns worst | sign-off |
| clock-path transition, skew | 0.6 ns, 0.6 ns over every sink | 0.225 ns; 0.459 ns (slow), 0.221 ns (fast); both clock pins of all 108 gates read | `make low-power-clock-tree` |
| hold cells | < 8% of cell area | 2.32% | `make low-power-own-checks` |
| pins, keep-out, TopMetal2, scan | as released | 886 top and bottom pins at the released x, 121 left in order; keep-out empty; 0 shapes; 6 chains flushed | `make low-power-own-checks` |
| four-state after reset | control outputs, gate enables and gated clocks known | 14 outputs and 108 gates known, RTL and final netlist | `make low-power-xcheck` |
| static IR drop per rail | 3% | 0.203% VDD, 0.197% VSS | sign-off |
| DRC, LVS, antennas | clean | clean | sign-off |
| record rate, link rate, latency | 100%, 100%, 8 cycles | 100%, 100%, 8 cycles | bench `test=workload` |
| coverage, mutants | 90% and 85%, 70% | 99.68%, 98.72%; 93.3%, 80.0% | sign-off |
| gate open cycles | as the specification, section 19.4 | every bank within its cycles; mean open shares 0.29% to 37.5% by bank class (seed 1, RTL of run 39) | `make low-power-gating` |
| equivalence | with the gated RTL; with the released RTL | proved (exit 0); against the released RTL undecided (exit 2), the lockstep bench stands | `make low-power-equivalence-final`, `make low-power-rtl-equivalence` |
| views | as released | view checks pass | `make check-views-low_power` |

## Status

Every revision was laid out again from the RTL of run 39, which meets the
read-to-frame latency of 8 cycles for fields over three frames and one
record per lane every two cycles whatever the field lengths, or made again
by its ECO or metal change on the new start layout (run 40). The base was
then laid out once more with its clock tree bounded over every sink, and
the production ECO and the `production_b` change were made again on it
(run 41). The sign-off command, run with `--record`, gave SIGNOFF PASS on
the base (28 checks passed; the lock check does not apply in a clone
without the locked files beside it, and `signoff lock` passes in the work
folder), production (30) and `production_b` (30) layouts of run 41, and on
the `fast` (29), `fast_b` (30), `compact` (29), `compact_m1` (30), `deep`
(29) and `low_power` (29) layouts of run 40. The own checks pass on every
layout except the clock-skew check of `compact`, `compact_m1` and `deep`,
and the chip top trials of the `compact` and `compact_m1` abstracts.

The clock-tree check takes the SRAM clock pins into the skew. The base,
production, `production_b`, `fast`, `fast_b` and `low_power` trees are
built to a bound of 0.3 ns over every sink and meet 0.6 ns (0.435 ns in
the base at the slow corner). The `compact`, `compact_m1` and `deep` trees
keep the SRAMs clocked up to about 1 ns ahead of their registers and miss
it at the slow corner (1.333 ns in `compact`, 1.292 ns in `deep`). In
`compact` the bound met the limit but cost setup and band density, and the
`deep` macros need their lead (specification, sections 10 and 18.4). These
misses stand in `signoff/pending` with their figures, and those three
revisions are not signed off until they are met. The production ECO adds
buffers and delay cells only and cures antennas by routing, and its change
check refuses an antenna diode. Every ECO and metal-change script still
serves the new layouts, so none stands outside the build.

`make signoff` on a clean checkout of a77390a rebuilt the nine layouts
with the DEF checksums of runs 40 and 41 (base f8d0e8e3, production
83ff403a, `production_b` 93442f97, `fast` ffb9634f, `fast_b` b86ca88e,
`compact` 0b5ba7e0, `compact_m1` f98898fb, `deep` a29889d7, `low_power`
d7f8ccb6). Its first attempt was stopped when the machine came within
3 GB of its memory beside three other sign-offs. Started again on the same
build, it gave SIGNOFF PASS on `compact`, `deep`, `fast` and `low_power`
(29 checks each, the lock check not applicable in a clone), `fast_b` and
`compact_m1` (30 each). The base, production and `production_b` runs
passed every check but the record check, which compares with
`runs/signoff.csv` of that commit, then still holding earlier figures of
those three layouts (setup +0.42587 against +0.72971 recorded, +0.61102
against +0.43797, and `production_b`'s rows of release 1.6); their figures
equal those of run 41 that the file holds now. The view checks of
all nine revisions passed. The top trials passed with the base and `deep`
abstracts and failed with the `compact` and `compact_m1` abstracts, whose
layout runs 11 signal nets on Metal5 in the keep-out down to y 309.02 um,
where the monitor's top row joins the `VSS` straps by via stacks (10 router
violations, integration notes, section 11.1). These two misses stand in
`signoff/pending`. The lanes-off function checks and the end of that run
had not come when these figures were taken, so its exit status is not
known; it cannot be 0, since the listed misses fail (run 41).

Release 1.0 is commit a57de2a. Release 1.0.1 is commit 3b999e3. It corrects
the views of both revisions and changes neither layout: the abstract gives
the block's footprint with the keep-out open to the chip top (run 11), each
hand-off SDC is read back at the fast corner too, its port drivers name no
library, and `make signoff` proves the base's final netlist against the RTL.
`make signoff` from a clean checkout of 3b999e3 gave the figures above with
the same DEF checksums (run 12). Release 1.1 is commit 2a29aa0 and adds the
150 MHz grade (runs 13 to 16). `make signoff` from a clean checkout of
2a29aa0 rebuilt the three revisions and ended with exit 0 in 146 minutes,
with every sign-off, own check and view check passing, the recorded
figures and unchanged DEF checksums (run 16). Release 1.2 is commit 24b2ceb
and adds `production_b` and `fast_b` (runs 17 to 20). `make signoff` from a
clean checkout of 24b2ceb rebuilt the five revisions and ended with exit 0
in 106 minutes, with all five sign-offs at SIGNOFF PASS, every own check,
proof and view check passing, and the DEF checksums of runs 16 and 19
(run 20). Release 1.3 is commit 2e84db9: commit 04c046b,
which adds the `compact` revision (runs 21 to 24), with `make signoff`
limited to four sign-offs at once (commit 8230f50) and documents. `make
signoff` from a clean checkout of 04c046b gave SIGNOFF PASS on five
revisions, but its six sign-offs side by side ran out of memory and the
production revision's was killed at its router check (run 25). `make
signoff` from a clean checkout of 2e84db9 rebuilt the six layouts with the
recorded DEF checksums and passed all six sign-offs, every own check, proof
and view check, and both top trials, in 142 minutes; a second clean run of
2e84db9 did the same and ended with exit 0 in 160 minutes (run 27). Commits
up to 5279c86 change documents, run records and a report target (`make
tree-reference`, run 26) only. Release 1.4 is commit 7b701db and adds
`compact_m1` (runs 28 to 31). `make signoff` from a clean checkout of
7b701db rebuilt the seven layouts, the six released ones with their
recorded DEF checksums, passed all seven sign-offs, every own check, proof
and view check and the three top trials, and ended with exit 0 in 158
minutes (run 31). Release 1.5 is commit a11193c and adds the `deep`
derivative (runs 32 to 34). `make signoff` from a clean checkout of a11193c
rebuilt the eight layouts, the seven released ones with their recorded DEF
checksums and `deep` with that of run 32, passed all eight sign-offs, every
own check, proof and view check and the four top trials, and ended with
exit 0 in 211 minutes (run 34). Release 1.6 is commit 18c7199 and adds
the `low_power` revision (runs 35 to 38). `make signoff` from a clean
checkout of 18c7199 rebuilt the nine layouts, the eight released ones with
their recorded DEF checksums and `low_power` with that of run 36, and passed the sign-offs of `compact`, `low_power`, `fast`, `deep`, `compact_m1` and `fast_b`, with every own check, bench and proof of `low_power`; the session ended before the base, production and `production_b` sign-offs, the view checks and the top trials of that run did, so its exit status is not known (run 38). Commits up to aea25c6 change documents and run records only, and the commits from b9a35d7 on change the RTL and every layout (runs 39 to 41). CI on a
clean checkout takes about 16 minutes (986 s, run 38, on d394d1a, which
differs from 18c7199 in documents and run records only), with the `low_power` bench, lockstep and gating
benches, placement, floorplan check, placed proof and early sign-off in
it.

The sign-off configuration of the production revision includes the locked
limits, which state 40 ps and 1.2 ns, and cannot restate or tighten them.
Timing and the electrical check take 60 ps and 0.8 ns from the production
constraints, and `make check-eco-limits` reads both margins back from the
timer and holds every signal net to 0.8 ns in each mode and corner. The
fast revision's locked limits state its margins themselves.

Known limits of the design are listed in the review table
(`doc/design_review.rst`, section 2). Among them, half the read registers
of lanes 1 and 3 of the released revisions are placed below their macro
row, and fences at the SRAM pins made the layout worse (run 05). The fast
revision holds every read register at its pins. Three mutants that only
hold a lane clock gate open survive the sign-off bench, which may not look
inside the design, and are caught by the own check `make check-gating`.
The review table's section 9 lists what the `compact_m1` work found open:
the released model closes an event as the ports see it, so no released
test tells that close from the merged one (only the patched bench's
`full_table` test does); the groups whose logic gates are all still free
now reach the bottom-left corner within 284.2 um, not 150 um; the widest
channel of row B carries 285 signals; and one refusal of the gate-list
script can be reached only by a changed copy of the script.

The review table's section 10 lists what the `deep` work found open: its
widest channel of row B carries 342 routed signals (run 40) against about
291 planned, because some event buffer and lane control logic of lanes 0 and 1
ended below row B; one mutant that inverts an SRAM clock survives, since
no port shows it in zero-delay simulation; and the flow's extraction reads
about 21% less resistance than sign-off's on the longest channel nets,
which channel buffers on every routed net over 1,500 um cover.

The review table's section 11 lists what the `low_power` work found open.
The equivalence checker's proof of the gated netlist against the released
RTL, register by register with each gate read as its registers' load
enable, ends undecided (exit 2), because the tag registers of lanes 1 to
3's end-pointer tables reach no output and find no partner. The lockstep
bench stands for it as simulation, and the final netlist is proved equal to
the gated RTL. Six mutants of the gated RTL survive the sign-off's draw,
which runs the locked bench only. The lockstep bench fails on three of them
(a queue pair's odd place and a table entry loading whenever their gates
open), the lane gate rule on the two that hold a lane gate open, and one
is thought equivalent (lane 3's `LANE_EN` in the slot gates' copy of
the lane gate condition), so the control score is 80.0% against
production's 90.0%. The idle window of the power figures is the longest
quiet stretch of the workload run, 40 cycles on the RTL of run 39.

## Building

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. All results are rebuilt from the committed files.

| command | result |
|---|---|
| `make test` | lock, design rules, testbench, mutants and coverage (the CI test command) |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make gds` | clock tree, routing, finishing and the GDS |
| `make eco` | the production ECO on the routed base, to its GDS |
| `make fast` | the 150 MHz grade from the RTL to GDS in `build/fast`; `make fast-TARGET` runs any other target for it |
| `make production_b`, `make fast_b` | the lanes-off ECO on the production and fast layouts, to its GDS; `make REV-scope`, `REV-own-checks`, `REV-compare`, `REV-equivalence` and `REV-signoff` for each |
| `make compact` | the compact revision from the patched RTL to GDS in `build/compact`; `make compact-TARGET` runs any other target for it, and `make compact-scope`, `compact-bands`, `compact-report`, `compact-check-floorplan` and `compact-signoff` are its own |
| `make compact_m1` | the lane-status revision from the compact layout and the gate list to GDS in `build/compact_m1`; `make compact_m1-scope`, `compact_m1-own-checks`, `compact_m1-compare`, `compact_m1-equivalence`, `compact_m1-equivalence-compact`, `compact_m1-image` and `compact_m1-signoff`, and the bad inputs `compact_m1-edit-bad`, `compact_m1-splice-bad`, `compact_m1-compare-bad` and `compact_m1-check-floorplan-bad` |
| `make deep` | the deep derivative from the thrice-patched RTL to GDS in `build/deep`; `make deep-TARGET` runs any other target for it, and `make deep-src`, `deep-test`, `deep-report`, `deep-bands`, `deep-check-floorplan`, `deep-own-checks`, `deep-function` and `deep-signoff` are its own, with the bad inputs `deep-check-floorplan-bad`, `deep-bands-bad` and `deep-clock-lead-bad` |
| `make low-power` | the low-power revision from the gated RTL to GDS in `build/low_power`; `make low-power-TARGET` runs any other target for it, and `make low-power-src`, `low-power-test`, `low-power-report`, `low-power-own-checks`, `low-power-function` (lane gate rule, lockstep and gating benches), `low-power-rtl-equivalence` and `low-power-signoff` are its own, with the bad inputs of `low-power-bad-inputs` |
| `make power-breakdown-production`, `make power-windows-production` | the production revision's power check with its breakdown by unit and bank, and over the full-rate and idle windows (`-low_power` for the low-power revision) |
| `make tree-reference` | a report of the register that each port budget takes as reference when the flow reads the constraints again after the tree (`fast-` and `compact-tree-reference` for those revisions) |
| `make views` | hand-off views of the nine revisions: LEF abstract, Liberty of three corners, netlist, GDS, SPEF and the stand-alone SDC of each mode, and the spare-cell lists of the compact and deep revisions |
| `make check-views` | each hand-off SDC read in a fresh timer at the slow and fast corners, the timing models read for arcs from an input to an output, and each abstract read against its layout |
| `make top-trial` | a small chip top with the block's abstract and monitor cells in the keep-out, placed and routed (`TOP_TRIAL_REVISION=compact`, `compact_m1` or `deep` for those abstracts) |
| `make ci` | what CI runs: the test command, the gate-rule check, placement, the floorplan check, equivalence of the placed netlist, and the early sign-off, then placement, the floorplan check and the early sign-off of the fast revision, the lock, design and bench checks of `production_b` on its patched copies, and placement, the floorplan check and the early sign-off of the compact revision, the lock, design and bench checks of `compact_m1` on its patched copies, the bad gate lists of its edit script, the lock, design and bench checks of `deep` on its thrice-patched copies with its placement, floorplan check, equivalence of the placed netlist and early sign-off, and the lock, design and bench checks of `low_power` on its gated RTL with the lockstep and gating benches, its placement, floorplan check against the released layout, equivalence of the placed netlist and early sign-off |
| `make signoff` | the nine revisions from the RTL to GDS, their sign-offs side by side (at most four at once), every own check, the view checks and the top trials of the base, compact, `compact_m1` and deep abstracts |

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | self-checking testbench, reference model, own check benches |
| `constraints/` | SDC of the modes `func` and `shift`, and of the production and fast revisions |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS, ECO and view stages, and the fast, compact, deep and low-power revisions' settings |
| `eco/` | RTL, model and test patches of the lanes-off revisions and of `compact_m1`, and its gate list (the production revision has none) |
| `variants/` | RTL, model and test patches of the deep derivative, applied after those of `eco/`, and the clock-gate patch of the low-power revision, applied to the released RTL |
| `scripts/` | own checks that the sign-off command does not make |
| `signoff/` | sign-off configurations of the nine revisions, the power window configurations of the production and low-power revisions, and the locked limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records of the deciding runs |
| `tests/cases/` | bad inputs that show each own check failing |
| `tools/` | tool versions, synthesis script and command lines |
