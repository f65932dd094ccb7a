# muntin-h2dp

muntin-h2dp is the HDMI 2.0 to DisplayPort 1.2 datapath of a single-chip adapter. It aligns, deskews, decodes and descrambles the three TMDS channels of an HDMI receive PHY (eight characters per channel per 75 MHz receive clock), carries pixels, audio samples and InfoFrames through eight two-port SRAMs into the 135 MHz link clock, and drives four DisplayPort SST lanes (sixteen 8b/10b symbols per clock) with MSA, SDPs and transfer units sized from the measured Mvid. It is hardened on IHP SG13G2 with OpenROAD-flow-scripts.

**Status: not signed off.** The RTL is complete at full size and passes its testbench with the mutant and coverage bars met. Run 9 is `make signoff SIGNOFF_ARGS=--record` from a clean clone of commit `cf4bd57`, run in one piece (4 h 26 min), on the RTL of `abaca28`. It reached GDS and gave a verdict in both modes: SIGNOFF FAIL, 21 checks pass. Routing, lvs and drc (main rules) are clean for the first time, and they and the record check failed only on their stale rows in `signoff/pending`, now removed. The misses of run 9 are setup inside `u_pixel_align` (-0.585 ns on 16 clk_rx endpoints), hold at the scan inputs of the video FIFO's write address registers (-0.543 ns slow), 16 slew and 27 capacitance pins, clock slew of 720.7 ps on 69 clock pins, and the rtl check, which found 336 registers differing from the RTL where run 8 proved all on the same RTL (cause not yet known). Its ECO stage ran and was rejected by its own result check, so the routed database went to the final stage.

![Routed layout of run 9 with the eight SRAMs](runs/run09/layout.png)

*Run 9, the routed 2,823 x 1,423 um die. The SRAM block sits in the middle with its two channels, and the TopMetal1 straps come in VDD and VSS pairs.*

## Targets and measured results

Figures come from the runs named in each row (records in `runs/`). Run 9 is on the RTL of `abaca28` with the flow of `cf4bd57`, and its sign-off figures come from the `signoff run` inside its `make signoff`, which also wrote `runs/signoff.csv`. Bench figures come from the same run.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Link clock setup, slow corner | 7.407 ns, 0.22 ns uncertainty, 5% OCV | sign-off: clk_link met; the worst setup path of the run is in clk_rx. Flow's extraction of the routed block: +0.504 ns | run 9 | met |
| Receive clock setup, slow corner | 13.333 ns, 0.40 ns uncertainty | sign-off: -0.585 ns, 16 endpoints inside `u_pixel_align` (run 8: -0.847 ns, 28) | run 9 | open |
| Recovery | as setup | passes | run 9 | met |
| Hold, every corner | 50 ps uncertainty | -0.543 ns slow, -0.354 ns typical, -0.228 ns fast (8 to 11 endpoints), the same in shift | run 9 | open |
| Electrical limits | Liberty slew, 300 fF | 16 slew pins (worst 3.473 ns), 27 capacitance pins (524 fF) at the slow corner (run 8: 35 and 15) | run 9 | open |
| Clock slew | 150 ps | 720.7 ps at the typical corner, 69 of 12,471 clock pins over (run 8: 813 ps, 74) | run 9 | open |
| clk_link insertion delay | at most 2.7 ns, every corner | routed block: 2.632 ns slow, 1.310 ns fast. After the tree on placement estimates: 2.790 ns slow | run 9 | met on the routed block |
| clk_link skew | at most 0.6 ns, every corner | routed block: 0.537 ns slow, 0.263 ns fast | run 9 | met |
| Global-route overflow | none | 0 (Metal2 50.6%, Metal3 50.9%) | run 9 | met |
| Routing and antennas | no violation | no violation; antennas pass after four repair rounds (run 8: one short) | run 9 | met |
| Crossings | every crossing listed with its scheme | pass | run 9 | met |
| Power grid | every supply pin connected | pass | run 9 | met |
| Utilization at global placement | 52% | 53.5% | run 9 | within 1.5 points |
| Size | about 32,000 cells, ceiling 64,000 | 63,207 logic cells | run 9 | within the ceiling (`check-size` passes), still about twice the planned count |
| Power | workload at the signed-off periods | 71.6 mW at the typical corner on the workload at 7.407 and 13.333 ns | run 9 | met |
| Static IR drop | 3% per rail | 0.217% on VDD and 0.170% on VSS at the feed points of `signoff/power_sources.toml` | run 9 | met |
| DRC and LVS | no marker, every pin on its net | drc (main rules): no marker (run 8: 2 NW.b1). lvs: every pin on its net. Density and the extra rules not run | run 9 | met on the main rules |
| RTL against the final netlist | proved | 336 of 12,506 registers and 10 SRAM write enables differ, 91 RTL registers without a partner; run 8 proved 12,647 of 12,647 on the same RTL; equiv against the synthesized netlist and gatesim pass | run 9 | open, cause not known |
| Scan shift on the final netlist | every chain shifts | PASS, 8 chains, 12,471 flops | run 9 | met |
| X after reset | no control output unknown | PASS, 5 control outputs known | run 9 | met |
| Pixels recovered per receive clock, 4K60 | at least 8.0 | 8.000 | run 9 bench | met on the RTL |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 19 of 20 in control (95%); gate simulation passes (18 of 18) | run 9 | met |
| Coverage | 90% of lines and branches | pass | run 9 | met |
| Sign-off (`signoff run signoff/h2dp.toml`) | SIGNOFF PASS | SIGNOFF FAIL, 21 checks pass; routing, lvs, drc and record failed only on their stale rows (now removed); rtl fails, and slack, clocks and electrical miss | run 9 | open, misses in `signoff/pending` |

