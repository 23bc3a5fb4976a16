# Honfleur-CTE

Honfleur-CTE is the CSI-2 capture and trigger engine of a four-lane D-PHY protocol analyzer. It takes the DDR nibbles
of four lanes from the analog front end, finds each lane's sync byte, merges the lanes into one 32-bit word per core
cycle, corrects the packet headers and checks the payload CRC, measures frame and line timing, and runs an 11-level
trigger sequencer of three pattern units a level on every word. Selected packets go to a 16 KB ring with a 256-entry
index, which the host drains over AXI4-Stream; registers sit on APB. It is one flat block, `honfleur_cte`, in sky130hd
with 11 SRAM macros, timed at 100 MHz at ss, 1.60 V, 100 C with 5% OCV.

![Routed layout of release 1.1: met4 and met5 with the power straps, SRAM outlines, core_clk trunk in yellow](runs/pictures/final-bf4e2a9.png)

**State: release 1.1, commit bf4e2a9, not signed off.** A whole sign-off run from a clean checkout of that commit gave
SIGNOFF PASS (29 checks passed) at `honfleur_cte`, and every project script passed but the clock report: the core_clk skew is 0.965 ns at ss
against the specification's 0.7 ns, and stands in the pending list. Since release 1.1 the flow times every routed
stage with the parasitics of the extractor that sign-off runs; read that way, release 1.0's layout has 0.852 ns of skew
too, where its record gave 0.615 ns from the router's own extraction. The record is [release 1.1](runs/release-1.1.rst).
Release 1.0 is commit e9d0e37 and is rebuilt from a clean checkout of it with `make signoff`; its record is
[release 1.0](runs/release-1.0.rst). The RTL has been frozen since commit e6fe3af, and the outline since RTL freeze.
After the release, commit cbb1cc7 mends the spare report's failing-input test, 42d7e14 corrects two comments, and
211387f merges the ECO and closing stages' choice of hold cell pins into one procedure; rerun from the release's
balanced layout, those two stages wrote a closing-stage DEF identical to the release run's.

## Targets

