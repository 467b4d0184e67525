Interface
=========

The engine is seen through three interfaces: two pipe ports that send keys and receive results, an AHB-Lite slave that programs the rules, and the test ports. This page gives everything that a testbench or a driver needs: ports, timing, registers, commands, and the outcome wherever two requests can meet on one address or resource. The bank partition's own ports are listed at the end for integration.

``E`` below is ``ENTRIES_PER_ROW`` (``acl_pkg``), the number of entries in one bucket row. The ID register reports it.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - Core clock, 888.8 ps
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk``; synchronized inside
   * - ``p0_key_valid``, ``p1_key_valid``
     - in
     - Key valid for pipe 0 and pipe 1
   * - ``p0_key[111:0]``, ``p1_key[111:0]``
     - in
     - Lookup key
   * - ``p0_res_valid``, ``p1_res_valid``
     - out
     - Result valid, one cycle for each accepted key
   * - ``p0_res_hit``, ``p1_res_hit``
     - out
     - A rule matched
   * - ``p0_res_error``, ``p1_res_error``
     - out
     - An uncorrectable error was seen on the key's path, or lookups are disabled
   * - ``p0_res_action[31:0]``, ``p1_res_action[31:0]``
     - out
     - Action of the winning rule, or the default action
   * - ``hclk``
     - in
     - AHB-Lite clock, 2.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - AHB-Lite reset, active low; asserted asynchronously, released synchronously to ``hclk``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - AHB-Lite slave inputs (``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` are not used)
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - Scan shift enable
   * - ``test_mode``
     - in
     - Test mode: bypasses the reset synchronizers and enables every clock gate
   * - ``scan_in[19:0]``
     - in
     - Scan chain inputs. Bits 4b+c are chain c of partition ``u_bank``\ b, bits 18:16 are the top's core-clock chains, bit 19 is the top's ``hclk`` chain
   * - ``scan_out[19:0]``
     - out
     - Scan chain outputs, numbered as ``scan_in``

Every functional flip-flop has a synchronous reset or none. ``scan_en`` and ``test_mode`` must be 0 in functional mode.

Pipe interface
--------------

A pipe presents a key by holding ``pN_key_valid`` high with ``pN_key`` for one ``clk`` cycle. There is no back-pressure. Either pipe may present a key in any cycle in which the other pipe presents none. In normal traffic the two pipes take alternate cycles, so the engine accepts one key in every cycle.

The result of a key sampled at rising edge n is presented on the same pipe's result port for exactly one cycle, and is sampled by the pipe at edge n + 14. The latency is therefore 14 cycles, fixed, and each pipe receives its results in the order of its keys. ``pN_res_hit``, ``pN_res_error`` and ``pN_res_action`` are meaningful only while ``pN_res_valid`` is high.

Lookup
~~~~~~

Each key is hashed twice. For table t (t = 0 for pair A, 1 for pair B) the key is ANDed with ``HASH_MASKt`` and a 16-bit CRC is computed over the 112 masked bits, bit 111 first, with initial value 0, no reflection and no final XOR. Table 0 uses the polynomial 0x1021 and table 1 uses 0x8005. The low 8 bits of the CRC are the logical bucket of that table.

The bucket's pointer selects one bank of the pair and one of its 256 rows. Each of the E entries of that row matches when

   ``valid`` and ((``key`` XOR ``value``) AND ``mask``) = 0

so a mask bit of 1 compares that key bit and a mask bit of 0 ignores it. Among all matching entries of both pairs the lowest ``priority`` value wins. A tie inside a row goes to the lower entry index, and a tie between the pairs goes to pair A. The winner's action is that of its slot {bank, row, entry}.

Result
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Case
     - hit
     - error
     - action
   * - A rule matched, no uncorrectable error
     - 1
     - 0
     - winner's action
   * - No rule matched, no uncorrectable error
     - 0
     - 0
     - ``DEFAULT_ACTION``
   * - An uncorrectable error in a pointer or an entry, another rule matched
     - 1
     - 1
     - winner's action
   * - An uncorrectable error in a pointer or an entry, no other rule matched
     - 0
     - 1
     - ``DEFAULT_ACTION``
   * - Winner's action word uncorrectable
     - 1
     - 1
     - ``DEFAULT_ACTION``
   * - ``CONTROL.LOOKUP_ENABLE`` is 0
     - 0
     - 1
     - ``DEFAULT_ACTION``

An uncorrectable word never produces a match. A pointer whose valid bit is 0 selects no row, and its pair contributes no match and no error. An uncorrectable pointer, like one whose valid bit is 0, selects no row and probes no bank. A single-bit error in any word is corrected and the lookup proceeds as if the word were clean. While ``LOOKUP_ENABLE`` is 0, no pointer is read, no bank is probed and no action is read.

``DEFAULT_ACTION`` is sampled 11 cycles after the key. If the register takes a new value at edge D, every key sampled at edge D - 10 or later returns the new value. If ``LOOKUP_ENABLE`` takes a new value at edge D, every key sampled at edge D or later uses it.

AHB-Lite interface
------------------

The slave accepts only single 32-bit transfers: ``ahb_hsize`` = 3'b010 and ``ahb_haddr[1:0]`` = 0. ``ahb_htrans`` NONSEQ and SEQ are both taken as single transfers, so bursts work as sequences of singles. IDLE and BUSY get a zero-wait OKAY. Every other size, a misaligned or unmapped address, a write to a read-only register, and a command that the core refuses get the two-cycle ERROR response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high).

Every accepted transfer crosses to the core clock by a four-phase handshake, so it has wait states: ``ahb_hreadyout`` stays low until the core has answered. With the core idle a transfer has about 8 wait states. Reads return ``ahb_hrdata`` in the last cycle of the data phase. A command is answered when the core accepts it, not when it completes; its progress is read from ``STATUS``.

Registers
---------

All registers are 32 bits wide and live in the core clock domain. Bits not listed read 0 and are ignored on write. Reset values apply at a core reset; an AHB reset alone changes no register.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0xAC1E, [15:8] version 0x01, [7:0] E
   * - 0x004
     - ``CONTROL``
     - RW
     - [0] ``LOOKUP_ENABLE``, reset 0
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``COMMIT_BUSY_A``, [1] ``COMMIT_BUSY_B``: a commit of the pair is accepted and not done. [2] ``OFFER_A``, [3] ``OFFER_B``: its row write is not yet taken. [4] ``ACTION_WAIT_A``, [5] ``ACTION_WAIT_B``: its pending-action register is held. [11:8] ``FILL_BUSY``: bit b for ``u_bank``\ b. [12] ``POINTER_INIT_BUSY_0``, [13] ``POINTER_INIT_BUSY_1``. [16] ``LAST_BANK_A``, [17] ``LAST_BANK_B``: the bank (0 first, 1 second of the pair) that the pair's last finished commit used. Every bit reads 0 after a core reset
   * - 0x00C
     - ``COMMAND``
     - WO
     - Writing starts a command (see Commands); reads return 0
   * - 0x010
     - ``COMMIT_ROWS``
     - RW
     - [7:0] row in the pair's first bank, [8] first row valid, [23:16] row in the second bank, [24] second row valid, [31] preferred bank (0 first, 1 second). Reset 0
   * - 0x014
     - ``FILL_RANGE``
     - RW
     - [7:0] first row, [23:16] last row. Reset 0
   * - 0x018
     - ``INJECT``
     - RW
     - [1:0] kind: 0 off, 1 entry, 2 pointer, 3 action. [15:8] bit A, [23:16] bit B, [24] flip bit A, [25] flip bit B. Reset 0
   * - 0x020 to 0x02C
     - ``VALUE0`` to ``VALUE3``
     - RW
     - Staged entry value, bits [31:0], [63:32], [95:64] and [111:96] (in [15:0] of ``VALUE3``). Reset 0
   * - 0x030 to 0x03C
     - ``MASK0`` to ``MASK3``
     - RW
     - Staged entry mask, laid out as the value. Reset 0
   * - 0x040
     - ``PRIORITY``
     - RW
     - [11:0] staged priority, [16] staged valid. Reset 0
   * - 0x050 + 4e
     - ``ACTION0`` to ``ACTION``\ (E-1)
     - RW
     - Staged action of entry slot e. Reset 0. Offsets for e >= E are unmapped
   * - 0x070
     - ``DEFAULT_ACTION``
     - RW
     - Action returned on a miss. Reset 0
   * - 0x080 to 0x08C
     - ``HASH_MASK0_0`` to ``HASH_MASK0_3``
     - RW
     - Hash mask of table 0, laid out as the value. Reset: every one of the 112 bits set
   * - 0x090 to 0x09C
     - ``HASH_MASK1_0`` to ``HASH_MASK1_3``
     - RW
     - Hash mask of table 1. Reset as table 0
   * - 0x0A0
     - ``PROTOCOL_ERRORS``
     - RW
     - [15:0] keys dropped because both pipes were valid. Keys that a core reset drops are not counted
   * - 0x0A4
     - ``POINTER_CORRECTED``
     - RW
     - [15:0] pointer reads with a corrected error
   * - 0x0A8
     - ``POINTER_UNCORRECTABLE``
     - RW
     - [15:0] pointer reads with an uncorrectable error
   * - 0x0AC
     - ``ENTRY_CORRECTED``
     - RW
     - [15:0] bank row reads in which at least one entry had a corrected error
   * - 0x0B0
     - ``ENTRY_UNCORRECTABLE``
     - RW
     - [15:0] bank row reads in which at least one entry was uncorrectable
   * - 0x0B4
     - ``ACTION_CORRECTED``
     - RW
     - [15:0] action reads with a corrected error
   * - 0x0B8
     - ``ACTION_UNCORRECTABLE``
     - RW
     - [15:0] action reads with an uncorrectable error

The seven counters saturate at 0xFFFF, reset to 0, and are cleared by a write of any value. A counter counts one for each read of the kind named. A key therefore adds at most one to each of the pointer and entry counters for each pair, and at most one to each action counter.

Commands
--------

A write to ``COMMAND`` starts one command. Its fields are:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [3:0]
     - Opcode: 1 ``LOAD``, 2 ``COMMIT``, 3 ``FILL``, 4 ``STOP``, 5 ``POINTER_INIT``. Any other value is refused
   * - [4]
     - Pair (0 A, 1 B) for ``LOAD`` and ``COMMIT``; table for ``POINTER_INIT``
   * - [10:8]
     - Entry slot for ``LOAD``, less than E
   * - [15:12]
     - Partition mask for ``FILL`` and ``STOP``: bit b names ``u_bank``\ b
   * - [23:16]
     - Logical bucket for ``COMMIT``
   * - [24]
     - Repeat for ``FILL``

Pair A is ``u_bank0`` (its first bank) and ``u_bank1``, with table 0. Pair B is ``u_bank2`` and ``u_bank3``, with table 1.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Command
     - Effect
     - Refused (ERROR, no effect) when
   * - ``LOAD``
     - Encodes the staged entry (``VALUE``, ``MASK``, ``PRIORITY``) with SEC-DED and writes it into slot e of the row buffer of both partitions of the pair
     - the slot is E or more; a fill runs on either partition of the pair; the pair has an untaken offer
   * - ``COMMIT``
     - Writes the row buffer into a free row of one bank of the pair, then points the bucket at it (see Commit)
     - the pair's previous commit is not done; neither row of ``COMMIT_ROWS`` is valid; a fill runs on either partition of the pair; a pointer initialization runs on the pair's table
   * - ``FILL``
     - Writes the row buffer into rows ``FILL_RANGE`` first to last of each named partition. Each partition keeps its own row counter and writes one row in each cycle in which its bank has no lookup. Without repeat a partition stops after the last row; with repeat it wraps until ``STOP``
     - the mask is 0; first is greater than last; a named partition is filling; a named partition's pair has an untaken offer
   * - ``STOP``
     - Ends the fill of each named partition after the row that it is writing. A row that still waits for a cycle without a lookup is not written
     - never
   * - ``POINTER_INIT``
     - Writes pointer L = {valid, bank L[0], row L} for every logical bucket L of the table, one bucket a cycle from bucket 0 to 255, so each bank starts with 128 live and 128 free rows. ``POINTER_INIT_BUSY`` stays set for 12 cycles after the last pointer write, until every lookup that read an old pointer has read its action
     - a pointer initialization runs on that table; a commit of the table's pair is not done

A write to an ``ACTION`` register is refused while either pair has an untaken offer, because both pairs share the staged actions and a commit copies them when its row is written. A fill never reads the staged actions, so they can be written while a fill runs. Every other register write is taken at any time.

Row buffer and staged actions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pair has a row buffer of E entry slots, held in both partitions of the pair, and the two pairs share the E staged actions (``ACTION0`` to ``ACTION``\ (E-1)). Both keep their contents until software writes them. A slot changes only with a ``LOAD`` of that slot to that pair, and a staged action only with a write of its register. A commit writes all E slots of the row buffer and copies all E staged actions, and a fill writes all E slots, so a slot that software did not load for the new bucket still holds what it held for the previous one.

Before each commit, read E from ``ID`` and load every slot from 0 to E-1, with valid 0 in each slot that the bucket does not use, and write the action of every slot that holds a valid entry. A core reset returns the staged actions to 0 and does not clear the row buffers, so load every slot again after a reset.

Fill
~~~~

A fill writes the row buffer into every row of its range in each named partition, whether a bucket points at the row or not, and it writes no action word. A fill over a live row replaces that bucket's rules, so outside bring-up the range must hold only rows that no pointer names and that software does not hold for a commit. After ``POINTER_INIT`` the live rows of the first bank of a pair are the even rows and those of the second bank the odd rows, so until commits move buckets such a range is a single row. Writing a live row with exactly the entries that it holds changes no result. The repeat fill of the power-virus workload relies on that. It writes invalid entries into rows 128 to 255, which hold only invalid entries.

Bring-up
~~~~~~~~

The bank SRAMs, the action SRAMs and the indirection tables start undefined, and neither reset clears them. Bring the engine up in this order:

1. Assert ``rst_n`` and ``hresetn`` for at least their minimum widths (see Resets), then release them.
2. With ``VALUE``, ``MASK`` and ``PRIORITY`` at 0, their reset values, ``LOAD`` every slot from 0 to E-1 of both pairs, so that both row buffers hold invalid entries.
3. Write ``FILL_RANGE`` with first row 0 and last row 255, ``FILL`` all four partitions, and wait until ``FILL_BUSY`` reads 0.
4. ``POINTER_INIT`` table 0 and table 1, and wait until both ``POINTER_INIT_BUSY`` bits read 0.
5. Write ``DEFAULT_ACTION`` and the hash masks, then set ``LOOKUP_ENABLE``.

Every key then returns a miss with ``DEFAULT_ACTION`` and no error, and rules are added by commits. The fill comes before ``POINTER_INIT``, because a pointer to a row that nothing has written gives an undefined result. Fill only invalid entries. A fill writes no action word, so a valid entry written by a fill would be a rule whose action is whatever its action SRAM word holds.

Commit
~~~~~~

A commit names a row in each bank of its pair (``COMMIT_ROWS``), each with a valid bit, and a preferred bank. A commit takes ``COMMIT_ROWS`` at its acceptance, so a later write applies to the next commit. The engine offers the row write to every named bank in each cycle until a bank takes it. A bank takes the offer in a cycle in which it has no lookup at its address launch, and the offer ends in that cycle, so each named bank writes at most once. If both banks take it, the preferred bank's copy is used.

Software must name a free row in every bank that has one. After a commit is done, it must free the old row and the named row that was not kept before it commits to the same pair again. The pair then holds 256 free rows at every commit, so a bank is named alone only when the other bank holds every live row. Because at most one bank of a pair is probed in a cycle, the offer is then taken in its first cycle. If software names a bank alone while that bank holds live rows, the offer waits for a cycle in which no lookup probes that bank. ``OFFER`` reads 1 while it waits, ``LOAD`` on the pair and ``ACTION`` writes are refused, and the new rule takes effect only after the offer is taken.

In the cycle of the row write, the E staged actions are copied into the pair's pending-action register, tagged with the new {bank, row}. The engine then writes the bucket's new pointer {valid 1, bank, row} at once. A lookup whose winner lies in the tagged row takes its action from the pending-action register and reads no action SRAM. The engine writes the E actions into the action SRAM in cycles in which no lookup reads it, and then releases the register. It waits 12 more cycles, so that every lookup that read the old pointer has read its action, and then clears ``COMMIT_BUSY`` and sets ``LAST_BANK``. Software may reuse the old row only after that.

While software keeps the rule above, a new rule takes effect within 20 cycles of the commit's acceptance, whatever the traffic. A recommit after an AHB reset is the exception, because software still holds the rows of the commit that it cannot judge (see "Update protocol", Commit sequence). The done report, and the next commit to the same pair, can wait without bound: a run of keys that win in other rows of the same bank in every cycle delays the action writes, because each bank partition has its own action SRAM. ``ACTION_WAIT`` shows that wait.

Error injection
~~~~~~~~~~~~~~~

While ``INJECT.KIND`` is not 0, bit A and bit B (where enabled) of every code word of that kind that the engine writes are inverted: entries at ``LOAD``, pointers at ``COMMIT`` and ``POINTER_INIT``, actions at their SRAM write. One enabled bit plants a correctable error and two plant an uncorrectable one. If bit A and bit B name the same bit, it is inverted once. A bit number beyond the word flips nothing.

Code words are laid out as {parity, Hamming check bits, data}, data at bit 0:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Word
     - Width
     - Data
   * - Entry
     - 246 = 237 + 9
     - {valid [236], priority [235:224], mask [223:112], value [111:0]}
   * - Pointer
     - 15 = 10 + 5
     - {valid [9], bank [8], row [7:0]}
   * - Action
     - 39 = 32 + 7
     - action [31:0]

Check bit j of the Hamming part covers the data bits whose column code has bit j set. The column code of data bit i is the i-th integer from 3 upwards that is not a power of two. The parity bit covers every other bit of the word.

A reader recomputes the Hamming bits and the parity of the word it reads. The syndrome is the recomputed Hamming bits XOR the stored ones. It names the column of an inverted bit: the data bit's column code, 2\ :sup:`j` for check bit j, and 0 for the parity bit. With odd parity, a syndrome that names a column is one error at that bit, which is corrected, and any other syndrome makes the word uncorrectable. With even parity, every syndrome but 0 makes the word uncorrectable. A word with three inverted bits therefore reads as corrected when their column codes XOR to a column (into a wrong word if that column is not one of the three) and as uncorrectable otherwise.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Both pipes valid in one cycle
     - Pipe 0's key is served. Pipe 1's key is dropped without a result and ``PROTOCOL_ERRORS`` counts it
   * - Lookup and update write (commit or fill) on one bank in one cycle
     - The lookup is served. The write waits for a cycle in which the bank has no lookup
   * - Commit offer and fill on one partition
     - Cannot meet: each command is refused while the other holds the pair's row buffer
   * - Pointer write and pointer read of one table row in one cycle
     - The read returns the old row. The 12-cycle drain covers a lookup that reads either pointer
   * - Action write and action read on one action SRAM in one cycle
     - The read is served, and the write waits. A winner in the pending row is served from the pending-action register
   * - Lookup whose winner lies in a row being committed
     - Served from the pending-action register until the row's actions are written
   * - ``LOAD`` and an untaken offer on one pair
     - ``LOAD`` is refused
   * - ``ACTION`` write and an untaken offer of either pair
     - The write is refused. During a fill it is taken, because a fill never reads the staged actions
   * - Two commits to one pair
     - The second is refused until the first is done
   * - ``FILL_RANGE`` write while a fill runs
     - The fill keeps the range that it started with, in test mode too. The new range applies to the next ``FILL``
   * - ``POINTER_INIT`` and a commit on one table
     - Whichever arrives second is refused, a commit until ``POINTER_INIT_BUSY`` clears
   * - Counter clear and an event of that counter in one cycle
     - The clear wins, and the event is not counted
   * - Any AHB access while a command runs
     - Register reads and writes are served, subject to the refusals above
   * - AHB access while the core is in reset
     - ERROR, with no effect

Resets
------

A core reset (``rst_n`` low) alone:

- discards every lookup in flight;
- drops keys while it lasts;
- stops every fill and aborts every command, and clears ``LOOKUP_ENABLE``;
- returns every register to its reset value and keeps the contents of every SRAM and indirection table;
- answers every AHB transfer that reaches the core with ERROR, and holds that answer until the AHB side has dropped its request, so no request survives the reset.

``rst_n`` passes through a two-flop synchronizer, so it must stay low for at least three ``clk`` cycles; a shorter pulse may be missed. ``hresetn`` must likewise stay low for at least three ``hclk`` cycles. The results that the pipes sample at the first edge that samples ``rst_n`` low, and at the two edges after it, are still presented and correct. From the next edge on, no result is presented for a key sampled before the release. If ``rst_n`` is sampled high at edge n and stays high, the first key accepted is the one sampled at edge n + 2. Because ``LOOKUP_ENABLE`` is then 0, its result has hit 0 and error 1. Software restores the registers, commits again any bucket whose commit the reset interrupted, treating the old row and both named rows as in use until that commit is done, and then sets ``LOOKUP_ENABLE``.

With ``test_mode`` at 1 the synchronizers are bypassed, so ``rst_n`` acts at every edge at which it is sampled low, and the first key accepted is the one sampled at edge n. Because every clock gate passes the clock in test mode, the registers behind clock gates (row buffers, staged registers, ``DEFAULT_ACTION`` and both hash masks) load in every cycle and lose their contents, so leave test mode through a core reset. Results are presented at their edges in test mode, but their contents are undefined until a core reset in functional mode.

An AHB reset (``hresetn`` low) alone returns both halves of the handshake to idle and changes no register. ``hresetn`` reaches no register but the slave's two-flop synchronizer. One gate also takes it to ``ahb_hreadyout``, which is high at every ``hclk`` edge at which ``hresetn`` is low, from power-up on. Within three ``hclk`` edges of the assertion the slave ends the transfer in progress without an answer. The slave forwards a transfer to the core three edges after it takes the write data, and only if its synchronized reset is still high, so a write that the reset cuts takes effect once, with the data that its master drove before the reset, or not at all. A command that the core had already accepted finishes without an answer. A transfer whose address phase is sampled at the first ``hclk`` edge at which ``hresetn`` is high, or later, is captured even while the synchronizer still holds the reset, held with ``ahb_hreadyout`` low until that reset ends, and then executed. After that reset ends, the slave keeps its request to the core low for 6 more ``hclk`` cycles, so that an answer to a request from before the reset has drained; a transfer captured in that time waits with ``ahb_hreadyout`` low.

A transfer that reaches the core within the cycles in which it leaves reset ends either with ERROR and no effect or with OKAY and its effect; never with OKAY and no effect.

Bank partition ports
--------------------

``acl_bank`` is one bank: 2E bank SRAMs, the row buffer, ECC correction, ternary compare and priority select. Every input goes straight to a register and every output comes straight from one. All ports are on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - Synchronized core reset, active low, synchronous
   * - ``key_valid``, ``key_row[7:0]``, ``key[111:0]``
     - in
     - Lookup of row ``key_row`` with ``key``
   * - ``wr_load``, ``wr_entry_sel[2:0]``, ``wr_entry[245:0]``
     - in
     - Write the encoded entry into row buffer slot ``wr_entry_sel``
   * - ``wr_commit``, ``wr_row[7:0]``
     - in
     - Commit offer: write the row buffer into row ``wr_row`` in each cycle in which the bank has no lookup, while ``wr_commit`` is high
   * - ``wr_fill_start``, ``wr_fill_stop``, ``wr_fill_repeat``, ``wr_fill_last[7:0]``
     - in
     - Fill from ``wr_row`` to ``wr_fill_last`` (one-cycle start pulse, with repeat), and stop
   * - ``slot_wrote``
     - out
     - The bank wrote the commit row, one cycle for each write
   * - ``slot_fill_busy``
     - out
     - A fill runs
   * - ``res_valid``, ``res_hit``, ``res_priority[11:0]``, ``res_entry[2:0]``
     - out
     - Lookup result: the row's winning entry and its priority
   * - ``res_corrected``, ``res_uncorrectable``
     - out
     - An entry of the row had a corrected, or an uncorrectable, error
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Test ports: four scan chains

A lookup sampled at edge m presents its result after edge m + 5. While ``res_valid`` is low, ``res_hit``, ``res_priority``, ``res_entry`` and both error flags are 0, except in the first cycle of a core reset, so the top may OR the results of the two banks of a pair. A commit offer sampled at edge m in a cycle with no lookup writes the row at edge m + 1, and ``slot_wrote`` is high in the following cycle. The top leaves ``slot_wrote`` unconnected, because it tells from the ``key_valid`` that it sends with the offer whether the bank writes. A load sampled at edge m is in the row buffer for an offer or fill sampled at edge m + 1 or later. A commit offer takes precedence over a fill, although the top never sends both to one partition.
