// Saturating event counter
module acl_event_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [1:0]       events,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH:0] sum;

  // add both events, and stop at the top
  assign sum = {1'b0, count} + (WIDTH + 1)'(events[0]) + (WIDTH + 1)'(events[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (sum[WIDTH]) begin
      count <= '1;
    end else begin
      count <= sum[WIDTH-1:0];
    end
  end

endmodule
