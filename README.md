# Malegaon-IAG

Malegaon-IAG is the segment-packing ingress aggregator of a 9.6 Tb/s switch ASIC. It takes one segment a cycle from a MAC cluster of up to 64 channels, packs each channel's segments into full 512-bit words for the ingress pipe, and passes the 576-bit egress bus through from east to west. A double-buffered calendar of 128 entries grants the slots, and registers and counters sit behind AHB-Lite. It is built flat as one level, `iag`, on ASAP7 with the yield-approved reduced cell list, at 1.0 GHz.

![Routed layout](runs/iag_routed.png)

The routed release database (run R14): banks in grey along the north and south edges, register columns at the west and east edges, the packer in the centre, flops orange, buffers green, clock gates magenta and other logic blue. The placed design of run P1 is in `runs/iag_placed.png`.

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the design review (`doc/design_review.rst`), the verification record (`doc/verification.rst`) and the integration notes (`doc/integration.rst`). Runs and their records are in `runs/`.

## Status

Signed off by the `signoff` command, with every check of the project's own passing, and released as 1.1. The release run R14 built commit `5f23118` from a clean clone with an empty build folder, and `make signoff` ended without an error: removed cells, SLVT share, scan shift, four-state simulation, clock report and pin order pass, and its `signoff run` ended in SIGNOFF PASS (30 passed). The checkout was moved to commit `6075914` ahead of the sign-off step, which adds only `runs/signoff.csv`, recorded by `signoff run --record` from run R13's database. R13 is the same commit run from R10's placement, and its layout equals R14's. `signoff/pending` is empty.

Since release 1.0 (run R10), the clock tree step gives a slower leaf buffer to every leaf whose port registers come early (plan, section Clock tree). In R10 the egress bus's east stage was 30.5 ps ahead of the mean `core_clk` arrival at SS, outside the project's own 30 ps. In R14 the port registers lie within 24.7 ps of the mean at SS. The design is flat, so there is no flat-timing check across levels.

The RTL was frozen at commit `911ef7d`, and one change followed from run R5's setup report: each merge slice of the packer keeps its own copy of the rotation selects (commit `fc65873`). The SDC's flow mode limits every net to 24 loads before routing (plan, section Repair margins). In R14 the ECO added 7 hold buffers in one round.

Figures are from the release run R14 and equal R13's.

| Target | Requirement | Measured | Commit and run |
|---|---|---|---|
| Throughput | 300 Gb/s at every frame size | 340 Gb/s line rate, lowest phase (65 bytes) | `5f23118`, run R14 |
| Word latency | at most 7 cycles | 3 cycles | `5f23118`, run R14 |
| Size | about 48,000 instances, `CAL_DEPTH` 64 to 128 | 22,747 cells at synthesis with `CAL_DEPTH` 128, 33,705 cells placed and routed (73,112 instances with taps and fill) | `5f23118`, run R14 |
| core_clk at SS | 1.0 GHz | +18.5 ps setup slack (sign-off) | `5f23118`, run R14 |
| Hold, every mode and corner | 0 ps | +0.3 ps (FF) | `5f23118`, run R14 |
| Slew, capacitance | 0.32 ns | worst 287.1 ps at SS and 17.7 fF against 23.0 fF, no pin over | `5f23118`, run R14 |
| Port-register skew | 50 ps (sign-off), 30 ps (own clock report) | 24.7 / 19.7 / 18.3 ps from the mean at SS / TT / FF | `5f23118`, run R14 |
| Clock slew | 60 ps | 54.9 ps at TT (own clock report and sign-off) | `5f23118`, run R14 |
| Router violations, DRC, LVS | none | 0, pass, pass | `5f23118`, run R14 |
| hclk | 250 MHz | met | `5f23118`, run R14 |
| Removed cells | 0 at every stage | 0 from synthesis to the ECO's database | `5f23118`, run R14 |
| SLVT share | at most 28% | 0.38% routed | `5f23118`, run R14 |
| Outline | about 1.5:1, from 46%; die at most 13,232 um2 | 90.288 x 135.540 um core, 1.50:1, 46.0% at floorplan, 56.1% routed with the banks; die 94.608 x 139.860 um (13,231.9 um2) | `5f23118`, run R14 |
| Power | | 86.4 mW on the workload, 64.4 mW of it in the banks | `5f23118`, run R14 |
| Static drop | 3% per rail | 2.19% on VSS, 1.30% on VDD, each bank at its Liberty power plus 2.5 mW | `5f23118`, run R14 |
| Coverage | 90% of lines and branches | 99.5% lines, 99.4% branches | `5f23118`, run R14 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 caught | `5f23118`, run R14 |
| Timing models | within 10 ps of flat timing | 6.7 / 8.6 / 7.9 ps worst at slow / typical / fast | `dc7834b`, run R14 (`make views`) |

