# Honfleur-CTE

Honfleur-CTE is the CSI-2 capture and trigger engine of a four-lane D-PHY protocol analyzer. It takes the DDR nibbles
of four lanes from the analog front end, finds each lane's sync byte, merges the lanes into one 32-bit word per core
cycle, corrects the packet headers and checks the payload CRC, measures frame and line timing, and runs an 11-level
trigger sequencer of three pattern units a level on every word. Selected packets go to a 16 KB ring with a 256-entry
index, which the host drains over AXI4-Stream; registers sit on APB. It is one flat block, `honfleur_cte`, in sky130hd
with 11 SRAM macros, timed at 100 MHz at ss, 1.60 V, 100 C with 5% OCV.

![Release 1.7: the routed layout, met3 to met5, SRAM outlines in white, the core_clk trunk in yellow](runs/pictures/final-bd115a7.png)

**State: release 1.7, commit bd115a7, is the current release, the source of the hand-off views, and signed off.** The
whole sign-off run from a clean checkout with an empty build folder gave SIGNOFF PASS at `honfleur_cte`, 28 checks
passed. The project's clock report meets the core_clk insertion (3.714 ns against 4.0 ns) and skew (0.686 ns against
0.7 ns), and the route check passes with no pending row of its own. Every target met by release 1.4 holds, the trigger
latency (12 cycles) and the throughput (100%) among them. Global routing's congested places (13,200 against 8,899)
and the layout flow's time (26.5 minutes against about 16) stay open in the pending list, as in release 1.6.

Release 1.7 has release 1.6's RTL: since release 1.4, byte merge drains a lane buffer's backlog in one cycle, so
failed packets no longer cost the packets after them bytes or trigger latency; readout stops after the frame in
progress when its enable is cleared, and gives a record that it has taken ahead back to capture as soon as the enable
is low (specification, sections Packet checks, Capture and Readout). Its flow bounds the span of the core_clk trunk's
groups at every level, and its routed balance takes out a delay cell that makes a sink later than the latest. The
route check reads each pending row as one item up to its figure. The records are [release 1.7](runs/release-1.7.rst)
and [release 1.6](runs/release-1.6.rst). No ECO or metal-change script stands apart from the flow.

## Targets

