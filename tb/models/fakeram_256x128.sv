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

  // Write replaces the word, and a read in the same cycle returns the old word.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end

    // plant the bench's upsets, except in a row written at this edge
    foreach (acl_tb_pkg::upsets[i]) begin
      for (int row = 0; row < 256; row++) begin
        if (mem[row] == acl_tb_pkg::upsets[i].word && !(ce_in && we_in && addr_in == 8'(row))) begin
          mem[row] <= mem[row] ^ acl_tb_pkg::upsets[i].flips;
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
