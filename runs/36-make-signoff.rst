36: make signoff from an empty build/, with the hand-off views mended
======================================================================

Run 35's views failed ``make handoff-check`` at SS by up to 25.6 ps (tolerance 10 ps), and its
layout had not been built by one ``make signoff`` from an empty ``build/``. The trace, on run 35's
databases:

- The setup arc of ``hresetn``. ``flow/derated_view.tcl`` took each arc's margin from the worst
  path from the pin to the arc's clock. Since ``260e06e`` that path, for ``hresetn``, is the one
  through the gate to ``ahb_hreadyout``, which ends at an output's budget. The path search then did
  not reproduce the written arc (818.8 ps off at SS), so the arc kept its written value changed by
  what the derates add along the other path, and the derates lowered it. Written again with the
  old choice of path and the clock edges below, the SS view has two lowered arcs, both of them
  this one: by 5.44 ps (rising) and 3.66 ps (falling). Run 35's own SS view read -4.8 ps.
- The clock pins' edge. The views are written without the port drivers, so the clock ports had an
  ideal edge, while the block's own timing and the check drive them from ``BUFx4_ASAP7_75t_R``
  (35 to 43 ps at ``hclk`` at SS). The mean arrival at the top's ``hclk`` registers at SS is
  259.8 ps with an ideal edge, 271.7 ps with a 41 ps edge and no driver, and 287.2 ps with the
  driver. The integration constraints count from the last figure, and the view's clocked arcs
  were taken at the first, so every ``hclk`` port was off by 10 to 14 ps, with the sign that a
  clock 12 ps too early gives: inputs' setup and outputs' hold pessimistic, inputs' hold and
  outputs' setup optimistic. The same held at ``clk`` by less (its pin's edge is 18 to 20 ps).
- The path from ``hresetn`` to ``ahb_hreadyout``. The check moved its flat slack by the ``hclk``
  reference register's offset from the mean insertion (19.9 ps), but the path has no register,
  and both of its budgets count from the same reference.

``0b86ee7`` mends all three. ``flow/derated_view.tcl`` passes over paths that end at an output's
budget and stops, before it writes a view, if the derates lower any arc (with the old choice of
path on run 35's top at SS it stops: "the derates lower an arc ... by 5.44 ps", and no view is
written). ``scripts/handoff_liberty.tcl`` gives each clock port the transitions that the
constraints' driver gives it, read in a second session of the same script that keeps the drivers.
``scripts/handoff_flat_ports.tcl`` marks a path from an input port to an output port, and
``scripts/handoff_check.tcl`` compares it without the move. On run 35's databases the check then
passed at SS (within 7.3 ps) and FF (within 4.3 ps), and the FF view given as the SS one still
failed all twelve groups. The flow's own views of the partition come out byte-identical, so the
layout was not expected to change; the top's own flow views change in ``hresetn``'s setup arc
alone, and no stage reads them.

Run 36 is ``make signoff NUM_CORES=8`` in a fresh clone of ``0b86ee7`` with ``build/`` linked to
an empty folder, as one command without a stop.

Stages
------

.. code-block:: text

   level  stage      minutes  run 35  result
   bank   synth          0.6          13,832 cells
   bank   droute        16.2          0 violations
   bank   all           32.4          final.def, final.v and views byte for byte run 35's
   top    synth          0.7     0.9  16,886 cells, netlist byte for byte run 35's
   top    place          2.5     2.8
   top    cts            2.2     2.9  report as run 35's
   top    groute        20.7    23.2  setup -16.9 ps (TNS 247.3), hold +2.3 ps at FF, 0 overflow
   top    droute        95.4   109.1  0 violations (12,422, 2,487, 1,524, 73, 2, 1, 1, 0)
   top    eco            3.1     3.7  setup -48.7 -> +0.4 ps, hold at FF -8.9 -> -0.8 ps,
                                      730 cells sped up, 235 slowed
   top    views          6.0     5.5  early derate of the view 0.9105 at SS

