// Result merge and action read
module acl_merge
  import acl_pkg::*;
#(
  // the update engine's action address {bank, row, entry}
  parameter int WRITE_ADDRESS_W = 1 + ROW_W + ENTRY_SEL_W
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,

  // lookup at edge 3, with the pointer of each pair
  input  logic                                  lookup_valid,
  input  logic                                  lookup_pipe,
  input  logic                                  lookup_disabled,
  input  logic [1:0]                            pointer_bank,
  input  logic [1:0][ROW_W-1:0]                 pointer_row,
  input  logic [1:0]                            pointer_uncorrectable,

  // bank results, registered at edge 9 in the partitions
  input  logic [3:0]                            res_valid,
  input  logic [3:0]                            res_hit,
  input  logic [3:0][PRIO_W-1:0]                res_priority,
  input  logic [3:0][ENTRY_SEL_W-1:0]           res_entry,
  input  logic [3:0]                            res_corrected,
  input  logic [3:0]                            res_uncorrectable,

  // update engine
  input  logic [ACTION_W-1:0]                   default_action,
  input  logic [1:0]                            pending_valid,
  input  logic [1:0]                            pending_bank,
  input  logic [1:0][ROW_W-1:0]                 pending_row,
  input  logic [1:0][ENTRIES_PER_ROW*ACTION_W-1:0] pending_actions,
  input  logic [1:0]                            action_write_request,
  input  logic [1:0][WRITE_ADDRESS_W-1:0]       action_write_address,
  input  logic [1:0][ACTION_CODE_W-1:0]         action_write_code,
  output logic [1:0]                            action_write_ack,
  output logic [1:0]                            event_entry_corrected,
  output logic [1:0]                            event_entry_uncorrectable,
  output logic                                  event_action_corrected,
  output logic                                  event_action_uncorrectable,

  // action SRAM pins, one SRAM for each bank
  output logic [3:0]                            action_enable,
  output logic [3:0]                            action_write,
  output logic [3:0][10:0]                      action_address,
  output logic [3:0][ACTION_CODE_W-1:0]         action_write_data,
  input  logic [3:0][ACTION_CODE_W-1:0]         action_read_data,

  // pipe results
  output logic                                  p0_res_valid,
  output logic                                  p0_res_hit,
  output logic                                  p0_res_error,
  output logic [ACTION_W-1:0]                   p0_res_action,
  output logic                                  p1_res_valid,
  output logic                                  p1_res_hit,
  output logic                                  p1_res_error,
  output logic [ACTION_W-1:0]                   p1_res_action
);

  // edges 4 to 10, the bank partitions and the leg back to the spine
  localparam int BANK_STAGES = 7;
  localparam int LAST = BANK_STAGES - 1;
  localparam int WRITE_ENTRY_W = WRITE_ADDRESS_W - 1 - ROW_W;

  logic [BANK_STAGES-1:0]                 line_valid;
  logic [BANK_STAGES-1:0]                 line_pipe;
  logic [BANK_STAGES-1:0]                 line_error;
  logic [BANK_STAGES-1:0][1:0]            line_bank;
  logic [BANK_STAGES-1:0][1:0][ROW_W-1:0] line_row;

  logic [1:0]                             pair_hit;
  logic [1:0][PRIO_W-1:0]                 pair_priority;
  logic [1:0][ENTRY_SEL_W-1:0]            pair_entry;
  logic [1:0]                             pair_corrected;
  logic [1:0]                             pair_uncorrectable;
  logic [1:0]                             pending_match;
  logic [1:0][ACTION_W-1:0]               pending_action;
  logic [1:0]                             write_bank;
  logic [1:0][10:0]                       write_address;
  logic                                   pair_b_wins;
  logic [1:0]                             pair_wins;
  logic                                   winner_hit;
  logic                                   winner_pending;
  logic [3:0]                             lookup_read;
  logic [3:0]                             write_take;

  logic                                   merge_valid;
  logic                                   merge_pipe;
  logic                                   merge_hit;
  logic                                   merge_error;
  logic                                   merge_pair_b;
  logic                                   merge_pending;
  logic [1:0][ACTION_W-1:0]               merge_pending_action;
  logic [3:0]                             merge_read;
  logic                                   read_valid;
  logic                                   read_pipe;
  logic                                   read_hit;
  logic                                   read_error;
  logic [ACTION_W-1:0]                    read_action;
  logic [3:0]                             sram_read;
  logic                                   decode_valid;
  logic                                   decode_pipe;
  logic                                   decode_hit;
  logic                                   decode_error;
  logic [ACTION_W-1:0]                    decode_action;
  logic [3:0][ACTION_W-1:0]               sram_data;
  logic [3:0]                             sram_corrected;
  logic [3:0]                             sram_uncorrectable;
  logic [3:0][ACTION_W-1:0]               sram_action;
  logic [3:0]                             sram_good;
  logic [3:0]                             sram_bad;
  logic [3:0]                             sram_fixed;
  logic                                   use_local;
  logic [ACTION_W-1:0]                    result_action;
  logic                                   result_error;
  logic [1:0]                             deliver;
  logic                                   p0_clk;
  logic                                   p1_clk;

  // carry the lookup past the banks, edges 4 to 10
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LAST-1:0], lookup_valid};
    end
  end

  always_ff @(posedge clk) begin
    line_pipe <= {line_pipe[LAST-1:0], lookup_pipe};
    line_error <= {line_error[LAST-1:0], lookup_disabled | (|pointer_uncorrectable)};
    line_bank <= {line_bank[LAST-1:0], pointer_bank};
    line_row <= {line_row[LAST-1:0], pointer_row};
  end

  // Register each pair's result at the spine centre at edge 10, straight after the
  // leg from the partitions. Only the probed bank of a pair presents a result, and a
  // bank's result fields are 0 while its res_valid is low, so the two banks are ORed.
  // The flags are qualified by res_valid as well, because in the first cycle of a core
  // reset a bank can still present a result with res_valid already low.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      pair_hit[p] <= (res_valid[2*p] & res_hit[2*p]) | (res_valid[2*p+1] & res_hit[2*p+1]);
      pair_priority[p] <= res_priority[2*p] | res_priority[2*p+1];
      pair_entry[p] <= res_entry[2*p] | res_entry[2*p+1];
    end
  end

  // The error flags are reset, because they feed the event registers at the next edge.
  // A reset that covers one edge in test mode would otherwise count a discarded lookup.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_corrected <= 2'b00;
      pair_uncorrectable <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_corrected[p] <= (res_valid[2*p] & res_corrected[2*p]) | (res_valid[2*p+1] & res_corrected[2*p+1]);
        pair_uncorrectable[p] <= (res_valid[2*p] & res_uncorrectable[2*p]) | (res_valid[2*p+1] & res_uncorrectable[2*p+1]);
      end
    end
  end

  // check the pending actions of each pair
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic                probed_bank;
    logic [ROW_W-1:0]    probed_row;
    logic                pending_clk;
    logic [ACTION_W-1:0] pending_copy;

    assign probed_bank = line_bank[LAST][p];
    assign probed_row = line_row[LAST][p];

    // compare with the register's value before edge 11
    assign pending_match[p] = pending_valid[p] & (pending_bank[p] == probed_bank) & (pending_row[p] == probed_row);
    assign pending_action[p] = pending_actions[p][ACTION_W*pair_entry[p] +: ACTION_W];

    // split the write address into bank and SRAM word {row, entry}
    assign write_bank[p] = action_write_address[p][WRITE_ADDRESS_W-1];
    assign write_address[p] = {action_write_address[p][WRITE_ADDRESS_W-2 -: ROW_W], ENTRY_SEL_W'(action_write_address[p][WRITE_ENTRY_W-1:0])};

    // The write lands in one of the pair's two SRAMs.
    assign action_write_ack[p] = action_write[2*p] | action_write[2*p+1];

    // Keep both pairs' pending actions and choose at edge 12, so that the compare
    // drives a few loads only. The copy is clocked only while the register is held.
    acl_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (pending_valid[p]),
      .test_enable (test_mode),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_copy <= pending_action[p];
    end

    assign merge_pending_action[p] = pending_copy;
  end

  // compare the pair winners, ties to pair A
  assign pair_b_wins = pair_hit[1] & (~pair_hit[0] | (pair_priority[1] < pair_priority[0]));
  assign pair_wins[0] = pair_hit[0] & ~pair_b_wins;
  assign pair_wins[1] = pair_b_wins;
  assign winner_hit = pair_hit[0] | pair_hit[1];
  assign winner_pending = pair_b_wins ? pending_match[1] : pending_match[0];

  // choose the work of each action SRAM, u_act{2p+b} serving bank b of pair p
  for (genvar s = 0; s < 4; s++) begin : g_sram
    localparam int PAIR = s / 2;
    localparam logic BANK = 1'(s % 2);

    logic                     write_clk;
    logic [ACTION_CODE_W-1:0] write_data;

    // read only for a winner outside the pending row
    assign lookup_read[s] = pair_wins[PAIR] & ~pending_match[PAIR] & (line_bank[LAST][PAIR] == BANK);

    // Give an idle SRAM to a waiting write of its bank. The acknowledge stays high
    // for the cycle in which the SRAM writes, and the request is still the same
    // word then, so that cycle takes no write.
    assign write_take[s] = action_write_request[PAIR] & (write_bank[PAIR] == BANK) & ~action_write_ack[PAIR] & ~lookup_read[s];

    // The write data is clocked only while a write for this SRAM waits.
    acl_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (action_write_request[PAIR] & (write_bank[PAIR] == BANK)),
      .test_enable (test_mode),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data <= action_write_code[PAIR];
    end

    assign action_write_data[s] = write_data;
  end

  // register the action SRAM pins at edge 11
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action_enable <= 4'b0000;
      action_write <= 4'b0000;
      merge_read <= 4'b0000;
    end else begin
      action_enable <= lookup_read | write_take;
      action_write <= write_take;
      merge_read <= lookup_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      action_address[s] <= lookup_read[s] ? {line_row[LAST][s/2], pair_entry[s/2]} : write_address[s/2];
    end
  end

  // register the winner at edge 11
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      event_entry_corrected <= 2'b00;
      event_entry_uncorrectable <= 2'b00;
    end else begin
      merge_valid <= line_valid[LAST];
      event_entry_corrected <= pair_corrected;
      event_entry_uncorrectable <= pair_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    merge_pipe <= line_pipe[LAST];
    merge_hit <= winner_hit;
    merge_error <= line_error[LAST] | pair_uncorrectable[0] | pair_uncorrectable[1];
    merge_pair_b <= pair_b_wins;
    merge_pending <= winner_hit & winner_pending;
  end

  // Follow the read beside each SRAM at edge 12. The flag takes no reset, so that
  // the long leg from the spine register carries no gate. That register is cleared
  // in the first reset cycle, and this one in the second.
  always_ff @(posedge clk) begin
    sram_read <= merge_read;
  end

  // carry the lookup at the spine centre, edge 12
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= merge_valid;
    end
  end

  // A miss, and a winner whose action SRAM word turns out uncorrectable, both
  // return the default action sampled here.
  always_ff @(posedge clk) begin
    read_pipe <= merge_pipe;
    read_hit <= merge_hit;
    read_error <= merge_error;
    read_action <= merge_pending ? merge_pending_action[merge_pair_b] : default_action;
  end

  // correct the action beside each SRAM at edge 13
  for (genvar s = 0; s < 4; s++) begin : g_action
    acl_secded_dec #(
      .DATA_W  (ACTION_W),
      .CHECK_W (ACTION_CHECK_W)
    ) u_decode (
      .code          (action_read_data[s]),
      .data          (sram_data[s]),
      .corrected     (sram_corrected[s]),
      .uncorrectable (sram_uncorrectable[s])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_good <= 4'b0000;
      sram_bad <= 4'b0000;
      sram_fixed <= 4'b0000;
    end else begin
      sram_good <= sram_read & ~sram_uncorrectable;
      sram_bad <= sram_read & sram_uncorrectable;
      sram_fixed <= sram_read & sram_corrected;
    end
  end

  always_ff @(posedge clk) begin
    sram_action <= sram_data;
  end

  // carry the lookup at the spine centre, edge 13
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    decode_pipe <= read_pipe;
    decode_hit <= read_hit;
    decode_error <= read_error;
    decode_action <= read_action;
  end

  // A key reads at most one action SRAM, so the sources are chosen by AND-OR.
  assign use_local = ~(|sram_good);

  always_comb begin
    result_action = {ACTION_W{use_local}} & decode_action;
    for (int s = 0; s < 4; s++) begin
      result_action = result_action | ({ACTION_W{sram_good[s]}} & sram_action[s]);
    end
  end

  assign result_error = decode_error | (|sram_bad);

  // register the result at the issuing pipe's ports, edge 14
  assign deliver[0] = decode_valid & ~decode_pipe;
  assign deliver[1] = decode_valid & decode_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_res_valid <= 1'b0;
      p0_res_hit <= 1'b0;
      p0_res_error <= 1'b0;
      p1_res_valid <= 1'b0;
      p1_res_hit <= 1'b0;
      p1_res_error <= 1'b0;
      event_action_corrected <= 1'b0;
      event_action_uncorrectable <= 1'b0;
    end else begin
      p0_res_valid <= deliver[0];
      p0_res_hit <= deliver[0] & decode_hit;
      p0_res_error <= deliver[0] & result_error;
      p1_res_valid <= deliver[1];
      p1_res_hit <= deliver[1] & decode_hit;
      p1_res_error <= deliver[1] & result_error;
      event_action_corrected <= |sram_fixed;
      event_action_uncorrectable <= |sram_bad;
    end
  end

  acl_clock_gate u_p0_gate (
    .clk         (clk),
    .enable      (deliver[0]),
    .test_enable (test_mode),
    .gated_clk   (p0_clk)
  );

  acl_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (deliver[1]),
    .test_enable (test_mode),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p0_clk) begin
    p0_res_action <= result_action;
  end

  always_ff @(posedge p1_clk) begin
    p1_res_action <= result_action;
  end

endmodule
