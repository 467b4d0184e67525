Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it and recomputing its budgets. Every finding was fixed in the plan, and a second review of the resulting interface found five more cases. The tables give each failing case, its severity, the fix, and the testbench run (``test=...``) or layout run that covers it.

The status column says whether the covering test or run exists and what it gave. Bench runs were run on the RTL at E = 5 with latency 14. The layout rows come from the first pass to GDS (runs 09 to 14), whose misses are listed in ``signoff/pending``.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 9 27 24 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - With a toggle handshake, an AHB reset while the core held an accepted commit left the two halves out of phase. Every later transfer then completed with the answer of the one before, and writes completed before the core had done them.
     - Serious
     - Four-phase level handshake. An AHB reset returns both halves to idle, and a command that the core has accepted finishes without an answer.
     - ``test=reset_ahb``: ``hresetn`` in the middle of a commit, then a read in the first ``hclk`` cycle after the reset ends, checked against the model
     - Passes
   * - 2
     - A core reset with an AHB transfer in flight either replayed the transfer after the reset, although software had seen it fail, or stalled the AHB fabric for the whole reset. A short ``rst_n`` pulse could end before the AHB half saw it.
     - Serious
     - In reset the core half answers every request at once with an error, and holds the reset indication until the AHB half drops its request. The slave ends that transfer, and every transfer during the reset, with ERROR.
     - ``test=reset_core``: a transfer in flight when ``rst_n`` falls, a minimum-width ``rst_n`` pulse, and a transfer in the first ``hclk`` cycle after the core leaves reset
     - Passes
   * - 3
     - Pointer initialization put every live row in bank 0, so a commit had no free row there, and commits without traffic always kept bank 0's copy until bank 0 was full.
     - Serious
     - A commit names a row with a valid bit in each bank and a preferred bank, and is offered until a named bank takes it. ``POINTER_INIT`` alternates banks. Software names a free row in every bank that has one, so the offer is taken in its first cycle.
     - ``test=banks``: commits without traffic right after initialization, commits until one bank holds every live row, and a commit while keys probe only one bank. ``make model``
     - Passes
   * - 4
     - Two line-rate flows whose winners lie in pair A read ``u_act0`` in every cycle, so a new rule's actions were never written, its pointer never moved and a drop rule never took effect. A commit answered only when done would also hold ``ahb_hreadyout`` low for as long.
     - Serious
     - A pending-action register in each pair is filled with the row write, the pointer is written at once, and lookups of that row take their action from the register. Commands are answered at acceptance and their progress is read from ``STATUS``. The waits that remain unbounded (done, and the next commit to the same pair) are stated in "Interface".
     - ``test=pending``: a sustained stream whose winners all lie in the bank that holds the new row, with a commit pending. The new rule's action must appear within 20 cycles of acceptance, and done must follow the end of the stream
     - Passes
   * - 5
     - A core reset after a commit's pointer write aborted the command. Software took the new row as free and reused it for another bucket, and two buckets then shared a row without any error.
     - Serious
     - The pointer is then either old or new. Software keeps the old row and both named rows in use, and commits the bucket again before it frees any of them.
     - ``test=reset_core``: a core reset at each step of a commit, and on each pair while an offer that names only the probed bank waits, then a recommit, with lookups checked against the model. ``make model``
     - Passes
   * - 6
     - A fill never ended while one bank of a pair was probed in every cycle. The single-command engine stalled, the other pair's idle banks were never written, and the virus kept only 16 of 32 bank SRAMs busy.
     - Serious
     - A fill runs on any or all four partitions at once, each with its own row counter that finishes on its own, and a repeat mode wraps until ``STOP``.
     - ``test=workload``: fails if any bank SRAM is neither read nor written in a cycle of the virus window
     - Passes (40 of 40 SRAMs busy)
   * - 7
     - The flow held ``test_mode`` at 1 on the ICG test enables in shift. OpenSTA passes no clock through such a gate, so the gated registers' shift paths got no hold repair and would miss hold at FF.
     - Moderate
     - The flow's shift constraints leave ``test_mode`` free, and sign-off's shift mode holds it at 1.
     - Planned: ``shift`` hold at FF on both levels, in sign-off's shift mode and in the project's shift timing script of the second review's case 2
     - Partition: sign-off's ``shift`` hold at FF is -3.7 ps, the same SRAM write-data paths as in ``func`` (run 09), with the gated registers timed. Top: sign-off's ``shift`` hold at FF is -70.1 ps over 551 endpoints (run 14), the worst on the write enable of ``u_ind1``, the same paths as in ``func``; the scan paths between neighbouring registers miss by up to 63.2 ps at SS in both modes
   * - 8
     - The fake SRAM Liberty charges 1.345 pJ on every clock edge, and sign-off adds its macro power on top. The virus would count 6 mW for each bank SRAM and about 8 mW for each indirection table, and the drop would be judged at about twice the specified SRAM current.
     - Serious
     - Power analysis and sign-off read run-time copies of the three SRAM Liberty files with the internal power removed, so each SRAM counts with the estimate alone.
     - Planned: sign-off power run at both levels, whose macro power must be 3 mW for each bank SRAM and 2 mW for each other SRAM
     - Partition: 40.7 mW at the workload, of which 30.0 mW are the ten SRAMs' estimates and 10.7 mW the cells (run 09)
   * - 9
     - The action SRAMs' address pins lie 140 to 165 um up their pin edge at the ends of the die, so their legs from the spine centre are about 610 um at E = 4 and 700 um at E = 5, not 450 um.
     - Moderate
     - The lengths are stated, the legs are budgeted at about 670 ps at SS with skew, and one spare cycle is earmarked for them at E = 5.
     - Planned: routed timing of the action SRAM legs (edges 12 and 14 since the latency became 14) at SS, top level
     - Missed: on the routed top the address leg to ``u_act0`` is the worst path, -433.9 ps at SS (run 14), through 265 um of unrepeated wire that placement left between two channels; run 13 lists the causes of every failing group and the fixes for the next top run
   * - 10
     - A table has 256 logical buckets of E entries, so only 512E rules (2,048 at E = 4) can be live. A test that loads 4,096 rules fails from rule 2,049.
     - Moderate
     - Capacity is stated as 1,024E physical slots, of which 512E are live and the rest are shadow rows.
     - ``test=capacity``: load 512E live rules, look each one up, and check that the next rule finds no slot
     - Passes (2,560 live rules at E = 5)
   * - 11
     - The top's 12,000 cells leave out the spine's repeaters, about 3,000 to 4,000 over some 430 mm of bus wire.
     - Moderate
     - The top is counted at synthesis as planned, and the repeaters are counted separately at placement.
     - Planned: first synthesis and placement cell counts, recorded in ``runs/``
     - Counted: the repaired top of run 10 has 8,456 repeaters from repair (4,391 placement, 4,007 long-wire, 47 length and 11 rebuffering cells) beside 376 port buffers, 331 hold cells, 15,729 synthesized cells and 13,777 tap and end cells. The estimate of 3,000 to 4,000 was low by about half

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 9 27 24 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A core reset during a commit could leave the pointer already new while the pending actions were lost. The old action word in the SRAM still had good check bits, so a live rule returned another rule's action.
     - Serious
     - A core reset clears ``LOOKUP_ENABLE``. While it is clear every key is a miss with the error bit set and probes no bank. Software commits the interrupted bucket again and then sets ``LOOKUP_ENABLE``.
     - ``test=reset_core``: a core reset after the pointer write while traffic holds off the action writes, then lookups before and after the recommit
     - Passes
   * - 2
     - Sign-off's shift mode holds ``test_mode`` at 1, so OpenSTA passes no clock through the ICGs and the gated registers' shift paths go untimed. A hold violation on them would pass sign-off.
     - None, the case is wrong
     - None needed. Sign-off carries the clock through an ICG whose test enable is held at 1 and times the registers behind it. Only the flow's own OpenSTA sessions lose that clock, which is why the flow leaves ``test_mode`` free (case 7 of the first review).
     - Sign-off's ``shift`` timing at SS and FF on both levels: the hold and setup reports (build/signoff/NAME/timing/shift/CORNER/hold.rpt and setup.rpt) and the slack of every endpoint (sta.tsv in the same folder)
     - Wrong. Partition, run 15: all 1,493 registers behind its seven clock gates (``wr_entry_q`` behind ``u_entry_gate``, the row buffer ``g_entry[e].slot_q`` behind ``g_entry[e].u_slot_gate``, and ``fill_first_q``, ``fill_last_q`` and ``fill_repeat_q`` behind ``u_fill_gate``) are setup and hold endpoints at SS and FF. The worst shift hold path at SS ends at one of them, ``g_entry[2].slot_q[3]`` (SI), +24.0 ps, with its capture clock through ``g_entry[2].u_slot_gate/u_icg/GCLK``. At FF ``g_entry[2].slot_q[96]`` (SI) has +12.5 ps. The worst shift setup path is ``wr_row[7]`` into ``fill_first_q[7]`` through ``u_fill_gate``, +9,104.3 ps at SS. Top, run 14: all 1,859 registers behind its 40 clock gate cells (one a copy made by timing repair) are endpoints too, and 99 of their hold endpoints fail at FF and 10 at SS. The worst is ``u_update/u_core/g_action[0].u_action/value[26]`` (SI), -49.4 ps at FF and -29.3 ps at SS, counted in sign-off's failing ``shift`` hold
   * - 3
     - A second commit to a pair whose commit was busy could hang the AHB bus or overwrite the staged data.
     - Serious
     - The second commit is refused with ERROR and has no effect. ``LOAD``, ``COMMIT`` and ``ACTION`` register writes are also refused while a fill or an untaken offer holds the row buffer.
     - ``test=pending`` and ``test=ahb``: each refusal, checked for ERROR and for no effect on the rows, the pointers and the staged data
     - Passes
   * - 4
     - An AHB reset could change a command's address or data while the core captured it.
     - Serious
     - An AHB reset clears only the request. The address and data registers have no reset and load only while request and answer are both low. The core half holds its answer status and read data through a core reset until the request drops.
     - ``test=reset_ahb`` (an AHB reset while the core captures a command) and ``test=reset_core`` (a core reset while a request is raised)
     - Passes
   * - 5
     - The first AHB transfer after ``hresetn`` was released could be lost and still answered OKAY.
     - Serious
     - The slave takes an address phase while its synchronized reset is still asserted, as an idle slave would. ``hresetn`` is released synchronously to ``hclk`` and timed as an ``hclk`` input. A transfer captured while the synchronized reset is still active is held with ``ahb_hreadyout`` low until that reset ends, and is then executed.
     - ``test=reset_ahb``: a write and a read in the first ``hclk`` cycle after ``hresetn`` rises, each checked for its effect
     - Passes

