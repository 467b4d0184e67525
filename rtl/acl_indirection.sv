// Indirection table
module acl_indirection
  import acl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // lookup read, launched at edge 2
  input  logic                      table_read,
  input  logic [BUCKET_W-1:0]       bucket,

  // pointer write
  input  logic                      pointer_write,
  input  logic [BUCKET_W-1:0]       pointer_bucket,
  input  logic [POINTER_CODE_W-1:0] pointer_code,

  // pointer at edge 3
  output logic [1:0]                probe,
  output logic                      bank,
  output logic [ROW_W-1:0]          row,
  output logic                      corrected,
  output logic                      uncorrectable
);

  localparam int HALF_W = 32;

  logic [2*HALF_W-1:0]       read_data;
  logic [2*HALF_W-1:0]       write_data;
  logic [2*HALF_W-1:0]       write_mask;
  logic                      reading;
  logic                      half;
  logic [POINTER_CODE_W-1:0] code;
  logic [POINTER_DATA_W-1:0] pointer;
  logic                      decode_corrected;
  logic                      decode_uncorrectable;
  logic                      usable;

  // Write the whole half of the row, so its unused bits hold 0.
  assign write_data = {{(HALF_W - POINTER_CODE_W){1'b0}}, pointer_code, {(HALF_W - POINTER_CODE_W){1'b0}}, pointer_code};
  assign write_mask = pointer_bucket[0] ? {{HALF_W{1'b1}}, {HALF_W{1'b0}}} : {{HALF_W{1'b0}}, {HALF_W{1'b1}}};

  acl_pointer_ram u_ram (
    .clk           (clk),
    .read_enable   (table_read),
    .read_address  (bucket[BUCKET_W-1:1]),
    .read_data     (read_data),
    .write_enable  (pointer_write),
    .write_address (pointer_bucket[BUCKET_W-1:1]),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // keep the read and its half at edge 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else begin
      reading <= table_read;
    end
  end

  always_ff @(posedge clk) begin
    half <= bucket[0];
  end

  // select the half and correct it
  assign code = half ? read_data[HALF_W +: POINTER_CODE_W] : read_data[0 +: POINTER_CODE_W];

  acl_secded_dec #(
    .DATA_W  (POINTER_DATA_W),
    .CHECK_W (POINTER_CHECK_W)
  ) u_decode (
    .code          (code),
    .data          (pointer),
    .corrected     (decode_corrected),
    .uncorrectable (decode_uncorrectable)
  );

  // pointer layout: {valid, bank, row}
  assign usable = reading & pointer[POINTER_DATA_W-1] & ~decode_uncorrectable;

  // register the pointer and its probes at edge 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe <= 2'b00;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      probe[0] <= usable & ~pointer[ROW_W];
      probe[1] <= usable & pointer[ROW_W];
      corrected <= reading & decode_corrected;
      uncorrectable <= reading & decode_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    bank <= pointer[ROW_W];
    row <= pointer[ROW_W-1:0];
  end

endmodule
