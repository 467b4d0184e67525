// SEC-DED encoder
module acl_secded_enc #(
  parameter int DATA_W = 32,
  parameter int CHECK_W = 7
) (
  input  logic [DATA_W-1:0]         data,
  output logic [DATA_W+CHECK_W-1:0] code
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

  logic [HAMMING_W-1:0] hamming;

  for (genvar j = 0; j < HAMMING_W; j++) begin : g_check
    localparam logic [DATA_W-1:0] SELECT = check_select(j);
    assign hamming[j] = ^(data & SELECT);
  end

  assign code = {^{data, hamming}, hamming, data};

endmodule
