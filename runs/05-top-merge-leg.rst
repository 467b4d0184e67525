05: top placement missed timing at the merge compare
====================================================

``make top-place top-repair`` at E = 5 with four action SRAMs and the 13-cycle pipeline, on the partition's views. The first top run (E = 4) had stopped on its own checks: ``rst_n`` had no input delay, so the synchronizer's first stage was unconstrained, and the scan ports were timed across the die at the functional period. Both were fixed in the constraints (``rst_n`` keeps its bounded delay with an input delay of 0; scan ports are false paths for setup in the flow and in sign-off's functional mode, and are timed at 10 ns in shift).

At E = 5 the top repaired to -141.5 ps (TNS -4.9 ns), hold +10.0 ps, 66.1% utilization:

::

    u_merge/g_pair[1].probed_bank (QN 64.7) -> 2 buffers -> AND2 -> AO21 -> BUFx8 -> wire BUFx12f
    (143.2) -> XOR2 -> AND3 -> OA211 -> 2 x BUFx12f (64.5, 78.3) -> OR4 (68.9) -> 5 buffers ->
    NOR2 -> AO21 -> u_merge/action_address[41] D: arrival 971.7 ps, required 830.2 ps, -141.5 ps

About 400 ps of the 972 ps is repeated wire. At E = 5 the partitions are 258.8 um wide, so the farthest partition port is about 560 um from the spine centre, not the plan's 450 um, and the pair compare followed that leg in the same cycle. The partition's port budgets were raised to 530 ps in and 490 ps out for the same reason. The fix is run 06.
