# muntin-h2dp

muntin-h2dp is the HDMI 2.0 to DisplayPort 1.2 datapath of a single-chip adapter. It aligns, deskews, decodes and descrambles the three TMDS channels of an HDMI receive PHY (eight characters per channel per 75 MHz receive clock), carries pixels, audio samples and InfoFrames through eight two-port SRAMs into the 135 MHz link clock, and drives four DisplayPort SST lanes (sixteen 8b/10b symbols per clock) with MSA, SDPs and transfer units sized from the measured Mvid. It is hardened on IHP SG13G2 with OpenROAD-flow-scripts.

**Status: not signed off.** The RTL is complete at full size and passes its testbench with the mutant and coverage bars met. The latest sign-off is that of run 12, on the RTL of `abaca28`: run 9's stages up to detailed routing (`make signoff` from a clean clone of `cf4bd57`), run 10's first ECO pass (flow of `87dbafd`), then a second ECO pass, the final stage and `make signoff SIGNOFF_ARGS=--record` with the flow of `2d98aa0`. It gives SIGNOFF FAIL with 23 checks passing: setup passes at every corner, and open are hold at 2 scan inputs (-0.011 ns, fast corner), 5 capacitance pins (318 fF), 6 clock pins over 150 ps, the shift mode's port skew on clk_rx (1.278 ns against 1.2 ns) and one antenna violation. Since then the RTL has changed (`rx_pixel_align` rotation copies and a release flop per unit group on every synchronized reset, `4ef68dd`; NoVideoStream from a format change until the new Mvid and MSA are loaded, and `PACKETS_DROPPED`, `f13b412`; the registered window end of `link_rate`, `d0f69a2`), and so has the flow (write side in the channels, the slow and fast wire capacitance in every stage, clock-leaf repair in the tree stage, the ECO's route of every double-width net, `86b37d3` to `98c2ad2`). Run 13's trials judged those changes up to the clock tree and global route; none of them has been through a full run, so the table below still gives run 12's figures.

![Routed layout of run 12 with the eight SRAMs](runs/run12/layout.png)

*Run 12, the routed 2,823 x 1,423 um die. The SRAM block sits in the middle with its two channels, and the TopMetal1 straps come in VDD and VSS pairs.*

## Targets and measured results

