# ACL lookup engine

A dual-pipe algorithmic ACL lookup engine for one pipe pair of a switch ASIC, in ASAP7 at 1.125 GHz (888.8 ps). Each pipe sends a 112-bit key in alternate cycles, and the engine returns the 32-bit action of the highest-priority matching rule 14 cycles later, one result a cycle. Rules live in SEC-DED protected SRAM buckets chosen by two CRC hashes of the masked key, through indirection tables that let software rewrite a bucket in a shadow row and switch it in with one pointer write over AHB-Lite. The block has two levels: the bank partition `acl_bank` (ten 256x128 SRAMs, row buffer, ECC correction, ternary compare, priority select), hardened once and placed four times, and the top `acl_engine` (front end, indirection tables, merge, four action SRAMs, update engine). ENTRIES_PER_ROW is 5, so the engine holds 5,120 rule slots, 2,560 of them live, in 46 SRAMs.

![Top after detailed route (run 17, `ba2a9db`): partitions and SRAMs in grey, fillers in light grey, the top's cells in shades of red along the spine](runs/acl_engine_final.png)

![Partition after detailed route (run 15; run 16 differs only in 18 cells' threshold voltage), one colour a unit](runs/acl_bank_final.png)

**Status: the partition is signed off, the top is not.** The partition (`acl_bank`) was built from an empty `build/` at `18df9b6` with its ECO stage (run 16), and its whole sign-off ends `SIGNOFF PASS acl_bank: 28 passed` (+5.9 ps setup at SS, +10.3 ps hold at FF, die 35,220 um2 against the frozen 35,221). Its release run (`signoff run signoff/acl_bank.toml --release` at `29cbfff`, on the same databases with the newer bench) ends `SIGNOFF PASS acl_bank: 29 passed`, its record compare included. The top (`acl_engine`) has been rebuilt on run 16's views with every fix that run 13 justified and a new clock tree of trunks from the port (run 17). At global route it missed setup by 16.4 ps (TNS 81.1 ps) with +6.6 ps of hold and no overflow, against -278.6 ps in run 11, and its clock sinks, the partitions' registers included, spread over 64 ps at SS where run 14 had about 170. Routed in 102 minutes with 0 violations, its final database meets setup at SS by +15.5 ps on the flow's own extraction and misses hold at FF by 10.1 ps (run 14: -433.9 ps and -71.2 ps). A sign-off run without DRC and the function groups (`--only`, 14 groups passed) meets setup at SS, TT and FF and misses hold by 8.6 ps at FF on 21 endpoints, clock slew on 5 pins, slew on 40 pins and the top's share of the drop (3.0% and 2.8% against 1.6%); its whole run, with DRC and `--record`, has not been made. Rows marked run 14 below come from the top's first whole run, which ended SIGNOFF FAIL with 22 groups passed. Every miss stands in `signoff/pending` with its figure, and the RTL is frozen (see "Specification", RTL freeze).

## Targets and results

Top figures come from run 17: `make top-droute top-gds` at the pinned 8 threads with the stages of `ba2a9db` on the partition of run 16, then `signoff run` at `b05f19e` without DRC and the function groups, and `make flat-timing flat-skew` at `8625196`. Rows that name run 14 come from the top's first whole run (stages of `964a451` on the partition of run 09) and have not been measured again. Partition figures come from run 16: `make bank-gds bank-abstract` at the pinned 8 threads with the stages of `18df9b6` from an empty `build/`, and its whole sign-off with `--record` (`runs/signoff.csv`). Bench, coverage and mutant figures come from the RTL, which last changed in `6a4e81a`. `runs/index.rst` has the run table and records.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1 result a cycle | 1.0 | `test=workload`, `FIGURE results_per_cycle`, sign-off bench of run 16 | met on RTL |
| Key-to-action latency | at most 15 cycles | 14 | `test=workload`, `FIGURE latency_cycles`, sign-off bench of run 16 | met on RTL |
| Bank SRAM activity under the virus | every SRAM read or written every cycle | all 40, 4,000-cycle window | `test=workload`, RTL of `6a4e81a` | met on RTL |
| Bench, gate simulation | all runs pass on RTL and both netlists | sign-off's 12 runs pass on RTL and on both netlists of the partition (run 16) and of the top (run 14); `make sim` 27 of 29 with two listed misses | `signoff run` (bench, gatesim), `make sim` | met, two listed misses |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run` (coverage): partition in the release run at `29cbfff`, top in the function subset at `2ced7e5` | met |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 19 of 20 (bench of `2ced7e5`, `--only design,bench,coverage,mutants`); partition 29 of 30 and 19 of 20 (release run at `29cbfff`; run 16's whole sign-off, on the bench before, had 27 of 30) | `signoff run` (mutants) | met, three survivors open |
| Cells at synthesis | partition 48,000, top 24,000 (locked) | partition 13,832; top 17,124 with the partitions as macros | sign-off size, run 01 | met |
| Partition utilization | 52% on the routed database | 53.1% | final stage report, run 16 | met within the floorplan's 3% tolerance |
| Partition outline | die at most 35,221 um2 (frozen) | 35,220 um2 (258.822 x 136.080 um) | sign-off goals, run 16 | met |
| Channels between partitions | at most 10 um | 9.978 um | top floorplan, run 17 | met by construction |
| SLVT share | at most 32% of instances | top 15.3%, partition 15.3%, routed | final stage reports, runs 17 and 16 | met |
| Partition setup, extracted | 0 | +5.9 ps at SS (`wr_load` into `u_entry_gate`), after the ECO's 18 flavour swaps | sign-off, run 16 | met |
| Partition hold, extracted | 0 | +10.3 ps at FF | sign-off, run 16 | met |
| Partition clocks | port skew 5% of the period, slew 60 ps at TT | port skew 22.3 ps (limit 44.4), slew 41.2 ps | sign-off, run 16 | met |
| Partition drop at the virus window | 0.8% | 0.441% VDD, 0.416% VSS at 46.6 mW | sign-off, run 16 | met |
| Partition electrical | Liberty and SDC limits | 0 pins over; worst slew 300.1 ps (limit 320), capacitance 12.3 fF (limit 23.0) | sign-off, run 16 | met |
| Partition DRC, LVS, routing, equivalence | clean | clean; 0 router violations | sign-off, run 16 | met |
| Partition floorplan and scan targets | frozen outline, pins, keep-outs, scan chains, SLVT share, routing layers | all passed on the final database (4 chains of 1,105 and 1,106 registers, 4,421 of 4,421 on a chain) | `scripts/check_floorplan.tcl` (`check-bank-final`), run 16 | met |
| Top setup and hold, extracted | 0 | setup met at SS, TT and FF; hold -0.9 ps at SS, -3.2 ps at TT, -8.6 ps at FF (21 endpoints, the update core's pair 1) | sign-off without DRC and function groups, run 17 (run 14: -433.9 ps setup, -70.1 ps hold) | setup met, hold open |
| Top setup and hold at global route | 0 | -16.4 ps setup at SS (TNS 81.1 ps), +6.6 ps hold at FF, 0 overflow, on the trunk tree | flow's own report, run 17 | open |
| Top setup and hold, final, flow's extraction | 0 | +15.5 ps setup at SS, -10.1 ps hold at FF (update core pair 1), 0 router violations | flow's own report, run 17 | setup met, hold open; sign-off not run |
| Top clocks | port skew 44.4 ps, slew 60 ps at TT | port skew within the limit; clock slew 101.8 ps at TT on 5 of 3,202 pins (pair 1 pending registers) | sign-off, run 17 (run 14: 74.2 ps port skew, 204.9 ps slew) | open |
| Top electrical | Liberty and SDC limits | 40 pins over their slew limit at SS, worst 343.9 ps against 320 ps in the update core; capacitance passes | sign-off, run 17 (run 14: 141 slew and 5 capacitance pins) | open |
| Top drop, its share at the virus window | 1.6% | 2.996% VDD, 2.751% VSS at 218.5 mW, in the spine centre, with the sources at the strap crossings | sign-off, run 17 (run 14: 2.48% and 7.43%) | open |
| Top DRC, LVS, routing, equivalence | clean | clean (DRC on 504 of 2,520 windows); 0 router violations | sign-off, run 14 | met |
| Flat timing, both modes | 0 | func: -27.9 ps setup and -0.9 ps hold at SS, -8.6 ps hold at FF; shift: hold -0.9 ps at SS and -8.6 ps at FF | `make flat-timing`, run 17 (run 14: -433.9 ps setup, -70.1 ps hold) | open |
| Core-clock skew across the hierarchy | 100 ps | 188.6 ps at SS and 128.5 ps at FF over 20,844 pins; group means (top, four partitions, SRAMs) within 29.6 ps at SS and 56.5 ps at FF | `make flat-skew`, run 17 (run 14: 223.9 ps and 169.1 ps, means 116.3 ps apart) | open |
| Scan chains | every chain shifts | 4 partition chains, all 20 top chains through the partitions | `make scan-shift`, run 14 | met |
| Control outputs after reset | never unknown | 8 of 8 known | `make reset-x`, run 14 | met |
| Static IR drop, flat, 1.25x virus | 3% | 4.89% VDD, 5.99% VSS at 1.25 times the 187.3 mW virus, worst in the top's spine centre; inside the partitions up to 2.96% and 4.23% | `make flat-ir`, run 14 | open |

## Open items

Each open item of the sign-off stands in `signoff/pending` with its figure. In order of the work they need:

- Sign the top of run 17 off (`make top-gds` is built; its whole sign-off takes about 1 hour 45 minutes, most of it DRC), with `--record`, and run the project's flat checks and the hand-off check on it. Every top sign-off figure here still comes from run 14.
- Flat timing of run 17's top: -27.9 ps setup at SS across the hierarchy, where sign-off's top, timing the partitions through the flow's views, meets setup; the views' missing derates are the likely difference and were not measured apart. Hold misses by up to 8.6 ps at FF in both modes. The check had stopped on the SPEF reader's warning for the partition port `slot_wrote`, which the top leaves open since `6a4e81a`, and now explains that warning for an output pin of a partition with no net above it, and nothing else.
- Top hold: -10.1 ps at FF on the final database of run 17, from `pending_actions` to `upcoming_word` in the update core's pair 1. Hold buffers on a routed database need an ECO that routes them, which the flavour-swap stage does not do.
- Top setup: the broadcast write registers of the update core into `u_bank3` are the worst class (-16.4 ps at global route, +15.5 ps on the final database of run 17), on a leg of about 500 um through six buffers; sign-off's derates and extraction decide.
- Top clock slew: the trunk tree's worst register clock slew is 110.6 ps at SS after the tree (limit 60 ps at TT once routed).
- Top hold at FF and in shift mode, and the hand-off's result-output hold view, which is 18 to 20 ps optimistic against flat timing (limit 10 ps) on run 14's top; the flow's own partition views carry no timing derates, so the top's flow reads partition ports up to 23 ps kinder than sign-off.
- Top drop: the top's share of the drop was 2.48% on VDD and 7.43% on VSS in run 14 (limit 1.6%), and the flat drop at 1.25 times the virus 4.89% and 5.99% (limit 3%). Run 18 traced the VSS excess to the bump sources, which stood 1.8 um off their net's M8 straps; at the crossings the VSS median on a placed top fell from 7.31% to 1.51%, level with VDD's 1.44%. Both rails still exceed the top's share there, most of it in the partition pins and the spine centre, and sign-off has not yet measured the routed top with the new sources.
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
| `make bank-gds`, `make top-gds` | a level from synthesis through floorplan, grid, placement with scan, repair, clock tree, global and detailed route (and the partition's ECO stage) to its final database, SPEF and GDS |
| `make handoff` | the top's GDS, LEF, Liberty at three corners (one corner a session), netlist, SPEF and SDC, and the partition's netlist and SPEF, in `build/handoff/` |
| `make handoff-check` | the hand-off's top view and integration SDC against flat timing of both netlists at the ports, at SS and FF (`handoff-check-wrong-view` must fail) |
| `make virus-activity`, `virus-power`, `virus-ir` | the power virus's activity on each final netlist, power by unit, and drop maps by rail from sign-off's and `flat-ir`'s analyses (`virus-bad` must fail) |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks: floorplan and scan targets on both routed databases, scan shift and four-state reset simulations (`scan-shift`, `reset-x`), flat timing and skew (`flat-timing`, `flat-skew`) and flat drop (`flat-ir`) |
| `make bank-check`, `make top-check` | the floorplan and scan targets on a placed level |

A flow stage is redone only when the content of its scripts, settings or inputs changes. Its command, thread count included, counts too: the flow is pinned to 8 threads (`NUM_CORES`), at which it repeats exactly, and another count on the command line rebuilds every stage that make reaches. The partition's final database comes from its ECO stage (`make bank-eco`), which swaps threshold voltage flavours on the routed database and fails if any swapped cell's wire changes; the top's still comes from detailed route.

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
