// Error injection bits
module acl_update_inject #(
  parameter int WIDTH = 246
) (
  input  logic             flip_a,
  input  logic [7:0]       bit_a,
  input  logic             flip_b,
  input  logic [7:0]       bit_b,
  output logic [WIDTH-1:0] flips
);

  // A bit number beyond the word matches no bit, so it flips nothing.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign flips[i] = (flip_a & (bit_a == 8'(i))) | (flip_b & (bit_b == 8'(i)));
  end

endmodule
