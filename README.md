# Malegaon-IAG

Malegaon-IAG is the segment-packing ingress aggregator of a 9.6 Tb/s switch ASIC. It takes one segment a cycle from a MAC cluster of up to 64 channels, packs each channel's segments into full 512-bit words for the ingress pipe, and passes the 576-bit egress bus through from east to west. A double-buffered calendar of 128 entries grants the slots, and registers and counters sit behind AHB-Lite. It is built flat as one level, `iag`, on ASAP7 with the yield-approved reduced cell list, at 1.0 GHz.

![Routed layout](runs/iag_routed.png)

The routed design after the ECO (run R5): banks in grey along the north and south edges, register columns at the west and east edges, the packer in the centre, fill in blue. The placed design of run P1 is in `runs/iag_placed.png`.

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the design review (`doc/design_review.rst`), the verification record (`doc/verification.rst`) and the integration notes (`doc/integration.rst`). Runs and their records are in `runs/`.

## Status

Not signed off. The RTL is frozen (commit `911ef7d`). Run R5 rebuilt the block from that commit to GDS, repaired it by the ECO stage and passed every check of the whole `signoff run` but slack: setup at SS misses by 3.9 ps on one endpoint in the packer's merge. That miss stands in `signoff/pending`. The design is flat, so there is no flat-timing check across levels.

| Target | Requirement | Measured | Commit and run |
|---|---|---|---|
| Throughput | 300 Gb/s at every frame size | 340 Gb/s line rate, lowest phase (65 bytes) | `911ef7d`, run R5 |
| Word latency | at most 7 cycles | 3 cycles | `911ef7d`, run R5 |
| Size | about 48,000 instances, `CAL_DEPTH` 64 to 128 | 22,751 cells at synthesis with `CAL_DEPTH` 128, 33,619 cells routed | `911ef7d`, run R5 |
| core_clk at SS | 1.0 GHz | -3.9 ps after the ECO, 1 endpoint | `25da017`, run R5 |
| Hold, every mode and corner | 0 ps | +3.0 ps (FF) | `25da017`, run R5 |
| Slew, capacitance | 0.32 ns | no pin over | `25da017`, run R5 |
| Port-register skew | 30 ps | 27.3 / 20.4 ps from the mean at SS / TT | `25da017`, run R5 |
| Clock slew | 60 ps | 44.9 ps at SS | `25da017`, run R5 |
| Router violations, DRC, LVS | none | 0, pass, pass | `25da017`, run R5 |
| hclk | 250 MHz | met | `25da017`, run R5 |
| Removed cells | 0 at every stage | 0 from synthesis to the ECO's database | `25da017`, run R5 |
| SLVT share | at most 28% | 0.42% routed | `25da017`, run R5 |
| Outline | about 1.5:1, from 46% | 90.288 x 135.540 um core, 1.50:1, 45.9% | `911ef7d`, run R5 |
| Power | | 86.8 mW on the workload, 64.5 mW of it in the banks | `25da017`, run R5 |
| Static drop | 3% per rail | 2.18% on the worse rail, each bank at its Liberty power plus 2.5 mW | `25da017`, run R5 |
| Coverage | 90% of lines and branches | 99.5% lines, 99.4% branches | `911ef7d`, run R5 |
| Mutants | 26 of 30 and 14 of 20 | 49 of 50 caught | `911ef7d`, run R5 |

## Open

- Setup at SS, -3.9 ps on one endpoint (run R5). The ECO repaired setup to +2.2 ps before routing, and routing every net again took 6 ps back. An ECO that aimed 15 ps over routed to -5.6 ps on two endpoints (run R6), so the ECO aims at 0 again. A second ECO round on the routed result, or a fix of the packer's merge-context fanout, is the next step.
- The hand-off views were built and checked on R1's database, not yet on R5's.
- The scan shift simulation and the four-state simulation pass. Icarus treats X optimistically, so the four-state pass is weaker than it reads.

## Test

    make ci

runs what CI runs (`.ci/run` calls it) and ends with a line `N passed, N failed`:

- `signoff run signoff/iag.toml --only lock,design,bench,mutants`
- the flow through global placement (`make place`), with the removed-cell, SLVT and utilization counts at every stage (`make checks`)
- the floorplan and scan check and its bad cases (`make check-floorplan`, `make check-floorplan-cases`), and the count scripts' bad cases (`make check-scripts`)
- `signoff run --early` on the placed database (`make early`), which fails on an unconstrained endpoint or a constraint that matches nothing

`make signoff` rebuilds the level from the RTL to GDS, runs the ECO stage on the routed database (`make eco`, `flow/eco/eco.tcl`), and then runs the project's own checks (`checks`, `scan-sim`, `four-state`, `clock-report`) and the whole `signoff run` on the ECO's database. It takes about two hours on 10 to 14 threads. `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode) into `build/flow/views/`, as the integration notes (`doc/integration.rst`) describe. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make power-grid`, `make picture`, `make routed-picture`, `make bench`, `make coverage`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout as installed, with the ASAP7 platform of the flow.
