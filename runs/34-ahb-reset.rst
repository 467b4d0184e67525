34: the AHB slave's reset through its synchronizer alone
========================================================

Run 34 lays out ``5c470af``, whose AHB slave no longer takes the ``hresetn`` port anywhere but in
its two-flop synchronizer. Before it, the slave raised its request at the first data-phase edge
from the ``transfer_valid`` value of before that edge, and only the port, as a synchronous reset,
cleared ``transfer_valid``. An ``hresetn`` asserted in the first data-phase cycle by a master that
resets ``HWDATA`` with it therefore executed the write with the bus's reset value. The new
testbench run ``hreset_data_phase`` showed it at all six points of the first cycle
(``DEFAULT_ACTION reads 00000000, neither the old 48430f00 nor the written 055b8b00``). The port
also fed ``transfer_valid``, ``error_first``, ``ahb_hreadyout`` and ``ahb_hresp`` directly, so an
assertion near an edge could leave them metastable.

In ``5c470af`` the synchronized reset ends the transfer in progress, except one taken at the edge
before, which follows the release and is served. The request rises three ``hclk`` edges after its
data is loaded, and only if the synchronized reset stayed high, so the last of those edges sees the
sample of ``hresetn`` taken one cycle after the data. The crossing configuration names ``hresetn``
with the reset scheme in the functional mode. A transfer has three more wait states.

Run 34 is ``make signoff NUM_CORES=8`` in a fresh clone of ``5c470af``. Its ``build/`` started with
the partition's stages and the kit's Liberty copies of run 33, copied as run 33 finished them: the
partition's RTL, flow and constraints are the same at both commits, so every partition stage was
kept by content (``stage acl_bank/synth: up to date``) and the top ran from its synthesis. It ran
beside run 33 under ``nice -n 10``, so both top builds shared the machine's 15 cores.

Stages
------

.. code-block:: text

   level  stage      minutes  run 33  result
   bank   all                         kept by content from run 33
   top    synth          0.8     0.8  16,885 cells (16,877)
   top    place          3.4     3.3
   top    cts            3.1     2.6  setup 0.0 ps, hold +10.0 ps at the tree stage (-0.6, +9.4)
   top    groute        20.6    28.8  setup -20.1 ps (TNS 373.2), hold +1.1 ps at FF, 0 overflow
   top    droute       136.2   101.7  0 violations (11,685, 2,368, 1,698, 71, 13, 6, 6, 0)
   top    eco            4.3     3.9  setup -50.4 -> +5.1 ps, hold at FF -3.8 -> +4.3 ps,
                                      1,155 cells sped up, 163 slowed
   top    views          6.3     5.6  early derate of the view 0.9168 at SS (0.9161)
   top    sources        6.6     6.8

The top's detailed route ran beside run 33's for most of its time, under ``nice -n 10``, and took
136.2 minutes.

Sign-off
--------

The partition's sign-off ran beside the top's build and failed the record alone:

.. code-block:: text

   fail bench_cycles: 33002, recorded as 26644 (within 533)
   fail bench_window_end_ns: 29043, recorded as 23451 (within 469)
   fail bench_window_start_ns: 25491, recorded as 19899 (within 398)
   fail power_mw: 47.846, recorded as 46.61 (within 0.932)

The engine's bench reaches its measured window later, because every AHB transfer has three more
wait states, and the partition's workload power is taken over that later window. The partition's
databases are those of run 33. ``signoff run --only bench,power --record`` renewed those rows at
both levels, and the partition's whole sign-off, run again against them, gave
``SIGNOFF PASS acl_bank: 29 passed``.

The top's sign-off passed every check but the record, which failed on one row:

.. code-block:: text

   SIGNOFF FAIL acl_engine (not signed off): 29 passed; failed: record
   fail cell_area_um2: 4061.8, recorded as 4161 (within 83.2)

   level       setup SS    hold FF    clk port skew  clock slew TT  drop VDD     power
   acl_engine  +5.1 ps     +8.1 ps    11.1 ps        32.3 ps        1.470 %      223.0 mW
   run 33      +5.0 ps     +6.0 ps                   29.2 ps        1.448 %      218.4 mW

The top's standard cells cover 2.4% less area than run 30's row, which the ECO's and repair's
choices give; ``--only placement --record`` renewed that row, and the top's whole sign-off, run
again against the renewed rows, gave ``SIGNOFF PASS acl_engine: 30 passed``. The crossing check names ``hresetn`` with the reset
scheme and finds it at the synchronizer's first stage alone
(``func hresetn asynchronous u_update.u_ahb_slave.u_reset_sync.u_sync.first hclk reset/hresetn``).
The mutant check passed with one control survivor, pair B's ``commit_start`` inverted as the load
condition of ``bank_row``. The testbench run ``commit_rows_during_offer`` (``99487cc``) rewrites
``COMMIT_ROWS`` while a pair-B offer waits and catches it (``signoff run --only mutants`` on that
commit: caught, ``test=pending``).

Project checks
--------------

.. code-block:: text

   make check-bank-final   pass
   make check-top-final    pass   SLVT 17.7% of 43,148 instances, 3,205 scan registers on a chain
   make scan-shift         pass   4 partition chains, 20 top chains
   make reset-x            pass   8 control outputs known
   make flat-timing        pass   func setup +8.5 ps at SS, hold +8.1 ps at FF; shift passes
   make flat-skew          pass   67.9 ps at SS and 67.3 ps at FF over 20,844 pins (limit 100 ps)
   make flat-ir            pass   1.704% VDD, 1.547% VSS at 1.25 times the virus (limit 3%)

Beside the sign-off, on the same databases: ``make handoff-check`` passes at SS and FF (the view at
most 6.2 ps optimistic, on the result outputs' setup at SS, and at most 9.0 ps pessimistic, on the
AHB outputs' hold at SS), ``make handoff-check-wrong-view`` passes (the FF view as the SS one fails
in all twelve groups), ``make handoff-pins`` leaves the pin table unchanged, and
``make virus-activity virus-bad`` pass (40 of 40 bank SRAMs busy in every cycle of the window,
both bad inputs fail).

Not checked
-----------

The run did not start from an empty ``build/``: its partition stages are run 33's, kept by content.
``make signoff`` itself ended ``signoff: FAILED: signoff-top signoff-bank`` on the two record
failures above. ``make virus-power``, ``virus-ir`` and ``grid-drop`` were not run on these
databases, and the layout picture was not drawn again. ``signoff run --release`` was not run.
