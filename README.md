# ACL lookup engine

A dual-pipe algorithmic ACL lookup engine for one pipe pair of a switch ASIC, in ASAP7 at 1.125 GHz (888.8 ps). Each pipe sends a 112-bit key in alternate cycles, and the engine returns the 32-bit action of the highest-priority matching rule 14 cycles later, one result a cycle. Rules live in SEC-DED protected SRAM buckets chosen by two CRC hashes of the masked key, through indirection tables that let software rewrite a bucket in a shadow row and switch it in with one pointer write over AHB-Lite. The block has two levels: the bank partition `acl_bank` (ten 256x128 SRAMs, row buffer, ECC correction, ternary compare, priority select), hardened once and placed four times, and the top `acl_engine` (front end, indirection tables, merge, four action SRAMs, update engine). ENTRIES_PER_ROW is 5, so the engine holds 5,120 rule slots, 2,560 of them live, in 46 SRAMs.

![Top's final database (run 32, `make signoff` of the main line from an empty `build/`): partitions and SRAMs in grey, fillers in light grey, the top's cells in shades of red along the spine](runs/acl_engine_final.png)

![Partition's final database (runs 24, 30 and 32, byte for byte the same picture), one colour a unit](runs/acl_bank_final.png)

**Status: the layout of `5c470af` (run 34) signs off both levels (`SIGNOFF PASS` against the renewed record rows) and passes every project check. Run 33 is `make signoff` from an empty `build/` at `bfe5ac1`, as one command, and signs off both levels.** Run 33 (`runs/33-make-signoff.rst`) ran `make signoff NUM_CORES=8` in a fresh clone of `bfe5ac1` from 17:29 to 21:56 without a stop, ending `signoff: every item passed` with `SIGNOFF PASS acl_bank: 29 passed` and `SIGNOFF PASS acl_engine: 30 passed`, and repeats run 32's figures exactly. `5c470af` changes the AHB slave so that `hresetn` reaches only its synchronizer and the request rises three `hclk` edges after its data is loaded, only if the synchronized reset stayed high; before it, an `hresetn` in a write's first data-phase cycle executed the write with the data the bus carried in reset (`hreset_data_phase`). Run 34 (`runs/34-ahb-reset.rst`) is `make signoff NUM_CORES=8` at `5c470af`, its partition stages kept by content from run 33 (the partition's inputs are the same at both commits), so the top ran from its synthesis. The partition's sign-off failed the record only, on the bench's window and workload power that the slower AHB transfers move (`runs/signoff.csv` renewed with `--record`), and passes in full against the new rows: `SIGNOFF PASS acl_bank: 29 passed`. The top's sign-off passed 29 checks (+5.1 ps setup at SS, +8.1 ps hold at FF, `clk` port skew 11.1 ps, clock slew 32.3 ps, 1.470% drop, 223.0 mW, crossings with `hresetn` on the reset scheme) and failed the record on cell area, 4,061.8 um2 against run 30's 4,161.0 (2.4%); that row is renewed too, and the top's whole sign-off, run again against the renewed rows, gives `SIGNOFF PASS acl_engine: 30 passed`. The project's checks of the same command pass: flat timing +8.5 ps setup at SS and +8.1 ps hold at FF, flat skew 67.9 ps at SS and 67.3 ps at FF, flat drop 1.704%/1.547%, scan shift, reset-x, floorplan and scan targets; the hand-off check passes at SS and FF (largest optimistic difference 6.2 ps). One listed miss stays in `make sim` (see "Open items"). The RTL is frozen (see "Specification", RTL freeze), apart from the reset of the merge's entry error flags after `v1.0` and the AHB slave's reset in `5c470af`, each called for by a failing test.

## Release 1.0

`v1.0` is an annotated tag on `5263b1e`, on the release line that branches from `bd4887c`. Its RTL, tests, constraints and flow are those of `bd4887c`, at which run 24 built both levels from an empty `build/`. The release line's one commit after `bd4887c` changes only the README, run 24's record with its drop maps and power excerpt, the integration notes' figures and the figures in the rows of `signoff/pending`, none of which a flow stage, a sign-off check or a project check reads. A `make signoff` and `make handoff` at the tag were not run again; that they give run 24's figures rests on the stages being redone by content alone.

- Signed off: `acl_bank` and `acl_engine`, each `SIGNOFF PASS` in run 24.
- `signoff run --release`: on `acl_bank`, where nothing is open, at `bd4887c` on run 24's `build/` with its own `--out`, it ended `SIGNOFF PASS acl_bank: 29 passed` with the release bars (report `release: true`). It was not run on `acl_engine`: the top's own checks leave rows open in `signoff/pending` (flat-timing, flat-skew, handoff-check, grid-drop, and the two listed misses of `make sim`), so the top is not released as signed off for chip timing, although its `signoff run` passes.
- Open at the release: flat timing, flat skew, the hand-off check and the listed misses of `make sim`, each with its row in `signoff/pending` of the release line. On the main line flat timing passes since run 30, and flat skew and the hand-off check since run 32.
- Not in the release: the work after it on the main line (views with an 80 ps input edge, cloned clock gates in the top's tree, the reset of the merge's entry error flags that `test_mode_one_edge_reset` asks for, the slew repair on global-route parasitics, and the tests for the mutant survivors). Run 32 built it from empty, with the top's tree estimated and spaced as routed and the view's early derate, and signs off both levels (see the status above).

## Targets and results

Rows that name run 34 come from the layout of `5c470af` (run 34, its partition stages kept by content from run 33): sign-off's figures from its `signoff run` calls (reports in `build/signoff/LEVEL/report.json`; the top's two calls, the first failing the record alone and the second passing against the renewed rows, give the same figures), and the project's checks from the same command. The hand-off check, virus activity and the bad-input runs were run on run 34's databases beside its sign-off. Rows that name run 32 were not measured again on run 34: they come from run 32 at `d1e14de`, whose figures run 33 repeats exactly at `bfe5ac1` from an empty `build/`, and whose layout differs from run 34's only through the AHB slave. The partition's databases are byte for byte those of runs 24, 30, 32, 33 and 34. `make sim` at `99487cc`: 33 of 34 runs pass, and `offer_single_bank_held_rows` fails as a listed miss. `runs/index.rst` has the run table and records.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1 result a cycle | 1.0 | `test=workload`, `FIGURE results_per_cycle`, sign-off bench of run 32 | met on RTL |
| Key-to-action latency | at most 15 cycles | 14 | `test=workload`, `FIGURE latency_cycles`, sign-off bench of run 32 | met on RTL |
| Bank SRAM activity under the virus | every SRAM read or written every cycle | all 40, 4,000-cycle window, on the final netlists | `make virus-activity`, run 34 | met |
| Bench, gate simulation | all runs pass on RTL and both netlists | sign-off's runs pass on RTL and on both final netlists of each level in run 34 (24 of 24 at each level); `make sim` 33 of 34 at `99487cc` with one listed miss | `signoff run` (bench, gatesim), `make sim` | met, one listed miss in `make sim` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run` (coverage), run 32 | met |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 19 of 20 in run 34 at `5c470af`; the survivor (pair B's `commit_start` inverted as `bank_row`'s load condition) is caught by `commit_rows_during_offer`, added in `99487cc` (`signoff run --only mutants` on that commit: caught), whose full sign-off was not run; partition 30 of 30 and 20 of 20 | `signoff run` (mutants), run 34 | met |
| Cells at synthesis | partition 48,000, top 24,000 (locked) | partition 13,832; top 16,885 with the partitions as macros | sign-off size, run 34 | met |
| Partition utilization | 52% on the routed database | 53.1% | `make check-bank-final`, runs 24, 30 and 32 | met within the floorplan's 3% tolerance |
| Partition outline | die at most 35,221 um2 (frozen) | 35,220 um2 (258.822 x 136.080 um), core 254.502 x 131.760 um as frozen | sign-off goals and `make check-bank-final`, runs 24, 30 and 32 | met |
| Channels between partitions | at most 10 um | 9.978 um (u_bank0 9.986 um) | `make check-top-final`, run 34 | met |
| SLVT share | at most 32% of instances | top 17.7%, partition 15.3%, routed | `make check-*-final`, run 34 | met |
| Partition setup and hold, extracted | 0 | setup +5.9 ps at SS (`wr_load` into `u_entry_gate`), hold +10.3 ps at FF, both modes | sign-off, runs 24, 30 and 32 | met |
| Partition clocks | port skew 5% of the period, slew 60 ps at TT | port skew 22.3 ps (limit 44.4), slew 41.2 ps | sign-off, runs 24, 30 and 32 | met |
| Partition drop at the virus window | 0.8% | 0.441% VDD, 0.416% VSS at 46.6 mW | sign-off, runs 24, 30 and 32 | met |
| Partition electrical | Liberty and SDC limits | 0 pins over | sign-off, runs 24, 30 and 32 | met |
| Partition DRC, LVS, routing, equivalence | clean | clean; 0 router violations | sign-off, runs 24, 30 and 32 | met |
| Partition floorplan and scan targets | frozen outline, pins, keep-outs, scan chains, SLVT share, routing layers | all passed (4 chains of 1,105 and 1,106 registers, 4,421 of 4,421 on a chain) | `make check-bank-final`, runs 24, 30 and 32 | met |
| Top floorplan and scan targets | pins, macros, keep-outs, scan chains, routing layers | all passed (3,205 of 3,205 scan registers on a chain, routing to M7) | `make check-top-final`, run 34 | met |
| Top setup and hold, extracted | 0 | setup +5.1 ps at SS, hold +8.1 ps at FF and +19.1 ps at SS, in both modes; the flow's ECO reads +5.1 ps and +4.3 ps | sign-off, run 34 | met |
| Top setup and hold at global route | 0 | -20.1 ps setup at SS (TNS 373.2 ps), +1.1 ps hold at FF, 0 overflow | flow's stage report, run 34 | closed after routing |
| Top clocks | port skew 44.4 ps on `clk` and 100 ps on `hclk`, slew 60 ps at TT | `clk` port skew 11.1 ps and `hclk` 68.2 ps at SS, clock slew 32.3 ps at TT | sign-off, run 34 | met |
| Top electrical | Liberty and SDC limits | 0 pins over their slew or capacitance limits at SS, TT and FF; worst input slew 63.2 ps at SS at `u_bank1/wr_commit` against the partitions' 80 ps | sign-off, run 32 | met |
| Top drop, its share at the virus window | 1.6% | 1.470% VDD at 223.0 mW | sign-off, run 34 | met |
| Top drop, the project's grid check | 1.6% | 1.448% VDD, 1.281% VSS with sign-off's instance power, worst at the clock root | `make grid-drop` on run 32's final top after its sign-off | met |
| Top DRC, LVS, routing, equivalence | clean | clean (the rules that the stock blocks break too aside), 0 router violations, equivalence passes; crossings pass with `hresetn` on the reset scheme | sign-off, run 34 | met |
| Flat timing, both modes | 0 | func setup +8.5 ps at SS (hold +19.1 ps), hold +8.1 ps at FF; shift mode met at SS and FF | `make flat-timing`, run 34 | met |
| Core-clock skew across the hierarchy | 100 ps | 67.9 ps at SS and 67.3 ps at FF over 20,844 pins; group means within 20.5 ps at SS | `make flat-skew`, run 34 | met |
| Scan chains | every chain shifts | 4 partition chains, all 20 top chains through the partitions | `make scan-shift`, run 34 | met |
| Control outputs after reset | never unknown | 8 of 8 known | `make reset-x`, run 34 | met |
| Static IR drop, flat, 1.25x virus | 3% | 1.704% VDD, 1.547% VSS at 1.25 times the virus | `make flat-ir`, run 34 | met |
| Virus power | report | 214.9 mW for the engine (cells 82.9 mW, SRAM estimates 132.0 mW); sign-off reads 218.4 mW over the whole workload run | `make virus-power`, run 32 (`runs/virus-power.txt`) | reported |
| Hand-off views against flat timing | within 10 ps at every port group | view at most 6.2 ps optimistic at SS and 2.8 ps at FF, at most 9.0 ps pessimistic | `make handoff-check`, run 34 | met |

## Open items

Each open item that a check shows stands in `signoff/pending` with its figure.

- The layout of the current RTL (`5c470af`, run 34) has not passed as one uninterrupted `make signoff` from an empty `build/`: its partition stages came from run 33 by content, the partition's and the top's first sign-off calls failed the record alone on figures that the RTL change moves, and the rows were renewed with `--record`. Both sign-offs then passed in full against the renewed rows. `make virus-power`, `virus-ir` and `grid-drop` were not run on run 34, and the integration notes' clock-group, scan-length and drop figures still name run 32. The commits after `5c470af` (`99487cc`, a testbench run, and the records) change no flow input.
- Run 33 and run 34 ran side by side from the top's detailed route, and each detailed route took 101.7 and 136.2 minutes; why the trunk's spacing rule makes the router's passes slower than run 30's was not read.
- Core-clock skew has 28 to 34 ps of margin, and the part that remains is the partition trunk: its stages still extract 4 to 9 ps slower each than the tree stage's estimate, and the partition pins 33 to 44 ps later in all (run 32). The rest of that difference was not traced.
- The review case `offer_single_bank_held_rows` fails and stays in `make sim` as a listed miss. It breaks the software rule on held rows that the Interface states and checks the unqualified bound. `offer_bound_freed_rows` keeps the rule and checks the qualified bound, then breaks it and checks the outcome that the Interface gives, and passes.

Closed since `v1.0`: flat timing passes in both modes at SS and FF in a build from empty (run 30; run 24 missed setup at SS by 31.5 ps on 32 paths into the partitions), with the partition views taken at an 80 ps input edge that the top's repair meets. The ECO's -1.1 ps at FF on `u_ind1/probe[0]` into `u_bank2/key_valid` is the flow's own reading through the partition's view; sign-off reads +2.8 ps and flat timing +5.8 ps on that path, so its pending row is removed. Flat skew (177.8 ps at SS in run 30, 72.0 ps in run 32) and the hand-off check (19.1 ps at SS in run 30, within 8.1 ps in run 32) close in run 32: the top's tree is estimated as a clear routed M6 trunk and its nets keep three times the spacing (`runs/32-make-signoff.rst`, after run 31's trace), and the integration constraints give the top's view an early derate of its own.

