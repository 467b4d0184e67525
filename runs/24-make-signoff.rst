24: make signoff at bd4887c, both levels SIGNOFF PASS
=====================================================

``make signoff NUM_CORES=8`` was started at 05:04 UTC on 2026-12-23 from a clean clone of
``bd4887c`` with an empty ``build/``. Its flow is run 22's: ``bd4887c`` adds to ``4c4ee09`` only the
grid drop's power session (``c173ee1``, a project check outside ``make signoff``), the removal of the
stale electrical row and a pending row for ``grid-drop``.

The working session ended while the top's ``signoff run`` was in its first groups (12:42). The next
session (same day) went on from the same checkout and the same ``build/``, with no file changed: it
ran ``make signoff-top NUM_CORES=8``, in which every flow stage and the supply sources were up to date
by content, and then each of the project's checks that ``make signoff`` runs after the sign-offs, as
its own make target (``check-bank-final``, ``check-top-final``, ``scan-shift``, ``reset-x``,
``flat-timing``, ``flat-skew``, ``flat-ir``). So every result below comes from the one build from
empty at ``bd4887c``; ``make signoff`` itself was not restarted as one command.

Stages
------

.. code-block:: text

   level  stage     minutes  run 22  result
   bank   cts           4.5
   bank   groute        5.3
   bank   droute       37.7    14.7  0 violations, 244,278 um of wire
   bank   eco           1.6     0.9  setup -7.1 -> +5.7 ps, hold +7.7 ps, 18 flavour swaps
   top    pdn           8.0
   top    place         5.9
   top    cts           5.3
   top    groute       22.7    10.5  setup -22.1 ps at SS (TNS 369.4 ps), hold +2.6 ps at FF, overflow 0
   top    droute      143.3    57.1  0 violations
   top    eco         129.0          one net buffered (u_merge/net17202, 32 of 64 loads at (548.2, 28.0) um),
                                     whose detailed route took 120 min; setup -19.6 -> +5.5 ps at SS,
                                     hold -9.8 -> +0.5 ps at FF, 0 slew pins, 105 cells sped up, 488 slowed,
                                     6 clock leaves
   bank   signoff      20.1          SIGNOFF PASS acl_bank: 29 passed
   top    signoff      79.4          SIGNOFF PASS acl_engine: 30 passed (second session)

Every stage figure equals run 22's, so the flow repeats at 8 threads on this machine too. The stages
took two to three times as long as run 22's. This machine's processors read as an Intel Xeon at
2.0 GHz, and part of the time it was shared with other runs (run 25, CI and, in the second session,
run 28), so how much of the difference comes from the cores and how much from the sharing is not
known. The top's ECO spent 120 of its 129 minutes routing one buffered net, because the detailed
router works over the whole top again.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS acl_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acl_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   level       setup SS            hold FF   port skew SS  clock slew TT  drop VDD / VSS     DRC windows
   acl_bank    +5.9 ps (wr_load)   +10.3 ps  22.3 ps       41.2 ps        0.441 / 0.416 %    73 of 364
   acl_engine  +5.5 ps             +1.1 ps   34.1 ps       31.8 ps        1.535 / 1.366 %    504 of 2,520

The top's worst setup path is ``u_update/u_core/bank_entry[221]`` into ``u_bank3/wr_entry[221]``, and
its worst hold is the input ``p0_key[21]`` into ``u_frontend``, in both modes. Both levels show 0 pins
over their slew and capacitance limits at SS, TT and FF, 0 DRC violations on the windows that sign-off
draws (the markers of the rules that the stock blocks break too aside), and pass LVS, equivalence,
gate simulation (24 of 24 at each level), coverage (100% of lines and branches) and mutants (top 30 of
30 and 19 of 20 in control, partition 29 of 30 and 19 of 20). The record check found every main
figure within 2% of ``runs/signoff.csv``, so the file was not renewed.

The project's checks
--------------------

