# muntin-h2dp

muntin-h2dp is the HDMI 2.0 to DisplayPort 1.2 datapath of a single-chip adapter. It aligns, deskews, decodes and descrambles the three TMDS channels of an HDMI receive PHY (eight characters per channel per 75 MHz receive clock), carries pixels, audio samples and InfoFrames through eight two-port SRAMs into the 135 MHz link clock, and drives four DisplayPort SST lanes (sixteen 8b/10b symbols per clock) with MSA, SDPs and transfer units sized from the measured Mvid. It is hardened on IHP SG13G2 with OpenROAD-flow-scripts.

**Status: not signed off.** The RTL is complete at full size and passes its testbench with the mutant and coverage bars met. Run 8, the first `make signoff` from a clean checkout, reached GDS on the RTL of `abaca28` and gave a verdict in both modes: SIGNOFF FAIL, 20 checks pass; grid and ir fail only on their stale rows in `signoff/pending` (now removed), and slack, electrical, clocks, routing, lvs, drc and record miss. Its ECO stage ran but its result could not be fully extracted, so the routed database went to the final stage. The misses of run 8 are setup inside `u_pixel_align` (-0.847 ns on 28 clk_rx endpoints), hold at the scan inputs of the video FIFO's write registers, 35 slew and 15 capacitance pins near the SRAM read addresses, clock slew of 813 ps on 74 clock pins, one Metal5 short of a video SRAM read address to VDD (routing and lvs) and two NW.b1 markers at SRAM corners (drc).

![Routed layout of run 8 with the eight SRAMs](runs/run08/layout.png)

*Run 8, the routed 2,823 x 1,423 um die. The SRAM block sits in the middle with its two channels, and the TopMetal1 straps come in VDD and VSS pairs.*

## Targets and measured results

