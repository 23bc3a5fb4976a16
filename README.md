# Honfleur-CTE

Honfleur-CTE is the CSI-2 capture and trigger engine of a four-lane D-PHY protocol analyzer. It takes the DDR nibbles
of four lanes from the analog front end, finds each lane's sync byte, merges the lanes into one 32-bit word per core
cycle, corrects the packet headers and checks the payload CRC, measures frame and line timing, and runs an 11-level
trigger sequencer of three pattern units a level on every word. Selected packets go to a 16 KB ring with a 256-entry
index, which the host drains over AXI4-Stream; registers sit on APB. It is one flat block, `honfleur_cte`, in sky130hd
with 11 SRAM macros, timed at 100 MHz at ss, 1.60 V, 100 C with 5% OCV.

![Routed layout of release 1.2: met4 and met5 with the power straps, SRAM outlines, core_clk trunk in yellow](runs/pictures/final-cc62f49.png)

**State: release 1.2, commit cc62f49, not signed off.** A whole sign-off run from a clean checkout of that commit gave
SIGNOFF PASS (29 checks passed) at `honfleur_cte`, and every project script passed but the clock report: the core_clk
skew is 0.997 ns at ss against the specification's 0.7 ns, and stands in the pending list with what limits it. Release
1.2 mends the lane clear handshake (review row 21) with three bench tests that fail on release 1.1's RTL, adds the skew
table (`make skew-table`), and gives the routed balance finer delay steps for clock leaves and lane pins. Eight routed
trials of a faster core_clk tree did not meet the skew without breaking another target; the
[clock tree record](runs/clock-tree.rst) has them, and the record is [release 1.2](runs/release-1.2.rst).
Releases 1.1 (commit bf4e2a9, [record](runs/release-1.1.rst)) and 1.0 (commit e9d0e37, [record](runs/release-1.0.rst))
are rebuilt from clean checkouts of their commits with `make signoff`; release 1.1's layout has 0.965 ns of skew and
release 1.0's 0.852 ns, both read with sign-off's extractor. The outline has been frozen since RTL freeze (e6fe3af).

