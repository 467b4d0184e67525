// Commit and pointer writes of one pair
module acl_update_pair
  import acl_pkg::*;
#(
  parameter int ENTRIES = ENTRIES_PER_ROW,
  parameter int ADDRESS_W = 11
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // commands, one cycle each
  input  logic                        commit_start,
  input  logic [BUCKET_W-1:0]         commit_bucket,
  input  logic [1:0]                  commit_named,
  input  logic [1:0][ROW_W-1:0]       commit_row,
  input  logic                        commit_preferred,
  input  logic                        init_start,
  input  logic [ENTRIES*ACTION_W-1:0] staged_actions,

  // error injection
  input  logic                        inject_pointer,
  input  logic                        inject_action,
  input  logic [ACTION_CODE_W-1:0]    inject_flips,

  // both banks of the pair
  output logic [1:0]                  bank_commit,
  input  logic [1:0]                  bank_probe,

  // indirection table
  output logic                        pointer_write,
  output logic [BUCKET_W-1:0]         pointer_bucket,
  output logic [POINTER_CODE_W-1:0]   pointer_code,

  // merge
  output logic                        pending_valid,
  output logic                        pending_bank,
  output logic [ROW_W-1:0]            pending_row,
  output logic [ENTRIES*ACTION_W-1:0] pending_actions,
  output logic                        action_write_request,
  output logic [ADDRESS_W-1:0]        action_write_address,
  output logic [ACTION_CODE_W-1:0]    action_write_code,
  input  logic                        action_write_ack,

  // status
  output logic                        commit_busy,
  output logic                        offer,
  output logic                        last_bank,
  output logic                        init_busy
);

  localparam logic [3:0] DRAIN_CYCLES = 4'd12;
  localparam int INDEX_W = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int ENTRY_FIELD_W = ADDRESS_W - 1 - ROW_W;
  localparam logic [INDEX_W-1:0] LAST_INDEX = INDEX_W'(ENTRIES - 1);

  // hold the command
  logic [BUCKET_W-1:0]   bucket;
  logic [1:0][ROW_W-1:0] row;
  logic                  preferred;

  always_ff @(posedge clk) begin
    if (commit_start) begin
      bucket <= commit_bucket;
      row <= commit_row;
      preferred <= commit_preferred;
    end
  end

  // A bank samples the offer with the probe that the indirection table sends it at the
  // same edge, and writes at the next edge only if that probe was low. Tell the banks
  // that write from the probes, and end the offer at that edge, so that no bank writes
  // twice and the pending actions and the pointer need not wait for the slot answer.
  logic [1:0]       claim;
  logic [1:0]       took;
  logic             taken;
  logic             kept;
  logic [ROW_W-1:0] kept_row;

  assign claim = bank_commit & ~bank_probe;

  // offer to every named bank until an edge at which one has no lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer <= 1'b0;
      bank_commit <= 2'b00;
    end else if (commit_start) begin
      offer <= 1'b1;
      bank_commit <= commit_named;
    end else if (claim != 2'b00) begin
      offer <= 1'b0;
      bank_commit <= 2'b00;
    end
  end

  // banks writing the row at this edge, the preferred copy kept when both write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      took <= 2'b00;
    end else begin
      took <= claim;
    end
  end

  assign taken = took != 2'b00;
  assign kept = took[preferred] ? preferred : ~preferred;
  assign kept_row = row[kept];

  // step through the action writes
  logic               ack;
  logic               last_ack;
  logic [INDEX_W-1:0] action_index;
  logic [3:0]         drain;
  logic               drained;

  assign ack = action_write_request & action_write_ack;
  assign last_ack = ack & (action_index == LAST_INDEX);
  assign drained = drain == 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      action_write_request <= 1'b0;
    end else if (taken) begin
      pending_valid <= 1'b1;
      action_write_request <= 1'b1;
    end else if (last_ack) begin
      pending_valid <= 1'b0;
      action_write_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      action_index <= '0;
    end else if (ack) begin
      action_index <= action_index + 1'b1;
    end
  end

  // tag the pending actions with the kept row
  logic pending_clk;

  acl_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (taken),
    .test_enable (test_mode),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_bank <= kept;
    pending_row <= kept_row;
    pending_actions <= staged_actions;
  end

  // wait for lookups that read the old pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 4'd0;
    end else if (last_ack) begin
      drain <= DRAIN_CYCLES;
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_busy <= 1'b0;
      last_bank <= 1'b0;
    end else if (commit_start) begin
      commit_busy <= 1'b1;
    end else if (drained) begin
      commit_busy <= 1'b0;
      last_bank <= pending_bank;
    end
  end

  // Select the word after the presented one a cycle ahead, which its
  // acknowledge allows: the merge registers the request before it writes.
  logic [ACTION_W-1:0]      upcoming_word;
  logic [ACTION_CODE_W-1:0] upcoming_encoded;
  logic [ACTION_CODE_W-1:0] upcoming_code;
  logic [ACTION_CODE_W-1:0] first_encoded;
  logic [ACTION_CODE_W-1:0] first_code;

  always_ff @(posedge clk) begin
    if (pending_valid) begin
      for (int e = 1; e < ENTRIES; e++) begin
        if (action_index == INDEX_W'(e - 1)) begin
          upcoming_word <= pending_actions[e*ACTION_W +: ACTION_W];
        end
      end
    end
  end

  acl_secded_enc #(
    .DATA_W  (ACTION_W),
    .CHECK_W (ACTION_CHECK_W)
  ) u_upcoming_encode (
    .data (upcoming_word),
    .code (upcoming_encoded)
  );

  assign upcoming_code = upcoming_encoded ^ ({ACTION_CODE_W{inject_action}} & inject_flips);

  // encode the first word straight from the staged actions
  acl_secded_enc #(
    .DATA_W  (ACTION_W),
    .CHECK_W (ACTION_CHECK_W)
  ) u_first_encode (
    .data (staged_actions[ACTION_W-1:0]),
    .code (first_encoded)
  );

  assign first_code = first_encoded ^ ({ACTION_CODE_W{inject_action}} & inject_flips);

  always_ff @(posedge clk) begin
    if (taken) begin
      action_write_address <= {kept, kept_row, ENTRY_FIELD_W'(0)};
    end else if (ack) begin
      action_write_address[ENTRY_FIELD_W-1:0] <= ENTRY_FIELD_W'(action_index + 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (taken | ack) begin
      action_write_code <= taken ? first_code : upcoming_code;
    end
  end

  // walk every bucket of the table for a pointer initialization
  logic [BUCKET_W-1:0] init_bucket;
  logic                init_walk;
  logic [3:0]          init_drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_walk <= 1'b0;
    end else if (init_start) begin
      init_walk <= 1'b1;
    end else if (init_bucket == '1) begin
      init_walk <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (init_start) begin
      init_bucket <= '0;
    end else if (init_walk) begin
      init_bucket <= init_bucket + 1'b1;
    end
  end

  // Stay busy, and so refuse a commit, until lookups that read a pointer before the
  // last one was written have read their actions. The count starts one edge before
  // that pointer write, so it is one longer than a commit's drain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_drain <= 4'd0;
    end else if (init_walk & (init_bucket == '1)) begin
      init_drain <= DRAIN_CYCLES + 4'd1;
    end else if (init_drain != 4'd0) begin
      init_drain <= init_drain - 4'd1;
    end
  end

  assign init_busy = init_walk | (init_drain != 4'd0);

  // write the pointer at the edge after the row write
  logic [POINTER_DATA_W-1:0] pointer_data;
  logic [POINTER_CODE_W-1:0] pointer_encoded;
  logic [POINTER_CODE_W-1:0] pointer_injected;

  assign pointer_data = init_walk ? {1'b1, init_bucket[0], init_bucket} : {1'b1, kept, kept_row};

  acl_secded_enc #(
    .DATA_W  (POINTER_DATA_W),
    .CHECK_W (POINTER_CHECK_W)
  ) u_pointer_encode (
    .data (pointer_data),
    .code (pointer_encoded)
  );

  assign pointer_injected = pointer_encoded ^ ({POINTER_CODE_W{inject_pointer}} & inject_flips[POINTER_CODE_W-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_write <= 1'b0;
    end else begin
      pointer_write <= taken | init_walk;
    end
  end

  always_ff @(posedge clk) begin
    if (taken | init_walk) begin
      pointer_bucket <= init_walk ? init_bucket : bucket;
      pointer_code <= pointer_injected;
    end
  end

endmodule
