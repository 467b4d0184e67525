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
     - ``test=reset_core``: a core reset at each step of a commit, then a recommit, with lookups checked against the model. ``make model``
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
     - The address-phase capture takes its reset from the ``hresetn`` port directly, which is released synchronously to ``hclk`` and timed as an ``hclk`` input. A transfer captured while the synchronized reset is still active is held with ``ahb_hreadyout`` low until that reset ends, and is then executed.
     - ``test=reset_ahb``: a write and a read in the first ``hclk`` cycle after ``hresetn`` rises, each checked for its effect
     - Passes
