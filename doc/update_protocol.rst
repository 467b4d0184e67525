Update protocol
===============

Rules are changed while the lookups run. Software stages a bucket in the row buffer of a pair, and a commit writes it into a free row, points the logical bucket at that row, and writes the row's actions. Commands reach the core through a four-phase handshake from the AHB-Lite slave. The protocol was checked with two Murphi models before the update engine's RTL was written. Ports, registers and command fields are specified in the Interface page, and the pipeline edges in the Plan page (section "Units and pipeline").

Handshake
---------

The AHB half (``hclk``) and the core half (``clk``) exchange two levels, the request and the answer, each through a two-flop synchronizer. A transfer goes through four phases:

1. The slave loads the address and data registers and raises the request. It does this only while both the request and the answer it sees are low.
2. The core half sees the request, executes or refuses the command at once, and raises the answer with its status (OKAY or ERROR) and read data.
3. The slave sees the answer, ends the transfer with that status (``ahb_hreadyout`` high, ``ahb_hresp`` from the status), and drops the request.
4. The core half sees the request low and drops the answer.

The status and read data stay constant while the answer is high, so the slave can sample them in ``hclk`` without a further synchronizer. Neither synchronizer is reset.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Flop
     - Domain
     - Reset
   * - Request
     - ``hclk``
     - Cleared by the slave's synchronized reset
   * - Address and data registers
     - ``hclk``
     - None. They load only in phase 1
   * - Data-phase state
     - ``hclk``
     - The slave's synchronized reset ends the transfer in progress, but not one taken at the edge before
   * - Answer, status and read data
     - ``clk``
     - Kept through a core reset until the request is low
   * - Request and answer synchronizers
     - both
     - None

Commit sequence
---------------

A commit is accepted when the core half answers it with OKAY. The sequence then runs without software:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - What happens
   * - Offer
     - From the first edge after acceptance, the row write is offered to every named bank at each edge. A bank takes it at an edge at which no lookup launches its address there (edge 5 of that lookup). The lookup always wins. A bank samples the offer at the same edge as the probe of a lookup (edge 4), and both come from top registers, so the engine knows at that edge which banks write at the next one and ends the offer there. Each named bank therefore writes at most once.
   * - Kept bank
     - If both banks wrote at that edge, the preferred bank's copy is kept. The other copy is a dead row that nothing points to. The slot port (``slot_wrote``) reports a write one cycle after it, too late for the next two steps, so the engine does not use it.
   * - Pending-action register
     - Loaded at the edge of the row write with the E staged actions, tagged with the kept {bank, row}.
   * - Pointer write
     - At the next edge. A pointer read at the same edge returns the old pointer.
   * - Action writes
     - From the pointer-write edge on, at each edge at which no lookup samples the action SRAM of the kept bank. The merge register loaded at edge 11 tells the engine one cycle ahead which action SRAM the next edge reads, if any. The register is released at the edge of the last write.
   * - Drain
     - 12 edges after the last action write, ``COMMIT_BUSY`` clears and ``LAST_BANK`` is set (done).
   * - Row reuse
     - After software has seen done, it frees the old row and the named row that was not kept, before its next commit to the pair.

Each bank partition has its own action SRAM (``u_act``\ N for ``u_bank``\ N), so a lookup that wins in the other bank of the pair does not hold off the action writes. Only keys that win in other rows of the kept bank can delay them.

A lookup compares its winner's {bank, row} with the pending-action register of the winner's own pair at edge 11, using the register's value before that edge. On a match it carries the register's action down the pipeline and reads no action SRAM. An action write and the release at the same edge therefore cannot leave a lookup without its action: a lookup that compares at that edge still sees the register, and one that compares later reads the SRAM written at that edge.

Each pair has its own pending-action register, and the bank bit of its tag is local to the pair (0 for the first bank). The two tags can therefore hold the same {bank, row} while both pairs commit, and a winner is never compared with the other pair's tag.

When the offer is taken at the first edge, a key sampled three or more cycles after the edge of acceptance reads the new pointer and returns the new rule, whatever the traffic. The model also checks that no key sampled earlier returns a rule that was never live for its bucket while it was in flight. Only done, and with it the next commit to the pair, waits for the action writes.

Software must name a free row in every bank that has one, and must free the old row and the unkept named row of a commit before it commits to the pair again. At most one bank of a pair is probed at an edge, so when both banks are named the offer is taken at its first edge. With the rows freed, a pair holds 256 live and 256 free rows at every commit. A bank with no free row then holds 256 live rows, so the other bank holds none, and the bank named alone is never probed. The engine cannot keep the bound by itself, because the lookup always wins and the pipes have no back-pressure. Rows that software still holds after done are neither live nor free, and without the rule they let one bank be full while the other bank still holds live rows.

