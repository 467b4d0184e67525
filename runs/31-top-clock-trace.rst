31: the top's clock arrivals from the tree stage to the final database
======================================================================

Run 31 traces why the top's tree, balanced to a 30.1 ps register spread at its stage, ends with
its registers and SRAM clock pins spread over 145 ps once extracted, and why a partition input
that keeps +52.3 ps of hold at FF after the first global route ends the ECO at -1.1 ps. It reads
run 30's databases (the main line's flow, the same top as run 28 byte for byte) with
``scripts/clock_trace.tcl``, which lists the slow-corner clock arrival at every register and SRAM
clock pin of the top and the arrival at each cell of a chosen pin's clock path, on the placement
estimate that the tree stage balances on, on a global route that it makes itself (here of the
global route stage's database after its first repair and route, written by a copy of that stage),
or on the extracted SPEF. The layers
of the trunk nets come from the final DEF by ``scripts/net_layers.py``.

Arrivals at SS
--------------

.. code-block:: text

   parasitics                                     top's 3,118 register and SRAM clock pins
   tree stage, placement estimate (cts.odb)       538.4 to 568.5 ps
   global route after the first repair            489.3 to 578.9 ps
   final database, extracted SPEF                 425.3 to 570.4 ps

   pin                                   estimate         global route     final
   u_act2/u_ram/clk (action SRAM)        540.8            489.3            425.3
   u_act1/u_ram/clk (action SRAM)        547.3            498.0            450.3
   u_merge/g_sram[2] write data (39)     553.4 to 553.7   521.1 to 522.2   457.2 to 458.0
   u_ind1/probe[0] register              539.6            -                531.8
   u_bank2/clk (partition pin)           293.0            -                317.8

From the estimate to the final database, 1,735 of the 3,118 pins move by less than 10 ps, 1,036
come 10 to 30 ps earlier, and 347 come 40 to 116 ps earlier. Those hang on the far taps of the
register trunk: the action SRAMs and the merge's write data registers. The partition pins move the
other way, 24.8 ps later at SS.

Stage by stage
--------------

The register trunk has a ``BUFx16f`` every 95.5 um, the partition trunk one every 81 um. From the
input of one trunk buffer to the next:

.. code-block:: text

   trunk                       estimate          global route   final
   register trunk, east        48 to 50 ps       43 ps          33 to 38 ps
   partition trunk to u_bank2  40 to 46 ps       -              44 to 50 ps

``scripts/net_layers.py`` on the final DEF: every register trunk segment runs 94 to 96 um on M6,
every partition trunk segment 80 to 81 um on M6 (138 um for the last shared one), the clock root's
net 49 um on M6 and 60 um on M7, and the chains hung down to the action SRAMs 68 to 98 um on M5 or
M7. The tree stage estimates every clock wire as M5 (``set_wire_rc -clock -layer M5``), whose
resistance in the platform's layer table is 0.0193 against M6's 0.0119 and M7's 0.0125. On the
register trunk and the SRAM chains the routed wire is therefore faster than the estimate, and
every stage adds to the lead of the far taps. The partition trunk lies on M6 too, yet comes out 4
to 8 ps a stage slower than the estimate. That was not traced further: the trunk runs 5.4 um
below the partition row's halo, and the coupling to its neighbours there is the first thing to
read.

Hold into the partitions
------------------------

The path that ends the ECO at -1.1 ps at FF is ``u_ind1/probe[0]`` through an inverter and a
``BUFx2`` into ``u_bank2/key_valid``, every cell already of the slowest flavour. On the first
global route it had +52.3 ps of hold at FF, and no partition input had less than +46.9 ps
(``key_row[3]`` at ``u_bank2``, ``wr_row[3]`` at ``u_bank1``). In the final report the partition
pin is clocked at 228.6 ps at FF and the launching register at 286.5 ps. So the hold at the
partition inputs is lost to the same misestimate as the skew: the partition pins come later and
the register trunk's taps earlier than the tree stage balanced them.

Trials stopped
--------------

- A hold margin of 20 ps on global-route parasitics for the top (``2699802``, reverted in
  ``dbe7a38``). Its second repair found 1,718 endpoints under 20 ps, all of them the top's own
  registers and none a partition input, and made no step in 45 minutes on global-route
  parasitics. It could not have reached the partition inputs, which lose their hold after global
  route.
- Balancing the tree on a global route of each round instead of the placement estimate, run by
  hand on run 30's repaired database at 4 threads. Round 1 left the groups from 515.0 to 538.5 ps
  on global-route parasitics, taking 6 minutes a round. It was stopped, because the global route
  moves the partition trunk the other way from the extraction (the partitions as built were 24 ps
  earlier there than on the estimate, and they end 24.8 ps later), so a tree balanced on it would
  still miss once extracted.

What comes next
---------------

The tree stage needs arrivals that hold once routed. The trunk nets are the project's own, placed
by script, so they can be given their layer (M6 along the spine, as the router chose) and the
estimate that layer's resistance, or be routed and extracted before the balancing rounds time
them. The partition trunk's slower stages must be read first. Flat skew and the hold at the
partition inputs stay open in ``signoff/pending`` until then.