An attempt at release 1.3 (commits dd08487 to cf9ccaa) pipelined the core reset release through one local reset
stage per unit and met the skew at the routed balance of a trial layout (0.602 ns on the flow's own parasitics),
but the new netlist placed the pattern units where global routing overflowed or, held off that strip, routed slowly
and left the ECO stage with slew and setup misses and reset coupling warnings. It was withdrawn (da89059), so the design on this branch is release
1.2's; the [clock tree record](runs/clock-tree.rst) has the trials and what comes next. Since then the clock report
also prints, for information, the core_clk spread with the early derate at the earliest sink and the late derate at
the latest, their shared path credited.

## Targets

Figures from the whole sign-off run of release 1.2 (commit cc62f49) and the project's reports on the same layout,
unless the row says otherwise.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput through CRC and capture | 100% of the offered words | 100% | sign-off bench, workload run, cc62f49 |
| Trigger latency, lane pins to `trig_out` | at most 18 core cycles | 12 | sign-off bench, workload run, cc62f49 |
| Placed cells | about 90,000 | 91,737 at `LEVELS` = 11 (73,872 synthesized in release 1.2) | [trial placement](runs/trial-placement.rst), e6fe3af |
| Sequencer levels | 7 to 18 | 11 (bench also run at 7 and 18) | [sizing](runs/levels-sizing.rst), 9327559 |
| Die area (goal at RTL freeze) | at most 4,920,000 um2 | 4,912,399 um2 (2,424.2 x 2,026.4 um, frozen) | sign-off goals, cc62f49 |
| Utilization at the floorplan | 55% | 54.9% at release 1.1; 62.0% after routing, spare cells included | floorplan check, bf4e2a9 and cc62f49 |
| Setup slack, both modes, ss | not negative | +0.139 ns (sign-off); +0.141 ns in the flow's route check | [release 1.2](runs/release-1.2.rst), cc62f49 |
| Hold slack, both modes, ss, tt and ff | not negative | +0.126 ns (sign-off, worst of both modes and three corners); +0.140 ns at ff in the route check (mode func) | as above |
| core_clk insertion at ss | 4.0 ns from the pin | 3.898 ns (4.173 ns with the driving cell outside the pin) | clock report, cc62f49 |
| core_clk skew at ss | 0.7 ns | **0.997 ns, missed** (pending) | clock report, cc62f49 |
| core_clk spread with early and late derates, shared path credited | for information, not a target | 1.299 ns | clock report of da89059 on release 1.2's layout |
| fclk insertion at ss | 3.5 ns | 2.421 ns from the pin (2.584 ns with the driving cell) | clock report and lane report, cc62f49 |
| Lane capture spread at ss | 0.5 ns within, 0.7 ns across lanes | 0.442 and 0.483 ns (ff 0.191 and 0.191 ns); pin margins at least 0.540 ns setup, 0.727 ns hold | lane report, cc62f49 |
| Slew, capacitance, fanout (sign-off) | the constraints' limits | passed, 0 pins over | as above |
| Clock-pin slew at tt (sign-off) | 150 ps | passed, 139.3 ps at worst | as above |
| Port-register clock spread (sign-off) | 0.5 ns about the mean at ss | passed (sign-off's port_skew_ns figure 0.652 ns) | as above |
| Static IR drop | 2% per rail | 0.61% VPWR, 0.61% VGND (an estimate: SRAM power from the specification's figures) | as above |
| Power at the workload | no limit | 237.9 mW, clock 71.2 mW (an estimate, as above) | as above |
| Equivalence to the RTL | proved | the routed netlist, by sign-off's equiv and rtl; the equivalence tool runs in the landing checks | as above |
| DRC, LVS, antennas | clean | passed | as above |
| Scan shift through every chain | shift cycles equal the flop count | 8 of 8 chains on the routed netlist (the 168 spare flops are outside the chains) | `make scan-sim`, cc62f49 |
| Control outputs known after each reset | no unknown | passed on the routed netlist (1,304 checks) | `make reset-sim`, cc62f49 |
| Lane clear after any reset, from any start, with fclk stopped | as the specification's section Resets states | `clear_torn`, `clear_random` and `clear_stopped` pass; each fails on release 1.1's RTL | sign-off bench and CI, cc62f49 |
| RTL coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 | 96.8% and 96.6%; 28 of 30 and 19 of 20 caught | sign-off coverage and mutants, cc62f49 |
| Spare cells for metal-only changes | about 1% of the placed cells, a group within 150 um of every cell | 1,008 cells in 84 groups, 147.3 um at most | `make spare-report`, cc62f49 |
| Decoupling, VPWR to VGND | no limit | 1,370 pF at ss, 1,396 pF at tt (49,660 decap cells) | `make decap-report`, cc62f49 |
| Reset nets that switching neighbours could flip | none | none warned in the ECO and closing stages (release 1.0: seven) | route check, cc62f49 |
| Flow timing against sign-off | within about 20 ps | worst setup at ss +0.141 against +0.139 ns, worst hold at ff +0.140 against +0.140 ns; the 100-endpoint comparison of release 1.1 was not repeated | [release 1.2](runs/release-1.2.rst), cc62f49 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, lane report | written and read back: ports, pins against the GDS, constraints on netlist and parasitics, models within 10 ps of the netlist's timing (worst 5.6 ps) | `make signoff`, cc62f49 |

## Closed and open

Closed: specification (`doc/interface.rst`), plan (`doc/plan.rst`), floorplan (`doc/floorplan.rst`), review table
(`doc/design_review.rst`) and integration notes (`doc/integration.rst`); every RTL unit at full size; the
self-checking bench; synthesis, floorplan, power grid, scan swap and stitching, spare cells, placement, reset trees,
the hand-built core_clk tree with clock gate copies, fclk and apb_clk trees, routing, repair, the routed balance, the
ECO and closing stages on the parasitics of sign-off's extractor, decap fill, the GDS and the hand-off views; the
project's own checks (floorplan and scan targets, routed design with the reset coupling warning, clock report, lane
report, spare and decap reports, scan shift and reset netlist simulations, hand-off read-back), each seen to fail on a
bad input; the lane clear handshake of review row 21 (release 1.2); the skew table (`make skew-table`), a report.

Open: the core_clk skew (0.997 ns against 0.7 ns), in the pending list, set by the core reset's recovery, the
`trig_out` output budget and the loaded trunk stages toward the southwest corner; the trunk's layer range, which held
when set in every stage but cost 0.4 ns of insertion, so the trunk keeps the router's layers; two surviving mutants
that no test within the specification reaches and one control mutant; whether the specification's skew includes OCV
(review table, rows 14 and 20); the reset coupling check rests on the router's own analysis, and no other noise
analysis was run; `clear_torn` reaches inside the design and so runs on the RTL in CI only; the pipelined core reset release, built
and routed in trials and withdrawn until the pattern units and interval checkers have a placement plan that routes
(clock tree record). The [release record](runs/release-1.2.rst) lists the others.

## Building and checking

```
make            # synthesis to the GDS and the hand-off views, with the floorplan, clock and lane reports
make ci         # the landing checks (the test command that CI runs)
make signoff    # the whole sign-off on a rebuilt design (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
make handoff    # the hand-off views and the lane report, read back
make skew-table # the early and late core_clk leaves and what holds each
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