## Building and testing

You need the machine's tools: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenSTA (`sta`), KLayout and its Python module (`$PYTHON_EXE`), and `rumur` for the protocol models. Every build lands under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, beside the partition flow through global placement, the floorplan check and `signoff run --early` on the placed partition and the top's netlist |
| `make sim` | every run of the engine's and the partition's testbenches in Verilator (`make sim RUN=workload` for one, `SIM_JOBS` for the build's threads) |
| `make sim-review` | the third review's cases alone |
| `make model` | the Murphi models of the update protocol (about 5 minutes, outside CI) |
| `make bank-gds`, `make top-gds` | a level from synthesis through floorplan, grid, placement with scan, repair, clock tree, global and detailed route and the ECO stage to its final database, SPEF and GDS |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF (each corner in a session of its own), netlist, SPEF at each corner and SDC of each mode, for the top and for the partition, in `build/handoff/` |
| `make handoff-check` | the hand-off's top view and integration SDC against flat timing of both netlists at the ports, at SS and FF (`handoff-check-wrong-view` must fail) |
| `make virus-activity`, `virus-power`, `virus-ir` | the power virus's activity on each final netlist, power by unit, and drop maps by rail from sign-off's and `flat-ir`'s analyses (`virus-bad` must fail) |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks: floorplan and scan targets on both routed databases, scan shift and four-state reset simulations (`scan-shift`, `reset-x`), flat timing and skew (`flat-timing`, `flat-skew`) and flat drop (`flat-ir`). The partition's sign-off runs beside the top's build, and the checks beside the top's sign-off, each with its log in `build/signoff-logs/` |
| `make bank-check`, `make top-check` | the floorplan and scan targets on a placed level |

A flow stage is redone only when the content of its scripts, settings or inputs changes. Its command, thread count included, counts too: the flow is pinned to 8 threads (`NUM_CORES`), at which it repeats exactly, and another count on the command line rebuilds every stage that make reaches. Each level's final database comes from its ECO stage on the routed database. The partition's (`make bank-eco`) swaps threshold voltage flavours and fails if any swapped cell's wire changes. The top's (`make top-eco`) first buffers each net whose loads are over their slew limit on the extracted parasitics, in a session of its own with every other cell locked, and routes the changed nets again in another (the router goes over the whole die, about 40 minutes). It then swaps threshold voltage flavours on the new extraction: it speeds up the cells of paths under 5 ps of setup at SS where hold keeps its margin, slows the cells and clock leaves of hold paths where setup keeps 5 ps, and speeds up the drivers of pins over their slew limit where hold keeps 2 ps. It fails if a swapped cell's wire changes, if setup goes negative or if hold gets worse.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/`, `model/` | self-checking testbenches of the engine and of the partition, SRAM models, reference model |
| `formal/` | Murphi models of the update protocol |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/`, `mk/` | synthesis settings, the Tcl stages and their make targets |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the design descriptions |
| `scripts/` | own checks and utilities: floorplan check, SRAM Liberty copies, layout pictures |
| `doc/` | specification, interface, update protocol, floorplan, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