If software names a bank alone while that bank holds live rows, the offer waits for an edge at which no lookup probes that bank, and keys of those rows can hold it off without bound. ``OFFER`` then reads 1, ``LOAD`` on the pair and every write of the staged actions are refused, and the new rule is not in effect until the offer is taken. Two cases leave held rows at a commit. After a core reset, software holds rows for the recommit, but lookups are disabled until it is done, so no key probes either bank and the recommit is taken at its first edge. After an AHB reset, lookups stay enabled and software holds up to three rows of the commit it cannot judge, so the recommit of that bucket is the one commit that can wait as above.

Pointer initialization
----------------------

``POINTER_INIT`` writes the 256 pointers of a table one a cycle, from bucket 0 to bucket 255. A lookup that reads a pointer at the edge of the last write still reads the old row 3 edges later and its action 10 edges later. ``POINTER_INIT_BUSY`` therefore stays set for 12 edges after the last pointer write, as a commit waits before done, and a commit to the table's pair is refused until it clears. A commit can then write a row that the initialization left free only after every lookup that read an old pointer has read its action.

Resets
------

A core reset (``rst_n``) discards the lookups in flight, aborts the commit and every fill, clears the pending-action register, the done report and ``LOOKUP_ENABLE``, and keeps every SRAM and the indirection tables. A commit aborted after its row write leaves the pointer old or new, and a new row may have no actions in its action SRAM, because the pending-action register is lost. While ``LOOKUP_ENABLE`` is 0 every key returns hit 0 and error 1 and probes no bank, so no key can reach such a row. Software learns of the reset from ``LOOKUP_ENABLE`` in ``CONTROL``. For every commit that it had seen accepted but not done, it keeps the old row and both named rows, commits the bucket again with other free rows, and frees the rows it no longer needs when that commit is done. Only then does it set ``LOOKUP_ENABLE``.

During a core reset the core half answers every request at once with ERROR and executes nothing. An answer that it raised before the reset keeps its status and read data until the request drops. A request therefore never survives a reset, and none is executed twice.

An AHB reset (``hresetn``) clears the request and ends the transfer on the bus without an answer. A command that the core half had already accepted runs to completion. The slave does not start a new request until the handshake is idle again (see the decisions below). Software cannot tell whether a commit ended by ``hresetn`` was accepted, so it treats the bucket like one whose commit a core reset interrupted, except that lookups stay enabled: the engine was not reset, so the pointer and the actions stay consistent. The recommit is refused with ERROR until the first commit, if it was accepted, is done. Software keeps the rows of a fill ended by ``hresetn`` reserved until ``FILL_BUSY`` reads 0.

Decisions
---------

The first four decisions were made for the plan and are checked by the models. Decisions 5 to 11 were needed to write the models, and decisions 12 to 14 came from the third design review. The RTL must follow all of them.