Figures from the whole sign-off run of release 1.1 (commit bf4e2a9) and the project's reports on the same layout,
unless the row says otherwise.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput through CRC and capture | 100% of the offered words | 100% | sign-off bench, workload run, bf4e2a9 |
| Trigger latency, lane pins to `trig_out` | at most 18 core cycles | 12 | sign-off bench, workload run, bf4e2a9 |
| Placed cells | about 90,000 | 91,737 at `LEVELS` = 11 (74,315 synthesized) | [trial placement](runs/trial-placement.rst), e6fe3af |
| Sequencer levels | 7 to 18 | 11 (bench also run at 7 and 18) | [sizing](runs/levels-sizing.rst), 9327559 |
| Die area (goal at RTL freeze) | at most 4,920,000 um2 | 4,912,399 um2 (2,424.2 x 2,026.4 um, frozen) | sign-off goals, bf4e2a9 |
| Utilization at the floorplan | 55% | 54.9% (62.2% after routing, spare cells included) | floorplan and floorplan check, bf4e2a9 |
| Setup slack, both modes, ss | not negative | +0.165 ns (sign-off); +0.165 ns in the flow's route check | [release 1.1](runs/release-1.1.rst), bf4e2a9 |
| Hold slack, both modes, ss, tt and ff | not negative | +0.113 ns (sign-off, worst of both modes and three corners); +0.113 ns at ff in the route check | as above |
| core_clk insertion at ss | 4.0 ns from the pin | 3.917 ns (4.179 ns with the driving cell outside the pin) | clock report, bf4e2a9 |
| core_clk skew at ss | 0.7 ns | **0.965 ns, missed** (pending) | clock report, bf4e2a9 |
| fclk insertion at ss | 3.5 ns | 2.426 ns from the pin (2.633 ns with the driving cell) | clock report and lane report, bf4e2a9 |
| Lane capture spread at ss | 0.5 ns within, 0.7 ns across lanes | 0.458 and 0.471 ns (ff 0.130 and 0.141 ns); pin margins at least 0.688 ns setup, 0.569 ns hold | lane report, bf4e2a9 |
| Slew, capacitance, fanout (sign-off) | the constraints' limits | passed, 0 pins over | as above |
| Clock-pin slew at tt (sign-off) | 150 ps | passed, 133.6 ps at worst | as above |
| Port-register clock spread (sign-off) | 0.5 ns about the mean at ss | passed, 0.381 ns at worst (core_clk) | as above |
| Static IR drop | 2% per rail | 0.57% VPWR, 0.57% VGND (an estimate: SRAM power from the specification's figures) | as above |
| Power at the workload | no limit | 244.3 mW (an estimate, as above) | as above |
| Equivalence to the RTL | proved | the routed netlist, by sign-off's equiv and rtl, and by the equivalence tool in the landing checks | as above |
| DRC, LVS, antennas | clean | passed | as above |
| Scan shift through every chain | shift cycles equal the flop count | 8 of 8 chains on the routed netlist (the 168 spare flops are outside the chains) | `make scan-sim`, bf4e2a9 |
| Control outputs known after each reset | no unknown | passed on the routed netlist (1,304 checks) | `make reset-sim`, bf4e2a9 |
| RTL coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 | 96.8% and 96.0%; 28 of 30 and 19 of 20 caught | sign-off coverage and mutants, bf4e2a9 |
| Spare cells for metal-only changes | about 1% of the placed cells, a group within 150 um of every cell | 1,008 cells in 84 groups, 147.3 um at most | `make spare-report`, bf4e2a9 |
| Decoupling, VPWR to VGND | no limit | 1,352 pF at ss, 1,377 pF at tt (47,912 decap cells) | `make decap-report`, bf4e2a9 |
| Reset nets that switching neighbours could flip | none | none warned in any stage (release 1.0: seven) | route check, bf4e2a9 |
| Flow timing against sign-off | within about 20 ps on the 100 worst paths | within 7 ps (setup at ss), 1 ps (hold at ff) | [release 1.1](runs/release-1.1.rst), bf4e2a9 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, lane report | written and read back: ports, pins against the GDS, constraints on netlist and parasitics, models within 10 ps of the netlist's timing (worst 5.7 ps) | `make handoff`, bf4e2a9 |

## Closed and open

Closed: specification (`doc/interface.rst`), plan (`doc/plan.rst`), floorplan (`doc/floorplan.rst`), review table
(`doc/design_review.rst`) and integration notes (`doc/integration.rst`); every RTL unit at full size; the
self-checking bench; synthesis, floorplan, power grid, scan swap and stitching, spare cells, placement, reset trees,
the hand-built core_clk tree with clock gate copies, fclk and apb_clk trees, routing, repair, the routed balance, the
ECO and closing stages on the parasitics of sign-off's extractor, decap fill, the GDS and the hand-off views; the
project's own checks (floorplan and scan targets, routed design with the reset coupling warning, clock report, lane
report, spare and decap reports, scan shift and reset netlist simulations, hand-off read-back), each seen to fail on a
bad input.

Open: the core_clk skew (0.965 ns against 0.7 ns), in the pending list; the trunk's layer range, which held when set
in every stage but cost 0.4 ns of insertion, so the trunk keeps the router's layers; two surviving mutants that change
nothing the specification defines and one control mutant; whether the specification's skew includes OCV (review
table, rows 14 and 20); the lane clear handshake cases of review row 21, which the frozen RTL leaves as they are; the
reset coupling check rests on the router's own analysis, and no other noise analysis was run. The
[release record](runs/release-1.1.rst) lists them.

## Building and checking

```
make            # synthesis to the GDS and the hand-off views, with the floorplan, clock and lane reports
make ci         # the landing checks (the test command that CI runs)
make signoff    # the whole sign-off on a rebuilt design (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
make handoff    # the hand-off views and the lane report, read back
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
