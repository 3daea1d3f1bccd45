# Malegaon-IAG

Malegaon-IAG is the segment-packing ingress aggregator of a 9.6 Tb/s switch ASIC. It takes one segment a cycle from a MAC cluster of up to 64 channels, packs each channel's segments into full 512-bit words for the ingress pipe, and passes the 576-bit egress bus through from east to west. A double-buffered calendar of 128 entries grants the slots, and registers and counters sit behind AHB-Lite. It is built flat as one level, `iag`, on ASAP7 with the yield-approved reduced cell list, at 1.0 GHz.

![Routed layout](runs/iag_routed.png)

The routed database of release 2.0 (run R25, whose DEF and netlist equal the release run R27's): banks in grey along the north and south edges, register columns at the west and east edges, the packer in the centre, flops orange, buffers green, clock gates magenta, other logic blue and the spare cells black. The placed design of run R25 (R23's) is in `runs/iag_placed.png`.

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the design review (`doc/design_review.rst`), the verification record (`doc/verification.rst`) and the integration notes (`doc/integration.rst`). Runs and their records are in `runs/`.

## Status

Release 2.0 is the next base of the block: release 1.2's writable event counters and saturating error counters are in the RTL, the reference model and the bench (interface specification, section Registers), and the block carries 1,422 spare cells in 72 clusters for metal-only fixes (plan, section Spare cells). It is closed from synthesis with the floorplan, outline, pins and pin order of 1.1; the committed pin order in `doc/pins/` equals the rebuilt one.

Release 2.0 is signed off: in the release run R27, a clean clone of commit `dc19521` kept at that commit, `make signoff` ended in SIGNOFF PASS (30 passed, the pending list empty) with every own check passing, `make views` passed, and `signoff run signoff/iag.toml --release` passed (`runs/r27-release.rst`).

Against the first 2.0 build (R21), `word_data` now keeps the last issued word through a core reset (interface specification, section Packing), and the bench checks that in every cycle; the flow times `scan_en` and `test_mode` into the `hclk` flops and clock gates; sign-off's list of unread inputs names exactly the three that the RTL leaves unread; the spare insertion makes sure of a register field's spares around every register flop; and the timing ECO splits a clock leaf whose routed slew is over the limit. Runs R22 to R25 found and mended the last two (`runs/r22-word-reset.rst`).

## Targets

Figures are from the release run R27, on the database of release 2.0 built from commit `dc19521`, unless the row says otherwise.

| Target | Requirement | Measured | Commit and run |
|---|---|---|---|
| Throughput | 300 Gb/s at every frame size | 340 Gb/s line rate, lowest phase (65 bytes) | `dc19521`, run R27 |
| Word latency | at most 7 cycles | 3 cycles | `dc19521`, run R27 |
| Size | about 48,000 instances, `CAL_DEPTH` 64 to 128 | 23,334 cells at synthesis with `CAL_DEPTH` 128; 34,693 function cells placed and routed, and beside them the 1,422 spare cells (36,115 in all, 76,117 instances with taps and fill) | `dc19521`, run R27 |
| Spare cells | fixes of a few gates anywhere within about 15 um; a register field (about 40 gates, 8 flops) within about 25 um of the register logic | 72 clusters, 1,422 cells, 163 um2 (3.2% of the cell area); every function cell within 10.8 um of a cluster (21.1 um in the bank channels); at least 56 spare gates and 9 spare flops within 25 um of each register flop | `dc19521`, run R27 |
| core_clk at SS | 1.0 GHz | +28.3 ps setup slack (sign-off) | `dc19521`, run R27 |
| Hold, every mode and corner | 0 ps | +0.1 ps (FF) | `dc19521`, run R27 |
| Slew, capacitance | 0.32 ns | no pin over either limit (sign-off, electrical) | `dc19521`, run R27 |
| Port-register skew | 50 ps (sign-off), 30 ps (own clock report) | 9.9 ps from the mean at SS, 9.2 ps at FF (own clock report) | `dc19521`, run R27 |
| Clock slew | 60 ps | 45.9 ps at TT (sign-off) | `dc19521`, run R27 |
| Router violations, DRC, LVS | none | 0, pass, pass | `dc19521`, run R27 |
| hclk | 250 MHz | met | `dc19521`, run R27 |
| Removed cells | 0 at every stage | 0 from synthesis to the signed-off database | `dc19521`, run R27 |
| SLVT share | at most 28% | 0.37% routed | `dc19521`, run R27 |
| Outline | about 1.5:1, from 46%; die at most 13,232 um2 | kept from 1.1: 90.288 x 135.540 um core, 46.3% as sized, 58.1% routed with the banks; die 94.608 x 139.860 um (13,231.9 um2) | `dc19521`, run R27 |
| Power | | 86.1 mW on the workload, 64.4 mW of it in the banks | `dc19521`, run R27 |
| Static drop | 3% per rail | 2.18% worst rail | `dc19521`, run R27 |
| Coverage | 90% of lines and branches | 100% of lines and branches | `dc19521`, run R27 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 caught | `dc19521`, run R27 |
| Timing ECO | routes only the nets that it changes | 25 nets routed again of 36,205 | `dc19521`, run R27 |
| Timing models | within 10 ps of flat timing | 4.6 / 7.3 / 7.5 ps worst at slow / typical / fast | `dc19521`, run R27 (`make views`) |
| Sign-off | SIGNOFF PASS on `signoff/iag.toml` with an empty pending list | SIGNOFF PASS: 30 passed | `dc19521`, run R27 |

