30: make signoff of the main line from an empty build
=====================================================

Run 30 is the main line's first build from an empty ``build/`` to sign-off: ``make signoff
NUM_CORES=8`` in a fresh clone, on this session's machine (15 cores, read as an AMD EPYC). It was
started at ``2699802``, which asked the top's global route stage for a hold margin of 20 ps on
global-route parasitics. That repair found 1,718 endpoints under 20 ps at the top and made no step
in 45 minutes (``runs/31-top-clock-trace.rst``), so the run was stopped in the top's global route,
the change was reverted in ``dbe7a38``, and ``make signoff NUM_CORES=8`` was started again in the
same clone and ``build/``. ``dbe7a38`` has the same files as ``7b34d14``. In the second start the
partition's global route ran again for its changed script and wrote the same database, so every
later partition stage was kept by content. The top ran again from its floorplan, since its settings
file had changed back. So every flow stage below ran at ``dbe7a38``'s content, and each one from
empty apart from the partition's stages before global route, whose inputs did not change.

The project's scan shift and reset-x checks could not run: their copy of the bank SRAM model for
Icarus kept the testbench package, which the bench's planted upsets (``73f5a88``, after ``v1.0``)
had put into the model's ``always_ff`` block. ``c235d91`` removes that loop from the copy, and both
checks ran again on the same ``build/`` at ``c235d91`` and passed. No flow stage reads that
script.

Stages
------

.. code-block:: text

   level  stage      minutes  run 24  result
   bank   synth          0.7
   bank   floorplan      0.3
   bank   pdn            0.8
   bank   place          1.0
   bank   repair         0.7
   bank   cts            2.2     4.5
   bank   groute         2.4     5.3  (2.5 again in the second start, same database)
   bank   droute        16.8    37.7  0 violations
   bank   eco            0.9     1.6  setup -7.1 -> +5.7 ps, hold +7.7 ps, 18 flavour swaps
   bank   views          8.2          three corners, one session each
   top    synth          0.7
   top    floorplan      0.3
   top    pdn            5.5     8.0
   top    place          3.0     5.9
   top    repair         0.6
   top    cts            3.0     5.3  setup -28.2 ps, hold +9.8 ps, register spread 30.1 ps at SS
   top    groute        21.3    22.7  setup -28.6 ps (TNS 1,202.3), hold +1.6 ps, 0 overflow,
                                      76 buffers from the slew repair on global-route parasitics
   top    droute        57.1   143.3  0 violations
   top    eco            4.3   129.0  setup -32.0 -> +6.1 ps, hold at FF -11.3 -> -1.1 ps,
                                      0 slew pins, 588 cells sped up, 259 slowed, no buffer
   top    final          1.4
   top    views          5.5          three corners, one session each
   top    sources        6.0
   bank   signoff       ~20           beside the top's build: SIGNOFF PASS acl_bank: 29 passed
   top    signoff       44.0    79.4  SIGNOFF FAIL acl_engine: 29 passed; failed: record

The second start took from 22:50 to 01:45, 2 h 55 min. A build from empty on this machine is
therefore about 3 h 25 min: the partition's 33 minutes to its views, the top's 98 minutes to its
final database, 34 minutes of hand-off views and supply sources, and the top's 44-minute sign-off,
with the partition's sign-off (20 minutes) and the project's checks beside them. Every top figure equals run 28's, and the
top's layout picture is byte for byte run 28's (``runs/acl_engine_run28.png``); the partition's
equals run 24's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS acl_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL acl_engine (not signed off): 29 passed; failed: record; not applicable: frozen, antenna,
   rebuilt, faults

   level       setup SS    hold FF    port skew SS  clock slew TT  drop VDD / VSS     DRC windows
   acl_bank    +5.9 ps     +10.3 ps   22.3 ps       41.2 ps        0.441 / 0.416 %    73 of 364
   acl_engine  +6.1 ps     +2.8 ps    18.9 ps       31.7 ps        1.483 / 1.289 %    504 of 2,520

The partition's figures are run 24's. The top's record check failed on one figure:
``excepted_endpoints: 2374, recorded as 2366`` (run 24's row). The top's synthesis has 16,877 cells
against run 24's 17,014, after the reset of the merge's entry error flags, and the count of
endpoints behind the constraints' exceptions moved with it. Every other check of the top passed:
design, bench, gate simulation (24 of 24), coverage, mutants, equivalence, timing in both modes at
SS, TT and FF, electrical (0 pins over, worst input slew 74.3 ps at ``u_bank1/wr_entry[204]``
against the partitions' 80 ps), clocks, power (218.4 mW at the workload window), drop, routing, DRC
and LVS. The worst setup path is ``u_update/u_core/bank_entry[202]`` into ``u_bank3/wr_entry[202]``
and the worst hold path at FF is ``u_ind1/probe[0]`` into ``u_bank2/key_valid``, +2.8 ps, where the
flow's ECO read -1.1 ps through the partition's view.

``signoff run signoff/acl_engine.toml --only exceptions --record`` on the same ``build/``, with its
own ``--out``, renewed that row of ``runs/signoff.csv`` (``3491880``). The whole top sign-off
has not been run again with the renewed row.

Project checks
--------------

.. code-block:: text

   make check-bank-final   pass
   make check-top-final    pass
   make scan-shift         pass at c235d91 (20 chains, 3,202 of 3,202 top registers; failed to run at dbe7a38)
   make reset-x            pass at c235d91 (8 control outputs known; failed to run at dbe7a38)
   make flat-timing        pass   func setup +7.3 ps at SS, hold +24.1 ps; func hold +5.3 ps at FF
                                  (u_ind1/row[1] into u_bank2); shift mode passes at both corners
   make flat-skew          FAIL   177.8 ps at SS and 119.3 ps at FF over 20,844 pins (limit 100 ps);
                                  group means within 43.8 ps at SS and 61.2 ps at FF
   make flat-ir            pass   1.723% VDD, 1.494% VSS at 1.25 times the virus (limit 3%)

After the sign-offs, on the same databases: ``make virus-activity virus-power virus-ir virus-bad``
(40 of 40 bank SRAMs busy in every cycle of the window, 214.9 mW for the engine, both bad inputs
fail), ``make handoff-check`` (FF within the tolerance, SS fails on the result outputs' hold by
19.1 and 18.6 ps), ``make handoff-check-wrong-view`` (passes, the wrong view fails),
``make handoff-pins`` (the pin table is unchanged) and ``make grid-drop`` (1.483% VDD, 1.286% VSS
against 1.6%, with sign-off's instance power).

Flat timing passes in both modes at SS and FF in a build from empty for the first time (run 24:
-31.5 ps at SS). The flow's own hold at FF after the ECO is -1.1 ps on ``u_ind1/probe[0]`` into
``u_bank2/key_valid`` through the partition's view; flat timing reads +5.8 ps on that path, with
the partition's own cells, and sign-off +2.8 ps.

Flat skew is unchanged from run 28. ``runs/31-top-clock-trace.rst`` traces it to the tree stage's
wire estimate: the register trunk and the chains to the action SRAMs route on M6 and M7 and come
out up to 115.5 ps faster than the M5 estimate that the balancing rounds time, while the partition
trunk comes out 24.8 ps slower.
