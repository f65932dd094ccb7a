# muntin-h2dp

muntin-h2dp is the HDMI 2.0 to DisplayPort 1.2 datapath of a single-chip adapter. It aligns, deskews, decodes and descrambles the three TMDS channels of an HDMI receive PHY (eight characters per channel per 75 MHz receive clock), carries pixels, audio samples and InfoFrames through eight two-port SRAMs into the 135 MHz link clock, and drives four DisplayPort SST lanes (sixteen 8b/10b symbols per clock) with MSA, SDPs and transfer units sized from the measured Mvid. It is hardened on IHP SG13G2 with OpenROAD-flow-scripts.

**Status: not signed off.** The RTL is complete at full size and passes its testbench with the mutant and coverage bars met. The latest sign-off is that of run 10, which restarts from run 9's routed block (run 9: `make signoff` from a clean clone of `cf4bd57`, RTL of `abaca28`) and runs the ECO stage, the final stage and `make signoff SIGNOFF_ARGS=--record` with the flow of `87dbafd`. It gives SIGNOFF FAIL with 23 checks passing. The ECO now reads extraction at each corner's wire capacitance, so its figures match sign-off's, and it took setup from -0.585 to -0.019 ns and hold from -0.543 to -0.095 ns, cleared every slew violation and cut clock-slew violations from 69 pins to 7. Open are one setup endpoint, hold at 1 to 7 scan inputs, 14 capacitance pins, 7 clock pins over 150 ps, the shift mode's port skew (1.333 ns against 1.2) and 7 antenna violations on nets that the ECO rerouted. The rtl check is listed as a `tool:` row (see the table). Runs 11 and 12, still in progress when this was written, carry the next fixes (see Open items).

![Routed layout of run 10 with the eight SRAMs](runs/run10/layout.png)

*Run 10, the routed 2,823 x 1,423 um die. The SRAM block sits in the middle with its two channels, and the TopMetal1 straps come in VDD and VSS pairs.*

## Targets and measured results