Figures come from the runs named in each row (records in `runs/`). Run 12 is on the RTL of `abaca28`; its sign-off figures come from the `signoff run` inside its `make signoff`, which also wrote `runs/signoff.csv`. Bench figures come from the same run.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Link clock setup, slow corner | 7.407 ns, 0.22 ns uncertainty, 5% OCV | sign-off: met | run 12 | met |
| Receive clock setup, slow corner | 13.333 ns, 0.40 ns uncertainty | sign-off: met, worst setup slack of the run +0.034 ns (run 10: -0.019 ns, run 9: -0.585 ns) | run 12 | met |
| Recovery | as setup | passes | run 12 | met |
| Hold, every corner | 50 ps uncertainty | slow and typical pass; -0.011 ns at the fast corner, 2 scan inputs of `u_packet/aud_wr_data`, the same in shift (run 10: -0.095 ns, run 9: -0.543 ns) | run 12 | open |
| Electrical limits | Liberty slew, 300 fF | no slew pin over; 5 capacitance pins over at the slow corner, worst 318 fF (run 10: 14, run 9: 16 slew and 27 capacitance pins) | run 12 | open |
| Clock slew | 150 ps | 272.6 ps at the typical corner, 6 of 12,471 clock pins over (run 9: 720.7 ps, 69) | run 12 | open |
| Port skew | 3% of the period with SRAMs | func passes; shift mode clk_rx 1.278 ns against 1.2 ns at the slow corner, 8 write address registers of video bank 3 behind an ECO clock buffer (run 9: 1.174 ns) | run 12 | open |
| clk_link insertion delay | at most 2.7 ns, every corner | routed block: 2.626 ns slow, 1.336 ns fast. After the tree on placement estimates: 2.790 ns slow (run 9's tree) | run 12 | met on the routed block |
| clk_link skew | at most 0.6 ns, every corner | routed block: 0.527 ns slow, 0.284 ns fast | run 12 | met |
| Global-route overflow | none | 0 (Metal2 50.6%, Metal3 50.9%) | run 9 | met |
| Routing | no violation | no violation | run 12 | met |
| Antennas | no violation | 1 net over the ratio, a clk_link leaf net rerouted by the ECO after its antenna repair (run 10: 7 nets) | run 12 | open |
| Crossings | every crossing listed with its scheme | pass | run 12 | met |
| Power grid | every supply pin connected | pass | run 12 | met |
| Utilization at global placement | 52% | 53.5% | run 9 | within 1.5 points |
| Size | planned 64,000 cells (corrected after the first synthesis), at most 1.5 times that | 63,207 logic cells; sign-off's size check passes | run 12 | met |
| Die area | at most 4,016,000 um2 | 2,822.88 x 1,422.54 um, 4,015,615 um2 | run 12 | met |
| Power | workload at the signed-off periods | 71.7 mW at the typical corner on the workload at 7.407 and 13.333 ns | run 12 | met |
| Static IR drop | 3% per rail | passes at the feed points of `signoff/power_sources.toml` | run 12 | met |
| DRC and LVS | no marker, every pin on its net | drc (main rules): no marker. lvs: every pin on its net. Density and the extra rules not run | run 12 | met on the main rules |
| RTL against the final netlist | proved | sign-off's rtl check reads 336 of 12,506 registers and 10 SRAM write enables as differing, on runs 9, 10 and 12 alike and on a rerun; its equiv check proves each final netlist equal to the synthesized one, which apart from source attributes is run 8's, whose final netlist the rtl check proved in full. Listed as a `tool:` row; `make check-synth-proved` stands in and passes | run 12 | open (`tool:`) |
| Scan shift on the final netlist | every chain shifts | PASS, 8 chains, 12,471 flops | run 12 | met |
| X after reset | no control output unknown | PASS, 5 control outputs known | run 12 | met |
| Pixels recovered per receive clock, 4K60 | at least 8.0 | 8.000 | run 12 bench | met on the RTL |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 19 of 20 in control (95%); gate simulation passes (18 of 18) | run 12 | met |
| Coverage | 90% of lines and branches | pass | run 12 | met |
| Layer RC (flow bring-up) | wire capacitance within 10% of OpenRCX on every routed layer | run 4, installed values: Metal2 to Metal4 within 6.6%, Metal5 -51.8%; the fitted values in the platform copy since run 7 come from run 4's block and are not yet checked on another | run 4 | open: to be measured on the release run |
| Slack correlation (flow bring-up) | 100 worst clk_link endpoints at global route within 0.37 ns of sign-off's slow SPEF | run 4: mean difference +0.466 ns (+0.138 to +0.743 ns), fails | run 4 | open: to be measured on the release run |
| Margin table (flow bring-up) | no endpoint that met setup at a stage with its margin fails at sign-off | run 4: the placement and tree margins (0.5, 0.3 ns) did not cover shifts of 2.1 and 1.2 ns | run 4 | open: stage margins to be set from the clean run |
| Sign-off (`signoff run signoff/h2dp.toml`) | SIGNOFF PASS | SIGNOFF FAIL, 23 checks pass; antenna fails, and rtl, slack, clocks and electrical stay open under `signoff/pending` | run 12 | open |

## RTL freeze

The RTL was frozen at commit `3b188fd`, the RTL of runs 3 and 4: later changes need a reason from a report, a review or a failing test. Run 4 gave three. Its size report read 73,148 logic cells against the ceiling of 64,000, and the worst setup paths of its slack report ran from the video FIFO's capture flops into `u_steer`. These two reopened the freeze for `link_steer`, which is now a ring buffer (commit `abaca28`) with its ports proven equal to the old shifting queue's (`make proof-steer`, and the plan's `link_steer` section). Synthesis of `abaca28` gives 63,207 logic cells, 1,252,306 um2 of standard cells (scan flops, no ABC buffers) and 770,133 um2 of SRAM, 2,042,109 um2 with tie cells and port buffers. At 52% utilization that is a core of 2,802.72 x 1,402.38 um in a die of 2,822.88 x 1,422.54 um (4.02 mm2, 2:1), against 2,880.96 x 1,452.78 um for runs 3 and 4. The third reason, from the sign-off crossings check, registers the receive lock level before its synchronizer. It adds one flop, and the layout of run 4 predates it and the ring buffer. A fourth, the clk_rx setup miss of run 8's sign-off in `u_pixel_align`, gave that unit one copy of its line rotation for each output pixel and a registered mask (`make proof-pixel-align`). A fifth, global placement's repair stopping with RSZ-2008 on the receive reset net of that change's first trial (about 7,200 flops), gave every synchronized reset one release flop for each group of units, with no reset net over 938 flops (the plan's Reset distribution). With both, synthesis gives 60,308 logic cells, a core of 2,788.80 x 1,394.82 um and a die of 2,808.96 x 1,414.98 um. Runs 8 to 12 are on `abaca28`, before these changes.

Review row O5 and the two weaknesses of the verification plan reopened the freeze once more: `rx_timing` now holds every line against the Htotal and Hactive in use, `link_rate` checks every eighth of an Mvid window against Mvid, so the link sends NoVideoStream within a line or two part windows of a format change, and the packets that `rx_packet` drops are readable as `PACKETS_DROPPED` (0x15). Alone, on the RTL of `abaca28`, it synthesizes to 63,720 logic cells, 513 more. With the rotation copies and the reset distribution, synthesis gives 60,805 logic cells and 12,701 flops, 2,030,190 um2 in all, a core of 2,794.56 x 1,398.60 um and a die of 2,814.72 x 1,418.76 um (3,993,400 um2), within the die-area goal of 4,016,000 um2. No layout has been run on this RTL.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `h2dp_top` |
| `tb/`, `model/`, `tests/cases/` | top-level testbench, Python reference model, test inputs |
| `constraints/` | SDC for the functional and scan-shift modes, and the flow's SDC with the scan controls free |
| `flow/` | platform set-up, cell lists, OpenROAD-flow-scripts configuration and hook scripts |
| `scripts/` | the project's own checks (floorplan, clock insertion and skew, CI gate, channel congestion, scan shift, X simulation, pins of the LEF), reports, supply feed points, correlation scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | design plan, interface specification, integration notes, design review, verification plan |
| `runs/` | run table and records |

## Tools

The build needs the machine's installed tools: `signoff` (the sign-off command, which the project requires and does not contain), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK (`$PDK_ROOT`). Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/h2dp.toml --only lock,design,bench,mutants,coverage`, then synthesis through global placement with the CI gate (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check and `signoff run --early` on the placed database. A check that stands in `signoff/pending` is reported as a listed miss; one that passes while listed fails the target.

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis, floorplan, placement with scan stitching, clock tree, global and detailed routing, the ECO stage in up to two passes, fill and GDS), then runs the project's own checks (scan shift and X simulation of the final netlist, clock insertion and skew, floorplan, and `check-synth-proved`, which stands in for the rtl check's `tool:` row) and `signoff run signoff/h2dp.toml` in both modes (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). It also writes the hand-off views under `build/h2dp/views`. The committed views and sign-off's rebuilt check on them come with the release run, whose views they will be. `make views` writes the hand-off views of the final database in `VIEWS_FROM` (by default the block's own): GDS, netlist and the SPEF of each corner under `build/h2dp/views`, and the abstract LEF, the Liberty models of the slow, typical and fast corners and the SDC of each mode in `views/`, after `make check-pins` has compared the LEF's pins with the RTL ports and the pin plan. `make integration-tables` regenerates the layout tables of the integration notes (pin map, supply straps, clock insertion, port windows, static drop) from a run's LEF, clock reports and sign-off IR folder. `make test-checks` and `make test-gate-checks` show every project check failing on its bad input, `make test-bench-checks` shows the testbench's format-switch, drop-count and rate-range checks failing on broken copies of the RTL and the bench, and `make test-correlation` does the same for the correlation scripts. `make layer-rc`, `make slack-correlation` and `make margin-table` compare the flow's estimates with extraction on a routed run, and `make layer-rc-fit` writes the fitted wire RC that the platform copy uses. `make proof-steer` runs the short set of the `link_steer` equivalence proof, and `make test-proof-steer` shows it failing on two broken copies. `make proof-pixel-align` proves `rx_pixel_align` equal cycle by cycle, from reset, to its module of commit `abaca28` (a Yosys miter with the clock gates modelled, ABC's pdr), and `make test-proof-pixel-align` shows it finding a counterexample on two broken copies. `make proof-link-rate` proves `link_rate` equal in the same way to its version with the window end decoded from the count (ABC's dprove on the same kind of miter), and `make test-proof-link-rate` shows it finding a counterexample on a broken copy. `make test-eco-checks` runs the ECO stage's result checks on a routed ECO that must fail them (run 8's). `build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.

## Open items

- Run 12's sign-off misses stand in `signoff/pending` (`runs/run12.rst`): hold at 2 scan inputs behind an ECO clock buffer (-0.011 ns fast), 5 capacitance pins (318 fF), 6 clock pins over 150 ps (272.6 ps), the shift mode's port skew on clk_rx (1.278 ns against 1.2 ns) and one antenna violation on a clock net that the ECO rerouted. The changes made for them since are judged only in run 13's trials (`runs/run13.rst`): the write side of each bank in its channel, the slow and fast wire capacitance in every stage, clock-leaf buffers in the tree stage ahead of hold repair, and the ECO's route of every net with double-width wires. The last took a second ECO pass on run 10's block to setup +0.036 ns and hold +0.042 ns on extraction, with no antenna violation and no reroute round (run 12's pass: -0.011 ns hold, two extra rounds).
- After the tree, on placement estimates, clk_link insertion is over 2.7 ns at the slow corner (2.896 ns in run 13's trial C on the RTL of `abaca28`, 3.349 ns in trial H on that of `4ef68dd`, where the register tree starts behind nine balancing delay buffers; listed as `clock_tree_cts`); the routed block of run 10 passed at 2.618 ns. Four changes were tried in run 13 (buffer spacing, a trunk with the builder on its ends, repeaters on the long clock wires, a buffer at each clock pin); only the spacing is kept. The planned south trunk with its column-gap and east branches is not built, because the builder does not balance the gated trees against a trunk that it did not build.
- The floorplan check now holds the channels to the plan's content (the facing SRAMs' write and capture registers, their clock gates, ties, and the buffers, hold cells and diodes of nets with a pin there). Run 12's block has 147 other cells there, run 13's trial placement 6; nothing yet keeps repair buffers of other nets out of the channels after global placement (listed as `floorplan`).
- Global placement stops with RSZ-2008 on this RTL, an internal error of the resizer's rebuffering, first at a reset copy's driver and then at a reset port's buffer. The reset synchronizers' nets are now kept out of the placer's repair, and their recovery paths out of its timing (run 13, trial H).
- The rtl check is a `tool:` row: signoff 1.6d passes run 8's final netlist and fails run 12's, whose registers it names have the same cones (runs/run13.rst). Its stand-in, `make check-synth-proved`, holds the synthesized netlist to the one that run 8's check proved, and fails on the RTL of `4ef68dd` until a run's rtl check proves it (listed as `synth_proved`).
- With the bench of this commit the mutant draw catches 27 of 30 (bar 26) and 19 of 20 in control (bar 14), in a signoff run of bench, coverage and mutants on two cores (verification plan, Results). The release flop of the link-side SDP reset stuck at 1 is now caught by a receive reset in mid-audio at the end of the resets run. The four that stay are argued in the verification plan from the specification (clock order at reset release, alignment loss timing, the smallest blanking of the named formats, `test_mode`); an argument is not a proof.
- At global route, trial H (RTL of `4ef68dd`) missed setup by 1.238 ns at three `u_rate` endpoints: two clock-gate enables behind a 21-stage ripple decode of `window_count`, whose gates' clock arrives 0.9 ns ahead of the launching register's. The window end and part-window end are registered one count ahead since `d0f69a2` (proved equal, `make proof-link-rate`), which has not been through layout.
- The bench runs take 49 to 76 s together depending on the machine's load, above the 40 s aim; a profile puts about 90% of the time in the design's gated-clock evaluation (verification plan, Run time). CI took 35 minutes on the last landing, against the 20-minute aim.
- `make test-eco-checks` ran once as a target on run 8's ECO database; its checks failed on it through three reroute rounds, but the run was stopped before the accept check to land (run 13 record), so the target has not passed as a whole.
- The hand-off views are built by `make views` and checked on run 12's database; they are committed, and held by sign-off's rebuilt check, with the release run.