``make signoff`` ran from 05:08 to 09:00 (3 hours 52 minutes) and ended ``signoff: every item
passed``. The top's ``final.def`` and ``final.v`` are byte for byte run 35's, as are the
partition's; the SPEF files differ in their date line alone.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS acl_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS acl_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   level       setup SS    hold FF    clk port skew  clock slew TT  drop VDD     power
   acl_engine  +0.4 ps     +2.8 ps    16.0 ps        30.8 ps        1.417 %      223.0 mW
   acl_bank    +5.9 ps     +10.3 ps   22.3 ps        41.2 ps        0.442 %      47.8 mW

Both sign-offs ran inside ``make signoff``, the partition's beside the top's build, on the
testbench of ``0b86ee7``. The record passes at both levels against the committed rows, and the
mutant check catches 30 of 30 mutants and 20 of 20 control mutants at both levels.

Project checks
--------------

.. code-block:: text

   make check-bank-final   pass   utilization 53.1%, SLVT 15.3% of 26,661 instances
   make check-top-final    pass   SLVT 16.5% of 43,062 instances
   make scan-shift         pass   4 partition chains, 20 top chains
   make reset-x            pass   8 control outputs known; ahb_hreadyout 1 before the first edge
   make flat-timing        pass   func setup +0.4 ps at SS, hold +2.8 ps at FF; shift passes
   make flat-skew          pass   72.1 ps at SS and 66.5 ps at FF over 20,844 pins (limit 100 ps)
   make flat-ir            pass   1.637% VDD, 1.380% VSS at 1.25 times the virus (limit 3%)
   make grid-drop          pass   1.412% VDD, 1.228% VSS (limit 1.6%)
   make virus-activity     pass   40 of 40 bank SRAMs busy in every cycle of the window
   make virus-bad          pass   both bad inputs fail
   make virus-power               215.7 mW for the engine (cells 83.7 mW, SRAM estimates 132.0 mW)
   make handoff-check      pass   SS within 7.3 ps, FF within 4.3 ps (tolerance 10 ps)
   make handoff-check-wrong-view  pass   the FF view as the SS one fails all 12 groups

The first seven ran inside ``make signoff``; the rest ran after it on the same ``build/``, from the
same clone. ``make virus-ir`` redrew the drop maps, and they, the virus excerpts and the top's
layout picture came out byte for byte run 35's.

Hand-off views and check
------------------------

.. code-block:: text

   view        arcs   raised by the derates     margins without derates
   acl_engine  1,114  SS 17.3 to 38.6 ps        every arc within 0.00 ps
                      TT 12.8 to 27.5 ps
                      FF 10.3 to 22.8 ps
   acl_bank    1,584  SS 8.6 to 25.4 ps         every arc within 0.00 ps
                      TT 6.5 to 17.8 ps
                      FF 5.3 to 13.7 ps

   clock pin edges from the driver, late, rise and fall (ps)
               SS            TT            FF
   top hclk    43.1  37.4    28.6  25.5    20.7  19.2
   top clk     19.7  19.5    13.3  12.9    10.1   9.6
   bank clk    40.8  36.0    27.3  24.7    19.9  18.6

   hand-off check, largest difference view minus flat (ps)
   group    setup SS  hold SS  setup FF  hold FF
   p0_key      0.3     -4.0     -0.1     -1.7
   p1_key      0.3     -4.3     -0.2     -1.8
   p0_res      0.2     -3.5      0.2     -2.5
   p1_res      0.2     -6.8      0.2     -4.3
   ahb_in      5.7     -7.3      2.6     -3.7
   ahb_out     5.7     -3.0      2.6     -1.4

The 5.7 ps at SS is the path from ``hresetn`` to ``ahb_hreadyout``, compared unmoved (view 150.4 ps,
flat 144.8 ps). The flow's own partition views carry no clock edge, as before, and their arcs are
raised by 8.1 to 24.8 ps at SS; the top's own flow views, read by no stage, are raised by 16.7 to
59.8 ps at SS, none lowered.

Not checked
-----------

``signoff run --release`` was not run. ``make handoff-pins`` was not run again; the LEF that it
reads is byte for byte run 35's. The partition's ``kit.tcl`` still names the SRAM Liberty copy by
the absolute path of the clone that writes it; a build from an empty ``build/``, as this one, is
not affected. The flow's partition views, on which the top's build times the partition ports, are still
written at an ideal clock edge at the partition's pin; how much a driven edge would move the top's
own timing of those ports was not measured. Flat timing, which reads the netlists, passes.
