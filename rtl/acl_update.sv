// Update engine
module acl_update
  import acl_pkg::*;
#(
  localparam int E = ENTRIES_PER_ROW,
  // action SRAM word {bank, row, entry}, with a 3-bit entry field above four entries
  localparam int ACTION_ADDRESS_W = 1 + ROW_W + ((E > 4) ? 3 : 2)
) (
  input  logic                               clk,
  input  logic                               rst_n_sync,
  input  logic                               hclk,
  input  logic                               hresetn,
  input  logic                               test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                               core_reset_raw_n,
  // verilator lint_on UNUSEDSIGNAL

  // AHB-Lite slave
  input  logic                               ahb_hsel,
  input  logic [11:0]                        ahb_haddr,
  input  logic [1:0]                         ahb_htrans,
  input  logic                               ahb_hwrite,
  input  logic [2:0]                         ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]                         ahb_hburst,
  input  logic [3:0]                         ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]                        ahb_hwdata,
  input  logic                               ahb_hready,
  output logic [31:0]                        ahb_hrdata,
  output logic                               ahb_hreadyout,
  output logic                               ahb_hresp,

  // lookup settings
  output logic                               lookup_enable,
  output logic [KEY_W-1:0]                   hash_mask0,
  output logic [KEY_W-1:0]                   hash_mask1,
  output logic [ACTION_W-1:0]                default_action,

  // indirection tables
  output logic [1:0]                         pointer_write,
  output logic [1:0][BUCKET_W-1:0]           pointer_bucket,
  output logic [1:0][POINTER_CODE_W-1:0]     pointer_code,

  // bank partitions
  output logic [3:0]                         bank_load,
  output logic [ENTRY_SEL_W-1:0]             bank_entry_sel,
  output logic [ENTRY_CODE_W-1:0]            bank_entry,
  output logic [3:0]                         bank_commit,
  output logic [3:0][ROW_W-1:0]              bank_row,
  output logic [3:0]                         bank_fill_start,
  output logic [3:0]                         bank_fill_stop,
  output logic                               bank_fill_repeat,
  output logic [ROW_W-1:0]                   bank_fill_last,
  input  logic [3:0]                         bank_probe,
  input  logic [3:0]                         bank_fill_busy,

  // merge
  output logic [1:0]                         pending_valid,
  output logic [1:0]                         pending_bank,
  output logic [1:0][ROW_W-1:0]              pending_row,
  output logic [1:0][E*ACTION_W-1:0]         pending_actions,
  output logic [1:0]                         action_write_request,
  output logic [1:0][ACTION_ADDRESS_W-1:0]   action_write_address,
  output logic [1:0][ACTION_CODE_W-1:0]      action_write_code,
  input  logic [1:0]                         action_write_ack,

  // events to count
  input  logic                               event_protocol,
  input  logic [1:0]                         event_pointer_corrected,
  input  logic [1:0]                         event_pointer_uncorrectable,
  input  logic [1:0]                         event_entry_corrected,
  input  logic [1:0]                         event_entry_uncorrectable,
  input  logic                               event_action_corrected,
  input  logic                               event_action_uncorrectable
);

  // handshake between the two clocks
  logic        request;
  logic [5:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_data;

  // register access in the core clock
  logic        command_valid;
  logic [5:0]  command_address;
  logic        command_write;
  logic [31:0] command_data;
  logic        command_error;
  logic [31:0] command_read_data;

  // hclk: AHB-Lite slave and request
  acl_ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .answer          (answer),
    .answer_error    (answer_error),
    .answer_data     (answer_data)
  );

  // clk: answer
  acl_update_handshake u_handshake (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .test_mode         (test_mode),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_data      (request_data),
    .answer            (answer),
    .answer_error      (answer_error),
    .answer_data       (answer_data),
    .command_valid     (command_valid),
    .command_address   (command_address),
    .command_write     (command_write),
    .command_data      (command_data),
    .command_error     (command_error),
    .command_read_data (command_read_data)
  );

  // clk: registers, commands and commits
  acl_update_core #(
    .ENTRIES   (E),
    .ADDRESS_W (ACTION_ADDRESS_W)
  ) u_core (
    .clk                         (clk),
    .rst_n                       (rst_n_sync),
    .test_mode                   (test_mode),
    .command_valid               (command_valid),
    .command_address             (command_address),
    .command_write               (command_write),
    .command_data                (command_data),
    .command_error               (command_error),
    .command_read_data           (command_read_data),
    .lookup_enable               (lookup_enable),
    .hash_mask0                  (hash_mask0),
    .hash_mask1                  (hash_mask1),
    .default_action              (default_action),
    .pointer_write               (pointer_write),
    .pointer_bucket              (pointer_bucket),
    .pointer_code                (pointer_code),
    .bank_load                   (bank_load),
    .bank_entry_sel              (bank_entry_sel),
    .bank_entry                  (bank_entry),
    .bank_commit                 (bank_commit),
    .bank_row                    (bank_row),
    .bank_fill_start             (bank_fill_start),
    .bank_fill_stop              (bank_fill_stop),
    .bank_fill_repeat            (bank_fill_repeat),
    .bank_fill_last              (bank_fill_last),
    .bank_probe                  (bank_probe),
    .bank_fill_busy              (bank_fill_busy),
    .pending_valid               (pending_valid),
    .pending_bank                (pending_bank),
    .pending_row                 (pending_row),
    .pending_actions             (pending_actions),
    .action_write_request        (action_write_request),
    .action_write_address        (action_write_address),
    .action_write_code           (action_write_code),
    .action_write_ack            (action_write_ack),
    .event_protocol              (event_protocol),
    .event_pointer_corrected     (event_pointer_corrected),
    .event_pointer_uncorrectable (event_pointer_uncorrectable),
    .event_entry_corrected       (event_entry_corrected),
    .event_entry_uncorrectable   (event_entry_uncorrectable),
    .event_action_corrected      (event_action_corrected),
    .event_action_uncorrectable  (event_action_uncorrectable)
  );

endmodule
