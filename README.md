# muntin-h2dp

muntin-h2dp is the HDMI 2.0 to DisplayPort 1.2 datapath of a single-chip adapter. It aligns, deskews, decodes and descrambles the three TMDS channels of an HDMI receive PHY (eight characters per channel per 75 MHz receive clock), carries pixels, audio samples and InfoFrames through eight two-port SRAMs into the 135 MHz link clock, and drives four DisplayPort SST lanes (sixteen 8b/10b symbols per clock) with MSA, SDPs and transfer units sized from the measured Mvid. It is hardened on IHP SG13G2 with OpenROAD-flow-scripts.

**Status: not signed off.** Run 14 is the first run of one commit from synthesis to sign-off with nothing carried over: `make signoff SIGNOFF_ARGS=--record` in a clean clone of `7874255` (RTL of `d0f69a2`), on twelve pinned threads, 4 h in all. It gives SIGNOFF FAIL with 24 checks passing. Setup passes at every corner (+0.157 ns), hold passes in function mode, and routing, antennas, DRC (main rules), LVS, IR drop, power and the rtl check pass; the rtl check's `tool:` row is removed. Open are the two reset ports, which no buffer drives (sign-off's port-buffer item, and removal in shift mode at -0.133 ns), clock slew at 4 pins (181 ps against 150 ps), clk_link insertion and skew after the tree (3.326 / 0.866 ns) and on the routed block (2.910 / 0.767 ns), and 44 cells in the SRAM channels. The antenna check failed only on a pending row that no longer had a violation behind it. `runs/signoff.csv` and the table below are run 14's. Since then the flow has changes that were judged only at the tree and placement stages on run 14's own placement (trials K3 and L in `runs/run14.rst`): clock gate copies per region, a buffer at each clock pin and grouped leaf buffers, which pass the clock check after the tree at both corners (2.473 / 0.579 ns slow), and a buffer at each reset port. The bench now catches one more mutant (27 of 30).

![Routed layout of run 14 with the eight SRAMs](runs/run14/layout.png)

*Run 14, the routed 2,814.72 x 1,418.76 um die. The SRAM block sits in the middle with its two channels (pictures of each in `runs/run14/`), and the TopMetal1 straps come in VDD and VSS pairs.*

## Targets and measured results

