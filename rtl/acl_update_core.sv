// Update engine registers and commands
module acl_update_core
  import acl_pkg::*;
#(
  parameter int ENTRIES = ENTRIES_PER_ROW,
  parameter int ADDRESS_W = 11
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  // register access from the handshake
  input  logic                                command_valid,
  input  logic [5:0]                          command_address,
  input  logic                                command_write,
  input  logic [31:0]                         command_data,
  output logic                                command_error,
  output logic [31:0]                         command_read_data,

  // lookup settings
  output logic                                lookup_enable,
  output logic [KEY_W-1:0]                    hash_mask0,
  output logic [KEY_W-1:0]                    hash_mask1,
  output logic [ACTION_W-1:0]                 default_action,

  // indirection tables
  output logic [1:0]                          pointer_write,
  output logic [1:0][BUCKET_W-1:0]            pointer_bucket,
  output logic [1:0][POINTER_CODE_W-1:0]      pointer_code,

  // bank partitions
  output logic [3:0]                          bank_load,
  output logic [ENTRY_SEL_W-1:0]              bank_entry_sel,
  output logic [ENTRY_CODE_W-1:0]             bank_entry,
  output logic [3:0]                          bank_commit,
  output logic [3:0][ROW_W-1:0]               bank_row,
  output logic [3:0]                          bank_fill_start,
  output logic [3:0]                          bank_fill_stop,
  output logic                                bank_fill_repeat,
  output logic [ROW_W-1:0]                    bank_fill_last,
  input  logic [3:0]                          bank_probe,
  input  logic [3:0]                          bank_fill_busy,

  // merge
  output logic [1:0]                          pending_valid,
  output logic [1:0]                          pending_bank,
  output logic [1:0][ROW_W-1:0]               pending_row,
  output logic [1:0][ENTRIES*ACTION_W-1:0]    pending_actions,
  output logic [1:0]                          action_write_request,
  output logic [1:0][ADDRESS_W-1:0]           action_write_address,
  output logic [1:0][ACTION_CODE_W-1:0]       action_write_code,
  input  logic [1:0]                          action_write_ack,

  // events to count
  input  logic                                event_protocol,
  input  logic [1:0]                          event_pointer_corrected,
  input  logic [1:0]                          event_pointer_uncorrectable,
  input  logic [1:0]                          event_entry_corrected,
  input  logic [1:0]                          event_entry_uncorrectable,
  input  logic                                event_action_corrected,
  input  logic                                event_action_uncorrectable
);

  // register word addresses, haddr[7:2]
  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_CONTROL = 6'd1;
  localparam logic [5:0] WORD_STATUS = 6'd2;
  localparam logic [5:0] WORD_COMMAND = 6'd3;
  localparam logic [5:0] WORD_COMMIT_ROWS = 6'd4;
  localparam logic [5:0] WORD_FILL_RANGE = 6'd5;
  localparam logic [5:0] WORD_INJECT = 6'd6;
  localparam int WORD_VALUE = 8;
  localparam int WORD_MASK = 12;
  localparam logic [5:0] WORD_PRIORITY = 6'd16;
  localparam int WORD_ACTION = 20;
  localparam logic [5:0] WORD_DEFAULT_ACTION = 6'd28;
  localparam int WORD_HASH_MASK0 = 32;
  localparam int WORD_HASH_MASK1 = 36;
  localparam int WORD_COUNTER = 40;

  localparam int COUNTERS = 7;
  localparam logic [7:0] VERSION = 8'h01;

  // command opcodes
  localparam logic [3:0] OPCODE_LOAD = 4'd1;
  localparam logic [3:0] OPCODE_COMMIT = 4'd2;
  localparam logic [3:0] OPCODE_FILL = 4'd3;
  localparam logic [3:0] OPCODE_STOP = 4'd4;
  localparam logic [3:0] OPCODE_POINTER_INIT = 4'd5;

  // decode the register write
  logic [63:0] word_write;

  always_comb begin
    word_write = '0;
    word_write[command_address] = command_valid & command_write;
  end

  // small registers
  logic [ROW_W-1:0] commit_first_row;
  logic             commit_first_valid;
  logic [ROW_W-1:0] commit_second_row;
  logic             commit_second_valid;
  logic             commit_preferred;
  logic [ROW_W-1:0] fill_first;
  logic [ROW_W-1:0] fill_last;
  logic             fill_reversed;
  logic [1:0]       inject_kind;
  logic [7:0]       inject_bit_a;
  logic [7:0]       inject_bit_b;
  logic             inject_flip_a;
  logic             inject_flip_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_enable <= 1'b0;
      commit_first_row <= '0;
      commit_first_valid <= 1'b0;
      commit_second_row <= '0;
      commit_second_valid <= 1'b0;
      commit_preferred <= 1'b0;
      fill_first <= '0;
      fill_last <= '0;
      fill_reversed <= 1'b0;
      inject_kind <= 2'd0;
      inject_bit_a <= 8'd0;
      inject_bit_b <= 8'd0;
      inject_flip_a <= 1'b0;
      inject_flip_b <= 1'b0;
    end else begin
      if (word_write[WORD_CONTROL]) begin
        lookup_enable <= command_data[0];
      end
      if (word_write[WORD_COMMIT_ROWS]) begin
        commit_first_row <= command_data[7:0];
        commit_first_valid <= command_data[8];
        commit_second_row <= command_data[23:16];
        commit_second_valid <= command_data[24];
        commit_preferred <= command_data[31];
      end
      if (word_write[WORD_FILL_RANGE]) begin
        fill_first <= command_data[7:0];
        fill_last <= command_data[23:16];
        fill_reversed <= command_data[7:0] > command_data[23:16];
      end
      if (word_write[WORD_INJECT]) begin
        inject_kind <= command_data[1:0];
        inject_bit_a <= command_data[15:8];
        inject_bit_b <= command_data[23:16];
        inject_flip_a <= command_data[24];
        inject_flip_b <= command_data[25];
      end
    end
  end

  // staged entry and hash masks, a word at a time
  logic [KEY_W-1:0]  entry_value;
  logic [KEY_W-1:0]  entry_mask;
  logic [PRIO_W:0]   entry_priority;

  for (genvar w = 0; w < 4; w++) begin : g_key_word
    localparam int LOW = 32 * w;
    localparam int WIDTH = (w == 3) ? KEY_W - 96 : 32;

    acl_update_register #(
      .WIDTH (WIDTH)
    ) u_value (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .write     (word_write[WORD_VALUE+w]),
      .data      (command_data[WIDTH-1:0]),
      .value     (entry_value[LOW +: WIDTH])
    );

    acl_update_register #(
      .WIDTH (WIDTH)
    ) u_mask (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .write     (word_write[WORD_MASK+w]),
      .data      (command_data[WIDTH-1:0]),
      .value     (entry_mask[LOW +: WIDTH])
    );

    acl_update_register #(
      .WIDTH       (WIDTH),
      .RESET_VALUE ({WIDTH{1'b1}})
    ) u_hash_mask0 (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .write     (word_write[WORD_HASH_MASK0+w]),
      .data      (command_data[WIDTH-1:0]),
      .value     (hash_mask0[LOW +: WIDTH])
    );

    acl_update_register #(
      .WIDTH       (WIDTH),
      .RESET_VALUE ({WIDTH{1'b1}})
    ) u_hash_mask1 (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .write     (word_write[WORD_HASH_MASK1+w]),
      .data      (command_data[WIDTH-1:0]),
      .value     (hash_mask1[LOW +: WIDTH])
    );
  end

  // priority in [11:0] and valid in [16]
  acl_update_register #(
    .WIDTH (PRIO_W + 1)
  ) u_priority (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .write     (word_write[WORD_PRIORITY]),
    .data      ({command_data[16], command_data[PRIO_W-1:0]}),
    .value     (entry_priority)
  );

  acl_update_register u_default_action (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .write     (word_write[WORD_DEFAULT_ACTION]),
    .data      (command_data),
    .value     (default_action)
  );

  // Refuse a write of the staged actions while either pair has an untaken
  // offer, because the offer copies them when its row is written.
  logic [1:0]                  offer;
  logic                        actions_locked;
  logic [ENTRIES*ACTION_W-1:0] staged_actions;

  assign actions_locked = offer[0] | offer[1];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_action
    acl_update_register u_action (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .write     (word_write[WORD_ACTION+e] & ~actions_locked),
      .data      (command_data),
      .value     (staged_actions[e*ACTION_W +: ACTION_W])
    );
  end

  // See a fill from its start pulse until the partition reports it. The view
  // is registered, which leaves out the cycle after the start: no command can
  // follow within it, because the handshake takes several cycles.
  logic [3:0] fill_busy_seen;
  logic [3:0] fill_start_delayed;
  logic [3:0] fill_start_late;
  logic [3:0] filling;
  logic [1:0] pair_filling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy_seen <= 4'd0;
      fill_start_delayed <= 4'd0;
      fill_start_late <= 4'd0;
      filling <= 4'd0;
    end else begin
      fill_busy_seen <= bank_fill_busy;
      fill_start_delayed <= bank_fill_start;
      fill_start_late <= fill_start_delayed;
      filling <= fill_busy_seen | bank_fill_start | fill_start_delayed | fill_start_late;
    end
  end

  assign pair_filling[0] = filling[0] | filling[1];
  assign pair_filling[1] = filling[2] | filling[3];

  // decode the command
  logic [3:0]             opcode;
  logic                   command_pair;
  logic [ENTRY_SEL_W-1:0] load_slot;
  logic [3:0]             partitions;
  logic [BUCKET_W-1:0]    command_bucket;
  logic                   command_repeat;
  logic [3:0]             partition_offer;
  logic [1:0]             commit_busy;
  logic [1:0]             init_busy;
  logic                   refused;
  logic                   command_go;
  logic                   load_go;
  logic [1:0]             commit_go;
  logic                   fill_go;
  logic                   stop_go;
  logic [1:0]             init_go;

  assign opcode = command_data[3:0];
  assign command_pair = command_data[4];
  assign load_slot = command_data[10:8];
  assign partitions = command_data[15:12];
  assign command_bucket = command_data[23:16];
  assign command_repeat = command_data[24];
  assign partition_offer = {offer[1], offer[1], offer[0], offer[0]};

  always_comb begin
    case (opcode)
      OPCODE_LOAD: begin
        refused = (load_slot >= ENTRY_SEL_W'(ENTRIES)) | pair_filling[command_pair] | offer[command_pair];
      end
      OPCODE_COMMIT: begin
        refused = commit_busy[command_pair] | ~(commit_first_valid | commit_second_valid)
                | pair_filling[command_pair] | init_busy[command_pair];
      end
      OPCODE_FILL: begin
        refused = (partitions == 4'd0) | fill_reversed | ((partitions & filling) != 4'd0)
                | ((partitions & partition_offer) != 4'd0);
      end
      OPCODE_STOP: begin
        refused = 1'b0;
      end
      OPCODE_POINTER_INIT: begin
        refused = init_busy[command_pair] | commit_busy[command_pair];
      end
      default: begin
        refused = 1'b1;
      end
    endcase
  end

  assign command_go = word_write[WORD_COMMAND] & ~refused;
  assign load_go = command_go & (opcode == OPCODE_LOAD);
  assign fill_go = command_go & (opcode == OPCODE_FILL);
  assign stop_go = command_go & (opcode == OPCODE_STOP);

  for (genvar p = 0; p < 2; p++) begin : g_go
    assign commit_go[p] = command_go & (opcode == OPCODE_COMMIT) & (command_pair == p);
    assign init_go[p] = command_go & (opcode == OPCODE_POINTER_INIT) & (command_pair == p);
  end

  assign command_error = (word_write[WORD_COMMAND] & refused)
                       | (actions_locked & (word_write[WORD_ACTION +: ENTRIES] != '0));

  // decode the bits to invert, for every kind of word
  logic [ENTRY_CODE_W-1:0] inject_flips;

  acl_update_inject #(
    .WIDTH (ENTRY_CODE_W)
  ) u_inject (
    .flip_a (inject_flip_a),
    .bit_a  (inject_bit_a),
    .flip_b (inject_flip_b),
    .bit_b  (inject_bit_b),
    .flips  (inject_flips)
  );

  // encode the staged entry for a load
  logic [ENTRY_DATA_W-1:0] entry_data;
  logic [ENTRY_CODE_W-1:0] entry_encoded;
  logic [ENTRY_CODE_W-1:0] entry_injected;
  logic                    entry_clk;

  assign entry_data = {entry_priority[PRIO_W], entry_priority[PRIO_W-1:0], entry_mask, entry_value};

  acl_secded_enc #(
    .DATA_W  (ENTRY_DATA_W),
    .CHECK_W (ENTRY_CHECK_W)
  ) u_entry_encode (
    .data (entry_data),
    .code (entry_encoded)
  );

  assign entry_injected = entry_encoded ^ ({ENTRY_CODE_W{inject_kind == 2'd1}} & inject_flips);

  acl_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (load_go),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    bank_entry <= entry_injected;
    bank_entry_sel <= load_slot;
  end

  // partition strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_load <= 4'd0;
      bank_fill_start <= 4'd0;
      bank_fill_stop <= 4'd0;
    end else begin
      bank_load <= {{2{load_go & command_pair}}, {2{load_go & ~command_pair}}};
      bank_fill_start <= fill_go ? partitions : 4'd0;
      bank_fill_stop <= stop_go ? partitions : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_go) begin
      bank_fill_last <= fill_last;
      bank_fill_repeat <= command_repeat;
    end
  end

  // A partition's row carries the fill's first row or the commit's named row,
  // which the refusals keep apart.
  for (genvar b = 0; b < 4; b++) begin : g_row
    always_ff @(posedge clk) begin
      if (fill_go & partitions[b]) begin
        bank_row[b] <= fill_first;
      end else if (commit_go[b/2]) begin
        bank_row[b] <= (b % 2 == 0) ? commit_first_row : commit_second_row;
      end
    end
  end

  // commit sequencers and pointer writes
  logic [1:0] action_wait;
  logic [1:0] last_bank;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    acl_update_pair #(
      .ENTRIES   (ENTRIES),
      .ADDRESS_W (ADDRESS_W)
    ) u_pair (
      .clk                  (clk),
      .rst_n                (rst_n),
      .test_mode            (test_mode),
      .commit_start         (commit_go[p]),
      .commit_bucket        (command_bucket),
      .commit_named         ({commit_second_valid, commit_first_valid}),
      .commit_row           ({commit_second_row, commit_first_row}),
      .commit_preferred     (commit_preferred),
      .init_start           (init_go[p]),
      .staged_actions       (staged_actions),
      .inject_pointer       (inject_kind == 2'd2),
      .inject_action        (inject_kind == 2'd3),
      .inject_flips         (inject_flips[ACTION_CODE_W-1:0]),
      .bank_commit          (bank_commit[2*p +: 2]),
      .bank_probe           (bank_probe[2*p +: 2]),
      .pointer_write        (pointer_write[p]),
      .pointer_bucket       (pointer_bucket[p]),
      .pointer_code         (pointer_code[p]),
      .pending_valid        (pending_valid[p]),
      .pending_bank         (pending_bank[p]),
      .pending_row          (pending_row[p]),
      .pending_actions      (pending_actions[p]),
      .action_write_request (action_write_request[p]),
      .action_write_address (action_write_address[p]),
      .action_write_code    (action_write_code[p]),
      .action_write_ack     (action_write_ack[p]),
      .commit_busy          (commit_busy[p]),
      .offer                (offer[p]),
      .last_bank            (last_bank[p]),
      .init_busy            (init_busy[p])
    );
  end

  assign action_wait = pending_valid;

  // error counters
  logic [COUNTERS-1:0][1:0]  counter_events;
  logic [COUNTERS-1:0][15:0] counter_value;

  assign counter_events[0] = {1'b0, event_protocol};
  assign counter_events[1] = event_pointer_corrected;
  assign counter_events[2] = event_pointer_uncorrectable;
  assign counter_events[3] = event_entry_corrected;
  assign counter_events[4] = event_entry_uncorrectable;
  assign counter_events[5] = {1'b0, event_action_corrected};
  assign counter_events[6] = {1'b0, event_action_uncorrectable};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    acl_event_counter #(
      .WIDTH (16)
    ) u_counter (
      .clk    (clk),
      .rst_n  (rst_n),
      .clear  (word_write[WORD_COUNTER+c]),
      .events (counter_events[c]),
      .count  (counter_value[c])
    );
  end

  // read a register
  logic [31:0]       status;
  logic [63:0][31:0] read_word;

  always_comb begin
    status = '0;
    status[1:0] = commit_busy;
    status[3:2] = offer;
    status[5:4] = action_wait;
    status[11:8] = filling;
    status[13:12] = init_busy;
    status[17:16] = last_bank;
  end

  always_comb begin
    read_word = '0;
    read_word[WORD_ID] = {16'hAC1E, VERSION, 8'(ENTRIES)};
    read_word[WORD_CONTROL] = {31'd0, lookup_enable};
    read_word[WORD_STATUS] = status;
    read_word[WORD_COMMIT_ROWS] = {commit_preferred, 6'd0, commit_second_valid, commit_second_row,
                                   7'd0, commit_first_valid, commit_first_row};
    read_word[WORD_FILL_RANGE] = {8'd0, fill_last, 8'd0, fill_first};
    read_word[WORD_INJECT] = {6'd0, inject_flip_b, inject_flip_a, inject_bit_b, inject_bit_a, 6'd0, inject_kind};
    read_word[WORD_PRIORITY] = {15'd0, entry_priority[PRIO_W], 4'd0, entry_priority[PRIO_W-1:0]};
    read_word[WORD_DEFAULT_ACTION] = default_action;
    for (int w = 0; w < 4; w++) begin
      read_word[WORD_VALUE+w] = 32'(entry_value >> (32 * w));
      read_word[WORD_MASK+w] = 32'(entry_mask >> (32 * w));
      read_word[WORD_HASH_MASK0+w] = 32'(hash_mask0 >> (32 * w));
      read_word[WORD_HASH_MASK1+w] = 32'(hash_mask1 >> (32 * w));
    end
    for (int e = 0; e < ENTRIES; e++) begin
      read_word[WORD_ACTION+e] = staged_actions[e*ACTION_W +: ACTION_W];
    end
    for (int c = 0; c < COUNTERS; c++) begin
      read_word[WORD_COUNTER+c] = {16'd0, counter_value[c]};
    end
  end

  assign command_read_data = read_word[command_address];

endmodule
