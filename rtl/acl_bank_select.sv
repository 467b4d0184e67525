// Bank priority select
module acl_bank_select
  import acl_pkg::*;
#(
  parameter int ENTRIES = ENTRIES_PER_ROW
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           lookup,
  input  logic [ENTRIES-1:0]             match,
  input  logic [ENTRIES-1:0][PRIO_W-1:0] entry_priority,
  input  logic [ENTRIES-1:0]             corrected,
  input  logic [ENTRIES-1:0]             uncorrectable,
  output logic                           res_valid,
  output logic                           res_hit,
  output logic [PRIO_W-1:0]              res_priority,
  output logic [ENTRY_SEL_W-1:0]         res_entry,
  output logic                           res_corrected,
  output logic                           res_uncorrectable
);

  // find the lowest matching priority, lower index on a tie
  logic [ENTRIES-1:0] winner;

  for (genvar a = 0; a < ENTRIES; a++) begin : g_winner
    logic [ENTRIES-1:0] ahead;

    for (genvar b = 0; b < ENTRIES; b++) begin : g_other
      if (b < a) begin : g_lower
        assign ahead[b] = ~match[b] | (entry_priority[a] < entry_priority[b]);
      end else if (b > a) begin : g_higher
        assign ahead[b] = ~match[b] | (entry_priority[a] <= entry_priority[b]);
      end else begin : g_self
        assign ahead[b] = match[a];
      end
    end

    assign winner[a] = lookup & (&ahead);
  end

  // encode the winner
  logic [PRIO_W-1:0] winner_priority;
  logic [ENTRY_SEL_W-1:0] winner_entry;

  always_comb begin
    winner_priority = '0;
    winner_entry = '0;
    for (int a = 0; a < ENTRIES; a++) begin
      winner_priority = winner_priority | ({PRIO_W{winner[a]}} & entry_priority[a]);
      winner_entry = winner_entry | ({ENTRY_SEL_W{winner[a]}} & ENTRY_SEL_W'(a));
    end
  end

  // register the result (edge 9)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    res_hit <= lookup & (|match);
    res_priority <= winner_priority;
    res_entry <= winner_entry;
    res_corrected <= lookup & (|corrected);
    res_uncorrectable <= lookup & (|uncorrectable);
  end

endmodule