.. code-block:: text

   make check-bank-final   pass   outline as frozen, 53.1% utilization, SLVT 15.3%, 4 chains, 4,421 of 4,421
   make check-top-final    pass   channels 9.97 to 9.986 um, SLVT 15.4%, 3,202 of 3,202 on a chain, to M7
   make scan-shift         pass   20 chains, 0 failed
   make reset-x            pass   8 control outputs known after reset
   make flat-ir            pass   1.784% VDD, 1.540% VSS at 1.25 times the virus (limit 3%)
   make flat-timing        FAIL   func setup -31.5 ps at SS on 32 endpoints (TNS 231.0 ps), from
                                  u_frontend/lookup_key[76] into u_bank0/key_q[76]; func FF, shift SS
                                  and shift FF pass; hold +24.1 ps at SS on clk
   make flat-skew          FAIL   180.9 ps at SS and 108.2 ps at FF over 20,844 pins (limit 100 ps);
                                  group means within 22.1 ps at SS and 48.4 ps at FF

After them, on the same databases:

.. code-block:: text

   make handoff-check             FAIL  SS: hold of p0_res 20.0 ps and p1_res 19.6 ps optimistic in
                                        the view (tolerance 10 ps); FF passes
   make handoff-check-wrong-view  pass  the check fails on the fast view given as the slow one
   make virus-activity            pass  all 40 bank SRAMs every cycle of the 4,000-cycle window
   make virus-power               215.5 mW for the engine, 132.0 mW of it the SRAM estimates
   make virus-ir                  drop maps in runs/ir_*.png; bank 0.441%, top 1.535% on VDD
   make virus-bad                 pass  both reports fail on their bad inputs
   make grid-drop                 2.27% on VDD at the top (the pending row's figure)

These figures are run 21's within 0.2 ps and 0.1 mW; the top's one buffered net is the difference.
The layout pictures drawn from run 24's final databases are byte for byte run 21's, and the hand-off
LEF gives the same pin table (``make handoff-pins`` left ``doc/acl_engine_pins.inc`` unchanged).

Release bars
------------

``signoff run signoff/acl_bank.toml --release -j 6`` was run on the same checkout and ``build/``,
with its own ``--out``, after the checks. It took 19.2 minutes and ended
``SIGNOFF PASS acl_bank: 29 passed``, with ``release: true`` in its report. Its mutants check names
one survivor (``g_entry[3].u_entry.data_bit`` stuck at 1 in the corrected data path), within the
bar. It was not run on ``acl_engine``, whose own checks above leave rows open in ``signoff/pending``.

Not checked
-----------

``make signoff`` was not run again as one command at the release commit. ``make grid-drop`` prints
its figure against the top's 1.6% share but exits 0 when over it, so its miss is known from the
pending row and the figure, not from the target's status.

Clock arrivals at the tree stage
--------------------------------

The top's register arrivals on run 24's tree were listed from its clock tree database, on placement
parasitics, to find where flat skew's spread comes from:

.. code-block:: text

   LEVEL=acl_engine ARRIVAL_STAGE=cts ARRIVAL_OUT=arrivals.tsv openroad -exit scripts/register_arrivals.tcl
   $PYTHON_EXE scripts/arrival_spread.py arrivals.tsv --late 600 --early 535

   arrival_spread: 3112 registers, 527.6 to 639.8 ps, spread 112.2 ps
   arrival_spread: 10 late registers
     u_update/u_core/g_pair[1].u_pair/pending_row[0..7]   639.2 to 639.8 ps  x 729 to 733 um, one split leaf each
     u_update/u_core/g_pair[1].u_pair/pending_actions[10] 604.0 ps, pending_bank 603.4 ps
   arrival_spread: 39 early registers
     u_merge/g_sram[0].write_data[0..38]                  527.6 to 533.4 ps  x 28 to 59 um
   arrival_spread: the other 3063 span 58.4 ps (540.3 to 598.7)

Both outlying groups sit behind one clock gate each. The tree builder gave ``pending_clk`` of pair 1
one tree over registers from x = 543 to 733 um, and the leaf split for clock slew then put each
far register on a leaf of its own, one level deeper. The merge's ``g_sram[0]`` write registers lie
at the die's west end, beside their action SRAM, on a short gated tree.