## Release

Release 1.1 is the commit that adds its record (`runs/r14-release.rst`). Its layout was built by `make signoff` from commit `5f23118`, and `make views` and `signoff run --release` ran from commit `dc7834b`. Both differ from the release only in documents and run records. The hand-off views are written by `make views` into `build/flow/views/`: the routed database, GDS, LEF, the netlist with and without supplies, a Liberty model and a SPEF for each corner, and the SDC of each mode. The integration notes describe them and how they were checked. The pin order files in `doc/pins/` equal the ones written from the release database. The release run, its verdicts and figures are recorded in `runs/r14-release.rst`.

Release 1.0 (commit `b1e1afb`, run R10) had the same pins and outline. Its port registers were 30.5 ps from the mean at SS (`runs/r10-release.rst`).

## Open

- Hold at FF has 0.3 ps of room after the ECO (sign-off), on a scan hop between two calendar entries (`g_entry[80]` to `g_entry[85]`), and 2.1 ps on the packer-to-tagger word slices. The routed base missed hold by 1.7 ps on 7 endpoints, which the ECO repaired.
- The timing models agree with flat timing within 8.6 ps at the typical corner (`ahb_hwdata[0]` setup), which leaves 1.4 ps of the 10 ps tolerance.
- The ECO routes every signal net again in each round, which moves the last paths by a few picoseconds either way (R5, R6, R13). Routing only the touched nets (`ECO_INCREMENTAL_ROUTE=1`) stops on DRT-1231 and then stands at 2,610 router markers, starting from 341 markers that a reloaded routed database shows although the router had closed at 0 (run R7's record).
- The clock report's bad case is an unrouted DEF, so it exercises the estimate branch of the script and not the extraction of a routed block.
- The scan shift simulation and the four-state simulation pass. Icarus treats X optimistically, so the four-state pass is weaker than it reads.

## Test

    make ci

runs what CI runs (`.ci/run` calls it) and ends with a line `N passed, N failed`:

- `signoff run signoff/iag.toml --only lock,design,bench,mutants`
- the flow through global placement (`make place`), with the removed-cell, SLVT and utilization counts at every stage (`make checks`)
- the floorplan and scan check and its bad cases (`make check-floorplan`, `make check-floorplan-cases`), and the bad cases of the project's other scripts: counts, scan shift, clock report, four-state, model check, pin order and the ECO's checks (`make check-scripts`)
- `signoff run --early` on the placed database (`make early`), which fails on an unconstrained endpoint or a constraint that matches nothing

`make signoff` rebuilds the level from the RTL to GDS, runs the ECO stage on the routed database (`make eco`, `flow/eco/eco.tcl`), and then runs the project's own checks (`checks`, `scan-sim`, `four-state`, `clock-report`, `pin-order`) and the whole `signoff run` on the ECO's database. It takes about 100 minutes on the default of 7 threads (`NUM_CORES`), at which the flow repeats exactly. `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode) into `build/flow/views/`, checks the Liberty models against flat timing, and writes the pin order of each edge into `build/flow/pins/`, as the integration notes (`doc/integration.rst`) describe. Sign-off holds the committed pin order in `doc/pins/` equal to the rebuilt one. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make power-grid`, `make picture`, `make routed-picture`, `make bench`, `make coverage`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout as installed, with the ASAP7 platform of the flow.
