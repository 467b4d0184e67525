# ACL lookup engine

A dual-pipe algorithmic ACL lookup engine for one pipe pair of a switch ASIC, in ASAP7 at 1.125 GHz (888.8 ps). Each pipe sends a 112-bit key in alternate cycles, and the engine returns the 32-bit action of the highest-priority matching rule 14 cycles later, one result a cycle. Rules live in SEC-DED protected SRAM buckets chosen by two CRC hashes of the masked key, through indirection tables that let software rewrite a bucket in a shadow row and switch it in with one pointer write over AHB-Lite. The block has two levels: the bank partition `acl_bank` (ten 256x128 SRAMs, row buffer, ECC correction, ternary compare, priority select), hardened once and placed four times, and the top `acl_engine` (front end, indirection tables, merge, four action SRAMs, update engine). ENTRIES_PER_ROW is 5, so the engine holds 5,120 rule slots, 2,560 of them live, in 46 SRAMs.

![Partition after detailed route (run 09): SRAMs in grey, fillers in light grey, one colour a unit](runs/acl_bank_final.png)

**Status: not signed off.** This is the first pass of both levels to GDS. The partition (`acl_bank`) is routed with no router violations, passes DRC, LVS, equivalence, gate simulation and 20 more sign-off groups, and misses timing by a few picoseconds, its clock port skew and slew on one gated branch, and its drop limit. The top (`acl_engine`) has a balanced clock tree and is routed globally with no overflow, but misses setup by about 280 ps on global-route parasitics through long legs to the action SRAMs; its detailed route, GDS and whole sign-off are the next run. Every miss stands in `signoff/pending` with its figure, and the RTL is frozen (see "Specification", RTL freeze).

## Targets and results

Partition figures come from run 09 (the partition's stages as committed in `3e80f31` to `a5e85de`; global route has changed since, in `adc2945` and `b79bc91`, and the partition was not rebuilt with it; the final stage, as refactored in `9bb849b`, gave the same report, SPEF and netlist on the partition's routed database). Top figures come from run 10 and the global route of `b79bc91`. Bench, coverage and mutant figures come from the RTL, which last changed in `daa6b49`. `runs/index.rst` has the run table and records.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1 result a cycle | 1.0 | `test=workload`, `FIGURE results_per_cycle` | met on RTL |
| Key-to-action latency | at most 15 cycles | 14 | `test=workload`, `FIGURE latency_cycles` | met on RTL |
| Bank SRAM activity under the virus | every SRAM read or written every cycle | all 40, 4,000-cycle window | `test=workload` | met on RTL |
| Bench, gate simulation | all runs pass on RTL and both netlists | 11 of 11 on RTL; partition: every run on both netlists | `signoff run` (bench, gatesim) | met at the partition |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 19 of 20; partition 27 of 30 and 20 of 20 | `signoff run --only mutants` | met |
| Cells at synthesis | partition 48,000, top 24,000 (locked) | partition 13,832; top 17,124 with the partitions as macros | sign-off size, run 01 | met |
| Partition utilization | 52% on the routed database | 52.3% | `scripts/check_floorplan.tcl` on `final.odb`, run 09 | met |
| Channels between partitions | at most 10 um | 9.978 um | top floorplan | met by construction |
| SLVT share | at most 32% of instances | partition 17.4% routed, top 13.5% after the tree | run 09, run 10 | met |
| Partition setup and hold, extracted | 0 | -4.2 ps setup at SS, -3.7 ps hold at FF (both modes) | sign-off, run 09 | open |
| Partition clocks | port skew 5% of the period, slew 60 ps at TT | port skew 46.4 ps (limit 44.4), slew 65.0 ps on three registers | sign-off, run 09 | open |
| Partition drop at the workload | 0.8% | 0.893% VDD, 1.199% VSS at 40.7 mW | sign-off, run 09 | open |
| Partition DRC, LVS, routing, equivalence | clean | clean; 0 router violations | sign-off, run 09 | met |
| Top clock tree | balanced to the partitions | top registers 871 ps, partition registers 865 ps, SRAMs 869 ps mean at SS | run 10 | met at the tree |
| Top setup and hold | 0 | -278.6 ps setup, -55.0 ps hold on global-route parasitics | run 11 | open |
| Core-clock skew across the hierarchy | 100 ps | 141.2 ps at SS, 107.2 ps at FF; group means within 44.6 ps (top's global-routed netlist, placement estimates) | `scripts/flat_skew.tcl`, run 11 | open |
| Scan chains | every chain shifts | 4 partition chains and all 20 top chains pass (top's global-routed netlist) | `scripts/scan_shift.py`, run 11 | met before the top's final netlist |
| Control outputs after reset | never unknown | 8 of 8 known (top's global-routed netlist) | `scripts/reset_x.py`, run 11 | met before the top's final netlist |
| Static IR drop, flat, 1.25x virus | 3% | 11.5% on placed grids with vectorless activity (script trial) | `make flat-ir` | open |
| Top DRC, LVS, sign-off | clean | not yet run | | open |

## Open items

Each open item stands in `signoff/pending` with its figure. In order of the work they need:

- Top detailed route, GDS and whole sign-off run (the detailed route of run 11 was running at the end of the first pass), then flat timing, flat skew, the top's scan shift and the four-state reset check on the final netlists, and `make handoff`.
- Top timing: repair on global-route parasitics does not finish, and repeaters that land on the action SRAMs leave long detours; the edge 13 decode and the address and write-data legs to the action SRAMs miss by up to 280 ps on global-route parasitics.
- Partition: the gated branches need balancing as the top's are (port skew, clock slew), the grid needs more metal in the logic area for 0.8% drop, and the last few picoseconds of timing need the ECO stage, whose detailed route does not yet finish (DRT-1231 on an untouched pin after two full passes).
- Flat drop: 11.5% in a trial on the placed grids with vectorless activity, against 3% at 1.25 times the virus current.

## Building and testing

You need the machine's tools: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenSTA (`sta`), KLayout and its Python module (`$PYTHON_EXE`), and `rumur` for the protocol models. Every build lands under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, beside the partition flow through global placement, the floorplan check and `signoff run --early` on the placed partition and the top's netlist |
| `make sim` | every testbench run in Verilator (`make sim RUN=workload` for one) |
| `make model` | the Murphi models of the update protocol (about 5 minutes, outside CI) |
| `make bank-gds`, `make top-gds` | a level from synthesis through floorplan, grid, placement with scan, repair, clock tree, global and detailed route to its final database, SPEF and GDS |
| `make handoff` | the top's GDS, LEF, Liberty at three corners (one corner a session), netlist, SPEF and SDC, and the partition's netlist and SPEF, in `build/handoff/` |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks: floorplan and scan targets on both routed databases, scan shift and four-state reset simulations (`scan-shift`, `reset-x`), flat timing and skew (`flat-timing`, `flat-skew`) and flat drop (`flat-ir`) |
| `make bank-check`, `make top-check` | the floorplan and scan targets on a placed level |

A flow stage is redone only when the content of its scripts, settings or inputs changes. The ECO stage (`make bank-eco`, `make top-eco`) exists but is not yet in either level's path to its final database; see "Open items".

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