Figures come from the runs named in each row (records in `runs/`). Run 10 is on the RTL of `abaca28`, with run 9's stages up to detailed routing (flow of `cf4bd57`) and the ECO, final stage and sign-off of `87dbafd`; its sign-off figures come from the `signoff run` inside its `make signoff`, which also wrote `runs/signoff.csv`. Bench figures come from the same run.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Link clock setup, slow corner | 7.407 ns, 0.22 ns uncertainty, 5% OCV | sign-off: clk_link met; the worst setup path of the run is in clk_rx | run 10 | met |
| Receive clock setup, slow corner | 13.333 ns, 0.40 ns uncertainty | sign-off: -0.019 ns at `u_pixel_align/word[65]`, 1 endpoint (run 9: -0.585 ns, 16) | run 10 | open |
| Recovery | as setup | passes | run 10 | met |
| Hold, every corner | 50 ps uncertainty | -0.004 ns slow, -0.068 ns typical, -0.095 ns fast (1, 4 and 7 endpoints, scan inputs), the same in shift (run 9: -0.543, -0.354, -0.228 ns) | run 10 | open |
| Electrical limits | Liberty slew, 300 fF | no slew pin over; 14 capacitance pins over at the slow corner, worst 349 fF (run 9: 16 slew and 27 capacitance pins) | run 10 | open |
| Clock slew | 150 ps | 296.7 ps at the typical corner, 7 of 12,471 clock pins over (run 9: 720.7 ps, 69) | run 10 | open |
| Port skew | 3% of the period with SRAMs | func passes; shift mode clk_rx 1.333 ns against 1.2 ns at the slow corner, 8 write address registers of video bank 3 behind a new clock buffer (run 9: 1.174 ns) | run 10 | open |
| clk_link insertion delay | at most 2.7 ns, every corner | routed block: 2.618 ns slow, 1.331 ns fast. After the tree on placement estimates: 2.790 ns slow (run 9's tree) | run 10 | met on the routed block |
| clk_link skew | at most 0.6 ns, every corner | routed block: 0.524 ns slow, 0.282 ns fast | run 10 | met |
| Global-route overflow | none | 0 (Metal2 50.6%, Metal3 50.9%) | run 9 | met |
| Routing | no violation | no violation | run 10 | met |
| Antennas | no violation | 7 nets over the ratio on nets rerouted by the ECO, which did not repair antennas after its route (run 9: none) | run 10 | open |
| Crossings | every crossing listed with its scheme | pass | run 10 | met |
| Power grid | every supply pin connected | pass | run 10 | met |
| Utilization at global placement | 52% | 53.5% | run 9 | within 1.5 points |
| Size | about 32,000 cells, ceiling 64,000 | 63,207 logic cells | run 9 | within the ceiling (`check-size` passes), still about twice the planned count |
| Power | workload at the signed-off periods | 71.7 mW at the typical corner on the workload at 7.407 and 13.333 ns | run 10 | met |
| Static IR drop | 3% per rail | passes at the feed points of `signoff/power_sources.toml` | run 10 | met |
| DRC and LVS | no marker, every pin on its net | drc (main rules): no marker. lvs: every pin on its net. Density and the extra rules not run | run 10 | met on the main rules |
| RTL against the final netlist | proved | sign-off's rtl check reads 336 of 12,506 registers and 10 SRAM write enables as differing, on runs 9 and 10 alike and on a rerun; its equiv check proves each final netlist equal to the synthesized one, which apart from source attributes is run 8's, whose final netlist the rtl check proved in full. Listed as a `tool:` row; `make check-synth-proved` stands in and passes | run 10 | open (`tool:`) |
| Scan shift on the final netlist | every chain shifts | PASS, 8 chains, 12,471 flops | run 10 | met |
| X after reset | no control output unknown | PASS, 5 control outputs known | run 10 | met |
| Pixels recovered per receive clock, 4K60 | at least 8.0 | 8.000 | run 10 bench | met on the RTL |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 19 of 20 in control (95%); gate simulation passes (18 of 18) | run 10 | met |
| Coverage | 90% of lines and branches | pass | run 10 | met |
| Sign-off (`signoff run signoff/h2dp.toml`) | SIGNOFF PASS | SIGNOFF FAIL, 23 checks pass; antenna fails, and rtl, slack, clocks and electrical stay open under `signoff/pending` | run 10 | open |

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

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis, floorplan, placement with scan stitching, clock tree, global and detailed routing, the ECO stage in up to two passes, fill and GDS), then runs the project's own checks (size, scan shift and X simulation of the final netlist, clock insertion and skew, floorplan, and `check-synth-proved`, which stands in for the rtl check's `tool:` row) and `signoff run signoff/h2dp.toml` in both modes (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC). `make test-checks` and `make test-gate-checks` show every project check failing on its bad input, and `make test-correlation` does the same for the correlation scripts. `make layer-rc`, `make slack-correlation` and `make margin-table` compare the flow's estimates with extraction on a routed run, and `make layer-rc-fit` writes the fitted wire RC that the platform copy uses. `make proof-steer` runs the short set of the `link_steer` equivalence proof, and `make test-proof-steer` shows it failing on two broken copies. `make test-eco-checks` runs the ECO stage's result checks on a routed ECO that must fail them (run 8's). `build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.

## Open items

- Run 10 sign-off misses (`runs/run10.rst`, each in `signoff/pending`): one clk_rx setup endpoint (-0.019 ns), hold at up to 7 scan inputs behind the ECO's new clock buffers (-0.095 ns fast), 14 capacitance pins (349 fF), 7 clock pins over 150 ps (296.7 ps), the shift mode's port skew on clk_rx (1.333 ns against 1.2 ns, video bank 3's write address registers), and 7 antenna violations on nets that the ECO rerouted.
- Run 12, in progress when this was written, is a second ECO pass on run 10's block (commit `2d98aa0`): the hold misses, a load split for the drivers over 300 fF, and antenna repair after the ECO's route. It cannot shorten video bank 3's write tree, so the port skew is expected to stay open.
- The `u_pixel_align` region of global placement kept every repair buffer outside it, far from its logic. It is now removed after global placement (commit `1d055d2`). On run 9's floorplan (run 11), clk_rx setup after placement went from -1.616 to +2.405 ns, +2.313 ns after the tree, and the routed block read +0.419 ns setup and -0.039 ns hold before its ECO, against -0.623 and -0.543 ns for run 9. Run 11 was still in its ECO stage when this was written and has no sign-off yet.
- The gated write trees span an SRAM row, because each bank's write clock gate and write address registers sit behind the row while its write data registers are in the channel. That causes the remaining clock slew and the shift port skew. A trial through the tree that moves them into the channel cut those trees from 185 to 420 um tall to 11 um, and is not in the repository yet.
- The trunk-rule clock nets break wherever the ECO's router passes (85 nets in every pass so far), which costs two extra reroute rounds per pass.
- A change of `rx_pixel_align` with one copy of the line rotation for each output pixel was backed out: global placement stopped on it with RSZ-2008 at the `rx_rst_n` net.
- The clock tree is the builder's, with far loads moved to nearer branches. After the tree, on placement estimates, clk_link insertion is 2.790 ns (run 9) and 2.824 ns (run 11), listed as `clock_tree_cts`. The routed block passes at 2.618 ns (run 10). The planned south trunk with a column-gap branch is not built.
- The size is about twice the planned cell count (63,207 logic cells). The floorplan check finds 415 cells in the channels of the routed block (listed as `floorplan`).
- The bench runs take 52 to 76 s together depending on the machine's load, above the 40 s aim. A profile puts about 90% of the time in the design's gated-clock evaluation, so the aim cannot be met without cutting stimulus (verification plan, Run time).
- The flow's placement and global-route estimates use nominal wire RC at every corner, while sign-off's slow corner has 12% more wire capacitance. Only the ECO stage scales it so far.
- Four mutants survive (the verification plan gives the reason for each). The first frame after a format switch goes out with the old Mvid and MSA, and dropped packets are counted in a register that nothing reads (weaknesses in the verification plan). The bad-input run of the bench's rate-following Mvid and Maud ranges was made by hand, and no make target repeats it.
- `make test-eco-checks` and the new lines of `make test-checks` (the stand-in for the rtl check) were run by hand with the same commands, not as targets.
