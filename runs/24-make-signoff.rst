24: make signoff at bd4887c, on slower cores
============================================

The build cache was gone, so ``make signoff NUM_CORES=8`` was started from a clean clone of
``bd4887c`` with an empty ``build/``. Its flow is run 22's: ``bd4887c`` adds to ``4c4ee09`` only the
grid drop's power session (``c173ee1``, a project check outside ``make signoff``), the removal of the
stale electrical row and a pending row for ``grid-drop``.

.. code-block:: text

   level  stage     minutes  run 22  result
   bank   cts           4.5
   bank   groute        5.3
   bank   droute       37.7    14.7  0 violations, 244,278 um of wire (run 21's figure)
   bank   eco           1.6     0.9  setup -7.1 -> +5.7 ps, hold +7.7 ps, 18 flavour swaps
   top    pdn           8.0
   top    place         5.9
   top    cts           5.3
   top    groute       22.7    10.5  setup -22.1 ps at SS (TNS 369.4 ps), hold +2.6 ps at FF, overflow 0
   top    droute      143.3    57.1  0 violations

Every figure it reached equals run 22's, so the flow repeats at 8 threads on this machine too. The
stages took two to three times as long. For its first two hours run 24 shared the machine with run
25 (4 threads) and a bench job (3 threads), and the partition's detailed route took 37.7 minutes
against 14.7. The top's detailed route took 143.3 minutes against 57.1. It shared the machine with
run 25 for its first 50 minutes and with two CI runs for 34 more, and ran alone for the last 59. This
machine's processors read as an Intel Xeon at 2.0 GHz. Run 22's machine was not recorded, so how
much of the difference comes from the cores and how much from the sharing is not known. At that pace ``make signoff`` from an empty ``build/`` takes about nine hours, more
than a working session.

Not reached
-----------

Run 24 was in the top's ECO stage when the work of this session was committed. Its buffer session
had buffered 32 of the 64 loads of ``u_merge/net17202`` at (548.2, 28.0) um, as in run 22, and it was
routing again. It gives no sign-off verdict. Its ``build/`` is kept, and ``make signoff`` started again on it at a commit with the
same flow inputs keeps every finished stage by content.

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
