14: the top routed to GDS and its first whole sign-off
======================================================

``make top-gds`` from the global route of run 11 on the partition of run 09, with the stages as committed in ``964a451`` (the clock tree stage was run again for the report line of ``fda1b61`` and gave the same database, byte for byte), then ``make signoff-top`` (``signoff run signoff/acl_engine.toml -j 8``) and the project's own checks on the final netlists. Every stage ran on 8 threads.

Detailed route
--------------

The router needed eight passes and 2 hours 28 minutes, most of it in the first two, which reroute the whole top:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
   * - 0
     - 45.7 min
     - 8,510
   * - 1
     - 57.8 min
     - 1,181
   * - 2
     - 18.9 min
     - 869
   * - 3
     - 11.7 min
     - 63
   * - 4 to 7
     - 11.0 min
     - 5, 4, 4, 0

The route has 820 mm of wire and peaked at 19.4 GB. The partition's detailed route took 31 minutes on about a seventh of the area, so the top's time follows its area more than its cell count (43,252 instances, 67.0% of the free core).

The final stage first stopped on 46 parasitics lines whose net was not found. Repair had cloned the pending clock gate of the update core's pair 1 and named the clone after its original's full path (``clone_1_u_update/...``), and the SPEF reader finds no net under such a name. The final stage now gives clones a name without hierarchy, and it then ran clean.

Timing
------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS SS
     - TNS
     - Hold WNS FF
   * - global route (run 11)
     - -278.6 ps
     - -54.6 ns
     - -55.0 ps
   * - final, extracted
     - -433.9 ps
     - -61.8 ns
     - -71.2 ps

The worst path is the address leg to ``u_act0`` that run 13 traced: the unrepeated 265 um between the channels at x = 324 and 60 um now carries 87.9 fF, whose wire takes 770 ps. The same net gives the worst slew (1.586 ns at SS against 320 ps). Setup came out 155 ps worse after extraction than on global-route parasitics; the cause of that difference was not measured.

Flat timing across the hierarchy (``make flat-timing``, both final netlists and SPEF files, one corner a session):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - -433.9 ps
     - -63.2 ps
   * - func, FF
     - -125.3 ps
     - -70.1 ps
   * - shift, SS
     - met
     - -63.2 ps
   * - shift, FF
     - met
     - -70.1 ps

The worst paths across a partition boundary are the update writes into ``u_bank3`` (-273.8 ps, ``bank_entry[196]`` to ``wr_entry_q[196]``) and, for hold, the priority results of ``u_bank1`` into the merge (-16.3 ps). The worst hold paths inside the top are scan paths between neighbouring registers (``lookup_key[59]`` to ``lookup_key[100]``, SI pin).

Clock skew across the hierarchy (``make flat-skew``) is 223.9 ps at SS and 169.1 ps at FF against 100 ps. The partitions' registers come out 60 to 100 ps before the top's at SS:

.. code-block:: text

   group                     pins   earliest     latest       mean
   SRAM (top)                   8      685.0      859.4      779.8
   top                       3108      719.4      859.9      798.5
   u_bank0                   4421      666.0      743.1      712.4
   u_bank1                   4421      693.5      770.6      739.8

The top's tree was balanced to the partition's insertion delay at its clock tree stage (285 ps at SS), and the partition's own gated branches were not yet balanced in run 09.

Project checks on the final netlists
------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - PASS: 4 partition chains, and all 20 top chains through the four partitions
   * - ``make reset-x``
     - PASS: 8 of 8 control outputs known after reset
   * - ``make check-top-final``
     - PASS: pin sides, order and tracks, 3,198 scan registers and none without scan
   * - ``make flat-ir``, routed grids of both levels, 1.25 times the virus
     - FAIL: 4.89% on VDD and 5.99% on VSS (limit 3%), worst at (518, 47 um) in the top's spine centre; the partitions' rails reach 2.96% on VDD and 4.23% on VSS. Virus power 187.3 mW, 132.0 mW of it the SRAM estimates; 25 minutes on 4 threads
   * - ``make handoff``
     - 9 files: GDS, LEF, Liberty at three corners (one corner a session), netlist, SPEF and SDC of the top, and the partition's netlist and SPEF. The typical view needed the top's typical Liberty list, added to ``flow/acl_engine/config.mk`` after this run's stages; synthesis with it gave the same netlist

Sign-off
--------

The whole run (``signoff run signoff/acl_engine.toml -j 8``, patience 4) took about 1 hour 45 minutes on a machine shared with the partition's rebuild, 98 minutes of it in the DRC's 504 windows. It ended ``SIGNOFF FAIL``, with 22 groups passed:

.. code-block:: text

   PASS  lock, design, size, equiv, parasitics, corners, placement, grid, constrained, exceptions,
         sdc, bench (15 items), power, gatesim (22 items), macros, coverage, rtl, lvs, mutants,
         routing, drc (504 of 2,520 windows), goals
   FAIL  slack        setup/func/SS -433.9 ps, 693 of 8,429 endpoints; hold/func/FF -70.1 ps, 568 endpoints;
                      hold/func/SS -63.2 ps on scan paths; output_hold/func/FF -2.4 ps
   FAIL  clocks       port_skew/func/SS 74.2 ps (limit 44.4), 72 of 296 port registers;
                      slew/func/TT 204.9 ps (limit 60) at u_merge/action_address[43], 26 pins
   FAIL  electrical   slew/func/SS 141 pins, worst u_act0/wire18659/A 1.586 ns (limit 0.32);
                      capacitance 5 pins, worst 34.2 fF (limit 23.0)
   FAIL  ir           drop/VDD 2.48 %, drop/VSS 7.43 % (limit 1.6), 52 mV at the clock buffers of u_ind0's table
   FAIL  structure    8 unread inputs not listed: ahb_hburst[2:0], ahb_hprot[3:0], ahb_htrans[0]
   FAIL  crossings    16 partition scan inputs with no [[crossing]] entry in the functional mode
   ERROR record       runs/signoff.csv has no row for acl_engine
   OPEN  levels       acl_bank: the partition's whole run (run 09) ended OPEN

The run was made without ``--record``, so ``runs/signoff.csv`` has no row for the top yet, and the record check cannot pass until a whole run writes one.

The last two were gaps in the sign-off configuration, not in the design. The slave ignores burst type and protection by design, and uses only the top bit of HTRANS, and the partitions' scan inputs reach only scan inputs that ``scan_en`` = 0 deselects. Both are now listed with their reasons, and ``signoff run signoff/acl_engine.toml --only structure,crossings`` passes them (7 of 7 items each). The drop peaks in the spine centre (587, 49 um), in the densest patch of the top's logic in the layout picture, fed from 48 bumps on each net; the top's grid there was not changed in this pass.

Not checked
-----------

The top was built on the partition of run 09, not on that of run 12, and the views of run 12 were not read at the top.
