# Malegaon-IAG

Malegaon-IAG is the segment-packing ingress aggregator of a 9.6 Tb/s switch ASIC. It takes one segment a cycle from a MAC cluster of up to 64 channels, packs each channel's segments into full 512-bit words for the ingress pipe, and passes the 576-bit egress bus through from east to west. A double-buffered calendar of 128 entries grants the slots, and registers and counters sit behind AHB-Lite. It is built flat as one level, `iag`, on ASAP7 with the yield-approved reduced cell list, at 1.0 GHz.

![Routed layout](runs/iag_routed.png)

The routed design after the ECO (run R5): banks in grey along the north and south edges, register columns at the west and east edges, the packer in the centre, fill in blue. The placed design of run P1 is in `runs/iag_placed.png`.

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the design review (`doc/design_review.rst`), the verification record (`doc/verification.rst`) and the integration notes (`doc/integration.rst`). Runs and their records are in `runs/`.

## Status

Not signed off. The RTL was frozen at commit `911ef7d`, and one change followed from run R5's setup report: each merge slice of the packer now keeps its own copy of the rotation selects (commit `fc65873`). Run R5 rebuilt the block from the frozen commit to GDS, repaired it by the ECO stage and passed every check of the whole `signoff run` but slack: setup at SS missed by 3.9 ps on one endpoint in the packer's merge. That miss stands in `signoff/pending`, and R5's database is the best one that sign-off has judged, though its RTL is now one change behind.

Run R7 built the current RTL with repair margins derived from R5's global-route to extraction shift (plan, section Repair margins). Its routed base meets setup (+5.0 ps at SS) and hold (+2.4 ps at FF) before any ECO, with 36 pins over the slew limit on the calendar's select nets. After the ECO's first round, setup was +2.3 ps and hold +0.8 ps, but 41 pins were over the slew limit, because the ECO's slew repair sees too few of them. The second round and sign-off did not finish, so the table below still gives R5 where R7 has no figure. The design is flat, so there is no flat-timing check across levels.

| Target | Requirement | Measured | Commit and run |
|---|---|---|---|
| Throughput | 300 Gb/s at every frame size | 340 Gb/s line rate, lowest phase (65 bytes) | `911ef7d`, run R5 |
| Word latency | at most 7 cycles | 3 cycles | `911ef7d`, run R5 |
| Size | about 48,000 instances, `CAL_DEPTH` 64 to 128 | 22,755 cells at synthesis with `CAL_DEPTH` 128, 33,541 cells routed | `8f31622`, run R7 |
| core_clk at SS | 1.0 GHz | -3.9 ps after the ECO, 1 endpoint (sign-off); +5.0 ps on the routed base before the ECO (the ECO's extraction) | `25da017`, run R5; `8f31622`, run R7 |
| Hold, every mode and corner | 0 ps | +3.0 ps (FF) | `25da017`, run R5 |
| Slew, capacitance | 0.32 ns | no pin over after the ECO (R5); 36 pins over on R7's routed base, 41 after its first ECO round | `25da017`, run R5; `8f31622` and `5c88e40`, run R7 |
| Port-register skew | 30 ps | 27.3 / 20.4 ps from the mean at SS / TT | `25da017`, run R5 |
| Clock slew | 60 ps | 44.9 ps at SS | `25da017`, run R5 |
| Router violations, DRC, LVS | none | 0, pass, pass | `25da017`, run R5 |
| hclk | 250 MHz | met | `25da017`, run R5 |
| Removed cells | 0 at every stage | 0 from synthesis to the ECO's database | `25da017`, run R5 |
| SLVT share | at most 28% | 0.42% routed | `25da017`, run R5 |
| Outline | about 1.5:1, from 46%; die at most 13,232 um2 | 90.288 x 135.540 um core, 1.50:1, 45.9%; die 94.608 x 139.860 um (13,231.9 um2) | `911ef7d`, run R5 |
| Power | | 86.8 mW on the workload, 64.5 mW of it in the banks | `25da017`, run R5 |
| Static drop | 3% per rail | 2.18% on the worse rail, each bank at its Liberty power plus 2.5 mW | `25da017`, run R5 |
| Coverage | 90% of lines and branches | 99.5% lines, 99.4% branches | `911ef7d`, run R5 |
| Mutants | 26 of 30 and 14 of 20 | 49 of 50 caught | `911ef7d`, run R5 |

## Open

- Sign-off of the current RTL. R7's routed base meets setup and hold before the ECO, and still did after the ECO's first round (+2.3 ps, +0.8 ps), but 41 pins on the calendar's select nets (eight BUFx8 nets of 50 or more loads) are over the slew limit. They need a fix in the base flow. The whole sign-off of R7 was not run, so the block is not signed off and `signoff/pending` still holds R5's setup miss.
- The ECO routes every signal net again in each round, which moves the last paths by about 6 ps either way (R5, R6). Routing only the touched nets (`ECO_INCREMENTAL_ROUTE=1`) stops on DRT-1231 and then stands at 2,610 router markers, starting from 341 markers that a reloaded routed database shows although the router had closed at 0 (run R7's record).
- Release 1.0 has not been made. The hand-off views, the model check and the pin order files were built from R5's database only (`doc/pins/`), and the pin order must be taken again from the release database.
- The scan shift simulation and the four-state simulation pass. Icarus treats X optimistically, so the four-state pass is weaker than it reads.

## Test

    make ci

runs what CI runs (`.ci/run` calls it) and ends with a line `N passed, N failed`:

- `signoff run signoff/iag.toml --only lock,design,bench,mutants`
- the flow through global placement (`make place`), with the removed-cell, SLVT and utilization counts at every stage (`make checks`)
- the floorplan and scan check and its bad cases (`make check-floorplan`, `make check-floorplan-cases`), and the bad cases of the project's other scripts: counts, scan shift, clock report, four-state, model check, pin order and the ECO's checks (`make check-scripts`)
- `signoff run --early` on the placed database (`make early`), which fails on an unconstrained endpoint or a constraint that matches nothing

`make signoff` rebuilds the level from the RTL to GDS, runs the ECO stage on the routed database (`make eco`, `flow/eco/eco.tcl`), and then runs the project's own checks (`checks`, `scan-sim`, `four-state`, `clock-report`, `pin-order`) and the whole `signoff run` on the ECO's database. It takes about two hours on 10 to 14 threads. `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode) into `build/flow/views/`, checks the Liberty models against flat timing, and writes the pin order of each edge into `build/flow/pins/`, as the integration notes (`doc/integration.rst`) describe. Sign-off holds the committed pin order in `doc/pins/` equal to the rebuilt one. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make power-grid`, `make picture`, `make routed-picture`, `make bench`, `make coverage`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout as installed, with the ASAP7 platform of the flow.