Figures come from the runs named in each row (records in `runs/`). Run 8 is on the RTL of `abaca28` with the flow of `822736a` and the later files that its record lists (the ECO stage of `3cd5750`, testbench and open items of `d187096`), and its sign-off figures come from the `signoff run` inside its `make signoff`. Bench figures come from the same run.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Link clock setup, slow corner | 7.407 ns, 0.22 ns uncertainty, 5% OCV | sign-off: clk_link met; the worst setup path of the run is in clk_rx. Flow's extraction of the routed block: +0.207 ns | run 8 | met |
| Receive clock setup, slow corner | 13.333 ns, 0.40 ns uncertainty | sign-off: -0.847 ns, 28 endpoints inside `u_pixel_align` (run 7: -0.577 ns, 19) | run 8 | open |
| Recovery | as setup | passes (run 7: -1.156 ns) | run 8 | met |
| Hold, every corner | 50 ps uncertainty | -0.120 ns slow, -0.192 ns typical, -0.223 ns fast (26 endpoints), the same in shift; the crossing paths of run 7's shift misses pass | run 8 | open |
| Electrical limits | Liberty slew, 300 fF | 35 slew pins (worst 1.647 ns at a video SRAM read address), 15 capacitance pins (476.8 fF) | run 8 | open |
| Clock slew | 150 ps | 813 ps at the typical corner, 74 of 12,471 clock pins over (run 7: 570 ps, 110) | run 8 | open |
| clk_link insertion delay | at most 2.7 ns, every corner | routed block: 2.635 ns slow, 1.359 ns fast. After the tree on placement estimates: 2.820 ns slow | run 8 | met on the routed block |
| clk_link skew | at most 0.6 ns, every corner | routed block: 0.543 ns slow, 0.321 ns fast | run 8 | met |
| Global-route overflow | none | 0 (Metal2 51.8%, Metal3 51.9%) | run 8 | met |
| Routing and antennas | no violation | one short of `u_video_fifo/g_bank[1].u_sram/net30990` to VDD on Metal5 (the router ended with four violations on that net); antennas pass after 127 diodes | run 8 | open |
| Crossings | every crossing listed with its scheme | pass | run 8 | met |
| Power grid | every supply pin connected | every supply pin connected, both nets in one piece (sign-off grid passes; its stale row failed the item) | run 8 | met |
| Utilization at global placement | 52% | 53.5% | run 8 | within 1.5 points |
| Size | about 32,000 cells, ceiling 64,000 | 63,207 logic cells | run 8 | within the ceiling (`check-size` passes), still about twice the planned count |
| Power | workload at the signed-off periods | 72.09 mW at the typical corner on the workload at 7.407 and 13.333 ns, 100% of pins annotated | run 8 | met |
| Static IR drop | 3% per rail | 0.147% on VDD and 0.185% on VSS at the 333 feed points of `signoff/power_sources.toml` (ideal supplies) | run 8 | met |
| DRC and LVS | no marker, every pin on its net | drc (main rules, 46 minutes): 2 NW.b1 markers at the outer back-edge corners of the audio and SDP SRAMs (run 7: 6). lvs: every pin on its net but the short above | run 8 | open |
| RTL against the final netlist | proved | proved (6 of 6), and equiv against the synthesized netlist passes | run 8 | met |
| Scan shift on the final netlist | every chain shifts | PASS, 8 chains, 12,471 flops | run 8 | met |
| X after reset | no control output unknown | PASS, 5 control outputs known | run 8 | met |
| Pixels recovered per receive clock, 4K60 | at least 8.0 | 8.000 | run 8 bench | met on the RTL |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 19 of 20 in control (95%); gate simulation passes on both netlists (18 of 18) | run 8 | met |
| Coverage | 90% of lines and branches | pass | run 8 | met |
| Sign-off (`signoff run signoff/h2dp.toml`) | SIGNOFF PASS | SIGNOFF FAIL, 20 checks pass; grid and ir fail only on their stale rows in `signoff/pending` (now removed), and slack, electrical, clocks, routing, lvs, drc and record miss | run 8 | open, misses in `signoff/pending` |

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

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis, floorplan, placement with scan stitching, clock tree, global and detailed routing, the ECO stage, fill and GDS), then runs the project's own checks (size, scan shift and X simulation of the final netlist, clock insertion and skew, floorplan) and `signoff run signoff/h2dp.toml` in both modes (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC). `make test-checks` and `make test-gate-checks` show every project check failing on its bad input, and `make test-correlation` does the same for the correlation scripts. `make layer-rc`, `make slack-correlation` and `make margin-table` compare the flow's estimates with extraction on a routed run, and `make layer-rc-fit` writes the fitted wire RC that the platform copy uses. `make proof-steer` runs the short set of the `link_steer` equivalence proof, and `make test-proof-steer` shows it failing on two broken copies. `build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.

## Open items

- Run 8 sign-off misses (`runs/run08.rst`, each in `signoff/pending`): clk_rx setup inside `u_pixel_align` (-0.847 ns, the pixel shift select into the word register, through chains of `buf_1` from the fanout repair), hold at the scan inputs of the video FIFO's write registers (-0.223 ns fast), 35 slew and 15 capacitance pins near the SRAM read addresses, clock slew of 813 ps on 74 pins, one short to VDD on a video SRAM read address (routing and lvs), and two NW.b1 markers at the outer back-edge corners of the audio and SDP SRAMs (drc).
- The ECO stage (`eco_stage`) now extracts in its own session and reroutes what extraction cannot order, but after its detailed route on run 8 sign-off-style extraction left 84 nets partly annotated and read setup -6.80 ns, so its result was set aside. Nets with the trunk rule are the first suspect. It is the stage meant to fix the slack and electrical misses above.
- The clock tree is the builder's, with far loads moved to nearer branches. After the tree, on placement estimates, clk_link insertion is 2.820 ns (listed as `clock_tree_cts`). The routed block passes at 2.635 ns. The planned south trunk with a column-gap branch is not built.
- `runs/signoff.csv` does not exist yet, so the record check fails (`h2dp:record`). It needs a run with `SIGNOFF_ARGS=--record`.
- The size is about twice the planned cell count (63,207 logic cells). The floorplan check finds repair buffers in the SRAM pin halos at global placement and 410 cells in the channels of the routed block (listed as `floorplan`).
- The bench runs take 67 s together, above the 40 s aim.
- Four mutants survive (the verification plan gives the reason for each). The first frame after a format switch goes out with the old Mvid and MSA, and dropped packets are counted in a register that nothing reads (weaknesses in the verification plan). The bad-input run of the bench's rate-following Mvid and Maud ranges was made by hand, and no make target repeats it.

