32: make signoff with the top's trunk estimated and spaced as routed
=====================================================================

Run 32 is ``make signoff NUM_CORES=8`` in a fresh clone with an empty ``build/``, on the same
machine as run 30. It builds the tree fix that run 31 called for. The top's tree stage balances its
trunks on a clock-wire estimate, and in run 30 that estimate was the platform's M5 layer
(19.3 ohm/um, 0.172 fF/um). Read from run 30's SPEF, the register trunk's M6 segments extract at
about 14 ohm/um and 0.10 fF/um with no coupling, so each 95.5 um stage came out 12 ps faster than
estimated. The partition trunk's segments, also on M6 but in the crowded band below the partition
row, carried 12 to 18 fF of coupling on 4 to 6 fF to ground, and came out slower than estimated.

``5dfac4e`` changes two things, both in the top's flow:

- The top's clock wires are estimated at 14 ohm/um and 0.10 fF/um, a clear M6 trunk as run 30
  extracted it (``clock_wire_rc`` in the top's settings). The partition keeps its M5 estimate, and
  its stages and databases are byte for byte run 30's.
- Every net that the trunk's own buffers, taps, SRAM chains and pads drive (291 nets) gets a
  non-default rule, ``clock_trunk``, of three times the spacing on M4 to M7.

Timed with this estimate on run 30's final top, the register trunk's stages came within 2 ps each
of run 30's extraction, and the partition trunk's were 12 to 15 ps slower, which the spacing rule
is meant to remove.

``d1e14de`` adds the hand-off's early derate on the top's view (see "Hand-off check" below); no flow
stage reads it apart from the views' comment in ``flow/derated_view.tcl``.

How the run went
----------------

The run was started at ``5dfac4e`` at 03:15. At 04:36, while the top's detailed route ran, a kill
meant for a scratch detailed route of the same script (the new tree's stages run by hand on run
30's build at 3 threads) stopped the run's own router too. ``make signoff`` went on to the top's
sign-off with no final database, and was stopped. It was started again at 04:39 in the same clone and
``build/``, updated to ``d1e14de``. The partition's views ran again for the changed comment and
came out byte for byte the same, so every later stage up to the top's global route was kept by
content, and the top ran again from its detailed route.

Stages
------

.. code-block:: text

   level  stage      minutes  run 30  result
   bank   synth          0.7     0.7  every partition stage and database equal run 30's
   bank   droute        17.0    16.8  0 violations
   bank   views          8.2     8.2  three corners, one session each (8.0 again in the second start)
   top    synth          0.8     0.7
   top    pdn            5.0     5.5
   top    place          2.5     3.0
   top    cts            2.7     3.0  setup -0.6 ps, hold +9.4 ps, register spread 28.9 ps at SS,
                                      insertion 482.5 ps (552.7), 143 pads (174), 291 nets on clock_trunk
   top    groute        28.7    21.3  setup -12.8 ps (TNS 377.3), hold +9.3 ps, 0 overflow,
                                      88 buffers from the slew repair on global-route parasitics
   top    droute       105.4    57.1  0 violations
   top    eco            4.6     4.3  setup -47.3 -> +5.0 ps, hold at FF +1.1 -> +7.8 ps, 0 slew pins,
                                      1,195 cells sped up, 152 slowed, no buffer
   top    final          1.5     1.4
   top    views          6.4     5.5
   top    sources        6.3     6.0
   bank   signoff       18            beside the top's build: SIGNOFF PASS acl_bank: 29 passed
   top    signoff       39.0    44.0  SIGNOFF PASS acl_engine: 30 passed

The top's detailed route took 105.4 minutes against run 30's 57.1, with about the same violations
after each pass (11,637, 2,360, 1,579, 45, 1, 1, 0 against 11,092, 2,487, 1,638, 81, 1, 1, 0) and
each pass 1.5 to 2.4 times as long. The global route stage ran beside a scratch detailed route at
3 threads (the trial whose stop is described above). The second start's detailed route ran beside
the partition's sign-off for its first 6 minutes and beside nothing else of weight after that. Why
the passes were slower was not read. The 291 nets with three times the spacing are the only change
in what the router was given.

The second start took from 04:39 to 07:52, 3 h 12 min, of which 2 h 7 min were the top's detailed
route, ECO and final stages. A build from empty at this flow would take about 4 hours on this
machine, 35 minutes more than run 30, all of it in the top's detailed route.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS acl_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acl_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   level       setup SS    hold FF    port skew SS  clock slew TT  drop VDD / VSS     power
   acl_bank    +5.9 ps     +10.3 ps   22.3 ps       41.2 ps        0.441 / 0.416 %    46.6 mW
   acl_engine  +5.0 ps     +6.0 ps    19.6 ps       29.2 ps        1.448 / 1.284 %    218.4 mW
   run 30 top  +6.1 ps     +2.8 ps    18.9 ps       31.7 ps        1.483 / 1.289 %    218.4 mW

Both levels pass every check, record included: every recorded figure lies within 2% of the rows
that ``runs/signoff.csv`` holds from run 30, so the rows were not renewed. The top's worst setup
path is ``u_update/u_core/bank_entry[129]`` into ``u_bank3/wr_entry[129]`` (+5.0 ps at SS) and its
worst hold path at FF is ``p1_key[88]`` into ``u_frontend/pipe1_key[88]`` (+6.0 ps). The partition
inputs no longer bind hold: the flat check's worst hold across a partition boundary at FF is
+20.5 ps (``u_update/u_core/bank_row[11]`` into ``u_bank1``), against +5.3 ps in run 30. 0 pins are
over their slew or capacitance limits (worst input slew 63.2 ps at ``u_bank1/wr_commit`` at SS),
0 router violations, and DRC, LVS, equivalence and gate simulation (24 of 24) pass.

Project checks
--------------

.. code-block:: text

   make check-bank-final   pass
   make check-top-final    pass   SLVT 17.5% of 43,147 instances
   make scan-shift         pass   4 partition chains, 20 top chains
   make reset-x            pass   8 control outputs known
   make flat-timing        pass   func setup +8.9 ps at SS (bank_entry[129] into u_bank3), hold +9.2 ps
                                  at FF; shift mode passes at both corners
   make flat-skew          pass   72.0 ps at SS and 66.3 ps at FF over 20,844 pins (limit 100 ps);
                                  group means within 21.0 ps at SS
   make flat-ir            pass   1.679% VDD, 1.488% VSS at 1.25 times the virus (limit 3%)

After the top's hand-off was written and beside its sign-off, on the same databases:
``make handoff-check`` passes at SS and FF (largest difference 8.1 ps, ``ahb_out`` setup at SS,
where run 30 failed at 19.1 ps on the result outputs' hold), ``make handoff-check-wrong-view``
passes (the FF view given as the SS one fails in all twelve groups), ``make handoff-pins`` leaves
the pin table unchanged, and ``make virus-activity virus-bad`` pass (40 of 40 bank SRAMs busy in
every cycle of the window, both bad inputs fail). After the sign-off: ``make virus-power virus-ir``
(214.9 mW for the engine; drop maps and excerpts in ``runs/``) and ``make grid-drop`` (1.448% VDD,
1.281% VSS against 1.6%, with sign-off's instance power).
``make sim`` at ``d1e14de``: 31 of 32 runs pass, ``offer_single_bank_held_rows`` failing as its
listed miss.

Hand-off check
--------------

Run 30's hand-off check failed at SS on the result outputs' hold, 19.1 ps optimistic in the top's
view against flat timing. Each clock-to-output arc of the view holds the late arrival without
derates, and the integration constraints scaled it by the global early derate of 0.95. Flat
timing's early paths take every pin at the low end of its capacitance range, so at SS they come out
20.5 to 24.0 ps under the late arrival before any derate, which 0.95 of the arc cannot carry. On
``p0_res_action[2]`` that term is 22.6 ps, less 3.5 ps from the clock pin's edge and driver.
``d1e14de`` measures the early arrival with derates over the late one without at the 104 clocked
outputs in the hand-off session and gives the view's cell that ratio as its own early derate in
the integration constraints (run 32: 0.9161 at SS, 0.9190 at TT, 0.9221 at FF).

.. code-block:: text

   largest view-minus-flat difference    SS setup  SS hold   FF setup  FF hold
   p0_res, run 30 with 0.95                 6.3      19.1       2.8       9.3
   p0_res, run 32 with the view's derate    6.2      -5.7       2.7      -2.2
   p1_res, run 32                           6.2      -7.4       2.8      -3.3
   ahb_out, run 32                          8.1      -7.8       3.2      -3.5

The inputs are unchanged by it. The old constraints against run 30's flat figures still fail, and
the FF view given as the SS one fails in all twelve groups.

Clock tree, estimate against extraction
---------------------------------------

.. code-block:: text

   top's sinks at SS                   run 30                 run 32
   tree stage, placement estimate      538.4 to 568.5 ps      469.3 to 498.2 ps
   extracted, top registers            457.1 to 570.4 ps      478.5 to 524.2 ps
   extracted, action SRAMs             425.3 to 565.1 ps      492.5 to 512.3 ps
   partition pins, estimate/extracted  293.0 / 317.8 ps       221.3 / 260.1 ps (u_bank2)
   flat skew, SS / FF                  177.8 / 119.3 ps       72.0 / 66.3 ps

The register trunk's stages now extract within 2 ps each of the estimate, and its far taps keep
their place. The partition trunk's four stages still extract 4 to 9 ps slower each than the
estimate, and the partition pins arrive 33 to 44 ps later than estimated in all, so the partitions'
registers arrive 9 to 21 ps after the top's at SS (29 to 39 ps at FF) instead of with them. The
spacing rule cut the partition trunk's coupling from 12 to 18 fF a segment to 5 to 6 fF, but its
ground capacitance rose from 4 to 6 fF to 6 to 8 fF. The arms and the rest of that difference were
not read further. The top's registers extract 8 to 38 ps later than estimated, about half of it in the tree builder's leaf nets,
which the clear-M6 estimate makes too fast; every group shares it, so it shifts the tree but adds
little skew.

Not checked
-----------

The run is not one uninterrupted ``make signoff`` at one commit: it was started at ``5dfac4e``,
stopped by the stray kill, and started again at ``d1e14de`` in the same ``build/``. Every flow stage
ran at ``d1e14de``'s content, since the partition's views came out byte for byte the same and every
kept stage's inputs were unchanged. ``signoff run --release`` was not run. The partition's
figures equal run 30's, whose databases these are byte for byte.
