23: partition views at an 80 ps input edge (trial)
==================================================

Run 21's flat timing missed setup at SS by 31.3 ps on 32 paths into partition inputs, while the
top's sign-off on the partition views passed. The views' setup arcs were scalars taken at the
partition's own sharp input edge, and they carried no maximum transition, so the top's repair let
slow edges reach the partitions' pins (up to 409 ps on run 21's routed top, 420 pins over 100 ps),
and the partition's first hold cell then took 368.4 ps where its view allowed 108.0 ps.

On branch ``view-input-edge``, ``flow/derated_view.tcl`` writes each data input's setup arc as a
two-point table over the constrained pin's transition (0 and 80 ps), from the derated margins at an
ideal edge and at an 80 ps edge, and gives every data input ``max_transition : 80.0``. Hold arcs stay
at the ideal edge, where they are shortest. The ideal-edge values are byte for byte run 21's. At an
80 ps edge the setup arcs are longer by 16.9 to 31.0 ps at SS, 13.0 to 30.1 at TT and 9.6 to 27.6 at
FF, over 405 input groups. The script stops when no pin or table was written, or when a slow-edge
margin is more than 0.5 ps under the ideal one.

Timed with the new views, run 21's routed top read -30.9 ps at ``u_bank0/key[76]`` (flat -31.3),
so the views now agree with flat timing on that path, and 747 slew violators.

Run
---

The build was a copy of run 21's, so the partition was run 21's, and the top was rebuilt from
synthesis at the pinned 8 threads.

.. code-block:: text

   stage    minutes  result
   repair       0.5  1,209 slew violations found (run 21: 21), 4,015 buffers inserted
   groute      10.9  setup -36.6 ps (run 21: -22.1), hold +0.4 ps, overflow 0
   droute      63.7  0 violations
   eco         47.6  2 nets buffered; setup -46.9 -> +5.4 ps, hold -9.7 -> +0.8 ps, 5 slew pins
   final        1.5  partition input slews worst 75.9 ps (20 pins over 60, none over 80)

``make flat-timing`` on that database passed every mode and corner: func setup +9.7 ps at SS (run 21:
-31.3), hold +24.1 ps at SS and +2.0 ps at FF, and shift at SS and FF. Flat skew was not run.

The 5 slew pins came from the ECO's own hold pass, which slowed
``u_update/u_core/g_pair[0].u_pair/bank_commit[0]`` (an ``SDFHx1`` from LVT to RVT). Its QN drives
four loads and reached 326 ps against 320, and the slew pass skips cells that the hold pass slowed.
``c375ec6`` undoes a hold or clock leaf swap that raises the count of slew violations. The ECO with
that guard was started on this build and lost when the machine stopped, so the guard has not been
seen to work here. Run 25 repeats the branch from an empty ``build/``.
