// SEC-DED decoder
module acl_secded_dec #(
  parameter int DATA_W = 32,
  parameter int CHECK_W = 7
) (
  input  logic [DATA_W+CHECK_W-1:0] code,
  output logic [DATA_W-1:0]         data,
  output logic                      corrected,
  output logic                      uncorrectable
);

  localparam int HAMMING_W = CHECK_W - 1;

  // data bits that feed check bit j
  function automatic logic [DATA_W-1:0] check_select(input int j);
    logic [DATA_W-1:0] select;
    for (int i = 0; i < DATA_W; i++) begin
      select[i] = ((acl_pkg::secded_column(i) >> j) & 1) == 1;
    end
    return select;
  endfunction

  logic [DATA_W-1:0] received;
  logic [HAMMING_W-1:0] stored;
  logic [HAMMING_W-1:0] syndrome;
  logic [DATA_W-1:0] flip;
  logic parity_error;
  logic data_bit_hit;
  logic single_check_bit;

  assign received = code[DATA_W-1:0];
  assign stored = code[DATA_W+HAMMING_W-1:DATA_W];

  // recompute the check bits
  for (genvar j = 0; j < HAMMING_W; j++) begin : g_syndrome
    localparam logic [DATA_W-1:0] SELECT = check_select(j);
    assign syndrome[j] = stored[j] ^ (^(received & SELECT));
  end

  // find the data bit whose column equals the syndrome
  for (genvar i = 0; i < DATA_W; i++) begin : g_flip
    localparam logic [HAMMING_W-1:0] COLUMN = HAMMING_W'(acl_pkg::secded_column(i));
    assign flip[i] = syndrome == COLUMN;
  end

  // A syndrome names a data bit when it is no power of two and at most the last
  // column, since the columns are every such value from 3 up. One compare replaces
  // the OR of every column match on the path to the flags.
  localparam logic [HAMMING_W-1:0] LAST_COLUMN = HAMMING_W'(acl_pkg::secded_column(DATA_W - 1));

  assign parity_error = ^code;
  assign single_check_bit = (syndrome & (syndrome - 1'b1)) == '0;
  assign data_bit_hit = ~single_check_bit & (syndrome <= LAST_COLUMN);

  // An odd error count that names a data bit, a check bit or the parity bit is one
  // error. An even count, or an odd one that names no column, is uncorrectable.
  assign data = parity_error ? (received ^ flip) : received;
  assign corrected = parity_error & (data_bit_hit | single_check_bit);
  assign uncorrectable = (~parity_error & (syndrome != '0)) | (parity_error & ~data_bit_hit & ~single_check_bit);

endmodule
