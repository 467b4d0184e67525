// Bank fill row counter
module acl_bank_fill
  import acl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             stop,
  input  logic             wrap,
  input  logic [ROW_W-1:0] first_row,
  input  logic [ROW_W-1:0] last_row,
  input  logic             idle,
  output logic             busy,
  output logic             write,
  output logic [ROW_W-1:0] row
);

  logic at_last;

  assign write = busy & idle;
  assign at_last = row == last_row;

  // run from the start pulse to the last row or a stop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (stop | (write & at_last & ~wrap)) begin
      busy <= 1'b0;
    end
  end

  // step the row after each write
  always_ff @(posedge clk) begin
    if (start) begin
      row <= first_row;
    end else if (write) begin
      row <= at_last ? first_row : row + 1'b1;
    end
  end

endmodule