## Release 2.0 against release 1.2

Release 1.2 is the functional ECO of run R18 on the 1.1 database; release 2.0 is run R27. Both have the same pins and outline, and the same function but for `word_data` through a core reset.

| Figure | 1.2 (R18) | 2.0 (run R27) |
|---|---|---|
| Cells at synthesis | 22,895 (the patched RTL, synthesised for the equivalence check) | 23,334 |
| Spare cells | none | 1,422 in 72 clusters, 163 um2 |
| Function cells placed and routed | 34,158 | 34,693 |
| Cell area (sign-off, spares included) | 4,980.1 um2 | 5,156.1 um2 |
| Setup at SS | +14.7 ps | +28.3 ps |
| Hold at FF | +1.2 ps | +0.1 ps |
| Clock slew, slow / typical / fast (own clock report) | 64.6 / 54.9 / 51.7 ps | 52.7 / 45.9 / 44.2 ps |
| Port registers from the mean, slow / typical / fast | +24.3 / -20.0 / -18.6 ps | -9.9 / -9.5 / -9.2 ps |
| Power on the workload | 86.5 mW | 86.1 mW |
| Static drop, worst rail | 2.19% | 2.18% |
| Wire length | 338,734 um | 325,878 um |
| Nets routed by the timing ECO | all 35,023 routed signal nets (ECO of 1.1), then 913 by the functional ECO | 25 |

## Releases

Each release is rebuilt from a clean clone of its commit with `make signoff` (which for 1.2 also rebuilds 1.1, its base). The commit is the one that the release run used; a later commit of the same release changed records only.

| Release | Commit for `make signoff` | Release run | What it is |
|---|---|---|---|
| 1.0 | `b1e1afb` (tag v1.0) | R10 (`runs/r10-release.rst`) | the first signed-off release |
| 1.1 | `58e9171` (tag v1.1) | R14 (`runs/r14-release.rst`) | pins and outline of 1.0, port registers within 30 ps of the mean |
| 1.2 | `3fef33b` (tag v1.2) | R18 (`runs/r18-release.rst`) | writable counters as a functional ECO on the 1.1 database |
| 2.0 | `dc19521` | R27 (`runs/r27-release.rst`) | 1.2's function in the RTL, `word_data` kept through a core reset, spare cells, closed from synthesis |

Release 2.0 is built by `make signoff` from commit `dc19521` (run R27). Its hand-off views are written by `make views` from the timing ECO's database into `build/flow/views/`: the routed database, GDS, LEF, the netlist with and without supplies, a Liberty model and a SPEF for each corner, and the SDC of each mode, with the models checked against flat timing; the integration notes describe them. The pin order files in `doc/pins/` equal the ones written from the 2.0 database.

Release 1.2's patches, gate-level patch, stage runner and design file are kept in `eco/release-1.2/`, outside the build and CI; they and `signoff/iag_counters.toml`, the sign-off configuration of release 1.2, run at commit `3fef33b`.

## Open

