# muntin-h2dp

muntin-h2dp is the HDMI 2.0 to DisplayPort 1.2 datapath of a single-chip adapter. It aligns, deskews, decodes and descrambles the three TMDS channels of an HDMI receive PHY (eight characters per channel per 75 MHz receive clock), carries pixels, audio samples and InfoFrames through eight two-port SRAMs into the 135 MHz link clock, and drives four DisplayPort SST lanes (sixteen 8b/10b symbols per clock) with MSA, SDPs and transfer units sized from the measured Mvid. It is hardened on IHP SG13G2 with OpenROAD-flow-scripts.

**Status: not signed off.** Run 17 is the latest run of one commit from synthesis to sign-off with nothing carried over: `make signoff SIGNOFF_ARGS=--record` in a clean clone of `3cb950f` (RTL of `d0f69a2`, as runs 14 to 16), on twelve pinned threads, 4 h 15 min in all. It gives SIGNOFF FAIL with 27 checks passing and one failing: clocks, with 3 register clock pins of one `u_steer` gated leaf net at 220.36 ps against 150 ps at the typical corner. Setup (+0.212 ns), hold (+0.045 ns), electrical, drc, lvs, power and drop pass, and the ECO stage kept its first pass and needed no second. Of the project's own checks, the clock check on the routed block fails on clk_link skew (0.673 ns against 0.6 ns at the slow corner) and the floorplan check fails as listed (37 cells in the channels). Runs 16 and 17 have the same RTL and flow but differ from placement on, because the flow's channel-cell order did not repeat from run to run. The fix for that (`72e9948`) and leaf buffers for far clk_link clock pins (`50d9abb`) came after the run, and no full run has used them yet. Run 17 was meant as the release run, so its hand-off views are committed under `views/`; release 1.0 has not been made, since the run is not signed off and its two clock misses are new. `runs/signoff.csv` and the table below are run 17's.

![Routed layout of run 17 with the eight SRAMs](runs/run17/layout.png)

*Run 17, the routed 2,814.72 x 1,418.76 um die (`u_video_fifo`, `u_steer`, `u_packer` and `u_pixel_align` highlighted). The SRAM block sits in the middle with its two channels (pictures of each in `runs/run17/`), and the TopMetal1 straps come in VDD and VSS pairs.*

## Targets and measured results

