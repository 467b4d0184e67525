33: make signoff from an empty build/, one command at one commit
===================================================================

Run 33 is ``make signoff NUM_CORES=8`` in a fresh clone of ``bfe5ac1`` with an empty ``build/``,
run as one command from 17:29 to 21:56 (4 h 26 min) without a stop. Its flow, RTL and constraints
are those of run 32, which was stopped once and started again in the same ``build/``. It ends with
``signoff: every item passed`` and exit status 0.

From the top's detailed route on, run 34 (``5c470af``) ran beside it under ``nice -n 10``, so the
two top builds shared the 15 cores. The top's detailed route took 101.7 minutes (run 32: 105.4).

Stages
------

.. code-block:: text

   level  stage      minutes  run 32  result
   bank   synth          0.6     0.7
   bank   droute        18.2    17.0  0 violations
   bank   views          8.4     8.2  three corners, one session each
   top    synth          0.8     0.8
   top    pdn            4.8     5.0
   top    place          3.3     2.5
   top    cts            2.6     2.7  setup -0.6 ps, hold +9.4 ps at the tree stage, as in run 32
   top    groute        28.8    28.7  setup -12.8 ps (TNS 377.3), hold +9.3 ps, 0 overflow
   top    droute       101.7   105.4  0 violations (11,637, 2,360, 1,579, ..., 1, 0, as in run 32)
   top    eco            3.9     4.6  setup -47.3 -> +5.0 ps, hold at FF +1.1 -> +7.8 ps
   top    final          1.4     1.5
   top    views          5.6     6.4
   top    sources        6.8     6.3
   bank   signoff                     beside the top's build: SIGNOFF PASS acl_bank: 29 passed
   top    signoff                     SIGNOFF PASS acl_engine: 30 passed

Sign-off and project checks
---------------------------

.. code-block:: text

   SIGNOFF PASS acl_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS acl_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   level       setup SS    hold FF    port skew SS  clock slew TT  drop VDD      power
   acl_bank    +5.9 ps     +10.3 ps   22.3 ps       41.2 ps        0.441 %       46.6 mW
   acl_engine  +5.0 ps     +6.0 ps    19.6 ps       29.2 ps        1.448 %       218.4 mW

   make check-bank-final   pass
   make check-top-final    pass
   make scan-shift         pass
   make reset-x            pass
   make flat-timing        pass   func setup +8.9 ps at SS, hold +9.2 ps at FF; shift passes
   make flat-skew          pass   72.0 ps at SS and 66.3 ps at FF over 20,844 pins (limit 100 ps)
   make flat-ir            pass   1.679% VDD, 1.488% VSS at 1.25 times the virus (limit 3%)

Every figure above equals run 32's, and the tree stage, global route, router passes and ECO gave
the same numbers at each step, so the flow repeats at a fixed thread count. The record check
compared with the rows in ``runs/signoff.csv`` as they stood at ``bfe5ac1`` and passed at both
levels.

Not checked
-----------

The hand-off check, the virus runs and the grid check were not run on run 33's databases. They
were run on run 32's, whose figures these repeat, and on run 34's. ``signoff run --release`` was
not run. The layout pictures were not drawn again.