Figures come from run 14 (record `runs/run14.rst`), the `make signoff` of a clean clone of `7874255`, unless a row names another run. Sign-off figures come from the `signoff run` inside it, which also wrote `runs/signoff.csv`; the flow bring-up rows come from `make layer-rc`, `make slack-correlation` and `make margin-table` run on its databases afterwards with the scripts of `4baabbe`.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Link clock setup, slow corner | 7.407 ns, 0.22 ns uncertainty, 5% OCV | sign-off: met, worst clk_link path +0.162 ns | run 14 | met |
| Receive clock setup, slow corner | 13.333 ns, 0.40 ns uncertainty | sign-off: met, worst setup slack of the run +0.157 ns at `u_packet/packets_dropped[14]` | run 14 | met |
| Hold, every corner | 50 ps uncertainty | function mode met at every corner (worst +0.029 ns, fast corner); shift mode met apart from the removal row below | run 14 | met |
| Recovery and removal | as setup and hold | recovery met; shift-mode removal -0.133 ns slow, -0.115 ns fast, at 3 endpoints from the unbuffered `rst_link_n` to its first synchronizer flop | run 14 | open |
| Electrical limits | Liberty slew, 300 fF, a buffer at every port | no slew or capacitance pin over (run 12: 5 capacitance pins); `rst_link_n` and `rst_rx_n` meet logic with no buffer | run 14 | open |
| Clock slew | 150 ps | 181.27 ps at the typical corner, 4 of 12,611 clock pins (run 12: 272.6 ps, 6 pins) | run 14 | open |
| Port skew | 3% of the period with SRAMs | passes in both modes (run 12: 1.278 ns in shift) | run 14 | met |
| clk_link insertion delay | at most 2.7 ns, every corner | routed block 2.910 ns slow with sign-off's capacitance scale (2.790 ns nominal, as the run's check read it), 1.299 ns fast. After the tree 3.326 ns slow; trial K3 on the same placement with the flow of `ac95c86`: 2.473 ns | run 14 | open |
| clk_link skew | at most 0.6 ns, every corner | routed block 0.767 ns slow, 0.311 ns fast. After the tree 0.866 ns; trial K3: 0.579 ns | run 14 | open |
| Global-route overflow | none | 0 (Metal2 50.7%, Metal3 50.1%) | run 14 | met |
| Routing | no violation | no violation | run 14 | met |
| Antennas | no violation | no violation | run 14 | met |
| Crossings | every crossing listed with its scheme | pass | run 14 | met |
| Power grid | every supply pin connected | pass | run 14 | met |
| Utilization | 52% | 52.7% by the floorplan check's count on the final block; 58.7% with the tree, repair and hold cells | run 14 | within 1.5 points |
| Size | planned 64,000 cells (corrected after the first synthesis), at most 1.5 times that | 64,631 cells with tie cells and port buffers; sign-off's size check passes | run 14 | met |
| Die area | at most 4,016,000 um2 | 2,814.72 x 1,418.76 um, 3,993,412 um2 | run 14 | met |
| Power | workload at the signed-off periods | 72.15 mW at the typical corner on the workload at 7.407 and 13.333 ns | run 14 | met |
| Static IR drop | 3% per rail | passes at the feed points of `signoff/power_sources.toml` (2.09 mV VDD, 1.91 mV VSS) | run 14 | met |
| DRC and LVS | no marker, every pin on its net | drc (main rules): no marker. lvs: every pin on its net. Density and the extra rules not run | run 14 | met on the main rules |
| RTL against the final netlist | proved | sign-off's rtl check passes, 6 of 6 items (runs 9 to 12 failed it; the `tool:` row is removed) | run 14 | met |
| Scan shift on the final netlist | every chain shifts | in the run the simulation timed out after 1,800 s on a core shared with a tree trial; run alone afterwards on the same netlist: PASS, 8 chains, 12,611 flops | run 14 | met on a rerun; the run's own check is listed |
| X after reset | no control output unknown | PASS, 5 control outputs known | run 14 | met |
| Floorplan (project check) | only the plan's content in the SRAM channels | 44 other cells in the channels | run 14 | open |
| Pixels recovered per receive clock, 4K60 | at least 8.0 | 8.000 | run 14 bench | met on the RTL |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 19 of 20 with the bench of `7874255`; 27 of 30 and 19 of 20 with that of `c9d6f86` (verification plan, Results); gate simulation passes (18 of 18) | run 14 | met |
| Coverage | 90% of lines and branches | 98.86% of lines, 97.65% of branches | run 14 | met |
| Layer RC (flow bring-up) | wire capacitance within 10% of OpenRCX on every routed layer | Metal2 to Metal5 within -1.5% to +4.5% (slow estimate against OpenRCX times 1.12), resistance within 0.4%; the fitted values come from run 4's block | run 14 | met; the release run measures again |
| Slack correlation (flow bring-up) | 100 worst clk_link endpoints at global route within 0.37 ns of sign-off's slow SPEF | 46 of 100 beyond; mean difference +0.334 ns (run 4: +0.466 ns), worst slack 0.201 against 0.160 ns | run 14 | open |
| Margin table (flow bring-up) | no endpoint that met setup at a stage with its margin fails at sign-off | 0 at every stage, setup and hold; global route to sign-off -0.041 ns, detailed route +0.077 ns | run 14 | met |
| Sign-off (`signoff run signoff/h2dp.toml`) | SIGNOFF PASS | SIGNOFF FAIL, 24 checks pass; antenna failed on its stale pending row, and slack, clocks and electrical stay open under `signoff/pending` | run 14 | open |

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

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis, floorplan, placement with scan stitching, clock tree, global and detailed routing, the ECO stage in up to two passes, fill and GDS), then runs the project's own checks (scan shift and X simulation of the final netlist, clock insertion and skew on the routed block, and floorplan) and `signoff run signoff/h2dp.toml` in both modes (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). It also writes the hand-off views under `build/h2dp/views`. The committed views and sign-off's rebuilt check on them come with the release run, whose views they will be. `make views` writes the hand-off views of the final database in `VIEWS_FROM` (by default the block's own): GDS, netlist and the SPEF of each corner under `build/h2dp/views`, and the abstract LEF, the Liberty models of the slow, typical and fast corners and the SDC of each mode in `views/`, after `make check-pins` has compared the LEF's pins with the RTL ports and the pin plan. `make integration-tables` regenerates the layout tables of the integration notes (pin map, supply straps, clock insertion, port windows, static drop) from a run's LEF, clock reports and sign-off IR folder. `make test-checks` and `make test-gate-checks` show every project check failing on its bad input, `make test-bench-checks` shows the testbench's format-switch, drop-count and rate-range checks failing on broken copies of the RTL and the bench, and `make test-correlation` does the same for the correlation scripts. `make layer-rc`, `make slack-correlation` and `make margin-table` compare the flow's estimates with extraction on a routed run, and `make layer-rc-fit` writes the fitted wire RC that the platform copy uses. `make proof-steer` runs the short set of the `link_steer` equivalence proof, and `make test-proof-steer` shows it failing on two broken copies. `make proof-pixel-align` proves `rx_pixel_align` equal cycle by cycle, from reset, to its module of commit `abaca28` (a Yosys miter with the clock gates modelled, ABC's pdr), and `make test-proof-pixel-align` shows it finding a counterexample on two broken copies. `make proof-link-rate` proves `link_rate` equal in the same way to its version with the window end decoded from the count (ABC's dprove on the same kind of miter), and `make test-proof-link-rate` shows it finding a counterexample on a broken copy. `make test-eco-checks` runs the ECO stage's result checks on a routed ECO that must fail them (run 8's, `ECO_BAD_ODB` and `ECO_BAD_SDC`). `build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.

## Open items

- Sign-off of run 14 (`runs/run14.rst`, each miss in `signoff/pending`): the reset ports `rst_link_n` and `rst_rx_n` have no port buffer, because the global placement hook held their nets out of the resizer (the RSZ-2008 workaround) and port buffering skips held nets; with no buffer, removal in shift mode misses by 0.133 ns at the link reset's first synchronizer flop. The hook now buffers the two reset ports itself and holds only the net behind the buffer (trial L: global placement passes; left to the port buffering unheld, the net behind the buffer stopped placement with RSZ-2008 again). Clock slew is 181.27 ps at 4 `u_steer` register clock pins (limit 150 ps). Neither fix has been through a full run.
- clk_link insertion and skew: run 14 read 3.326 / 0.866 ns after the tree and 2.910 / 0.767 ns on the routed block at the slow corner (listed as `clock_tree_cts` and `clock_tree`). The cause was read on the tree (`runs/run14.rst`): the builder pads every branch to its deepest, a `u_steer` gated tree over 1,500 um of the die, and the SDC's buf_4 drives a 2.75 mm port net. A copy of each spread clk_link gate per 500 um region, a buf_16 at each clock pin after the tree and one leaf buffer per group of nearby slow pins (`ac95c86`) pass the check after the tree on run 14's placement at both corners (trial K3: 2.473 / 0.579 ns slow). Split clk_rx gates too (trial K2) cost 182 hold buffers and -0.837 ns at global route, so only clk_link's are split. The planned south trunk with its column-gap and east branches is not built.
- The floorplan check finds 44 cells in the channels that the plan does not put there (repair buffers, an inverter and clock gates whose trees also reach registers outside the channel); nothing yet keeps them out after global placement (listed as `floorplan`).
- Run 14's own scan shift check timed out after 1,800 s on core 14, which a one-thread tree trial shared; run alone on the same netlist it passes (listed as `scan_shift`).
- Slack correlation at global route: 46 of the 100 worst clk_link endpoints read more than 0.37 ns better at sign-off (mean +0.334 ns). Detailed route's extraction already reads them +0.347 ns better than the global-route estimate, so the gap is in that estimate.
- The four remaining mutant survivors are argued in the verification plan from the specification (clock order at reset release, alignment loss timing, the smallest blanking of the named formats, `test_mode`); an argument is not a proof.
- The bench runs take 49 to 76 s together depending on the machine's load, above the 40 s aim; a profile puts about 90% of the time in the design's gated-clock evaluation (verification plan, Run time). CI took 29 minutes on the last landing, against the 20-minute aim.
- `make test-eco-checks` has not passed as a whole: run 13's run was stopped in its fourth reroute round, and a second run on two threads beside run 14 was stopped in its first round to free the cores.
- The hand-off views were built by run 14's `make signoff` and the integration notes' layout tables come from them (`make integration-tables`); the views are committed, and held by sign-off's rebuilt check, with the release run, which is also the one for release 1.0.
