// ACL engine reference model
package acl_model_pkg;

  import acl_pkg::ENTRIES_PER_ROW;

  localparam int E = ENTRIES_PER_ROW;
  localparam int KEY_BITS = 112;
  localparam int ENTRY_DATA_BITS = 237;
  localparam int ENTRY_CODE_BITS = 246;
  localparam int POINTER_DATA_BITS = 10;
  localparam int POINTER_CODE_BITS = 15;
  localparam int ACTION_DATA_BITS = 32;
  localparam int ACTION_CODE_BITS = 39;
  localparam int LATENCY = 14;
  localparam longint FOREVER = 64'h3fff_ffff_ffff_ffff;

  typedef logic [255:0] code_t;
  typedef logic [1279:0] value_t;
  typedef logic [111:0] key_t;

  // register map
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CONTROL = 'h004;
  localparam int ADDR_STATUS = 'h008;
  localparam int ADDR_COMMAND = 'h00C;
  localparam int ADDR_COMMIT_ROWS = 'h010;
  localparam int ADDR_FILL_RANGE = 'h014;
  localparam int ADDR_INJECT = 'h018;
  localparam int ADDR_VALUE = 'h020;
  localparam int ADDR_MASK = 'h030;
  localparam int ADDR_PRIORITY = 'h040;
  localparam int ADDR_ACTION = 'h050;
  localparam int ADDR_DEFAULT_ACTION = 'h070;
  localparam int ADDR_HASH_MASK0 = 'h080;
  localparam int ADDR_HASH_MASK1 = 'h090;
  localparam int ADDR_COUNTERS = 'h0A0;

  // counters in register order
  localparam int PROTOCOL_ERRORS = 0;
  localparam int POINTER_CORRECTED = 1;
  localparam int POINTER_UNCORRECTABLE = 2;
  localparam int ENTRY_CORRECTED = 3;
  localparam int ENTRY_UNCORRECTABLE = 4;
  localparam int ACTION_CORRECTED = 5;
  localparam int ACTION_UNCORRECTABLE = 6;
  localparam int COUNTERS = 7;

  // command opcodes
  localparam int OP_LOAD = 1;
  localparam int OP_COMMIT = 2;
  localparam int OP_FILL = 3;
  localparam int OP_STOP = 4;
  localparam int OP_POINTER_INIT = 5;

  // bus outcome that the model allows
  typedef enum int {
    EXPECT_OKAY,
    EXPECT_ERROR,
    EXPECT_EITHER
  } expect_t;

  typedef struct packed {
    bit hit;
    bit error;
    logic [31:0] action;
  } result_t;

  // decoded word status
  localparam int WORD_CLEAN = 0;
  localparam int WORD_CORRECTED = 1;
  localparam int WORD_UNCORRECTABLE = 2;

  // CRC-16 over the 112 masked key bits, bit 111 first
  function automatic logic [15:0] crc16(key_t data, logic [15:0] polynomial);
    logic [15:0] crc;
    logic feedback;
    crc = '0;
    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ polynomial;
      end
    end
    return crc;
  endfunction

  function automatic int bucket_of(key_t key, key_t hash_mask, int table_index);
    logic [15:0] crc;
    crc = crc16(key & hash_mask, table_index == 0 ? 16'h1021 : 16'h8005);
    return int'(crc[7:0]);
  endfunction

  // SEC-DED code: {parity, Hamming check bits, data}
  class secded_code;
    int data_bits;
    int hamming_bits;
    int code_bits;
    int data_index_of_column[256];
    code_t check_select[8];
    code_t data_mask;

    function new(int data_bits, int check_bits);
      int column;
      int count;
      this.data_bits = data_bits;
      this.hamming_bits = check_bits - 1;
      this.code_bits = data_bits + check_bits;
      for (int c = 0; c < 256; c++) begin
        data_index_of_column[c] = -1;
      end
      for (int j = 0; j < 8; j++) begin
        check_select[j] = '0;
      end
      data_mask = '0;

      // data bit i takes the i-th integer from 3 up that is not a power of two
      column = 2;
      count = 0;
      while (count < data_bits) begin
        column++;
        if ((column & (column - 1)) != 0) begin
          data_index_of_column[column] = count;
          for (int j = 0; j < hamming_bits; j++) begin
            if (((column >> j) & 1) == 1) begin
              check_select[j][count] = 1'b1;
            end
          end
          data_mask[count] = 1'b1;
          count++;
        end
      end
    endfunction

    function code_t encode(code_t data);
      code_t code;
      logic [7:0] hamming;
      data = data & data_mask;
      hamming = '0;
      for (int j = 0; j < hamming_bits; j++) begin
        hamming[j] = ^(data & check_select[j]);
      end
      code = data;
      for (int j = 0; j < hamming_bits; j++) begin
        code[data_bits + j] = hamming[j];
      end
      code[data_bits + hamming_bits] = (^data) ^ (^hamming);
      return code;
    endfunction

    // status: WORD_CLEAN, WORD_CORRECTED or WORD_UNCORRECTABLE
    function void decode(code_t code, output code_t data, output int status);
      logic [7:0] syndrome;
      logic parity;
      int index;
      data = code & data_mask;
      syndrome = '0;
      for (int j = 0; j < hamming_bits; j++) begin
        syndrome[j] = code[data_bits + j] ^ (^(data & check_select[j]));
      end
      parity = 1'b0;
      for (int i = 0; i < code_bits; i++) begin
        parity = parity ^ code[i];
      end
      status = WORD_CLEAN;
      if (parity == 1'b0) begin
        if (syndrome != '0) begin
          status = WORD_UNCORRECTABLE;
        end
      end else if (syndrome == '0 || (syndrome & (syndrome - 8'd1)) == '0) begin
        status = WORD_CORRECTED;
      end else begin
        index = data_index_of_column[syndrome];
        if (index >= 0) begin
          data[index] = ~data[index];
          status = WORD_CORRECTED;
        end else begin
          status = WORD_UNCORRECTABLE;
        end
      end
    endfunction
  endclass

  // Values of one kind of state with the changes whose timing is not yet
  // fixed. A change applies to keys sampled at or after to_cycle, to none
  // sampled before from_cycle, and may or may not apply in between.
  class acl_history;
    typedef struct {
      longint from_cycle;
      longint to_cycle;
      bit old_known;
      value_t old_value;
      bit new_known;
      value_t new_value;
      bit has_alternative;
      value_t alternative;
      int tag;
    } change_t;

    value_t current[int];
    change_t changes[int][$];
    int tag_indices[int][$];

    function bit known(int index);
      return current.exists(index);
    endfunction

    function value_t value(int index);
      return current[index];
    endfunction

    function void set(int index, bit new_known, value_t new_value, longint from_cycle, longint to_cycle,
                      int tag = 0, bit has_alternative = 0, value_t alternative = '0);
      change_t change;
      change.from_cycle = from_cycle;
      change.to_cycle = to_cycle;
      change.old_known = current.exists(index);
      change.old_value = change.old_known ? current[index] : '0;
      change.new_known = new_known;
      change.new_value = new_value;
      change.has_alternative = has_alternative;
      change.alternative = alternative;
      change.tag = tag;
      changes[index].push_back(change);
      if (tag != 0) begin
        tag_indices[tag].push_back(index);
      end
      if (new_known) begin
        current[index] = new_value;
      end else begin
        current.delete(index);
      end
    endfunction

    local function void add_value(ref value_t values[$], value_t candidate);
      foreach (values[i]) begin
        if (values[i] == candidate) begin
          return;
        end
      end
      values.push_back(candidate);
    endfunction

    local function void add_new(change_t change, ref value_t values[$], ref bit unknown);
      if (!change.new_known) begin
        unknown = 1'b1;
        return;
      end
      add_value(values, change.new_value);
      if (change.has_alternative) begin
        add_value(values, change.alternative);
      end
    endfunction

    // every value a key sampled at cycle t can see
    function void values_at(int index, longint t, ref value_t values[$], ref bit unknown);
      bit candidate_known;
      value_t candidate;
      change_t change;
      values.delete();
      if (!changes.exists(index) || changes[index].size() == 0) begin
        if (current.exists(index)) begin
          values.push_back(current[index]);
        end else begin
          unknown = 1'b1;
        end
        return;
      end
      candidate_known = 1'b0;
      candidate = '0;
      for (int i = changes[index].size() - 1; i >= 0; i--) begin
        change = changes[index][i];
        if (t >= change.to_cycle) begin
          add_new(change, values, unknown);
          return;
        end
        if (t >= change.from_cycle) begin
          add_new(change, values, unknown);
        end
        candidate_known = change.old_known;
        candidate = change.old_value;
      end
      if (candidate_known) begin
        add_value(values, candidate);
      end else begin
        unknown = 1'b1;
      end
    endfunction

    // every value that can still be seen now or later
    function void values_pending(int index, ref value_t values[$]);
      values.delete();
      if (current.exists(index)) begin
        values.push_back(current[index]);
      end
      if (changes.exists(index)) begin
        foreach (changes[index][i]) begin
          if (changes[index][i].new_known) begin
            add_value(values, changes[index][i].new_value);
          end
          if (changes[index][i].has_alternative) begin
            add_value(values, changes[index][i].alternative);
          end
          if (changes[index][i].old_known && changes[index][i].to_cycle >= FOREVER) begin
            add_value(values, changes[index][i].old_value);
          end
        end
      end
    endfunction

    // fix the end of every open change of a command
    function void settle(int tag, longint to_cycle);
      int index;
      if (!tag_indices.exists(tag)) begin
        return;
      end
      foreach (tag_indices[tag][k]) begin
        index = tag_indices[tag][k];
        if (changes.exists(index)) begin
          foreach (changes[index][i]) begin
            if (changes[index][i].tag == tag && changes[index][i].to_cycle > to_cycle) begin
              changes[index][i].to_cycle = to_cycle;
            end
          end
        end
      end
    endfunction

    // leave every open change of a command open for good
    function void leave_open(int tag, longint after_cycle);
      int index;
      if (!tag_indices.exists(tag)) begin
        return;
      end
      foreach (tag_indices[tag][k]) begin
        index = tag_indices[tag][k];
        if (changes.exists(index)) begin
          foreach (changes[index][i]) begin
            if (changes[index][i].tag == tag && changes[index][i].to_cycle > after_cycle) begin
              changes[index][i].to_cycle = FOREVER;
            end
          end
        end
      end
    endfunction

    // fix the end of one open change of a command
    function void settle_index(int index, int tag, longint to_cycle);
      if (changes.exists(index)) begin
        foreach (changes[index][i]) begin
          if (changes[index][i].tag == tag && changes[index][i].to_cycle > to_cycle) begin
            changes[index][i].to_cycle = to_cycle;
          end
        end
      end
    endfunction

    // undo the changes of a command that did not happen
    function void cancel(int tag);
      int index;
      int last;
      if (!tag_indices.exists(tag)) begin
        return;
      end
      foreach (tag_indices[tag][k]) begin
        index = tag_indices[tag][k];
        if (changes.exists(index)) begin
          last = changes[index].size() - 1;
          foreach (changes[index][i]) begin
            if (changes[index][i].tag == tag) begin
              changes[index][i].new_known = changes[index][i].old_known;
              changes[index][i].new_value = changes[index][i].old_value;
              changes[index][i].has_alternative = 1'b0;
              changes[index][i].to_cycle = changes[index][i].from_cycle;
              if (i == last) begin
                if (changes[index][i].old_known) begin
                  current[index] = changes[index][i].old_value;
                end else begin
                  current.delete(index);
                end
              end
            end
          end
        end
      end
    endfunction

    // keep one of the two new values of a command
    function void choose(int tag, bit use_alternative);
      int index;
      int last;
      if (!tag_indices.exists(tag)) begin
        return;
      end
      foreach (tag_indices[tag][k]) begin
        index = tag_indices[tag][k];
        if (changes.exists(index)) begin
          last = changes[index].size() - 1;
          foreach (changes[index][i]) begin
            if (changes[index][i].tag == tag && changes[index][i].has_alternative) begin
              if (use_alternative) begin
                changes[index][i].new_value = changes[index][i].alternative;
              end
              changes[index][i].has_alternative = 1'b0;
              if (i == last) begin
                current[index] = changes[index][i].new_value;
              end
            end
          end
        end
      end
    endfunction

    // drop changes that no key still to be checked can see
    function void prune(longint horizon);
      int indices[$];
      int newest;
      foreach (changes[index]) begin
        indices.push_back(index);
      end
      foreach (indices[k]) begin
        newest = -1;
        foreach (changes[indices[k]][i]) begin
          if (changes[indices[k]][i].to_cycle <= horizon) begin
            newest = i;
          end
        end
        if (newest >= 0) begin
          if (newest == changes[indices[k]].size() - 1 && !changes[indices[k]][newest].has_alternative) begin
            changes.delete(indices[k]);
          end else begin
            for (int i = 0; i < newest; i++) begin
              void'(changes[indices[k]].pop_front());
            end
          end
        end
      end
      tag_indices.delete();
      foreach (changes[index]) begin
        foreach (changes[index][i]) begin
          if (changes[index][i].tag != 0) begin
            tag_indices[changes[index][i].tag].push_back(index);
          end
        end
      end
    endfunction
  endclass

  // outcome of one pair for one key
  typedef struct packed {
    bit hit;
    bit error;
    int priority_value;
    int bank;
    int row;
    int entry;
    bit pointer_corrected;
    bit pointer_uncorrectable;
    bit entry_corrected;
    bit entry_uncorrectable;
  } pair_outcome_t;

  // key waiting for its result
  typedef struct packed {
    key_t key;
    bit dropped;
  } key_record_t;

  // Reset interval in negedge cycles: rst_n driven low at fall, high at rise. The
  // synchronizer adds delay cycles at both edges, none while test_mode bypasses it.
  typedef struct packed {
    longint fall;
    longint rise;
    int delay;
  } reset_interval_t;

  class acl_model;
    secded_code entry_code;
    secded_code pointer_code;
    secded_code action_code;

    // lookup state with timing
    acl_history enable_history;
    acl_history default_history;
    acl_history hash_mask_history;
    acl_history pointer_history;
    acl_history row_history;
    acl_history action_history;

    // registers
    logic [31:0] commit_rows;
    logic [31:0] fill_range;
    logic [31:0] inject;
    logic [31:0] value_register[4];
    logic [31:0] mask_register[4];
    logic [31:0] priority_register;
    logic [31:0] action_register[E];
    logic [31:0] hash_mask_register[2][4];

    // row buffer of each pair
    bit row_buffer_known[2][E];
    code_t row_buffer[2][E];

    // counters as bounds
    longint count_low[COUNTERS];
    longint count_high[COUNTERS];
    bit count_uncertain[COUNTERS];

    // commit of each pair
    bit commit_busy[2];
    int commit_tag[2];
    bit commit_valid[2][2];
    int commit_row[2][2];
    int commit_preferred[2];
    longint commit_from[2];
    longint commit_to[2];
    longint commit_keys[2];
    bit offer_taken_seen[2];
    bit last_bank_known[2];
    int last_bank[2];

    // fill of each partition and initialization of each table
    bit fill_busy[4];
    bit fill_repeat[4];
    bit fill_stopping[4];
    int fill_tag[4];
    bit init_busy[2];
    int init_tag[2];

    int next_tag;
    int begin_tag[int];

    // keys and resets
    key_record_t key_records[2][longint];
    reset_interval_t resets[$];
    bit in_reset;
    bit test_mode;
    reset_interval_t test_windows[$];
    longint key_count;
    longint last_key_cycle;
    longint results_checked;
    longint last_prune;

    // staging registers as they were when the last core reset fell
    logic [31:0] saved_commit_rows;
    logic [31:0] saved_fill_range;
    logic [31:0] saved_inject;
    logic [31:0] saved_value[4];
    logic [31:0] saved_mask[4];
    logic [31:0] saved_priority;
    logic [31:0] saved_action[E];
    bit saved_row_buffer_known[2][E];
    code_t saved_row_buffer[2][E];

    // messages of the last check
    string message;

    function new();
      entry_code = new(ENTRY_DATA_BITS, ENTRY_CODE_BITS - ENTRY_DATA_BITS);
      pointer_code = new(POINTER_DATA_BITS, POINTER_CODE_BITS - POINTER_DATA_BITS);
      action_code = new(ACTION_DATA_BITS, ACTION_CODE_BITS - ACTION_DATA_BITS);
      enable_history = new();
      default_history = new();
      hash_mask_history = new();
      pointer_history = new();
      row_history = new();
      action_history = new();
      next_tag = 1;
      key_count = 0;
      last_key_cycle = -1000;
      results_checked = 0;
      last_prune = 0;
      for (int pair = 0; pair < 2; pair++) begin
        last_bank_known[pair] = 1'b0;
        last_bank[pair] = 0;
        commit_busy[pair] = 1'b0;
        init_busy[pair] = 1'b0;
      end
      for (int b = 0; b < 4; b++) begin
        fill_busy[b] = 1'b0;
      end
      // the engine starts in reset with SRAM contents unknown
      in_reset = 1'b1;
      test_mode = 1'b0;
      resets.push_back('{fall: -100, rise: FOREVER, delay: 2});
      reset_registers(-100);
      for (int pair = 0; pair < 2; pair++) begin
        for (int e = 0; e < E; e++) begin
          row_buffer_known[pair][e] = 1'b0;
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // code words

    function code_t inject_bits(int kind, code_t code, int width);
      if (inject[1:0] != kind[1:0]) begin
        return code;
      end
      if (inject[24] && inject[15:8] < width) begin
        code[inject[15:8]] = ~code[inject[15:8]];
      end
      if (inject[25] && inject[23:16] < width) begin
        code[inject[23:16]] = ~code[inject[23:16]];
      end
      return code;
    endfunction

    function code_t staged_entry_code();
      code_t data;
      data = '0;
      data[111:0] = {value_register[3][15:0], value_register[2], value_register[1], value_register[0]};
      data[223:112] = {mask_register[3][15:0], mask_register[2], mask_register[1], mask_register[0]};
      data[235:224] = priority_register[11:0];
      data[236] = priority_register[16];
      return entry_code.encode(data);
    endfunction

    function code_t pointer_word(bit valid, bit bank, int row);
      code_t data;
      data = '0;
      data[9] = valid;
      data[8] = bank;
      data[7:0] = row[7:0];
      return pointer_code.encode(data);
    endfunction

    function code_t action_word(logic [31:0] action);
      code_t data;
      data = '0;
      data[31:0] = action;
      return action_code.encode(data);
    endfunction

    function int action_index(int pair, int bank_bit, int row, int entry);
      return ((pair * 2 + bank_bit) * 256 + row) * 8 + entry;
    endfunction

    function key_t hash_mask_at(int table_index);
      key_t mask;
      mask = {hash_mask_register[table_index][3][15:0], hash_mask_register[table_index][2],
              hash_mask_register[table_index][1], hash_mask_register[table_index][0]};
      return mask;
    endfunction

    // ------------------------------------------------------------------
    // lookups

    // every outcome of one pair for a key sampled at cycle t
    function void pair_outcomes(key_t key, int pair, longint t, ref pair_outcome_t outcomes[$], ref bit unknown);
      value_t masks[$];
      value_t pointers[$];
      value_t rows[$];
      code_t data;
      code_t entry_data;
      int status;
      int entry_status;
      int bucket;
      pair_outcome_t outcome;
      pair_outcome_t base;
      key_t value;
      key_t mask;
      int priority_value;

      outcomes.delete();
      hash_mask_history.values_at(pair, t, masks, unknown);
      foreach (masks[m]) begin
        bucket = bucket_of(key, masks[m][111:0], pair);
        pointer_history.values_at(pair * 256 + bucket, t, pointers, unknown);
        foreach (pointers[p]) begin
          base = '0;
          pointer_code.decode(code_t'(pointers[p][14:0]), data, status);
          if (status == WORD_UNCORRECTABLE) begin
            base.error = 1'b1;
            base.pointer_uncorrectable = 1'b1;
            add_outcome(outcomes, base);
            continue;
          end
          base.pointer_corrected = status == WORD_CORRECTED;
          if (!data[9]) begin
            add_outcome(outcomes, base);
            continue;
          end
          base.bank = int'(data[8]);
          base.row = int'(data[7:0]);
          row_history.values_at((pair * 2 + base.bank) * 256 + base.row, t, rows, unknown);
          foreach (rows[r]) begin
            outcome = base;
            for (int e = 0; e < E; e++) begin
              entry_code.decode(code_t'(rows[r][e * ENTRY_CODE_BITS +: ENTRY_CODE_BITS]), entry_data, entry_status);
              if (entry_status == WORD_UNCORRECTABLE) begin
                outcome.entry_uncorrectable = 1'b1;
                outcome.error = 1'b1;
                continue;
              end
              if (entry_status == WORD_CORRECTED) begin
                outcome.entry_corrected = 1'b1;
              end
              value = entry_data[111:0];
              mask = entry_data[223:112];
              priority_value = int'(entry_data[235:224]);
              if (entry_data[236] && ((key ^ value) & mask) == '0) begin
                if (!outcome.hit || priority_value < outcome.priority_value) begin
                  outcome.hit = 1'b1;
                  outcome.priority_value = priority_value;
                  outcome.entry = e;
                end
              end
            end
            add_outcome(outcomes, outcome);
          end
        end
      end
    endfunction

    local function void add_outcome(ref pair_outcome_t outcomes[$], input pair_outcome_t outcome);
      foreach (outcomes[i]) begin
        if (outcomes[i] == outcome) begin
          return;
        end
      end
      outcomes.push_back(outcome);
    endfunction

    local function void add_result(ref result_t results[$], input bit hit, input bit error, input logic [31:0] action);
      result_t result;
      result.hit = hit;
      result.error = error;
      result.action = action;
      foreach (results[i]) begin
        if (results[i] == result) begin
          return;
        end
      end
      results.push_back(result);
    endfunction

    // every result allowed for a key sampled at cycle t, with counter increments
    function void evaluate(key_t key, longint t, ref result_t results[$], ref int increment_low[COUNTERS],
                           ref int increment_high[COUNTERS], ref bit unknown);
      value_t enables[$];
      value_t defaults[$];
      value_t actions[$];
      pair_outcome_t outcomes_a[$];
      pair_outcome_t outcomes_b[$];
      pair_outcome_t winner;
      int winner_pair;
      int increment[COUNTERS];
      code_t data;
      int status;
      bit first;

      results.delete();
      first = 1'b1;
      for (int c = 0; c < COUNTERS; c++) begin
        increment_low[c] = 0;
        increment_high[c] = 0;
      end
      enable_history.values_at(0, t, enables, unknown);
      default_history.values_at(0, t, defaults, unknown);
      foreach (enables[n]) begin
        if (!enables[n][0]) begin
          foreach (defaults[d]) begin
            add_result(results, 1'b0, 1'b1, defaults[d][31:0]);
          end
          for (int c = 0; c < COUNTERS; c++) begin
            increment[c] = 0;
          end
          merge_increments(increment, increment_low, increment_high, first);
          continue;
        end
        pair_outcomes(key, 0, t, outcomes_a, unknown);
        pair_outcomes(key, 1, t, outcomes_b, unknown);
        foreach (outcomes_a[a]) begin
          foreach (outcomes_b[b]) begin
            for (int c = 0; c < COUNTERS; c++) begin
              increment[c] = 0;
            end
            increment[POINTER_CORRECTED] = outcomes_a[a].pointer_corrected + outcomes_b[b].pointer_corrected;
            increment[POINTER_UNCORRECTABLE] = outcomes_a[a].pointer_uncorrectable + outcomes_b[b].pointer_uncorrectable;
            increment[ENTRY_CORRECTED] = outcomes_a[a].entry_corrected + outcomes_b[b].entry_corrected;
            increment[ENTRY_UNCORRECTABLE] = outcomes_a[a].entry_uncorrectable + outcomes_b[b].entry_uncorrectable;
            if (!outcomes_a[a].hit && !outcomes_b[b].hit) begin
              foreach (defaults[d]) begin
                add_result(results, 1'b0, outcomes_a[a].error | outcomes_b[b].error, defaults[d][31:0]);
              end
              merge_increments(increment, increment_low, increment_high, first);
              continue;
            end

            // lower priority_value wins, pair A on a tie
            if (outcomes_a[a].hit && (!outcomes_b[b].hit || outcomes_a[a].priority_value <= outcomes_b[b].priority_value)) begin
              winner = outcomes_a[a];
              winner_pair = 0;
            end else begin
              winner = outcomes_b[b];
              winner_pair = 1;
            end
            action_history.values_at(action_index(winner_pair, winner.bank, winner.row, winner.entry), t, actions,
                                     unknown);
            foreach (actions[x]) begin
              int action_increment[COUNTERS];
              action_increment = increment;
              if (actions[x][39]) begin
                // served from the pending-action register
                add_result(results, 1'b1, outcomes_a[a].error | outcomes_b[b].error, actions[x][31:0]);
              end else begin
                action_code.decode(code_t'(actions[x][38:0]), data, status);
                if (status == WORD_UNCORRECTABLE) begin
                  action_increment[ACTION_UNCORRECTABLE] = 1;
                  foreach (defaults[d]) begin
                    add_result(results, 1'b1, 1'b1, defaults[d][31:0]);
                  end
                end else begin
                  action_increment[ACTION_CORRECTED] = status == WORD_CORRECTED;
                  add_result(results, 1'b1, outcomes_a[a].error | outcomes_b[b].error, data[31:0]);
                end
              end
              merge_increments(action_increment, increment_low, increment_high, first);
            end
          end
        end
      end
    endfunction

    local function void merge_increments(int increment[COUNTERS], ref int increment_low[COUNTERS],
                                         ref int increment_high[COUNTERS], ref bit first);
      for (int c = 0; c < COUNTERS; c++) begin
        if (first || increment[c] < increment_low[c]) begin
          increment_low[c] = increment[c];
        end
        if (first || increment[c] > increment_high[c]) begin
          increment_high[c] = increment[c];
        end
      end
      first = 1'b0;
    endfunction

    // ------------------------------------------------------------------
    // pipe ports

    function bit key_in_reset(longint k);
      foreach (resets[i]) begin
        if (k >= resets[i].fall && k < resets[i].rise + resets[i].delay) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // keys driven at negedge k, sampled at the following edge
    function void key_input(longint k, bit valid0, key_t key0, bit valid1, key_t key1);
      key_record_t record;
      bit in_reset_now;
      in_reset_now = key_in_reset(k);
      if (valid0) begin
        record.key = key0;
        record.dropped = in_reset_now;
        key_records[0][k] = record;
      end
      if (valid1) begin
        record.key = key1;
        record.dropped = in_reset_now || valid0;
        key_records[1][k] = record;
      end
      if (!in_reset_now && (valid0 || valid1)) begin
        key_count++;
        last_key_cycle = k;
        if (valid0 && valid1) begin
          count_low[PROTOCOL_ERRORS] = saturate(count_low[PROTOCOL_ERRORS] + 1);
          count_high[PROTOCOL_ERRORS] = saturate(count_high[PROTOCOL_ERRORS] + 1);
        end
      end
    endfunction

    function longint saturate(longint count);
      return count > 'hFFFF ? 'hFFFF : count;
    endfunction

    // Check the result port of a pipe at negedge r. Returns 0 and sets message on a mismatch.
    function bit check_result(int pipe, longint r, bit valid, bit hit, bit error, logic [31:0] action);
      longint k;
      key_record_t record;
      bit required;
      result_t results[$];
      int increment_low[COUNTERS];
      int increment_high[COUNTERS];
      bit unknown;
      bit matched;
      string allowed;

      message = "";
      k = r - LATENCY;
      if (r - last_prune > 512) begin
        prune(r - LATENCY - 4);
        last_prune = r;
      end
      if (!key_records[pipe].exists(k)) begin
        if (valid) begin
          message = $sformatf("pipe %0d result with no key sampled %0d cycles before", pipe, LATENCY);
          return 1'b0;
        end
        return 1'b1;
      end
      record = key_records[pipe][k];
      key_records[pipe].delete(k);

      // a reset after the key discards it once the synchronized reset has acted
      required = !record.dropped;
      foreach (resets[i]) begin
        if (k < resets[i].fall && r >= resets[i].fall + resets[i].delay) begin
          required = 1'b0;
          if (r > resets[i].fall + resets[i].delay + 2) begin
            record.dropped = 1'b1;
          end
        end
      end
      if (record.dropped) begin
        if (valid) begin
          message = $sformatf("pipe %0d result for key %h that must be dropped", pipe, record.key);
          return 1'b0;
        end
        return 1'b1;
      end
      if (!valid) begin
        if (required) begin
          message = $sformatf("pipe %0d no result for key %h sampled at cycle %0d", pipe, record.key, k);
          return 1'b0;
        end
        return 1'b1;
      end

      // With every clock gate enabled, test mode promises when results come, not what they hold.
      foreach (test_windows[i]) begin
        if (r >= test_windows[i].fall && k <= test_windows[i].rise) begin
          results_checked++;
          for (int c = 1; c < COUNTERS; c++) begin
            count_uncertain[c] = 1'b1;
          end
          return 1'b1;
        end
      end

      unknown = 1'b0;
      evaluate(record.key, k, results, increment_low, increment_high, unknown);
      results_checked++;
      if (unknown) begin
        message = $sformatf("pipe %0d key %h reaches state the model does not know (uninitialized or aborted)", pipe,
                            record.key);
        return 1'b0;
      end
      for (int c = 1; c < COUNTERS; c++) begin
        count_low[c] = saturate(count_low[c] + increment_low[c]);
        count_high[c] = saturate(count_high[c] + increment_high[c]);
      end
      matched = 1'b0;
      allowed = "";
      foreach (results[i]) begin
        if (results[i].hit == hit && results[i].error == error && results[i].action == action) begin
          matched = 1'b1;
        end
        allowed = {allowed, $sformatf(" {hit %0d error %0d action %h}", results[i].hit, results[i].error,
                                      results[i].action)};
      end
      if (!matched) begin
        message = $sformatf("pipe %0d key %h sampled at cycle %0d: got hit %0d error %0d action %h, allowed%s", pipe,
                            record.key, k, hit, error, action, allowed);
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit keys_pending();
      return key_records[0].size() != 0 || key_records[1].size() != 0;
    endfunction

    function void prune(longint horizon);
      enable_history.prune(horizon);
      default_history.prune(horizon);
      hash_mask_history.prune(horizon);
      pointer_history.prune(horizon);
      row_history.prune(horizon);
      action_history.prune(horizon);
    endfunction

    // ------------------------------------------------------------------
    // resets

    function void reset_registers(longint k);
      enable_history.set(0, 1'b1, value_t'(0), k, k);
      default_history.set(0, 1'b1, value_t'(0), k, k);
      for (int t = 0; t < 2; t++) begin
        hash_mask_history.set(t, 1'b1, value_t'({KEY_BITS{1'b1}}), k, k);
        for (int w = 0; w < 4; w++) begin
          hash_mask_register[t][w] = w == 3 ? 32'h0000_FFFF : 32'hFFFF_FFFF;
        end
      end
      commit_rows = '0;
      fill_range = '0;
      inject = '0;
      priority_register = '0;
      for (int w = 0; w < 4; w++) begin
        value_register[w] = '0;
        mask_register[w] = '0;
      end
      for (int e = 0; e < E; e++) begin
        action_register[e] = '0;
      end
      for (int c = 0; c < COUNTERS; c++) begin
        count_low[c] = 0;
        count_high[c] = 0;
        count_uncertain[c] = 1'b0;
      end
    endfunction

    // rst_n driven low at negedge k
    function void core_reset_fall(longint k);
      if (in_reset) begin
        return;
      end
      in_reset = 1'b1;
      resets.push_back('{fall: k, rise: FOREVER, delay: test_mode ? 0 : 2});
      save_staging();
      reset_registers(k);

      abort_commands(k);
      for (int pair = 0; pair < 2; pair++) begin
        last_bank_known[pair] = 1'b0;
        for (int e = 0; e < E; e++) begin
          row_buffer_known[pair][e] = 1'b0;
        end
      end
    endfunction

    // Abort every command: whatever it had not finished may or may not have happened.
    function void abort_commands(longint k);
      for (int pair = 0; pair < 2; pair++) begin
        if (commit_busy[pair]) begin
          pointer_history.leave_open(commit_tag[pair], k);
          row_history.leave_open(commit_tag[pair], k);
          for (int b = 0; b < 2; b++) begin
            if (commit_valid[pair][b]) begin
              for (int e = 0; e < E; e++) begin
                action_history.set(action_index(pair, b, commit_row[pair][b], e), 1'b0, '0, k, k);
              end
            end
          end
          commit_busy[pair] = 1'b0;
        end
        if (init_busy[pair]) begin
          pointer_history.leave_open(init_tag[pair], k);
          init_busy[pair] = 1'b0;
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (fill_busy[b]) begin
          row_history.leave_open(fill_tag[b], k);
          fill_busy[b] = 1'b0;
        end
      end
    endfunction

    function void save_staging();
      saved_commit_rows = commit_rows;
      saved_fill_range = fill_range;
      saved_inject = inject;
      saved_value = value_register;
      saved_mask = mask_register;
      saved_priority = priority_register;
      saved_action = action_register;
      saved_row_buffer_known = row_buffer_known;
      saved_row_buffer = row_buffer;
    endfunction

    // exchange the staging registers with the copy saved at the last reset
    function void swap_staging();
      logic [31:0] word;
      logic [31:0] words[4];
      logic [31:0] actions[E];
      bit known[2][E];
      code_t buffer[2][E];
      word = commit_rows;
      commit_rows = saved_commit_rows;
      saved_commit_rows = word;
      word = fill_range;
      fill_range = saved_fill_range;
      saved_fill_range = word;
      word = inject;
      inject = saved_inject;
      saved_inject = word;
      words = value_register;
      value_register = saved_value;
      saved_value = words;
      words = mask_register;
      mask_register = saved_mask;
      saved_mask = words;
      word = priority_register;
      priority_register = saved_priority;
      saved_priority = word;
      actions = action_register;
      action_register = saved_action;
      saved_action = actions;
      known = row_buffer_known;
      row_buffer_known = saved_row_buffer_known;
      saved_row_buffer_known = known;
      buffer = row_buffer;
      row_buffer = saved_row_buffer;
      saved_row_buffer = buffer;
    endfunction

    // test_mode driven at negedge k
    function void set_test_mode(bit value, longint k);
      if (value && !test_mode) begin
        test_windows.push_back('{fall: k, rise: FOREVER, delay: 0});
      end else if (!value && test_mode) begin
        test_windows[test_windows.size() - 1].rise = k;
      end
      test_mode = value;
    endfunction

    // rst_n driven high at negedge k
    function void core_reset_rise(longint k);
      if (!in_reset) begin
        return;
      end
      in_reset = 1'b0;
      resets[resets.size() - 1].rise = k;
    endfunction

    // 0 clear of any reset, 1 wholly inside one, 2 at its edges
    function int reset_overlap(longint t_from, longint t_to);
      int overlap;
      overlap = 0;
      foreach (resets[i]) begin
        if (t_to < resets[i].fall || t_from > resets[i].rise + 4) begin
          continue;
        end
        if (t_from >= resets[i].fall + 3 && t_to <= resets[i].rise) begin
          return 1;
        end
        overlap = 2;
      end
      return overlap;
    endfunction

    // ------------------------------------------------------------------
    // registers

    function bit mapped(int address);
      if (address inside {ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_COMMAND, ADDR_COMMIT_ROWS, ADDR_FILL_RANGE,
                          ADDR_INJECT, ADDR_PRIORITY, ADDR_DEFAULT_ACTION}) begin
        return 1'b1;
      end
      if (address >= ADDR_VALUE && address <= ADDR_MASK + 'hC) begin
        return 1'b1;
      end
      if (address >= ADDR_ACTION && address < ADDR_ACTION + 4 * E) begin
        return 1'b1;
      end
      if (address >= ADDR_HASH_MASK0 && address <= ADDR_COUNTERS + 4 * (COUNTERS - 1)) begin
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit any_offer_untaken_possible();
      return (commit_busy[0] && !offer_taken_seen[0]) || (commit_busy[1] && !offer_taken_seen[1]);
    endfunction

    // expected response to a write
    function expect_t write_expect(int address, logic [31:0] data, int size);
      int opcode;
      int pair;
      if (size != 2 || address[1:0] != 0 || !mapped(address)) begin
        return EXPECT_ERROR;
      end
      if (address == ADDR_ID || address == ADDR_STATUS) begin
        return EXPECT_ERROR;
      end
      if (address >= ADDR_ACTION && address < ADDR_ACTION + 4 * E) begin
        return any_offer_untaken_possible() ? EXPECT_EITHER : EXPECT_OKAY;
      end
      if (address != ADDR_COMMAND) begin
        return EXPECT_OKAY;
      end

      opcode = int'(data[3:0]);
      pair = int'(data[4]);
      case (opcode)
        OP_LOAD: begin
          if (int'(data[10:8]) >= E) begin
            return EXPECT_ERROR;
          end
          if ((fill_busy[2 * pair] && fill_repeat[2 * pair] && !fill_stopping[2 * pair]) ||
              (fill_busy[2 * pair + 1] && fill_repeat[2 * pair + 1] && !fill_stopping[2 * pair + 1])) begin
            return EXPECT_ERROR;
          end
          if (fill_busy[2 * pair] || fill_busy[2 * pair + 1] || (commit_busy[pair] && !offer_taken_seen[pair])) begin
            return EXPECT_EITHER;
          end
          return EXPECT_OKAY;
        end
        OP_COMMIT: begin
          if (!commit_rows[8] && !commit_rows[24]) begin
            return EXPECT_ERROR;
          end
          if ((fill_busy[2 * pair] && fill_repeat[2 * pair] && !fill_stopping[2 * pair]) ||
              (fill_busy[2 * pair + 1] && fill_repeat[2 * pair + 1] && !fill_stopping[2 * pair + 1])) begin
            return EXPECT_ERROR;
          end
          if (commit_busy[pair] || fill_busy[2 * pair] || fill_busy[2 * pair + 1] || init_busy[pair]) begin
            return EXPECT_EITHER;
          end
          return EXPECT_OKAY;
        end
        OP_FILL: begin
          int first;
          int last;
          bit maybe;
          first = int'(fill_range[7:0]);
          last = int'(fill_range[23:16]);
          if (data[15:12] == 0 || first > last) begin
            return EXPECT_ERROR;
          end
          maybe = 1'b0;
          for (int b = 0; b < 4; b++) begin
            if (data[12 + b]) begin
              if (fill_busy[b] && fill_repeat[b] && !fill_stopping[b]) begin
                return EXPECT_ERROR;
              end
              if (fill_busy[b] || (commit_busy[b / 2] && !offer_taken_seen[b / 2])) begin
                maybe = 1'b1;
              end
            end
          end
          return maybe ? EXPECT_EITHER : EXPECT_OKAY;
        end
        OP_STOP: begin
          return EXPECT_OKAY;
        end
        OP_POINTER_INIT: begin
          if (init_busy[pair] || commit_busy[pair]) begin
            return EXPECT_EITHER;
          end
          return EXPECT_OKAY;
        end
        default: begin
          return EXPECT_ERROR;
        end
      endcase
    endfunction

    // A write to a register that lookups use may land at any cycle of its transfer, so
    // keys sampled from its address phase on may already see it. DEFAULT_ACTION is read
    // late in the pipeline, so every key still in flight may see that one.
    function void write_begin(int address, logic [31:0] data, int size, longint t_from);
      int tag;
      int table_index;
      int word;
      key_t mask;
      if (size != 2 || address[1:0] != 0) begin
        return;
      end
      tag = next_tag++;
      if (address == ADDR_CONTROL) begin
        enable_history.set(0, 1'b1, value_t'(data[0]), t_from, FOREVER, tag);
      end else if (address == ADDR_DEFAULT_ACTION) begin
        default_history.set(0, 1'b1, value_t'(data), t_from - LATENCY - 1, FOREVER, tag);
      end else if (address >= ADDR_HASH_MASK0 && address < ADDR_HASH_MASK0 + 32) begin
        table_index = (address - ADDR_HASH_MASK0) / 16;
        word = ((address - ADDR_HASH_MASK0) % 16) / 4;
        mask = hash_mask_at(table_index);
        if (word == 3) begin
          mask[111:96] = data[15:0];
        end else begin
          mask[32 * word +: 32] = data;
        end
        hash_mask_history.set(table_index, 1'b1, value_t'(mask), t_from - 3, FOREVER, tag);
      end else begin
        return;
      end
      begin_tag[address] = tag;
    endfunction

    // end the open change of a register write: settle it when it took effect, undo it otherwise
    function void write_end(int address, bit applied, longint to_cycle);
      if (!begin_tag.exists(address)) begin
        return;
      end
      if (applied) begin
        enable_history.settle(begin_tag[address], to_cycle);
        default_history.settle(begin_tag[address], to_cycle);
        hash_mask_history.settle(begin_tag[address], to_cycle);
      end else begin
        enable_history.cancel(begin_tag[address]);
        default_history.cancel(begin_tag[address]);
        hash_mask_history.cancel(begin_tag[address]);
      end
      begin_tag.delete(address);
    endfunction

    // Check a finished write and apply its effect. Returns 0 and sets message on a mismatch.
    function bit write_done(int address, logic [31:0] data, int size, bit error, longint t_from, longint t_to);
      expect_t expected;
      int overlap;
      message = "";
      overlap = reset_overlap(t_from, t_to);
      expected = write_expect(address, data, size);
      if (overlap == 1 && expected != EXPECT_ERROR) begin
        expected = EXPECT_ERROR;
      end

      // A transfer at a reset edge may have acted on the registers before the reset.
      if (overlap == 2 && expected != EXPECT_ERROR) begin
        expected = EXPECT_EITHER;
      end
      if (overlap == 2 && address == ADDR_COMMAND && size == 2) begin
        expected = EXPECT_EITHER;
      end
      if (error || (overlap == 2 && resets[resets.size() - 1].fall >= t_from)) begin
        write_end(address, 1'b0, t_to);
      end
      if (expected == EXPECT_OKAY && error) begin
        message = $sformatf("write %03h data %08h size %0d: got ERROR, expected OKAY", address, data, size);
        return 1'b0;
      end
      if (expected == EXPECT_ERROR && !error) begin
        message = $sformatf("write %03h data %08h size %0d: got OKAY, expected ERROR", address, data, size);
        return 1'b0;
      end
      if (error) begin
        return 1'b1;
      end

      // A register write that lands before a reset falls is wiped by it, and a
      // command that lands then runs on the registers of before the reset and is aborted.
      if (overlap == 2 && resets[resets.size() - 1].fall >= t_from) begin
        if (address == ADDR_COMMAND) begin
          swap_staging();
          apply_write(address, data, t_from, t_to);
          abort_commands(t_to);
          swap_staging();
        end
        return 1'b1;
      end
      apply_write(address, data, t_from, t_to);
      return 1'b1;
    endfunction

    function void apply_write(int address, logic [31:0] data, longint t_from, longint t_to);
      if (address == ADDR_CONTROL) begin
        if (begin_tag.exists(address)) begin
          write_end(address, 1'b1, t_to + 1);
        end else begin
          enable_history.set(0, 1'b1, value_t'(data[0]), t_from, t_to + 1);
        end
      end else if (address == ADDR_COMMIT_ROWS) begin
        commit_rows = data & 32'h81FF_01FF;
      end else if (address == ADDR_FILL_RANGE) begin
        fill_range = data & 32'h00FF_00FF;
      end else if (address == ADDR_INJECT) begin
        inject = data & 32'h03FF_FF03;
      end else if (address >= ADDR_VALUE && address < ADDR_VALUE + 16) begin
        value_register[(address - ADDR_VALUE) / 4] = address == ADDR_VALUE + 'hC ? (data & 32'hFFFF) : data;
      end else if (address >= ADDR_MASK && address < ADDR_MASK + 16) begin
        mask_register[(address - ADDR_MASK) / 4] = address == ADDR_MASK + 'hC ? (data & 32'hFFFF) : data;
      end else if (address == ADDR_PRIORITY) begin
        priority_register = data & 32'h0001_0FFF;
      end else if (address >= ADDR_ACTION && address < ADDR_ACTION + 4 * E) begin
        action_register[(address - ADDR_ACTION) / 4] = data;
      end else if (address == ADDR_DEFAULT_ACTION) begin
        if (begin_tag.exists(address)) begin
          write_end(address, 1'b1, t_to);
        end else begin
          default_history.set(0, 1'b1, value_t'(data), t_from - LATENCY - 1, t_to);
        end
      end else if (address >= ADDR_HASH_MASK0 && address < ADDR_HASH_MASK0 + 32) begin
        int table_index;
        int word;
        table_index = (address - ADDR_HASH_MASK0) / 16;
        word = ((address - ADDR_HASH_MASK0) % 16) / 4;
        hash_mask_register[table_index][word] = word == 3 ? (data & 32'hFFFF) : data;
        if (begin_tag.exists(address)) begin
          write_end(address, 1'b1, t_to + 1);
        end else begin
          hash_mask_history.set(table_index, 1'b1, value_t'(hash_mask_at(table_index)), t_from - 3, t_to + 1);
        end
      end else if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 4 * COUNTERS) begin
        int counter;
        counter = (address - ADDR_COUNTERS) / 4;
        count_low[counter] = 0;
        count_high[counter] = 0;
        count_uncertain[counter] = keys_in_flight(t_from, t_to);
      end else if (address == ADDR_COMMAND) begin
        apply_command(data, t_from, t_to);
      end
    endfunction

    function bit keys_in_flight(longint t_from, longint t_to);
      return last_key_cycle >= t_from - LATENCY - 2;
    endfunction

    // ------------------------------------------------------------------
    // commands

    function void apply_command(logic [31:0] data, longint t_from, longint t_to);
      int opcode;
      int pair;
      opcode = int'(data[3:0]);
      pair = int'(data[4]);

      // an accepted command shows that whatever refused it has ended
      if (opcode == OP_LOAD || opcode == OP_COMMIT) begin
        for (int b = 2 * pair; b < 2 * pair + 2; b++) begin
          if (fill_busy[b]) begin
            fill_finished(b, t_to);
          end
        end
      end
      case (opcode)
        OP_LOAD: begin
          offer_taken_seen[pair] = 1'b1;
          row_buffer[pair][data[10:8]] = inject_bits(1, staged_entry_code(), ENTRY_CODE_BITS);
          row_buffer_known[pair][data[10:8]] = 1'b1;
        end
        OP_COMMIT: begin
          if (commit_busy[pair]) begin
            commit_finished(pair, t_to, 1'b0, 0);
          end
          if (init_busy[pair]) begin
            init_finished(pair, t_to);
          end
          start_commit(pair, int'(data[23:16]), t_from, t_to);
        end
        OP_FILL: begin
          for (int b = 0; b < 4; b++) begin
            if (data[12 + b]) begin
              if (fill_busy[b]) begin
                fill_finished(b, t_to);
              end
              offer_taken_seen[b / 2] = 1'b1;
              start_fill(b, data[24], t_from);
            end
          end
        end
        OP_STOP: begin
          for (int b = 0; b < 4; b++) begin
            if (data[12 + b] && fill_busy[b]) begin
              fill_stopping[b] = 1'b1;
            end
          end
        end
        OP_POINTER_INIT: begin
          if (init_busy[pair]) begin
            init_finished(pair, t_to);
          end
          if (commit_busy[pair]) begin
            commit_finished(pair, t_to, 1'b0, 0);
          end
          start_pointer_init(pair, t_from);
        end
        default: begin
        end
      endcase
    endfunction

    function bit row_buffer_complete(int pair);
      for (int e = 0; e < E; e++) begin
        if (!row_buffer_known[pair][e]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function value_t row_buffer_value(int pair);
      value_t content;
      content = '0;
      for (int e = 0; e < E; e++) begin
        content[e * ENTRY_CODE_BITS +: ENTRY_CODE_BITS] = row_buffer[pair][e][ENTRY_CODE_BITS-1:0];
      end
      return content;
    endfunction

    function void start_commit(int pair, int bucket, longint t_from, longint t_to);
      int tag;
      bit known;
      value_t content;
      value_t pointer_value[2];
      value_t pending_value;
      value_t written_value;
      code_t clean;

      tag = next_tag++;
      commit_busy[pair] = 1'b1;
      commit_tag[pair] = tag;
      commit_valid[pair][0] = commit_rows[8];
      commit_valid[pair][1] = commit_rows[24];
      commit_row[pair][0] = int'(commit_rows[7:0]);
      commit_row[pair][1] = int'(commit_rows[23:16]);
      commit_preferred[pair] = int'(commit_rows[31]);
      commit_from[pair] = t_from;
      commit_to[pair] = t_to;
      commit_keys[pair] = key_count;
      offer_taken_seen[pair] = 1'b0;
      known = row_buffer_complete(pair);
      content = row_buffer_value(pair);

      // row writes: both named rows may be written until the bank in use is known
      for (int b = 0; b < 2; b++) begin
        if (commit_valid[pair][b]) begin
          row_history.set((pair * 2 + b) * 256 + commit_row[pair][b], known, content, t_from, FOREVER, tag);
          pointer_value[b] = value_t'(inject_bits(2, pointer_word(1'b1, b[0], commit_row[pair][b]),
                                                  POINTER_CODE_BITS));
          for (int e = 0; e < E; e++) begin
            clean = action_word(action_register[e]);
            pending_value = '0;
            pending_value[39] = 1'b1;
            pending_value[38:0] = clean[38:0];
            written_value = '0;
            written_value[38:0] = inject_bits(3, clean, ACTION_CODE_BITS);
            action_history.set(action_index(pair, b, commit_row[pair][b], e), 1'b1, pending_value, t_from, t_from);
            action_history.set(action_index(pair, b, commit_row[pair][b], e), 1'b1, written_value, t_from, FOREVER,
                               tag);
          end
        end
      end

      // pointer write within the stated bound of the acceptance
      if (commit_valid[pair][0] && commit_valid[pair][1]) begin
        pointer_history.set(pair * 256 + bucket, 1'b1, pointer_value[0], t_from, t_to + 20, tag, 1'b1,
                            pointer_value[1]);
      end else if (commit_valid[pair][0]) begin
        pointer_history.set(pair * 256 + bucket, 1'b1, pointer_value[0], t_from, t_to + 20, tag);
      end else begin
        pointer_history.set(pair * 256 + bucket, 1'b1, pointer_value[1], t_from, t_to + 20, tag);
      end
    endfunction

    // The commit was seen done; bank is LAST_BANK when bank_known.
    function bit commit_finished(int pair, longint t_done, bit bank_known, int bank);
      bit quiet;
      int tag;
      int other;
      bit ok;
      ok = 1'b1;
      tag = commit_tag[pair];
      quiet = key_count == commit_keys[pair] && last_key_cycle < commit_from[pair] - LATENCY - 2;
      commit_busy[pair] = 1'b0;
      if (!bank_known) begin
        // the bank stays open, and so do both rows
        action_history.settle(tag, t_done);
        last_bank_known[pair] = 1'b0;
        return 1'b1;
      end
      if (!commit_valid[pair][bank]) begin
        message = $sformatf("pair %0d LAST_BANK %0d names a bank without a valid row in COMMIT_ROWS %08h", pair,
                            bank, {commit_valid[pair][1], commit_row[pair][1][7:0], commit_valid[pair][0],
                                   commit_row[pair][0][7:0]});
        ok = 1'b0;
      end
      if (quiet && commit_valid[pair][commit_preferred[pair]] && bank != commit_preferred[pair]) begin
        message = $sformatf("pair %0d commit without traffic used bank %0d, preferred bank %0d", pair, bank,
                            commit_preferred[pair]);
        ok = 1'b0;
      end
      last_bank_known[pair] = 1'b1;
      last_bank[pair] = bank;
      other = 1 - bank;
      pointer_history.choose(tag, bank == 1 && commit_valid[pair][0]);
      action_history.settle(tag, t_done);
      row_history.settle_index((pair * 2 + bank) * 256 + commit_row[pair][bank], tag, commit_to[pair] + 20);

      // without traffic both banks take the offer in its first cycle, so both rows hold the new bucket
      if (commit_valid[pair][other] && quiet) begin
        row_history.settle_index((pair * 2 + other) * 256 + commit_row[pair][other], tag, commit_to[pair] + 20);
      end
      if (commit_valid[pair][other]) begin
        for (int e = 0; e < E; e++) begin
          action_history.set(action_index(pair, other, commit_row[pair][other], e), 1'b0, '0, commit_from[pair],
                             commit_from[pair]);
        end
      end
      return ok;
    endfunction

    function void start_fill(int b, bit repeat_mode, longint t_from);
      int tag;
      int pair;
      pair = b / 2;
      tag = next_tag++;
      fill_busy[b] = 1'b1;
      fill_repeat[b] = repeat_mode;
      fill_stopping[b] = 1'b0;
      fill_tag[b] = tag;
      for (int row = int'(fill_range[7:0]); row <= int'(fill_range[23:16]); row++) begin
        row_history.set(b * 256 + row, row_buffer_complete(pair), row_buffer_value(pair), t_from, FOREVER, tag);
      end
    endfunction

    function void fill_finished(int b, longint t_done);
      row_history.settle(fill_tag[b], t_done);
      fill_busy[b] = 1'b0;
    endfunction

    function void start_pointer_init(int table_index, longint t_from);
      int tag;
      tag = next_tag++;
      init_busy[table_index] = 1'b1;
      init_tag[table_index] = tag;
      for (int bucket = 0; bucket < 256; bucket++) begin
        pointer_history.set(table_index * 256 + bucket, 1'b1,
                            value_t'(inject_bits(2, pointer_word(1'b1, bucket[0], bucket), POINTER_CODE_BITS)),
                            t_from, FOREVER, tag);
      end
    endfunction

    function void init_finished(int table_index, longint t_done);
      pointer_history.settle(init_tag[table_index], t_done);
      init_busy[table_index] = 1'b0;
    endfunction

    // ------------------------------------------------------------------
    // reads

    // Check a finished read. Returns 0 and sets message on a mismatch.
    function bit read_done(int address, int size, bit error, logic [31:0] data, longint t_from, longint t_to);
      int overlap;
      bit expect_error;
      logic [31:0] expected;
      message = "";
      expect_error = size != 2 || address[1:0] != 0 || !mapped(address);
      overlap = reset_overlap(t_from, t_to);
      if (overlap == 1) begin
        expect_error = 1'b1;
      end
      if (error != expect_error && !(overlap == 2 && error)) begin
        message = $sformatf("read %03h size %0d: got %s, expected %s", address, size, error ? "ERROR" : "OKAY",
                            expect_error ? "ERROR" : "OKAY");
        return 1'b0;
      end
      if (error) begin
        return 1'b1;
      end
      if (address == ADDR_STATUS) begin
        return status_read(data, t_from, t_to);
      end
      if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 4 * COUNTERS) begin
        return counter_read(address, data, t_from, t_to);
      end
      expected = register_value(address);
      if (data != expected) begin
        message = $sformatf("read %03h: got %08h, expected %08h", address, data, expected);
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function logic [31:0] register_value(int address);
      if (address == ADDR_ID) begin
        return {16'hAC1E, 8'h01, 8'(E)};
      end
      if (address == ADDR_CONTROL) begin
        return {31'b0, enable_history.value(0)[0]};
      end
      if (address == ADDR_COMMAND) begin
        return '0;
      end
      if (address == ADDR_COMMIT_ROWS) begin
        return commit_rows;
      end
      if (address == ADDR_FILL_RANGE) begin
        return fill_range;
      end
      if (address == ADDR_INJECT) begin
        return inject;
      end
      if (address >= ADDR_VALUE && address < ADDR_VALUE + 16) begin
        return value_register[(address - ADDR_VALUE) / 4];
      end
      if (address >= ADDR_MASK && address < ADDR_MASK + 16) begin
        return mask_register[(address - ADDR_MASK) / 4];
      end
      if (address == ADDR_PRIORITY) begin
        return priority_register;
      end
      if (address >= ADDR_ACTION && address < ADDR_ACTION + 4 * E) begin
        return action_register[(address - ADDR_ACTION) / 4];
      end
      if (address == ADDR_DEFAULT_ACTION) begin
        return default_history.value(0)[31:0];
      end
      if (address >= ADDR_HASH_MASK0 && address < ADDR_HASH_MASK0 + 32) begin
        return hash_mask_register[(address - ADDR_HASH_MASK0) / 16][((address - ADDR_HASH_MASK0) % 16) / 4];
      end
      return '0;
    endfunction

    function bit counter_read(int address, logic [31:0] data, longint t_from, longint t_to);
      int counter;
      counter = (address - ADDR_COUNTERS) / 4;
      if (data[31:16] != 0) begin
        message = $sformatf("counter %03h: got %08h, bits 31:16 must read 0", address, data);
        return 1'b0;
      end
      if (count_uncertain[counter] || keys_in_flight(t_from, t_to) || keys_pending()) begin
        return 1'b1;
      end
      if (data < count_low[counter] || data > count_high[counter]) begin
        message = $sformatf("counter %03h: got %0d, expected %0d to %0d", address, data, count_low[counter],
                            count_high[counter]);
        return 1'b0;
      end
      count_low[counter] = data;
      count_high[counter] = data;
      return 1'b1;
    endfunction

    function bit status_read(logic [31:0] data, longint t_from, longint t_to);
      logic [31:0] defined;
      bit ok;
      ok = 1'b1;
      defined = 32'h0003_3F3F;
      if ((data & ~defined) != 0) begin
        message = $sformatf("STATUS %08h: undefined bits set", data);
        return 1'b0;
      end
      for (int pair = 0; pair < 2; pair++) begin
        bit busy;
        bit offer;
        bit waiting;
        bit bank;
        busy = data[pair];
        offer = data[2 + pair];
        waiting = data[4 + pair];
        bank = data[16 + pair];
        if ((offer || waiting) && !busy) begin
          message = $sformatf("STATUS %08h: pair %0d shows an offer or action wait without COMMIT_BUSY", data, pair);
          return 1'b0;
        end
        if (offer && waiting) begin
          message = $sformatf("STATUS %08h: pair %0d shows OFFER and ACTION_WAIT together", data, pair);
          return 1'b0;
        end
        if (!commit_busy[pair]) begin
          if (busy) begin
            message = $sformatf("STATUS %08h: pair %0d busy with no commit", data, pair);
            return 1'b0;
          end
          if (last_bank_known[pair] && bank != last_bank[pair]) begin
            message = $sformatf("STATUS %08h: pair %0d LAST_BANK %0d, expected %0d", data, pair, bank,
                                last_bank[pair]);
            return 1'b0;
          end
        end else begin
          if (!offer) begin
            offer_taken_seen[pair] = 1'b1;
          end
          if (!busy) begin
            if (!commit_finished(pair, t_to, 1'b1, int'(bank))) begin
              message = $sformatf("STATUS %08h: %s", data, message);
              ok = 1'b0;
            end
          end
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (!fill_busy[b]) begin
          if (data[8 + b]) begin
            message = $sformatf("STATUS %08h: FILL_BUSY of partition %0d with no fill", data, b);
            return 1'b0;
          end
        end else if (!data[8 + b]) begin
          if (fill_repeat[b] && !fill_stopping[b]) begin
            message = $sformatf("STATUS %08h: repeat fill of partition %0d ended without STOP", data, b);
            return 1'b0;
          end
          fill_finished(b, t_to);
        end
      end
      for (int t = 0; t < 2; t++) begin
        if (!init_busy[t]) begin
          if (data[12 + t]) begin
            message = $sformatf("STATUS %08h: POINTER_INIT_BUSY of table %0d with no initialization", data, t);
            return 1'b0;
          end
        end else if (!data[12 + t]) begin
          init_finished(t, t_to);
        end
      end
      return ok;
    endfunction

    // ------------------------------------------------------------------
    // bench utilities

    // rows of a bank in [first, last] that no pointer can select and no command holds
    function void free_rows(int bank, int first, int last, ref int rows[$]);
      bit used[256];
      value_t values[$];
      code_t data;
      int status;
      int pair;
      int bank_bit;
      pair = bank / 2;
      bank_bit = bank % 2;
      rows.delete();
      for (int row = 0; row < 256; row++) begin
        used[row] = 1'b0;
      end
      for (int p = 0; p < 2; p++) begin
        if (commit_busy[p] && p == pair && commit_valid[p][bank_bit]) begin
          used[commit_row[p][bank_bit]] = 1'b1;
        end
      end
      for (int bucket = 0; bucket < 256; bucket++) begin
        pointer_history.values_pending(pair * 256 + bucket, values);
        foreach (values[i]) begin
          pointer_code.decode(code_t'(values[i][14:0]), data, status);
          if (data[9] && int'(data[8]) == bank_bit) begin
            used[data[7:0]] = 1'b1;
          end
        end
      end
      for (int row = first; row <= last; row++) begin
        if (!used[row]) begin
          rows.push_back(row);
        end
      end
    endfunction

    // row and bank that a bucket points to now, -1 when unknown
    function void pointer_target(int pair, int bucket, output int bank_bit, output int row);
      code_t data;
      int status;
      bank_bit = -1;
      row = -1;
      if (!pointer_history.known(pair * 256 + bucket)) begin
        return;
      end
      pointer_code.decode(code_t'(pointer_history.value(pair * 256 + bucket)[14:0]), data, status);
      if (status != WORD_UNCORRECTABLE && data[9]) begin
        bank_bit = int'(data[8]);
        row = int'(data[7:0]);
      end
    endfunction
  endclass

endpackage
