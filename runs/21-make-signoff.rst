21: make signoff end to end
===========================

The build cache was gone again, so ``make signoff NUM_CORES=8`` was started from a clean clone of
``260d1b8`` with an empty ``build/``. Both levels were rebuilt at the pinned 8 threads and every
stage gave run 20's figures exactly (partition ECO -7.1 -> +5.7 ps, top global route -22.1 ps with
0 overflow, top detailed route 0 violations, top ECO -19.4 -> +5.7 ps setup and -9.7 -> +0.3 ps
hold), so the flow repeats across machines at that thread count.

.. code-block:: text

   level  stage     minutes  result
   bank   droute       16.5  0 violations
   top    groute       11.5  setup -22.1 ps at SS, hold +2.6 ps at FF, overflow 0
   top    droute       59.9  0 violations
   top    eco           2.7  setup +5.7 ps, hold +0.3 ps, 9 slew pins
   top    abstract      1.5  failed: margins did not reproduce the view's arcs (rst_n, 10.79 ps)

The run stopped at the top's first timing view, two hours in. Its abstract stage, the
first since the derated views came in (run 20), found that the path search gives the reset input
``rst_n`` a setup margin 10.79 ps (SS) and 30.14 ps (FF) away from the arc that
``write_timing_model`` wrote. That input is timed by a max delay into clock gate enables, and the
stage stopped because it could not replace the arc by a derated one. ``8f29099`` keeps such an arc
at its written value raised by what the derates add along the searched paths, lists it, and still
fails the stage when more than 2% of the arcs are not reproduced. The partition's views reproduce
every arc and came out byte for byte as before.

``make signoff`` was then started again on the same ``build/`` at ``0d15c6c`` (that fix and the
``flat-ir`` fix below). Every flow stage of both levels was up to date by content, because no
input of theirs had changed, so only the views, the hand-off, the sign-offs and the checks ran.

Results
-------

``make signoff`` at ``0d15c6c`` ended ``signoff: FAILED: flat-timing flat-skew`` after 111 minutes
(both views, the hand-off, both sign-offs and the checks):