Figures from the whole sign-off run of release 1.7 (`make signoff` on a clean clone of commit bd115a7) and the
project's reports on the same layout, unless the row says otherwise. Release 1.6's figure follows in parentheses
where it differs.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput through CRC and capture | 100% of the offered words | 100% | sign-off bench, workload run, bd115a7 |
| Trigger latency, lane pins to `trig_out` | at most 18 core cycles | 12 | sign-off bench, workload run, bd115a7 |
| Good packets after packets whose lanes fail, at the least gaps | whole, status 0 | 2,092 frames checked, none lost (9094fb2: 12 of 17 bytes, status 0x18) | sign-off bench, `lane_failures` run, bd115a7 |
| Trigger latency after two such packets | at most 18 core cycles, as without them | 15.15 to 15.92 cycles, within 0.02 cycles of the same packet alone (9094fb2: 18.16) | bench, `failure_latency` run in Verilator, 570ef32; passes in the sign-off bench, bd115a7 |
| Readout enable cleared during a frame | that frame alone, the other records live | passes after 0 to 3 beats accepted (9094fb2: two more frames each time) | sign-off bench, `readout_stop` run, bd115a7 |
| Readout enable cleared while a frame waits, ring wrapping behind it | the record taken ahead retired as usual, nothing cut or dropped | 20 cases pass, 305 frames checked (18681ad: 13 of 20 fail, 4 packets dropped, none retired) | sign-off bench, `readout_retire` run, bd115a7 |
| Placed cells | about 90,000 | 94,932 after placement (75,178 synthesized, by sign-off's count) | placement report, bd115a7 |
| Sequencer levels | 7 to 18 | 11 (bench also run at 7 and 18 in release 1.0; the placement regions hold up to 12 in the frozen core) | [sizing](runs/levels-sizing.rst), 9327559; floorplan, section Placement regions |
| Die area (goal at RTL freeze) | at most 4,920,000 um2 | 4,912,399 um2 (2,424.2 x 2,026.4 um, frozen) | sign-off goals, bd115a7 |
| Utilization at the floorplan | 55% | 54.9% at release 1.1; 64.3% after routing, spare cells included | floorplan check, bf4e2a9 and bd115a7 |
| Setup slack, both modes, ss, tt and ff | not negative | +0.249 ns (+0.205 ns); +0.249 ns in the route check | sign-off slack, bd115a7 |
| Hold slack, both modes, ss, tt and ff | not negative | +0.050 ns in modes func and shift at ff (+0.114 ns); the route check reads +0.009 ns in mode shift at ff (-0.019 ns at `trig_out`) | sign-off slack and route check, bd115a7 |
| Clock power at the workload (goal) | at most 58 mW | 57.5 mW (56.3 mW) | sign-off goals and power, bd115a7 |
| Slew, capacitance, fanout (sign-off) | the constraints' limits | passed, no pin over (14 pins over the slew limit, worst 1.402 ns) | sign-off electrical, bd115a7 |
| Clock-pin slew at tt (sign-off) | 150 ps | passed, 138.4 ps at worst (135.2 ps) | sign-off clocks, bd115a7 |
| Port-register clock spread (sign-off) | 0.5 ns about the mean at ss | passed, 0.248 ns at worst (core_clk) (0.373 ns) | sign-off clocks, bd115a7 |
| Static IR drop | 2% per rail | 0.55% VPWR, 0.53% VGND (0.54% and 0.53%; an estimate: SRAM power from the specification's figures) | sign-off ir, bd115a7 |
| Power at the workload | no limit | 225.6 mW (224.3 mW; an estimate, as above) | sign-off power, bd115a7 |
| Equivalence to the RTL | proved | the routed netlist, by sign-off's equiv and rtl; the equivalence tool runs in the landing checks | sign-off, bd115a7 |
| DRC, LVS, antennas | clean | passed, 0 router violations | sign-off, bd115a7 |
| RTL coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 | 97.6% and 97.0%; 29 of 30 and 19 of 20 caught, one of each proved equivalent | sign-off coverage and mutants, bd115a7 |
| core_clk insertion at ss | 4.0 ns from the pin | 3.714 ns (4.180 ns) | clock report, bd115a7 |
| core_clk skew at ss | 0.7 ns | 0.686 ns (1.073 ns) | clock report and skew table, bd115a7 |
| core_clk spread with early and late derates, shared path credited | for information, not a target | 1.006 ns (1.394 ns) | clock report, bd115a7 |
| fclk insertion at ss | 3.5 ns | 2.006 ns from the pin (2.247 ns) | clock report, bd115a7 |
| Lane capture spread at ss | 0.5 ns within, 0.7 ns across lanes | 0.430 and 0.441 ns (0.333 and 0.399 ns; ff 0.114 and 0.130 ns); pin margins at least 0.895 ns setup, 0.594 ns hold | lane report, bd115a7 |
| Hold cells on the 100 worst setup paths at ss | release 1.2's level, at most 9 | 1, on 1 path (8) | route check, bd115a7 |
| Scan shift through every chain | shift cycles equal the flop count | 8 of 8 chains of 2,379 flops on the routed netlist (the 168 spare flops are outside the chains) | `make scan-sim`, bd115a7 |
| Control outputs known after each reset | no unknown | passed on the routed netlist (1,304 checks) | `make reset-sim`, bd115a7 |
| Core reset release | on the third core_clk edge after `core_rst_n` rises, every unit on the same edge | as the specification's section Resets states; the bench's exact release-edge check passes | sign-off bench, bd115a7 |
| Lane clear after any reset, from any start, with fclk stopped | as the specification's section Resets states | `clear_torn`, `clear_random` and `clear_stopped` pass; each fails on release 1.1's RTL | sign-off bench (bd115a7) and CI (bf384f9) |
| Spare cells for metal-only changes | about 1% of the placed cells, a group within 150 um of every cell | 1,008 cells in 84 groups, 147.3 um at most | `make spare-report`, bd115a7 |
| Decoupling, VPWR to VGND | no limit | 1,380 pF at ss, 1,406 pF at tt (47,765 decap cells; 1,371 pF) | `make decap-report`, bd115a7 |
| Reset nets that switching neighbours could flip | none left by the last analysis, which leaves the layout unchanged | passed: the closing stage's second analysis found 9, left none and changed nothing | route check, bd115a7 |
| Core reset port to the core synchronizer's bypass mux, mode func | 10 ns | 1.812 ns, slack +8.188 ns | `make reset-report`, bd115a7 |
| Recovery of the core reset at ss | not negative | +3.817 ns into the local stages; +2.271 ns at worst from a local stage into its unit (capture) (+3.855 and +1.513 ns) | route check and reset report, bd115a7 |
| Placement regions | the arrangement holds for another netlist and seed | occupancy after placement 84 to 88% for the north band and the pattern units, 66 to 77% for the west interval checkers, on both netlists and two seeds (release 1.3's placement); not measured again on the new netlist | [placement regions](runs/placement-regions.rst) |
| Global routing | no overflow, no more congested places than release 1.2 (8,899) | no overflow, but **13,200** congested places (12,492), pending; detailed routing 2.1 min (3.7 min) | routing stage of the trial layout of eaa8138, the same final DEF |
| Layout flow time | about release 1.2's (16 min) | **26.5 min** from the floorplan to the closing stage (56.3 min), pending: closing stage 6.6 min with two coupling analyses, balance 5.5, ECO stage 4.2, repair 3.4, clock tree 3.2; the same placement took 0.8 min against 1.5 min in release 1.6's run, so the two runs' times do not compare | stage logs of the trial layout of eaa8138, the same final DEF |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, lane report | written and read back: ports, pins against the GDS, constraints on netlist and parasitics, models within 10 ps of the netlist's timing (worst 6.9 ps) | `make signoff` (its hand-off step), bd115a7 |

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

Open, each in `signoff/pending` with its figure and cause: global routing's 13,200 congested places against 8,899;
the layout flow's 26.5 minutes against about 16. The core_clk skew (0.686 ns) and the route check's hold in mode
shift at ff (+0.009 ns) meet their limits with little room. Also open, with no pending row: the bench drives lane
skews beyond the specification's eight fclk edges; two surviving mutants in the lane buffer's write-side clear logic,
one of them a control mutant; the scan enable tree of the clock gate copies groups its upper levels with no span bound, though
its nets pass the limits; the placement regions' occupancy has no limit, and on this netlist the band's slots kept 0.1% to 76% of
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