.. list-table::
   :header-rows: 1
   :widths: 4 52 44

   * - No.
     - Decision
     - Reason
   * - 1
     - A core reset clears ``LOOKUP_ENABLE``. While it is 0 every key returns a miss with the error bit set and probes no bank. Software sets it after recommitting every bucket whose commit a reset interrupted.
     - The pending-action register is lost with the reset, so a new row can lack its actions.
   * - 2
     - A commit to a pair whose previous commit is not done is refused with ERROR. ``LOAD`` and ``COMMIT`` are refused while a fill or an untaken offer uses the pair's row buffer. A write of the staged actions is refused while either pair has an untaken offer, and taken while a fill runs. ``FILL`` is refused on a partition that is filling or whose pair has an untaken offer.
     - The row buffer is what a fill or an offer writes. The staged actions, shared by both pairs, are what an offer copies at its row write, and a fill never reads them.
   * - 3
     - An AHB reset clears only the request. The address and data registers have no reset and load only while the request and answer are both low. The core half keeps its answer, status and read data through a core reset until the request drops.
     - A core reset must not replay or lose an answer.
   * - 4
     - The slave takes an address phase while its synchronized reset is asserted, as an idle slave would. Such a transfer waits with ``ahb_hreadyout`` low until that reset ends.
     - The first transfer after ``hresetn`` rises must be served.
   * - 5
     - No register but the slave's synchronizer takes ``hresetn``. The synchronized reset ends the transfer in progress and clears the request before the next transfer can be taken. The slave raises the request three ``hclk`` edges after it loads the data, and only if its synchronized reset is high at each of them.
     - Counterexample ``hreset_short_pulse``. A master resets ``HWDATA`` with ``hresetn``, so data taken near the assertion may be the reset value, and the third edge sees the sample of ``hresetn`` taken one cycle after the data.
   * - 6
     - After the slave's synchronized reset ends, the slave keeps the request low for 6 more ``hclk`` cycles (12 ns). The core half needs at most 4 ``clk`` cycles (3.6 ns) to see the request fall and drop its answer, and the answer needs 3 ``hclk`` cycles (6 ns) to reach the slave, so the handshake is idle before the slave can raise the request again.
     - Counterexample ``hreset_answer_in_flight``. It rests on the two clock periods and must be rechecked if either changes.
   * - 7
     - The pending-action compare and capture are at edge 11, with the register's value before the edge. The last action write and the release are at the same edge.
     - No lookup can miss both the register and the written SRAM word.
   * - 8
     - ``LOOKUP_ENABLE`` is sampled at edge 2, with the pointer read. A key that samples it at 0 returns a miss with the error bit set even if software sets it while the key is in flight.
     - A key must not probe with a pointer it may not use.
   * - 9
     - The pointer is written at the edge after the row write, and the first action write may be at that same edge.
     - The shortest sequence the plan allows, and the hardest for the drain.
   * - 10
     - Software frees rows only after it has read done in ``STATUS``. The models let it free them, and commit into them again, at the very edge of done.
     - The worst case for the drain.
   * - 11
     - Software needs a free row in some bank for every recommit. At this size two resets in one commit can use them all, so the message model allows at most two resets per run.
     - Each core reset in a commit holds up to two more rows until the recommit is done.
   * - 12
     - The engine tells the banks that take an offer from the probes that it sends at the offer edge, ends the offer at that edge, and loads the pending-action register at the row write without waiting for ``slot_wrote``.
     - Design review, third review, case 1: an engine that offered until the slot answer returned let the unkept bank write as well.
   * - 13
     - Software frees the old row and the unkept named row of a commit before its next commit to the pair.
     - Design review, third review, case 2: rows held after done let a bank named alone be probed, which breaks the 20-cycle bound.
   * - 14
     - ``POINTER_INIT_BUSY``, and with it the commit refusal, is held for 12 edges after the last pointer write.
     - Design review, third review, case 9: a commit accepted at the edge after the initialization could rewrite a row that lookups with the old pointer still read.

Models
------

Both models are in ``formal/`` and run with ``make model``, which calls ``formal/Makefile``. It generates each verifier with ``rumur``, compiles it with ``cc -O2 -mcx16 -lpthread``, runs it with 4 threads under a 300 s limit, and fails if a model reports an error, runs out of time or cannot be built. Logs are in ``build/model/``.

Message model
~~~~~~~~~~~~~

``formal/update_messages.m`` has one pair of two banks with 3 rows each, two logical buckets, the indirection table, the action SRAM of each bank, the four-phase handshake and software. Each unit is a set of rules that can fire in any order, so the two clock domains and the synchronizers take any relative timing. A message that a unit does not expect in its state fails an assertion. ``hresetn`` and ``rst_n`` can each be asserted and released at any step, with at most two reset pulses in a run. The ``hresetn`` port, its synchronizer stage and the slave's synchronized reset are modeled separately. The slave takes the data only while its master waits and raises the request in a later step, which may come after ``hresetn`` but not after the synchronized reset.

Software issues ``LOAD``, ``COMMIT``, ``FILL``, ``STATUS`` reads and ``LOOKUP_ENABLE`` writes at any time, keeps its own record of which rows it holds for which bucket, and follows the rules above. It commits bucket 0 only, and bucket 1 stays in its first row, so a commit of bucket 0 must never touch it. Only bank 0 is filled.

It checks:

- ownership: each bucket's pointer names a row that software holds for that bucket, and a row that software holds for no bucket is named by no pointer, pointer write, commit or fill;
- data: while ``LOOKUP_ENABLE`` is 1, each bucket's row holds that bucket's rule, and its action is in the action SRAM of the row's bank or in the pending-action register;
- handshake: every transfer ends with the answer to its own request, no request is executed twice, and OKAY is given only for an executed command;
- deadlock freedom: from every state, every transfer, commit and fill can end and the handshake can return to idle. Once the reset budget is spent this has to happen without a further reset.

