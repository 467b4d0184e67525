// ACL engine constants
package acl_pkg;

  // entries per bucket row, set from the trial synthesis counts
  localparam int ENTRIES_PER_ROW = 5;

  localparam int KEY_W = 112;
  localparam int PRIO_W = 12;
  localparam int ACTION_W = 32;
  localparam int ROW_W = 8;
  localparam int BUCKET_W = 8;
  localparam int ENTRY_SEL_W = 3;

  // entry word: {valid, priority, mask, value} and its SEC-DED code
  localparam int ENTRY_DATA_W = 1 + PRIO_W + 2 * KEY_W;
  localparam int ENTRY_CHECK_W = 9;
  localparam int ENTRY_CODE_W = ENTRY_DATA_W + ENTRY_CHECK_W;

  // pointer: {valid, bank, row}
  localparam int POINTER_DATA_W = 2 + ROW_W;
  localparam int POINTER_CHECK_W = 5;
  localparam int POINTER_CODE_W = POINTER_DATA_W + POINTER_CHECK_W;

  // action word in the action SRAM
  localparam int ACTION_CHECK_W = 7;
  localparam int ACTION_CODE_W = ACTION_W + ACTION_CHECK_W;

  // bank SRAM geometry
  localparam int SRAM_W = 128;
  localparam int SRAM_ROWS = 256;

  // Hamming column code of data bit i: the i-th integer from 3 up that is not a power of two
  function automatic int secded_column(input int index);
    int code;
    int count;
    code = 2;
    count = -1;
    while (count < index) begin
      code = code + 1;
      if ((code & (code - 1)) != 0) begin
        count = count + 1;
      end
    end
    return code;
  endfunction

endpackage
