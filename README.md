# muntin-h2dp

muntin-h2dp is the HDMI 2.0 to DisplayPort 1.2 datapath of a single-chip adapter. It aligns, deskews, decodes and descrambles the three TMDS channels of an HDMI receive PHY (eight characters per channel per 75 MHz receive clock), carries pixels, audio samples and InfoFrames through eight two-port SRAMs into the 135 MHz link clock, and drives four DisplayPort SST lanes (sixteen 8b/10b symbols per clock) with MSA, SDPs and transfer units sized from the measured Mvid. It is hardened on IHP SG13G2 with OpenROAD-flow-scripts.

**Status: no block signs off under the current flow.** Release 1.1 (`v1.1`, `abdc79f`, run 28's block of RTL `48fd347`) read SIGNOFF PASS when it was released, but its GDS breaks the kit's antenna rule at `u_video_fifo/g_bank[4].u_sram/u_macro/B_ADDR[5]` (245 on Metal4 against 200, a figure reported for a clean rebuild of `5c90f14` and not measured here), and the current flow's `make signoff` runs the GDS antenna check that finds it. The last finished layout of the current flow is run 30's (`98af343`): its GDS passes the antenna check, but it has no ECO and reads SIGNOFF FAIL (slack -2.314 ns, electrical, rebuilt). Run 32 (`c892bfb`) is the latest run: its ECO now routes clean in 63 minutes but its pass was rejected on hold (-0.097 ns), with setup at -0.298 ns. Release 1.0 (`v1.0`, `f37d96e`) stays tagged. Its function checks pass: the bench (16 of 16 items, 12 runs), coverage (98.96% of lines, 97.88% of branches), mutants (26 of 30 caught and 1 proved equivalent, 19 of 20 in control), the 12 broken copies of `make test-bench-checks`, both reset-race unit tests and `make ci`.

**Release 1.1's GDS breaks the kit's antenna rule.** Counted with the metal and gates inside the SRAMs, which sign-off's antenna check does not see (it reads the SRAM's abstract, which holds only its LEF), a clean rebuild of `5c90f14` breaks it on one SRAM read address, `u_video_fifo/g_bank[4].u_sram/u_macro/B_ADDR[5]` (245 on Metal4 against 200, a figure reported for that rebuild, whose GDS is not kept here, so the project has not measured it); release 1.0's layout has the same unprotected SRAM pins and has not been measured. From `9559250` the flow puts an antenna diode beside every SRAM input and every gate that an SRAM output drives, and `make signoff` runs the project's GDS antenna check (`make antenna-gds`). No block with the diodes is signed off (Open items). Run 30 (`runs/run30.rst`) is the only final GDS of that flow: run 29's detailed route without an ECO, since both tries of its ECO stopped in global routing. On it the GDS check finds no marker at any SRAM pin or SRAM-driven gate and two gate shapes of `u_timing_crossing/held[28]` at 200.3, within the 220 that may stand under the check's deck, and sign-off's antenna, drc, lvs and routing checks pass; sign-off fails on slack (-2.314 ns setup, -0.037 ns hold), electrical and rebuilt, which the ECO is there to mend. Run 31 (`runs/run31.rst`) ran the ECO's first pass on the same detailed route with a full detailed route of the whole block: its global route passed, but its detailed route stood at 224 violations after 12 iterations (about 2 h 15 min; the route stage routes the same placement clean in 36 minutes) and was stopped so that the session could land.

Run 28 (`432a781`, `runs/run28.rst`) is the ECO and sign-off of run 27's detailed route with the ECO's driver-side slew buffer: `u_timing_crossing` has an inclusive region over the north band for global placement (global routing without overflow), the ECO delays clk_link's early sinks on the extracted wires (routed skew 0.573 ns), and a net whose driver is over its slew limit gets its buffer beside the driver, which mends run 27's one slew miss. Its own `make signoff` read SIGNOFF FAIL on rebuilt alone (28 checks pass), because the views under `views/` were still release 1.0's; `abdc79f` commits run 28's views and `runs/signoff.csv`, and the release run on it is the sign-off. Run 28's stages up to detailed routing are run 27's, which were run 25's trial databases with inputs checked equal to the flow's (`runs/run27.rst`); no clean clone of the current commit has run them.

![Routed layout of run 28 with the eight SRAMs](runs/run28/layout.png)

