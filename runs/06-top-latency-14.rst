06: one spare cycle spent at the merge input
============================================

The plan kept two spare latency cycles for repair after layout. Run 05 showed the need for one: edge 10 now only registers the partition results at the spine centre, and the pair compare, the pending-action check and the action SRAM choice moved to edge 11. The latency is 14 of the allowed 15. The update protocol's pipeline model was rerun with the new edges: it passes with a 10-edge drain and fails with 9, so the 12-cycle drain keeps 2 edges of margin.

.. list-table::
   :header-rows: 1

   * - Top, repaired
     - Latency
     - Setup WNS
     - TNS
     - Hold WNS FF
     - Utilization
   * - Run 05
     - 13
     - -141.5 ps
     - -4,890 ps
     - +10.0 ps
     - 66.1%
   * - Run 07
     - 14
     - -14.8 ps
     - -15.8 ps
     - +10.1 ps
     - 66.1%

The worst path is now the action decode at edge 13, from ``u_act0`` to ``u_merge/sram_good[0]``, inside 5% of the period. SLVT is 14.0% of the top's instances and 18.9% of the partition's.

Not checked: clock trees, routing, extracted timing, the shift mode and the FF corner's hold after the tree.
