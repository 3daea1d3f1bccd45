# Malegaon-IAG

Malegaon-IAG is the segment-packing ingress aggregator of a 9.6 Tb/s switch ASIC. It takes one segment a cycle from a MAC cluster of up to 64 channels, packs each channel's segments into full 512-bit words for the ingress pipe, and passes the 576-bit egress bus through from east to west. A double-buffered calendar of 128 entries grants the slots, and registers and counters sit behind AHB-Lite. It is built flat as one level, `iag`, on ASAP7 with the yield-approved reduced cell list, at 1.0 GHz.

![Routed layout](runs/iag_routed.png)

The routed release database (run R10, the same layout as run R8): banks in grey along the north and south edges, register columns at the west and east edges, the packer in the centre, flops orange, buffers green, clock gates magenta and other logic blue. The placed design of run P1 is in `runs/iag_placed.png`.

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the design review (`doc/design_review.rst`), the verification record (`doc/verification.rst`) and the integration notes (`doc/integration.rst`). Runs and their records are in `runs/`.

## Status

Signed off by the `signoff` command, and released as 1.0. The release run R10 built commit `db12a18` from a clean clone with an empty build folder, and the `signoff run` inside `make signoff` ended in SIGNOFF PASS (30 passed). `make views` and `signoff run --release` then ran from commit `b1e1afb`, which changes only documents and the views target. `signoff/pending` is empty. The flow repeats exactly at its default of 7 threads, so R10's layout equals that of run R8, from which `runs/signoff.csv` was recorded.

One target of the project's own is missed. The clock report puts the port registers within 30 ps of the mean `core_clk` arrival, and at SS the egress bus's east stage (`u_egress.east_q[125]`) is 30.5 ps early, so `make signoff` exits with an error at its clock report. Sign-off measures the same 30.5 ps against its own bar of 50 ps, which is met. Until commit `db12a18` the clock report timed the tree without its wire parasitics and read 21.0 ps on the same layout. The design is flat, so there is no flat-timing check across levels.

The RTL was frozen at commit `911ef7d`, and one change followed from run R5's setup report: each merge slice of the packer keeps its own copy of the rotation selects (commit `fc65873`). The base flow closes without ECO repair since the SDC's flow mode limits every net to 24 loads before routing (plan, section Repair margins).

Figures are from the release run R10 and equal R8's.

| Target | Requirement | Measured | Commit and run |
|---|---|---|---|
| Throughput | 300 Gb/s at every frame size | 340 Gb/s line rate, lowest phase (65 bytes) | `db12a18`, run R10 |
| Word latency | at most 7 cycles | 3 cycles | `db12a18`, run R10 |
| Size | about 48,000 instances, `CAL_DEPTH` 64 to 128 | 22,747 cells at synthesis with `CAL_DEPTH` 128, 33,634 cells placed and routed (72,980 instances with taps and fill) | `db12a18`, run R10 |
| core_clk at SS | 1.0 GHz | +19.9 ps setup slack (sign-off), no ECO repair | `db12a18`, run R10 |
| Hold, every mode and corner | 0 ps | +1.3 ps (FF) | `db12a18`, run R10 |
| Slew, capacitance | 0.32 ns | worst 298.8 ps at SS and 11.6 fF against 23.0 fF, no pin over | `db12a18`, run R10 |
| Port-register skew | 50 ps (sign-off), 30 ps (own clock report) | 30.5 / 23.2 / 19.3 ps from the mean at SS / TT / FF; the own target is missed at SS | `db12a18`, run R10 |
| Clock slew | 60 ps | 59.4 ps at SS (own clock report), 53.9 ps at TT (sign-off) | `db12a18`, run R10 |
| Router violations, DRC, LVS | none | 0, pass, pass | `db12a18`, run R10 |
| hclk | 250 MHz | met | `db12a18`, run R10 |
| Removed cells | 0 at every stage | 0 from synthesis to the ECO's database | `db12a18`, run R10 |
| SLVT share | at most 28% | 0.36% routed | `db12a18`, run R10 |
| Outline | about 1.5:1, from 46%; die at most 13,232 um2 | 90.288 x 135.540 um core, 1.50:1, 46.0% at floorplan, 56.2% routed with the banks; die 94.608 x 139.860 um (13,231.9 um2) | `db12a18`, run R10 |
| Power | | 86.7 mW on the workload, 64.4 mW of it in the banks | `db12a18`, run R10 |
| Static drop | 3% per rail | 2.19% on VSS, 1.30% on VDD, each bank at its Liberty power plus 2.5 mW | `db12a18`, run R10 |
| Coverage | 90% of lines and branches | 99.5% lines, 99.4% branches | `db12a18`, run R10 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 caught | `db12a18`, run R10 |
| Timing models | within 10 ps of flat timing | 6.4 / 8.0 / 7.1 ps worst at slow / typical / fast | `b1e1afb`, run R10 (`make views`) |

## Release

Release 1.0 is commit `b1e1afb`. Its layout was built by `make signoff` from commit `db12a18`, which differs from it only in documents and the views target. The hand-off views are written by `make views` into `build/flow/views/`: the routed database, GDS, LEF, the netlist with and without supplies, a Liberty model and a SPEF for each corner, and the SDC of each mode. The integration notes describe them and how they were checked. The pin order files in `doc/pins/` equal the ones written from the release database. The release run, its verdicts and figures are recorded in `runs/r10-release.rst`.

## Open

- The port registers of `core_clk` spread 30.5 ps from their mean at SS, against the project's own target of 30 ps. All registers more than 25 ps early belong to the egress bus's east stage (`u_egress.east_q`, 422 of them), which the tree reaches sooner than the rest. `make signoff` fails at its clock report for this reason although sign-off passes. One attempt, a buffer ahead of the stage's own leaves (run R11), brought the skew to 29.7 ps but put the clock slew over 60 ps elsewhere, and was not taken.
- The ECO routes every signal net again in each round, which moves the last paths by about 6 ps either way (R5, R6). Routing only the touched nets (`ECO_INCREMENTAL_ROUTE=1`) stops on DRT-1231 and then stands at 2,610 router markers, starting from 341 markers that a reloaded routed database shows although the router had closed at 0 (run R7's record). R8 needed no ECO round.
- Hold at FF has 1.3 ps of room, on the packer-to-tagger word slices.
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
