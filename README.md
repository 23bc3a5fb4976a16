# Honfleur-CTE

Honfleur-CTE is the CSI-2 capture and trigger engine of a four-lane D-PHY protocol analyzer. It takes the DDR nibbles
of four lanes from the analog front end, finds each lane's sync byte, merges the lanes into one 32-bit word per core
cycle, corrects the packet headers and checks the payload CRC, measures frame and line timing, and runs an 11-level
trigger sequencer of three pattern units a level on every word. Selected packets go to a 16 KB ring with a 256-entry
index, which the host drains over AXI4-Stream; registers sit on APB. It is one flat block, `honfleur_cte`, in sky130hd
with 11 SRAM macros, timed at 100 MHz at ss, 1.60 V, 100 C with 5% OCV.

![Release 1.3: each cell coloured by its placement region or group, region boxes in white](runs/pictures/regions-a12cf30.png)

**State: release 1.3, commit a12cf30, not signed off.** A whole sign-off run from a clean checkout of that commit gave
SIGNOFF PASS (29 checks passed) at `honfleur_cte`, and every project script passed but the clock report: the core_clk skew is
0.716 ns at ss against the specification's 0.7 ns (0.997 ns in release 1.2), and stands in the pending list with what
limits it, `trig_out`'s output budget. A first whole run, of ce7c98a, failed only sign-off's DRC, on one met4 hole
of 0.198 um2 that the router does not check; the closing stage now searches a GDS of its layout for such holes and
routes their nets again (a12cf30). Release 1.3 holds the pattern units and interval checkers in placement regions
during a first pass of global placement (floorplan, section Placement regions), and releases the core reset through a
local reset stage for each unit, on the third core_clk edge (specification, section Resets). The record is
[release 1.3](runs/release-1.3.rst); the [placement regions record](runs/placement-regions.rst) has the plan's trials,
the [clock tree record](runs/clock-tree.rst) the layouts of release 1.3 and before. Releases 1.2 (commit cc62f49,
[record](runs/release-1.2.rst)), 1.1 (commit bf4e2a9, [record](runs/release-1.1.rst)) and 1.0 (commit e9d0e37,
[record](runs/release-1.0.rst)) are rebuilt from clean checkouts of their commits with `make signoff`; their layouts
have 0.997, 0.965 and 0.852 ns of skew, read with sign-off's extractor. The outline has been frozen since RTL freeze
(e6fe3af).

## Targets

