# Honfleur-CTE

Honfleur-CTE is the CSI-2 capture and trigger engine of a four-lane D-PHY protocol analyzer. It takes the DDR nibbles
of four lanes from the analog front end, finds each lane's sync byte, merges the lanes into one 32-bit word per core
cycle, corrects the packet headers and checks the payload CRC, measures frame and line timing, and runs an 11-level
trigger sequencer of three pattern units a level on every word. Selected packets go to a 16 KB ring with a 256-entry
index, which the host drains over AXI4-Stream; registers sit on APB. It is one flat block, `honfleur_cte`, in sky130hd
with 11 SRAM macros, timed at 100 MHz at ss, 1.60 V, 100 C with 5% OCV.

![Release 1.6: the routed layout, met3 to met5, SRAM outlines in white, the core_clk trunk in yellow](runs/pictures/final-f1a15a7.png)

**State: release 1.6, commit f1a15a7, is the current release and the source of the hand-off views. It is not signed
off.** The whole sign-off run from a clean checkout gave SIGNOFF FAIL at `honfleur_cte`: 27 checks passed, and
electrical failed on 14 core_clk tree pins over the slew limit, which now stand in the pending list. The project's
clock report misses the core_clk insertion (4.180 ns against 4.0 ns) and skew (1.073 ns against 0.7 ns), and the route
check passes only with two pending rows (the slew limits, and a hold item in mode shift that sign-off's slack check
passes). Global routing's congested places (12,492 against 8,899) miss a target that release 1.4 met, and the layout
flow's time misses its target as release 1.4's did. Every other target met by release 1.4 holds, the trigger latency
(12 cycles) and the throughput (100%) among them, and the reset coupling rule that release 1.4 missed now passes.
Release 1.4 (commit 1b2acf8) is the last signed-off design, but it lacks the RTL changes below.

Since release 1.4, byte merge drains a lane buffer's backlog in one cycle, so failed packets no longer cost the
packets after them bytes or trigger latency; readout stops after the frame in progress when its enable is cleared,
and gives a record that it has taken ahead back to capture as soon as the enable is low (specification, sections
Packet checks, Capture and Readout). The route check judges mode shift as well as func. The record is
[release 1.6](runs/release-1.6.rst). No ECO or metal-change script stands apart from the flow.

## Targets

