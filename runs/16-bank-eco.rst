16: partition closed by a flavour-swap ECO
==========================================

``make bank-gds bank-abstract`` at the pinned 8 threads with the stages of ``18df9b6``, on a new machine with an empty ``build/``, then ``signoff run signoff/acl_bank.toml -j 4 --record``. Every stage through detailed route gave the figures of run 15 (-7.1 ps setup at SS and +7.7 ps hold at FF on the router's own extraction, 4,336 violations after the router's first pass and 0 after its seventh), so the flow repeats at a fixed thread count on another machine too. Detailed route took 40 minutes. The one change is the ECO stage between detailed route and the final database.

Cause
-----

Run 15 missed setup at SS by 7.1 ps on the ``wr_row`` port paths into ``fill_first_q`` behind ``u_fill_gate``. Each carries two ``HB4xp67`` delay cells from the hold repairs on placement parasitics, one of them before the tree with ideal clocks, where the input's minimum delay of 0 counts from a clock that the tree later moves. Extracted, the path holds 60 to 79 ps of hold slack at FF, so the delay cells are longer than hold needs:

.. code-block:: text

   wr_row[7] (in)                 835.5
   hold9929/Y (HB4xp67_R)  110.1  945.7
   hold5489/Y (HB4xp67_R)  115.1 1060.8
   input3332/Y (BUFx2_L)    35.0 1095.7
   fill_first_q[7]/D              1096.3   required 1089.2   slack -7.1 (SS)
   hold at FF through hold9929: +59.9 ps (wr_row_q[7]), +78.7 ps (fill_first_q[7])

Fix
---

The ECO stage (``flow/eco.tcl``) swaps threshold voltage flavours only. The flavours of an ASAP7 cell have the same outline and the same pin shapes, so the router's wires stay valid and no detailed route is needed. It speeds up the cells of every path under 5 ps by one flavour a pass, and gives a swap back where hold through the cell falls under the 10 ps hold margin at FF. The resizer's own flavour swap was tried first and replaced ``HB4xp67`` by ``BUFx4``, whose input pin has another shape, so the swaps are made by the script. The earlier ECO design, which inserts buffers and routes the changed nets again, stopped in detailed route (DRT-1231) and is no longer used.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Hold WNS FF
     - Cells swapped
   * - detailed route, extracted
     - -7.1 ps
     - +7.7 ps
     -
   * - ECO, extracted
     - +5.7 ps
     - +7.7 ps
     - 18 on six ``wr_row`` paths (12 ``HB4xp67`` R to L, 6 ``BUFx2`` L to SL), one pass

With the passes set to zero the stage fails on the negative slack (-7.1 ps), as it must.

The first version of the stage (``3267404``) ended the global router's incremental mode after the swaps. That routed the swapped cells' 24 nets again, globally, and took their detailed wires off. Its sign-off ended ``SIGNOFF FAIL`` on routing, LVS and parasitics, with those 24 nets open (``wr_row[*]``, ``net3326`` and the rest), and the stage's own +5.7 ps had been timed on nets without wires. The mode now stays open until the database is written, and the stage records each swapped cell's nets' wires (id, entries and shapes) before the swap and fails if any differs afterwards. With the mode ended again, the stage failed as it must:

.. code-block:: text

   Error: eco.tcl, 106 eco: 24 wires of swapped cells changed: {wr_row[7] (16666 63 27 to none)}
     {net9925 (23594 35 15 to none)} {net5485 (18823 35 15 to none)} {net3332 (5497 135 65 to none)} ...

As committed it keeps them all:

.. code-block:: text

   eco: pass 1, 6 paths under 5 ps, 18 cells swapped, 0 given back for hold, setup WNS slow 5.7 ps
   eco: the wires of 24 nets of swapped cells are as routed
   eco: after, setup WNS slow 5.7 ps, hold WNS fast 7.7 ps

Sign-off
--------

The whole run took 38 minutes on 4 threads, most of it in mutants, DRC (73 of 364 windows) and gate simulation. It ended ``SIGNOFF PASS acl_bank: 28 passed`` and wrote its 17 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
     setup/func/SS   0.005922 ns (at least 0), wr_load to u_entry_gate/u_icg/ENA
     hold/func/FF    0.010291 ns
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  ir           drop/VDD 0.44143 % (at most 0.8), drop/VSS 0.41629 %, at the virus window
   PASS  mutants      27 of 30 caught, 19 of 20 in control
   PASS  goals        die_area_um2 35220 (at most 35221)
   SIGNOFF PASS acl_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - Setup at SS
     - -6.9 ps
     - +5.9 ps
   * - Hold at FF
     - +10.3 ps
     - +10.3 ps
   * - Power (sign-off, the virus window from run 16 on)
     - 40.5 mW
     - 46.6 mW
   * - Drop VDD, VSS
     - 0.342%, 0.293%
     - 0.441%, 0.416%

The floorplan check on the final database (``scripts/check_floorplan.tcl``) passed every target: the frozen die and core, utilization 53.1%, SLVT 15.3%, pins, keep-outs, four scan chains holding all 4,421 scan registers, and no route above M6.

A release run on the same databases (``signoff run signoff/acl_bank.toml --release -j 4`` at ``29cbfff``, whose bench had gained the cases for survivors 2 and 7 and the top's new cases) ended ``SIGNOFF PASS acl_bank: 29 passed``, with mutants at 29 of 30 and 19 of 20 and every recorded figure within its tolerance.

The power and drop figures differ because sign-off's power is now taken over the virus window of the bench, not the whole run. The mutant run left four survivors, each of which needs a better partition test: the scan enable of ``u_entry_gate`` stuck at 0, the reset value of ``u_select.res_valid`` stuck at 1, the corrected data bit of entry 3 stuck at 1, and ``slot_wrote`` stuck at 1 (in control).

Not checked
-----------

The ECO chose its swaps on the flow's own extraction at one corner each (SS for setup, FF for hold); sign-off's extraction at three corners then passed them. The hold repairs on placement parasitics, which left the surplus delay, were not changed, so a later partition build will need the ECO again.
