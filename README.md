# ACL lookup engine

A dual-pipe algorithmic ACL lookup engine for one pipe pair of a switch ASIC, in ASAP7 at 1.125 GHz (888.8 ps). Each pipe sends a 112-bit key in alternate cycles, and the engine returns the 32-bit action of the highest-priority matching rule 14 cycles later, one result a cycle. Rules live in SEC-DED protected SRAM buckets chosen by two CRC hashes of the masked key, through indirection tables that let software rewrite a bucket in a shadow row and switch it in with one pointer write over AHB-Lite. The block has two levels: the bank partition `acl_bank` (ten 256x128 SRAMs, row buffer, ECC correction, ternary compare, priority select), hardened once and placed four times, and the top `acl_engine` (front end, indirection tables, merge, four action SRAMs, update engine). ENTRIES_PER_ROW is 5, so the engine holds 5,120 rule slots, 2,560 of them live, in 46 SRAMs.

![Top's final database (run 36, `make signoff` from an empty `build/` at `0b86ee7`): partitions and SRAMs in grey, fillers in light grey, the top's cells in shades of red along the spine](runs/acl_engine_final.png)

![Partition's final database (runs 24, 30 and 32, byte for byte the same picture), one colour a unit](runs/acl_bank_final.png)

**Status: run 36, one `make signoff NUM_CORES=8` from an empty `build/` at `0b86ee7` without a stop, signs off both levels (`SIGNOFF PASS acl_engine: 30 passed`, `SIGNOFF PASS acl_bank: 29 passed`), every project check passes, and on its databases `make handoff-check` passes at SS and FF. The commits after `0b86ee7` change only documents, run records and the pending list, whose one row left is `make sim`'s listed miss; no flow stage or project check reads them, and sign-off reads the pending list only for a check that fails.** The RTL is that of `260e06e`, which drives `ahb_hreadyout` from the AHB slave's ready register ORed with the inverted `hresetn`, so the port is high from the assertion of `hresetn` on and at power-up, as AHB-Lite requires. `0b86ee7` mends the hand-off views: each setup and hold arc now comes from a path that ends at a register (the worst path from `hresetn` runs through that gate to `ahb_hreadyout`, and taking the arc from it let the derates lower `hresetn`'s setup arc, by 4.8 ps in run 35's SS view), each clock pin gets the edge that the constraints' driver gives it instead of an ideal one (at an ideal edge the view's `hclk` tree was 12 ps faster than the block's), and the check compares a path from port to port without moving it by a reference register's offset. The layout of run 36 is byte for byte that of run 35. The top signs off with +0.4 ps setup at SS and +2.8 ps hold at FF, `clk` port skew 16.0 ps, clock slew 30.8 ps, 1.417% drop and 223.0 mW. The RTL is frozen (see "Specification", RTL freeze), apart from the reset of the merge's entry error flags after `v1.0` and the AHB slave's reset in `5c470af` and `260e06e`, each called for by a failing test.

## Release 1.0

`v1.0` is an annotated tag on `5263b1e`, on the release line that branches from `bd4887c`. Its RTL, tests, constraints and flow are those of `bd4887c`, at which run 24 built both levels from an empty `build/`. The release line's one commit after `bd4887c` changes only the README, run 24's record with its drop maps and power excerpt, the integration notes' figures and the figures in the rows of `signoff/pending`, none of which a flow stage, a sign-off check or a project check reads. A `make signoff` and `make handoff` at the tag were not run again; that they give run 24's figures rests on the stages being redone by content alone.

- Signed off: `acl_bank` and `acl_engine`, each `SIGNOFF PASS` in run 24.
- `signoff run --release`: on `acl_bank`, where nothing is open, at `bd4887c` on run 24's `build/` with its own `--out`, it ended `SIGNOFF PASS acl_bank: 29 passed` with the release bars (report `release: true`). It was not run on `acl_engine`: the top's own checks leave rows open in `signoff/pending` (flat-timing, flat-skew, handoff-check, grid-drop, and the two listed misses of `make sim`), so the top is not released as signed off for chip timing, although its `signoff run` passes.
- Open at the release: flat timing, flat skew, the hand-off check and the listed misses of `make sim`, each with its row in `signoff/pending` of the release line. On the main line flat timing passes since run 30, and flat skew and the hand-off check since run 32.
- Not in the release: the work after it on the main line (views with an 80 ps input edge, cloned clock gates in the top's tree, the reset of the merge's entry error flags that `test_mode_one_edge_reset` asks for, the slew repair on global-route parasitics, and the tests for the mutant survivors). Run 32 built it from empty, with the top's tree estimated and spaced as routed and the view's early derate, and signs off both levels (see the status above).

## Targets and results

Rows that name run 36 come from run 36 (`runs/36-make-signoff.rst`): sign-off's figures from the two `signoff run` calls inside `make signoff` (reports in `build/signoff/LEVEL/report.json`), and the project's checks from the same build, run inside `make signoff` or after it on its databases as the run record says. Rows that name run 32 were not measured again since: they come from run 32 at `d1e14de`, whose figures run 33 repeats exactly at `bfe5ac1` from an empty `build/`. The partition's databases are byte for byte those of runs 24, 30 and 32 to 36. `make sim` at `53066e1`: 34 of 35 runs pass, and `offer_single_bank_held_rows` fails as a listed miss. `runs/index.rst` has the run table and records.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1 result a cycle | 1.0 | `test=workload`, `FIGURE results_per_cycle`, sign-off bench of run 32 | met on RTL |
| Key-to-action latency | at most 15 cycles | 14 | `test=workload`, `FIGURE latency_cycles`, sign-off bench of run 32 | met on RTL |
| Bank SRAM activity under the virus | every SRAM read or written every cycle | all 40, 4,000-cycle window, on the final netlists | `make virus-activity`, run 36 | met |
| Bench, gate simulation | all runs pass on RTL and both netlists | sign-off's runs pass on RTL and on both final netlists of each level in run 36 (24 of 24 at each level); `make sim` 34 of 35 at `53066e1` with one listed miss | `signoff run` (bench, gatesim), `make sim` | met, one listed miss in `make sim` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run` (coverage), run 36 | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 at both levels | `signoff run` (mutants), run 36 | met |
| Cells at synthesis | partition 48,000, top 24,000 (locked) | partition 13,832; top 16,886 with the partitions as macros | sign-off size, run 36 | met |
| Partition utilization | 52% on the routed database | 53.1% | `make check-bank-final`, runs 24, 30 and 32 | met within the floorplan's 3% tolerance |
| Partition outline | die at most 35,221 um2 (frozen) | 35,220 um2 (258.822 x 136.080 um), core 254.502 x 131.760 um as frozen | sign-off goals and `make check-bank-final`, runs 24, 30 and 32 | met |
| Channels between partitions | at most 10 um | 9.978 um (u_bank0 9.986 um) | `make check-top-final`, run 36 | met |
| SLVT share | at most 32% of instances | top 16.5%, partition 15.3%, routed | `make check-*-final`, run 36 | met |
| Partition setup and hold, extracted | 0 | setup +5.9 ps at SS (`wr_load` into `u_entry_gate`), hold +10.3 ps at FF, both modes | sign-off, runs 24, 30 and 32 | met |
| Partition clocks | port skew 5% of the period, slew 60 ps at TT | port skew 22.3 ps (limit 44.4), slew 41.2 ps | sign-off, runs 24, 30 and 32 | met |
| Partition drop at the virus window | 0.8% | 0.441% VDD, 0.416% VSS at 46.6 mW | sign-off, runs 24, 30 and 32 | met |
| Partition electrical | Liberty and SDC limits | 0 pins over | sign-off, runs 24, 30 and 32 | met |
| Partition DRC, LVS, routing, equivalence | clean | clean; 0 router violations | sign-off, runs 24, 30 and 32 | met |
| Partition floorplan and scan targets | frozen outline, pins, keep-outs, scan chains, SLVT share, routing layers | all passed (4 chains of 1,105 and 1,106 registers, 4,421 of 4,421 on a chain) | `make check-bank-final`, runs 24, 30 and 32 | met |
| Top floorplan and scan targets | pins, macros, keep-outs, scan chains, routing layers | all passed (3,205 of 3,205 scan registers on a chain, routing to M7) | `make check-top-final`, run 36 | met |
| Top setup and hold, extracted | 0 | setup +0.4 ps at SS, hold +2.8 ps at FF and +17.1 ps at SS, in both modes; `hresetn` to `ahb_hreadyout` +144.8 ps at SS; the flow's ECO reads +0.4 ps and -0.8 ps | sign-off, run 36 | met |
| Top setup and hold at global route | 0 | -16.9 ps setup at SS (TNS 247.3 ps), +2.3 ps hold at FF, 0 overflow | flow's stage report, run 36 | closed after routing |
| Top clocks | port skew 44.4 ps on `clk` and 100 ps on `hclk`, slew 60 ps at TT | `clk` port skew 16.0 ps and `hclk` 1.6 ps at SS, clock slew 30.8 ps at TT | sign-off, run 36 | met |
| Top electrical | Liberty and SDC limits | 0 pins over their slew or capacitance limits at SS, TT and FF; worst slew 312 ps against 320 ps at SS, worst partition input 51.5 ps at TT against 80 ps | sign-off, run 36 | met |
| Top drop, its share at the virus window | 1.6% | 1.417% VDD at 223.0 mW | sign-off, run 36 | met |
| Top drop, the project's grid check | 1.6% | 1.412% VDD, 1.228% VSS with sign-off's instance power, worst at the clock root | `make grid-drop` on run 36's final top after its sign-off | met |
| Top DRC, LVS, routing, equivalence | clean | clean (the rules that the stock blocks break too aside), 0 router violations, equivalence passes; crossings pass with `hresetn` on the reset scheme | sign-off, run 36 | met |
| Flat timing, both modes | 0 | func setup +0.4 ps at SS (hold +17.1 ps), hold +2.8 ps at FF; shift mode met at SS and FF | `make flat-timing`, run 36 | met |
| Core-clock skew across the hierarchy | 100 ps | 72.1 ps at SS and 66.5 ps at FF over 20,844 pins | `make flat-skew`, run 36 | met |
| Scan chains | every chain shifts | 4 partition chains, all 20 top chains through the partitions | `make scan-shift`, run 36 | met |
| Control outputs after reset | never unknown | 8 of 8 known; `ahb_hreadyout` 1 before the first edge | `make reset-x`, run 36 | met |
| Static IR drop, flat, 1.25x virus | 3% | 1.637% VDD, 1.380% VSS at 1.25 times the virus | `make flat-ir`, run 36 | met |
| Virus power | report | 215.7 mW for the engine (cells 83.7 mW, SRAM estimates 132.0 mW); sign-off reads 223.0 mW over the whole workload run | `make virus-power`, run 36 (`runs/virus-power.txt`) | reported |
| Hand-off views against flat timing | within 10 ps at every port group | SS: within 7.3 ps (5.7 ps on the path from `hresetn` to `ahb_hreadyout`); FF: within 4.3 ps | `make handoff-check`, run 36 | met |

## Open items

Each open item that a check shows stands in `signoff/pending` with its figure.

- The partition's `kit.tcl` names the SRAM Liberty copy by the absolute path of the clone that writes it, and a stage's hash does not cover that path, so a `build/` copied or kept from another clone can point at a folder that is gone (run 35 stopped on it). A build from an empty `build/`, as run 36, is not affected. `signoff run --release` was not run.
- The top's margins in run 36 are thin: +0.4 ps setup at SS (from the core reset synchronizer into a hash mask register) and +2.8 ps hold at FF, where the flow's own ECO reads -0.8 ps on a merge register into `u_act2`'s write data through cells already at the slowest flavour. Both pass sign-off and flat timing.
- The flow's own partition views, on which the top is built, are written at an ideal edge at the partition's clock pin, while the hand-off views take the edge of the constraints' driver. How much a driven edge would move the top's own timing of the partition ports was not measured; flat timing, which reads the netlists, passes.
- The detailed routes of runs 33 to 36 took 101.7, 136.2, 109.1 and 95.4 minutes; why the trunk's spacing rule makes the router's passes slower than run 30's was not read.
- `hreadyout_in_reset` and `hreset_data_phase` are in `make sim` but not in sign-off's bench, which takes twelve runs. The testbench's AHB master now samples HREADY at the rising edge, which moves the cycle at which each transfer ends in the model's checks by about one core cycle.
- Core-clock skew has 28 to 34 ps of margin, and the part that remains is the partition trunk: its stages still extract 4 to 9 ps slower each than the tree stage's estimate, and the partition pins 33 to 44 ps later in all (run 32). The rest of that difference was not traced.
- The review case `offer_single_bank_held_rows` fails and stays in `make sim` as a listed miss. It breaks the software rule on held rows that the Interface states and checks the unqualified bound. `offer_bound_freed_rows` keeps the rule and checks the qualified bound, then breaks it and checks the outcome that the Interface gives, and passes.

Closed since `v1.0`: flat timing passes in both modes at SS and FF in a build from empty (run 30; run 24 missed setup at SS by 31.5 ps on 32 paths into the partitions), with the partition views taken at an 80 ps input edge that the top's repair meets. The ECO's -1.1 ps at FF on `u_ind1/probe[0]` into `u_bank2/key_valid` is the flow's own reading through the partition's view; sign-off reads +2.8 ps and flat timing +5.8 ps on that path, so its pending row is removed. Flat skew (177.8 ps at SS in run 30, 72.0 ps in run 32) and the hand-off check (19.1 ps at SS in run 30, within 8.1 ps in run 32) close in run 32: the top's tree is estimated as a clear routed M6 trunk and its nets keep three times the spacing (`runs/32-make-signoff.rst`, after run 31's trace), and the integration constraints give the top's view an early derate of its own. The hand-off check failed again at SS on run 35's views and passes on run 36's (see the status).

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
