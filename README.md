# muntin-h2dp

muntin-h2dp is the HDMI 2.0 to DisplayPort 1.2 datapath of a single-chip adapter. It aligns, deskews, decodes and descrambles the three TMDS channels of an HDMI receive PHY (eight characters per channel per 75 MHz receive clock), carries pixels, audio samples and InfoFrames through eight two-port SRAMs into the 135 MHz link clock, and drives four DisplayPort SST lanes (sixteen 8b/10b symbols per clock) with MSA, SDPs and transfer units sized from the measured Mvid. It is hardened on IHP SG13G2 with OpenROAD-flow-scripts.

**Status: not signed off.** Run 16 is the latest run of one commit from synthesis to sign-off with nothing carried over: `make signoff SIGNOFF_ARGS=--record` in a clean clone of `51094f9` (RTL of `d0f69a2`, as runs 14 and 15), on twelve pinned threads, 4 h 53 min in all. It gives SIGNOFF FAIL with 27 checks passing and one failing: electrical, with one driver at 328.9 fF against 300 fF. Setup (+0.107 ns), hold (+0.012 ns), clock slew and port skew pass, and the clk_link tree meets its insertion and skew limits after the tree and on the routed block (2.250 and 0.458 ns). The capacitance pin is left because the ECO stage's first pass, which split that driver and took hold to +0.043 ns, spent setup down to +0.043 ns and was rejected by an acceptance rule that allowed no slack to fall by more than 20 ps. `77ac72e` keeps a pass whose slacks stay positive. A trial sign-off of run 16's routed block with that pass kept (a stitched block, `runs/run16.rst`) passes every check but the record, which it compared with older figures, with setup +0.043 ns and hold +0.009 ns, so the margins that a full run with the new rule can be expected to leave are thin. No release has been made, because the release run has to be a full run with that rule. `runs/signoff.csv` and the table below are run 16's.

![Routed layout of run 16 with the eight SRAMs](runs/run16/layout.png)

*Run 16, the routed 2,814.72 x 1,418.76 um die (`u_video_fifo`, `u_steer`, `u_packer` and `u_pixel_align` highlighted). The SRAM block sits in the middle with its two channels (pictures of each in `runs/run16/`), and the TopMetal1 straps come in VDD and VSS pairs.*

## Targets and measured results

