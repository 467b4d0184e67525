// Bank partition testbench
module acl_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import acl_pkg::*;
  import acl_model_pkg::*;
  import acl_tb_pkg::*;

  localparam int ENTRIES = acl_pkg::ENTRIES_PER_ROW;
  localparam int RESULT_EDGES = 5;

  // ----------------------------------------------------------------------
  // clock and ports

  logic clk;
  logic rst_n;
  logic key_valid;
  logic [7:0] key_row;
  logic [111:0] key;
  logic wr_load;
  logic [2:0] wr_entry_sel;
  logic [245:0] wr_entry;
  logic wr_commit;
  logic [7:0] wr_row;
  logic wr_fill_start;
  logic wr_fill_stop;
  logic wr_fill_repeat;
  logic [7:0] wr_fill_last;
  logic slot_wrote;
  logic slot_fill_busy;
  logic res_valid;
  logic res_hit;
  logic [11:0] res_priority;
  logic [2:0] res_entry;
  logic res_corrected;
  logic res_uncorrectable;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  real period_ns;

  initial begin
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  acl_bank dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .key_valid         (key_valid),
    .key_row           (key_row),
    .key               (key),
    .wr_load           (wr_load),
    .wr_entry_sel      (wr_entry_sel),
    .wr_entry          (wr_entry),
    .wr_commit         (wr_commit),
    .wr_row            (wr_row),
    .wr_fill_start     (wr_fill_start),
    .wr_fill_stop      (wr_fill_stop),
    .wr_fill_repeat    (wr_fill_repeat),
    .wr_fill_last      (wr_fill_last),
    .slot_wrote        (slot_wrote),
    .slot_fill_busy    (slot_fill_busy),
    .res_valid         (res_valid),
    .res_hit           (res_hit),
    .res_priority      (res_priority),
    .res_entry         (res_entry),
    .res_corrected     (res_corrected),
    .res_uncorrectable (res_uncorrectable),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ----------------------------------------------------------------------
  // bench state

  typedef logic [245:0] entry_code_t;

  typedef struct packed {
    bit hit;
    logic [11:0] priority_value;
    logic [2:0] entry;
    bit corrected;
    bit uncorrectable;
  } bank_result_t;

  typedef struct {
    bit lookup;
    logic [7:0] lookup_row;
    key_t lookup_key;
    bit load;
    int load_slot;
    entry_code_t load_word;
    bit offer;
    logic [7:0] offer_row;
    bit fill_start;
    logic [7:0] fill_first;
    logic [7:0] fill_last;
  } inputs_t;

  secded_code code;
  string test_name;
  int failures;
  longint edge_count;
  longint lookups_checked;
  longint writes_seen;

  // row buffer and rows as the partition holds them
  entry_code_t row_buffer[ENTRIES];
  entry_code_t rows[256][ENTRIES];

  // offer sampled at the last edge, whose write lands at this one
  bit write_due;
  logic [7:0] write_row;
  entry_code_t write_words[ENTRIES];
  bit wrote_expected;

  // results by the edge after which they are presented
  bank_result_t results_due[longint];

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL: [%0.1f ns, edge %0d] %s", $realtime, edge_count, text);
    if (failures >= 20) begin
      $display("BENCH FAIL: %0d failures, run stopped", failures);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // ----------------------------------------------------------------------
  // code words and expected results

  function automatic entry_code_t encode_rule(key_t value, key_t mask, int priority_value, bit valid);
    code_t data;
    data = '0;
    data[111:0] = value;
    data[223:112] = mask;
    data[235:224] = 12'(priority_value);
    data[236] = valid;
    return entry_code_t'(code.encode(data));
  endfunction

  // result of a lookup of key in a row, by the specification's code and compare
  function automatic bank_result_t expected_result(entry_code_t words[ENTRIES], key_t lookup_key);
    bank_result_t result;
    code_t data;
    int status;
    result = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      code.decode(code_t'(words[e]), data, status);
      if (status == WORD_UNCORRECTABLE) begin
        result.uncorrectable = 1'b1;
        continue;
      end
      if (status == WORD_CORRECTED) begin
        result.corrected = 1'b1;
      end
      if (data[236] && ((lookup_key ^ data[111:0]) & data[223:112]) == '0) begin
        if (!result.hit || data[235:224] < result.priority_value) begin
          result.hit = 1'b1;
          result.priority_value = data[235:224];
          result.entry = 3'(e);
        end
      end
    end
    return result;
  endfunction

  // ----------------------------------------------------------------------
  // one cycle: drive at the falling edge, follow the rising edge, check before the next

  function automatic inputs_t idle_inputs();
    inputs_t inputs;
    inputs.lookup = 1'b0;
    inputs.lookup_row = '0;
    inputs.lookup_key = '0;
    inputs.load = 1'b0;
    inputs.load_slot = 0;
    inputs.load_word = '0;
    inputs.offer = 1'b0;
    inputs.offer_row = '0;
    inputs.fill_start = 1'b0;
    inputs.fill_first = '0;
    inputs.fill_last = '0;
    return inputs;
  endfunction

  task automatic drive(inputs_t inputs);
    key_valid = inputs.lookup;
    key_row = inputs.lookup ? inputs.lookup_row : 8'($urandom());
    key = inputs.lookup ? inputs.lookup_key : {$urandom(), $urandom(), $urandom(), $urandom()};
    wr_load = inputs.load;
    wr_entry_sel = 3'(inputs.load_slot);
    wr_entry = inputs.load ? inputs.load_word : entry_code_t'({8{$urandom()}});
    wr_commit = inputs.offer;
    wr_fill_start = inputs.fill_start;
    wr_fill_stop = 1'b0;
    wr_fill_repeat = 1'b0;
    wr_fill_last = inputs.fill_last;
    wr_row = inputs.offer ? inputs.offer_row : inputs.fill_first;
  endtask

  task automatic step(inputs_t inputs);
    drive(inputs);
    @(posedge clk);
    edge_count++;

    // the row write of the offer sampled at the last edge
    wrote_expected = write_due;
    if (write_due) begin
      for (int e = 0; e < ENTRIES; e++) begin
        rows[write_row][e] = write_words[e];
      end
    end

    // an offer with no lookup writes at the next edge what the buffer holds now
    write_due = inputs.offer && !inputs.lookup;
    write_row = inputs.offer_row;
    write_words = row_buffer;
    if (inputs.lookup) begin
      results_due[edge_count + RESULT_EDGES] = expected_result(rows[inputs.lookup_row], inputs.lookup_key);
    end
    if (inputs.load) begin
      row_buffer[inputs.load_slot] = inputs.load_word;
    end

    @(negedge clk);
    check_outputs();
  endtask

  function automatic void check_outputs();
    bank_result_t expected;
    if (slot_wrote !== wrote_expected) begin
      fail($sformatf("slot_wrote is %b, expected %b", slot_wrote, wrote_expected));
    end
    if (wrote_expected) begin
      writes_seen++;
    end
    if (!results_due.exists(edge_count)) begin
      if ({res_valid, res_hit, res_priority, res_entry, res_corrected, res_uncorrectable} !== '0) begin
        fail($sformatf("result ports %b %b %03h %0d %b %b with no lookup due", res_valid, res_hit, res_priority,
                       res_entry, res_corrected, res_uncorrectable));
      end
      return;
    end
    expected = results_due[edge_count];
    results_due.delete(edge_count);
    lookups_checked++;
    if (res_valid !== 1'b1 || res_hit !== expected.hit || res_corrected !== expected.corrected ||
        res_uncorrectable !== expected.uncorrectable ||
        (expected.hit && (res_priority !== expected.priority_value || res_entry !== expected.entry))) begin
      fail($sformatf("result valid %b hit %b priority %03h entry %0d corrected %b uncorrectable %b, expected hit %b priority %03h entry %0d corrected %b uncorrectable %b",
                     res_valid, res_hit, res_priority, res_entry, res_corrected, res_uncorrectable, expected.hit,
                     expected.priority_value, expected.entry, expected.corrected, expected.uncorrectable));
    end
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) step(idle_inputs());
  endtask

  // ----------------------------------------------------------------------
  // partition commands

  task automatic load_slot(int slot, entry_code_t word);
    inputs_t inputs;
    inputs = idle_inputs();
    inputs.load = 1'b1;
    inputs.load_slot = slot;
    inputs.load_word = word;
    step(inputs);
  endtask

  task automatic load_buffer(entry_code_t words[ENTRIES]);
    for (int e = 0; e < ENTRIES; e++) begin
      load_slot(e, words[e]);
    end
  endtask

  // fill every row with the buffer and wait for the fill to end
  task automatic fill_all();
    inputs_t inputs;
    int cycles;
    inputs = idle_inputs();
    inputs.fill_start = 1'b1;
    inputs.fill_first = 8'd0;
    inputs.fill_last = 8'd255;
    step(inputs);
    idle(2);
    cycles = 0;
    while (slot_fill_busy === 1'b1 && cycles < 400) begin
      idle(1);
      cycles++;
    end
    if (slot_fill_busy !== 1'b0 || cycles < 250) begin
      fail($sformatf("fill of 256 rows: slot_fill_busy %b after %0d cycles", slot_fill_busy, cycles));
    end
    for (int row = 0; row < 256; row++) begin
      rows[row] = row_buffer;
    end
  endtask

  // commit offer held for hold cycles, with a lookup of another row in each cycle whose busy bit is set
  task automatic offer(int row, int hold, logic [7:0] busy);
    inputs_t inputs;
    for (int c = 0; c < hold; c++) begin
      inputs = idle_inputs();
      inputs.offer = 1'b1;
      inputs.offer_row = 8'(row);
      if (busy[c]) begin
        inputs.lookup = 1'b1;
        inputs.lookup_row = 8'((row + 1 + $urandom_range(253)) % 256);
        inputs.lookup_key = random_key();
      end
      step(inputs);
    end
  endtask

  task automatic lookup(int row, key_t lookup_key);
    inputs_t inputs;
    inputs = idle_inputs();
    inputs.lookup = 1'b1;
    inputs.lookup_row = 8'(row);
    inputs.lookup_key = lookup_key;
    step(inputs);
  endtask

  // key that the rule in a buffer slot matches, other bits random
  function automatic key_t slot_key(entry_code_t word);
    return (word[111:0] & word[223:112]) | (random_key() & ~word[223:112]);
  endfunction

  // rule with a few compared bits, so that keys often meet several slots
  function automatic entry_code_t sparse_rule();
    key_t mask;
    mask = '0;
    for (int i = 0; i < 6; i++) begin
      mask[$urandom_range(111)] = 1'b1;
    end
    return encode_rule(random_key(), mask, $urandom_range(15), $urandom_range(7) != 0);
  endfunction

  // look up a row with a key of every slot and a random one, and let the results come out
  task automatic probe_row(int row, entry_code_t clean[ENTRIES]);
    for (int e = 0; e < ENTRIES; e++) begin
      lookup(row, slot_key(clean[e]));
    end
    lookup(row, random_key());
    idle(RESULT_EDGES + 1);
  endtask

  // ----------------------------------------------------------------------
  // test=offers: commit offers against lookups

  task automatic test_offers();
    entry_code_t words[ENTRIES];
    logic [7:0] busy;
    int row;
    int hold;
    longint writes_before;
    int expected_writes;

    note("commit offers held over cycles with and without a lookup");
    for (int round = 0; round < 120; round++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        words[e] = sparse_rule();
      end
      load_buffer(words);
      row = $urandom_range(255);
      hold = 1 + $urandom_range(4);
      busy = '0;
      expected_writes = 0;
      for (int c = 0; c < hold; c++) begin
        busy[c] = round % 3 != 0 && $urandom_range(1) == 1;
        expected_writes += !busy[c];
      end
      writes_before = writes_seen;
      offer(row, hold, busy);
      idle(2);
      if (writes_seen - writes_before != expected_writes) begin
        fail($sformatf("offer of row %0d over %0d cycles: slot_wrote high in %0d cycles, expected %0d", row, hold,
                       writes_seen - writes_before, expected_writes));
      end
      probe_row(row, words);
      if (round % 40 == 39) begin
        note($sformatf("%0d offers, %0d row writes, %0d lookups checked", round + 1, writes_seen, lookups_checked));
      end
    end

    note("offers in back-to-back cycles to different rows");
    for (int round = 0; round < 20; round++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        words[e] = sparse_rule();
      end
      load_buffer(words);
      for (int c = 0; c < 4; c++) begin
        offer((round * 4 + c) % 256, 1, '0);
      end
      for (int c = 0; c < 4; c++) begin
        probe_row((round * 4 + c) % 256, words);
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // test=errors: planted errors of one, two and three bits in the entry words

  function automatic bit listed(int value, int values[$]);
    foreach (values[i]) begin
      if (values[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic entry_code_t flip_bits(entry_code_t word, int bits[$]);
    foreach (bits[i]) begin
      word[bits[i]] = ~word[bits[i]];
    end
    return word;
  endfunction

  // commit a buffer with planted errors into a row and look up every slot's key
  task automatic commit_and_probe(int row, entry_code_t clean[ENTRIES], entry_code_t planted[ENTRIES]);
    load_buffer(planted);
    offer(row, 1, '0);
    idle(1);
    probe_row(row, clean);
  endtask

  task automatic test_errors();
    entry_code_t clean[ENTRIES];
    entry_code_t planted[ENTRIES];
    int bits[3];
    int kinds[$];
    int count;

    note("three-bit errors in one slot, with a syndrome that names no column and one that names a data bit");
    for (int e = 0; e < ENTRIES; e++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int round = 0; round < 4; round++) begin
          for (int s = 0; s < ENTRIES; s++) begin
            clean[s] = sparse_rule();
          end
          planted = clean;
          if (!triple_bits(kind == 0, ENTRY_CODE_BITS, bits)) begin
            fail("no three-bit pattern found");
          end
          kinds = {};
          foreach (bits[i]) begin
            kinds.push_back(bits[i]);
          end
          planted[e] = flip_bits(clean[e], kinds);
          commit_and_probe($urandom_range(255), clean, planted);
        end
      end
    end

    note("zero to three random bits in every slot");
    for (int round = 0; round < 120; round++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        clean[e] = sparse_rule();
        count = $urandom_range(3);
        kinds = {};
        while (kinds.size() < count) begin
          int code_bit;
          code_bit = $urandom_range(ENTRY_CODE_BITS - 1);
          if (!listed(code_bit, kinds)) begin
            kinds.push_back(code_bit);
          end
        end
        planted[e] = flip_bits(clean[e], kinds);
      end
      commit_and_probe($urandom_range(255), clean, planted);
      if (round % 40 == 39) begin
        note($sformatf("%0d rows with random errors, %0d lookups checked", round + 1, lookups_checked));
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // run control

  initial begin
    entry_code_t empty[ENTRIES];

    code = new(ENTRY_DATA_BITS, ENTRY_CODE_BITS - ENTRY_DATA_BITS);
    failures = 0;
    edge_count = 0;
    lookups_checked = 0;
    writes_seen = 0;
    write_due = 1'b0;
    wrote_expected = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "offers";
    end
    $display("[0 ns] %s: start, E = %0d", test_name, ENTRIES);

    // reset, then every row filled with invalid entries
    rst_n = 1'b0;
    drive(idle_inputs());
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int e = 0; e < ENTRIES; e++) begin
      empty[e] = encode_rule('0, '0, 0, 1'b0);
    end
    load_buffer(empty);
    fill_all();

    case (test_name)
      "offers": test_offers();
      "errors": test_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    idle(RESULT_EDGES + 2);
    if (results_due.size() != 0) begin
      fail($sformatf("%0d lookups without a result", results_due.size()));
    end
    note($sformatf("%0d lookups checked, %0d row writes, %0d edges", lookups_checked, writes_seen, edge_count));
    if (failures != 0) begin
      $display("BENCH FAIL: %0d failures", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog after 200 us");
    $finish;
  end

endmodule