Figures from the whole sign-off run of release 1.6 (`make signoff` on a clean clone of commit f1a15a7) and the
project's reports on the same layout, unless the row says otherwise. Release 1.4's figure follows in parentheses
where it differs.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput through CRC and capture | 100% of the offered words | 100% | sign-off bench, workload run, f1a15a7 |
| Trigger latency, lane pins to `trig_out` | at most 18 core cycles | 12 | sign-off bench, workload run, f1a15a7 |
| Good packets after packets whose lanes fail, at the least gaps | whole, status 0 | 2,092 frames checked, none lost (9094fb2: 12 of 17 bytes, status 0x18) | sign-off bench, `lane_failures` run, f1a15a7 |
| Trigger latency after two such packets | at most 18 core cycles, as without them | 15.15 to 15.92 cycles, within 0.02 cycles of the same packet alone (9094fb2: 18.16) | bench, `failure_latency` run in Verilator, 570ef32; passes in the sign-off bench, f1a15a7 |
| Readout enable cleared during a frame | that frame alone, the other records live | passes after 0 to 3 beats accepted (9094fb2: two more frames each time) | sign-off bench, `readout_stop` run, f1a15a7 |
| Readout enable cleared while a frame waits, ring wrapping behind it | the record taken ahead retired as usual, nothing cut or dropped | 20 cases pass, 305 frames checked (18681ad: 13 of 20 fail, 4 packets dropped, none retired) | sign-off bench, `readout_retire` run, f1a15a7 |
| Placed cells | about 90,000 | 94,932 after placement (75,178 synthesized, by sign-off's count) | placement report, f1a15a7 |
| Sequencer levels | 7 to 18 | 11 (bench also run at 7 and 18 in release 1.0; the placement regions hold up to 12 in the frozen core) | [sizing](runs/levels-sizing.rst), 9327559; floorplan, section Placement regions |
| Die area (goal at RTL freeze) | at most 4,920,000 um2 | 4,912,399 um2 (2,424.2 x 2,026.4 um, frozen) | sign-off goals, f1a15a7 |
| Utilization at the floorplan | 55% | 54.9% at release 1.1; 64.3% after routing, spare cells included (62.1%) | floorplan check, bf4e2a9 and f1a15a7 |
| Setup slack, both modes, ss, tt and ff | not negative | +0.205 ns (+0.112 ns); +0.205 ns in the route check | sign-off slack, f1a15a7 |
| Hold slack, both modes, ss, tt and ff | not negative | +0.114 ns in mode shift at ff (+0.107 ns); the route check reads -0.019 ns there at `trig_out`, pending (mode func at ff +0.116 ns) | sign-off slack and route check, f1a15a7 |
| Clock power at the workload (goal) | at most 58 mW | 56.3 mW (53.3 mW) | sign-off goals and power, f1a15a7 |
| Slew, capacitance, fanout (sign-off) | the constraints' limits | **14 pins over the 1.0 ns slew limit** at ss, worst 1.402 ns, all on two level-3 core_clk trunk nets, pending; capacitance and fanout pass (passed) | sign-off electrical, f1a15a7 |
| Clock-pin slew at tt (sign-off) | 150 ps | passed, 135.2 ps at worst (142.0 ps) | sign-off clocks, f1a15a7 |
| Port-register clock spread (sign-off) | 0.5 ns about the mean at ss | passed, 0.373 ns at worst (core_clk) (0.294 ns) | sign-off clocks, f1a15a7 |
| Static IR drop | 2% per rail | 0.54% VPWR, 0.53% VGND (0.52% and 0.50%; an estimate: SRAM power from the specification's figures) | sign-off ir, f1a15a7 |
| Power at the workload | no limit | 224.3 mW (220.2 mW; an estimate, as above) | sign-off power, f1a15a7 |
| Equivalence to the RTL | proved | the routed netlist, by sign-off's equiv and rtl; the equivalence tool runs in the landing checks | sign-off, f1a15a7 |
| DRC, LVS, antennas | clean | passed, 0 router violations | sign-off, f1a15a7 |
| RTL coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 | 97.6% and 97.0% (96.8% and 96.6%); 29 of 30 and 19 of 20 caught, one of each proved equivalent | sign-off coverage and mutants, f1a15a7 |
| core_clk insertion at ss | 4.0 ns from the pin | **4.180 ns** (3.831 ns), pending | clock report, f1a15a7 |
| core_clk skew at ss | 0.7 ns | **1.073 ns** (0.659 ns), pending: one gate copy behind a routed balance delay cell at 4.438 ns, the rest by 3.84 ns | clock report and skew table, f1a15a7 |
| core_clk spread with early and late derates, shared path credited | for information, not a target | 1.394 ns (0.987 ns) | clock report, f1a15a7 |
| fclk insertion at ss | 3.5 ns | 2.247 ns from the pin (2.532 ns) | clock report, f1a15a7 |
| Lane capture spread at ss | 0.5 ns within, 0.7 ns across lanes | 0.333 and 0.399 ns (ff 0.107 and 0.118 ns); pin margins at least 0.793 ns setup, 0.659 ns hold | lane report, f1a15a7 |
| Hold cells on the 100 worst setup paths at ss | release 1.2's level, at most 9 | 8, on 7 paths (0) | route check, f1a15a7 |
| Scan shift through every chain | shift cycles equal the flop count | 8 of 8 chains of 2,379 flops on the routed netlist (the 168 spare flops are outside the chains) | `make scan-sim`, f1a15a7 |
| Control outputs known after each reset | no unknown | passed on the routed netlist (1,304 checks) | `make reset-sim`, f1a15a7 |
| Core reset release | on the third core_clk edge after `core_rst_n` rises, every unit on the same edge | as the specification's section Resets states; the bench's exact release-edge check passes | sign-off bench, f1a15a7 |
| Lane clear after any reset, from any start, with fclk stopped | as the specification's section Resets states | `clear_torn`, `clear_random` and `clear_stopped` pass; each fails on release 1.1's RTL | sign-off bench (f1a15a7) and CI (bf384f9) |
| Spare cells for metal-only changes | about 1% of the placed cells, a group within 150 um of every cell | 1,008 cells in 84 groups, 147.1 um at most | `make spare-report`, f1a15a7 |
| Decoupling, VPWR to VGND | no limit | 1,371 pF at ss, 1,397 pF at tt (47,239 decap cells; 1,518 pF) | `make decap-report`, f1a15a7 |
| Reset nets that switching neighbours could flip | none left by the last analysis, which leaves the layout unchanged | passed: the closing stage's third analysis found 11, left none and changed nothing (release 1.4: 5 left) | route check, f1a15a7 |
| Core reset port to the core synchronizer's bypass mux, mode func | 10 ns | 2.206 ns, slack +7.794 ns | `make reset-report`, f1a15a7 |
| Recovery of the core reset at ss | not negative | +3.855 ns into the local stages; +1.513 ns at worst from a local stage into its unit (readout) (+1.145 and +2.211 ns) | route check and reset report, f1a15a7 |
| Placement regions | the arrangement holds for another netlist and seed | occupancy after placement 84 to 88% for the north band and the pattern units, 66 to 77% for the west interval checkers, on both netlists and two seeds (release 1.3's placement); not measured again on the new netlist | [placement regions](runs/placement-regions.rst) |
| Global routing | no overflow, no more congested places than release 1.2 (8,899) | no overflow and no gcell edge short of free tracks, but **12,492** congested places (7,644), pending; detailed routing 3.7 min (1.1 min; landing checks of 4c12055: 28.6 min) | routing stage, f1a15a7 |
| Layout flow time | about release 1.2's (16 min) | **56.3 min** from the floorplan to the closing stage (24.8 min), pending: closing stage 17.5 min with three coupling rounds, ECO stage 9.9, balance 7.9, repair 7.3, clock tree 7.1 | stage logs, f1a15a7 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, lane report | written and read back: ports, pins against the GDS, constraints on netlist and parasitics, models within 10 ps of the netlist's timing (worst 7.2 ps) | `make signoff` (its hand-off step), f1a15a7 |

## Closed and open

Closed: every RTL unit at full size with the self-checking bench, including the byte merge drains, the readout stop
and the readout's give-back of a claim taken ahead, each with a bench run that fails on the RTL before it; the
specification (`doc/interface.rst`), plan (`doc/plan.rst`), floorplan (`doc/floorplan.rst`), review table
(`doc/design_review.rst`, rows 1 to 66) and integration notes (`doc/integration.rst`); synthesis, floorplan with its
placement limits in the ring block and the channel west of the top index macro, power grid, scan swap and stitching,
spare cells, placement with its regions, the reset, `test_mode` and `scan_en` trees, the hand-built core_clk tree,
fclk and apb_clk trees, routing, repair, the routed balance, the ECO and closing stages with the router's coupling
analysis in both modes' scope, decap fill, the GDS and the hand-off views; the project's own checks (floorplan and
scan targets, routed design in both modes with the last coupling analysis, clock report, lane report, reset report,
shift padding report, spare and decap reports, clock power split, scan shift and reset netlist simulations, hand-off
read-back), each seen to fail on a bad input.

Open, each in `signoff/pending` with its figure and cause: the core_clk tree's insertion (4.180 ns) and skew
(1.073 ns), set by one gate copy behind a routed balance delay cell; 14 clock pins over the slew limit on two level-3
trunk nets that reach across the ring's row channels (sign-off's electrical check); the route check's hold at ff in
mode shift at `trig_out` (-0.019 ns), which sign-off's slack check passes; global routing's 12,492 congested places
against 8,899; the layout flow's 56.3 minutes against about 16. Also open, with no pending row: the bench drives lane
skews beyond the specification's eight fclk edges; two surviving mutants in the lane buffer's write-side clear logic
and one control mutant; the placement regions' occupancy has no limit, and on this netlist the band's slots kept 0.1% to 76% of
their own checker's cells (the band as a whole 85% of its checkers'); the reset coupling check rests on the router's own
analysis, and no other noise analysis was run; the crossings into the fclk flops need their hold padding in mode
shift; whether the specification's skew includes OCV (review table, rows 14 and 20); `clear_torn` reaches inside the
design and so runs on the RTL in CI only; the whole bench was not run in the simulator on the release RTL. The release records list the
others.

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

The route check (`make route-check`) reads `signoff/pending`. A row leaves open only the negative endpoint or the
sign-off item that it names, and only as far as the figure that begins its reason. The head of
`scripts/route_check.tcl` gives the forms of the keys and figures.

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
