# Malegaon-IAG

Malegaon-IAG is the segment-packing ingress aggregator of a 9.6 Tb/s switch ASIC. It takes one segment a cycle from a MAC cluster of up to 64 channels, packs each channel's segments into full 512-bit words for the ingress pipe, and passes the 576-bit egress bus through from east to west. A double-buffered calendar of 128 entries grants the slots, and registers and counters sit behind AHB-Lite. It is built flat as one level, `iag`, on ASAP7 with the yield-approved reduced cell list, at 1.0 GHz.

![Routed layout](runs/iag_routed.png)

The routed database of release 1.2 (run R17, equal to the release run R18's): banks in grey along the north and south edges, register columns at the west and east edges, the packer in the centre, flops orange, buffers green, clock gates magenta and other logic blue. The placed design of run P1 is in `runs/iag_placed.png`.

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the design review (`doc/design_review.rst`), the verification record (`doc/verification.rst`) and the integration notes (`doc/integration.rst`). Runs and their records are in `runs/`.

## Status

Release 1.2 makes the five event counters writable and the three error counters saturating (interface specification, section Registers), and it is signed off. It was made as a functional ECO on the signed-off database of release 1.1, which stays the base: `rtl/`, `tb/` and the scripts that build 1.1 are unchanged, and the change is kept as patches and a gate-level script in `eco/` (plan, section Functional ECO). The ECO routes only the nets whose pins changed, with every other net's wires held, and moves each new cell that would meet a held wire to a clear free site first. The release run R18 built both releases from a clean clone with `make signoff` (`runs/r18-release.rst`): release 1.1 and its `signoff run signoff/iag.toml` ended in SIGNOFF PASS, and on release 1.2 every check of the project's own passed (removed cells, SLVT share, scan shift through all 16 chains, four-state simulation, clock report, pin order), `signoff run signoff/iag_counters.toml` and its `--release` run ended in SIGNOFF PASS (31 passed), and `make views` wrote the views with models within 10 ps of flat timing. The ECO added 453 cells, moved, resized or removed no start cell, and routed 913 nets again by sign-off's count against its goal of 1,000. Its database equals that of run R17 (`runs/r17-clear-sites.rst`), which found why the held route of run R16 had broken the layout. Runs R15 and R16 had routed 1,104 nets with the router's own incremental route, and 912 with held wires across the new scan flops.

Release 1.1 is unchanged and signed off. Run R18 rebuilt it from a clean clone with an empty build folder: the database and DEF of its timing ECO equal run R16's, which equal run R15's, every check of the project's own passes, and its `signoff run` ended in SIGNOFF PASS (30 passed).

The RTL was frozen at commit `911ef7d`, and one change followed from run R5's setup report: each merge slice of the packer keeps its own copy of the rotation selects (commit `fc65873`). The SDC's flow mode limits every net to 24 loads before routing (plan, section Repair margins). Since release 1.0 (run R10) the clock tree step gives a slower leaf buffer to every leaf whose port registers come early (plan, section Clock tree). The design is flat, so there is no flat-timing check across levels.

Figures are from the release run R18, on the database of release 1.2 made with the ECO scripts of commit `74c791a` (equal byte for byte to run R17's), unless the row says otherwise.

| Target | Requirement | Measured | Commit and run |
|---|---|---|---|
| Throughput | 300 Gb/s at every frame size | 340 Gb/s line rate, lowest phase (65 bytes) | `74c791a`, run R18 |
| Word latency | at most 7 cycles | 3 cycles | `74c791a`, run R18 |
| Size | about 48,000 instances, `CAL_DEPTH` 64 to 128 | 22,895 cells at synthesis of the patched RTL with `CAL_DEPTH` 128, 34,158 cells placed and routed (73,778 instances with taps and fill) | `74c791a`, run R18 |
| core_clk at SS | 1.0 GHz | +14.7 ps setup slack (sign-off; +18.5 ps on 1.1) | `74c791a`, run R18 |
| Hold, every mode and corner | 0 ps | +1.2 ps (FF; +0.3 ps on 1.1) | `74c791a`, run R18 |
| Slew, capacitance | 0.32 ns | no pin over either limit (sign-off, electrical) | `74c791a`, run R18 |
| Port-register skew | 50 ps (sign-off), 30 ps (own clock report) | 24.3 ps from the mean at SS, 18.6 ps at FF (own clock report) | `74c791a`, run R18 |
| Clock slew | 60 ps | 54.9 ps at TT (sign-off) | `74c791a`, run R18 |
| Router violations, DRC, LVS | none | 0, pass, pass | `74c791a`, run R18 |
| hclk | 250 MHz | met | `74c791a`, run R18 |
| Removed cells | 0 at every stage | 0 from synthesis to the database of 1.2 | `74c791a`, run R18 |
| SLVT share | at most 28% | 0.38% routed | `74c791a`, run R18 |
| Outline | about 1.5:1, from 46%; die at most 13,232 um2 | unchanged from 1.1: 90.288 x 135.540 um core, 56.6% routed with the banks; die 94.608 x 139.860 um (13,231.9 um2) | `74c791a`, run R18 |
| Power | | 86.5 mW on the workload, 64.4 mW of it in the banks | `74c791a`, run R18 |
| Static drop | 3% per rail | 2.19% worst rail (VSS), each bank at its Liberty power plus 2.5 mW | `74c791a`, run R18 |
| Coverage | 90% of lines and branches | 100% of lines and branches on the patched RTL | `74c791a`, run R18 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 caught on the patched RTL | `74c791a`, run R18 |
| Functional ECO | no start cell moved, routing confined to the touched nets | 453 cells added, 0 start cells moved, resized or removed; 913 nets routed again by sign-off's count against the goal of 1,000 (1,104 in run R15) | `74c791a`, run R18 |
| Timing models | within 10 ps of flat timing | 7.5 / 9.1 / 7.9 ps worst at slow / typical / fast | `74c791a`, run R18 (`make views`) |

## Release

Release 1.2 is the signed-off release, built in run R18 by `make signoff` from a clean clone: release 1.1 from commit `0e32652`, the functional ECO from commit `74c791a`, and sign-off from commit `4eaadd3`, neither of which changes a file that the 1.1 flow reads. `signoff run signoff/iag_counters.toml --release` on that database ended in SIGNOFF PASS (31 passed), the record and the goals among them (`runs/r18-release.rst`). Release 1.1 (commit `58e9171`, run R14) stays the base that the ECO starts from. The hand-off views are written by `make views` from the database of release 1.2 into `build/flow/views/`: the routed database, GDS, LEF, the netlist with and without supplies, a Liberty model and a SPEF for each corner, and the SDC of each mode. In R18 they were written by `make views` and their models checked against flat timing. The integration notes describe them and how they were checked. The pin order files in `doc/pins/` equal the ones written from the 1.2 database, and nothing changed at the pins.

Releases 1.1 and 1.0 (commit `b1e1afb`, run R10) have the same pins and outline. Release 1.0's port registers were 30.5 ps from the mean at SS (`runs/r10-release.rst`).

## Open

- The functional ECO's held route releases the held nets within 0.5 um of a marker that names no held net. In run R17 one spacing marker between a routed net and the supply released 31 held nets, more than a fifth of the 143 untouched nets that the ECO routed again.
- Seven of the new scan flops found no site clear of held wires among the 2,000 nearest (run R17), so the held nets across them were routed again. The test of a site is the project's own estimate of the rules (17 nm across a layer, 36 nm along it, 45 nm around a pin's access), not the router's; sign-off's routing, DRC and LVS checks judge the result.
- tool: in a new OpenROAD session the router stops with DRT-1231 on `u_calendar.g_bank[0].g_entry[21].entry_q[4]$_DFF_P_/D`, a pin far from the patch, while it routes the functional ECO's nets. Run R15 routed that pin's net (`net11212`) again in a new session, as the stage does after DRT-1231, and the route then closed at 0. The cause inside the router's pin access was not settled, and each such stop costs a pass of about 12 minutes. It did not occur in the routes of the scratch copies of runs R16 and R17, whose pin access covered only the pins of the nets routed.
- tool: `drt::check_drc` reports about 330 false markers on any routed database of this block, in the router's own session too (run R15's record). The project judges routes by the router's own count only. The timing ECO of 1.1, whose scripts are frozen, still routes every signal net again because of the old reading of these markers.
- The new core_clk flops are shared over all 15 core chains to keep them within one flop of each other, so their hops reach chain members up to about 80 um away. The 21 longest hops got a buffer at their driving end.
- Until release 1.2 the reference model left the don't-care mask of an access unset, so from an all-ones start a read value went unchecked. The 1.1 model and its mutant figures have that fault. The 1.2 model gives every field a start value (verification record, section Release 1.2).
- The bench cannot tell a write that counts the event of its own cycle on top of the written value from a write performed one cycle earlier, because the cycle inside the access is not visible at the ports.
- The clock report's bad case is an unrouted DEF, so it exercises the estimate branch of the script and not the extraction of a routed block.
- The scan shift simulation and the four-state simulation pass. Icarus treats X optimistically, so the four-state pass is weaker than it reads.

