// ACL lookup engine
module acl_engine
  import acl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // pipe 0
  input  logic                p0_key_valid,
  input  logic [KEY_W-1:0]    p0_key,
  output logic                p0_res_valid,
  output logic                p0_res_hit,
  output logic                p0_res_error,
  output logic [ACTION_W-1:0] p0_res_action,

  // pipe 1
  input  logic                p1_key_valid,
  input  logic [KEY_W-1:0]    p1_key,
  output logic                p1_res_valid,
  output logic                p1_res_hit,
  output logic                p1_res_error,
  output logic [ACTION_W-1:0] p1_res_action,

  // AHB-Lite slave
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [2:0]          ahb_hburst,
  input  logic [3:0]          ahb_hprot,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,

  // test
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [19:0]         scan_in,
  output logic [19:0]         scan_out
);

  localparam int E = ENTRIES_PER_ROW;

  // action write address {bank, row, entry}, sized as in the update engine
  localparam int ACTION_ADDRESS_W = 1 + ROW_W + ((E > 4) ? 3 : 2);

  logic                               rst_n_sync;

  // front end
  logic                               table_read;
  logic [1:0][BUCKET_W-1:0]           bucket;
  logic                               lookup_valid;
  logic                               lookup_pipe;
  logic                               lookup_disabled;
  logic [KEY_W-1:0]                   lookup_key;
  logic                               event_protocol;

  // indirection
  logic [1:0][1:0]                    probe;
  logic [1:0]                         pointer_bank;
  logic [1:0][ROW_W-1:0]              pointer_row;
  logic [1:0]                         event_pointer_corrected;
  logic [1:0]                         event_pointer_uncorrectable;

  // bank partitions
  logic [3:0]                         res_valid;
  logic [3:0]                         res_hit;
  logic [3:0][PRIO_W-1:0]             res_priority;
  logic [3:0][ENTRY_SEL_W-1:0]        res_entry;
  logic [3:0]                         res_corrected;
  logic [3:0]                         res_uncorrectable;

  // update engine
  logic                               lookup_enable;
  logic [KEY_W-1:0]                   hash_mask0;
  logic [KEY_W-1:0]                   hash_mask1;
  logic [ACTION_W-1:0]                default_action;
  logic [1:0]                         pointer_write;
  logic [1:0][BUCKET_W-1:0]           pointer_bucket;
  logic [1:0][POINTER_CODE_W-1:0]     pointer_code;
  logic [3:0]                         bank_load;
  logic [ENTRY_SEL_W-1:0]             bank_entry_sel;
  logic [ENTRY_CODE_W-1:0]            bank_entry;
  logic [3:0]                         bank_commit;
  logic [3:0][ROW_W-1:0]              bank_row;
  logic [3:0]                         bank_fill_start;
  logic [3:0]                         bank_fill_stop;
  logic                               bank_fill_repeat;
  logic [ROW_W-1:0]                   bank_fill_last;
  logic [3:0]                         bank_fill_busy;
  logic [1:0]                         pending_valid;
  logic [1:0]                         pending_bank;
  logic [1:0][ROW_W-1:0]              pending_row;
  logic [1:0][E*ACTION_W-1:0]         pending_actions;
  logic [1:0]                         action_write_request;
  logic [1:0][ACTION_ADDRESS_W-1:0]   action_write_address;
  logic [1:0][ACTION_CODE_W-1:0]      action_write_code;
  logic [1:0]                         action_write_ack;
  logic [1:0]                         event_entry_corrected;
  logic [1:0]                         event_entry_uncorrectable;
  logic                               event_action_corrected;
  logic                               event_action_uncorrectable;

  // action SRAMs, one for each bank
  logic [3:0]                         action_enable;
  logic [3:0]                         action_write;
  logic [3:0][10:0]                   action_address;
  logic [3:0][ACTION_CODE_W-1:0]      action_write_data;
  logic [3:0][ACTION_CODE_W-1:0]      action_read_data;

  // synchronize the core reset
  acl_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (rst_n_sync)
  );

  // register and hash the keys, edges 1 and 2
  acl_frontend u_frontend (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .test_mode       (test_mode),
    .p0_key_valid    (p0_key_valid),
    .p0_key          (p0_key),
    .p1_key_valid    (p1_key_valid),
    .p1_key          (p1_key),
    .lookup_enable   (lookup_enable),
    .hash_mask0      (hash_mask0),
    .hash_mask1      (hash_mask1),
    .table_read      (table_read),
    .bucket0         (bucket[0]),
    .bucket1         (bucket[1]),
    .lookup_valid    (lookup_valid),
    .lookup_pipe     (lookup_pipe),
    .lookup_disabled (lookup_disabled),
    .lookup_key      (lookup_key),
    .event_protocol  (event_protocol)
  );

  // read the pointers, edges 2 and 3
  acl_indirection u_ind0 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .table_read     (table_read),
    .bucket         (bucket[0]),
    .pointer_write  (pointer_write[0]),
    .pointer_bucket (pointer_bucket[0]),
    .pointer_code   (pointer_code[0]),
    .probe          (probe[0]),
    .bank           (pointer_bank[0]),
    .row            (pointer_row[0]),
    .corrected      (event_pointer_corrected[0]),
    .uncorrectable  (event_pointer_uncorrectable[0])
  );

  acl_indirection u_ind1 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .table_read     (table_read),
    .bucket         (bucket[1]),
    .pointer_write  (pointer_write[1]),
    .pointer_bucket (pointer_bucket[1]),
    .pointer_code   (pointer_code[1]),
    .probe          (probe[1]),
    .bank           (pointer_bank[1]),
    .row            (pointer_row[1]),
    .corrected      (event_pointer_corrected[1]),
    .uncorrectable  (event_pointer_uncorrectable[1])
  );

  // probe one bank of each pair, edges 4 to 9 (pair A is u_bank0 and u_bank1)
  // The slot answers are left open, because the update engine tells from the probes
  // which bank takes an offer before an answer could return.
  acl_bank u_bank0 (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .key_valid         (probe[0][0]),
    .key_row           (pointer_row[0]),
    .key               (lookup_key),
    .wr_load           (bank_load[0]),
    .wr_entry_sel      (bank_entry_sel),
    .wr_entry          (bank_entry),
    .wr_commit         (bank_commit[0]),
    .wr_row            (bank_row[0]),
    .wr_fill_start     (bank_fill_start[0]),
    .wr_fill_stop      (bank_fill_stop[0]),
    .wr_fill_repeat    (bank_fill_repeat),
    .wr_fill_last      (bank_fill_last),
    .slot_wrote        (),
    .slot_fill_busy    (bank_fill_busy[0]),
    .res_valid         (res_valid[0]),
    .res_hit           (res_hit[0]),
    .res_priority      (res_priority[0]),
    .res_entry         (res_entry[0]),
    .res_corrected     (res_corrected[0]),
    .res_uncorrectable (res_uncorrectable[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  acl_bank u_bank1 (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .key_valid         (probe[0][1]),
    .key_row           (pointer_row[0]),
    .key               (lookup_key),
    .wr_load           (bank_load[1]),
    .wr_entry_sel      (bank_entry_sel),
    .wr_entry          (bank_entry),
    .wr_commit         (bank_commit[1]),
    .wr_row            (bank_row[1]),
    .wr_fill_start     (bank_fill_start[1]),
    .wr_fill_stop      (bank_fill_stop[1]),
    .wr_fill_repeat    (bank_fill_repeat),
    .wr_fill_last      (bank_fill_last),
    .slot_wrote        (),
    .slot_fill_busy    (bank_fill_busy[1]),
    .res_valid         (res_valid[1]),
    .res_hit           (res_hit[1]),
    .res_priority      (res_priority[1]),
    .res_entry         (res_entry[1]),
    .res_corrected     (res_corrected[1]),
    .res_uncorrectable (res_uncorrectable[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  acl_bank u_bank2 (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .key_valid         (probe[1][0]),
    .key_row           (pointer_row[1]),
    .key               (lookup_key),
    .wr_load           (bank_load[2]),
    .wr_entry_sel      (bank_entry_sel),
    .wr_entry          (bank_entry),
    .wr_commit         (bank_commit[2]),
    .wr_row            (bank_row[2]),
    .wr_fill_start     (bank_fill_start[2]),
    .wr_fill_stop      (bank_fill_stop[2]),
    .wr_fill_repeat    (bank_fill_repeat),
    .wr_fill_last      (bank_fill_last),
    .slot_wrote        (),
    .slot_fill_busy    (bank_fill_busy[2]),
    .res_valid         (res_valid[2]),
    .res_hit           (res_hit[2]),
    .res_priority      (res_priority[2]),
    .res_entry         (res_entry[2]),
    .res_corrected     (res_corrected[2]),
    .res_uncorrectable (res_uncorrectable[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  acl_bank u_bank3 (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .key_valid         (probe[1][1]),
    .key_row           (pointer_row[1]),
    .key               (lookup_key),
    .wr_load           (bank_load[3]),
    .wr_entry_sel      (bank_entry_sel),
    .wr_entry          (bank_entry),
    .wr_commit         (bank_commit[3]),
    .wr_row            (bank_row[3]),
    .wr_fill_start     (bank_fill_start[3]),
    .wr_fill_stop      (bank_fill_stop[3]),
    .wr_fill_repeat    (bank_fill_repeat),
    .wr_fill_last      (bank_fill_last),
    .slot_wrote        (),
    .slot_fill_busy    (bank_fill_busy[3]),
    .res_valid         (res_valid[3]),
    .res_hit           (res_hit[3]),
    .res_priority      (res_priority[3]),
    .res_entry         (res_entry[3]),
    .res_corrected     (res_corrected[3]),
    .res_uncorrectable (res_uncorrectable[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // The flow stitches the top's own chains onto bits 19:16.
  assign scan_out[19:16] = 4'b0000;

  // pick the winner and return its action, edges 10 to 14
  acl_merge #(
    .WRITE_ADDRESS_W (ACTION_ADDRESS_W)
  ) u_merge (
    .clk                        (clk),
    .rst_n                      (rst_n_sync),
    .test_mode                  (test_mode),
    .lookup_valid               (lookup_valid),
    .lookup_pipe                (lookup_pipe),
    .lookup_disabled            (lookup_disabled),
    .pointer_bank               (pointer_bank),
    .pointer_row                (pointer_row),
    .pointer_uncorrectable      (event_pointer_uncorrectable),
    .res_valid                  (res_valid),
    .res_hit                    (res_hit),
    .res_priority               (res_priority),
    .res_entry                  (res_entry),
    .res_corrected              (res_corrected),
    .res_uncorrectable          (res_uncorrectable),
    .default_action             (default_action),
    .pending_valid              (pending_valid),
    .pending_bank               (pending_bank),
    .pending_row                (pending_row),
    .pending_actions            (pending_actions),
    .action_write_request       (action_write_request),
    .action_write_address       (action_write_address),
    .action_write_code          (action_write_code),
    .action_write_ack           (action_write_ack),
    .event_entry_corrected      (event_entry_corrected),
    .event_entry_uncorrectable  (event_entry_uncorrectable),
    .event_action_corrected     (event_action_corrected),
    .event_action_uncorrectable (event_action_uncorrectable),
    .action_enable              (action_enable),
    .action_write               (action_write),
    .action_address             (action_address),
    .action_write_data          (action_write_data),
    .action_read_data           (action_read_data),
    .p0_res_valid               (p0_res_valid),
    .p0_res_hit                 (p0_res_hit),
    .p0_res_error               (p0_res_error),
    .p0_res_action              (p0_res_action),
    .p1_res_valid               (p1_res_valid),
    .p1_res_hit                 (p1_res_hit),
    .p1_res_error               (p1_res_error),
    .p1_res_action              (p1_res_action)
  );

  // Action SRAMs, placed at the ends of the spine. u_act0 and u_act1 hold the
  // actions of u_bank0 and u_bank1 (pair A), u_act2 and u_act3 those of pair B.
  acl_action_ram u_act0 (
    .clk        (clk),
    .enable     (action_enable[0]),
    .write      (action_write[0]),
    .address    (action_address[0]),
    .write_data (action_write_data[0]),
    .read_data  (action_read_data[0])
  );

  acl_action_ram u_act1 (
    .clk        (clk),
    .enable     (action_enable[1]),
    .write      (action_write[1]),
    .address    (action_address[1]),
    .write_data (action_write_data[1]),
    .read_data  (action_read_data[1])
  );

  acl_action_ram u_act2 (
    .clk        (clk),
    .enable     (action_enable[2]),
    .write      (action_write[2]),
    .address    (action_address[2]),
    .write_data (action_write_data[2]),
    .read_data  (action_read_data[2])
  );

  acl_action_ram u_act3 (
    .clk        (clk),
    .enable     (action_enable[3]),
    .write      (action_write[3]),
    .address    (action_address[3]),
    .write_data (action_write_data[3]),
    .read_data  (action_read_data[3])
  );

  // registers, commands and updates
  acl_update u_update (
    .clk                         (clk),
    .rst_n_sync                  (rst_n_sync),
    .hclk                        (hclk),
    .hresetn                     (hresetn),
    .test_mode                   (test_mode),
    .core_reset_raw_n            (rst_n),
    .ahb_hsel                    (ahb_hsel),
    .ahb_haddr                   (ahb_haddr),
    .ahb_htrans                  (ahb_htrans),
    .ahb_hwrite                  (ahb_hwrite),
    .ahb_hsize                   (ahb_hsize),
    .ahb_hburst                  (ahb_hburst),
    .ahb_hprot                   (ahb_hprot),
    .ahb_hwdata                  (ahb_hwdata),
    .ahb_hready                  (ahb_hready),
    .ahb_hrdata                  (ahb_hrdata),
    .ahb_hreadyout               (ahb_hreadyout),
    .ahb_hresp                   (ahb_hresp),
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
    .bank_probe                  (probe),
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
