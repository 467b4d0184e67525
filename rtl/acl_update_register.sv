// Staging register behind a clock gate
module acl_update_register #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  // clock the register for a write and through the reset
  acl_clock_gate u_gate (
    .clk         (clk),
    .enable      (write | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      value <= RESET_VALUE;
    end else begin
      value <= data;
    end
  end

endmodule
