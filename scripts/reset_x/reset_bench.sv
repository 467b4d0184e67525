// Four-state reset bench
`timescale 1ns/1ps

module reset_bench;

  localparam real CLK_PERIOD = 0.8888;
  localparam real HCLK_PERIOD = 2.0;
  localparam int OUTPUTS = 8;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  int reset_cycles = 4;
  int run_cycles = 400;

  wire p0_res_valid;
  wire p0_res_hit;
  wire p0_res_error;
  wire [31:0] p0_res_action;
  wire p1_res_valid;
  wire p1_res_hit;
  wire p1_res_error;
  wire [31:0] p1_res_action;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [19:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // Keep keys, AHB-Lite and test ports idle throughout
  acl_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .p0_key_valid  (1'b0),
    .p0_key        (112'd0),
    .p0_res_valid  (p0_res_valid),
    .p0_res_hit    (p0_res_hit),
    .p0_res_error  (p0_res_error),
    .p0_res_action (p0_res_action),
    .p1_key_valid  (1'b0),
    .p1_key        (112'd0),
    .p1_res_valid  (p1_res_valid),
    .p1_res_hit    (p1_res_hit),
    .p1_res_error  (p1_res_error),
    .p1_res_action (p1_res_action),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  string names [OUTPUTS] = '{"p0_res_valid", "p0_res_hit", "p0_res_error", "p1_res_valid",
                             "p1_res_hit", "p1_res_error", "ahb_hreadyout", "ahb_hresp"};
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int samples [OUTPUTS];
  logic core_checked = 1'b0;
  logic ahb_checked = 1'b0;
  int core_cycle = 0;
  int ahb_cycle = 0;

  function automatic void sample(int index, logic value, int cycle);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = cycle;
        $display("reset: %s is %b at cycle %0d after its reset, %0.3f ns", names[index], value, cycle, $realtime);
      end
      unknown[index]++;
    end
  endfunction

  // Sample the pipe outputs in the middle of every clk cycle once rst_n is released
  always @(negedge clk) begin
    if (core_checked) begin
      sample(0, p0_res_valid, core_cycle);
      sample(1, p0_res_hit, core_cycle);
      sample(2, p0_res_error, core_cycle);
      sample(3, p1_res_valid, core_cycle);
      sample(4, p1_res_hit, core_cycle);
      sample(5, p1_res_error, core_cycle);
      core_cycle++;
    end
  end

  // Sample the AHB-Lite outputs in the middle of every hclk cycle once hresetn is released
  always @(negedge hclk) begin
    if (ahb_checked) begin
      sample(6, ahb_hreadyout, ahb_cycle);
      sample(7, ahb_hresp, ahb_cycle);
      ahb_cycle++;
    end
  end

  // Show what the registers start from, then release rst_n after a clk edge
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    $display("reset: rst_n low for %0d clk cycles, hresetn low for %0d hclk cycles", reset_cycles, reset_cycles);
    #(CLK_PERIOD / 4);
    $display("reset: before the first clk edge p0_res_valid %b, p1_res_valid %b, ahb_hreadyout %b, ahb_hresp %b",
             p0_res_valid, p1_res_valid, ahb_hreadyout, ahb_hresp);
    repeat (reset_cycles) @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
    $display("reset: rst_n released at %0.3f ns", $realtime);
    @(negedge clk);
    core_checked = 1'b1;
  end

  // Release hresetn just after an hclk edge, as the interface requires
  initial begin
    repeat (reset_cycles) @(posedge hclk);
    #(HCLK_PERIOD / 4) hresetn = 1'b1;
    $display("reset: hresetn released at %0.3f ns", $realtime);
    @(negedge hclk);
    ahb_checked = 1'b1;
  end

  // Report each output a set number of clk cycles after both releases
  initial begin
    wait (core_checked && ahb_checked);
    repeat (run_cycles) @(posedge clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("RESULT %s samples=%0d unknown=%0d first=%0d", names[index], samples[index], unknown[index],
               unknown[index] ? first_unknown[index] : -1);
    end
    $display("reset: done");
    $finish;
  end

endmodule
