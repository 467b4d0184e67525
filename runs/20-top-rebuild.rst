20: both levels rebuilt from an empty build/ with the grid, tree, repair and ECO changes
======================================================================================

The cache of earlier builds was gone at the start of this run, so ``make bank-gds`` and then
``make top-gds`` ran at the pinned 8 threads from an empty ``build/``, with the stages of
``fb131c8``. What changed against run 19 (all in the commit's message):

- the flow's partition views carry the derates on their setup and hold arcs (``flow/derated_view.tcl``,
  shared with the hand-off views); the slow view's 1,588 check arcs were raised by 8.1 to 24.8 ps;
- the top's grid stage lays M5 pairs every 2.7 um (was 5.4) and the 2 um M8/M9 bump straps every
  6.25 um, which run 19's ECO laid instead;
- the top's tree also splits leaves of fewer than four registers, and moves the buffer of a lone
  far register beside it;
- the top's repair before global route keeps a 25% slew margin (was 10%);
- the top's ECO gains a setup pass (flavour swaps on the cells of every path under 5 ps at SS).

Partition
---------

Every stage gave run 16's figures (ECO -7.1 -> +5.7 ps setup at SS, hold +7.7 ps at FF, 0 route
violations); detailed route took 15.3 minutes on this machine against 40 in run 16.
``signoff run signoff/acl_bank.toml -j 4 --record`` on it ended
``SIGNOFF PASS acl_bank: 28 passed`` (setup +5.9 ps, hold +10.3 ps, die 35,220 um2); the 17
figures it wrote to ``runs/signoff.csv`` equal run 16's, so the file did not change.

Top
---

.. code-block:: text

   stage      minutes  result
   pdn          4.5
   place        2.5
   cts          2.8    15 leaves split; register clock slew 11.8 to 40.0 ps at SS (run 17: up to 110.6)
   groute      12.2    setup -115.2 ps before repair, -22.1 ps after; hold +2.6 ps at FF; overflow 0
   droute      63.5    0 violations
   eco          2.9    see below
   final, gds   1.4

The ECO stage report (flow's extraction before and after):

.. code-block:: text

   setup WNS slow   -19.4 -> 5.7 ps
   hold WNS fast    -9.7 -> 0.3 ps
   hold WNS slow    -13.4 -> 26.8 ps
   slew pins at SS  15 -> 9
   clock slew SS    40.9 -> 40.9 ps
   cells sped up for setup 105   (8 given back for hold)
   cells slowed     489
   clock leaves     6
   cells sped up for slew 1

So the clock slew at the registers is within the limit's margin on the flow's extraction (run 19:
108.7 ps at SS), and 9 pins stay over their slew limit at SS (run 19: 37).

``make flat-timing`` on these databases: func at SS fails, setup -31.3 ps (run 19: -28.8 ps). The
derated views did not close the flat setup miss; its paths were not read in this run.

Top sign-off
----------------------------------

``signoff run signoff/acl_engine.toml -j 8 --record`` on run 20's databases, groups ended so far:

.. code-block:: text

   PASS  slack        36 of 36
   PASS  clocks       but for its pending row, which no longer has a miss under it (removed)
   PASS  ir           but for its pending row (removed): VDD 1.53%, VSS 1.37% (limit 1.6%; run 19 1.687% and 1.620%)
   OPEN  electrical   9 slew pins at SS, worst 326.5 ps at u_merge/_3290_/A (limit 320)
   PASS  lvs, routing, mutants, gatesim, bench, coverage, grid, power, macros, rtl, sdc, and the rest ended
   PASS  drc          on 504 of 2,520 windows, 2,736 s
   SIGNOFF FAIL acl_engine (not signed off): 26 passed; failed: ir, clocks; open: electrical

ir and clocks failed only on their pending rows, which no longer had a miss under them and are removed.
The run wrote its 18 figures to ``runs/signoff.csv``.

CI from a clean clone of ``f7f2642`` with an empty HOME: 49 passed, 0 failed, 11 min 17 s.

Not done in this run at the time of writing
-------------------------------------------

The top's whole sign-off (``make sources``, then ``signoff run signoff/acl_engine.toml -j 8 --record``)
was started on these databases and had not ended; the rest of ``make flat-timing``,
``make flat-skew``, ``make flat-ir``, the hand-off views and their check were not run. The figures
in the README's table therefore still come from run 19 except where this record gives new ones.