Figures come from run 16 (record `runs/run16.rst`), the `make signoff` of a clean clone of `51094f9`, unless a row names another run. Sign-off figures come from the `signoff run` inside it, which also wrote `runs/signoff.csv`. The flow bring-up rows come from `make layer-rc`, `make slack-correlation` and `make margin-table` run on run 16's databases afterwards. Run 16's ECO pass was rejected, so its sign-off figures are those of the routed block.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Link clock setup, slow corner | 7.407 ns, 0.22 ns uncertainty, 5% OCV | sign-off: met, worst clk_link path +0.107 ns (the 13-bit window counter of `u_rate`, a ripple chain of minimum-size cells) | run 16 | met |
| Receive clock setup, slow corner | 13.333 ns, 0.40 ns uncertainty | sign-off: met, worst clk_rx path +0.953 ns at `u_packet/packets_dropped[7]` | run 16 | met |
| Hold, every corner | 50 ps uncertainty | met, +0.012 ns at the fast corner in both modes (`u_packer/frame_bytes[5]` to `live_bytes[3]`), on the routed block without ECO (run 15: -0.021 ns) | run 16 | met |
| Recovery and removal | as setup and hold | met in both modes; shift-mode removal at `u_link_reset/stage1` +0.172 ns at the fast corner | run 16 | met |
| Electrical limits | Liberty slew, 300 fF, a buffer at every port | every port buffered, no slew pin; 1 pin over 300 fF at the slow corner in both modes (`place13494/X`, 328.9 fF), which the rejected ECO pass split (run 15: 4 pins and 1 slew pin) | run 16 | open |
| Clock slew | 150 ps | met in both modes (run 15: 213.78 ps at one `clk_rx` pin, which the tree stage's leaf buffers for far `clk_rx` pins now serve) | run 16 | met |
| Port skew | 3% of the period with SRAMs | passes in both modes | run 16 | met |
| clk_link insertion delay | at most 2.7 ns, every corner | routed block 2.250 ns slow at sign-off's capacitance scale, 1.100 ns fast; after the tree 2.352 and 1.079 ns | run 16 | met |
| clk_link skew | at most 0.6 ns, every corner | routed block 0.458 ns slow, 0.227 ns fast; after the tree 0.540 and 0.270 ns | run 16 | met |
| Global-route overflow | none | 0 (Metal2 49.9%, Metal3 48.4%) | run 16 | met |
| Routing | no violation | no violation | run 16 | met |
| Antennas | no violation | no violation | run 16 | met |
| Crossings | every crossing listed with its scheme | pass | run 16 | met |
| Power grid | every supply pin connected | pass | run 16 | met |
| Utilization | 52% | 52.7% by the floorplan check's count on the final block; 58.4% with the tree, repair and hold cells | run 16 | within 1.5 points |
| Size | planned 64,000 cells (corrected after the first synthesis), at most 1.5 times that | 64,631 cells with tie cells and port buffers; sign-off's size check passes | run 16 | met |
| Die area | at most 4,016,000 um2 | 2,814.72 x 1,418.76 um, 3,993,412 um2 | run 16 | met |
| Power | workload at the signed-off periods | 71.82 mW at the typical corner on the workload at 7.407 and 13.333 ns | run 16 | met |
| Static IR drop | 3% per rail | 0.15% (1.79 mV VDD, 1.77 mV VSS) at the feed points of `signoff/power_sources.toml` | run 16 | met |
| DRC and LVS | no marker, every pin on its net | drc (main rules): no marker. lvs: every pin on its net. Density and the extra rules not run | run 16 | met on the main rules |
| RTL against the final netlist | proved | sign-off's rtl check passes, 6 of 6 items | run 16 | met |
| Scan shift on the final netlist | every chain shifts | PASS in the run, 8 chains, 12,611 flops | run 16 | met |
| X after reset | no control output unknown | PASS, 5 control outputs known | run 16 | met |
| ECO stage (project check) | the ECO starts from a fully extracted block and keeps a better result | every net extracted; the first pass (1 driver split, 39 hold buffers, hold +0.012 to +0.043 ns, setup +0.107 to +0.043 ns) was rejected by the rule of the time, which `77ac72e` changes (not yet through a full run) | run 16 | open |
| Floorplan (project check) | only the plan's content in the SRAM channels | 12 other cells in the channels (run 15: 14) | run 16 | open |
| Pixels recovered per receive clock, 4K60 | at least 8.0 | 8.000 | run 16 bench | met on the RTL |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 19 of 20; gate simulation passes (18 of 18). Two of the four survivors are proved equal by `make proof-mutants`, one of them only for ACR changes at least 6 receive clocks apart; the islands run's two ACR packets in one island do not tell that one apart (verification plan, Mutants) | run 16 | met |
| Coverage | 90% of lines and branches | passes (3 of 3 items); 98.86% of lines and 97.65% of branches in run 15 on the same RTL | run 16 | met |
| Layer RC (flow bring-up) | wire capacitance within 10% of OpenRCX on every routed layer | Metal2 to Metal5 within -0.8% to +7.0% (slow estimate against OpenRCX times 1.12), resistance within 0.4%; the fitted values come from run 4's block | run 16 | met |
| Slack correlation (flow bring-up) | 100 worst clk_link endpoints at global route within 0.37 ns of sign-off's slow SPEF | 44 of 100 beyond, mean +0.337 ns (run 15: 63, +0.374 ns). The Steiner estimate on run 15's database: 1 of 100 beyond, mean +0.012 ns; the flow's repair at global route does not use it yet | run 16 | open, listed |
| Margin table (flow bring-up) | no endpoint that met setup at a stage with its margin fails at sign-off | 0 at every stage, setup and hold; WNS shifts to sign-off -0.804 ns from placement (beyond its 0.5 ns margin, not yet changed; nothing is lost because no endpoint fails at sign-off), -0.215 ns from the tree, -0.121 ns from global route, 0 from the routed block | run 16 | met |
| Sign-off (`signoff run signoff/h2dp.toml`) | SIGNOFF PASS | SIGNOFF FAIL, 27 checks pass; electrical fails on one capacitance pin of the routed block without ECO | run 16 | open |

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

It runs `signoff run signoff/h2dp.toml --only lock,design,bench,mutants,coverage` and, beside it, synthesis through global placement with the CI gate (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check and `signoff run --early` on the placed database. A check that stands in `signoff/pending` is reported as a listed miss; one that passes while listed fails the target.

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis, floorplan, placement with scan stitching, clock tree, global and detailed routing, the ECO stage in up to two passes, fill and GDS), then runs the project's own checks (scan shift and X simulation of the final netlist, clock insertion and skew on the routed block, and floorplan) and `signoff run signoff/h2dp.toml` in both modes (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). It also writes the hand-off views under `build/h2dp/views`. The committed views and sign-off's rebuilt check on them come with the release run, whose views they will be. `make views` writes the hand-off views of the final database in `VIEWS_FROM` (by default the block's own): GDS, netlist and the SPEF of each corner under `build/h2dp/views`, and the abstract LEF, the Liberty models of the slow, typical and fast corners and the SDC of each mode in `views/`, after `make check-pins` has compared the LEF's pins with the RTL ports and the pin plan. `make integration-tables` regenerates the layout tables of the integration notes (pin map, supply straps, clock insertion, port windows, static drop) from a run's LEF, clock reports and sign-off IR folder. `make test-checks` and `make test-gate-checks` show every project check failing on its bad input, `make test-bench-checks` shows the testbench's format-switch, drop-count, rate-range and ACR checks failing on broken copies of the RTL and the bench, and `make test-correlation` does the same for the correlation scripts. `make layer-rc`, `make slack-correlation` and `make margin-table` compare the flow's estimates with extraction on a routed run (`CORRELATION_GRT_PARASITICS=placement` reads the global-route database with Steiner estimates), and `make layer-rc-fit` writes the fitted wire RC that the platform copy uses. `make proof-steer` runs the short set of the `link_steer` equivalence proof, and `make test-proof-steer` shows it failing on two broken copies. `make proof-pixel-align` proves `rx_pixel_align` equal cycle by cycle, from reset, to its module of commit `abaca28` (a Yosys miter with the clock gates modelled, ABC's pdr), and `make test-proof-pixel-align` shows it finding a counterexample on two broken copies. `make proof-link-rate` proves `link_rate` equal in the same way to its version with the window end decoded from the count (ABC's dprove on the same kind of miter), and `make test-proof-link-rate` shows it finding a counterexample on a broken copy. `make proof-mutants` proves two survivors of the mutant draw equal to the RTL under the conditions that the verification plan states (SBY with ABC's pdr), and `make test-proof-mutants` shows each proof finding a counterexample on its bad input. `make test-eco-checks` runs the ECO stage's result checks on a routed ECO that must fail them (run 8's, `ECO_BAD_ODB` and `ECO_BAD_SDC`); it passed as a whole beside run 15, in 4 h 18 min on two threads (`runs/run15/test_eco_checks.txt`). `build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.

## Open items

- Run 16's ECO pass was rejected (listed as `eco_stage`), so sign-off of the routed block fails electrical on one driver at 328.9 fF (listed as `h2dp:electrical`). The pass split that driver and took hold from +0.012 to +0.043 ns with 39 hold buffers, and setup fell from +0.107 to +0.043 ns, which the acceptance rule of the time refused. `77ac72e` keeps a pass whose setup and hold slacks stay at or above zero; `runs/run16.rst` has the trial sign-off of run 16's routed block with that pass kept: every check passes but the record (setup +0.043 ns, hold +0.009 ns, no capacitance pin). The next full run is the first with the rule.
- The worst setup path of run 16 (+0.107 ns) is the 13-bit window counter of `u_rate`, which synthesis maps as a ripple chain of 24 minimum-size cells (6.66 ns). It passes, with less margin than run 15's +0.377 ns, and its slack stayed above each stage's setup repair margin, so no repair worked on it.
- The floorplan check finds 12 cells in the channels that the plan does not put there (long-wire repeaters, a repair buffer, clock gates whose trees also reach registers outside the channel, a `u_steer` gate copy and one `u_packet` register); soft blockages do not keep them out, and an exclusive region over each channel (run 15's trial) failed detailed placement's site check for 94 of the channel's own cells (listed as `floorplan`).
- Slack correlation at global route: 44 of the 100 worst clk_link endpoints read more than 0.37 ns better at sign-off in run 16 (run 15: 63; listed as `slack_correlation`). The global-route estimate routes each net between the centres of its global-route cells, so short nets read long (run 14: 7.70 m of global routes against 6.05 m routed). The Steiner estimate on the same database reads 1 of 100 beyond, but the ORFS stage script repairs on the global-route estimate.
- Release 1.0 is not made: the release run must be a full run of the flow with the ECO acceptance rule of `77ac72e`, and the hand-off views are committed, and held by sign-off's rebuilt check, with it.
- Of the four mutant survivors, `rx_timing`'s `event_valid` without reset is proved equal in function mode, and the ACR crossing's inverted request synchronizer only for ACR changes at least 6 receive clocks apart. The islands run now sends two ACR packets of different N and CTS in one data island and checks that the second pair takes effect; the mutant passes it, because it only shows the second `ACR_CTS` 2 link clocks sooner, which no rule of the interface specification forbids. The `rx_pixel_align` and `link_packer` survivors are argued from the specification, not proved.
- The bench runs take 49 to 76 s together depending on the machine's load, above the 40 s aim; a profile puts about 90% of the time in the design's gated-clock evaluation (verification plan, Run time). CI took 29 minutes on the last landing, against the 20-minute aim.
