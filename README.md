# Honfleur-CTE

Honfleur-CTE is the CSI-2 capture and trigger engine of a four-lane D-PHY protocol analyzer. It takes the DDR nibbles
of four lanes from the analog front end, finds each lane's sync byte, merges the lanes into one 32-bit word per core
cycle, corrects the packet headers and checks the payload CRC, measures frame and line timing, and runs an 11-level
trigger sequencer of three pattern units a level on every word. Selected packets go to a 16 KB ring with a 256-entry
index, which the host drains over AXI4-Stream; registers sit on APB. It is one flat block, `honfleur_cte`, in sky130hd
with 11 SRAM macros, timed at 100 MHz at ss, 1.60 V, 100 C with 5% OCV.

![Placed layout](runs/pictures/place-levels11.png)

**State: not signed off.** The RTL, testbench, constraints and the layout flow through placement are in; clock trees,
routing, GDS and the whole sign-off run are not yet done.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput through CRC and capture | 100% of the offered words | 100% | sign-off bench, workload run, e6fe3af |
| Trigger latency, lane pins to `trig_out` | at most 18 core cycles | 12 | sign-off bench, workload run, e6fe3af |
| Placed cells | about 90,000 | 91,737 at `LEVELS` = 11 | [trial placement](runs/trial-placement.rst), e6fe3af |
| Sequencer levels | 7 to 18 | 11 (bench also run at 7 and 18) | [sizing](runs/levels-sizing.rst), 9327559 |
| Utilization at the floorplan | 55% | 55% (60.5% after placement) | [trial placement](runs/trial-placement.rst), e6fe3af |
| Aspect ratio | about 1.2 to 1 | 1.199 to 1 | floorplan check, e6fe3af |
| Setup slack at ss, both modes | not negative | func, before the clock tree: fclk +0.546, core_clk +0.856, apb_clk +5.244 ns; shift not run | [trial placement](runs/trial-placement.rst), e6fe3af |
| Hold slack at ss and ff | not negative | not run | |
| core_clk insertion and skew | 4.0 ns and 0.7 ns | not run | |
| fclk insertion, lane spread | 3.5 ns; 0.5 ns within, 0.7 ns across lanes | not run | |
| Static IR drop | 2% per rail | not run | |
| RTL coverage | 90% lines and branches | passed | sign-off coverage check, e6fe3af |
| Mutants caught | 85% of 30, 70% of 20 in control | 22 of 30 (73%); control draw passed | sign-off mutants check, e6fe3af |

## Closed and open

Closed: specification (`doc/interface.rst`), plan (`doc/plan.rst`), floorplan (`doc/floorplan.rst`), review table
(`doc/design_review.rst`); all RTL units at full size; the self-checking bench with seven runs, passing in the
sign-off bench check; synthesis, floorplan, power grid, scan swap and stitching, and placement; the floorplan and scan
check; the early constraint check on the placed design.

Open: clock trees, routing, GDS and the whole sign-off run; mutants below the bar; the lane report and clock report;
IR drop; the scan shift and reset netlist simulations. Each miss is listed in `signoff/pending` and `tb/pending`.

## Building and checking

```
make            # synthesis to the placed design and its floorplan check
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
