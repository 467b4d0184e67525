25: views with an 80 ps input edge, rebuilt from an empty build/ (stopped)
=========================================================================

Branch ``view-input-edge`` (run 23's views and ``c375ec6``'s slew guard in the top ECO), merged
with ``bd4887c``, was started with ``make top-final NUM_CORES=4`` from an empty ``build/`` beside
run 24, whose 8 threads left 4 of the machine's 15 cores to it. Four threads rebuild every stage,
so this run is not comparable stage for stage with an 8-thread run, only in its figures.

.. code-block:: text

   level  stage     minutes  result
   bank   droute       70.0  0 violations
   bank   eco           1.3  setup -7.1 -> +5.7 ps, hold +7.7 ps (the 8-thread figures)
   top    cts           8.0
   top    groute       23.8  setup -36.6 ps at SS (TNS 2,419.8 ps), hold +0.4 ps at FF, overflow 0,
                             43,287 instances, SLVT 16.1% (run 23's figures)

Detailed routing of the partition took 70 minutes against 15 alone on the machine, and run 24's
took 38 minutes beside this run. At that rate the top's detailed route and ECO would have ended
after the working session's end, so the run was stopped at the top's detailed route, and the slew
guard of ``c375ec6`` is still not seen to work on a built top.

The views' two new checks (a slow-edge margin under the ideal one, and a view with no data input
given its limit) were not seen to fail. Given constraints with a 200 ps edge on every data input,
the view stage stopped first at its older check, with 792 of 1,588 arcs not reproduced by the path
search, and a negative edge is refused by OpenSTA (STA-0572).
