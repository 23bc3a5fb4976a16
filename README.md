# Honfleur-CTE

Honfleur-CTE is the CSI-2 capture and trigger engine of a four-lane D-PHY protocol analyzer. It takes the DDR nibbles
of four lanes from the analog front end, finds each lane's sync byte, merges the lanes into one 32-bit word per core
cycle, corrects the packet headers and checks the payload CRC, measures frame and line timing, and runs an 11-level
trigger sequencer of three pattern units a level on every word. Selected packets go to a 16 KB ring with a 256-entry
index, which the host drains over AXI4-Stream; registers sit on APB. It is one flat block, `honfleur_cte`, in sky130hd
with 11 SRAM macros, timed at 100 MHz at ss, 1.60 V, 100 C with 5% OCV.

![Release 1.4: the routed layout, met3 to met5, SRAM outlines in white, the core_clk trunk in yellow](runs/pictures/final-1b2acf8.png)

**State: release 1.4, commit 1b2acf8, is the signed-off design, with one project check open; the RTL of later
commits has no signed-off layout.** A whole sign-off run from a clean checkout of 1b2acf8 gave SIGNOFF PASS (29
checks passed) at `honfleur_cte`, with the clock power at the workload at 53.3 mW against the specification's goal of
58 mW and the core_clk skew at 0.659 ns against 0.7 ns. Its route check failed the coupling rule (124 nets ahead of
reset pins found at risk, 5 left). The hand-off views for the chip are that release's.

Since then, byte merge drains a lane buffer's backlog in one cycle, so failed packets no longer cost the packets after
them bytes or trigger latency, and readout stops after the frame in progress when its enable is cleared
(specification, sections Packet checks and Readout). The route check judges setup and hold in mode shift as well as
func. The specification gives figures for lane rates below 750 Mbps and states the outcomes that it had left open.
The record is [release 1.6 attempt](runs/release-1.6.rst): no whole sign-off run was made on the new RTL's layout, so
release 1.6 is not made. On the landing checks' build of commit 4c12055 that layout passes the route check in both
modes (setup +0.164 ns, hold +0.118 ns in func; hold +0.047 ns in shift at ff) and its coupling rule, whose last
analysis left no net at risk; its clock report was not run. Release 1.5's reset trees and closing stage (record [release 1.5](runs/release-1.5.rst)) were
never signed off either; its layout missed the core_clk skew by 6 ps and the coupling rule by one net. Releases 1.3
(commit a12cf30, [record](runs/release-1.3.rst)), 1.2 (commit cc62f49, [record](runs/release-1.2.rst)), 1.1 (commit
bf4e2a9, [record](runs/release-1.1.rst)) and 1.0 (commit e9d0e37, [record](runs/release-1.0.rst)) are rebuilt from
clean checkouts of their commits with `make signoff`, as is [release 1.4](runs/release-1.4.rst). The outline has been
frozen since RTL freeze (e6fe3af). No ECO or metal-change script stands apart from the flow.

## Targets

