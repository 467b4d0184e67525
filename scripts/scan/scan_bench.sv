// Scan shift bench
`timescale 1ns/1ps

module scan_bench;

  localparam int PORTS = `SCAN_PORTS;
  localparam int CYCLES = `SCAN_CYCLES;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;
  logic [PORTS-1:0] pattern [0:CYCLES-1];
  string pattern_file;
  string sample_file;
  int samples;

  // Hold test mode and shift; every clock runs at the shift period
  `SCAN_TOP dut (
    .clk       (clk),
`ifdef SCAN_HCLK
    .hclk      (clk),
    .hresetn   (1'b1),
`endif
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Sample after every rising edge, then present the next bit on every chain
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("samples=%s", sample_file)) begin
      $display("scan: FAIL, +pattern= and +samples= are required");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    samples = $fopen(sample_file, "w");
    scan_in = pattern[0];
    #(PERIOD / 4);
    $fdisplay(samples, "%b", scan_out);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      $fdisplay(samples, "%b", scan_out);
      if (cycle < CYCLES) scan_in = pattern[cycle];
      if (cycle % 250 == 0) begin
        $display("scan: %0d of %0d shift cycles", cycle, CYCLES);
        $fflush();
      end
      #(PERIOD / 4);
    end
    $fclose(samples);
    $display("scan: shift done");
    $finish;
  end

endmodule