- The timing ECO's router starts from 50 to 100 markers in a reloaded routed database and clears them without moving other nets' wires (run R27: 25 nets routed again, each one that the ECO changed or routed). The count of nets routed again compares wires by text; a net left without wires is caught by the route's own check that every net is routed, not by the count.
- A metal-only fix with the spares uses the held route of release 1.2, whose open items stand: it releases held nets within 0.5 um of a marker that names no held net, and its site test is the project's own estimate of the rules. A metal-only test fix (`tests/cases/fix_spare_buffer.tcl`, one spare buffer in front of a load) ran through `make fix` on run R19's database of the first 2.0 build, and has not been run on R27's: 3 nets routed again, no cell added or moved, and equivalence, LVS, routing, DRC and timing passed in a scratch sign-off (plan, section Spare cells). No fix with spare flops or clock gates has been run.
- Spare flops and clock gates have their clock pins tied low and are sinks of no tree; a fix that uses one joins it to a leaf net, and the skew that this adds is judged by the fix's own sign-off (plan, section Spare cells).
- The integration notes give the clock insertion delays of the hand-off models from release 2.0's views (run R27).
- In one local CI run of the first 2.0 build, with the flow running beside it on 4 cores, sign-off's mutant build stopped with a compiler error on Verilator's precompiled header (`Vbench__pch.h.fast`); the same step passed when run again. A second local CI run this release, started while a stopped run's sign-off still wrote into the same folder, failed the same way and passed on a clean start.
- tool: `drt::check_drc` reports about 330 false markers on any routed database of this block (run R15), and the router can stop with DRT-1231 on a pin far from a change. The project judges routes by the router's own count only. Neither was retried this time.
- The bench cannot tell a write that counts the event of its own cycle on top of the written value from a write performed one cycle earlier, because the cycle inside the access is not visible at the ports.
- The clock report's bad case is an unrouted DEF, so it exercises the estimate branch of the script and not the extraction of a routed block.
- The scan shift simulation and the four-state simulation pass. Icarus treats X optimistically, so the four-state pass is weaker than it reads.
- The clock tree is tuned on estimated wires, and a routed leaf can exceed the clock slew limit (run R23: one leaf at 65.7 ps at TT). The timing ECO splits such leaves after extraction, judged at SS with a threshold of 60 ps (the limit applies at TT, about 6% lower); R27 split one leaf of 16 flops. A leaf still over the limit after the ECO's last round is left to sign-off's clocks check and the clock report.
- The spare insertion places clusters by the share of control flops around each grid point and then by the field pass, so their number follows the placement; the floorplan check holds the counts of the plan (18 gate and 54 control clusters), which change with any change of the netlist's placement.
- The bench's `reset_words` test fails on the RTL before the word register's reset gate only because the MAC in it answers grants after `core_rst_n` falls; the model still leaves the data of the last word unchecked from a core reset to the next word, and the bench's own check of `word_data` covers that span.
- The constraints time `scan_en` and `test_mode` into the `hclk` flops with two `hclk` cycles (8 ns) of setup, against the 10 ns of scan test; no bench assertion shows how scan test drives them, and sign-off's modes hold both by case analysis, so only the flow's mode times them.

## Test

    make ci

runs what CI runs (`.ci/run` calls it) and ends with a line `N passed, N failed`:

- `signoff run signoff/iag.toml --only lock,design,bench,mutants,coverage` on the RTL (`make function`)
- the flow through global placement with the spare cells (`make place`), with the removed-cell, SLVT and utilization counts at every stage (`make checks`)
- the floorplan and scan check, spare cells included, and its bad cases (`make check-floorplan`, `make check-floorplan-cases`, which also feeds the spare check `scripts/spares_kept.tcl` a bad listing), and the bad cases of the project's other scripts: counts, scan shift, clock report, four-state, model check, pin order and the ECO's checks (`make check-scripts`)
- `signoff run --early` on the placed database (`make early`), which fails on an unconstrained endpoint or a constraint that matches nothing

`make signoff` builds the block from the RTL to GDS, runs its timing ECO on the routed database (`make eco`, `flow/eco/eco.tcl`), the project's own checks (`make own-checks`: removed cells and SLVT share at every stage, the floorplan and scan check, scan shift through every chain, four-state simulation, clock report, pin order, and the spares against their listing), and the whole `signoff run signoff/iag.toml`. The flow repeats exactly on the default of 7 threads (`NUM_CORES`). `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode) into `build/flow/views/`, checks the Liberty models against flat timing, and writes the pin order of each edge into `build/flow/pins/`, as the integration notes (`doc/integration.rst`) describe. Sign-off holds the committed pin order in `doc/pins/` equal to the rebuilt one. `make fix ECO_FIX=FILE` runs a fix script on the signed-off database with the block's ECO scripts (`eco/`, plan, section Spare cells). Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make power-grid`, `make picture`, `make routed-picture`, `make bench`, `make coverage`, `make spares-kept`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout as installed, with the ASAP7 platform of the flow.