Third review
------------

The architecture changed after the second review: five entries a row, one action SRAM for each bank (46 macros in all) and a latency of 14 cycles. It was reviewed again by reading only the requirements and the changed specification (the Plan, Interface, Update protocol and Floorplan pages), with the pin positions of the action SRAM and the indirection table taken from the kit's views. The review hunted faults with failing cases, and each case below has its own testbench run or the report that answers it. The result column gives what the run showed on the frozen RTL, at E = 5 with latency 14.

You run one case with ``make sim RUN=name`` and all of them with ``make sim-review``. Cases 1 and 9 watch the partition ports (``slot_wrote``, ``wr_commit``, ``key_valid``) through a checker that ``make sim`` binds into ``acl_bank``. Sign-off's bench must not reach inside the design, so it leaves that checker out. Its run list carries ``test=review``, which runs cases 2a, 3 to 8, 10 and 12 to 14 one after another in about 3 s. A run whose result is "Fails" stays in ``make sim``, which therefore reports it. Severity follows the earlier tables, with Low for a figure or a document that gives no wrong result in normal use.

.. list-table::
   :header-rows: 1
   :widths: 4 24 8 26 20 18

   * - No.
     - Failing case
     - Severity
     - Fix or answer
     - Test or run
     - Result
   * - 1
     - The kept bank must be known before the slot answer can return, because the pending-action register is loaded at the row write and the pointer is written one edge later. An engine that keeps offering until ``slot_wrote`` returns lets the other named bank write as well.
     - Moderate
     - The engine keeps ``wr_commit`` high until the registered slot answer is back, four edges in all, so each named bank writes in every one of those edges in which it has no lookup. The bank that wrote first is kept and the pointer names it, so no result is wrong, but the unkept named row is written after the offer was taken. Fixed in the RTL after this review: a bank samples the offer with the probe that its indirection table sends at the same edge, so the pair now tells the writing banks from its own ``bank_commit`` and the probes and drops the offer at that edge. The pending-action register loads at the row write and the pointer is written one edge later, as the Update protocol states, and ``slot_wrote`` is left open at the top.
     - ``test=offer_alternating_banks``: keys probe the two banks of pair A in alternate cycles during eight commits, each shifted by one cycle, then one commit without keys
     - Failed on the frozen RTL: in all eight runs ``slot_wrote`` pulsed 4 times (twice on each bank, on alternate edges), against once expected. Passes after the fix: each run wrote exactly once, at the edge after the first offer, ``LAST_BANK_A`` took both values over the eight runs, and without keys both banks wrote at the same edge with ``LAST_BANK_A`` 0
   * - 2
     - Rows that software holds after done are neither live nor free, so a bank can be full while the other still has live rows. A commit that names that other bank alone is then legal, and keys of its live rows hold the offer off for as long as they come.
     - Moderate
     - Fixed in the specification, not the RTL: a bank cannot be written in a cycle in which its lookup launches, and the pipes have no back-pressure, so the engine could keep the bound only by dropping a key. The Interface and the Update protocol now require software to free the old row and the unkept named row before the next commit to the pair, qualify the 20-cycle bound by that rule, and state what happens when it is broken: the offer waits for a cycle with no lookup on the named bank, ``OFFER`` reads 1, and ``LOAD`` and ``ACTION`` writes are refused meanwhile. The RTL already behaves so.
     - ``test=offer_single_bank_held_rows``: 127 commits leave bank 1 with one held row, then a commit names bank 0 alone while keys of bucket 0 probe bank 0 in every cycle for 2,000 cycles
     - Fails, and stays in as a listed miss: the run breaks the new software rule and checks the unqualified bound. ``OFFER_A`` read 1 at 11 of 11 reads during the stream, and ``LOAD`` and the ``ACTION0`` write got ERROR 11 times each. The rule took effect only after the stream ended, which is the outcome the specification now gives for that sequence. Case 2a checks the qualified bound
   * - 2a
     - The fix of case 2 qualifies the 20-cycle bound by the software rule and states the outcome when the rule is broken, but case 2's run checks neither.
     - Moderate
     - None needed in the RTL. The run follows the rule where case 2's run breaks it, then breaks it on purpose and checks the stated outcome.
     - ``test=offer_bound_freed_rows``: (a) case 2's 127 commits with every old and unkept row freed, then a commit of bucket 3 that names the freed row of bank 1 and a row of bank 0 while keys of bucket 0 probe bank 0 in three cycles of four, (b) every bucket moved into bank 1, then a commit of bucket 7 that names bank 0 alone under keys in every cycle, (c) the old row of bucket 7 held, and a commit of bucket 9 that names bank 0 alone while keys of bucket 7 probe bank 0 in every cycle for 1,200 cycles. In (a) and (b) ``OFFER_A`` must read 0 at the first read after the COMMIT's OKAY, and no key of the bucket sampled after that OKAY may return the old rule. With the offer taken at its first edge the Update protocol has the new rule from the third cycle after acceptance, and the OKAY follows the acceptance by at least the answer's two-flop synchronizer, so this check is tighter than the 20-cycle bound. In (c) ``OFFER_A`` must read 1, and ``LOAD`` and the ``ACTION0`` write must get ERROR, at every read during the stream, and the commit must be done and its rule found once the stream ends
     - Passes. In (a) the first new result came from a key sampled 10 cycles after the COMMIT's address phase and 4 cycles before its OKAY, kept in bank 1, and in (b) 10 cycles after the address phase and 3 before the OKAY, kept in bank 0. In (c) ``OFFER_A`` read 1 at 7 of 7 reads, ``LOAD`` and ``ACTION0`` got ERROR 7 times each, and the first ``STATUS`` read after the stream's results had drained (57 cycles after its end) showed the commit done, with bucket 9's rule found. Each check failed on a copy of the RTL: an offer claimed only in a cycle with neither bank probed, an offer that takes a probed bank, ``LOAD`` or ``ACTION`` writes not refused under an untaken offer, and an offer to a bank named alone that is never claimed
   * - 3
     - At E = 5 the pending-action register may be released only at the fifth action write. The pipeline model has one entry per row, so a release at the first write or a count that stops at four would pass it.
     - Moderate
     - Its test catches both faults on copies of the RTL with the release at the first write and with the count stopping at four. The pipeline model still holds one entry per row, and the Update protocol now says that it does not check the release at E > 1. No mutant was added to the models.
     - ``test=commit_release_fifth_write``: keys X0, X1 and KY0 to KY4 in turn around six commits of five rules, so that reads of the kept bank's action SRAM spread the five writes
     - Passes. The commit was kept in bank 1 in four runs and in bank 0 in two. Every KY switched once to its new action and never back, no KY sampled after the OKAY returned the old result, and both action counters read 0
   * - 4
     - The action SRAM leg of 700 um and 670 ps fits the inner SRAM only. The outer SRAM's address leg is about 738 um, and the cycle also holds the read and write select, which leaves about 115 to 155 ps for OCV and wire error. The Interface does not say where action check bits are computed, which decides whether an encoder sits in the write leg.
     - Moderate
     - The check bits are computed in the update engine before its action write register, and the merge's write register drives ``wd_in`` with no logic. Injection flips a word when it is encoded, one write ahead of its SRAM write. The budget table in the Plan page is not yet recomputed for the outer SRAM. The routed address legs fail through a 265 um unrepeated detour over ``u_bank0``. In the top's timing study (run 13), fixed buffers at the foot of each action SRAM's pin channel cleared that group.
     - Run ``legs_action_sram``: sign-off's ``func`` setup at SS on the routed top of run 14. ``test=inject_during_action_wait``: ``INJECT`` written right after the COMMIT's OKAY while bank 0's action writes wait behind keys that read ``u_act0``
     - Run fails. ``u_act0`` ``addr_in`` -433.9 ps (8 of 11 endpoints fail), ``u_act1`` ``addr_in`` -371.4 ps (4 of 11) and ``we_in`` -120.6 ps. ``ce_in`` and ``wd_in`` of both pass (``wd_in`` +398.8 ps at worst), and ``u_act2`` and ``u_act3`` pass (+226.9 ps at worst). The edge 13 leg to ``p0_res_action`` and ``p1_res_action`` fails on all 64 endpoints, -183.8 ps at worst. The test passes: two of nine attempts kept the row in bank 0, every key returned its action, and ``ACTION_CORRECTED`` counted 3 of 5 keys in both
   * - 5
     - The Interface takes an ``ACTION`` write during a fill, while decision 2 of the Update protocol and the note in its message model refuse it.
     - Low
     - The RTL follows the Interface, because a fill never reads the staged actions. Decision 2 of the Update protocol now refuses a write of the staged actions only while either pair has an untaken offer and takes it during a fill, the message model's note says that its ``LOAD`` stands for row buffer writes alone and why the difference changes nothing it checks, and the Interface states the case among its command rules and in "Where requests meet".
     - ``test=action_write_during_fill``: a repeat fill of row 5 on ``u_bank0`` and then on ``u_bank2``, with an ``ACTION0`` write and read during each
     - Passes. Both writes got OKAY and ``ACTION0`` read 12345678 both times
   * - 6
     - No bring-up order is given. ``POINTER_INIT`` makes every bucket live on rows that nothing has written, and a fill of valid entries creates rules that no commit gave actions.
     - Moderate
     - The Interface now gives the bring-up order B0 in its section "Bring-up" (resets, the staged entry cleared and loaded into every slot, a fill of every row, ``POINTER_INIT`` of both tables, then ``LOOKUP_ENABLE``), and states there and under "Fill" that a fill writes no action words, so that only invalid entries may be filled. The bench's runs start from an equivalent order.
     - ``test=bring_up``: (a) ``POINTER_INIT`` over unwritten rows, (b) a match-all rule filled into every row of pair A, then ``POINTER_INIT``, (c) B0 and 1,000 random keys
     - Passes. (a) has no specified result and is only observed: 64 keys gave 0 hits and 0 errors with the SRAMs starting at 0, and 64 errors with a random start (``+verilator+rand+reset+2``). A four-state run was not made. (b) All 64 keys hit an entry that no commit wrote, with action 00000000 from a zero start and with the error bit and ``DEFAULT_ACTION`` from a random start. (c) All 1,000 keys were clean misses with ``DEFAULT_ACTION`` and the seven counters read 0
   * - 7
     - The specification does not say that the row buffer and the staged actions keep their contents, so software that loads only its own rules commits the previous bucket's rules in the other slots.
     - Low
     - The Interface now states under "Row buffer and staged actions" that both keep their contents until software writes them, that a commit writes all E slots and copies all E staged actions, and that software loads every slot before a commit, with valid 0 where a slot is unused and E read from ``ID``. It also states that a core reset returns the staged actions to 0 and leaves the row buffers as they were. The second fact had to be decided and is the RTL's present behaviour, because the row buffer flops have no reset.
     - ``test=row_buffer_stale_slot``: a match-all rule in slot 3 of bucket 8, then a commit of bucket 10 after loading slot 0 alone
     - Passes. A key of bucket 10 that the new rule does not match hit the retained slot 3 with action D3
   * - 8
     - After ``POINTER_INIT`` live and free rows alternate in each bank, so any fill range longer than one row covers live rows.
     - Low
     - The Interface now gives the range under "Fill": outside bring-up only rows that no pointer names and that software does not hold for a commit, which after ``POINTER_INIT`` is a single row until commits move buckets. It also states that a fill that rewrites a live row with the entries it already holds changes no result. The workload's repeat fill of rows 128 to 255 covers rows that ``POINTER_INIT`` points buckets 128 to 255 at. Those rows hold only invalid entries and are rewritten with the same, so no result changes, but a workload check that fails on a live row in the range would fail the workload as it stands. That check was not added.
     - ``test=fill_over_live_row``: a rule kept in row 3 of ``u_bank0``, then a fill of rows 1 to 5 with invalid entries
     - Passes, and shows the hazard. The rule hit before the fill and missed after it
   * - 9
     - ``POINTER_INIT`` has no drain. A key that read the old pointer just before the last pointer write still reads that row and its action, and a commit accepted at the first edge after the initialization can already reuse the row.
     - Moderate
     - Fixed in the RTL after this review: ``POINTER_INIT_BUSY``, and with it the commit refusal, stays set for 12 edges after the last pointer write, the same wait a commit has before done. The RTL writes the buckets in order from 0 to 255, one a cycle, which the Interface should state. The reference model, like the specification, takes a named row as unread from the COMMIT on, so the test judges K255 by the review's rule alone.
     - ``test=pointer_init_drain``: R255 kept in ``u_bank0`` row 101, K255 every fourth cycle, ``POINTER_INIT`` of table 0, then a commit of a match-all rule (action 99) for bucket 9 into row 101, repeated in 48 runs over four key phases and twelve arrival offsets of the COMMIT
     - Failed on the frozen RTL: 16 of 4,507 K255 results returned bucket 9's action 99. In 3 of them the lookup read row 101 after the commit had written it (seen at the partition ports), and the others hit R255 there but took their action from the pending-action register or from the action word that the commit had already rewritten. Passes after the fix: 4,742 K255 results, none wrong; the closest read of row 101 with the old pointer came 19 edges before its new write
   * - 10
     - Both pairs can hold a pending commit, and their tags use a bank bit local to the pair. A compare of each winner against both registers would serve pair A's action to a pair B winner.
     - Low
     - The RTL compares each winner with its own pair's register. The Update protocol now says so under "Commit sequence", and that the bank bit of a tag is local to its pair.
     - ``test=pending_tag_other_pair``: a pair B rule kept in ``u_bank2`` row 17, its key in every cycle while pair A commits into ``u_bank0`` row 17
     - Passes. All 131 results around the commit were B7 and ``LAST_BANK_A`` read 0. On a copy of the merge that also compares a pair B winner with pair A's tag, 10 results returned A3
   * - 11
     - Size figures were not carried over to E = 5: the partition leg of 545 um, the partition outline and height, and the count of about 950 horizontal wires in the spine, which had one action SRAM at each end.
     - Low
     - The floorplan check holds the partition to its frozen die and core (258.822 x 136.080 um and 254.502 x 131.760 um). It failed on a copy 2.16 um taller and passes on run 15, and the Floorplan page now derives those sizes and a height of 136 um. The Plan page now gives about 560 um for the partition leg at E = 5, the Floorplan page's figure from the frozen outlines, in place of 545 um. The partition legs miss on the routed top, as run 14's flat timing shows for the broadcast write registers (-273.8 ps into ``u_bank3``).
     - Run ``floorplan_figures``: the floorplan check on the routed partition, and a count on the routed top of run 14 (its final DEF) of the signal nets whose horizontal wires cross a vertical cut in the spine
     - Outline passes. In the spine, at most 877 nets cross a cut under ``u_bank1`` or ``u_bank2`` outside the centre (at x = 500 um), and up to 1,453 cross a cut at x = 555 um, where the update core, the tables and the merge sit. The top's detailed route closed with 0 violations (run 14). The counting script is not kept in the repository
   * - 12
     - The drain at E = 5: a key that reads the old pointer at P reads its action at P + 10, and done comes at least 16 edges after P.
     - None
     - None needed.
     - ``test=commit_reuse_at_done_e5``: a bucket of five rules moved under its own keys, then its old row committed again for another bucket as soon as ``STATUS`` shows done, in eight runs with shifted phases
     - Passes. The second bucket took the old row in all eight runs, and none of 2,779 results returned its actions
   * - 13
     - A pointer write changes one half of a table row while the other half may be read at the same edge.
     - None
     - None needed. The RTL selects the half with bucket bit 0, which the Interface should state.
     - ``test=pointer_neighbour_half``: keys of buckets 41 and 168 in alternate cycles while buckets 40 and 169 are committed
     - Passes. All 1,096 results hit their own rule without error, and both pointer counters read 0
   * - 14
     - Entry slot 4 and the register map at E = 5.
     - None
     - None needed.
     - ``test=e5_slot_map``: ``ID``, ``ACTION4``, the unmapped offsets 0x064 to 0x06C, ``LOAD`` of slots 5 to 7, a rule in slot 4 alone, a tie between slots 3 and 4, an uncorrectable slot 4 and a flipped action bit
     - Passes. ``ID`` read AC1E0105, the unmapped offsets got ERROR and changed nothing, the refused loads left slots 0 to 4, slot 4 won alone and lost the tie to slot 3, the uncorrectable slot 4 counted 3 of 3 row reads and the flipped action bit was corrected on all 5 keys
   * - 15
     - Full capacity at E = 5: 2,560 live rules, with a free row in both banks for every commit.
     - None
     - None needed.
     - ``test=capacity_full``: 512 commits after B0 with the preferred bank alternating, then one key for each rule. It takes about 8 s, so it is not in sign-off's run list, where ``test=capacity`` loads the same 2,560 rules
     - Passes. Every commit had a free row in both banks, all 2,560 keys returned their own rule's action, and the seven counters read 0
