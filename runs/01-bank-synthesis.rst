01: partition synthesis and the choice of E
===========================================

``make bank-synth`` (ORFS Yosys with the project's settings: CORNER=WC, LVT then RVT and SLVT, empty adder map, no ABC pre-pass, hierarchical, DFFHQx4 barred) was run with ``ENTRIES_PER_ROW`` at 3, 4 and 5 on copies of the RTL in the build folder.

.. list-table::
   :header-rows: 1

   * - E
     - Cells
     - Registers
     - Area with SRAMs (um2)
   * - 3
     - 8,779
     - 2,914
     - 9,753
   * - 4
     - 11,250
     - 3,667
     - 12,932
   * - 5
     - 13,842
     - 4,421
     - 16,114

The plan expected 24,000 cells a partition at E = 4. The partition synthesizes to less than half of that, so every setting leaves the total (four partitions and the top, 15,358 cells at E = 4) below the planned 108,000. E = 5 comes nearest, at about 71,000, and was chosen. No logic was added to reach a size. At E = 5 the 4,421 registers make four chains of 1,105 or 1,106, under the 1,500 limit.
