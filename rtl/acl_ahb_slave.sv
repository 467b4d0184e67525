// AHB-Lite slave
module acl_ahb_slave
  import acl_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        request,
  output logic [5:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        answer,
  input  logic        answer_error,
  input  logic [31:0] answer_data
);

  // The core half needs at most 4 clk cycles to drop its answer and the answer
  // 3 hclk cycles to arrive, so 6 hclk cycles of request low after the slave's
  // reset leave the handshake idle. Recheck this count if either clock changes.
  localparam logic [2:0] HOLDOFF_CYCLES = 3'd6;

  // Data taken at edge n is forwarded at edge n + 3, whose synchronized reset is
  // the sample of hresetn at edge n + 1. An hresetn asserted before edge n stays
  // low for at least three cycles, so that sample is low and the data is dropped.
  localparam logic [1:0] CONFIRM_CYCLES = 2'd3;

  localparam int ENTRIES = ENTRIES_PER_ROW;

  logic       reset_n;
  logic [2:0] holdoff;
  logic       hold;
  logic       answer_seen;

  // synchronize hresetn and the answer
  acl_reset_sync u_reset_sync (
    .clk         (hclk),
    .reset_n_in  (hresetn),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  acl_sync u_answer_sync (
    .clk (hclk),
    .in  (answer),
    .out (answer_seen)
  );

  // keep the request low after the reset
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      holdoff <= HOLDOFF_CYCLES;
    end else if (holdoff != 3'd0) begin
      holdoff <= holdoff - 3'd1;
    end
  end

  assign hold = ~reset_n | (holdoff != 3'd0);

  // refuse a transfer from its address phase alone
  function automatic logic [63:0] mapped_words();
    logic [63:0] words;
    words = '0;
    for (int i = 0; i < 64; i++) begin
      words[i] = (i <= 6) | ((i >= 8) & (i <= 16)) | ((i >= 20) & (i < 20 + ENTRIES)) | (i == 28) | ((i >= 32) & (i <= 46));
    end
    return words;
  endfunction

  localparam logic [63:0] MAPPED_WORDS = mapped_words();

  function automatic logic refused(input logic [11:0] address, input logic [2:0] size, input logic write);
    logic aligned;
    logic mapped;
    logic read_only;
    aligned = (size == 3'b010) & (address[1:0] == 2'b00);
    mapped = (address[11:8] == 4'd0) & MAPPED_WORDS[address[7:2]];
    read_only = (address[7:2] == 6'd0) | (address[7:2] == 6'd2);
    return ~aligned | ~mapped | (write & read_only);
  endfunction

  // data phase
  logic       transfer_valid;
  logic       error_first;
  logic       capture_write;
  logic [5:0] capture_address;
  logic       taken;
  logic       fresh;
  logic       drop;
  logic [1:0] confirm;
  logic       load;
  logic       finish;
  logic       ready;

  // AHB-Lite wants HREADYOUT high during reset: the port forces it from the
  // assertion on, and at power-up, ahead of the synchronized reset that sets
  // the register. The path is combinational and timed by the port budgets.
  assign ahb_hreadyout = ready | ~hresetn;

  // The synchronized reset drops the transfer in progress, except one taken at
  // the edge before: that transfer follows the release and must be served.
  assign drop = ~reset_n & ~fresh;
  assign taken = ahb_hready & ahb_hsel & ahb_htrans[1] & (drop | ~(transfer_valid | error_first));
  assign load = transfer_valid & ~request & ~answer_seen & ~hold & (confirm == 2'd0);
  assign finish = transfer_valid & request & answer_seen & ~hold;

  always_ff @(posedge hclk) begin
    fresh <= taken;
    if (taken) begin
      transfer_valid <= ~refused(ahb_haddr, ahb_hsize, ahb_hwrite);
      error_first <= refused(ahb_haddr, ahb_hsize, ahb_hwrite);
      ready <= 1'b0;
      ahb_hresp <= refused(ahb_haddr, ahb_hsize, ahb_hwrite);
    end else if (drop) begin
      transfer_valid <= 1'b0;
      error_first <= 1'b0;
      ready <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (error_first) begin
      error_first <= 1'b0;
      ready <= 1'b1;
    end else if (transfer_valid) begin
      if (finish) begin
        transfer_valid <= 1'b0;
        error_first <= answer_error;
        ready <= ~answer_error;
        ahb_hresp <= answer_error;
      end
    end else if (ahb_hready) begin
      ready <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hready & ahb_hsel & ahb_htrans[1]) begin
      capture_write <= ahb_hwrite;
      capture_address <= ahb_haddr[7:2];
    end
  end

  // count the data from its load to the request
  always_ff @(posedge hclk) begin
    if (hold) begin
      confirm <= 2'd0;
    end else if (load) begin
      confirm <= CONFIRM_CYCLES;
    end else if (confirm != 2'd0) begin
      confirm <= confirm - 2'd1;
    end
  end

  // request side of the handshake
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else if (confirm == 2'd1) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // Load the request registers only while request and answer are both low.
  logic request_clk;

  acl_clock_gate u_request_gate (
    .clk         (hclk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= capture_address;
    request_write <= capture_write;
    request_data <= ahb_hwdata;
  end

  // read data, held by the core half while the answer is high
  always_ff @(posedge hclk) begin
    if (finish) begin
      ahb_hrdata <= answer_data;
    end
  end

endmodule
