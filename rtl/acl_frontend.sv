// Lookup front end
module acl_frontend
  import acl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // pipe ports
  input  logic                p0_key_valid,
  input  logic [KEY_W-1:0]    p0_key,
  input  logic                p1_key_valid,
  input  logic [KEY_W-1:0]    p1_key,

  // settings
  input  logic                lookup_enable,
  input  logic [KEY_W-1:0]    hash_mask0,
  input  logic [KEY_W-1:0]    hash_mask1,

  // indirection table read, launched at edge 2
  output logic                table_read,
  output logic [BUCKET_W-1:0] bucket0,
  output logic [BUCKET_W-1:0] bucket1,

  // lookup at edge 3
  output logic                lookup_valid,
  output logic                lookup_pipe,
  output logic                lookup_disabled,
  output logic [KEY_W-1:0]    lookup_key,

  output logic                event_protocol
);

  localparam int CRC_W = 16;

  // Bit j of the CRC is the XOR of the data bits whose column has bit j set. Data bit i
  // enters the register i shifts before the end, so its column is the polynomial
  // shifted i more times.
  function automatic logic [KEY_W-1:0] crc_select(input logic [CRC_W-1:0] polynomial, input int j);
    logic [KEY_W-1:0] select;
    logic [CRC_W-1:0] column;
    column = polynomial;
    for (int i = 0; i < KEY_W; i++) begin
      select[i] = ((column >> j) & 1) == 1;
      column = column[CRC_W-1] ? ((column << 1) ^ polynomial) : (column << 1);
    end
    return select;
  endfunction

  logic                pipe0_clk;
  logic                pipe1_clk;
  logic                pipe0_valid;
  logic                pipe1_valid;
  logic [KEY_W-1:0]    pipe0_key;
  logic [KEY_W-1:0]    pipe1_key;
  logic [BUCKET_W-1:0] pipe0_bucket0;
  logic [BUCKET_W-1:0] pipe0_bucket1;
  logic [BUCKET_W-1:0] pipe1_bucket0;
  logic [BUCKET_W-1:0] pipe1_bucket1;
  logic                selected_valid;
  logic [KEY_W-1:0]    selected_key;
  logic                hash_valid;
  logic                hash_pipe;
  logic                hash_disabled;
  logic [KEY_W-1:0]    hash_key;

  // register the ports at edge 1
  acl_clock_gate u_pipe0_gate (
    .clk         (clk),
    .enable      (p0_key_valid),
    .test_enable (test_mode),
    .gated_clk   (pipe0_clk)
  );

  acl_clock_gate u_pipe1_gate (
    .clk         (clk),
    .enable      (p1_key_valid),
    .test_enable (test_mode),
    .gated_clk   (pipe1_clk)
  );

  always_ff @(posedge pipe0_clk) begin
    pipe0_key <= p0_key;
  end

  always_ff @(posedge pipe1_clk) begin
    pipe1_key <= p1_key;
  end

  // Drop keys while the core reset is active.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe0_valid <= 1'b0;
      pipe1_valid <= 1'b0;
    end else begin
      pipe0_valid <= p0_key_valid;
      pipe1_valid <= p1_key_valid;
    end
  end

  // Hash both pipes' keys and select the buckets afterwards. The CRC is linear, so
  // this equals hashing the selected key, and it keeps the 112-bit select off the
  // path to the table address pins.
  for (genvar j = 0; j < BUCKET_W; j++) begin : g_bucket
    localparam logic [KEY_W-1:0] SELECT0 = crc_select(16'h1021, j);
    localparam logic [KEY_W-1:0] SELECT1 = crc_select(16'h8005, j);
    assign pipe0_bucket0[j] = ^(pipe0_key & hash_mask0 & SELECT0);
    assign pipe0_bucket1[j] = ^(pipe0_key & hash_mask1 & SELECT1);
    assign pipe1_bucket0[j] = ^(pipe1_key & hash_mask0 & SELECT0);
    assign pipe1_bucket1[j] = ^(pipe1_key & hash_mask1 & SELECT1);
  end

  // select pipe 0 first
  assign selected_valid = pipe0_valid | pipe1_valid;
  assign selected_key = pipe0_valid ? pipe0_key : pipe1_key;
  assign bucket0 = pipe0_valid ? pipe0_bucket0 : pipe1_bucket0;
  assign bucket1 = pipe0_valid ? pipe0_bucket1 : pipe1_bucket1;

  assign table_read = selected_valid & lookup_enable;

  // register the selected lookup at edge 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
      event_protocol <= 1'b0;
    end else begin
      hash_valid <= selected_valid;
      event_protocol <= pipe0_valid & pipe1_valid;
    end
  end

  always_ff @(posedge clk) begin
    hash_pipe <= ~pipe0_valid;
    hash_disabled <= ~lookup_enable;
    hash_key <= selected_key;
  end

  // carry the key to the bank ports at edge 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= hash_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_pipe <= hash_pipe;
    lookup_disabled <= hash_disabled;
    lookup_key <= hash_key;
  end

endmodule