The action write may wait any number of steps for its SRAM, so the model does not depend on which lookups hold it off. It leaves out: the pipeline timing (the pipeline model has it), repeat fills and ``STOP``, ``POINTER_INIT``, error injection, pair B and any second command to another pair. ``LOAD`` stands for every write of the row buffer. Writes of the staged actions are not modeled apart. The engine refuses them under an untaken offer, as it refuses ``LOAD``, but takes them during a fill, where the model's ``LOAD`` is refused. A fill never reads the staged actions, so that difference cannot change what the model checks.

Pipeline model
~~~~~~~~~~~~~~

``formal/update_pipeline.m`` advances the lookup pipeline and the engine together at each ``clk`` edge, with the edges of the plan: key at 1, pointer read at 2, bank address launch and row read at 5, merge, pending-action compare and action SRAM choice at 11, action read at 12. Two of its edges differ from the RTL. It samples ``LOOKUP_ENABLE`` with the key at edge 1, where the RTL samples it at edge 2 (decision 8), and it writes a committed row at the first edge after acceptance, where the RTL's bank registers the offer at that edge and writes the row at the next. Edge 10 only registers the partition results, so the model passes the lookup through it unchanged. It has one pair of two banks with 3 rows of one entry each, two logical buckets, two rule versions per bucket (each with its own action), the indirection table, the bank rows, the action words of each bank's action SRAM and the pending-action register. Its stalls and bypasses are the plan's only: the bank chooses a lookup over an update write, the pending-action register serves the tagged row, action writes wait for edges with no read of the kept bank's action SRAM, a 12-edge drain comes before done, rows are reused after done, and a core reset can come at any edge.

One lookup is tracked through the pipeline at a time. Every other key is other traffic that, while lookups are enabled, may probe either bank during an offer and read the kept bank's action SRAM during the action writes, so the action writes can be held off for any number of cycles. At most one action SRAM is read at an edge, because one key enters in each cycle. Software commits either bucket, recommits after a reset and sets ``LOOKUP_ENABLE``. The model allows one core reset per run.

It checks:

- ownership: no row is live for two buckets, each live row is held for its bucket, and no row that software has freed is named by the pending-action register or by a lookup between its pointer read and its action read;
- data: every result while enabled is a hit on a rule of the key's own bucket that was live at some edge of the key's flight, with exactly that rule's action. A stale action SRAM word fails. A key sampled while disabled probes nothing;
- order: every stage advances at every edge, so each result leaves after exactly 14 edges and the pipes see their results in order. A key sampled one or more edges after the offer's edge returns the new rule, and the offer is taken at its first edge;
- deadlock freedom is left to the message model, because the liveness search did not finish here within the time limit. The offer check above stands in for it, and the action writes can wait without bound by design.

Its engine tells the writing banks from the probes at the offer edge (decision 12), and its software frees rows at done (decision 13), so the offer check holds only under that rule. It leaves out: a second tracked lookup, fills, ``POINTER_INIT``, pair B, more than one entry per row and ECC errors. With one entry a row it has one action write per commit, so it does not check that the pending-action register is released only at the E-th write. The testbench case ``commit_release_fifth_write`` checks that at E = 5. The drain after ``POINTER_INIT`` (decision 14) is checked by the testbench case ``pointer_init_drain`` only.

Results
-------

The figures come from ``make model`` on this machine, with 4 threads while other jobs ran.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Model
     - States
     - Run time
     - Result
   * - ``update_messages``
     - 13,364,335
     - 239 s
     - No error found
   * - ``update_pipeline``
     - 1,523,065
     - 74 s
     - No error found

The message model is close to the limit. With one reset pulse per run it has 1,718,623 states and takes 26 s.

Counterexamples
---------------