Figures from the whole sign-off run of release 1.4 (commit 1b2acf8) and the project's reports on the same layout,
unless the row says otherwise.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput through CRC and capture | 100% of the offered words | 100% | sign-off bench, workload run, 1b2acf8 |
| Trigger latency, lane pins to `trig_out` | at most 18 core cycles | 12 | sign-off bench, workload run, 1b2acf8 |
| Good packets after packets whose lanes fail, at the least gaps | whole, status 0 | 2,092 frames checked, none lost; the three-packet case whole at every clock phase tried (fails on 9094fb2: 12 of 17 bytes, status 0x18) | bench, `lane_failures` run in Verilator, 570ef32 |
| Trigger latency after two such packets | at most 18 core cycles, as without them | 15.15 to 15.92 cycles, within 0.02 cycles of the same packet alone, same timestamp delay (9094fb2: 18.16) | bench, `failure_latency` run in Verilator, 570ef32 |
| Readout enable cleared during a frame | that frame alone, the other records live | passes after 0 to 3 beats accepted (9094fb2: two more frames each time) | bench, `readout_stop` run in Verilator, 570ef32 |
| Placed cells | about 90,000 | 92,680 after placement (73,916 synthesized, by sign-off's count) | placement report, 1b2acf8 |
| Sequencer levels | 7 to 18 | 11 (bench also run at 7 and 18 in release 1.0; the placement regions hold up to 12 in the frozen core) | [sizing](runs/levels-sizing.rst), 9327559; floorplan, section Placement regions |
| Die area (goal at RTL freeze) | at most 4,920,000 um2 | 4,912,399 um2 (2,424.2 x 2,026.4 um, frozen) | sign-off goals, 1b2acf8 |
| Utilization at the floorplan | 55% | 54.9% at release 1.1; 62.1% after routing, spare cells included | floorplan check, bf4e2a9 and 1b2acf8 |
| Setup slack, both modes, ss | not negative | +0.112 ns (sign-off); +0.112 ns in the flow's route check | [release 1.4](runs/release-1.4.rst), 1b2acf8 |
| Hold slack, both modes, ss, tt and ff | not negative | +0.107 ns (sign-off, worst of both modes and three corners); +0.108 ns at ff in the route check (mode func) | as above |
| Clock power at the workload (goal) | at most 58 mW | 53.3 mW (release 1.3: 65.4 mW); by part in the release record | sign-off goals and power, `make clock-power`, 1b2acf8 |
| core_clk insertion at ss | 4.0 ns from the pin | 3.831 ns (4.104 ns with the driving cell outside the pin) | clock report, 1b2acf8 |
| core_clk skew at ss | 0.7 ns | 0.659 ns; **0.706 ns** on release 1.5's layout (pending) | clock report, 1b2acf8 and d3b1ec8 |
| core_clk spread with early and late derates, shared path credited | for information, not a target | 0.987 ns (release 1.3: 1.040 ns) | clock report, 1b2acf8 |
| fclk insertion at ss | 3.5 ns | 2.532 ns from the pin (2.729 ns with the driving cell) | clock report and lane report, 1b2acf8 |
| Lane capture spread at ss | 0.5 ns within, 0.7 ns across lanes | 0.395 and 0.422 ns (ff 0.165 and 0.165 ns); pin margins at least 0.780 ns setup, 0.520 ns hold | lane report, 1b2acf8 |
| Slew, capacitance, fanout (sign-off) | the constraints' limits | passed, 0 pins over | as above |
| Clock-pin slew at tt (sign-off) | 150 ps | passed, 142.0 ps at worst (release 1.3: 137.9 ps) | as above |
| Port-register clock spread (sign-off) | 0.5 ns about the mean at ss | passed, 0.294 ns at worst (core_clk); sign-off's port_skew_ns figure 0.793 ns (release 1.3: 0.678 ns) | as above |
| Static IR drop | 2% per rail | 0.52% VPWR, 0.50% VGND (an estimate: SRAM power from the specification's figures) | as above |
| Power at the workload | no limit | 220.2 mW (release 1.3: 232.5 mW; an estimate, as above) | as above |
| Hold cells on the 100 worst setup paths at ss | release 1.2's level, at most 9 | 0 (release 1.3: 82 on 37 paths) | route check, 1b2acf8 |
| Equivalence to the RTL | proved | the routed netlist, by sign-off's equiv and rtl; the equivalence tool runs in the landing checks | as above |
| DRC, LVS, antennas | clean | passed | as above |
| Scan shift through every chain | shift cycles equal the flop count | 8 of 8 chains on the routed netlist (the 168 spare flops are outside the chains) | `make scan-sim`, 1b2acf8 |
| Control outputs known after each reset | no unknown | passed on the routed netlist (1,304 checks) | `make reset-sim`, 1b2acf8 |
| Core reset release | on the third core_clk edge after `core_rst_n` rises, every unit on the same edge | as the specification's section Resets states; the bench's exact release-edge check passes | sign-off bench, 1b2acf8 |
| Lane clear after any reset, from any start, with fclk stopped | as the specification's section Resets states | `clear_torn`, `clear_random` and `clear_stopped` pass; each fails on release 1.1's RTL | sign-off bench (1b2acf8) and CI (bf384f9) |
| RTL coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 | 96.8% and 96.6%; 28 of 30 and 19 of 20 caught | sign-off coverage and mutants, 1b2acf8 |
| Spare cells for metal-only changes | about 1% of the placed cells, a group within 150 um of every cell | 1,008 cells in 84 groups, 147.3 um at most | `make spare-report`, 1b2acf8 |
| Decoupling, VPWR to VGND | no limit | 1,518 pF at ss, 1,547 pF at tt (52,741 decap cells) | `make decap-report`, 1b2acf8 |
| Reset nets that switching neighbours could flip | none left by the last analysis, which leaves the layout unchanged | **missed** (pending): release 1.4's one analysis found 124 and left 5; on release 1.5's layout the ECO stage's first found 90 and left 4, and the closing stage's four left none but each still changed the layout (1 buffer and 1 resized cell in the last); since b5c4fd3 the last analysis leaves the layout unchanged and 1 net at risk (`test_mode_tree_3_3_out`, 0.62 of the supply) | route check, 1b2acf8, d3b1ec8 (landing checks) and b5c4fd3 (ECO and closing stages on d3b1ec8's balanced layout) |
| Core reset port to the farthest bypass mux, mode func | 10 ns | 9.735 ns (release 1.4); 6.941 ns on release 1.5's layout, 4.865 ns with the trees held as built (trial 5) | `make reset-report`, 1b2acf8 and d3b1ec8 |
| Recovery of the core reset at ss | not negative | +1.145 ns into the local stages; +2.211 ns at worst from a local stage into its unit (release 1.5's layout: +1.723 and +2.047 ns) | route check, 1b2acf8 and d3b1ec8 |
| Placement regions | the arrangement holds for another netlist and seed | occupancy after placement 84 to 88% for the north band and the pattern units, 66 to 77% for the west interval checkers, on both netlists and two seeds (release 1.3's placement, which release 1.4 keeps) | [placement regions](runs/placement-regions.rst) |
| Global routing | no overflow, no more congested places than release 1.2 (8,899) | no overflow, 7,644 (release 1.3: 8,805); detailed routing 1.1 min. Release 1.5's layout: no overflow, **9,325**, detailed routing 1.8 min. The new RTL's layout (landing checks of 4c12055): no overflow, **12,391**, detailed routing 28.6 min | routing stage, 1b2acf8 and d3b1ec8 |
| Layout flow time | about release 1.2's (16 min) | 24.8 min from the floorplan to the closing stage (release 1.3: 23.1 min), 5.2 of them in the closing stage with its search for holes and 4.8 in the balance. Release 1.5's flow: 45.4 min, 21.6 of them in the closing stage's four coupling rounds (beside the landing checks' function sign-off) | stage logs, 1b2acf8 and d3b1ec8 |
| Flow timing against sign-off | within about 20 ps | worst setup at ss +0.112 against +0.112 ns, worst hold at ff +0.108 against +0.107 ns | [release 1.4](runs/release-1.4.rst), 1b2acf8 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, lane report | written and read back: ports, pins against the GDS, constraints on netlist and parasitics, models within 10 ps of the netlist's timing (worst 7.0 ps) | `make signoff` and `make handoff`, 1b2acf8 |

## Closed and open

Closed: the byte merge drains and the readout stop (RTL after release 1.5, with bench runs that fail on the RTL
before them); the route check's judgement of mode shift at ss and ff, with a failing-input test; the specification's
figures for lane rates below 750 Mbps and the outcomes it had left open; specification (`doc/interface.rst`), plan (`doc/plan.rst`), floorplan (`doc/floorplan.rst`), review table
(`doc/design_review.rst`) and integration notes (`doc/integration.rst`); every RTL unit at full size, with the core
reset released through local reset stages (release 1.3); the self-checking bench; synthesis, floorplan, power grid,
scan swap and stitching, spare cells, placement with its regions, the reset, `test_mode` and `scan_en` trees built by
location at placement (release 1.5), the hand-built core_clk tree with leaves sized by load and clock gate copies,
fclk and apb_clk trees, routing, repair, the routed balance by branch with the port registers' step, the ECO and
closing stages on the parasitics of sign-off's extractor with the router's coupling analysis in both modes' scope,
decap fill, the GDS and the hand-off views; the clock power goal and the core_clk skew (release 1.4); the project's
own checks (floorplan and scan targets, routed design with the last coupling analysis and the recovery of every reset
stage, clock report, lane report, spare and decap reports, clock power split, scan shift and reset netlist
simulations, hand-off read-back), each seen to fail on a bad input; the reset report (`make reset-report`) and the
shift padding report (`make shift-padding`), which fail when they cannot run; the reviews of the placement plan (rows
38 to 43), the clock power plan (rows 44 to 50), the reset tree plan (rows 51 to 57) and the drain and readout changes (rows 58 to 62); the skew table and the region
picture, reports.

Open: no whole sign-off run on the new RTL's layout, so release 1.6 is not made and the hand-off views stay
release 1.4's; the ring wrapping in Pre with readout off after a dropped fetch has no test (review row 58); the bench
drives lane skews beyond the specification's eight fclk edges; release 1.5 is not signed off either; the reset nets' coupling, in
the pending list: the closing stage's last analysis leaves one net at risk (since b5c4fd3; before it, the four
analyses left none but each still changed the layout); the core_clk skew of 0.706 ns on release 1.5's layout, in the
pending list; global routing's congested places, 9,325 on release 1.5's layout and 12,391 on the new RTL's, over
release 1.2's 8,899, with detailed routing at 28.6 minutes on the new RTL's; the reset coupling check rests on the router's own analysis, and no other
noise analysis was run; global routing drops the spacing of about 170 upper tree nets where room runs short; the
crossings into the fclk flops miss hold in shift before their padding, which stays (plan, section Clock power); the
placement regions' occupancy has no limit, and the second placement pass moves a third of the west interval checkers
out of their box; the interval checkers' buses run along the north band (review row 38); the trunk's layer range; two
surviving mutants that no test within the specification reaches and one control mutant; whether the specification's
skew includes OCV (review table, rows 14 and 20); `clear_torn` reaches inside the design and so runs on the RTL in CI
only. The release records list the others.

## Building and checking

```
make            # synthesis to the GDS and the hand-off views, with the floorplan, clock and lane reports
make ci         # the landing checks (the test command that CI runs)
make signoff    # the whole sign-off on a rebuilt design (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
make clock-power # the clock network's power by part, from a sign-off run's power table (SIGNOFF_RUN=its folder)
make handoff    # the hand-off views and the lane report, read back
make skew-table # the early and late core_clk leaves and what holds each
make reset-report # the reset and test control trees, the reset ports' paths in both modes, recovery
make shift-padding # the shift hold padding by class, with the setup room left under the crossings' bound
make region-picture # the final layout with each cell coloured by its placement region or group
```

`make` needs `PDK_ROOT` (with sky130A), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge, and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs the design off. Build results go to `build/`, and the hand-off views
to `build/handoff/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the top is `honfleur_cte.sv` |
| `tb/` | testbench and reference model |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | layout scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, plan, floorplan, review table, integration notes |
| `runs/` | run table and records |
| `tools/` | everything that names the tools: make includes, synthesis script, tool versions |
| `tests/cases/` | inputs that the project's checks must reject |
