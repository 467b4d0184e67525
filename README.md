# ACL lookup engine

A dual-pipe algorithmic ACL lookup engine for one pipe pair of a switch ASIC, in ASAP7 at 1.125 GHz (888.8 ps). Each pipe sends a 112-bit key in alternate cycles, and the engine returns the 32-bit action of the highest-priority matching rule 14 cycles later, one result a cycle. Rules live in SEC-DED protected SRAM buckets chosen by two CRC hashes of the masked key, through indirection tables that let software rewrite a bucket in a shadow row and switch it in with one pointer write over AHB-Lite. The block has two levels: the bank partition `acl_bank` (ten 256x128 SRAMs, row buffer, ECC correction, ternary compare, priority select), hardened once and placed four times, and the top `acl_engine` (front end, indirection tables, merge, four action SRAMs, update engine). ENTRIES_PER_ROW is 5, so the engine holds 5,120 rule slots, 2,560 of them live, in 46 SRAMs.

![Top's final database (run 19: run 17's route of `ba2a9db` with the ECO stage of `5954163`): partitions and SRAMs in grey, fillers in light grey, the top's cells in shades of red along the spine](runs/acl_engine_final.png)

![Partition after detailed route (run 15; run 16 differs only in 18 cells' threshold voltage), one colour a unit](runs/acl_bank_final.png)

**Run 20 (stages of `fb131c8`):** both levels were rebuilt from an empty `build/` with derated partition views, a denser top grid (M5 every 2.7 um, bump straps in the grid stage), small clock leaves split, a 25% slew margin and a setup pass in the top's ECO (`runs/20-top-rebuild.rst`). The partition again ends `SIGNOFF PASS acl_bank: 28 passed` with run 16's figures. The top's flow reaches +5.7 ps setup at SS, +0.3 ps hold at FF, 40.9 ps register clock slew and 9 slew pins on its own extraction, and its whole sign-off of run 20 (`--record`, DRC on 504 windows passed) ended `SIGNOFF FAIL acl_engine: 26 passed; failed: ir, clocks; open: electrical`. It passes slack (36 of 36), clocks (clock slew and port skew) and the top's drop (1.53% on VDD and 1.37% on VSS against 1.6%), which failed only on their stale pending rows, since removed, and misses slew on 9 pins (326.5 ps at SS against 320); `make flat-timing` still misses setup at SS by 31.3 ps and `make flat-skew` reads 180.8 ps at SS (limit 100). The status paragraph, the table below and the top's layout picture are still run 19's and were not brought up to run 20 in this session.

**Status: the partition is signed off, the top is not.** The partition (`acl_bank`) was built from an empty `build/` at `18df9b6` with its ECO stage (run 16), and its whole sign-off ends `SIGNOFF PASS acl_bank: 28 passed` (+5.9 ps setup at SS, +10.3 ps hold at FF, die 35,220 um2 against the frozen 35,221). Its release run (`signoff run signoff/acl_bank.toml --release` at `29cbfff`, on the same databases with the newer bench) ends `SIGNOFF PASS acl_bank: 29 passed`, its record compare included. The top (`acl_engine`) is run 17's placement, trunk clock tree and route on run 16's views, finished by the top's new ECO stage (run 19), which lays the M8 and M9 bump straps again, 2 um wide and four times as many, and changes the threshold voltage flavour of 263 cells without moving a wire. Its whole sign-off (`signoff run signoff/acl_engine.toml --record` at `8c2ffe6`) ends `SIGNOFF FAIL acl_engine: 25 passed; failed: slack, record; open: ir, clocks, electrical`. Slack and record failed only because their pending rows were still listed with nothing failing under them, and both rows are gone. The top meets setup and hold at SS, TT and FF, and misses clock slew on 5 pins (100.4 ps at TT against 60), slew on 37 pins of one select net (335.5 ps at SS against 320) and the top's share of the drop (1.687% on VDD and 1.620% on VSS against 1.6%). Flat timing of both levels misses setup at SS by 28.8 ps on 33 paths into the partitions, which the top's sign-off, timing the partitions through the flow's views without derates, does not see. Every miss stands in `signoff/pending` with its figure, and the RTL is frozen (see "Specification", RTL freeze).

## Targets and results

Top figures come from run 19: the stages of `ba2a9db` through detailed route on the partition of run 16 (run 17, `make top-droute` at the pinned 8 threads), then the ECO stage of `5954163` and the final stage (`make top-gds`), the top's whole sign-off with `--record` at `8c2ffe6`, and `make flat-timing flat-skew flat-ir scan-shift reset-x supply-probe check-top-final` on the same databases. Rows that name run 14 come from the top's first whole run (stages of `964a451` on the partition of run 09) and have not been measured again. Partition figures come from run 16: `make bank-gds bank-abstract` at the pinned 8 threads with the stages of `18df9b6` from an empty `build/`, and its whole sign-off with `--record` (`runs/signoff.csv`). Bench, coverage and mutant figures come from the RTL, which last changed in `6a4e81a`. `runs/index.rst` has the run table and records.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1 result a cycle | 1.0 | `test=workload`, `FIGURE results_per_cycle`, sign-off bench of run 16 | met on RTL |
| Key-to-action latency | at most 15 cycles | 14 | `test=workload`, `FIGURE latency_cycles`, sign-off bench of run 16 | met on RTL |
| Bank SRAM activity under the virus | every SRAM read or written every cycle | all 40, 4,000-cycle window | `test=workload`, RTL of `6a4e81a` | met on RTL |
| Bench, gate simulation | all runs pass on RTL and both netlists | sign-off's 12 runs pass on RTL and on both netlists of the partition (run 16) and of the top (run 19); `make sim` 27 of 29 with two listed misses | `signoff run` (bench, gatesim), `make sim` | met, two listed misses |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run` (coverage): partition in the release run at `29cbfff`, top in run 19's whole run at `8c2ffe6` | met |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 19 of 20 (run 19's whole run at `8c2ffe6`); partition 29 of 30 and 19 of 20 (release run at `29cbfff`; run 16's whole sign-off, on the bench before, had 27 of 30) | `signoff run` (mutants) | met, three survivors open |
| Cells at synthesis | partition 48,000, top 24,000 (locked) | partition 13,832; top 17,124 with the partitions as macros | sign-off size, run 01 | met |
| Partition utilization | 52% on the routed database | 53.1% | final stage report, run 16 | met within the floorplan's 3% tolerance |
| Partition outline | die at most 35,221 um2 (frozen) | 35,220 um2 (258.822 x 136.080 um) | sign-off goals, run 16 | met |
| Channels between partitions | at most 10 um | 9.978 um | top floorplan, run 17 | met by construction |
| SLVT share | at most 32% of instances | top 15.2%, partition 15.3%, routed | final stage reports, runs 19 and 16 | met |
| Partition setup, extracted | 0 | +5.9 ps at SS (`wr_load` into `u_entry_gate`), after the ECO's 18 flavour swaps | sign-off, run 16 | met |
| Partition hold, extracted | 0 | +10.3 ps at FF | sign-off, run 16 | met |
| Partition clocks | port skew 5% of the period, slew 60 ps at TT | port skew 22.3 ps (limit 44.4), slew 41.2 ps | sign-off, run 16 | met |
| Partition drop at the virus window | 0.8% | 0.441% VDD, 0.416% VSS at 46.6 mW | sign-off, run 16 | met |
| Partition electrical | Liberty and SDC limits | 0 pins over; worst slew 300.1 ps (limit 320), capacitance 12.3 fF (limit 23.0) | sign-off, run 16 | met |
| Partition DRC, LVS, routing, equivalence | clean | clean; 0 router violations | sign-off, run 16 | met |
| Partition floorplan and scan targets | frozen outline, pins, keep-outs, scan chains, SLVT share, routing layers | all passed on the final database (4 chains of 1,105 and 1,106 registers, 4,421 of 4,421 on a chain) | `scripts/check_floorplan.tcl` (`check-bank-final`), run 16 | met |
| Top floorplan and scan targets | pins, macros, keep-outs, scan chains, routing layers | all passed on the final database (3,202 of 3,202 scan registers on a chain, routing to M7) | `make check-top-final`, run 19 | met |
| Top setup and hold, extracted | 0 | setup +15.3 ps at SS, hold +1.1 ps at FF, +12.3 ps at TT and +26.5 ps at SS, in both modes | sign-off, run 19 (run 17: hold -8.6 ps at FF; run 14: -433.9 ps setup) | met |
| Top setup and hold at global route | 0 | -16.4 ps setup at SS (TNS 81.1 ps), +6.6 ps hold at FF, 0 overflow, on the trunk tree | flow's own report, run 17 | closed after routing |
| Top setup and hold, final, flow's extraction | 0 | +15.3 ps setup at SS, -0.3 ps hold at FF, 0 router violations; the ECO moved hold from -10.1 ps by slowing 233 registers to RVT, 26 data cells and one clock leaf a flavour, and speeding up one clock leaf | flow's own report, run 19 | setup met; hold met at sign-off |
| Top clocks | port skew 44.4 ps, slew 60 ps at TT | port skew within the limit; clock slew 100.4 ps at TT on 5 of 3,202 pins (pair 1 pending registers, two leaf buffers over 100 um from them) | sign-off, run 19 (run 14: 74.2 ps port skew, 204.9 ps slew) | open |
| Top electrical | Liberty and SDC limits | 37 pins over their slew limit at SS and TT, 57 at FF, worst 335.5 ps at SS against 320 ps, all on one 104-pin select net of the update core; capacitance passes | sign-off, run 19 (run 17: 40 pins, 343.9 ps) | open |
| Top drop, its share at the virus window | 1.6% | 1.687% VDD, 1.620% VSS, in the spine centre, with the ECO's bump straps | sign-off, run 19 (run 17: 2.996% and 2.751%) | open |
| Top DRC, LVS, routing, equivalence | clean | clean (DRC on 504 of 2,520 windows, the stock blocks' 18 rules aside), LVS traced to the cells' pins, 0 router violations, equivalence passes | sign-off, run 19 | met |
| Flat timing, both modes | 0 | func setup -28.8 ps at SS on 33 paths from the top into partition inputs; hold met in both modes at SS and FF | `make flat-timing`, run 19 (run 17: -27.9 ps setup, -8.6 ps hold) | open |
| Core-clock skew across the hierarchy | 100 ps | 182.9 ps at SS and 124.6 ps at FF over 20,844 pins; group means within 54.9 ps at FF | `make flat-skew`, run 19 (run 17: 188.6 ps and 128.5 ps) | open |
| Scan chains | every chain shifts | 4 partition chains, all 20 top chains through the partitions | `make scan-shift`, run 19 | met |
| Control outputs after reset | never unknown | 8 of 8 known | `make reset-x`, run 19 | met |
| Static IR drop, flat, 1.25x virus | 3% | 5.47% VDD, 4.79% VSS at 1.25 times the 218.5 mW virus, worst in the top's spine centre; inside the partitions up to 1.76% and 1.83%; the check reads the platform's layer resistances, and its top figure is about 2.6 times sign-off's at the same place, unexplained | `make flat-ir`, run 19 (run 14: 4.89% and 5.99%) | open |

## Open items

Each open item of the sign-off stands in `signoff/pending` with its figure. In order of the work they need:

- Rebuild the top from its grid stage with the ECO's bump straps in the grid stage itself (`flow/acl_engine/pdn.tcl`), a denser M5 and M6 grid in the spine centre, where about 1% of the remaining 1.69% of drop lies below M7, and the ECO's clock leaf and slew fixes moved ahead of routing. `make signoff` from a clean checkout has not run end to end; the top's figures come from run 17's route finished by run 19's ECO.
- Flat timing: 33 paths from the top into partition inputs miss setup at SS by up to 28.8 ps (lookup keys into `u_bank0`, the update core's broadcast writes into `u_bank3`). The top's sign-off times the partitions through the flow's own views, whose setup and hold arcs carry no derates, and meets setup. Derated views for the top's flow, as the hand-off writes them, would show these paths to its repair; that reruns the top from synthesis.
- Top clock slew: 100.4 ps at TT on 5 `pending_row` registers of the update core's pair 1, whose two leaf buffers stand over 100 um from them. Splitting those leaves needs a route of the new nets, which the ECO attempt of run 19 could not finish (the router stopped in its third pass on an untouched pin, DRT-1231, after 98 minutes).
- Top slew: 37 pins of one 104-pin select net in the update core (`u_update/u_core/net15308`) at 335.5 ps against 320 ps at SS. It needs buffering and a route, as above.
- Top drop: 1.687% on VDD and 1.620% on VSS against the top's 1.6% (run 19), and 5.47% and 4.79% flat at 1.25 times the virus against 3% (`make flat-ir`). The flat check reads the platform's layer resistances where sign-off reads the kit's, and its figure at the spine centre is about 2.6 times sign-off's; the cause of that difference was not traced, and which figure the flat limit should be judged on is not settled.
- Core-clock skew across the hierarchy: 182.9 ps at SS and 124.6 ps at FF against 100 ps; the means of the top's, the partitions' and the SRAMs' groups lie within 54.9 ps at FF, so most of the spread is within the groups.
- The hand-off views and their check (`make handoff handoff-check`) and the integration notes' figures still come from run 14's top.
- The ECO's stage report prints "ps" after its counts (slew pins, cells); the figures are right.
- Mutant survivors that no test through the engine's ports can reach: the partition's `slot_wrote` stuck at 1 (left open at the top) and a corrected data bit that only a three-bit error shows (`INJECT` plants two); the top's `fill_go` inverted for `bank_fill_last`, which shows only in test mode. A partition-level bench would be needed for the first two.
- `test=test_mode_one_edge_reset` fails and stays in `make sim` as a listed miss. With corrected entry errors in flight and keys stopped at the pulse, a `rst_n` pulse that covers one edge in test mode leaves `ENTRY_CORRECTED` at 2, one for each pair, where the Interface has every counter cleared. The lookups themselves are discarded, and the same case with a pulse of two edges (`test=test_mode`) leaves all seven counters at 0. The merge registers each pair's corrected flag without a reset, so the flag of a lookup discarded at that edge reaches the event register at the next one. The uncorrectable flag takes the same path, and no run checks it. Either the Interface or the merge's event register must change.
- The review case `offer_single_bank_held_rows` fails and stays in `make sim` as a listed miss.

## Building and testing

You need the machine's tools: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenSTA (`sta`), KLayout and its Python module (`$PYTHON_EXE`), and `rumur` for the protocol models. Every build lands under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, beside the partition flow through global placement, the floorplan check and `signoff run --early` on the placed partition and the top's netlist |
| `make sim` | every testbench run in Verilator (`make sim RUN=workload` for one) |
| `make sim-review` | the third review's cases alone |
| `make model` | the Murphi models of the update protocol (about 5 minutes, outside CI) |
| `make bank-gds`, `make top-gds` | a level from synthesis through floorplan, grid, placement with scan, repair, clock tree, global and detailed route and the ECO stage to its final database, SPEF and GDS |
| `make handoff` | the top's GDS, LEF, Liberty at three corners (one corner a session), netlist, SPEF and SDC, and the partition's netlist and SPEF, in `build/handoff/` |
| `make handoff-check` | the hand-off's top view and integration SDC against flat timing of both netlists at the ports, at SS and FF (`handoff-check-wrong-view` must fail) |
| `make virus-activity`, `virus-power`, `virus-ir` | the power virus's activity on each final netlist, power by unit, and drop maps by rail from sign-off's and `flat-ir`'s analyses (`virus-bad` must fail) |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks: floorplan and scan targets on both routed databases, scan shift and four-state reset simulations (`scan-shift`, `reset-x`), flat timing and skew (`flat-timing`, `flat-skew`) and flat drop (`flat-ir`) |
| `make bank-check`, `make top-check` | the floorplan and scan targets on a placed level |

A flow stage is redone only when the content of its scripts, settings or inputs changes. Its command, thread count included, counts too: the flow is pinned to 8 threads (`NUM_CORES`), at which it repeats exactly, and another count on the command line rebuilds every stage that make reaches. Each level's final database comes from its ECO stage on the routed database. The partition's (`make bank-eco`) swaps threshold voltage flavours and fails if any swapped cell's wire changes. The top's (`make top-eco`) lays the M8 and M9 bump straps again, a 2 um VDD and VSS pair every 6.25 um, and then swaps threshold voltage flavours on the extracted parasitics: it slows the cells and clock leaves of hold paths where setup keeps 5 ps, and speeds up the drivers of pins over their slew limit where hold keeps 2 ps. It fails if a swapped cell's wire changes, if setup goes negative or if hold gets worse.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/`, `model/` | self-checking testbench, SRAM models, reference model |
| `formal/` | Murphi models of the update protocol |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/`, `mk/` | synthesis settings, the Tcl stages and their make targets |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the design descriptions |
| `scripts/` | own checks and utilities: floorplan check, SRAM Liberty copies, layout pictures |
| `doc/` | specification, interface, update protocol, floorplan, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
