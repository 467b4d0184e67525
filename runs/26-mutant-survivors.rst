26: tests for the mutant survivors (slot_wrote, three-bit errors, a test-mode fill)
===================================================================================

The mutant check at ``bd4887c`` (``signoff run signoff/LEVEL.toml --only mutants -j 3``) left the three survivors that have been listed since run 21. Each changes a partition port or a register that no run of the engine bench reached:

.. code-block:: text

   acl_bank   note: survivor 15 (all): rtl/acl_bank_entry.sv:80: g_entry[3].u_entry.data_bit stuck at 1 in
              'single_bit | data_bit', in the logic of g_entry[3].u_entry.corrected_next
   acl_bank   note: survivor 91 (control): rtl/acl_bank.sv:141: slot_wrote stuck at 1
   acl_engine note: survivor 100 (control): rtl/acl_update_core.sv:399: u_update.u_core.fill_go inverted as the
              condition of 'if (fill_go) begin', in the logic of u_update.u_core.bank_fill_last

Survivor 91 holds a partition output that the top leaves open. Sign-off's bench may not reach inside the design (a ``dut.`` reference or a ``bind`` fails its design check), so no test of the engine can see it. Survivor 15 sets entry 3's corrected flag for a syndrome with odd parity that names no column. Only three or more inverted bits give such a syndrome, and ``INJECT`` plants two. Survivor 100 loads the top's fill range register in every cycle without a ``FILL`` command. In functional mode a partition takes ``wr_fill_last`` only with the start pulse, so nothing changes. In test mode its fill range sits behind a clock gate that passes every edge, and the running fill then follows ``FILL_RANGE``.

Fix
---

The RTL and the mutant draw were not changed. Three tests were added, each written from the Interface, which now also states the SEC-DED decode rule (Error injection) and that a running fill keeps its range when ``FILL_RANGE`` is written (Where requests meet):

- A partition bench, ``tb/acl_bank_tb.sv``, which sign-off runs as an extra bench of ``acl_bank``. ``test=offers`` checks ``slot_wrote`` in every cycle against commit offers held over cycles with and without a lookup. ``test=errors`` commits entry words with up to three inverted bits through ``wr_entry`` and checks every lookup and both error flags against the decode rule. It catches 91 and 15.
- In ``test=ecc``, three-bit errors in every slot of both pairs, with a syndrome that names no column and one that names a data bit. The bank SRAM model inverts the bits in whichever row holds the word that the bench names, so the request is the same on the RTL and on the netlists. The model then judges the results and the error counters, and with survivor 15 ``ENTRY_CORRECTED`` reads 2 where 0 is expected.
- In ``test=reset_core``, a fill of rows 0 to 255 of ``u_bank2`` in test mode, with ``FILL_RANGE`` moved to rows 0 to 96 right after the command. With survivor 100 ``FILL_BUSY`` reads clear 164 cycles after the command, where 256 rows take at least 256 cycles.

Each check was first run on a copy of the RTL with the mutant's change written in by hand (for 15, in every entry), and failed there. The first version of the SRAM upset landed only in idle cycles and at the row's address, and that run counted two mutants as caught (14 and 101, ``ram_enable`` stuck at 1) that sign-off otherwise sets aside because they change nothing but a RAM's idle pins. The upset now lands in any cycle without a write to that row, and ``test=ecc`` passes with ``ram_enable`` stuck at 1 and with an SRAM address bit inverted.

Results
-------

``signoff run signoff/LEVEL.toml --only bench,coverage,mutants -j 3`` at ``80bf7f2``, in ``/var/cache/mut/bank2`` and ``/var/cache/mut/top2``:

.. code-block:: text

   acl_bank    all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
               control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
               note: all: 100.0% by the design's own bench alone, which is what binds at a release
               note: control: 95.0% by the design's own bench alone, which is what binds at a release
   acl_engine  all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
               control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before (``bd4887c``)
     - After (``80bf7f2``)
   * - 15, partition, entry 3's corrected flag
     - survived
     - caught by ``test=ecc``
   * - 91, partition, ``slot_wrote`` stuck at 1
     - survived
     - caught by the partition bench's ``test=offers``
   * - 100, top, ``fill_go`` for ``bank_fill_last``
     - survived
     - caught by ``test=reset_core``
   * - Partition score, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - Top score, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20

The 12 runs took 20.9 s (partition) and 14.3 s (top) of processor time in sign-off's bench check (``rtl_simulation_s``), under the 40 s budget, and the partition bench's two runs took 0.1 s. On this shared machine the same runs vary by a few seconds from one check to the next. Coverage stayed at 100% of lines and branches at both levels. ``make sim`` passes 29 of its 31 runs, the two listed misses (``test_mode_one_edge_reset`` and ``offer_single_bank_held_rows``) failing as before. The new ``bank_offers`` and ``bank_errors`` runs pass.

Not checked
-----------

The partition bench does not count at a release, where the engine's bench alone catches 19 of the 20 control mutants of the partition (``slot_wrote`` stuck at 1 stays uncaught there), still over the limit of 14. Gate-level runs also use the changed SRAM model. ``signoff run signoff/acl_bank.toml --only gatesim`` on run 24's final partition netlist passed all 24 items (434 s). The top's gate-level runs have not been run with the new bench, because run 24 had not reached the top's final netlist.
