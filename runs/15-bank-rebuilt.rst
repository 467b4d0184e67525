15: partition rebuilt at 8 threads with the routing margins
===========================================================

``make bank-gds bank-abstract`` at the pinned 8 threads from the synthesized partition, with the stages as committed in ``8b2830f``, then ``signoff run signoff/acl_bank.toml -j 4 --record``. Against run 12, which ran every stage at 4 threads, the repair at global route now keeps 10% slew and capacitance margin and 20 ps of hold margin, taken from run 12's two misses (one pin 0.4 ps over its slew limit, and 13 ps of hold lost on SRAM write data from global route to extraction). The machine was shared with the top's sign-off throughout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - TNS
     - Hold WNS FF
     - Utilization
     - Instances
   * - clock tree
     - +12.2 ps
     - 0
     - +9.2 ps
     - 52.2%
     - 23,717
   * - global route
     - -5.9 ps
     - -5.9 ps
     - +13.1 ps
     - 53.1%
     - 
   * - final, extracted
     - -7.1 ps
     - -8.4 ps
     - +7.7 ps
     - 53.1%
     - 26,661

The clock tree stage gave the same tree as run 12 (220 pads, 1,510 hold cells, 37.4 ps register skew at SS), so the thread count did not change it. The repair at global route added about 2,900 cells with its margins, and setup there went from +9.6 ps in run 12 to -5.9 ps. The hold margin is the likely cost, since the two endpoints that fail at sign-off are port paths into ``fill_first_q`` behind ``u_fill_gate``, which also failed in run 09 before the setup margin existed; this was not measured apart. Detailed route took 54 minutes and seven passes (4,336, 481, 334, 9, 5, 5 and 0 violations).

Sign-off
--------

The whole run took about 40 minutes on 4 cores, most of it in its DRC (73 of 364 windows) and mutants. It passed 25 groups, DRC, LVS, routing, equivalence, bench, gate simulation, coverage and mutants among them, and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  clocks       port_skew/func/SS 22.3 ps (limit 44.4), slew/func/TT 41.2 ps (limit 60)
   PASS  ir           drop/VDD 0.342 %, drop/VSS 0.293 % (limit 0.8) at 40.5 mW
   PASS  electrical   slew/func/SS worst place2120/A 300.1 ps (limit 320)
   OPEN  slack        setup/func/SS -6.9 ps, wr_row[7] to fill_first_q[7], 2 of 10,179 endpoints;
                      hold/func/FF +10.3 ps
   FAIL  electrical   nothing fails under the pending row acl_bank:electrical: remove the row

The electrical failure was the stale pending row of run 12, now removed, so with the present list the run ends OPEN on the two setup endpoints alone. The hold margin closed hold (from -5.9 to +10.3 ps) and the slew margin the slew miss (from 320.4 to 300.1 ps).

Not checked
-----------

The top was not rebuilt on this partition. Its insertion delay from the clock pin was not measured against run 12's before the views were written.
