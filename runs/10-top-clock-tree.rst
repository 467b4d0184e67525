10: the top's clock tree, balanced to the partitions
===================================================

``make top-cts`` on the top placed and repaired against the routed partition's views (run 09). The views carry the partition's own tree, 285 ps at SS and 167 ps at FF from its clock pin to its registers' mean, so the top must clock each partition pin that much before its own registers.

The tree builder alone does not give a usable tree here. Its registers sit in a band about 1,070 um wide and 70 um high along the spine, and its H-tree reaches them through 12 to 17 buffers, 616 ps at SS, with the free registers spread from 519 to 723 ps. It also builds a separate tree for the 39 clock gates out of delay buffers with little wire, which scale differently from the register tree's wire-heavy buffers between SS and FF. After balancing at SS alone, hold at FF missed by up to 205 ps on 3,363 endpoints, and setup by 265 ps. Options of the tree builder (``-balance_levels``, ``-no_insertion_delay``, buffer distances of 150 um, larger clusters) each left the same structure (trial runs in a scratch folder, not kept).

``flow/acl_engine/cts.tcl`` therefore builds the tree in steps:

#. The tree builder runs on the registers and clock gates, with the SRAM and partition clock pins taken off the net.
#. Each clock gate of ``clk`` is hung on a register-tree net chosen for its registers' arrival, through a buffer beside the gate and a second one beside the tapped net, and the builder's own gate tree (66 buffers) is removed.
#. ``flow/clock_balance.tcl`` pads each of the 135 leaves of the register tree with BUFx4 cells at its input until its registers' mean reaches the latest leaf's (three rounds, about 24 ps a pad).
#. Each partition is driven from the clock port through repeaters and padded until its registers, 285 ps behind its pin, meet the top's mean. Each SRAM clock pin gets its own buffer, tapped on the tree as in the partition, and the macros are padded again once the registers have moved.

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS insertion
     - SS mean
     - FF mean
   * - top registers (3,108)
     - 736 to 923 ps
     - 871.0 ps
     - 525.5 ps
   * - partition registers (pin + 285 / 167 ps)
     - 797 to 872 ps
     - 864.8 ps
     - 519.6 ps
   * - SRAMs (6 pins)
     - 761 to 880 ps
     - 869.0 ps
     - 542.9 ps
   * - clock gates (39)
     - 643 to 808 ps
     - 777.4 ps
     - 468.2 ps

After the tree the top missed setup by 147.5 ps and hold by 62.7 ps; the stage's repair ended at -69.7 ps setup (TNS -750.7 ps) and +7.8 ps hold at FF, with 2,782 hold cells, in 28.8 minutes on 8 threads. The worst path is the edge 13 decode behind ``u_act1``: the SRAM's read and decode take about 480 ps beside it, and five repeaters carry the result about 400 ps to ``u_merge/sram_bad[1]``, which is placed toward the spine. Clock slew at some register pins reads up to 158 ps at SS (``u_merge/action_address[43]``, the handshake's request synchronizer), which will fail sign-off's 60 ps at TT.

What remains is an insertion of about 870 ps, twice the partition's, and an unexplained uniform shift of 40 ps of every register when the SRAMs are hung on the tree, which the final padding of the macros absorbs.