Each counterexample was found while the models were written. The protocol was fixed in the model and on this page, and each becomes a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 16 32 26 26

   * - Case
     - Fault in the protocol
     - Fix
     - Testbench case
   * - ``hreset_short_pulse``
     - ``hresetn`` low for one ``hclk`` cycle ends the transfer on the bus, but is released before the slave's synchronized reset asserts. The next transfer is captured while the request of the old one is still high, and the old answer ends the new transfer. The pulse is shorter than the Interface page allows, but nothing in the slave prevents the mix-up.
     - Decision 5.
     - ``hresetn`` low for three ``hclk`` cycles, the least that the Interface allows, during the data phase of a write, then a read of ``STATUS`` at the first edge at which ``hresetn`` is high. The read must return ``STATUS``, and the write must have taken effect once or not at all. The case also runs pulses of one and two cycles, for which that outcome holds only where HREADY is the slave's own ``ahb_hreadyout``, as in the testbench.
   * - ``hreset_answer_in_flight``
     - The core half has answered a commit, and ``hresetn`` clears the request before the answer reaches the slave. The slave's reset ends while the core half still sees the request high, so a new request is raised, the core half never sees the request fall, and the old answer ends the new transfer. The new command is never executed.
     - Decision 6.
     - ``hresetn`` at each ``hclk`` cycle of a ``COMMIT`` transfer, with ``hresetn`` as short as allowed, then ``LOAD`` and a ``STATUS`` read at once. Every transfer must get its own answer, and ``LOAD`` must be executed exactly when it gets OKAY.
   * - ``recommit_one_free_bank``
     - After a core reset in a commit, one bank held only live rows and rows kept for the recommit, so the recommit named one bank. When other keys probed that bank, the offer was not taken at its first edge, which the plan takes for granted.
     - Lookups stay disabled until the recommit is done (decision 1), so no key probes a bank during the recommit. The plan's rule holds only with that order, as stated under Commit sequence.
     - A core reset during a commit when one bank has exactly one free row, keys on both pipes at every cycle, then the recommit. ``OFFER`` must never read 1, and every key must return a miss with the error bit until ``LOOKUP_ENABLE`` is set.

The models of the 14-cycle pipeline, with an action SRAM for each bank, gave no further counterexample.

Further testbench cases follow from the decisions:

- ``hreset_data_phase``: ``hresetn`` at six points of the first and of the second data-phase cycle of a ``DEFAULT_ACTION`` write and of a ``COMMIT``, from a master that drives ``HWDATA`` to 0 when ``hresetn`` falls. Every register must read its old or its written value, and no command that software did not send may run (decision 5).
- ``commit_reset_after_pointer``: a core reset at the edge after the pointer write, with the action writes held off by keys that win in other rows of the kept bank. After the recommit and ``LOOKUP_ENABLE``, every key of the bucket must return the new rule's action.
- ``commit_bypass_long``: keys that win in other rows of the kept bank at every cycle for more than 20 cycles after a commit. The bucket's keys must return the new action from the pending-action register, and done must come 12 cycles after the stream ends.
- ``commit_other_bank_stream``: keys that probe and win in one bank of the pair at every cycle, during and after a commit that is kept in the other bank. ``ACTION_WAIT`` must clear no later than in the same commit without traffic, and done must come 12 cycles after it clears.
- ``commit_reuse_at_done``: a commit whose old row is committed again by the next command as soon as done is read, with keys of the first bucket at every cycle. No key may return the second bucket's rule.

Checks that the properties can fail
-----------------------------------

``make -C formal mutants`` runs ``formal/mutants.sh``. It makes one change to a copy of a model, runs it with one reset pulse, and passes only if ``rumur`` reports the expected failure. All ten were caught.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Mutant
     - Change
     - Failure reported
   * - ``core_reset_clears_handshake``
     - A core reset returns the core half to idle while the request is high
     - request executed twice
   * - ``no_request_low_time``
     - Decision 6 removed
     - answer of another transfer
   * - ``commit_during_fill``
     - ``COMMIT`` accepted while a fill runs
     - offer to a filling partition
   * - ``enable_before_recommit``
     - Software sets ``LOOKUP_ENABLE`` before the recommit is done
     - data invariant of the message model
   * - ``slave_reset_waits_for_answer``
     - The slave's reset waits for an answer that never comes
     - deadlock
   * - ``taken_survives_hreset``
     - The slave's synchronized reset leaves data that it has taken but not forwarded
     - answer given to a transfer that was never forwarded
   * - ``no_pending_bypass``
     - No lookup is served from the pending-action register
     - stale action
   * - ``reuse_before_drain``
     - Drain of 9 edges instead of 12
     - freed row still used by a lookup
   * - ``enable_without_recommit``
     - As above, in the pipeline model
     - offer not taken in its first edge (the fault of ``recommit_one_free_bank``) or a stale action, whichever the search meets first
   * - ``effect_bound_zero``
     - The new rule is expected from the edge of acceptance
     - committed rule not in effect within the bound

The pipeline model also passes with a drain of 10 edges (1,360,457 states) and fails with 9, which is the ``reuse_before_drain`` mutant, so the 12-edge drain has 2 edges of margin over the model's worst case. In that case the first action write shares the pointer-write edge, and a lookup that read the old pointer at that edge reads its action 10 edges later.
