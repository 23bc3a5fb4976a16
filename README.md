# Honfleur-CTE

Honfleur-CTE is the CSI-2 capture and trigger engine of a four-lane D-PHY protocol analyzer. It takes the DDR nibbles
of four lanes from the analog front end, finds each lane's sync byte, merges the lanes into one 32-bit word per core
cycle, corrects the packet headers and checks the payload CRC, measures frame and line timing, and runs an 11-level
trigger sequencer of three pattern units a level on every word. Selected packets go to a 16 KB ring with a 256-entry
index, which the host drains over AXI4-Stream; registers sit on APB. It is one flat block, `honfleur_cte`, in sky130hd
with 11 SRAM macros, timed at 100 MHz at ss, 1.60 V, 100 C with 5% OCV.

![Routed layout of release 1.0: met4 and met5 with the power straps, SRAM outlines, core_clk trunk in yellow](runs/pictures/final-e9d0e37.png)

**State: release 1.0, commit e9d0e37, signed off.** A whole sign-off run from a clean checkout of that commit gave
SIGNOFF PASS at `honfleur_cte` (29 checks passed), and the project's own scripts passed on the same layout; the record
is [release 1.0](runs/release-1.0.rst). The RTL has been frozen since commit e6fe3af, and the outline since RTL
freeze. The pending list is empty. Commit c6569dd, after the release, only merges repeated code in the layout scripts;
its layout came out the same as the release's by content, but for the order of pins within 36 nets.

## Targets

Figures from the whole sign-off run of release 1.0 (commit e9d0e37) and the project's reports on the same layout,
unless the row says otherwise.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput through CRC and capture | 100% of the offered words | 100% | sign-off bench, workload run, e9d0e37 |
| Trigger latency, lane pins to `trig_out` | at most 18 core cycles | 12 | sign-off bench, workload run, e9d0e37 |
| Placed cells | about 90,000 | 91,737 at `LEVELS` = 11 (74,315 synthesized) | [trial placement](runs/trial-placement.rst), e6fe3af |
| Sequencer levels | 7 to 18 | 11 (bench also run at 7 and 18) | [sizing](runs/levels-sizing.rst), 9327559 |
| Die area (goal at RTL freeze) | at most 4,920,000 um2 | 4,912,399 um2 (2,424.2 x 2,026.4 um, frozen) | sign-off goals, e9d0e37 |
| Utilization at the floorplan | 55% | 54.9% (61.3% after routing) | floorplan and floorplan check, e9d0e37 |
| Setup slack, both modes, ss | not negative | +0.046 ns (sign-off); +0.149 ns in the flow's route check | [release 1.0](runs/release-1.0.rst), e9d0e37 |
| Hold slack, both modes, ss, tt and ff | not negative | +0.094 ns (sign-off, worst of both modes and three corners) | as above |
| core_clk insertion at ss | 4.0 ns | 3.829 ns | clock report, e9d0e37 |
| core_clk skew at ss | 0.7 ns | 0.615 ns | clock report, e9d0e37 |
| fclk insertion at ss | 3.5 ns | 2.578 ns | clock report and lane report, e9d0e37 |
| Lane capture spread at ss | 0.5 ns within, 0.7 ns across lanes | 0.323 and 0.462 ns (ff 0.123 and 0.153 ns); pin margins at least 0.419 ns setup, 0.793 ns hold | lane report, e9d0e37 |
| Slew, capacitance, fanout (sign-off) | the constraints' limits | passed, 0 pins over | as above |
| Clock-pin slew at tt (sign-off) | 150 ps | passed | as above |
| Port-register clock spread (sign-off) | 0.5 ns about the mean at ss | passed | as above |
| Static IR drop | 2% per rail | 0.49% VPWR, 0.49% VGND (an estimate: SRAM power from the specification's figures) | as above |
| Power at the workload | no limit | 225.8 mW (an estimate, as above) | as above |
| Equivalence to the RTL | proved | the routed netlist, by the equivalence tool and by sign-off's equiv and rtl | as above, and the landing checks |
| DRC, LVS, antennas | clean | passed | as above |
| Scan shift through every chain | shift cycles equal the flop count | 8 of 8 chains on the routed netlist | `make scan-sim`, e9d0e37 |
| Control outputs known after each reset | no unknown | passed on the routed netlist (1,304 checks) | `make reset-sim`, e9d0e37 |
| RTL coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 | 96.8% and 96.0%; 27 of 30 and 19 of 20 caught | sign-off coverage and mutants, e9d0e37 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, lane report | written and read back: ports, pins against the GDS, constraints on netlist and parasitics, models within 10 ps of the netlist's timing | `make handoff`, e9d0e37 |

## Closed and open

Closed: specification (`doc/interface.rst`), plan (`doc/plan.rst`), floorplan (`doc/floorplan.rst`), review table
(`doc/design_review.rst`) and integration notes (`doc/integration.rst`); every RTL unit at full size; the
self-checking bench; synthesis, floorplan, power grid, scan swap and stitching, placement, reset trees, the
hand-built core_clk tree with clock gate copies, fclk and apb_clk trees, routing, repair, the routed balance, the ECO
stage, the GDS and the hand-off views; the project's own checks (floorplan and scan targets, routed design, clock
report, lane report, scan shift and reset netlist simulations, hand-off read-back), each seen to fail on a bad input.
The core_clk tree took five designs, recorded in [clock tree](runs/clock-tree.rst).

Open, with nothing in the pending list: four surviving mutants (three that change nothing the specification defines,
one that shows only after 2^21 cycles), the trunk's met4 and met5 layer range, which the router did not keep, and no
noise analysis of the reset nets that the router warned about. The [release record](runs/release-1.0.rst) lists them.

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
