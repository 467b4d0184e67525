# ACL lookup engine

A dual-pipe algorithmic ACL lookup engine for one pipe pair of a switch ASIC, in ASAP7 at 1.125 GHz (888.8 ps). Each pipe sends a 112-bit key in alternate cycles, and the engine returns the 32-bit action of the highest-priority matching rule 14 cycles later, one result a cycle. Rules live in SEC-DED protected SRAM buckets chosen by two CRC hashes of the masked key, through indirection tables that let software rewrite a bucket in a shadow row and switch it in with one pointer write over AHB-Lite. The block has two levels: the bank partition `acl_bank` (ten 256x128 SRAMs, row buffer, ECC correction, ternary compare, priority select), hardened once and placed four times, and the top `acl_engine` (front end, indirection tables, merge, four action SRAMs, update engine). ENTRIES_PER_ROW is 5, so the engine holds 5,120 rule slots, 2,560 of them live, in 46 SRAMs.

![Top after placement and repair: partitions and action SRAMs in grey, one colour a unit](runs/acl_engine_repair.png)

**Status: not signed off.** Both levels are placed and repaired within 5% of the period at SS, the partition has a first clock tree and global route (runs 08 and 08b), and the testbench and mutants pass on the RTL. No detailed routing, GDS or whole `signoff run` exists yet; those, and every target marked open below, are the next work.

## Targets and results

Layout figures of runs 06 and 07 come from commit `5e2b0fb`: a clean clone of it rebuilt both levels through repair and gave the same reports to the tenth of a picosecond. Runs 08 and 08b come from the stages as committed in `3e74cb8` and in the commit that adds the SRAM clock buffers. Bench and mutant figures come from commit `3a1a076`. `runs/index.rst` has the run table and records.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 1 result a cycle | 1.0 | `test=workload`, `FIGURE results_per_cycle` | met on RTL |
| Key-to-action latency | at most 15 cycles | 14 | `test=workload`, `FIGURE latency_cycles` | met on RTL |
| Bank SRAM activity under the virus | every SRAM read or written every cycle | all 40, 4,000-cycle window | `test=workload` | met on RTL |
| Bench on RTL (11 runs) | all pass | 11 of 11, about 27 s | `signoff run --only bench` | met |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 19 of 20; partition 27 of 30 and 20 of 20 | `signoff run --only mutants` | met |
| Setup at SS, placed, ideal clocks | within 5% of 888.8 ps (-44 ps) | partition +88.7 ps, top -14.8 ps | runs 06, 07 | met for the trial; sign-off needs 0 after routing |
| Hold at FF, placed, ideal clocks | at least 0 | partition +10.3 ps, top +10.1 ps | runs 06, 07 | met before the clock tree |
| Partition after clock tree and global route | setup and hold at least 0 | setup -8.8 ps at SS, hold +2.8 ps at FF, 0 overflow | run 08b | open: the wr_load port drives a clock gate's enable |
| Cells at synthesis | partition 48,000, top 24,000 (locked) | partition 13,842; top 17,124 with the partitions as macros | run 01, `build/*/synth_stat.txt` | met |
| Partition utilization | 52% | 54.0% after repair (flow report) | run 06 | open: to be measured on the routed database |
| Channels between partitions | at most 10 um | 9.978 um | top floorplan | met by construction |
| SLVT share | at most 32% of instances | partition 18.9%, top 14.0% | runs 06, 07 | met before the tree |
| Core-clock skew across the hierarchy | 100 ps | partition alone: registers 45.7 ps at SS, SRAMs within 11 ps of the registers' mean | run 08b | open: no top tree, no flat measurement |
| Clock slew at register and SRAM pins | 60 ps at TT | partition at TT, placement parasitics: registers up to 36.5 ps, SRAMs up to 21.6 ps | run 08b | open: not yet on routed parasitics |
| Setup and hold, both modes, SS and FF, extracted | 0 | not run | | open |
| Static IR drop at 1.25x virus power | top 1.6%, partition 0.8% (3% flat) | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |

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
