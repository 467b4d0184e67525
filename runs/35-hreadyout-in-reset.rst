35: ahb_hreadyout high during an AHB reset
==========================================

Since ``5c470af`` the AHB slave took ``hresetn`` only in its two-flop synchronizer, and
``ahb_hreadyout`` was a register that only the synchronized reset set. It stayed low at the first
three ``hclk`` edges of a reset that fell in a transfer's wait states, and at power-up it held the
register's power-up value until the third edge that sampled ``hresetn`` low. AHB-Lite wants
HREADYOUT high during reset. In ``260e06e`` the port is that register ORed with the inverted
``hresetn``, so it is high from the assertion on. No other register takes the port, and the path
from ``hresetn`` to ``ahb_hreadyout`` is timed on ``hclk`` by the two port budgets, which leave
370 ps for it inside the block.

The testbench's master read HREADY at the falling edge, in the same time step in which the reset
tasks released ``hresetn``, so it saw the 1 that the reset forced and took an address phase as
accepted that the slave did not take (``reset_ahb``: ``read 070: got 00000161, expected 00000000``).
``9adc870`` makes the master sample HREADY, HRESP and HRDATA at the rising edge. The new run
``hreadyout_in_reset`` (``230a10d``) checks ``ahb_hreadyout`` at every rising edge with ``hresetn``
low, from power-up and in the first, middle and last wait states of reads and writes. On the slave
of ``f9ee43b`` it fails 29 checks, the first being
``[1.3 ns, cycle 1] power-up: ahb_hreadyout 0 at rising hclk edge 1 with hresetn low``.

Run 35 is ``make signoff NUM_CORES=8`` in a fresh clone of ``260e06e``. Its ``build/`` started with
the partition's stages and the kit's Liberty copies of run 34, whose partition inputs are the same,
so every partition stage was kept by content and the top ran from its synthesis. After the top's
global route the clone was moved to ``53066e1``, which changes only the testbench, ``mk/sim.mk``
and documents, none of them an input of a flow stage, so that the sign-off benches ran the new
master.

Stages
------

.. code-block:: text

   level  stage      minutes  run 34  result
   bank   all                         kept by content from run 34
   top    synth          0.9     0.8  16,886 cells (16,885)
   top    place          2.8     3.4
   top    cts            2.9     3.1  setup -29.8 ps, hold +9.6 ps at the tree stage (0.0, +10.0)
   top    groute        23.2    20.6  setup -16.9 ps (TNS 247.3), hold +2.3 ps at FF, 0 overflow
   top    droute       109.1   136.2  0 violations (12,422, 2,487, 1,524, 73, 2, 1, 1, 0)
   top    eco            3.7     4.3  setup -48.7 -> +0.4 ps, hold at FF -8.9 -> -0.8 ps,
                                      730 cells sped up, 235 slowed
   top    views          5.5     6.3  early derate of the view 0.9105 at SS (0.9168)

The ECO's last hold path at FF, -0.8 ps in the flow's own reading, runs from a merge register into
the write data of ``u_act2``, through cells that are already the slowest flavour. Sign-off's worst
hold at FF is +2.8 ps, and so is flat timing's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS acl_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS acl_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   level       setup SS    hold FF    clk port skew  clock slew TT  drop VDD     power
   acl_engine  +0.4 ps     +2.8 ps    16.0 ps        30.8 ps        1.417 %      223.0 mW
   run 34      +5.1 ps     +8.1 ps    11.1 ps        32.3 ps        1.470 %      223.0 mW

The record passes at both levels against the rows of run 34, and the mutant check catches 30 of
30 mutants and 20 of 20 control mutants at both levels. The crossing check still finds ``hresetn``
at the synchronizer's first stage alone. The new path is timed as the worst output path at SS
(``output_setup/func/SS``: 0.14475 ns, ``hresetn to ahb_hreadyout``). The top's worst setup path at
SS, +0.4 ps, runs from the core reset synchronizer's output to a hash mask register of the update
engine.

The partition's sign-off that ``make signoff`` started beside the top's build ran before the clone
was moved and failed ``bench``, ``coverage``, ``mutants`` and ``gatesim`` on ``reset_ahb`` and
``protocol``, because it ran the engine's testbench with the old master. Run again on the same
databases at ``53066e1``, it gives ``SIGNOFF PASS acl_bank: 29 passed``.

Project checks
--------------

.. code-block:: text

   make check-bank-final   pass
   make check-top-final    pass   SLVT 16.5% of 43,062 instances, 3,205 scan registers on a chain
   make scan-shift         pass   4 partition chains, 20 top chains
   make reset-x            pass   8 control outputs known; ahb_hreadyout 1 before the first edge
   make flat-timing        pass   func setup +0.4 ps at SS, hold +2.8 ps at FF; shift passes
   make flat-skew          pass   72.1 ps at SS and 66.5 ps at FF over 20,844 pins (limit 100 ps)
   make flat-ir            pass   1.637% VDD, 1.380% VSS at 1.25 times the virus (limit 3%)
   make grid-drop          pass   1.412% VDD, 1.228% VSS (limit 1.6%)
   make virus-activity     pass   40 of 40 bank SRAMs busy in every cycle of the window
   make virus-bad          pass   both bad inputs fail
   make virus-power               215.7 mW for the engine (cells 83.7 mW, SRAM estimates 132.0 mW)
   make handoff-check      FAIL   at SS; passes at FF
   make handoff-check-wrong-view  pass

``check-bank-final``, ``flat-timing``, ``flat-skew`` and the partition's hand-off views first failed
inside ``make signoff`` because the partition's ``kit.tcl``, kept by content from run 34, names the
kit's SRAM Liberty copy by the absolute path of the clone that wrote it (``/work/run33/build/kit``).
That clone was no longer on the machine. A link from that path to this clone's folder, whose copy
has the same content, let them run, and each passed. The stage hash does not see such a path, so a
``build/`` copied between clones can carry it. A build from an empty ``build/`` is not affected.

The hand-off check fails at SS. The largest differences (view minus flat) are 25.6 ps on the setup
of ``ahb_hreadyout``, -14.2 ps on that of ``hresetn``, 12.3 ps on the setup of ``ahb_hrdata``,
-14.4 ps on the hold of the AHB outputs and -12.1 ps on the hold of ``p1_res*`` (tolerance
10 ps). The first two are the new path from ``hresetn`` to ``ahb_hreadyout``, the worst path of
both ports. The check moves each flat figure from its reference register's arrival to the mean
insertion, by 19.9 ps for ``hclk`` in this run (307.1 ps against 287.2 ps), but a path from port
to port has no register, and its flat slack is 144.8 ps without the move, 5.6 ps from the view's
150.4 ps. The rest of the ``hclk`` ports differ by 8 to 14 ps, against 4 to 9 ps in run 34, whose
reference was 10.6 ps from the mean. That part was not traced. At FF every group is within
4.2 to 9.3 ps.

Not checked
-----------

``make signoff`` itself ended ``signoff: FAILED: top-build signoff-bank check-bank-final
flat-timing flat-skew``, on the kit path and the old master above. Each item was run again, as
described. ``make handoff-pins`` leaves the pin table unchanged. ``signoff run --release`` was not
run. The run did not start from an empty ``build/``.
