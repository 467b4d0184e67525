// Partition port watch

// Record the commit and lookup ports of each bank partition as the partition samples them.
// make sim binds it into every acl_bank. The sign-off bench leaves this file out, because
// a bench there must not reach inside the design.
module acl_partition_watch (
  input logic       clk,
  input logic       key_valid,
  input logic [7:0] key_row,
  input logic       wr_commit,
  input logic [7:0] wr_row,
  input logic       slot_wrote
);

  int bank;
  longint edge_count;

  initial begin
    bank = acl_tb_pkg::watch_register($sformatf("%m"));
    edge_count = 0;
  end

  // sample at each rising edge, before the edge's own updates
  always @(posedge clk) begin
    if (acl_tb_pkg::watch_on) begin
      if (key_valid === 1'b1) begin
        acl_tb_pkg::watch_sample(bank, acl_tb_pkg::PORT_LOOKUP, edge_count, int'(key_row));
      end
      if (wr_commit === 1'b1) begin
        acl_tb_pkg::watch_sample(bank, acl_tb_pkg::PORT_OFFER, edge_count, int'(wr_row));
      end
      if (slot_wrote === 1'b1) begin
        acl_tb_pkg::watch_sample(bank, acl_tb_pkg::PORT_WROTE, edge_count, -1);
      end
    end
    edge_count++;
  end

endmodule

bind acl_bank acl_partition_watch u_watch (
  .clk        (clk),
  .key_valid  (key_valid),
  .key_row    (key_row),
  .wr_commit  (wr_commit),
  .wr_row     (wr_row),
  .slot_wrote (slot_wrote)
);
