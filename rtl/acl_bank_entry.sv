// Bank entry check and compare
module acl_bank_entry
  import acl_pkg::*;
(
  input  logic                    clk,
  input  logic [KEY_W-1:0]        key,
  input  logic [ENTRY_CODE_W-1:0] read_word,
  output logic                    match,
  output logic [PRIO_W-1:0]       entry_priority,
  output logic                    corrected,
  output logic                    uncorrectable
);

  localparam int HAMMING_W = ENTRY_CHECK_W - 1;
  localparam int MASK_LSB = KEY_W;
  localparam int PRIO_LSB = 2 * KEY_W;
  localparam int VALID_BIT = 2 * KEY_W + PRIO_W;
  localparam logic [HAMMING_W-1:0] LAST_COLUMN = HAMMING_W'(secded_column(ENTRY_DATA_W - 1));

  // select the data bits of check bit j
  function automatic logic [ENTRY_DATA_W-1:0] check_select(input int j);
    logic [ENTRY_DATA_W-1:0] select;
    for (int i = 0; i < ENTRY_DATA_W; i++) begin
      select[i] = ((secded_column(i) >> j) & 1) == 1;
    end
    return select;
  endfunction

  // register the read word (edge 6)
  logic [ENTRY_CODE_W-1:0] word_q;

  always_ff @(posedge clk) begin
    word_q <= read_word;
  end

  // compute the syndrome (edge 7)
  logic [HAMMING_W-1:0] syndrome;
  logic [HAMMING_W-1:0] syndrome_q;
  logic parity_error_q;
  logic [KEY_W-1:0] difference_q;
  logic [KEY_W-1:0] mask_q;
  logic [PRIO_W-1:0] priority_q;
  logic valid_q;

  for (genvar j = 0; j < HAMMING_W; j++) begin : g_syndrome
    localparam logic [ENTRY_DATA_W-1:0] SELECT = check_select(j);
    assign syndrome[j] = word_q[ENTRY_DATA_W + j] ^ (^(word_q[ENTRY_DATA_W-1:0] & SELECT));
  end

  // The key is XORed with the raw value here, and edge 8 flips the difference
  // bit instead of the value bit. The key then needs no edge-7 register.
  always_ff @(posedge clk) begin
    syndrome_q <= syndrome;
    parity_error_q <= ^word_q;
    difference_q <= key ^ word_q[KEY_W-1:0];
    mask_q <= word_q[MASK_LSB +: KEY_W];
    priority_q <= word_q[PRIO_LSB +: PRIO_W];
    valid_q <= word_q[VALID_BIT];
  end

  // correct and compare (edge 8)
  // The flip is not qualified by the parity error. A syndrome that names a
  // data bit without a parity error is a double error, which blocks the match.
  logic [ENTRY_DATA_W-1:0] flip;
  logic single_bit;
  logic data_bit;
  logic corrected_next;
  logic uncorrectable_next;
  logic [KEY_W-1:0] mismatch;
  logic match_next;

  for (genvar i = 0; i < ENTRY_DATA_W; i++) begin : g_flip
    localparam logic [HAMMING_W-1:0] COLUMN = HAMMING_W'(secded_column(i));
    assign flip[i] = syndrome_q == COLUMN;
  end

  // classify the syndrome
  assign single_bit = (syndrome_q & (syndrome_q - 1'b1)) == '0;
  assign data_bit = ~single_bit & (syndrome_q <= LAST_COLUMN);
  assign corrected_next = parity_error_q & (single_bit | data_bit);
  assign uncorrectable_next = parity_error_q ? ~(single_bit | data_bit) : (syndrome_q != '0);

  // compare the corrected entry
  assign mismatch = (difference_q ^ flip[KEY_W-1:0]) & (mask_q ^ flip[MASK_LSB +: KEY_W]);
  assign match_next = (valid_q ^ flip[VALID_BIT]) & ~uncorrectable_next & ~(|mismatch);

  always_ff @(posedge clk) begin
    match <= match_next;
    entry_priority <= priority_q ^ flip[PRIO_LSB +: PRIO_W];
    corrected <= corrected_next;
    uncorrectable <= uncorrectable_next;
  end

endmodule
