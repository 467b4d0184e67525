29: the grid-drop check traced to sign-off's drop analysis
==========================================================

On run 24's final top, ``make grid-drop`` read 2.268% of 0.7 V on VDD and 1.838% on VSS at the virus power, worst in ``u_frontend`` at the spine centre's south edge. Sign-off's ``ir`` check of the same database reads 1.535% and 1.366%, worst at ``clk_root`` and ``clk_hang40_1``. Both analyses run ``analyze_power_grid`` on the same grid and draw nearly the same total (219.8 mW against 219.0 mW), so the inputs were compared side by side and each difference was tried alone.

Every trial ran ``scripts/grid_drop.tcl`` by hand with the recipe's settings at 2 threads, on copies of run 24's final database, its timer power table and sign-off's instance power table. No flow stage and no ``make`` target was run. A trial changed one input of the check on ``main`` and kept the rest.

Cause
-----

The cell power makes most of the difference. The vectorless table (activity 0.5 on every input), scaled by 0.337 to 22.6 mW, puts 1.24 mW into the 20 x 12 um around the check's worst cell, where sign-off's table of the workload activity has 0.61 mW. Over the 100 um of the spine centre it has 11.2 mW against 7.8 mW. Away from the spine centre the two voltage maps agreed within 0.1 mV on average before any change. With sign-off's instance power alone the worst cells become sign-off's own.

Two smaller differences account for the rest. Sign-off feeds each bump over a 2 um square on M9, as wide as the strap, where the check used a 0.1 um square. Sign-off also gives M8 and M9 the sheet resistance of M7 (0.401 ohm a square), because the database holds none for them, where the check took 0.336 and 0.356 from the extraction rules. Setting 0.401 on the technology layers changed nothing (trial 3), because ``analyze_power_grid`` takes the resistance of ``set_layer_rc`` where one is set. Through ``set_layer_rc`` it did (trial 3b).

.. list-table::
   :header-rows: 1

   * - Trial, change against ``main``
     - VDD %
     - VSS %
     - Worst VDD, worst VSS (um)
   * - 0, none
     - 2.268
     - 1.838
     - ``u_frontend/_4078_`` (589.1, 6.2), ``u_frontend/_3085_`` (590.1, 5.9)
   * - 1, sources as 2 um squares
     - 2.219
     - 1.785
     - the same cells
   * - 2, sign-off's instance power, partitions at 46.61 mW
     - 1.495
     - 1.332
     - ``clk_root`` (595.8, 2.4), ``clk_hang39_1`` (603.5, 49.7)
   * - 3, M8 and M9 at 0.401 on the technology layers
     - 2.268
     - 1.838
     - the same cells as trial 0
   * - 1 and 2 together, partitions at 46.3 mW
     - 1.451
     - 1.280
     - ``clk_root``, ``clk_hang39_1``
   * - 3b, 1 and 2 with M8 and M9 at 0.401 through ``set_layer_rc``
     - 1.535
     - 1.363
     - ``clk_root``, ``clk_hang39_1``
   * - sign-off ``ir``, run 24
     - 1.535
     - 1.366
     - ``clk_root`` (595.8, 2.4), ``clk_hang40_1`` (603.5, 49.7)

``clk_hang39_1`` and ``clk_hang40_1`` share one supply node and read the same voltage in both analyses. The last 0.02 mV on VSS is thought to come from the partitions, which the check sets at 46.3 mW each and sign-off at 46.61 mW. That was not tried alone.

Fix
---

``scripts/grid_drop.tcl`` now reads sign-off's instance power (``build/signoff/acl_engine/power/instances.tsv``) unscaled where a sign-off run has written it, as ``flat-ir`` does, and falls back to the timer table scaled by ``GRID_CELL_MW``. Names are matched without their escapes. Each source is a square of the M9 strap width from the top's settings, and M8 and M9 take the sheet resistance of M7. With the committed script the check reads:

.. code-block:: text

   grid_drop: cell power build/signoff/acl_engine/power/instances.tsv
   grid_drop: power 217.8 mW, cells 20.6, partitions and SRAM estimates 197.2, so 311.1 mA a rail
   grid_drop: VDD worst 10.74 mV, 1.535% (limit 1.6%) at (595.8, 2.4) clk_root
   grid_drop: VDD median 0.261% over 300692 instances
   grid_drop: VSS worst 9.54 mV, 1.363% (limit 1.6%) at (603.5, 49.7) clk_hang39_1
   grid_drop: VSS median 0.256% over 300692 instances

A sources file without VSS still stops the analysis, with sign-off's table in place and without it:

.. code-block:: text

   grid_drop: [10 s] VDD: 48 sources, each a 2.0 um square
   Error: grid_drop.tcl, 158 grid_drop: no sources.VSS in build/checks_grid_drop/bad/no_vss.toml
   grid-drop-bad: PASS, the analysis stopped without VSS sources

Not done
--------

``make grid-drop`` and ``make grid-drop-bad`` were not run, because their ``top-final`` prerequisite would rebuild the top from the present flow scripts. The bad-input recipe was run by hand on the copies. The timer power step was not run again, and run 24's table was used. Without sign-off's table the check still reads the vectorless spread and will read high in the spine centre. ``flat-ir`` keeps the extraction rules' M8 and M9 resistance and was not run.

Verdict
-------

The check printed its figure against the limit but exited 0 when over it. It now ends with
``PASS grid_drop`` or ``FAIL grid_drop`` and exits 1 over the limit. Run by hand on the copies of run
24's top, with sign-off's table it ends ``PASS grid_drop: both rails within the 1.6% limit`` (exit 0),
and with the table left out, on the vectorless fallback, ``FAIL grid_drop: VDD and VSS over the 1.6%
limit`` at 2.326% and 1.861% (exit 1).
