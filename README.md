# ACL lookup engine

A dual-pipe algorithmic ACL lookup engine for one pipe pair of a switch ASIC, in ASAP7 at 1.125 GHz (888.8 ps). Each pipe sends a 112-bit key in alternate cycles, and the engine returns the 32-bit action of the highest-priority matching rule 14 cycles later, one result a cycle. Rules live in SEC-DED protected SRAM buckets chosen by two CRC hashes of the masked key, through indirection tables that let software rewrite a bucket in a shadow row and switch it in with one pointer write over AHB-Lite. The block has two levels: the bank partition `acl_bank` (ten 256x128 SRAMs, row buffer, ECC correction, ternary compare, priority select), hardened once and placed four times, and the top `acl_engine` (front end, indirection tables, merge, four action SRAMs, update engine). ENTRIES_PER_ROW is 5, so the engine holds 5,120 rule slots, 2,560 of them live, in 46 SRAMs.

![Top's final database (run 24, `make signoff` at `bd4887c`): partitions and SRAMs in grey, fillers in light grey, the top's cells in shades of red along the spine](runs/acl_engine_final.png)

![Partition's final database (run 24), one colour a unit](runs/acl_bank_final.png)

**Status: release 1.0 (`v1.0`) has both levels signed off; the project's flat timing, flat skew and hand-off checks fail and stay open. The main line after it changes the flow and the RTL, and no build of it has reached sign-off yet.** Run 24 (`runs/24-make-signoff.rst`) is one build from an empty `build/` at `bd4887c`, started as `make signoff` at the pinned 8 threads. The working session stopped it in the top's sign-off, and the next went on from the same checkout and `build/` with `make signoff-top` and then the project's checks that `make signoff` runs after it, each as its own target; every flow stage and the supply sources were up to date by content. The partition ends `SIGNOFF PASS acl_bank: 29 passed` (+5.9 ps setup at SS, +10.3 ps hold at FF, die 35,220 um2 against the frozen 35,221). The top ends `SIGNOFF PASS acl_engine: 30 passed` (+5.5 ps setup at SS, +1.1 ps hold at FF, 0 pins over their slew or capacitance limits, 1.535% of its 1.6% drop share). Of the project's own checks, the floorplan and scan targets, scan shift, reset-x and the flat drop pass. Flat timing fails (setup -31.5 ps at SS on 32 paths from the top into partition inputs), and so does flat skew (180.9 ps at SS against 100). The top's sign-off, which times the partitions through their timing views, passes those paths: the views are taken at the partition's own sharp input edge, and the top's wires give those inputs a slower one, so chip timing on these views is not proven for them at SS. The hand-off check fails too, at SS, on the hold of the result outputs (20.0 ps optimistic against a 10 ps tolerance). Every miss stands in `signoff/pending` with its figure and cause, and "Open items" lists them. The RTL is frozen (see "Specification", RTL freeze), apart from a reset of the merge's entry error flags on the main line that a failing test called for. Since `v1.0` the main line carries the partition views with an 80 ps input edge and the ECO's slew guard (run 23), cloned clock gates in the top's tree (run 27), the core reset of the merge's entry error flags that `test_mode_one_edge_reset` called for, the tests for the mutant survivors (run 26) and the review case `offer_bound_freed_rows`, a slew repair on global-route parasitics before the detailed route, and a `make signoff` that runs the partition's sign-off and the checks beside the top. Run 28 builds the top from these on run 24's partition, and "Open items" gives where it stands.

## Release 1.0

`v1.0` is an annotated tag on `5263b1e`, on the release line that branches from `bd4887c`. Its RTL, tests, constraints and flow are those of `bd4887c`, at which run 24 built both levels from an empty `build/`. The release line's one commit after `bd4887c` changes only the README, run 24's record with its drop maps and power excerpt, the integration notes' figures and the figures in the rows of `signoff/pending`, none of which a flow stage, a sign-off check or a project check reads. A `make signoff` and `make handoff` at the tag were not run again; that they give run 24's figures rests on the stages being redone by content alone.

- Signed off: `acl_bank` and `acl_engine`, each `SIGNOFF PASS` in run 24.
- `signoff run --release`: on `acl_bank`, where nothing is open, at `bd4887c` on run 24's `build/` with its own `--out`, it ended `SIGNOFF PASS acl_bank: 29 passed` with the release bars (report `release: true`). It was not run on `acl_engine`: the top's own checks leave rows open in `signoff/pending` (flat-timing, flat-skew, handoff-check, grid-drop, and the two listed misses of `make sim`), so the top is not released as signed off for chip timing, although its `signoff run` passes.
- Open: the items under "Open items", each with its row in `signoff/pending`.
- Not in the release: the work after it on the main line (views with an 80 ps input edge, cloned clock gates in the top's tree, the reset of the merge's entry error flags that `test_mode_one_edge_reset` asks for, and the tests for the mutant survivors). None of it has been built to sign-off.

## Targets and results

Level figures come from run 24 at `bd4887c`: sign-off's from its two `signoff run` calls (reports in `build/signoff/LEVEL/report.json`), and the project's checks from the same `build/`. Virus activity, power and drop maps and the hand-off check were run on the same databases after them (`make virus-activity virus-power virus-ir virus-bad`, `make handoff-check handoff-check-wrong-view`). Run 24's figures equal run 21's within 0.2 ps and 0.1 mW, apart from the top's slew, which the ECO's buffer session mended. `make sim` was last run at `f660f64`, with the merge's entry error flags reset (the one RTL change since `6a4e81a`) and the review case `offer_bound_freed_rows`: 31 of 32 pass, and `offer_single_bank_held_rows` fails as a listed miss. No layout from that RTL has reached sign-off yet, so the layout figures below are of `bd4887c`'s RTL. `runs/index.rst` has the run table and records.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1 result a cycle | 1.0 | `test=workload`, `FIGURE results_per_cycle`, sign-off bench of run 24 | met on RTL |
| Key-to-action latency | at most 15 cycles | 14 | `test=workload`, `FIGURE latency_cycles`, sign-off bench of run 24 | met on RTL |
| Bank SRAM activity under the virus | every SRAM read or written every cycle | all 40, 4,000-cycle window, on the final netlists | `make virus-activity`, run 24 | met |
| Bench, gate simulation | all runs pass on RTL and both netlists | sign-off's runs pass on RTL at `fff79a8`, and passed on both final netlists of each level in run 21, before the tests for the mutant survivors were added; `make sim` 31 of 32 at `f660f64` with one listed miss | `signoff run` (bench, gatesim), `make sim` | met on RTL, netlists not run again, one listed miss |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run` (coverage), run 21 and at `fff79a8` | met |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 20 of 20, partition 30 of 30 and 20 of 20 (30 of 30 and 19 of 20 by the engine bench alone, which binds at a release) | `signoff run --only design,bench,coverage,mutants` at `fff79a8` | met |
| Cells at synthesis | partition 48,000, top 24,000 (locked) | partition 13,832; top 17,014 with the partitions as macros | sign-off size, run 24 | met |
| Partition utilization | 52% on the routed database | 53.1% | `make check-bank-final`, run 24 | met within the floorplan's 3% tolerance |
| Partition outline | die at most 35,221 um2 (frozen) | 35,220 um2 (258.822 x 136.080 um), core 254.502 x 131.760 um as frozen | sign-off goals and `make check-bank-final`, run 24 | met |
| Channels between partitions | at most 10 um | 9.978 um (u_bank0 9.986 um) | `make check-top-final`, run 24 | met |
| SLVT share | at most 32% of instances | top 15.4%, partition 15.3%, routed | `make check-*-final`, run 24 | met |
| Partition setup and hold, extracted | 0 | setup +5.9 ps at SS (`wr_load` into `u_entry_gate`), hold +10.3 ps at FF, both modes | sign-off, run 24 | met |
| Partition clocks | port skew 5% of the period, slew 60 ps at TT | port skew 22.3 ps (limit 44.4), slew 41.2 ps | sign-off, run 24 | met |
| Partition drop at the virus window | 0.8% | 0.441% VDD, 0.416% VSS at 46.6 mW | sign-off, run 24 | met |
| Partition electrical | Liberty and SDC limits | 0 pins over | sign-off, run 24 | met |
| Partition DRC, LVS, routing, equivalence | clean | clean; 0 router violations | sign-off, run 24 | met |
| Partition floorplan and scan targets | frozen outline, pins, keep-outs, scan chains, SLVT share, routing layers | all passed (4 chains of 1,105 and 1,106 registers, 4,421 of 4,421 on a chain) | `make check-bank-final`, run 24 | met |
| Top floorplan and scan targets | pins, macros, keep-outs, scan chains, routing layers | all passed (3,202 of 3,202 scan registers on a chain, routing to M7) | `make check-top-final`, run 24 | met |
| Top setup and hold, extracted | 0 | setup +5.5 ps at SS (`bank_entry[221]` into `u_bank3`), hold +1.1 ps at FF, +10.9 ps at TT and +25.9 ps at SS, in both modes | sign-off, run 24 | met |
| Top setup and hold at global route | 0 | -22.1 ps setup at SS (TNS 369.4 ps), +2.6 ps hold at FF, 0 overflow | flow's stage report, run 24 | closed after routing |
| Top clocks | port skew 44.4 ps, slew 60 ps at TT | port skew 34.1 ps at SS, clock slew 31.8 ps at TT | sign-off, run 24 | met |
| Top electrical | Liberty and SDC limits | 0 pins over their slew or capacitance limits at SS, TT and FF; worst slew 290.2 ps at SS against 320 ps | sign-off, run 24 | met |
| Top drop, its share at the virus window | 1.6% | 1.535% VDD, 1.366% VSS at 219.0 mW, in the spine centre | sign-off, run 24 | met |
| Top drop, the project's grid check | 1.6% | 1.535% VDD, 1.363% VSS with sign-off's instance power, worst at the clock root; 2.268% and 1.838% before, with the vectorless spread | `scripts/grid_drop.tcl` on run 24's final top, run 29 | met |
| Top DRC, LVS, routing, equivalence | clean | clean (DRC on 504 of 2,520 windows, the 17 rules that the stock blocks break too aside), 0 router violations, equivalence passes | sign-off, run 24 | met |
| Flat timing, both modes | 0 | func setup -31.5 ps at SS on 32 paths from the top into partition inputs (TNS 231.0 ps); met at FF and in shift mode; hold met everywhere | `make flat-timing`, run 24 | open |
| Core-clock skew across the hierarchy | 100 ps | 180.9 ps at SS and 108.2 ps at FF over 20,844 pins; group means within 22.1 ps at SS and 48.4 ps at FF | `make flat-skew`, run 24 | open |
| Scan chains | every chain shifts | 4 partition chains, all 20 top chains through the partitions | `make scan-shift`, run 24 | met |
| Control outputs after reset | never unknown | 8 of 8 known | `make reset-x`, run 24 | met |
| Static IR drop, flat, 1.25x virus | 3% | 1.784% VDD, 1.540% VSS at 1.25 times the 219.0 mW virus, worst at the top's clock root in the spine centre; inside the partitions up to 1.12% and 1.14% | `make flat-ir`, run 24 | met |
| Virus power | report | 215.5 mW for the engine (cells 83.5 mW, SRAM estimates 132.0 mW) | `make virus-power`, run 24 | reported |
| Hand-off views against flat timing | within 10 ps at every port group | within 10 ps at FF; at SS the result outputs' hold is 20.0 ps optimistic in the view | `make handoff-check`, run 24 | open |

## Open items

Each open item stands in `signoff/pending` with its figure. In order of the work they need:

- Flat timing: 32 paths from the top into partition inputs miss setup at SS by up to 31.5 ps (run 24; 31.3 ps in run 21). The worst crosses a 56.3 fF top wire into `u_bank0`'s `key[76]`, whose slow edge makes the partition's first hold cell (`HB4xp67`) take 368.4 ps with the wire where the partition alone times it at 108.0 ps (run 21's path report). The views' setup arcs are scalars taken at the partition's own sharp input edge, so the top's sign-off on the views does not see the difference. The partition keeps 56.2 ps of hold slack at FF on that path after its two hold cells, which its repair before the clock tree added. The fix needs a maximum transition at the partitions' input pins that the top's repair meets, views taken at that edge, and hold repair at partition inputs only after the tree, which rebuilds both levels. Three attempts have been made: the trunk tree with fixed buffers along the spine (run 17, -27.9 ps), and views whose setup and hold arcs carry the derates (runs 19 to 21, -28.8 and -31.3 ps), which made the top's own timing agree with flat timing on the derates but not on the edge. A fourth, views with an 80 ps input edge that the top's repair meets, passed flat timing in a trial top (run 23, +9.7 ps at SS), but its ECO left 5 slew pins on a register that its hold pass had slowed. It is in the main line's flow since `v1.0`, with a guard in the ECO that undoes such a swap. Run 28 (`runs/28-top-merged-trials.rst`), the main line's first build with it, on run 24's partition rather than from empty, passes flat timing in the functional mode at SS (+7.3 ps setup) and FF (+5.3 ps hold) and in shift mode at SS, with 0 slew pins. Its ECO leaves hold at FF at -1.1 ps on the flow's own timing, from `u_ind1/probe[0]` into `u_bank2` through the partition's view, which flavour swaps cannot mend, and it has not been signed off.
- Core-clock skew across the hierarchy: 180.9 ps at SS and 108.2 ps at FF against 100 ps (run 24). The means of the top's, the partitions' and the SRAMs' groups lie within 22.1 ps at SS, so the spread is within the groups, mostly the top's own tree (insertion 450.8 to 622.3 ps at SS in run 21). Three trees have been tried: the tree builder's own (run 14, 223.9 ps at SS and 169.1 ps at FF), the trunk along the spine with matched taps and balancing pads (run 17, 188.6 and 128.5 ps), and the same with the ECO's clock leaf swaps and a second balancing round (run 21, 180.8 and 108.2 ps). At run 24's tree stage two gated groups set the top's 112.2 ps register spread at SS (`runs/24-make-signoff.rst`). Cloning a clock gate whose registers leave a gap of over 60 um, and legalising the balancing pads before each round times them, took that spread to 37.3 ps at SS in a trial (run 27), and is in the main line's flow since `v1.0`. In run 28 the tree stage's spread was 30.1 ps at SS, but flat skew on the final databases is still 177.8 ps at SS and 119.3 ps at FF: the top's registers arrive from 457.1 to 570.4 ps once extracted, and its action SRAMs' clock pins from 425.3 ps, which has not been traced.
- Hand-off views: the top's SS view is 20.0 ps optimistic on the hold of the result outputs against flat timing; the flat hold there is still +80.5 ps.
- The review case `offer_single_bank_held_rows` fails and stays in `make sim` as a listed miss. It breaks the software rule on held rows that the Interface states and checks the unqualified bound. `offer_bound_freed_rows` keeps the rule and checks the qualified bound, then breaks it and checks the outcome that the Interface gives, and passes.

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