## RTL freeze

The RTL was frozen at commit `3b188fd`, the RTL of runs 3 and 4: later changes need a reason from a report, a review or a failing test. Run 4 gave three. Its size report read 73,148 logic cells against the ceiling of 64,000, and the worst setup paths of its slack report ran from the video FIFO's capture flops into `u_steer`. These two reopened the freeze for `link_steer`, which is now a ring buffer (commit `abaca28`) with its ports proven equal to the old shifting queue's (`make proof-steer`, and the plan's `link_steer` section). Synthesis of `abaca28` gives 63,207 logic cells, 1,252,306 um2 of standard cells (scan flops, no ABC buffers) and 770,133 um2 of SRAM, 2,042,109 um2 with tie cells and port buffers. At 52% utilization that is a core of 2,802.72 x 1,402.38 um in a die of 2,822.88 x 1,422.54 um (4.02 mm2, 2:1), against 2,880.96 x 1,452.78 um for runs 3 and 4. The third reason, from the sign-off crossings check, registers the receive lock level before its synchronizer. It adds one flop, and the layout of run 4 predates it and the ring buffer.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `h2dp_top` |
| `tb/`, `model/`, `tests/cases/` | top-level testbench, Python reference model, test inputs |
| `constraints/` | SDC for the functional and scan-shift modes, and the flow's SDC with the scan controls free |
| `flow/` | platform set-up, cell lists, OpenROAD-flow-scripts configuration and hook scripts |
| `scripts/` | the project's own checks (floorplan, size, clock insertion and skew, CI gate, channel congestion, scan shift, X simulation), reports, supply feed points, correlation scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | design plan, interface specification, integration notes, design review, verification plan |
| `runs/` | run table and records |

## Tools

The build needs the machine's installed tools: `signoff` (the sign-off command, which the project requires and does not contain), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK (`$PDK_ROOT`). Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/h2dp.toml --only lock,design,bench,mutants,coverage`, then synthesis through global placement with the CI gate (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan and size checks and `signoff run --early` on the placed database. A check that stands in `signoff/pending` is reported as a listed miss; one that passes while listed fails the target.

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis, floorplan, placement with scan stitching, clock tree, global and detailed routing, the ECO stage, fill and GDS), then runs the project's own checks (size, scan shift and X simulation of the final netlist, clock insertion and skew, floorplan) and `signoff run signoff/h2dp.toml` in both modes (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC). `make test-checks` and `make test-gate-checks` show every project check failing on its bad input, and `make test-correlation` does the same for the correlation scripts. `make layer-rc`, `make slack-correlation` and `make margin-table` compare the flow's estimates with extraction on a routed run, and `make layer-rc-fit` writes the fitted wire RC that the platform copy uses. `make proof-steer` runs the short set of the `link_steer` equivalence proof, and `make test-proof-steer` shows it failing on two broken copies. `make test-eco-checks` runs the ECO stage's result checks on a routed ECO that must fail them (run 8's). `build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.

## Open items

- Run 9 sign-off misses (`runs/run09.rst`, each in `signoff/pending`): clk_rx setup inside `u_pixel_align` (-0.585 ns, the line rotation select into the word register), hold at the scan inputs of the video FIFO's write address registers (-0.543 ns slow), 16 slew and 27 capacitance pins, clock slew of 720.7 ps on 69 pins, and the rtl check (336 registers differ, cause not known; run 8 proved the same RTL).
- The ECO stage (`eco_stage`) now reroutes every net that extraction cannot order or reaches only in part, and keeps its result only if extraction reads it no worse than the routed block. On run 9 it was rejected at setup -3.737 ns, because legalization took new fanout buffers up to 402 um from their loads. Legalizing with every cell free is the next step, and the trunk-rule clock nets, which break wherever its router passes, are the other suspect.
- Most clock-slew and electrical misses come from drivers behind an SRAM row: each bank's write clock gate, write address registers and enable gates sit behind the row, while its write data registers are in the channel. A trial through the tree that moves them into the channel is not in the repository yet.
- A change of `rx_pixel_align` with one copy of the line rotation for each output pixel was backed out: global placement stopped on it with RSZ-2008 at the `rx_rst_n` net.
- The clock tree is the builder's, with far loads moved to nearer branches. After the tree, on placement estimates, clk_link insertion is 2.790 ns (listed as `clock_tree_cts`). The routed block passes at 2.632 ns. The planned south trunk with a column-gap branch is not built.
- The size is about twice the planned cell count (63,207 logic cells). The floorplan check finds repair buffers and enable gates in the pin halos at global placement and 415 cells in the channels of the routed block (listed as `floorplan`).
- The bench runs take 67 s together, above the 40 s aim.
- Four mutants survive (the verification plan gives the reason for each). The first frame after a format switch goes out with the old Mvid and MSA, and dropped packets are counted in a register that nothing reads (weaknesses in the verification plan). The bad-input run of the bench's rate-following Mvid and Maud ranges was made by hand, and no make target repeats it.

