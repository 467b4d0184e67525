// Bank partition
module acl_bank
  import acl_pkg::*;
#(
  parameter int ENTRIES = ENTRIES_PER_ROW
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    key_valid,
  input  logic [ROW_W-1:0]        key_row,
  input  logic [KEY_W-1:0]        key,

  input  logic                    wr_load,
  input  logic [ENTRY_SEL_W-1:0]  wr_entry_sel,
  input  logic [ENTRY_CODE_W-1:0] wr_entry,
  input  logic                    wr_commit,
  input  logic [ROW_W-1:0]        wr_row,
  input  logic                    wr_fill_start,
  input  logic                    wr_fill_stop,
  input  logic                    wr_fill_repeat,
  input  logic [ROW_W-1:0]        wr_fill_last,

  output logic                    slot_wrote,
  output logic                    slot_fill_busy,

  output logic                    res_valid,
  output logic                    res_hit,
  output logic [PRIO_W-1:0]       res_priority,
  output logic [ENTRY_SEL_W-1:0]  res_entry,
  output logic                    res_corrected,
  output logic                    res_uncorrectable,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  localparam int SPARE_W = 2 * SRAM_W - ENTRY_CODE_W;

  // register the ports (edge 4)
  logic key_valid_q;
  logic [ROW_W-1:0] key_row_q;
  logic [KEY_W-1:0] key_q;
  logic wr_load_q;
  logic [ENTRY_SEL_W-1:0] wr_entry_sel_q;
  logic wr_commit_q;
  logic [ROW_W-1:0] wr_row_q;
  logic wr_fill_start_q;
  logic wr_fill_stop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid_q <= 1'b0;
      wr_load_q <= 1'b0;
      wr_commit_q <= 1'b0;
      wr_fill_start_q <= 1'b0;
    end else begin
      key_valid_q <= key_valid;
      wr_load_q <= wr_load;
      wr_commit_q <= wr_commit;
      wr_fill_start_q <= wr_fill_start;
    end
  end

  always_ff @(posedge clk) begin
    key_row_q <= key_row;
    key_q <= key;
    wr_entry_sel_q <= wr_entry_sel;
    wr_row_q <= wr_row;
    wr_fill_stop_q <= wr_fill_stop;
  end

  // capture the entry only with wr_load
  logic entry_clk;
  logic [ENTRY_CODE_W-1:0] wr_entry_q;

  acl_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (wr_load),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    wr_entry_q <= wr_entry;
  end

  // hold the fill range from the start pulse
  logic fill_clk;
  logic [ROW_W-1:0] fill_first_q;
  logic [ROW_W-1:0] fill_last_q;
  logic fill_repeat_q;

  acl_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (wr_fill_start),
    .test_enable (test_mode),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_first_q <= wr_row;
    fill_last_q <= wr_fill_last;
    fill_repeat_q <= wr_fill_repeat;
  end

  // choose lookup, commit or fill (edge 5)
  logic commit_write;
  logic fill_idle;
  logic fill_busy;
  logic fill_write;
  logic [ROW_W-1:0] fill_row;
  logic ram_enable;
  logic ram_write;
  logic [ROW_W-1:0] ram_address;

  assign commit_write = wr_commit_q & ~key_valid_q;
  assign fill_idle = ~key_valid_q & ~wr_commit_q;

  acl_bank_fill u_fill (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (wr_fill_start_q),
    .stop      (wr_fill_stop_q),
    .wrap      (fill_repeat_q),
    .first_row (fill_first_q),
    .last_row  (fill_last_q),
    .idle      (fill_idle),
    .busy      (fill_busy),
    .write     (fill_write),
    .row       (fill_row)
  );

  assign ram_write = commit_write | fill_write;
  assign ram_enable = key_valid_q | ram_write;
  assign ram_address = key_valid_q ? key_row_q : (wr_commit_q ? wr_row_q : fill_row);

  // report each commit write
  always_ff @(posedge clk) begin
    slot_wrote <= commit_write;
  end

  assign slot_fill_busy = fill_busy;

  // carry the lookup to the compare, indexed by edge
  logic [8:5] lookup_stage;
  logic [6:5][KEY_W-1:0] key_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_stage <= '0;
    end else begin
      lookup_stage <= {lookup_stage[7:5], key_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    key_stage <= {key_stage[5], key_q};
  end

  // build entry e on SRAMs 2e and 2e+1
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0][PRIO_W-1:0] entry_priority;
  logic [ENTRIES-1:0] corrected;
  logic [ENTRIES-1:0] uncorrectable;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic slot_load;
    logic slot_clk;
    logic [ENTRY_CODE_W-1:0] slot_q;
    logic [SRAM_W-1:0] low_data;
    logic [SRAM_W-1:0] high_data;

    // load the row buffer slot
    assign slot_load = wr_load_q & (wr_entry_sel_q == ENTRY_SEL_W'(e));

    acl_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= wr_entry_q;
    end

    // The spare top bits of the high SRAM are written 0 and never read.
    acl_bank_ram u_ram_low (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (slot_q[SRAM_W-1:0]),
      .read_data  (low_data)
    );

    acl_bank_ram u_ram_high (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data ({{SPARE_W{1'b0}}, slot_q[ENTRY_CODE_W-1:SRAM_W]}),
      .read_data  (high_data)
    );

    acl_bank_entry u_entry (
      .clk            (clk),
      .key            (key_stage[6]),
      .read_word      ({high_data[ENTRY_CODE_W-SRAM_W-1:0], low_data}),
      .match          (match[e]),
      .entry_priority (entry_priority[e]),
      .corrected      (corrected[e]),
      .uncorrectable  (uncorrectable[e])
    );
  end

  // select the winner (edge 9)
  acl_bank_select #(
    .ENTRIES (ENTRIES)
  ) u_select (
    .clk               (clk),
    .rst_n             (rst_n),
    .lookup            (lookup_stage[8]),
    .match             (match),
    .entry_priority    (entry_priority),
    .corrected         (corrected),
    .uncorrectable     (uncorrectable),
    .res_valid         (res_valid),
    .res_hit           (res_hit),
    .res_priority      (res_priority),
    .res_entry         (res_entry),
    .res_corrected     (res_corrected),
    .res_uncorrectable (res_uncorrectable)
  );

  // leave the chains to scan insertion
  assign scan_out = '0;

endmodule