.. code-block:: text

   SIGNOFF PASS acl_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN acl_engine (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults
     OPEN  electrical  9 pins over; worst u_merge/_3290_/A 0.3265 ns (at most 0.32)
     PASS  slack       setup +5.7 ps at SS (u_update/u_core/bank_entry[221] to u_bank3/wr_entry[221]), hold +1.5 ps at FF
     PASS  clocks      port skew 33.8 ps at SS (at most 44.4), clock slew 31.8 ps at TT (at most 60)
     PASS  ir          VDD 1.5349 %, VSS 1.3661 % (at most 1.6)
     PASS  drc         504 of the die's 2,520 windows, 2,416 s
   check: all checks passed                     (check-bank-final, check-top-final)
   PASS scan shift acl_bank: 4 chains, 0 failed
   PASS scan shift acl_engine: 20 chains, 0 failed
   PASS reset four-state: 8 control outputs, 0 failed
   FAIL flat func slow (1 failures: setup slack of clk is -31.3 ps)
   PASS flat func fast, PASS flat shift slow, PASS flat shift fast
   FAIL flat func slow (1 failures: flat skew 180.8 ps is over 100 ps)
   FAIL flat func fast (1 failures: flat skew 108.2 ps is over 100 ps)
   FLAT IR PASS   VDD 1.784 %, VSS 1.540 % at 1.25 times the virus (at most 3 %)

Run afterwards on the same databases:

.. code-block:: text

   make handoff-check             FAIL at SS: hold of p0_res and p1_res 20.0 and 19.6 ps optimistic in the view
                                  (tolerance 10); PASS at FF
   make handoff-check-wrong-view  PASS (the fast view given as the slow one fails in 12 groups)
   make virus-activity            40 bank SRAMs enabled in every cycle of the 4,000-cycle window
   make virus-power               215.5 mW for the engine, 132.0 mW of it the SRAM estimates

The partition's figures equal run 16's. The top's equal run 20's, and its drop and clock figures now
pass without pending rows.

Slew: the one net over its limit
--------------------------------

All 9 slew pins of the top (15 before the ECO) are loads of one net, ``u_merge/net17202``: a
``BUFx5`` at (532.7, 44.6) um driving 64 ``OR2x2`` and ``OA211x2`` loads of the merge's select
spread over 20 by 20 um. On global-route parasitics its driver's slew is 158 ps and its farthest
loads 282 ps at SS, under the 320 ps limit, so the repair before global route, which works on
placement parasitics with a 25% margin, left it alone. Once extracted it reads 326.5 ps.

An ECO round that buffers such a net on the routed database was then written and tried on a copy
of run 21's routed top. Its first version cleared the fillers beside the new buffer one by one with
``odb::dbInst_destroy``, placed the buffer, filled the rows with ``filler_placement`` and routed in
the same session. The detailed router went over the whole die, printing 418, 326, 325, 2, 2 and 0
violations in turn over 72 minutes at 4 threads, and then stopped on writing back with
``[ERROR DRT-0297] inst u_ind0/u_decode/_065_ not found in db``. Probes found that after the fillers
were destroyed and the rows filled, ``findInst`` no longer found that untouched cell although
``getInsts`` listed it, and the written database kept the fault. Taking every filler out with
``remove_fillers`` and putting them back with ``filler_placement`` keeps the database whole. The
stage of ``32a21b3`` does that, and buffers and routes in sessions of their own before the swaps:

.. code-block:: text

   eco buffer: buffered 32 of 64 loads of u_merge/net17202 at (548.2, 28.0) um
   route:      418, 326, 325, 2, 2, 0 violations, 38 min at 8 threads
   after the swaps, flow's extraction:
   setup WNS slow   -19.6 -> 5.5 ps     (run 21's stage: 5.7)
   hold WNS fast    -9.8 -> 0.5 ps      (0.3)
   slew pins at SS  0 -> 0              (15 -> 9; "before" is now after the buffer)
   stage            43 min              (2.7)

It ran on the copy only. Sign-off has not run on its database, so the slew miss stays open in
``signoff/pending`` until the next ``make signoff``.

Flat setup into the partitions
------------------------------

All 32 failing endpoints are partition inputs (keys into ``u_bank0``, the update core's broadcast
writes into ``u_bank3``). The worst path, read from the flat report of ``scripts/flat_timing.tcl``
and from the partition's own final database:

.. code-block:: text

   flat, SS:  wire20183/Y (BUFx16f_ASAP7_75t_SL)     56.3 fF   890.0 ps
              u_bank0/hold9608/Y (HB4xp67_ASAP7_75t_R)  368.4 ps with the top wire
              u_bank0/hold5392/Y (HB4xp67_ASAP7_75t_R)  115.2 ps
              slack -31.3 ps
   partition alone, SS:  key[76] slew 15.9 ps, hold9608 108.0 ps, hold5392 110.5 ps, setup slack +16.8 ps
   partition alone, FF:  hold slack +56.2 ps on the same path, after both hold cells

The views' setup arcs are scalars taken at the partition's own sharp input edge, so the top's
sign-off on the views sees the top wire's delay but not the slow edge it leaves at the hold cell.
The hold cells themselves come from the partition's repair before the clock tree (1,607 cells,
then 1,510 after the tree and more at global route), and this path keeps 56 ps of hold slack at
FF with them. Neither cause was changed in this run; both need a rebuild of both levels.

Flat drop
---------

``scripts/flat_ir.tcl`` read one cell library only to set the units of the platform's layer
resistances. ``analyze_power_grid`` then added its own power estimate, 50 to 140 uW a cell on no
activity, to the power the script set for every cell that has a Liberty view: 174 cells of the
top, 168 of them in the spine centre (164 in the update engine), and 46 of each partition. Every
worst cell of the flat analysis was one of them. The partition's grid model drew 70.38 mA where
the power table gives 66.57 mA, all of the difference on those 46 cells. The check now loads no
library, scales the platform's values to ohm and metre itself and stops if a library is loaded
(``0d15c6c``).

On run 21's final databases with sign-off's instance power, ``make flat-ir`` now reads 1.784% on
VDD and 1.540% on VSS at 1.25 times the 219.0 mW virus (1.427% and 1.232% at the virus current),
worst at the top's clock root in the spine centre, where sign-off's own analysis of the top reads
1.535% at the virus current. Run 19's check read 5.47% and 4.79%.

Grid drop
---------

``scripts/grid_drop.tcl`` had the same fault on every cell. It loaded the typical libraries to
take each instance's power from the timer, scaled the top's cells to 22.6 mW, and analysed in the
same session. In the VDD network that ``write_pg_spice`` writes from that session, the grid drew
409.8 mA where the script set 314.0 mA (219.8 mW at 0.7 V). Each of the 26,507 cells with power
drew its scaled power plus its own unscaled timer power, 67.06 mW in all, while the partitions and
SRAMs drew what was set. ``make grid-drop-power`` now writes the timer's power to a table in a
session of its own, and the analysis reads it with no library loaded (``c173ee1``). The resistance
scaling of ``flat-ir`` moved to ``scripts/grid_resistance.tcl`` for both. The network now draws
314.0 mA, every instance within 0.05% of its set power, and its resistors are the same as before.

The script was run directly with the recipes' settings at 3 threads on run 21's final top, each
partition at 46.3 mW, not through ``make``:

.. code-block:: text

   grid_drop: VDD worst 15.87 mV, 2.268% (limit 1.6%) at (589.1, 6.2) u_frontend/_4078_
   grid_drop: VSS worst 12.87 mV, 1.838% (limit 1.6%) at (590.1, 5.9) u_frontend/_3085_

.. list-table::
   :header-rows: 1

   * - Drop, % of 0.7 V
     - VDD before
     - VSS before
     - VDD after
     - VSS after
   * - worst instance
     - 7.713
     - 6.357
     - 2.268
     - 1.838
   * - median over 300,691 instances
     - 0.384
     - 0.389
     - 0.250
     - 0.253
   * - median in the spine centre
     - 2.641
     - 2.328
     - 0.888
     - 0.792
   * - worst partition pin (``u_bank1``)
     - 1.256
     - 1.295
     - 1.129
     - 1.167

The top is still over its 1.6% share in this check, where sign-off reads 1.535% on VDD. The check
puts each source on a 0.1 um square where ``flat-ir`` uses the width of the M9 strap, and its cell
power is vectorless, but which of these makes the difference was not measured. A sources file
without VSS still stops the analysis with ``grid_drop: no sources.VSS``. ``flat-ir`` was run on
``scripts/grid_resistance.tcl`` only up to its grid check, not through its analysis.

Not done
--------

- ``make sim`` and ``make model`` were not run; the RTL has not changed since ``6a4e81a``.
- ``make supply-probe`` was not run.
- No ``--record`` or ``--release`` run: the top is not signed off, so no release was tagged.
- The slew ECO round landed after run 21 (``32a21b3``) and has not been through ``make signoff``.
