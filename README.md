# Honfleur-CTE

Honfleur-CTE is the CSI-2 capture and trigger engine of a four-lane D-PHY protocol analyzer. It takes the DDR nibbles
of four lanes from the analog front end, finds each lane's sync byte, merges the lanes into one 32-bit word per core
cycle, corrects the packet headers and checks the payload CRC, measures frame and line timing, and runs an 11-level
trigger sequencer of three pattern units a level on every word. Selected packets go to a 16 KB ring with a 256-entry
index, which the host drains over AXI4-Stream; registers sit on APB. It is one flat block, `honfleur_cte`, in sky130hd
with 11 SRAM macros, timed at 100 MHz at ss, 1.60 V, 100 C with 5% OCV.

![Final layout, commit ee0882a](runs/pictures/final-ee0882a.png)

**State: not signed off.** The RTL (frozen at commit e6fe3af; later RTL changes need a reason from a report, a review
or a failing test), the testbench, the constraints, the layout flow from synthesis to the GDS and the hand-off views
are in. The last whole sign-off run (commit ee0882a) gave SIGNOFF FAIL with 26 checks passing: its two failures were rows
of the pending list with nothing left under them (clocks, parasitics), since removed, and electrical stayed open.
What is open is in `signoff/pending` and below.

## Targets

Figures from the whole sign-off run of commit ee0882a and the project's reports on the same layout, unless the row
says otherwise.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput through CRC and capture | 100% of the offered words | 100% | sign-off bench, workload run, ee0882a |
| Trigger latency, lane pins to `trig_out` | at most 18 core cycles | 12 | sign-off bench, workload run, ee0882a |
| Placed cells | about 90,000 | 91,737 at `LEVELS` = 11 (74,315 synthesized) | [trial placement](runs/trial-placement.rst), e6fe3af |
| Sequencer levels | 7 to 18 | 11 (bench also run at 7 and 18) | [sizing](runs/levels-sizing.rst), 9327559 |
| Utilization at the floorplan | 55% | 54.9% (61.3% after routing) | floorplan and floorplan check, ee0882a |
| Setup slack, func, ss | not negative | +0.118 ns (sign-off); +0.234 ns in the flow's route check | [fifth sign-off](runs/fifth-signoff.rst), ee0882a |
| Hold slack, both modes, ss, tt and ff | not negative | +0.082 ns (sign-off, worst of both modes and three corners) | as above |
| Mode shift timing | not negative | met (setup and hold at ss, tt and ff) | as above |
| core_clk insertion at ss | 4.0 ns | 4.008 ns (**open**; 3.98, 4.14 and 4.06 ns in the three runs before) | clock report, ee0882a |
| core_clk skew at ss | 0.7 ns | 0.845 ns (**open**) | clock report, ee0882a |
| fclk insertion at ss | 3.5 ns | 2.16 ns | clock report, ee0882a |
| Lane capture spread at ss | 0.5 ns within, 0.7 ns across lanes | 0.25 and 0.27 ns (ff 0.08 and 0.09 ns); pin margins at least 0.456 ns setup, 0.913 ns hold | lane report, ee0882a |
| Clock-pin slew at tt (sign-off) | 150 ps | passed | as above |
| Port-register clock spread (sign-off) | 0.5 ns about the mean at ss | passed | as above |
| Static IR drop | 2% per rail | passed (SRAM power from the specification's figures, so an estimate) | as above |
| Power at the workload | no limit | 227 mW (estimate, as above) | as above |
| Equivalence to the RTL | proved | the routed netlist by sign-off's equiv and rtl, the placed netlist by the equivalence tool, which gives no answer on the routed one (see `tools/README.rst`) | as above |
| DRC, LVS, antennas | clean | passed | as above |
| Scan shift through every chain | shift cycles equal the flop count | 8 of 8 chains on the routed netlist | `make scan-sim`, ee0882a |
| Control outputs known after each reset | no unknown | passed on the routed netlist (1,304 checks) | `make reset-sim`, ee0882a |
| RTL coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 | passed (26 of 30, 19 of 20 caught) | sign-off coverage and mutants, ee0882a |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and read back against the RTL's ports | `make handoff`, ee0882a |

## Closed and open

Closed: specification (`doc/interface.rst`), plan (`doc/plan.rst`), floorplan (`doc/floorplan.rst`), review table
(`doc/design_review.rst`) and integration notes (`doc/integration.rst`); every RTL unit at full size; the
self-checking bench with eleven runs; synthesis, floorplan, power grid, scan swap and stitching, placement, reset
trees, the hand-built core_clk tree with clock gate copies, fclk and apb_clk trees, routing, repair, the ECO stage,
the GDS and the hand-off views; the project's own checks (floorplan and scan targets, routed design, clock report,
lane report, scan shift and reset netlist simulations, hand-off read-back), each seen to fail on a bad input.

Open, each in `signoff/pending`: 15 pins over the slew limit at ss (electrical); the core_clk insertion (4.008 ns)
and skew (0.845 ns) in the project's clock report; and the equivalence tool's proof of the routed netlist, which
sign-off's checks stand in for. The core_clk targets have had four tree designs, recorded in
[clock tree](runs/clock-tree.rst); the fourth met the 4.0 ns insertion in one whole run of four, within a spread of
about 0.15 ns between runs, and misses the 0.7 ns skew by 0.15 to 0.3 ns.

## Building and checking

```
make            # synthesis to the GDS and the hand-off views, with the floorplan, clock and lane reports
make ci         # the landing checks (the test command that CI runs)
make signoff    # the whole sign-off on a rebuilt design (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
make handoff    # the hand-off views, read back against the RTL's ports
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