*Run 28, the routed 2,823.36 x 1,420.02 um die of the RTL of issue 27, release 1.1 (`u_video_fifo`, `u_steer`, `u_packer`, `u_pixel_align` and `u_timing_crossing` highlighted). Release 1.0's layout is `runs/run21/layout.png`.*

## Targets and measured results

Release 1.1: run 28, the current RTL (issue 27), ECO and sign-off on `432a781` (record `runs/run28.rst`; sign-off figures from the `signoff run` inside its `make signoff`, `runs/run28/signoff_summary.txt`, `runs/run28/signoff.csv` and `runs/signoff.csv`; the release run's summary `runs/run28/release_summary.txt`):

| Target | Specification | Run 28 | State |
|---|---|---|---|
| Setup, slow corner | 7.407 ns (clk_link) and 13.333 ns (clk_rx), 5% OCV | +0.195 ns (clk_rx, `u_packet/audio_phase` to `u_packet/aud_wr_data[15]`), clk_link +0.423 ns | met |
| Hold, every corner | 50 ps uncertainty | +0.043 ns (clk_rx at the fast corner), clk_link +0.052 ns | met |
| Electrical limits | Liberty slew, 300 fF | 19 of 19 items pass | met |
| clk_link insertion and skew | at most 2.7 ns and 0.6 ns | routed block 2.648 / 0.573 ns slow, 1.323 / 0.339 ns fast (after the tree 2.651 / 0.676 ns slow, listed) | met on the routed block |
| Global-route overflow, routing, antennas | none | 0 overflow (Metal2 50.07%, run 27's global route); no route violation; sign-off's antenna check passes, but the GDS counted with the SRAMs' own metal breaks the rule at `u_video_fifo/g_bank[4].u_sram/u_macro/B_ADDR[5]` (245 against 200, reported for a clean rebuild of `5c90f14`, not measured here) | open: antenna |
| DRC and LVS | no marker, every pin on its net | pass (main rules; density and extra rules not run) | met on the main rules |
| Die area | at most 4,016,000 um2 | 2,823.36 x 1,420.02 um, 4,009,198 um2 | met |
| Utilization | 52% | 53.7% after placement, 58.6% final (80,164 cells, 1,546,801 um2 of standard cells) | within 1.7 points |
| Power, IR drop | workload; 3% per rail | 84.8 mW at the typical corner (release 1.0: 71.4 mW); 0.158% on VSS, 0.152% on VDD | met |
| Floorplan (project check) | only the plan's content in the SRAM channels | 37 other cells in the channels, listed; every other item passes | open |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` on `abdc79f` when released, but the block's GDS breaks the antenna rule (245 on Metal4 at `B_ADDR[5]`), so it does not sign off under the current flow; the current flow's last finished layout, run 30, reads SIGNOFF FAIL (slack -2.314 ns, electrical, rebuilt) | not met |

The table that follows is release 1.0's, the layout of RTL `c3b1993` (issue 22). Figures come from run 21 (record `runs/run21.rst`), the ECO stage and sign-off of run 20's routed block, unless a row names another run; stage figures up to detailed routing are run 20's (`runs/run20.rst`). Sign-off figures come from the `signoff run` inside run 21, which also wrote `runs/signoff.csv`. The flow bring-up rows come from `make layer-rc`, `make slack-correlation` and `make margin-table` run on run 21's databases after its sign-off.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Link clock setup, slow corner | 7.407 ns, 0.22 ns uncertainty, 5% OCV | sign-off: met, worst clk_link path +0.352 ns (`u_steer/head_half[7]` to `u_packer/sym[22]`; run 20: +0.342 ns) | run 21 | met |
| Receive clock setup, slow corner | 13.333 ns, 0.40 ns uncertainty | sign-off: met, worst clk_rx path +2.629 ns (`u_packet/audio_read[0]` to `u_packet/aud_wr_data[9]`) | run 21 | met |
| Hold, every corner | 50 ps uncertainty | met: +0.035 ns at the fast corner in both modes (clk_rx, `u_packet/aud_wr_data[1]` to `u_island/pkt_header[23]`), clk_link +0.042 ns (run 19: -0.076 ns) | run 21 | met |
| Recovery and removal | as setup and hold | met in both modes | run 21 | met |
| Electrical limits | Liberty slew, 300 fF, a buffer at every port | met: worst slew 0.445 ns at the slow corner against 0.595 ns, worst load 295.6 fF; run 20 had one SRAM read address pin at 0.634 ns | run 21 | met |
| Clock slew | 150 ps | met, worst 112.84 ps at the typical corner (`u_steer/queue[324]`); run 19: 229.66 ps | run 21 | met |
| Port skew | 3% of the period with SRAMs | passes in both modes | run 21 | met |
| clk_link insertion delay | at most 2.7 ns, every corner | routed block 2.295 ns slow at sign-off's capacitance scale, 1.152 ns fast; after the tree 2.522 and 1.183 ns | runs 20, 21 | met |
| clk_link skew | at most 0.6 ns, every corner | routed block 0.432 ns slow, 0.265 ns fast; after the tree 0.619 ns slow, listed in release 1.0 (the row has since gone with the split's mend), and 0.346 ns fast | runs 20, 21 | met on the routed block |
| Global-route overflow | none | 0 (Metal2 49.5%, Metal3 49.0%) | run 20 | met |
| Routing | no violation | no violation | run 21 | met |
| Antennas | no violation | no violation | run 21 | met |
| Crossings | every crossing listed with its scheme | pass | run 21 | met |
| Power grid | every supply pin connected | pass | run 21 | met |
| Utilization | 52% | 53.7% of the core after placement; 58.4% with the tree, repair and hold cells | runs 20, 21 | within 1.7 points |
| Size | planned 64,000 cells (corrected after the first synthesis), at most 1.5 times that | 64,869 cells with tie cells and port buffers; sign-off's size check passes | run 21 | met |
| Die area | at most 4,016,000 um2 | 2,816.16 x 1,418.76 um, 3,995,455 um2 | run 21 | met |
| Power | workload at the signed-off periods | 71.43 mW at the typical corner on the workload at 7.407 and 13.333 ns | run 21 | met |
| Static IR drop | 3% per rail | 0.17% (1.99 mV worst) at the feed points of `signoff/power_sources.toml` | run 21 | met |
| DRC and LVS | no marker, every pin on its net | drc (main rules): no marker. lvs: every pin on its net. Density and the extra rules not run | run 21 | met on the main rules |
| RTL against the final netlist | proved | 12,847 of 12,847 registers and 2,464 of 2,464 macro inputs proved (runs 18 and 19 failed; see Open items) | run 21 | met |
| Scan shift on the final netlist | every chain shifts | PASS, 8 chains | run 21 | met |
| X after reset | no control output unknown | PASS, 5 control outputs known | run 21 | met |
| ECO stage (project check) | the ECO starts from a fully extracted block and keeps a better result | passes: one pass, +0.371 / -0.049 ns to +0.352 / +0.035 ns, nothing left for a second | run 21 | met |
| Floorplan (project check) | only the plan's content in the SRAM channels | 26 other cells in the channels (run 19: 22), listed; every other item passes | run 21 | open |
| Pixels recovered per receive clock, 4K60 | at least 8.0 | 8.000 | run 21 | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 19 of 20; gate simulation passes (24 of 24). `make proof-mutants` proves two of the four survivors equal, one of them only for ACR changes at least 6 receive clocks apart, and the other two equal at their unit's ports up to one blank line start 7 receive clocks after a lock loss (`rx_pixel_align`) and a line-start pop up to 2 link clocks later (`link_packer`); that these do not show at the chip's ports is argued (verification plan, Mutants) | run 21 | met |
| Coverage | 90% of lines and branches | 99.02% of lines and 97.98% of branches | run 21 | met |
| Layer RC (flow bring-up) | wire capacitance within 10% of OpenRCX on every routed layer | Metal2 to Metal5 within -0.3% to +6.7% (slow estimate against OpenRCX times 1.12), resistance within 0.4% | run 21 | met |
| Slack correlation (flow bring-up) | 100 worst clk_link endpoints at global route within 0.37 ns of sign-off's slow SPEF | 74 of 100 beyond, mean +0.436 ns, from -0.177 to +0.825 ns (run 19: 59, +0.374 ns). The Steiner estimate on run 15's database: 1 of 100 beyond, mean +0.012 ns; the flow's repair at global route does not use it yet | run 21 | open, listed |
| Margin table (flow bring-up) | no endpoint that met setup at a stage with its margin fails at sign-off | 0 setup and 0 hold endpoints lost from placement, the tree, global route or the routed block (run 19: 65 hold endpoints lost after the rejected ECO) | run 21 | met |
| Sign-off (`signoff run signoff/h2dp.toml`) | SIGNOFF PASS | SIGNOFF PASS with `--release`: 31 checks pass, frozen, levels and faults not applicable. Run 21's own sign-off, before its views were committed and the pending rows of run 19 that it passes were removed, read SIGNOFF FAIL on those rows alone | release run on run 21 | met |

## RTL freeze

The RTL was frozen at commit `3b188fd`, the RTL of runs 3 and 4: later changes need a reason from a report, a review or a failing test. Run 4 gave three. Its size report read 73,148 logic cells against the ceiling of 64,000, and the worst setup paths of its slack report ran from the video FIFO's capture flops into `u_steer`. These two reopened the freeze for `link_steer`, which is now a ring buffer (commit `abaca28`) with its ports proven equal to the old shifting queue's (`make proof-steer`, and the plan's `link_steer` section). Synthesis of `abaca28` gives 63,207 logic cells, 1,252,306 um2 of standard cells (scan flops, no ABC buffers) and 770,133 um2 of SRAM, 2,042,109 um2 with tie cells and port buffers. At 52% utilization that is a core of 2,802.72 x 1,402.38 um in a die of 2,822.88 x 1,422.54 um (4.02 mm2, 2:1), against 2,880.96 x 1,452.78 um for runs 3 and 4. The third reason, from the sign-off crossings check, registers the receive lock level before its synchronizer. It adds one flop, and the layout of run 4 predates it and the ring buffer. A fourth, the clk_rx setup miss of run 8's sign-off in `u_pixel_align`, gave that unit one copy of its line rotation for each output pixel and a registered mask (`make proof-pixel-align`). A fifth, global placement's repair stopping with RSZ-2008 on the receive reset net of that change's first trial (about 7,200 flops), gave every synchronized reset one release flop for each group of units, with no reset net over 938 flops (the plan's Reset distribution). With both, synthesis gives 60,308 logic cells, a core of 2,788.80 x 1,394.82 um and a die of 2,808.96 x 1,414.98 um. Runs 8 to 12 are on `abaca28`, before these changes.

Review row O5 and the two weaknesses of the verification plan reopened the freeze once more: `rx_timing` now holds every line against the Htotal and Hactive in use, `link_rate` checks every eighth of an Mvid window against Mvid, so the link sends NoVideoStream within a line or two part windows of a format change, and the packets that `rx_packet` drops are readable as `PACKETS_DROPPED` (0x15). Alone, on the RTL of `abaca28`, it synthesizes to 63,720 logic cells, 513 more. With the rotation copies and the reset distribution, synthesis gives 60,805 logic cells and 12,701 flops, 2,030,190 um2 in all, a core of 2,794.56 x 1,398.60 um and a die of 2,814.72 x 1,418.76 um (3,993,400 um2), within the die-area goal of 4,016,000 um2. Runs 14 to 19 are on this RTL (`d0f69a2`).

Five faults seen at the block's ports reopened it for `link_steer` (a false underflow when a line's last word is alone in the FIFO, `c405d2a`), `link_rate` (the stopped-clock watchdog and first Mvid window after a receive reset at a slow `clk_rx`, and the Maud remainder across a change of CTS, `a8382d1` and `f992999`), `sync_pulse` and `rx_packet` (combinations of flops that one reset clears reaching registers that it does not, `365bb6c`), and `rx_deskew` (a whole-character slip while locked, `29ccd7c`); each has a bench run or unit test that fails on the earlier RTL. Synthesis of `c3b1993` gives 64,869 cells with tie cells and port buffers, a core of 2,796.00 x 1,394.82 um and a die of 2,816.16 x 1,418.76 um (3,995,455 um2). Runs 20 and 21 are on this RTL.

Issue 27 reopened it for three causes. `rx_descramble` now descrambles the whole HDMI 2.0 stream (video, islands, guard bands and control characters, with the LFSR advancing one byte a character) ahead of `rx_period`, and the new `rx_descramble_sync` finds the unscrambled control period and the seed point for the three channels. `word_fifo` tells `rx_packet` when its write side is open again after a flush, so that a packet arriving then waits instead of being dropped and counted. `link_rate` carries the Maud remainder into a new CTS whenever it is below it, which keeps the mean Maud exact when CTS dithers. Each has a test in the top-level testbench that fails on the earlier RTL and a broken copy in `make test-bench-checks`. Synthesis of `48fd347` gives 61,300 logic cells and 13,118 flops (scan flops, no ABC buffers), 2,057,700 um2 in all. At 52% that needs a die over the goal with the earlier 10.08 um margin round the core, so the margin is now 5.04 um: a core of 2,813.28 x 1,409.94 um in a die of 2,823.36 x 1,420.02 um (4,009,198 um2). Runs 22 to 28 are on this RTL.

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

It runs `signoff run signoff/h2dp.toml --only lock,design,bench,mutants,coverage` and, beside it, the two reset-race unit tests (`make test-event-reset` and `make test-fifo-reset`: Icarus simulations in which a receive or link reset is asserted at 50 ps steps through a clock period and one of the flops that it clears is cleared 200 ps late, each also run on a broken copy that must fail) and synthesis through global placement with the CI gate (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, scan chains), the floorplan check and `signoff run --early` on the placed database. The CI gate holds the chains that stitching leaves to the plan: eight chains from `scan_in[i]` to `scan_out[i]`, each on one clock, split between the domains in proportion to their flops with the `clk_rx` chains first, within one flop of each other in a domain, every scan flop on exactly one chain, and no chain ending on the first stage of a synchronizer.

Each project check prints one line for each of its items (`item NAME PASS` or `item NAME FAIL`) and ends with their count (`items N`). `scripts/known_miss.sh` runs the check and judges these lines against the rows of `signoff/pending` keyed `CHECK:ITEM`, where ITEM may hold `*`. A failing check passes only when every failing item is listed. A listed item that passes fails the target until its row is removed, and so do a row keyed on a whole check, an unparsed item line and a run without its count. The items are:

| Check | Items |
|---|---|
| `floorplan` (final block), `floorplan_global_place` (CI) | `utilization`, `aspect`, `sram_slots`, `orientation`, `halos`, `keepouts`, `channels`, `capture_flops`, `capture_distance`, `pin_edges`, `pin_layers`, `clock_corner`, `routing_layers`, `metal5_straps`, `supply_pins`, `topmetal2` |
| `clock_tree` (routed block), `clock_tree_cts` (tree stage) | `sram_pins/CLOCK/CORNER` and `arrivals/CLOCK/CORNER` for `clk_link` and `clk_rx`, `insertion/clk_link/CORNER`, `skew/clk_link/CORNER`, with CORNER `slow` or `fast` |
| `scan_shift` | `chain/0` to `chain/7`, `netlist` |
| `xcheck` | `cfg_req_ready`, `cfg_rsp_valid`, `cfg_rsp_first`, `cfg_rsp_last`, `cfg_irq` |
| `slack_correlation` | `endpoints/clk_link` |
| `antenna_gds` (final GDS) | one for each rule of the kit's antenna deck: `Ant.a`, `Ant.c`, `Ant.b_LAYER` and `Ant.e_LAYER` for Metal1 to TopMetal2, `Ant.d_VIA` and `Ant.f_VIA` for Via1 to TopVia2, `Ant.g`, `Ant.h`, `Ant.i`; and `klayout` when the deck's run fails |

The CI gate and `make check-pins` print their items too, but run without `known_miss.sh`, so any failure of theirs fails. The ECO stage's recorded status (`eco_stage`) has no items and cannot be listed.

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis, floorplan, placement with scan stitching, clock tree, global and detailed routing, the ECO stage (clk_link's skew trim, then slew, load, setup and hold repair, diodes for the SRAM pins of new nets, and a new global and detailed route of the whole block) in up to two passes, the second only while the first leaves a negative slack or a slew or capacitance violation, a rejected pass run once more with bounded legalization, fill and GDS; the ECO stage starts from the detailed route's result and reruns whenever that result or an ECO script changes), then runs the project's own checks (scan shift and X simulation of the final netlist, clock insertion and skew on the routed block, floorplan, and the antenna rules on the final GDS) and `signoff run signoff/h2dp.toml` in both modes (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). It also writes the hand-off views under `build/h2dp/views`. The views under `views/` are run 21's, and sign-off's rebuilt check holds them to the views that a run builds, so a run whose block differs fails that check until its own views are committed with `make views` (the release procedure: `make signoff`, then `make views` and the commit, then `signoff run signoff/h2dp.toml --release`). `make views` writes the hand-off views of the final database in `VIEWS_FROM` (by default the block's own): GDS, netlist and the SPEF of each corner under `build/h2dp/views`, and the abstract LEF, the Liberty models of the slow, typical and fast corners and the SDC of each mode in `views/`, after `make check-pins` has compared the LEF's pins with the RTL ports and the pin plan. `make integration-tables` regenerates the layout tables of the integration notes (pin map, supply straps, clock insertion, port windows, static drop) from a run's LEF, clock reports and sign-off IR folder. `make antenna-gds` checks a GDS (`ANTENNA_GDS`, by default the final one) against the kit's antenna rules with the metal and gates inside the SRAMs: it writes a copy of the kit's KLayout antenna deck under the build folder in which a diffusion (diode or driver) protects a gate only from the layer that joins it, as the process builds the layers one by one, where the kit's deck counts any diffusion that joins the net on any layer. Since that copy counts more than the technology LEF's model that the router meets, a cumulative ratio (`Ant.b`, `Ant.d`) up to 220 may stand: such a rule passes with each marker listed with its ratio, and any other marker fails. It takes about 25 minutes on three threads. `make test-checks` and `make test-gate-checks` show every project check failing on its bad input (`make test-antenna-check`: a gate with a Metal1 plate of 300 times its area fails, one of 210 times passes with its marker listed, one of 50 times passes, an undriven 400 um Metal4 wire to the kit's SRAM at `B_ADDR[5]` fails at a ratio of 475.6 on the SRAM's own gates, and the same wire passes with an `sg13g2_antennanp` beside the pin), `make test-bench-checks` shows the testbench's format-switch, drop-count, rate-range and ACR checks, the drop count after a flush, the mean Maud with a dithering CTS, and the descrambling of guard bands and of the character after the unscrambled control period failing on broken copies of the RTL and the bench, and `make test-correlation` does the same for the correlation scripts. `make layer-rc`, `make slack-correlation` and `make margin-table` compare the flow's estimates with extraction on a routed run (`CORRELATION_GRT_PARASITICS=placement` reads the global-route database with Steiner estimates), and `make layer-rc-fit` writes the fitted wire RC that the platform copy uses. `make proof-steer` runs the short set of the `link_steer` equivalence proof, and `make test-proof-steer` shows it failing on two broken copies. `make proof-pixel-align` proves `rx_pixel_align` equal cycle by cycle, from reset, to its module of commit `abaca28` (a Yosys miter with the clock gates modelled, ABC's pdr), and `make test-proof-pixel-align` shows it finding a counterexample on two broken copies. `make proof-link-rate` proves `link_rate` equal in the same way to its version with the window end decoded from the count (ABC's dprove on the same kind of miter), and `make test-proof-link-rate` shows it finding a counterexample on a broken copy. `make proof-mutants` proves four survivors of the mutant draw equal to the RTL under the conditions that the verification plan states, two of them only at their own unit's ports and with the difference that the proof allows (SBY with ABC's pdr), and `make test-proof-mutants` shows each proof finding a counterexample on its bad input. `make test-eco-checks` runs the ECO stage's result checks on a routed ECO that must fail them (run 8's, `ECO_BAD_ODB` and `ECO_BAD_SDC`); it passed as a whole beside run 15, in 4 h 18 min on two threads (`runs/run15/test_eco_checks.txt`). `build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.

## Open items

- Antennas in the GDS. Sign-off's antenna check reads OpenROAD's abstract of the SRAM, which holds only its LEF, so it passes nets whose ratio breaks the kit's rule once the SRAM's own wire and gates are counted; the kit's own KLayout deck passes most of them too, because it counts a driver that only a higher metal joins. Release 1.1's layout, rebuilt from `5c90f14`, breaks the rule at `u_video_fifo/g_bank[4].u_sram/u_macro/B_ADDR[5]` (245 on Metal4 against 200, as reported for that rebuild; not measured here); releases 1.0 and 1.1 carry no SRAM pin diodes. The flow now adds them before global routing, after the global-route repair and in the ECO, and `make signoff` runs `make antenna-gds` on the final GDS. The one final GDS with them, run 30's, has no ECO: the check passes on it with two gate shapes of `u_timing_crossing/held[28]` at 200.3 standing (the router's own check reads that net at 199.39 and passed it), but a block that has had the ECO, which adds cells and routes the whole block again, has not been checked, and none is signed off. 49 SRAM inputs have their first diode 30 to 45 um from the pin, where legalization found free sites beside the crowded pin rows; run 29's GDS check on the detailed route found no marker at them. The ECO does not yet finish in reasonable time with the diodes in place: run 29's incremental route ended at 28 violations after about five hours, and run 31's full route stood at 224 after 12 iterations when it was stopped; the cause was not traced (runs 29 to 31).
- Run 28's stages up to detailed routing are run 27's, which are the databases of run 25's trial, run by the flow of `22d2579` with the region patch; their inputs were checked equal to `bc6298b`'s (`runs/run27.rst`), and only the ECO's scripts, records and documents changed up to `432a781`, but no clean clone of the current commit has run the whole flow. Run 26, a clean clone of `aa2d051`, whose region edge stood one site further east, placed differently and ended the tree stage at -2.182 ns, so the placement is sensitive to the region's edges. Run 27's slew miss (`u_packet/_0895_`, a weak driver in the south-east corner on 710 um of wire) is mended in run 28 by the ECO's buffer beside the driver; that setup at `u_packet/aud_wr_data[15]` then needed the ECO's second pass (-0.171 to +0.126 ns on the ECO's extraction, +0.195 ns at sign-off) shows that the clk_rx path through that corner has little room.
- The clock check after the tree reads clk_link's skew on placement estimates at 0.676 ns at the slow corner in run 27 (listed as `clock_tree_cts:skew/clk_link/slow`). On the routed block the estimates miss the wires that go round the SRAM rows: before the ECO run 27 read 0.820 ns, with `u_steer`'s gated groups south of the east SRAM column fed across three SRAM rows from channel A. The ECO's trim delays the early sinks and the routed block passes (run 28: 0.573 ns), but it cannot make late sinks earlier, so the insertion delay stays with the late branches (run 28: 2.648 ns against 2.7 ns). Release 1.0's block (run 21) missed the same check by 0.019 ns (0.619 ns) and its routed tree passed (0.432 ns).
- The floorplan check finds 37 cells in run 27's and run 28's channels that the plan does not put there (runs 20 and 21: 26, run 19: 22): audio FIFO capture gates, long-wire repeaters and repair buffers. Soft blockages do not keep them out, and an exclusive region over each channel (run 15's trial) failed detailed placement's site check for 94 of the channel's own cells (listed as `floorplan:channels`).
- The CI gate's floorplan check on global placement, which is not legalized yet, finds on the current RTL, outline and region 25 cells in the SRAMs' pin halos (18 repair buffers, 7 capture clock gates of `u_video_fifo` and one flop of `u_descramble1`) and 6 cells in the channels (listed as `floorplan_global_place:halos` and `floorplan_global_place:channels`, from the global placement of run 25's trial, which is run 27's and which CI repeats at twelve threads). Legalization moves them out of the halos; the final block's channel content is the item above.
- Slack correlation at global route: 74 of the 100 worst clk_link endpoints read more than 0.37 ns better at sign-off in run 21 (run 19: 59; listed as `slack_correlation:endpoints/clk_link`). The global-route estimate routes each net between the centres of its global-route cells, so short nets read long (run 14: 7.70 m of global routes against 6.05 m routed). The Steiner estimate on run 15's database reads 1 of 100 beyond, but the ORFS stage script repairs on the global-route estimate. The estimate is pessimistic on average (+0.436 ns), so it costs margin and area more than it hides misses.
- Sign-off's rtl check failed on runs 18 and 19 and passes on runs 20, 21 and 27. Trials on run 19's databases (`runs/rtl_check_trials.rst`) show that its pairing of registers that synthesis merged or re-encoded changes with incidental netlist structure: one swap of two equal inputs of a `nand3` in `u_packet` turns a passing tree database into a failing one. A later run can therefore fail it with no change of function; such a miss would be a weakness of the check and would be listed as a `tool:` row.
- The band along the north edge above the east SRAM column is the fullest part of the core (74 to 79% after global placement, 86 to 94% after the tree). In run 19 the ECO could not legalize its hold buffers there and its pass was rejected; the ECO now runs a rejected pass again with bounded legalization, which on run 19's routed block kept 133 of 201 hold buffers and ended at +0.115 / -0.058 ns (`runs/run19/trial_eco_bounded.txt`). In runs 20 and 21 the plain pass was kept, although it pushed 17 placed cells more than 40 um. A trial of soft stripes over a fifth of the band brought it to 40 to 64% after placement, but pushed logic into the south-east corner (90%), took setup at placement from +0.400 to +0.032 ns, and its global route had not converged after 80 minutes on three threads, so it was stopped and not kept (the same patch). With `u_timing_crossing` in its region (run 27), the band east of x 2,200 um was 80.8% full after the tree (run 25 without it: 97.4%), global routing had no overflow and the ECO's first pass was kept.
- The descrambler follows our reading of the HDMI Specification 2.0b, section 6.1.2, whose full text is not available to the project. Public summaries give what is scrambled (active video, data islands, guard bands and most control periods), the 8-character unscrambled control period and one synchronization period per field; how the key byte is applied to control characters and guard bands, where the source puts the unscrambled control period and how the receiver finds it are the project's reading (plan, `rx_descramble`, Scrambling), and the bench's source follows the same reading, so a source that reads the section differently is not shown to be decoded. After a receive reset or a loss of alignment or deskew, the stream is decoded again only from the next unscrambled control period, up to one field later. A guard band token inverted by the key can look like TERC4 code 8 (0x2CC) inside an island, so the end of an island also needs channel 0's TERC4 bit 3 set, which holds for a compliant source's trailing guard band; the scramble run crafts one packet boundary that looks so, and a receiver without that check fails it (`island_end_no_bit3` of `make test-bench-checks`).
- The dithering-CTS test reads `MAUD` after each ACR packet as well as once per Mvid window. With reads once per window only, as the issue's input gives them, the mended RTL's mean came out 0.008 to 0.018 counts low depending on the start, against the old RTL's 0.028 to 0.060 in a model over all phases, too thin a gap for a check, because each ACR packet starts a Maud result that such reads never see (verification plan, maud_cts).
- A whole-character slip is tested only at a line end, in a control period; slips inside active video or an island are not. Since every marker group is now checked after deskew, a source whose channels ever miss the deskew tolerance loses video for a flush and a new alignment where it used to carry on; no run of the bench showed a false loss.
- The reset-race unit tests model the late clear as a forced value, not as netlist delays, and instantiate one of the four event crossings (all four are the same module).
- `make proof-steer` runs the 12-task short set; the full set of 128 tasks has not been run since the read rule of `link_steer` changed.
- Each ECO pass routes the whole block again, globally and in detail, as the route stages do. A fresh session's incremental global route sees no other net's usage, so the changed nets' guides ran through full regions: in run 29 an incremental detailed route of 1,612 changed nets among the kept wires ran 30 iterations (about five hours) and ended at 28 violations, and in run 31 a full detailed route on those guides stood at 224 violations after 12 iterations, where the route stage routed the whole block in 36 minutes. A pass therefore takes about as long as the global-route and route stages together, and its wires differ from the detailed route's everywhere, not only on the changed nets.
- Release 1.1 signs off run 28's block on RTL `48fd347`; release 1.0 signed off run 21's block, whose stages up to detailed routing are run 20's, on RTL `c3b1993`, without the mends of issue 27. The project's own checks miss the tree stage's skew and the channel contents, and the slack correlation, as listed above.
- Of the mutant survivors, `rx_timing`'s `event_valid` without reset is proved equal in function mode, and the ACR crossing's inverted request synchronizer only for ACR changes at least 6 receive clocks apart; the mutant shows a second `ACR_CTS` 2 link clocks sooner, which no rule of the interface specification forbids. The `rx_pixel_align` survivor is proved to differ at its unit's ports only in one blank line start 7 receive clocks after a lock loss, and the `link_packer` survivor to act as the RTL with a line-start entry seen up to 2 link clocks later; that neither shows at the chip's ports is argued, not proved (verification plan, Mutants). The draw on the current RTL adds survivor 24, `rx_descramble_sync`'s channel 0 decode taking characters that are not control tokens as 0x354; it differs only where channel 0 leaves its period alone while channels 1 and 2 carry 0x354, which no compliant source sends, and this is argued, not proved. The bench's decoy kills the stronger form that takes every channel 0 character as 0x354.
- The bench runs take 46 to 47 s together on the current RTL (12 runs), above the 40 s aim. The dithering-CTS step of the rate_start run adds 5.5 ms of simulated 4K60 (the run's wall time at -O0 goes from 20 to 113 s), and the flushes under full islands double the islands run; a profile puts about 90% of the time in the design's gated-clock evaluation (verification plan, Run time). `make ci` took 18 min on cores 12 to 14 of this machine on `05abd07`.
- `make test-eco-checks` was last run whole beside run 15 (4 h 18 min on two threads), before the ECO's acceptance rule of `77ac72e` and its bounded retry, and not since.
