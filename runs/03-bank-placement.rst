03: partition placement and repair at 888.8 ps
==============================================

``make bank-place bank-repair`` at E = 4 (scan flops swapped in, ideal clocks, port budgets of 460 ps in and 420 ps out).

The first repair stopped on hold:

::

    [INFO RSZ-0046] Found 1245 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3161 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The SRAM Liberty asks 50 ps of hold on about 1,100 input pins at every corner, and the row buffer drives the write data pins with about 23 ps of clock to output at FF. The platform bars the HB delay cells, and a BUFx2 gives under 10 ps at FF. The hold pass now frees ``HB*xp67`` for that pass alone.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS (flow)
     - Setup WNS (func)
     - Hold WNS FF
     - Hold buffers
     - Utilization
   * - repair, before
     - 
     - 
     - not reached
     - 3,161, stopped
     - 
   * - place.odb
     - -39.8 ps
     - +73.0 ps
     - -13.8 ps
     - 
     - 52.6%
   * - repair.odb
     - +2.1 ps
     - +163.2 ps
     - +4.7 ps
     - 1,241
     - 53.2%

The worst flow path at placement was ``scan_en`` fanning out to 3,667 scan-enable pins. It exists only in the flow's merged mode, which leaves the test inputs free. The worst functional register path, the row address fanning out to the SRAM address pins, had +248.5 ps. At E = 5 (run 06) the same flow gives +88.7 ps and +10.3 ps of hold at 54.0% utilization, with 21,450 instances.

Not checked: clock tree, routing, extracted timing and the shift mode.