## Test

    make ci

runs what CI runs (`.ci/run` calls it) and ends with a line `N passed, N failed`:

- `signoff run signoff/iag.toml --only lock,design,bench,mutants`
- `signoff run signoff/iag_counters.toml --only lock,design,bench,mutants` on the patched copy of release 1.2 (`make counters-mutants`)
- the flow through global placement (`make place`), with the removed-cell, SLVT and utilization counts at every stage (`make checks`)
- the floorplan and scan check and its bad cases (`make check-floorplan`, `make check-floorplan-cases`), and the bad cases of the project's other scripts: counts, scan shift, clock report, four-state, model check, pin order and the ECO's checks (`make check-scripts`)
- `signoff run --early` on the placed database (`make early`), which fails on an unconstrained endpoint or a constraint that matches nothing

`make signoff` rebuilds release 1.1 from the RTL to GDS, runs its timing ECO on the routed database (`make eco`, `flow/eco/eco.tcl`), and runs the project's own checks (`checks`, `scan-sim`, `four-state`, `clock-report`, `pin-order`). It then makes the functional ECO of release 1.2 on that database (`make counters`, `eco/`), runs the same checks on it (`make counters-own`), and runs the whole `signoff run` on both databases, `signoff/iag.toml` for 1.1 and `signoff/iag_counters.toml` for 1.2. The flow repeats exactly on the default of 7 threads (`NUM_CORES`). `make views` writes the hand-off views of release 1.2 (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode) into `build/flow/views/`, checks the Liberty models against flat timing, and writes the pin order of each edge into `build/flow/pins_counters/`, as the integration notes (`doc/integration.rst`) describe. Sign-off holds the committed pin order in `doc/pins/` equal to the rebuilt one. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make power-grid`, `make picture`, `make routed-picture`, `make bench`, `make coverage`, and for release 1.2 `make counters-src` (the patched copy under `build/counters/src`), `make counters-synth` (its reference netlist), `make counters-bench` and `make counters-function`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout as installed, with the ASAP7 platform of the flow.
