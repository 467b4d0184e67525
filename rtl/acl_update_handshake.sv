// Core half of the register handshake
module acl_update_handshake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // from the AHB half
  input  logic        request,
  input  logic [5:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        answer,
  output logic        answer_error,
  output logic [31:0] answer_data,

  // to the register file
  output logic        command_valid,
  output logic [5:0]  command_address,
  output logic        command_write,
  output logic [31:0] command_data,
  input  logic        command_error,
  input  logic [31:0] command_read_data
);

  logic request_seen;
  logic capture;
  logic capture_clk;
  logic answering;
  logic answer_clk;

  acl_sync u_request_sync (
    .clk (clk),
    .in  (request),
    .out (request_seen)
  );

  // take the held request registers once the synchronized request is seen
  assign capture = request_seen & ~answer & ~command_valid;

  acl_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    command_address <= request_address;
    command_write <= request_write;
    command_data <= request_data;
  end

  // execute in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= capture;
    end
  end

  // Answer after execution, or at once with ERROR during a core reset. The
  // answer has no reset of its own: it stays until the request drops, so that a
  // core reset neither loses nor replays a transfer.
  assign answering = request_seen & ~answer & (command_valid | ~rst_n);

  always_ff @(posedge clk) begin
    if (!request_seen) begin
      answer <= 1'b0;
    end else if (answering) begin
      answer <= 1'b1;
    end
  end

  acl_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answering),
    .test_enable (test_mode),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_error <= ~rst_n | command_error;
    answer_data <= rst_n ? command_read_data : 32'd0;
  end

endmodule