Figures from the whole sign-off run of release 1.3 (commit a12cf30) and the project's reports on the same layout,
unless the row says otherwise.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput through CRC and capture | 100% of the offered words | 100% | sign-off bench, workload run, a12cf30 |
| Trigger latency, lane pins to `trig_out` | at most 18 core cycles | 12 | sign-off bench, workload run, a12cf30 |
| Placed cells | about 90,000 | 92,680 after placement (73,916 synthesized, by sign-off's count) | placement report, a12cf30 |
| Sequencer levels | 7 to 18 | 11 (bench also run at 7 and 18 in release 1.0; the placement regions hold up to 12 in the frozen core) | [sizing](runs/levels-sizing.rst), 9327559; floorplan, section Placement regions |
| Die area (goal at RTL freeze) | at most 4,920,000 um2 | 4,912,399 um2 (2,424.2 x 2,026.4 um, frozen) | sign-off goals, a12cf30 |
| Utilization at the floorplan | 55% | 54.9% at release 1.1; 62.1% after routing, spare cells included | floorplan check, bf4e2a9 and a12cf30 |
| Setup slack, both modes, ss | not negative | +0.141 ns (sign-off); +0.142 ns in the flow's route check | [release 1.3](runs/release-1.3.rst), a12cf30 |
| Hold slack, both modes, ss, tt and ff | not negative | +0.129 ns (sign-off, worst of both modes and three corners); +0.130 ns at ff in the route check (mode func) | as above |
| core_clk insertion at ss | 4.0 ns from the pin | 3.840 ns (4.113 ns with the driving cell outside the pin) | clock report, a12cf30 |
| core_clk skew at ss | 0.7 ns | **0.716 ns, missed** (pending) | clock report, a12cf30 |
| core_clk spread with early and late derates, shared path credited | for information, not a target | 1.040 ns (release 1.2: 1.299 ns) | clock report, a12cf30 |
| fclk insertion at ss | 3.5 ns | 2.400 ns from the pin (2.634 ns with the driving cell) | clock report and lane report, a12cf30 |
| Lane capture spread at ss | 0.5 ns within, 0.7 ns across lanes | 0.463 and 0.504 ns (ff 0.159 and 0.161 ns); pin margins at least 0.233 ns setup, 0.791 ns hold | lane report, a12cf30 |
| Slew, capacitance, fanout (sign-off) | the constraints' limits | passed, 0 pins over | as above |
| Clock-pin slew at tt (sign-off) | 150 ps | passed, 137.9 ps at worst | as above |
| Port-register clock spread (sign-off) | 0.5 ns about the mean at ss | passed (sign-off's port_skew_ns figure 0.678 ns) | as above |
| Static IR drop | 2% per rail | 0.56% VPWR, 0.54% VGND (an estimate: SRAM power from the specification's figures) | as above |
| Power at the workload | no limit | 232.5 mW, clock 65.4 mW (an estimate, as above) | as above |
| Equivalence to the RTL | proved | the routed netlist, by sign-off's equiv and rtl; the equivalence tool runs in the landing checks | as above |
| DRC, LVS, antennas | clean | passed | as above |
| Scan shift through every chain | shift cycles equal the flop count | 8 of 8 chains on the routed netlist (the 168 spare flops are outside the chains) | `make scan-sim`, a12cf30 |
| Control outputs known after each reset | no unknown | passed on the routed netlist (1,304 checks) | `make reset-sim`, a12cf30 |
| Core reset release | on the third core_clk edge after `core_rst_n` rises, every unit on the same edge | as the specification's section Resets states; the bench's exact release-edge check passes | sign-off bench, a12cf30 |
| Lane clear after any reset, from any start, with fclk stopped | as the specification's section Resets states | `clear_torn`, `clear_random` and `clear_stopped` pass; each fails on release 1.1's RTL | sign-off bench and CI, a12cf30 |
| RTL coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 | 96.8% and 96.6%; 28 of 30 and 19 of 20 caught | sign-off coverage and mutants, a12cf30 |
| Spare cells for metal-only changes | about 1% of the placed cells, a group within 150 um of every cell | 1,008 cells in 84 groups, 147.3 um at most | `make spare-report`, a12cf30 |
| Decoupling, VPWR to VGND | no limit | 1,432 pF at ss, 1,459 pF at tt (50,314 decap cells) | `make decap-report`, a12cf30 |
| Reset nets that switching neighbours could flip | none left | the ECO stage's closing rounds found 80, 39 and 19 at risk; the first warned of 2 that it left, the later ones of none (release 1.2: 5, none left) | route check, a12cf30 |
| Recovery of the core reset at ss | not negative | +0.882 ns into the local stages; +0.602 ns at worst from a local stage into its unit | route check, a12cf30 |
| Placement regions | the arrangement holds for another netlist and seed | occupancy after placement 84 to 88% for the north band and the pattern units, 66 to 77% for the west interval checkers, on both netlists and two seeds | [placement regions](runs/placement-regions.rst) |
| Global routing | no overflow, no more congested places than release 1.2 (8,899) | no overflow, 8,805; detailed routing 1.3 min (release 1.2: 1.1 min) | routing stage, a12cf30 |
| Layout flow time | about release 1.2's (16 min) | 23.1 min from the floorplan to the closing stage, 3.7 of them in the closing stage with its search for holes | stage logs, a12cf30 |
| Flow timing against sign-off | within about 20 ps | worst setup at ss +0.142 against +0.141 nsBARE ns, worst hold at ff +0.130 against +0.129 nsBARE ns | [release 1.3](runs/release-1.3.rst), a12cf30 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, lane report | written and read back: ports, pins against the GDS, constraints on netlist and parasitics, models within 10 ps of the netlist's timing (worst 6.8 ps) | `make signoff`, a12cf30 |

## Closed and open

Closed: specification (`doc/interface.rst`), plan (`doc/plan.rst`), floorplan (`doc/floorplan.rst`), review table
(`doc/design_review.rst`) and integration notes (`doc/integration.rst`); every RTL unit at full size, with the core
reset released through local reset stages (release 1.3); the self-checking bench; synthesis, floorplan, power grid,
scan swap and stitching, spare cells, placement with its regions, reset trees, the hand-built core_clk tree with clock
gate copies, fclk and apb_clk trees, routing, repair, the routed balance, the ECO and closing stages on the parasitics
of sign-off's extractor, decap fill, the GDS and the hand-off views; the project's own checks (floorplan and scan
targets, routed design with the reset coupling warnings and the recovery of every reset stage, clock report, lane
report, spare and decap reports, scan shift and reset netlist simulations, hand-off read-back), each seen to fail on a
bad input; the lane clear handshake of review row 21 (release 1.2); the placement plan's review (rows 38 to 43); the
skew table (`make skew-table`) and the region picture (`make region-picture`), reports.

Open: the core_clk skew (0.716 ns against 0.7 ns), in the pending list, set by `trig_out`'s output budget, which
holds the port registers' leaf 0.72 ns before the latest sinks at the far northwest and southwest ends of the trunk;
the ECO stage's first closing round finds 80 reset nets at risk of coupling (release 1.2 at most 48) and leaves two,
which the next round mends, and the route check now fails only on a warning that no later analysis follows; the
reset coupling check rests on the router's own analysis, and no other noise analysis was run; the placement regions'
occupancy has no limit, and the second placement pass moves a third of the west interval checkers out of their box;
the interval checkers' buses run along the north band (379 nets against 563 tracks at the ring's west edge; review
row 38); the trunk's layer range, which held when set in every stage but cost 0.4 ns of insertion, so the trunk keeps
the router's layers; two surviving mutants that no test within the specification reaches and one control mutant;
whether the specification's skew includes OCV (review table, rows 14 and 20); `clear_torn` reaches inside the design
and so runs on the RTL in CI only. The [release record](runs/release-1.3.rst) lists the others.

## Building and checking

```
make            # synthesis to the GDS and the hand-off views, with the floorplan, clock and lane reports
make ci         # the landing checks (the test command that CI runs)
make signoff    # the whole sign-off on a rebuilt design (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
make handoff    # the hand-off views and the lane report, read back
make skew-table # the early and late core_clk leaves and what holds each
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
