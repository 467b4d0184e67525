// Bank SRAM model
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];
  int activity_index;

  // register with the testbench for the activity count
  initial begin
    activity_index = acl_tb_pkg::sram_register($sformatf("%m"));
  end

  // Write replaces the word, and a read in the same cycle returns the old word. The
  // bench's upsets land only in idle cycles, so that they never meet a write.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
      foreach (acl_tb_pkg::upsets[i]) begin
        if (mem[acl_tb_pkg::upsets[i].row] == acl_tb_pkg::upsets[i].word) begin
          mem[acl_tb_pkg::upsets[i].row] <= acl_tb_pkg::upsets[i].word ^ acl_tb_pkg::upsets[i].flips;
          acl_tb_pkg::upsets_planted++;
        end
      end
    end
  end

  // count idle, read and write cycles inside the bench's window
  always @(posedge clk) begin
    if (acl_tb_pkg::sram_window && activity_index < acl_tb_pkg::SRAM_SLOTS) begin
      if (ce_in !== 1'b1) begin
        acl_tb_pkg::sram_idle_cycles[activity_index]++;
      end else if (we_in === 1'b1) begin
        acl_tb_pkg::sram_write_cycles[activity_index]++;
      end else begin
        acl_tb_pkg::sram_read_cycles[activity_index]++;
      end
    end
  end

endmodule