Figures come from run 17 (record `runs/run17.rst`), the `make signoff` of a clean clone of `3cb950f`, unless a row names another run. Sign-off figures come from the `signoff run` inside it, which also wrote `runs/signoff.csv`. The flow bring-up rows come from `make layer-rc`, `make slack-correlation` and `make margin-table` run on run 17's databases afterwards.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Link clock setup, slow corner | 7.407 ns, 0.22 ns uncertainty, 5% OCV | sign-off: met, worst clk_link path +0.212 ns (`u_steer/head_half[2]` to `u_packer/sym[0]`; run 16: +0.107 ns) | run 17 | met |
| Receive clock setup, slow corner | 13.333 ns, 0.40 ns uncertainty | sign-off: met, worst clk_rx path +1.177 ns at `u_packet/packets_dropped[14]` | run 17 | met |
| Hold, every corner | 50 ps uncertainty | met, +0.045 ns at the fast corner in both modes (`u_scramble/lfsr[19]` to `u_sdp/audio_entry[213]`), after the ECO's 3 hold buffers | run 17 | met |
| Recovery and removal | as setup and hold | met in both modes; functional removal +0.067 ns and shift-mode removal at `u_link_reset/stage1` +0.193 ns at the fast corner | run 17 | met |
| Electrical limits | Liberty slew, 300 fF, a buffer at every port | met: every port buffered, no slew or capacitance pin (the ECO split the one driver over 300 fF, `u_pixel_align/word[103]` at 310 fF) | run 17 | met |
| Clock slew | 150 ps | 3 pins over at the typical corner in both modes, 220.36 ps at `u_steer/queue[638]/CLK`: a leaf net of a `u_steer` gate copy whose buffer stands 690 to 930 um from these registers (run 16: met) | run 17 | open |
| Port skew | 3% of the period with SRAMs | passes in both modes | run 17 | met |
| clk_link insertion delay | at most 2.7 ns, every corner | routed block 2.417 ns slow at sign-off's capacitance scale, 1.164 ns fast; after the tree 2.378 and 1.098 ns | run 17 | met |
| clk_link skew | at most 0.6 ns, every corner | routed block 0.673 ns slow, 0.350 ns fast; after the tree 0.503 and 0.265 ns, on the global-route database with Steiner wires 0.406 and 0.211 ns (run 16's routed block: 0.458 ns slow) | run 17 | open |
| Global-route overflow | none | 0 (Metal2 49.9%, Metal3 48.2%) | run 17 | met |
| Routing | no violation | no violation | run 17 | met |
| Antennas | no violation | no violation | run 17 | met |
| Crossings | every crossing listed with its scheme | pass | run 17 | met |
| Power grid | every supply pin connected | pass | run 17 | met |
| Utilization | 52% | 52.7% by the floorplan check's count on the final block; 58.4% with the tree, repair and hold cells | run 17 | within 1.5 points |
| Size | planned 64,000 cells (corrected after the first synthesis), at most 1.5 times that | 64,631 cells with tie cells and port buffers; sign-off's size check passes | run 17 | met |
| Die area | at most 4,016,000 um2 | 2,814.72 x 1,418.76 um, 3,993,412 um2 | run 17 | met |
| Power | workload at the signed-off periods | 71.82 mW at the typical corner on the workload at 7.407 and 13.333 ns | run 17 | met |
| Static IR drop | 3% per rail | 0.16% (1.84 mV VDD, 1.97 mV VSS) at the feed points of `signoff/power_sources.toml` | run 17 | met |
| DRC and LVS | no marker, every pin on its net | drc (main rules): no marker. lvs: every pin on its net. Density and the extra rules not run | run 17 | met on the main rules |
| RTL against the final netlist | proved | sign-off's rtl check passes, 6 of 6 items | run 17 | met |
| Scan shift on the final netlist | every chain shifts | PASS in the run, 8 chains, 12,611 flops | run 17 | met |
| X after reset | no control output unknown | PASS, 5 control outputs known | run 17 | met |
| ECO stage (project check) | the ECO starts from a fully extracted block and keeps a better result | met: every net extracted, the first pass kept (1 driver split, 3 hold buffers, setup +0.215 to +0.212 ns, hold +0.041 to +0.045 ns), no second pass needed | run 17 | met |
| Floorplan (project check) | only the plan's content in the SRAM channels | 37 other cells in the channels (run 16: 12) | run 17 | open |
| Pixels recovered per receive clock, 4K60 | at least 8.0 | 8.000 | run 17 bench | met on the RTL |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 19 of 20; gate simulation passes (18 of 18). `make proof-mutants` proves two of the four survivors equal, one of them only for ACR changes at least 6 receive clocks apart, and the other two equal at their unit's ports up to one blank line start 7 receive clocks after a lock loss (`rx_pixel_align`) and a line-start pop up to 2 link clocks later (`link_packer`); that these do not show at the chip's ports is argued (verification plan, Mutants) | run 17 | met |
| Coverage | 90% of lines and branches | passes (3 of 3 items); 98.86% of lines and 97.65% of branches in run 15 on the same RTL | run 17 | met |
| Layer RC (flow bring-up) | wire capacitance within 10% of OpenRCX on every routed layer | Metal2 to Metal5 within -0.4% to +5.4% (slow estimate against OpenRCX times 1.12), resistance within 0.4%; the fitted values come from run 4's block | run 17 | met |
| Slack correlation (flow bring-up) | 100 worst clk_link endpoints at global route within 0.37 ns of sign-off's slow SPEF | 52 of 100 beyond, mean +0.385 ns (run 16: 44, +0.337 ns). The Steiner estimate on run 15's database: 1 of 100 beyond, mean +0.012 ns; the flow's repair at global route does not use it yet | run 17 | open, listed |
| Margin table (flow bring-up) | no endpoint that met setup at a stage with its margin fails at sign-off | 0 at every stage, setup and hold; WNS shifts to sign-off -0.361 ns from placement, -0.263 ns from the tree, -0.023 ns from global route and -0.003 ns from the routed block, each within its stage's margin (0.5, 0.3, 0.2, 0.1 ns; run 16 measured -0.804 ns from placement) | run 17 | met |
| Sign-off (`signoff run signoff/h2dp.toml`) | SIGNOFF PASS | SIGNOFF FAIL, 27 checks pass; clocks fails on 3 clock pins over 150 ps at the typical corner | run 17 | open |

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

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis, floorplan, placement with scan stitching, clock tree, global and detailed routing, the ECO stage in up to two passes, the second only while the first leaves a negative slack or a slew or capacitance violation, fill and GDS), then runs the project's own checks (scan shift and X simulation of the final netlist, clock insertion and skew on the routed block, and floorplan) and `signoff run signoff/h2dp.toml` in both modes (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). It also writes the hand-off views under `build/h2dp/views`. The views under `views/` are run 17's, and sign-off's rebuilt check holds them to the views that a run builds, so a run whose block differs fails that check until its own views are committed with `make views` (the release procedure: `make signoff`, then `make views` and the commit, then `signoff run signoff/h2dp.toml --release`). `make views` writes the hand-off views of the final database in `VIEWS_FROM` (by default the block's own): GDS, netlist and the SPEF of each corner under `build/h2dp/views`, and the abstract LEF, the Liberty models of the slow, typical and fast corners and the SDC of each mode in `views/`, after `make check-pins` has compared the LEF's pins with the RTL ports and the pin plan. `make integration-tables` regenerates the layout tables of the integration notes (pin map, supply straps, clock insertion, port windows, static drop) from a run's LEF, clock reports and sign-off IR folder. `make test-checks` and `make test-gate-checks` show every project check failing on its bad input, `make test-bench-checks` shows the testbench's format-switch, drop-count, rate-range and ACR checks failing on broken copies of the RTL and the bench, and `make test-correlation` does the same for the correlation scripts. `make layer-rc`, `make slack-correlation` and `make margin-table` compare the flow's estimates with extraction on a routed run (`CORRELATION_GRT_PARASITICS=placement` reads the global-route database with Steiner estimates), and `make layer-rc-fit` writes the fitted wire RC that the platform copy uses. `make proof-steer` runs the short set of the `link_steer` equivalence proof, and `make test-proof-steer` shows it failing on two broken copies. `make proof-pixel-align` proves `rx_pixel_align` equal cycle by cycle, from reset, to its module of commit `abaca28` (a Yosys miter with the clock gates modelled, ABC's pdr), and `make test-proof-pixel-align` shows it finding a counterexample on two broken copies. `make proof-link-rate` proves `link_rate` equal in the same way to its version with the window end decoded from the count (ABC's dprove on the same kind of miter), and `make test-proof-link-rate` shows it finding a counterexample on a broken copy. `make proof-mutants` proves four survivors of the mutant draw equal to the RTL under the conditions that the verification plan states, two of them only at their own unit's ports and with the difference that the proof allows (SBY with ABC's pdr), and `make test-proof-mutants` shows each proof finding a counterexample on its bad input. `make test-eco-checks` runs the ECO stage's result checks on a routed ECO that must fail them (run 8's, `ECO_BAD_ODB` and `ECO_BAD_SDC`); it passed as a whole beside run 15, in 4 h 18 min on two threads (`runs/run15/test_eco_checks.txt`). `build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.

## Open items

- Sign-off's clocks check fails on run 17 (listed as `h2dp:clocks`): 3 `u_steer` register clock pins at 213.65 to 220.36 ps against 150 ps at the typical corner. They are loads of one leaf net of a gate copy, `clknet_2_2__leaf_u_steer_g_group_2_group_clk_copy_1`, whose `buf_16` driver stands 690 to 930 um away. The tree stage's leaf buffers for far pins served `clk_rx` only, since on run 15's placement the same buffers at 400 um on clk_link pins took the tree over its skew limit. They now serve clk_link pins beyond 600 um as well: a trial of the tree stage on run 17's placement gave these three pins two buffers and left the tree's insertion and skew as they were (`runs/run17.rst`), but no routed run has used the change yet.
- The clock check on run 17's routed block fails: clk_link skew 0.673 ns at the slow corner against 0.6 ns (listed as `clock_tree`). It was 0.503 ns after the tree and 0.406 ns on the global-route database with Steiner wire estimates, and 0.675 ns on the routed block before the ECO. The earliest sinks are east-region registers hung directly on level-6 tree buffers (1.744 ns), the latest the video0 SRAM's `B_CLK` behind the tree's balancing delay buffers (2.417 ns), which moved by +0.325 ns from the Steiner estimate because the tree put that delay chain across the SRAM, three buffers above it and three below, and the net between them carries 0.182 pF routed against 0.050 pF estimated, which fits a route round the SRAM's end; without that branch the skew would be about 0.62 ns. Run 16 read 0.458 ns with the same flow. No fix has been tried yet.
- A run of the flow does not repeat exactly. `flow/channels.tcl` drops duplicate channel cells by sorting their handles, whose order follows the session's heap addresses, so cells with the same target can land in other rows from one run to the next. Runs 16 and 17, on the same RTL and flow, differ from placement on (+0.911 against +0.416 ns at placement, 12 against 37 cells in the channels, 0.458 against 0.673 ns of routed skew). The fix, which orders the cells by name, changes the flow's result and was committed after run 17 (`runs/run17.rst`); no run has used it yet.
- The floorplan check finds 37 cells in run 17's channels that the plan does not put there (run 16: 12): the audio FIFO's capture gates and `u_packet`'s word gates, whose trees also reach registers outside the channel, long-wire repeaters of nets that cross the SRAM block through the channel, and a repair buffer. Soft blockages do not keep them out, and an exclusive region over each channel (run 15's trial) failed detailed placement's site check for 94 of the channel's own cells (listed as `floorplan`).
- Slack correlation at global route: 52 of the 100 worst clk_link endpoints read more than 0.37 ns better at sign-off in run 17 (run 16: 44; listed as `slack_correlation`). The global-route estimate routes each net between the centres of its global-route cells, so short nets read long (run 14: 7.70 m of global routes against 6.05 m routed). The Steiner estimate on run 15's database reads 1 of 100 beyond, but the ORFS stage script repairs on the global-route estimate.
- The ECO reroutes every clock net with the trunk rule or a port in each pass (95 in run 17's pass), whether it changed them or not, so that extraction can order them; why the incremental router rewrites them was not found.
- Release 1.0 is not made. Run 17 was started as the release run and is not signed off (sign-off's clocks check, and the project's clock check on the routed block), and both clock misses are new in it, so no three attempts at their cause stand behind them. Its views are committed, and `signoff run --only rebuilt` on run 17's build passes (6 of 6 views). `signoff run --release` was not run.
- Of the four mutant survivors, `rx_timing`'s `event_valid` without reset is proved equal in function mode, and the ACR crossing's inverted request synchronizer only for ACR changes at least 6 receive clocks apart. The islands run now sends two ACR packets of different N and CTS in one data island and checks that the second pair takes effect; the mutant passes it, because it only shows the second `ACR_CTS` 2 link clocks sooner, which no rule of the interface specification forbids. The `rx_pixel_align` and `link_packer` survivors are argued from the specification, not proved.
- The bench runs take 49 to 76 s together depending on the machine's load, above the 40 s aim; a profile puts about 90% of the time in the design's gated-clock evaluation (verification plan, Run time). CI took 37 minutes on the last landing that ran it whole, against the 20-minute aim; its function checks now run beside the flow, which took 36.5 minutes on three cores here and has not yet run in CI.
