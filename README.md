# Honfleur-CTE

Honfleur-CTE is the CSI-2 capture and trigger engine of a four-lane D-PHY protocol analyzer. It takes the DDR nibbles
of four lanes from the analog front end, finds each lane's sync byte, merges the lanes into one 32-bit word per core
cycle, corrects the packet headers and checks the payload CRC, measures frame and line timing, and runs an 11-level
trigger sequencer of three pattern units a level on every word. Selected packets go to a 16 KB ring with a 256-entry
index, which the host drains over AXI4-Stream; registers sit on APB. It is one flat block, `honfleur_cte`, in sky130hd
with 11 SRAM macros, timed at 100 MHz at ss, 1.60 V, 100 C with 5% OCV.

![Placed layout](runs/pictures/place-levels11.png)

**State: not signed off.** The RTL, frozen at commit e6fe3af (later RTL changes need a reason from a report, a review or a failing test), the testbench, the
constraints and the layout flow from synthesis to the GDS are in. The last whole sign-off run (commit 8a70142) gave
SIGNOFF FAIL with 20 checks passing; what it and the later runs left open is listed in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput through CRC and capture | 100% of the offered words | 100% | sign-off bench, workload run, 527d5e1 |
| Trigger latency, lane pins to `trig_out` | at most 18 core cycles | 12 | sign-off bench, workload run, 527d5e1 |
| Placed cells | about 90,000 | 91,737 at `LEVELS` = 11 | [trial placement](runs/trial-placement.rst), e6fe3af |
| Sequencer levels | 7 to 18 | 11 (bench also run at 7 and 18) | [sizing](runs/levels-sizing.rst), 9327559 |
| Utilization at the floorplan | 55% | 55% (60.5% after placement) | [trial placement](runs/trial-placement.rst), e6fe3af |
| Setup slack at ss, mode func | not negative | whole sign-off: -1.50 ns (trig_out); flow's own report with the present clock tree: met | [first sign-off](runs/first-signoff.rst), 8a70142; [clock tree](runs/clock-tree.rst) |
| Hold slack at ss and ff | not negative | whole sign-off: -0.09 ns at ff (axis_tready); flow's own report: met | as above |
| Mode shift timing | not negative | passed in the whole sign-off | [first sign-off](runs/first-signoff.rst), 8a70142 |
| core_clk insertion and skew at ss | 4.0 ns and 0.7 ns | 4.93 ns and 1.58 ns (**open**) | [clock tree](runs/clock-tree.rst) |
| fclk insertion | 3.5 ns | 2.01 ns at ss | [first sign-off](runs/first-signoff.rst), 8a70142 |
| Lane capture spread | 0.5 ns within, 0.7 ns across lanes | 0.27 and 0.29 ns at ss, 0.07 and 0.09 ns at ff; pin margins 0.68 ns setup, 0.85 ns hold at ss | lane report, 6014471 |
| Static IR drop | 2% per rail | passed (SRAM power from the specification's figures, so an estimate) | [first sign-off](runs/first-signoff.rst), 8a70142 |
| Equivalence, routed netlist to RTL | proved | proved (sign-off equiv and rtl checks, and the landing check) | 8a70142 |
| DRC and LVS | clean | LVS passed; DRC 7 npc.2 markers (**open**) | [first sign-off](runs/first-signoff.rst), 8a70142 |
| RTL coverage | 90% lines and branches | passed | sign-off coverage check, e6fe3af |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | sign-off mutants check, 527d5e1 |
| Scan shift through every chain | shift cycles equal flop count | 8 of 8 chains on the routed netlist of the earlier tree (833b2a5); with the present tree on the placed netlist only, the routed trace stops in chain 2 (**open**) | `make scan-sim`, b9878b2 |
| Control outputs known after each reset | no unknown | passed on the routed netlist (833b2a5) and the placed one (b9878b2) | `make reset-sim` |

## Closed and open

Closed: specification (`doc/interface.rst`), plan (`doc/plan.rst`), floorplan (`doc/floorplan.rst`), review table
(`doc/design_review.rst`); every RTL unit at full size; the self-checking bench with eleven runs; synthesis,
floorplan, power grid, scan swap and stitching, placement, clock trees, routing, ECO stage and the GDS; the project's
own checks (floorplan and scan targets, routed design, clock report, lane report, scan shift and reset netlist
simulations), each seen to fail on a bad input.

Open, each in `signoff/pending`: core_clk insertion and skew, and clock-pin slew at tt; timing in a whole run with the
present clock tree; scan chain order at domain changes (crossings); antenna margin; port buffers; npc.2 markers; the
recorded run. The reset nets' buffer tree, which brought core reset recovery from -0.49 to +3.79 ns in a trial run,
is not yet in the flow.

## Building and checking

```
make            # synthesis to the GDS, with the floorplan, clock and lane reports
make ci         # the landing checks (the test command that CI runs)
make signoff    # the whole sign-off on a rebuilt design
```

`make` needs `PDK_ROOT` (with sky130A), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge, and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs the design off. Build results go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the top is `honfleur_cte.sv` |
| `tb/` | testbench and reference model |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | layout scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, plan, floorplan, review table |
| `runs/` | run table and records |
| `tools/` | everything that names the tools: make includes, synthesis script, tool versions |
| `tests/cases/` | inputs that the project's checks must reject |
