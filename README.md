# Warrigal-ENC

Warrigal-ENC is the hit-map output encoder of a tracker pixel readout chip in
IHP SG13G2. It takes region records from eight column-bus ports, buffers them
per lane in SRAM by trigger, encodes each hit map in the shorter of a raw and
a binary-tree code, and stitches the four lanes into 64-bit frames for the
link serializers. It runs at 133 MHz with about 38,000 standard cells and
eight SRAM macros, as one hardened block named `warrigal_enc`.

![Final layout](doc/layout.png)

The picture is the routed layout with the TopMetal1 straps left out. It is
made by `flow/final_image.tcl` and reduced to 900 pixels wide.

## Targets and results

The next table holds the targets of the specification against the measured
results. Every figure names the run that gave it. The runs are listed in
`runs/README.rst`.

| target | limit | measured | run |
|---|---|---|---|
| clock period | 7.5 ns | met, setup slack +0.862 ns (slow corner) | R04 |
| placed setup slack | >= -0.375 ns | +1.148 ns, TNS 0 (slow corner) | R04, placement |
| hold, 40 ps uncertainty | slack >= 0 | +0.052 ns (fast corner) | R04 |
| max transition, core nets | 1.2 ns | no violation (electrical check) | R04 |
| clock-path transition | 0.6 ns | 0.273 ns worst tree pin (slow) | R04, own check |
| clock skew | <= 0.6 ns | 0.252 ns (slow), 0.184 ns (fast) | R04, own check |
| static IR drop per rail | <= 3% | 0.24% VDD, 0.13% VSS | R04 |
| hold cells | < 8% of cell area | 0.20% | R04, own check |
| record rate | 100% | 101% | R04, bench `test=workload` |
| link rate | 100% | 100% | R04, bench `test=workload` |
| read-to-frame latency | <= 8 cycles | 7 cycles | R04, bench `test=workload` |
| utilization at the floorplan | 52% | 51.95% | R04 |
| outline | about 3:1 | die 2664.00 x 892.08 um, core 3.04:1 | R04 |
| keep-out | no cells, no Metal1-4 | empty | R04, own check |
| scan | 6 chains | 6 chains of 1183 to 1184 flops, flushed | R04, own check |
| cells | 66,000 ceiling | 37,809 synthesized, 47,009 placed | R04 |
| coverage | 90% lines and branches | passed | R04 |
| mutants | 26 of 30, 14 of 20 control | passed | R04 |

Run R04 is the whole sign-off run recorded in `runs/signoff.csv`, on the
layout that `make signoff` built from commit fc83a58. Power on the workload
run is 82.0 mW. The record rate counts records accepted at the ports, which
the two port slots of a lane let run slightly ahead of the write rate at the
start of the window, so it can read above 100%.

## Status

The base revision is closed. The whole sign-off run R04 gave SIGNOFF PASS, and
the own checks that the command does not make (scan flush of the routed
netlist, four-state check, hold cell area, utilization and keep-out,
TopMetal2 spacing, clock-tree slew and skew) pass on the final layout. The
RTL is frozen, and the outline with it (specification, section 12).

Open work:

- The production revision (hold uncertainty 60 ps, transition limit 0.8 ns)
  is not built. Its ECO stage, configuration and sign-off are to come.
- The hand-off views of the base revision come from `make views`
  (`doc/integration.rst`). They are built from the flow's own extraction,
  whose clock-to-output reads 6 to 19 ps later on the hold side than the
  sign-off command's, so a top timed with them sees hold slightly better.
- The known limits of the design are listed in the review table
  (`doc/design_review.rst`, section 2).

The static IR drop is read with ideal supplies on every TopMetal1 pin of the
block. The chip top adds its own drop, and the 3% limit is shared between
the levels.

## Building

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. All results are rebuilt from the committed files.

| command | result |
|---|---|
| `make test` | lock, design rules, testbench, mutants and coverage (the CI test command) |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make gds` | clock tree, routing, finishing and the GDS |
| `make views` | hand-off views: LEF abstract, Liberty of three corners, netlist, GDS, SPEF and SDC |
| `make ci` | what CI runs: the test command, placement, the floorplan check, equivalence of the placed netlist, and the early sign-off |
| `make signoff` | every stage to GDS, the whole sign-off, then the own checks |

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | self-checking testbench, reference model, own check benches |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS stages |
| `scripts/` | own checks that the sign-off command does not make |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records of the deciding runs |
| `tests/cases/` | bad inputs that show each own check failing |
| `tools/` | tool versions, synthesis script and command lines |
