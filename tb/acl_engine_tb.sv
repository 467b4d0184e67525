// ACL engine testbench

// signals between the bench and the engine
interface acl_tb_bus;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic p0_key_valid;
  logic [111:0] p0_key;
  logic p0_res_valid;
  logic p0_res_hit;
  logic p0_res_error;
  logic [31:0] p0_res_action;
  logic p1_key_valid;
  logic [111:0] p1_key;
  logic p1_res_valid;
  logic p1_res_hit;
  logic p1_res_error;
  logic [31:0] p1_res_action;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic other_slave_wait;
  logic test_mode;
endinterface

module acl_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import acl_pkg::*;
  import acl_model_pkg::*;
  import acl_tb_pkg::*;

  localparam int ENTRIES = acl_pkg::ENTRIES_PER_ROW;
  localparam int BANK_SRAMS = 4 * 2 * ENTRIES;

  // AHB transfer kinds
  localparam int HTRANS_IDLE = 0;
  localparam int HTRANS_BUSY = 1;
  localparam int HTRANS_NONSEQ = 2;
  localparam int HTRANS_SEQ = 3;

  // AHB master modes
  localparam int AHB_GAP = 0;
  localparam int AHB_PIPELINED = 1;

  // traffic orders
  localparam int ORDER_RANDOM = 0;
  localparam int ORDER_SEQUENTIAL = 1;

  acl_tb_bus bus ();
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  real period_ns;

  // ----------------------------------------------------------------------
  // clocks

  initial begin
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    bus.clk = 1'b0;
    forever begin
      #(period_ns / 2.0) bus.clk = ~bus.clk;
    end
  end

  // hclk runs at 2.0 ns with its own phase
  initial begin
    bus.hclk = 1'b0;
    #0.31;
    forever begin
      #1.0 bus.hclk = ~bus.hclk;
    end
  end

  // ----------------------------------------------------------------------
  // device under test

  // Engine inputs are module signals copied from the bus shortly after the bench drives
  // it, because Verilator does not reevaluate logic fed straight from a virtual interface
  // write (the clock gate latches of the key registers). hresetn is the exception: it
  // stays on the bus, because Verilator never started a process that copied it.
  logic rst_n;
  logic p0_key_valid;
  logic [111:0] p0_key;
  logic p1_key_valid;
  logic [111:0] p1_key;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic other_slave_wait;
  logic ahb_hready;

  always @(negedge bus.clk) begin
    #0.05;
    rst_n = bus.rst_n;
    test_mode = bus.test_mode;
    p0_key_valid = bus.p0_key_valid;
    p0_key = bus.p0_key;
    p1_key_valid = bus.p1_key_valid;
    p1_key = bus.p1_key;
  end

  always @(negedge bus.hclk) begin
    #0.05;
    ahb_hsel = bus.ahb_hsel;
    ahb_haddr = bus.ahb_haddr;
    ahb_htrans = bus.ahb_htrans;
    ahb_hwrite = bus.ahb_hwrite;
    ahb_hsize = bus.ahb_hsize;
    ahb_hburst = bus.ahb_hburst;
    ahb_hprot = bus.ahb_hprot;
    ahb_hwdata = bus.ahb_hwdata;
    other_slave_wait = bus.other_slave_wait;
  end

  // a single slave drives the bus ready, except while another slave inserts wait states
  assign ahb_hready = bus.ahb_hreadyout & ~other_slave_wait;

  acl_engine dut (
    .clk           (bus.clk),
    .rst_n         (rst_n),
    .p0_key_valid  (p0_key_valid),
    .p0_key        (p0_key),
    .p0_res_valid  (bus.p0_res_valid),
    .p0_res_hit    (bus.p0_res_hit),
    .p0_res_error  (bus.p0_res_error),
    .p0_res_action (bus.p0_res_action),
    .p1_key_valid  (p1_key_valid),
    .p1_key        (p1_key),
    .p1_res_valid  (bus.p1_res_valid),
    .p1_res_hit    (bus.p1_res_hit),
    .p1_res_error  (bus.p1_res_error),
    .p1_res_action (bus.p1_res_action),
    .hclk          (bus.hclk),
    .hresetn       (bus.hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (bus.ahb_hrdata),
    .ahb_hreadyout (bus.ahb_hreadyout),
    .ahb_hresp     (bus.ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // bench

  class acl_bench;
    virtual acl_tb_bus bus;
    acl_model model;
    string test_name;
    longint cycle;
    int failures;
    int max_failures;
    bit checking;
    bit reset_request;
    bit reset_active;

    // pipe traffic
    bit traffic_on;
    int traffic_order;
    int traffic_gap;
    key_t traffic_keys[$];
    int traffic_index;
    key_t probe_keys[$];
    bit collide_next;
    longint keys_sent;
    longint results_seen;
    longint first_key_cycle;
    longint first_result_cycle;

    function void fail(string text);
      failures++;
      $display("BENCH FAIL: [%0.1f ns, cycle %0d] %s", $realtime, cycle, text);
      if (failures >= max_failures) begin
        $display("BENCH FAIL: %0d failures, run stopped", failures);
        $finish;
      end
    endfunction

    function void note(string text);
      $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
    endfunction

    // ----------------------------------------------------------------------
    // pipe side: check results, then drive the next keys

    // called at every negedge of clk
    function void tick();
      bit valid0;
      bit valid1;
      key_t key0;
      key_t key1;

      cycle = cycle + 1;

      // drive rst_n from the reset request; the model sees every edge
      if (reset_request && !reset_active) begin
        reset_active = 1'b1;
        model.core_reset_fall(cycle);
        bus.rst_n <= 1'b0;
      end else if (!reset_request && reset_active) begin
        reset_active = 1'b0;
        model.core_reset_rise(cycle);
        bus.rst_n <= 1'b1;
      end

      // check both result ports
      if (checking) begin
        if (!model.check_result(0, cycle, bus.p0_res_valid, bus.p0_res_hit, bus.p0_res_error, bus.p0_res_action)) begin
          fail(model.message);
        end
        if (!model.check_result(1, cycle, bus.p1_res_valid, bus.p1_res_hit, bus.p1_res_error, bus.p1_res_action)) begin
          fail(model.message);
        end
        if (bus.p0_res_valid === 1'b1 || bus.p1_res_valid === 1'b1) begin
          results_seen = results_seen + (bus.p0_res_valid === 1'b1) + (bus.p1_res_valid === 1'b1);
          if (first_result_cycle < 0 && first_key_cycle >= 0) begin
            first_result_cycle = cycle;
          end
        end
      end

      // choose keys: pipes alternate, a probe goes before the pool
      valid0 = 1'b0;
      valid1 = 1'b0;
      key0 = '0;
      key1 = '0;
      if (traffic_on && (traffic_gap <= 1 || cycle % traffic_gap == 0) &&
          (traffic_keys.size() != 0 || probe_keys.size() != 0)) begin
        key_t key;
        key = next_traffic_key();
        if (collide_next) begin
          valid0 = 1'b1;
          valid1 = 1'b1;
          key0 = key;
          key1 = ~key;
          collide_next = 1'b0;
        end else if (cycle % 2 == 0) begin
          valid0 = 1'b1;
          key0 = key;
        end else begin
          valid1 = 1'b1;
          key1 = key;
        end
      end
      // an idle pipe carries a random key, which the engine must ignore
      bus.p0_key_valid <= valid0;
      bus.p0_key <= valid0 ? key0 : random_key();
      bus.p1_key_valid <= valid1;
      bus.p1_key <= valid1 ? key1 : random_key();
      if (valid0 || valid1) begin
        keys_sent++;
        if (first_key_cycle < 0) begin
          first_key_cycle = cycle;
        end
      end
      model.key_input(cycle, valid0, key0, valid1, key1);
    endfunction

    function key_t next_traffic_key();
      key_t key;
      if (probe_keys.size() != 0) begin
        return probe_keys.pop_front();
      end
      if (traffic_order == ORDER_SEQUENTIAL) begin
        key = traffic_keys[traffic_index % traffic_keys.size()];
        traffic_index++;
      end else begin
        key = traffic_keys[$urandom_range(traffic_keys.size() - 1)];
      end
      return key;
    endfunction

    task wait_cycles(int count);
      repeat (count) @(negedge bus.clk);
    endtask

    // stop keys and wait until every result is out
    task drain();
      if (!traffic_on) begin
        traffic_keys = {};
        traffic_on = probe_keys.size() != 0;
      end
      while (probe_keys.size() != 0) begin
        @(negedge bus.clk);
      end
      traffic_on = 1'b0;
      wait_cycles(LATENCY + 6);
    endtask

    task start_traffic(key_t keys[$], int order);
      traffic_keys = keys;
      traffic_order = order;
      traffic_index = 0;
      traffic_gap = 1;
      traffic_on = 1'b1;
    endtask

    // send probe keys one a cycle and wait for their results
    task probe(key_t keys[$]);
      bit was_on;
      foreach (keys[i]) begin
        probe_keys.push_back(keys[i]);
      end
      was_on = traffic_on;
      if (!traffic_on) begin
        traffic_keys = {};
        traffic_on = 1'b1;
      end
      while (probe_keys.size() != 0) begin
        @(negedge bus.clk);
      end
      if (!was_on) begin
        traffic_on = 1'b0;
      end
      wait_cycles(LATENCY + 4);
    endtask

    // ----------------------------------------------------------------------
    // AHB-Lite master

    typedef struct {
      int address;
      bit write;
      int size;
      logic [31:0] data;
      int trans;
      int burst;
      bit select;
    } ahb_op_t;

    typedef struct {
      logic [31:0] rdata;
      bit error;
      longint t_from;
      longint t_to;
      int waits;
      bit done;
    } ahb_result_t;

    longint ahb_transfers;
    int ahb_resets;

    function ahb_op_t ahb_single(int address, bit write, logic [31:0] data, int size = 2);
      ahb_op_t op;
      op.address = address;
      op.write = write;
      op.size = size;
      op.data = data;
      op.trans = HTRANS_NONSEQ;
      op.burst = 0;
      op.select = 1'b1;
      return op;
    endfunction

    // bus HREADY as the slave sees it
    function bit bus_ready();
      return bus.ahb_hreadyout === 1'b1 && bus.other_slave_wait !== 1'b1;
    endfunction

    task ahb_idle_bus();
      bus.ahb_hsel <= 1'b0;
      bus.ahb_htrans <= 2'(HTRANS_IDLE);
      bus.ahb_hwrite <= 1'b0;
    endtask

    // Run transfers in order and check each against the model as it ends.
    // Returns early when hresetn falls, leaving the rest not done.
    task ahb_execute(input ahb_op_t ops[$], output ahb_result_t results[$], input int mode,
                     input bit use_model = 1'b1, input bit start_now = 1'b0);
      int next;
      int address_op;
      int data_op;
      int guard;
      bit error_first;
      bit ready;
      int resets_at_start;
      ahb_result_t blank;

      blank.rdata = '0;
      blank.error = 1'b0;
      blank.t_from = 0;
      blank.t_to = 0;
      blank.waits = 0;
      blank.done = 1'b0;
      results = {};
      foreach (ops[i]) begin
        results.push_back(blank);
      end
      next = 0;
      address_op = -1;
      data_op = -1;
      guard = 0;
      error_first = 1'b0;
      resets_at_start = ahb_resets;
      if (!start_now) begin
        @(negedge bus.hclk);
      end
      while (next < ops.size() || address_op >= 0 || data_op >= 0) begin
        if (bus.hresetn !== 1'b1 || ahb_resets != resets_at_start) begin
          ahb_idle_bus();
          return;
        end
        if (data_op >= 0 && ops[data_op].write) begin
          bus.ahb_hwdata <= ops[data_op].data;
        end
        ready = bus_ready();

        // data phase
        if (data_op >= 0) begin
          if (ready) begin
            results[data_op].rdata = bus.ahb_hrdata;
            results[data_op].error = bus.ahb_hresp === 1'b1;
            results[data_op].t_to = cycle;
            results[data_op].done = 1'b1;
            if (bus.ahb_hresp === 1'b1 && !error_first) begin
              fail($sformatf("AHB %03h: ERROR response without its first cycle", ops[data_op].address));
            end
            if (bus.ahb_hresp !== 1'b1 && error_first) begin
              fail($sformatf("AHB %03h: first ERROR cycle followed by OKAY", ops[data_op].address));
            end
            if ((ops[data_op].trans < HTRANS_NONSEQ || !ops[data_op].select) &&
                (results[data_op].waits != 0 || results[data_op].error)) begin
              fail($sformatf("AHB %03h: IDLE, BUSY or unselected transfer got %0d wait states and %s",
                             ops[data_op].address, results[data_op].waits, results[data_op].error ? "ERROR" : "OKAY"));
            end
            ahb_transfers++;
            if (use_model && ops[data_op].select && ops[data_op].trans >= HTRANS_NONSEQ) begin
              ahb_check(ops[data_op], results[data_op]);
            end
          end else begin
            results[data_op].waits++;
            if (bus.ahb_hresp === 1'b1) begin
              if (error_first) begin
                fail($sformatf("AHB %03h: ERROR first cycle repeated", ops[data_op].address));
              end
              error_first = 1'b1;
            end else if (error_first) begin
              fail($sformatf("AHB %03h: HRESP fell inside the ERROR response", ops[data_op].address));
            end
          end
        end

        // address phase for the coming edge
        if (address_op < 0 && next < ops.size() && (mode == AHB_PIPELINED || data_op < 0)) begin
          address_op = next;
          next++;
          results[address_op].t_from = cycle;
          if (use_model && ops[address_op].write && ops[address_op].select && ops[address_op].trans >= HTRANS_NONSEQ) begin
            model.write_begin(ops[address_op].address, ops[address_op].data, ops[address_op].size, cycle);
          end
        end
        if (address_op >= 0) begin
          bus.ahb_hsel <= ops[address_op].select;
          bus.ahb_haddr <= 12'(ops[address_op].address);
          bus.ahb_htrans <= 2'(ops[address_op].trans);
          bus.ahb_hwrite <= ops[address_op].write;
          bus.ahb_hsize <= 3'(ops[address_op].size);
          bus.ahb_hburst <= 3'(ops[address_op].burst);
          bus.ahb_hprot <= 4'b0011;
        end else begin
          ahb_idle_bus();
        end
        if (ready) begin
          if (data_op >= 0 && results[data_op].done) begin
            data_op = -1;
          end
          if (address_op >= 0) begin
            data_op = address_op;
            address_op = -1;
            error_first = 1'b0;
          end
        end

        @(negedge bus.hclk);
        guard++;
        if (guard > 2000) begin
          fail("AHB bus hang: no HREADYOUT for 2000 hclk cycles");
          ahb_idle_bus();
          return;
        end
      end
      ahb_idle_bus();
    endtask

    task ahb_check(ahb_op_t op, ahb_result_t result);
      if (op.write) begin
        if (!model.write_done(op.address, op.data, op.size, result.error, result.t_from, result.t_to)) begin
          fail(model.message);
        end
      end else begin
        if (!model.read_done(op.address, op.size, result.error, result.rdata, result.t_from, result.t_to)) begin
          fail(model.message);
        end
      end
    endtask

    task ahb_write(int address, logic [31:0] data, output bit error);
      ahb_op_t ops[$];
      ahb_result_t results[$];
      ops.push_back(ahb_single(address, 1'b1, data));
      ahb_execute(ops, results, AHB_GAP);
      error = results[0].error;
    endtask

    task ahb_read(int address, output logic [31:0] data, output bit error);
      ahb_op_t ops[$];
      ahb_result_t results[$];
      ops.push_back(ahb_single(address, 1'b0, '0));
      ahb_execute(ops, results, AHB_GAP);
      data = results[0].rdata;
      error = results[0].error;
    endtask

    // write with an outcome that the test itself requires
    task write_expect(int address, logic [31:0] data, bit expect_error, string what);
      bit error;
      ahb_write(address, data, error);
      if (error != expect_error) begin
        fail($sformatf("%s: write %03h data %08h got %s, expected %s", what, address, data, error ? "ERROR" : "OKAY",
                       expect_error ? "ERROR" : "OKAY"));
      end
    endtask

    task write_register(int address, logic [31:0] data);
      write_expect(address, data, 1'b0, "register write");
    endtask

    task read_register(int address, output logic [31:0] data);
      bit error;
      ahb_read(address, data, error);
      if (error) begin
        fail($sformatf("read %03h got ERROR", address));
      end
    endtask

    task read_status(output logic [31:0] status);
      read_register(ADDR_STATUS, status);
    endtask

    // poll STATUS until (STATUS & mask) == value
    task wait_status(logic [31:0] mask, logic [31:0] value, int max_reads, string what);
      logic [31:0] status;
      int reads;
      read_status(status);
      reads = 1;
      while ((status & mask) != value && reads < max_reads) begin
        read_status(status);
        reads++;
      end
      if ((status & mask) != value) begin
        fail($sformatf("%s: STATUS %08h never reached %08h under mask %08h", what, status, value, mask));
      end
    endtask

    // ----------------------------------------------------------------------
    // register-level tasks

    task write_if_changed(int address, logic [31:0] data, logic [31:0] current);
      if (data != current) begin
        write_register(address, data);
      end
    endtask

    task set_hash_mask(int table_index, key_t mask);
      int base;
      base = table_index == 0 ? ADDR_HASH_MASK0 : ADDR_HASH_MASK1;
      for (int w = 0; w < 4; w++) begin
        write_if_changed(base + 4 * w, w == 3 ? {16'b0, mask[111:96]} : mask[32 * w +: 32],
                         model.hash_mask_register[table_index][w]);
      end
    endtask

    task stage_entry(rule_t rule);
      for (int w = 0; w < 4; w++) begin
        write_if_changed(ADDR_VALUE + 4 * w, w == 3 ? {16'b0, rule.value[111:96]} : rule.value[32 * w +: 32],
                         model.value_register[w]);
        write_if_changed(ADDR_MASK + 4 * w, w == 3 ? {16'b0, rule.mask[111:96]} : rule.mask[32 * w +: 32],
                         model.mask_register[w]);
      end
      write_if_changed(ADDR_PRIORITY, {15'b0, rule.valid, 4'b0, rule.priority_value}, model.priority_register);
    endtask

    function logic [31:0] command_word(int opcode, int pair = 0, int slot = 0, int partitions = 0,
                                                 int bucket = 0, bit repeat_mode = 0);
      logic [31:0] word;
      word = '0;
      word[3:0] = 4'(opcode);
      word[4] = pair[0];
      word[10:8] = 3'(slot);
      word[15:12] = 4'(partitions);
      word[23:16] = 8'(bucket);
      word[24] = repeat_mode;
      return word;
    endfunction

    task load_entry(int pair, int slot, rule_t rule);
      stage_entry(rule);
      write_expect(ADDR_COMMAND, command_word(OP_LOAD, pair, slot), 1'b0, "LOAD");
    endtask

    task load_row(int pair, rule_t rules[ENTRIES]);
      for (int e = 0; e < ENTRIES; e++) begin
        load_entry(pair, e, rules[e]);
      end
    endtask

    task stage_actions(rule_t rules[ENTRIES]);
      for (int e = 0; e < ENTRIES; e++) begin
        write_if_changed(ADDR_ACTION + 4 * e, rules[e].action, model.action_register[e]);
      end
    endtask

    // COMMIT_ROWS naming a free row in every bank of the pair that has one
    function logic [31:0] free_commit_rows(int pair, int preferred, int first = 0, int last = 255,
                                                     int only_bank = -1);
      logic [31:0] rows;
      int free[$];
      rows = '0;
      rows[31] = preferred[0];
      for (int b = 0; b < 2; b++) begin
        if (only_bank >= 0 && b != only_bank) begin
          continue;
        end
        model.free_rows(2 * pair + b, first, last, free);
        if (free.size() != 0) begin
          rows[16 * b +: 8] = 8'(free[$urandom_range(free.size() - 1)]);
          rows[16 * b + 8] = 1'b1;
        end
      end
      return rows;
    endfunction

    task commit(int pair, int bucket, logic [31:0] rows, bit expect_error = 1'b0, string what = "COMMIT");
      write_if_changed(ADDR_COMMIT_ROWS, rows, model.commit_rows);
      write_expect(ADDR_COMMAND, command_word(OP_COMMIT, pair, 0, 0, bucket), expect_error, what);
    endtask

    task wait_commit_done(int pair, int max_reads = 200);
      wait_status(32'h1 << pair, 32'h0, max_reads, $sformatf("commit of pair %0d", pair));
    endtask

    // load, stage and commit one bucket
    task write_bucket(int pair, int bucket, rule_t rules[ENTRIES], int preferred = -1, bit wait_done = 1'b1,
                                int first = 0, int last = 255);
      logic [31:0] rows;
      load_row(pair, rules);
      stage_actions(rules);
      rows = free_commit_rows(pair, preferred < 0 ? $urandom_range(1) : preferred, first, last);
      if (!rows[8] && !rows[24]) begin
        fail($sformatf("no free row for pair %0d bucket %0d", pair, bucket));
        return;
      end
      commit(pair, bucket, rows);
      if (wait_done) begin
        wait_commit_done(pair);
      end
    endtask

    task fill(int partitions, int first, int last, bit repeat_mode, bit wait_done);
      write_if_changed(ADDR_FILL_RANGE, {8'b0, 8'(last), 8'b0, 8'(first)}, model.fill_range);
      write_expect(ADDR_COMMAND, command_word(OP_FILL, 0, 0, partitions, 0, repeat_mode), 1'b0, "FILL");
      if (wait_done) begin
        wait_status(32'hF00, 32'h0, 400, "fill");
      end
    endtask

    // Initialize pointers and every bank row, then enable lookups. SRAMs start undefined.
    task init_engine();
      rule_t empty[ENTRIES];
      for (int e = 0; e < ENTRIES; e++) begin
        empty[e] = empty_rule();
      end
      write_expect(ADDR_COMMAND, command_word(OP_POINTER_INIT, 0), 1'b0, "POINTER_INIT 0");
      write_expect(ADDR_COMMAND, command_word(OP_POINTER_INIT, 1), 1'b0, "POINTER_INIT 1");
      load_row(0, empty);
      load_row(1, empty);
      fill(4'hF, 0, 255, 1'b0, 1'b1);
      wait_status(32'h3000, 32'h0, 100, "pointer initialization");
      write_register(ADDR_CONTROL, 32'h1);
    endtask

    // key whose buckets are the given ones (-1 for any), varying only the bits of vary
    function key_t find_key(int bucket0, int bucket1, key_t base, key_t vary);
      key_t key;
      key_t mask0;
      key_t mask1;
      mask0 = model.hash_mask_at(0);
      mask1 = model.hash_mask_at(1);
      for (int tries = 0; tries < 400000; tries++) begin
        key = (base & ~vary) | (random_key() & vary);
        if ((bucket0 < 0 || bucket_of(key, mask0, 0) == bucket0) && (bucket1 < 0 || bucket_of(key, mask1, 1) == bucket1)) begin
          return key;
        end
      end
      $display("BENCH FAIL: no key found for buckets %0d and %0d", bucket0, bucket1);
      failures++;
      return base;
    endfunction

    function int bucket_now(key_t key, int table_index);
      return bucket_of(key, model.hash_mask_at(table_index), table_index);
    endfunction

    // ----------------------------------------------------------------------
    // resets

    task core_reset_assert();
      reset_request = 1'b1;
      while (!reset_active) begin
        @(negedge bus.clk);
      end
    endtask

    task core_reset_release();
      reset_request = 1'b0;
      while (reset_active) begin
        @(negedge bus.clk);
      end
    endtask

    // rst_n low for low_cycles clk cycles
    task core_reset(int low_cycles);
      core_reset_assert();
      repeat (low_cycles - 1) @(negedge bus.clk);
      core_reset_release();
    endtask

    // ----------------------------------------------------------------------
    // rule sets

    function rule_t masked_rule(key_t key, key_t ignore, int priority_value, logic [31:0] action);
      rule_t rule;
      rule = exact_rule(key, priority_value, action);
      rule.mask = ~ignore;
      return rule;
    endfunction

    // rules with few compared bits, so that random keys hit often
    function rule_t sparse_rule(int compared_bits, int max_priority);
      rule_t rule;
      rule.value = random_key();
      rule.mask = '0;
      for (int i = 0; i < compared_bits; i++) begin
        rule.mask[$urandom_range(111)] = 1'b1;
      end
      rule.priority_value = 12'($urandom_range(max_priority));
      rule.valid = $urandom_range(9) != 0;
      rule.action = $urandom();
      return rule;
    endfunction

    function void sparse_row(ref rule_t rules[ENTRIES], input int compared_bits, input int max_priority);
      for (int e = 0; e < ENTRIES; e++) begin
        rules[e] = sparse_rule(compared_bits, max_priority);
      end
    endfunction

    function void empty_row(ref rule_t rules[ENTRIES]);
      for (int e = 0; e < ENTRIES; e++) begin
        rules[e] = empty_rule();
      end
    endfunction

    // hash mask with only the given key bits
    function key_t bits_mask(int low, int high);
      key_t mask;
      mask = '0;
      for (int i = low; i <= high; i++) begin
        mask[i] = 1'b1;
      end
      return mask;
    endfunction

    task expect_status_bits(logic [31:0] mask, logic [31:0] value, string what);
      logic [31:0] status;
      read_status(status);
      if ((status & mask) != value) begin
        fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, status, value, mask));
      end
    endtask

    task read_counter(int counter, output logic [31:0] value);
      read_register(ADDR_COUNTERS + 4 * counter, value);
    endtask

    task expect_counter(int counter, longint expected, string what);
      logic [31:0] value;
      read_counter(counter, value);
      if (value != expected) begin
        fail($sformatf("%s: counter %03h reads %0d, expected %0d", what, ADDR_COUNTERS + 4 * counter, value, expected));
      end
    endtask

    task clear_counters();
      for (int c = 0; c < COUNTERS; c++) begin
        write_register(ADDR_COUNTERS + 4 * c, $urandom());
      end
    endtask

    // ----------------------------------------------------------------------
    // test=basic: hits, misses, priorities, ties, masks, default action

    task test_basic();
      key_t base;
      key_t other;
      key_t inverse;
      key_t probes[$];
      key_t pool[$];
      rule_t row_a[ENTRIES];
      rule_t row_b[ENTRIES];
      rule_t row_all[ENTRIES];
      logic [31:0] data;
      int bucket_a;
      int bucket_b;
      int bucket_other;
      int collisions;

      note("register reset values");
      for (int address = 0; address < 'h0BC; address += 4) begin
        bit error;
        ahb_read(address, data, error);
      end

      note("initialize pointers and rows");
      init_engine();
      priority_select();

      // hash the upper 80 bits only, so that keys differing in the low word share buckets
      set_hash_mask(0, ~bits_mask(0, 31));
      set_hash_mask(1, ~bits_mask(0, 31));
      base = random_key();
      bucket_a = bucket_now(base, 0);
      bucket_b = bucket_now(base, 1);

      // pair A: tie inside the row, exact rule, catch-all in slot E-1
      empty_row(row_a);
      row_a[0] = masked_rule(base, bits_mask(0, 7), 10, 32'hA000_0000);
      row_a[1] = masked_rule(base, bits_mask(0, 15), 10, 32'hA000_0001);
      if (ENTRIES > 3) begin
        row_a[2] = exact_rule(base, 20, 32'hA000_0002);
      end
      row_a[ENTRIES - 1] = masked_rule(base, '1, 4095, 32'hA000_000F);

      // pair B: tie with pair A, a better rule for one key, an invalid catch-all
      empty_row(row_b);
      row_b[0] = masked_rule(base, bits_mask(0, 7), 10, 32'hB000_0000);
      row_b[1] = exact_rule(base ^ 112'h0100_0000, 100, 32'hB000_0001);
      row_b[2] = masked_rule(base, '1, 0, 32'hB000_0002);
      row_b[2].valid = 1'b0;

      note($sformatf("rules in pair A bucket %0d and pair B bucket %0d", bucket_a, bucket_b));
      write_bucket(0, bucket_a, row_a, 0);
      write_bucket(1, bucket_b, row_b, 1);

      // a row in which every entry matches: the lowest priority, then the lowest slot, wins
      other = find_key(-1, -1, random_key(), ~bits_mask(0, 31));
      while (bucket_now(other, 0) == bucket_a || bucket_now(other, 1) == bucket_b) begin
        other = find_key(-1, -1, random_key(), ~bits_mask(0, 31));
      end
      bucket_other = bucket_now(other, 1);
      for (int e = 0; e < ENTRIES; e++) begin
        row_all[e] = masked_rule(other, bits_mask(0, 31), e == 0 ? 7 : (e == ENTRIES - 1 ? 9 : 3), 32'hC000_0000 + e);
      end
      write_bucket(1, bucket_other, row_all, 0);

      note("probe hits, misses, ties and don't-care bits");
      write_register(ADDR_DEFAULT_ACTION, 32'hDEF0_0001);
      // Pass ~base through a variable. In a queue literal, Verilator 5.046 leaves the
      // unused top bits of the negated word set, and they later corrupt the bank's key.
      inverse = ~base;
      probes = {base, base ^ 112'h1, base ^ 112'h100, base ^ 112'h0100_0000, base ^ 112'h8000_0000, other,
                other ^ 112'hFFFF_FFFF, base ^ {1'b1, 111'b0}, random_key(), random_key(), inverse};
      probe(probes);

      note("default action change");
      write_register(ADDR_DEFAULT_ACTION, 32'h0BAD_F00D);
      probe(probes);

      note("slot E and above are refused");
      write_expect(ADDR_COMMAND, command_word(OP_LOAD, 0, ENTRIES), 1'b1, "LOAD slot E");
      write_expect(ADDR_COMMAND, command_word(OP_LOAD, 1, 7), 1'b1, "LOAD slot 7");
      write_expect(ADDR_ACTION + 4 * ENTRIES, 32'h1, 1'b1, "ACTION register E");

      note("lookups disabled");
      write_register(ADDR_CONTROL, 32'h0);
      probe(probes);
      write_register(ADDR_CONTROL, 32'h1);

      note("full-rate stream with both pipes valid three times");
      clear_counters();
      pool = probes;
      start_traffic(pool, ORDER_RANDOM);
      collisions = 0;
      for (int i = 0; i < 300; i++) begin
        @(negedge bus.clk);
        if (i == 50 || i == 51 || i == 200) begin
          collide_next = 1'b1;
          collisions++;
        end
      end
      drain();
      expect_counter(PROTOCOL_ERRORS, collisions, "both pipes valid");

      note("pipe 1 alone and pipe 0 alone");
      for (int i = 0; i < 3; i++) begin
        probe(probes);
      end
    endtask

    // ----------------------------------------------------------------------
    // test=capacity: 512E live rules, each looked up, and no slot for one more

    task test_capacity();
      key_t base;
      key_t key;
      key_t keys[2][256][$];
      key_t probes[$];
      rule_t rules[ENTRIES];
      bit used[logic [31:0]];
      int placed;
      int live;
      int tries;
      int bucket;
      int table_index;
      logic [31:0] low;

      init_engine();
      base = random_key();

      note("place keys so that every bucket of both tables gets E rules");
      placed = 0;
      tries = 0;
      while (placed < 2 * 256 * ENTRIES && tries < 200000) begin
        tries++;
        low = $urandom();
        if (used.exists(low)) begin
          continue;
        end
        key = {base[111:32], low};
        for (table_index = 0; table_index < 2; table_index++) begin
          bucket = bucket_now(key, table_index);
          if (keys[table_index][bucket].size() < ENTRIES) begin
            keys[table_index][bucket].push_back(key);
            used[low] = 1'b1;
            placed++;
            break;
          end
        end
      end
      if (placed != 2 * 256 * ENTRIES) begin
        fail($sformatf("placed only %0d keys", placed));
        return;
      end

      note("commit 512 buckets");
      for (int pair = 0; pair < 2; pair++) begin
        for (int b = 0; b < 256; b++) begin
          for (int e = 0; e < ENTRIES; e++) begin
            rules[e] = exact_rule(keys[pair][b][e], 100, {4'hC, 3'(pair), 8'(b), 3'(e), 14'($urandom())});
          end
          write_bucket(pair, b, rules);
          if (b % 64 == 63) begin
            note($sformatf("pair %0d: %0d buckets committed", pair, b + 1));
          end
        end
      end

      note("look up every rule at full rate");
      for (int pair = 0; pair < 2; pair++) begin
        for (int b = 0; b < 256; b++) begin
          foreach (keys[pair][b][e]) begin
            probes.push_back(keys[pair][b][e]);
          end
        end
      end
      probes.shuffle();
      probe(probes);

      // every bucket of both tables points at a row with E valid entries
      live = 0;
      for (int pair = 0; pair < 2; pair++) begin
        for (int b = 0; b < 256; b++) begin
          live += live_entries(pair, b);
        end
      end
      if (live != 512 * ENTRIES) begin
        fail($sformatf("%0d live rules, expected %0d", live, 512 * ENTRIES));
      end
      key = random_key();
      while (used.exists(key[31:0])) begin
        key = random_key();
      end
      note($sformatf("%0d live rules; a further key hashes to pair A bucket %0d with %0d valid entries and pair B bucket %0d with %0d",
                     live, bucket_now(key, 0), live_entries(0, bucket_now(key, 0)), bucket_now(key, 1),
                     live_entries(1, bucket_now(key, 1))));
      if (live_entries(0, bucket_now(key, 0)) != ENTRIES || live_entries(1, bucket_now(key, 1)) != ENTRIES) begin
        fail("a further rule still has a free slot");
      end
      write_expect(ADDR_COMMAND, command_word(OP_LOAD, 0, ENTRIES), 1'b1, "LOAD slot E");
    endtask

    // valid entries in the row that a bucket points to
    function int live_entries(int pair, int bucket);
      int bank_bit;
      int row;
      int count;
      value_t content;
      code_t data;
      int status;
      model.pointer_target(pair, bucket, bank_bit, row);
      if (bank_bit < 0) begin
        return 0;
      end
      content = model.row_history.value((pair * 2 + bank_bit) * 256 + row);
      count = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        model.entry_code.decode(code_t'(content[e * ENTRY_CODE_BITS +: ENTRY_CODE_BITS]), data, status);
        count += data[236];
      end
      return count;
    endfunction

    // ----------------------------------------------------------------------
    // test=update: commits under full traffic, checked for atomicity

    task test_update();
      key_t pool[$];
      rule_t rules[ENTRIES];
      int buckets[2][$];
      int seen[2][int];
      int pair;
      int bucket;
      int bank_bit;
      int row;
      int free[$];

      init_engine();

      // hash four key bits, so that traffic meets at most 16 buckets of each table
      set_hash_mask(0, bits_mask(108, 111));
      set_hash_mask(1, bits_mask(108, 111));
      for (int v = 0; v < 16; v++) begin
        key_t key;
        key = '0;
        key[111:108] = 4'(v);
        for (int t = 0; t < 2; t++) begin
          if (!seen[t].exists(bucket_now(key, t))) begin
            seen[t][bucket_now(key, t)] = 1;
            buckets[t].push_back(bucket_now(key, t));
          end
        end
      end

      note("rules for every bucket that traffic reaches");
      for (int p = 0; p < 2; p++) begin
        foreach (buckets[p][i]) begin
          sparse_row(rules, 3, 15);
          write_bucket(p, buckets[p][i], rules);
        end
      end

      note("commits, default action, enable and hash mask writes under full traffic");
      for (int i = 0; i < 64; i++) begin
        pool.push_back(random_key());
      end
      start_traffic(pool, ORDER_RANDOM);
      for (int i = 0; i < 24; i++) begin
        pair = $urandom_range(1);
        bucket = buckets[pair][$urandom_range(buckets[pair].size() - 1)];
        sparse_row(rules, 3, 15);
        write_bucket(pair, bucket, rules, -1, 1'b1);
        if (i % 6 == 2) begin
          write_register(ADDR_DEFAULT_ACTION, $urandom());
        end
        if (i % 8 == 5) begin
          write_register(ADDR_CONTROL, 32'h0);
          wait_cycles(30);
          write_register(ADDR_CONTROL, 32'h1);
        end
        if (i == 11) begin
          set_hash_mask(1, bits_mask(104, 107));
          wait_cycles(40);
          set_hash_mask(1, bits_mask(108, 111));
        end
      end
      drain();

      note("fill on the bank that every key probes");
      set_hash_mask(0, '0);
      set_hash_mask(1, '0);
      model.pointer_target(0, 0, bank_bit, row);
      model.free_rows(bank_bit, 0, 255, free);
      start_traffic(pool, ORDER_RANDOM);
      wait_cycles(20);
      fill(1 << bank_bit, free[0], free[0], 1'b0, 1'b0);
      for (int i = 0; i < 4; i++) begin
        wait_cycles(50);
        expect_status_bits(32'h100 << bank_bit, 32'h100 << bank_bit, "fill held off by lookups");
      end
      drain();
      wait_status(32'hF00, 32'h0, 20, "fill after the lookups stop");
      probe(pool);
    endtask

    // ----------------------------------------------------------------------
    // test=banks: offers and bank choice

    // key bits 15:0 that select each bucket of table 0 when it hashes those bits alone,
    // and bits 31:16 for table 1
    logic [15:0] bucket_pattern[2][256];

    function bit find_bucket_patterns();
      int contribution[16];
      bit found[256];
      logic [15:0] pattern;
      int bucket;
      int flip;
      for (int t = 0; t < 2; t++) begin
        for (int i = 0; i < 16; i++) begin
          contribution[i] = bit_bucket(16 * t + i, t);
        end
        for (int b = 0; b < 256; b++) begin
          found[b] = 1'b0;
        end
        pattern = '0;
        bucket = 0;
        found[0] = 1'b1;
        bucket_pattern[t][0] = '0;

        // walk every pattern in Gray code order, one bit at a time
        for (int g = 1; g < 65536; g++) begin
          flip = $countones(g ^ (g - 1)) - 1;
          pattern[flip] = ~pattern[flip];
          bucket = bucket ^ contribution[flip];
          if (!found[bucket]) begin
            found[bucket] = 1'b1;
            bucket_pattern[t][bucket] = pattern;
          end
        end
        for (int b = 0; b < 256; b++) begin
          if (!found[b]) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    function key_t row_key(int bucket0, int bucket1, key_t base);
      key_t key;
      key = base;
      key[15:0] = bucket_pattern[0][bucket0];
      key[31:16] = bucket_pattern[1][bucket1];
      return key;
    endfunction

    // probe rows of both pairs through the pointers of a fresh POINTER_INIT; the other
    // table's bucket is one whose row no fill touches
    task probe_rows(int rows[$], key_t base);
      key_t keys[$];
      foreach (rows[i]) begin
        if (rows[i] >= 0 && rows[i] < 256) begin
          keys.push_back(row_key(rows[i], 200, base));
          keys.push_back(row_key(200, rows[i], base));
        end
      end
      probe(keys);
    endtask

    task fill_ranges();
      rule_t bad;
      rule_t empty[ENTRIES];
      key_t base;
      int firsts[$];
      int lasts[$];
      int rows[$];
      int first;
      int last;

      note("fills of short and odd ranges, and the rows around them");
      if (!find_bucket_patterns()) begin
        fail("key bits 15:0 or 31:16 do not reach every bucket");
        return;
      end
      set_hash_mask(0, bits_mask(0, 15));
      set_hash_mask(1, bits_mask(16, 31));
      base = random_key();

      // an uncorrectable entry in slot 0 of both row buffers marks every filled row
      bad = exact_rule(random_key(), 1, 32'h0);
      inject(1, 3, 40);
      load_entry(0, 0, bad);
      load_entry(1, 0, bad);
      inject(0, -1, -1);

      firsts = {5, 14, 19, 28, 0, 250, 60};
      lasts = {9, 14, 22, 31, 2, 255, 190};
      foreach (firsts[i]) begin
        first = firsts[i];
        last = lasts[i];
        fill(4'hF, first, last, 1'b0, 1'b0);

        // one row a cycle in every partition, as no key probes a bank
        if (last - first >= 64) begin
          expect_status_bits(32'hF00, 32'hF00, $sformatf("fill of rows %0d to %0d at the first read", first, last));
        end
        wait_status(32'hF00, 32'h0, 2 + (last - first + 1) / 12, $sformatf("fill of rows %0d to %0d", first, last));
        rows = {};
        for (int r = first - 2; r <= first + 2; r++) begin
          rows.push_back(r);
        end
        for (int r = last - 2; r <= last + 2; r++) begin
          if (r > first + 2) begin
            rows.push_back(r);
          end
        end
        probe_rows(rows, base);
      end

      note("a repeat fill keeps its range while FILL_RANGE changes and the other pair fills");
      fill(4'b0011, 100, 103, 1'b1, 1'b0);
      fill(4'b1100, 110, 111, 1'b0, 1'b0);
      wait_status(32'hC00, 32'h0, 3, "fill of rows 110 to 111");
      write_register(ADDR_FILL_RANGE, 32'h00C7_0000);
      wait_cycles(300);
      expect_status_bits(32'hF00, 32'h300, "repeat fill on pair A");
      write_expect(ADDR_COMMAND, command_word(OP_STOP, 0, 0, 4'b0011), 1'b0, "STOP");
      wait_status(32'hF00, 32'h0, 3, "fill stop");
      rows = {};
      for (int r = 97; r <= 114; r++) begin
        rows.push_back(r);
      end
      probe_rows(rows, base);

      // clean rows everywhere again
      empty_row(empty);
      load_entry(0, 0, empty[0]);
      load_entry(1, 0, empty[0]);
      fill(4'hF, 0, 255, 1'b0, 1'b1);
      set_hash_mask(0, '1);
      set_hash_mask(1, '1);
    endtask

    task pointer_init_refusals();
      note("POINTER_INIT of a table refuses commits to its own pair only");
      for (int t = 0; t < 2; t++) begin
        write_expect(ADDR_COMMAND, command_word(OP_POINTER_INIT, t), 1'b0, "POINTER_INIT");
        commit(t, 5, free_commit_rows(t, 0), 1'b1, "COMMIT while its table's pointers are initialized");
        write_expect(ADDR_COMMAND, command_word(OP_LOAD, t, 0), 1'b0, "LOAD while its table's pointers are initialized");
        commit(1 - t, 6, free_commit_rows(1 - t, 0), 1'b0, "COMMIT while the other table's pointers are initialized");
        wait_commit_done(1 - t);
        wait_status(32'h3000, 32'h0, 40, "pointer initialization");
      end
    endtask

    // A pair's loads must reach its own row buffers only, whatever the other pair loads
    // after them. Each round loads every slot of one pair, then of the other, and commits
    // both with either preferred bank.
    task interleaved_loads();
      rule_t rules[2][ENTRIES];
      key_t keys[$];
      key_t base;
      key_t key;
      int second;
      int preferred;

      note("loads interleaved between the pairs before each commit");
      set_hash_mask(0, ~bits_mask(0, 31));
      set_hash_mask(1, ~bits_mask(0, 31));
      for (int round = 0; round < 4; round++) begin
        second = round % 2;
        preferred = round / 2;
        base = random_key();
        for (int p = 0; p < 2; p++) begin
          for (int e = 0; e < ENTRIES; e++) begin
            key = base;
            key[31:0] = $urandom();
            rules[p][e] = exact_rule(key, 10 + e, 32'hA500_0000 + (round << 8) + (p << 4) + e);
            keys.push_back(key);
          end
        end
        for (int e = 0; e < ENTRIES; e++) begin
          load_entry(1 - second, e, rules[1 - second][e]);
        end
        for (int e = 0; e < ENTRIES; e++) begin
          load_entry(second, e, rules[second][e]);
        end
        for (int p = 0; p < 2; p++) begin
          stage_actions(rules[p]);
          commit(p, bucket_now(base, p), free_commit_rows(p, preferred));
          wait_commit_done(p);
        end
        probe(keys);
      end
      set_hash_mask(0, '1);
      set_hash_mask(1, '1);
    endtask

    task test_banks();
      key_t keys[$];
      key_t pool[$];
      rule_t rules[ENTRIES];
      logic [31:0] rows;
      logic [31:0] status;
      int bucket;
      int bank_bit;
      int row;
      int probed_bank;
      int moved;
      int free[$];

      init_engine();
      fill_ranges();
      pointer_init_refusals();
      interleaved_loads();

      note("commits without traffic right after pointer initialization");
      for (int i = 0; i < 8; i++) begin
        key_t key;
        key = random_key();
        rules[0] = exact_rule(key, 5, $urandom());
        for (int e = 1; e < ENTRIES; e++) begin
          rules[e] = sparse_rule(20, 100);
        end
        write_bucket(i % 2, bucket_now(key, i % 2), rules, (i / 2) % 2);
        keys.push_back(key);
      end
      probe(keys);

      note("commit while keys probe only one bank of the pair");
      set_hash_mask(0, '0);
      set_hash_mask(1, '0);
      rules[0] = masked_rule('0, '1, 50, 32'h5000_0000);
      for (int e = 1; e < ENTRIES; e++) begin
        rules[e] = sparse_rule(4, 100);
      end
      write_bucket(0, 0, rules, 0);
      model.pointer_target(0, 0, probed_bank, row);
      for (int i = 0; i < 32; i++) begin
        pool.push_back(random_key());
      end
      start_traffic(pool, ORDER_RANDOM);
      wait_cycles(30);
      for (int i = 0; i < 2; i++) begin
        bucket = i == 0 ? 0 : 77;
        rules[0] = masked_rule('0, '1, 40 - 20 * i, 32'h5100_0000 + i);
        for (int e = 1; e < ENTRIES; e++) begin
          rules[e] = sparse_rule(4, 100);
        end
        load_row(0, rules);
        stage_actions(rules);
        rows = free_commit_rows(0, probed_bank);
        commit(0, bucket, rows);

        // No key reads the other bank's action SRAM before the new row's actions are in
        // it, so done comes while the keys run.
        wait_commit_done(0, 20);
        read_status(status);
        if (status[16] != !probed_bank[0]) begin
          fail($sformatf("commit while bank %0d is probed every cycle used bank %0d", probed_bank, status[16]));
        end
        model.pointer_target(0, 0, probed_bank, row);
      end
      drain();

      note("commits until one bank of pair B holds every live row");
      set_hash_mask(0, '1);
      set_hash_mask(1, '1);
      rules[0] = exact_rule(random_key(), 1, 32'h6000_0000);
      for (int e = 1; e < ENTRIES; e++) begin
        rules[e] = sparse_rule(30, 100);
      end
      load_row(1, rules);
      stage_actions(rules);
      moved = 0;
      for (int b = 0; b < 256; b++) begin
        model.pointer_target(1, b, bank_bit, row);
        if (bank_bit == 1) begin
          rows = free_commit_rows(1, 0);
          commit(1, b, rows);
          wait_commit_done(1);
          moved++;
        end
      end
      model.free_rows(2, 0, 255, free);
      note($sformatf("%0d buckets moved, %0d free rows left in the first bank of pair B", moved, free.size()));
      if (free.size() != 0) begin
        fail("the first bank of pair B still has free rows");
      end

      // every key now probes the first bank, so an offer to the second is taken at once
      start_traffic(pool, ORDER_RANDOM);
      wait_cycles(30);
      keys = {};
      for (int i = 0; i < 4; i++) begin
        key_t key;
        key = random_key();
        keys.push_back(key);
        rules[0] = exact_rule(key, 0, 32'h6100_0000 + i);
        load_row(1, rules);
        stage_actions(rules);
        rows = free_commit_rows(1, 0);
        if (i == 0 && (rows[8] || !rows[24])) begin
          fail($sformatf("COMMIT_ROWS %08h should name only the second bank", rows));
        end
        commit(1, bucket_now(key, 1), rows);
        wait_cycles(22);
        probe_keys.push_back(key);
        wait_commit_done(1);
      end
      drain();
      probe(keys);
    endtask
    // ----------------------------------------------------------------------
    // test=pending: action writes held by a sustained stream, and refusals

    // Hash key bits 1:0 in table 0 and nothing in table 1. Stream keys (bits 00) win in
    // pair A bucket 0, which lies in the second bank, the gap key (bits 10) wins in a row
    // of the first bank, and the held key (bits 01) goes to held_bucket.
    task setup_held_stream(output int held_bucket, output key_t stream[$], output key_t held_key,
                           output key_t gap_key);
      rule_t rules[ENTRIES];
      key_t key;
      int bank_bit;
      int row;
      set_hash_mask(0, bits_mask(0, 1));
      set_hash_mask(1, '0);

      // priority 0 in entry 0, so that no rule of pair B takes a stream key from pair A
      for (int e = 0; e < ENTRIES; e++) begin
        rules[e] = masked_rule('0, '1, e, 32'h7000_0000 + e);
      end
      write_bucket(0, 0, rules, 1);
      model.pointer_target(0, 0, bank_bit, row);
      if (bank_bit != 1) begin
        fail($sformatf("stream bucket of pair A lies in bank %0d, expected the second bank", bank_bit));
      end

      gap_key = random_key();
      gap_key[1:0] = 2'b10;
      for (int e = 0; e < ENTRIES; e++) begin
        rules[e] = masked_rule('0, '1, e, 32'h7080_0000 + e);
      end
      write_bucket(0, bucket_now(gap_key, 0), rules, 0);
      model.pointer_target(0, bucket_now(gap_key, 0), bank_bit, row);
      if (bank_bit != 0) begin
        fail($sformatf("gap bucket of pair A lies in bank %0d, expected the first bank", bank_bit));
      end

      stream = {};
      for (int i = 0; i < 32; i++) begin
        key = random_key();
        key[1:0] = 2'b00;
        stream.push_back(key);
      end
      held_key = random_key();
      held_key[1:0] = 2'b01;
      held_bucket = bucket_now(held_key, 0);
    endtask

    // Commit the held bucket while the stream runs. Only the stream's bank is named, so
    // the offer waits until the gap key leaves that bank free for one cycle. From then on
    // the stream reads the action SRAM that the new row's actions go to.
    task commit_held(int held_bucket, rule_t rules[ENTRIES], key_t gap_key, string what);
      load_row(0, rules);
      stage_actions(rules);
      commit(0, held_bucket, free_commit_rows(0, 1, 0, 255, 1));
      wait_cycles(20);
      expect_status_bits(32'h15, 32'h05, $sformatf("%s: offer held by the stream", what));
      probe_keys.push_back(gap_key);
    endtask

    task test_pending();
      key_t stream[$];
      key_t held_key;
      key_t keys[$];
      rule_t rules[ENTRIES];
      rule_t other[ENTRIES];
      logic [31:0] rows;
      logic [31:0] status;
      key_t gap_key;
      int held_bucket;
      int probed_bank;
      int row;
      int free[$];

      init_engine();
      setup_held_stream(held_bucket, stream, held_key, gap_key);

      note("commit under a stream whose winners all read the action SRAM of the new row's bank");
      start_traffic(stream, ORDER_RANDOM);
      wait_cycles(30);
      for (int e = 0; e < ENTRIES; e++) begin
        rules[e] = masked_rule('0, '1, 10 + e, 32'h7100_0000 + e);
      end
      commit_held(held_bucket, rules, gap_key, "commit under the stream");

      // The gap key and each probe leave that SRAM free for one cycle, so E - 2 probes
      // let E - 1 action writes through and one stays held.
      wait_cycles(21);
      for (int i = 0; i < ENTRIES - 2; i++) begin
        probe_keys.push_back(held_key);
        wait_cycles(40);
      end
      for (int i = 0; i < 5; i++) begin
        expect_status_bits(32'h15, 32'h11, "action writes held by the stream");
        wait_cycles(100);
      end

      note("second commit to the pair, loads and action writes while actions are held");
      commit(0, 3, free_commit_rows(0, 0), 1'b1, "second COMMIT while the first is not done");
      write_expect(ADDR_COMMAND, command_word(OP_POINTER_INIT, 0), 1'b1, "POINTER_INIT while a commit is not done");
      empty_row(other);
      load_entry(0, 0, other[0]);
      write_expect(ADDR_ACTION, 32'h7200_0000, 1'b0, "ACTION write with the offer taken");
      expect_status_bits(32'h15, 32'h11, "action writes still held");

      // commit_bypass_long: done comes E action writes and 12 drain cycles after the stream ends
      drain();
      wait_cycles(ENTRIES + 14);
      expect_status_bits(32'h15, 32'h00, "commit done after the stream ended");
      probe({held_key});

      note("untaken offer: only the probed bank is named");
      model.pointer_target(0, 0, probed_bank, row);
      start_traffic(stream, ORDER_RANDOM);
      wait_cycles(30);
      load_row(0, rules);
      stage_actions(rules);
      rows = free_commit_rows(0, probed_bank, 0, 255, probed_bank);
      commit(0, held_bucket, rows);
      wait_cycles(100);
      expect_status_bits(32'h15, 32'h05, "offer held by lookups");
      write_expect(ADDR_COMMAND, command_word(OP_LOAD, 0, 0), 1'b1, "LOAD with an untaken offer");
      for (int e = 0; e < ENTRIES; e++) begin
        write_expect(ADDR_ACTION + 4 * e, 32'h7300_0000 + e, 1'b1, $sformatf("ACTION%0d write with an untaken offer", e));
      end
      for (int e = 0; e < ENTRIES; e++) begin
        read_register(ADDR_ACTION + 4 * e, status);
      end
      write_expect(ADDR_COMMAND, command_word(OP_COMMIT, 0, 0, 0, 5), 1'b1, "COMMIT with an untaken offer");
      write_expect(ADDR_COMMAND, command_word(OP_POINTER_INIT, 0), 1'b1, "POINTER_INIT with an untaken offer");
      write_if_changed(ADDR_FILL_RANGE, 32'h00FF_00F0, model.fill_range);
      write_expect(ADDR_COMMAND, command_word(OP_FILL, 0, 0, 1 << probed_bank), 1'b1, "FILL with an untaken offer");
      write_expect(ADDR_COMMAND, command_word(OP_LOAD, 1, 0), 1'b0, "LOAD to the other pair");
      expect_status_bits(32'h15, 32'h05, "offer still held");
      drain();
      wait_commit_done(0, 20);
      read_status(status);
      if (status[16] != probed_bank[0]) begin
        fail($sformatf("offer naming only bank %0d was taken by bank %0d", probed_bank, status[16]));
      end
      probe({held_key});

      note("fill holds the row buffer of its pair");
      model.free_rows(0, 0, 255, free);
      fill(4'b0001, free[0], free[0], 1'b1, 1'b0);
      expect_status_bits(32'h100, 32'h100, "repeat fill runs");
      write_expect(ADDR_COMMAND, command_word(OP_LOAD, 0, 1), 1'b1, "LOAD while a fill runs");
      write_expect(ADDR_COMMAND, command_word(OP_COMMIT, 0, 0, 0, 9), 1'b1, "COMMIT while a fill runs");
      write_expect(ADDR_COMMAND, command_word(OP_FILL, 0, 0, 4'b0001), 1'b1, "FILL of a filling partition");
      write_expect(ADDR_ACTION, 32'h7400_0000, 1'b0, "ACTION write while a fill runs");
      write_expect(ADDR_COMMAND, command_word(OP_LOAD, 1, 1), 1'b0, "LOAD to the other pair while a fill runs");
      write_expect(ADDR_COMMAND, command_word(OP_STOP, 0, 0, 4'b0001), 1'b0, "STOP");
      wait_status(32'hF00, 32'h0, 20, "fill stop");
      load_entry(0, 1, other[1]);
      write_expect(ADDR_COMMAND, command_word(OP_STOP, 0, 0, 4'b1111), 1'b0, "STOP with no fill");
    endtask

    // ----------------------------------------------------------------------
    // test=ecc: planted errors in pointers, entries and actions

    task inject(int kind, int bit_a, int bit_b);
      logic [31:0] word;
      word = '0;
      word[1:0] = 2'(kind);
      if (bit_a >= 0) begin
        word[15:8] = 8'(bit_a);
        word[24] = 1'b1;
      end
      if (bit_b >= 0) begin
        word[23:16] = 8'(bit_b);
        word[25] = 1'b1;
      end
      write_register(ADDR_INJECT, word);
    endtask

    task probe_repeat(key_t key, int count);
      key_t keys[$];
      for (int i = 0; i < count; i++) begin
        keys.push_back(key);
      end
      probe(keys);
    endtask

    // ----------------------------------------------------------------------
    // single errors in every bit of the entry code word, every slot of every bank

    int sweep_x[2];
    int sweep_y[2];
    key_t sweep_base;

    // bucket that one key bit selects when the hash mask holds that bit alone
    function int bit_bucket(int key_bit, int table_index);
      key_t key;
      key = '0;
      key[key_bit] = 1'b1;
      return bucket_of(key, '1, table_index);
    endfunction

    function bit listed(int value, int values[$]);
      foreach (values[i]) begin
        if (values[i] == value) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Choose two hashed key bits of a table. X picks the bucket of the first or the second
    // test row, and Y sends a key to a bucket whose row stays empty (not row 1 or 2).
    function void routing_bits(int table_index, int taken[$], output int x, output int y);
      int bucket_x;
      int bucket_y;
      x = -1;
      y = -1;
      for (int i = 32; i < 112 && x < 0; i++) begin
        bucket_x = bit_bucket(i, table_index);
        if (bucket_x == 0 || listed(i, taken)) begin
          continue;
        end
        for (int j = 32; j < 112; j++) begin
          bucket_y = bit_bucket(j, table_index);
          if (j == i || listed(j, taken) || bucket_y == 0 || bucket_y == bucket_x || listed(bucket_y, {1, 2}) ||
              listed(bucket_x ^ bucket_y, {1, 2})) begin
            continue;
          end
          x = i;
          y = j;
          break;
        end
      end
    endfunction

    // Key of one slot, probing the test row of one bank of one pair. Slots differ in
    // two 3-bit fields, so a key never lies one bit away from another slot's key.
    function key_t sweep_key(int slot, int pair, int bank_bit);
      key_t key;
      key = sweep_base;
      key[2:0] = 3'(slot);
      key[18:16] = ~3'(slot);
      return route_key(key, pair, bank_bit);
    endfunction

    function key_t route_key(key_t key, int pair, int bank_bit);
      key[sweep_x[pair]] = bank_bit[0];
      key[sweep_y[pair]] = 1'b0;
      key[sweep_x[1 - pair]] = 1'b0;
      key[sweep_y[1 - pair]] = 1'b1;
      return key;
    endfunction

    function key_t sweep_routing();
      key_t bits;
      bits = '0;
      for (int t = 0; t < 2; t++) begin
        bits[sweep_x[t]] = 1'b1;
        bits[sweep_y[t]] = 1'b1;
      end
      return bits;
    endfunction

    // Rule of one slot such that data bit data_bit, left uncorrected, changes the result
    // of the slot's own key. Every rule ignores the routing bits. A value bit or a mask bit
    // at a routing bit shows only in the banks whose keys have that bit at 1.
    function rule_t sweep_rule(int data_bit, int slot);
      rule_t rule;
      key_t routing;
      int bit_index;
      routing = sweep_routing();
      rule = exact_rule(sweep_key(slot, 0, 0), 0, 32'h0);
      rule.mask = ~routing;
      if (data_bit < 112 && routing[data_bit]) begin
        rule.mask[data_bit] = 1'b1;
        rule.value[data_bit] = 1'b0;
      end else if (data_bit >= 112 && data_bit < 224) begin
        bit_index = data_bit - 112;
        rule.value[bit_index] = routing[bit_index] ? 1'b0 : ~rule.value[bit_index];
        rule.mask[bit_index] = 1'b0;
      end else if (data_bit >= 224 && data_bit < 236 && slot == 0) begin
        // slot 0 matches every key one priority step behind the others
        rule.mask = '0;
        rule.priority_value = 12'(1 << (data_bit - 224));
      end
      return rule;
    endfunction

    // Right after init_engine, point bucket 0 of each table at row 1 of the pair's first
    // bank and bucket X at row 2 of its second, with known actions. A fill of rows 1 and 2
    // of every partition then puts the row buffers where the routed keys find them.
    task test_row_setup();
      rule_t rules[ENTRIES];
      logic [31:0] rows;
      int taken[$];

      routing_bits(0, taken, sweep_x[0], sweep_y[0]);
      taken = {sweep_x[0], sweep_y[0]};
      routing_bits(1, taken, sweep_x[1], sweep_y[1]);
      if (sweep_x[0] < 0 || sweep_x[1] < 0) begin
        fail("no routing bits for the entry sweep");
        return;
      end
      sweep_base = random_key();
      for (int t = 0; t < 2; t++) begin
        key_t mask;
        mask = '0;
        mask[sweep_x[t]] = 1'b1;
        mask[sweep_y[t]] = 1'b1;
        set_hash_mask(t, mask);
      end

      // point bucket 0 at row 1 of the first bank and bucket X at row 2 of the second
      empty_row(rules);
      for (int pair = 0; pair < 2; pair++) begin
        for (int b = 0; b < 2; b++) begin
          for (int e = 0; e < ENTRIES; e++) begin
            rules[e].action = 32'h5E00_0000 + (pair << 12) + (b << 8) + e;
          end
          stage_actions(rules);
          rows = '0;
          rows[31] = b[0];
          rows[16 * b +: 8] = 8'(1 + b);
          rows[16 * b + 8] = 1'b1;
          commit(pair, b == 0 ? 0 : bit_bucket(sweep_x[pair], pair), rows);
          wait_commit_done(pair);
        end
      end
      write_if_changed(ADDR_FILL_RANGE, 32'h0002_0001, model.fill_range);
    endtask

    task fill_test_rows();
      while (probe_keys.size() != 0) begin
        @(negedge bus.clk);
      end
      write_if_changed(ADDR_FILL_RANGE, 32'h0002_0001, model.fill_range);
      write_expect(ADDR_COMMAND, command_word(OP_FILL, 0, 0, 4'hF), 1'b0, "FILL");
      wait_status(32'hF00, 32'h0, 4, "fill of the test rows");
    endtask

    // clean test rows and the reset hash masks
    task test_row_cleanup();
      rule_t rules[ENTRIES];
      drain();
      inject(0, -1, -1);
      empty_row(rules);
      load_row(0, rules);
      load_row(1, rules);
      fill_test_rows();
      set_hash_mask(0, '1);
      set_hash_mask(1, '1);
    endtask

    task entry_bit_sweep();
      rule_t rule;
      int first_slot;

      note("single entry errors: every code bit in every slot of every bank");
      test_row_setup();

      // Plant one bit in every slot of both row buffers, bit A for even and bit B for
      // odd bit numbers, fill rows 1 and 2 of every bank and probe each slot's key.
      traffic_keys = {};
      traffic_on = 1'b1;
      for (int code_bit = 0; code_bit < ENTRY_CODE_BITS; code_bit++) begin
        inject(1, code_bit % 2 == 0 ? code_bit : -1, code_bit % 2 == 1 ? code_bit : -1);
        for (int e = 0; e < ENTRIES; e++) begin
          rule = sweep_rule(code_bit, e);
          load_entry(0, e, rule);
          load_entry(1, e, rule);
        end
        fill_test_rows();
        first_slot = code_bit >= 224 && code_bit < 236 ? 1 : 0;
        for (int pair = 0; pair < 2; pair++) begin
          for (int b = 0; b < 2; b++) begin
            for (int e = first_slot; e < ENTRIES; e++) begin
              probe_keys.push_back(sweep_key(e, pair, b));
            end
          end
        end
        if (code_bit % 41 == 40) begin
          note($sformatf("entry sweep: %0d code bits done", code_bit + 1));
        end
      end

      // Pairs of planted bits, A odd and B even, so that each field flips every bit
      // number once here or above. A lost flip leaves a correctable word that matches.
      note("double entry errors: bit A at 2n + 1 and bit B at 2n");
      for (int n = 0; n < ENTRY_CODE_BITS / 2; n += ENTRIES) begin
        for (int e = 0; e < ENTRIES && n + e < ENTRY_CODE_BITS / 2; e++) begin
          inject(1, 2 * (n + e) + 1, 2 * (n + e));
          load_entry(0, e, sweep_rule(ENTRY_CODE_BITS - 1, e));
        end
        fill_test_rows();
        for (int b = 0; b < 2; b++) begin
          for (int e = 0; e < ENTRIES && n + e < ENTRY_CODE_BITS / 2; e++) begin
            probe_keys.push_back(sweep_key(e, 0, b));
          end
        end
      end
      test_row_cleanup();
    endtask

    // Entry e matches the keys with key bit e set, so a key with two bits set meets two
    // slots. For each priority bit k the slots hold 2^k or 2^k - 1 in four patterns, in
    // which every ordered pair of slots meets once with the first one higher.
    task priority_select();
      int codes[6];
      rule_t rule;
      key_t key;

      note("priority select: every pair of slots at every priority bit, in every bank");
      codes = '{'b0011, 'b0101, 'b1001, 'b0110, 'b1010, 'b1100};
      test_row_setup();
      traffic_keys = {};
      traffic_on = 1'b1;
      for (int k = 0; k < 12; k++) begin
        for (int v = 0; v < 4; v++) begin
          for (int e = 0; e < ENTRIES; e++) begin
            rule = empty_rule();
            rule.valid = 1'b1;
            rule.value[e] = 1'b1;
            rule.mask[e] = 1'b1;
            rule.priority_value = codes[e][v] ? 12'(1 << k) : 12'((1 << k) - 1);
            load_entry(0, e, rule);
            load_entry(1, e, rule);
          end
          fill_test_rows();
          for (int pair = 0; pair < 2; pair++) begin
            for (int b = 0; b < 2; b++) begin
              for (int first = 0; first < ENTRIES; first++) begin
                for (int second = first + 1; second < ENTRIES; second++) begin
                  key = sweep_base;
                  key[7:0] = 8'((1 << first) | (1 << second));
                  probe_keys.push_back(route_key(key, pair, b));
                end
              end
            end
          end
        end
      end
      test_row_cleanup();
    endtask

    task test_ecc();
      key_t key_a;
      key_t key_b;
      key_t pool[$];
      rule_t rules[ENTRIES];
      rule_t rules_b[ENTRIES];
      int bucket_a;
      int bucket_b;
      int pointer_bits[$];
      int double_a[$];
      int double_b[$];
      int entry_bits[$];
      int action_bits[$];
      logic [31:0] value;

      init_engine();
      write_register(ADDR_DEFAULT_ACTION, 32'hEEEE_0000);
      entry_bit_sweep();

      // rows still hold no rule, so this counts pointer reads alone
      note("pointer initialization with a planted error");
      clear_counters();
      inject(2, 5, -1);
      write_expect(ADDR_COMMAND, command_word(OP_POINTER_INIT, 1), 1'b0, "POINTER_INIT");
      wait_status(32'h3000, 32'h0, 100, "pointer initialization");
      inject(0, -1, -1);
      probe_repeat(random_key(), 3);
      expect_counter(POINTER_CORRECTED, 3, "pointers initialized with a planted error");
      write_expect(ADDR_COMMAND, command_word(OP_POINTER_INIT, 1), 1'b0, "POINTER_INIT");
      wait_status(32'h3000, 32'h0, 100, "pointer initialization");

      key_a = random_key();
      bucket_a = bucket_now(key_a, 0);
      bucket_b = bucket_now(key_a, 1);
      for (int e = 0; e < ENTRIES; e++) begin
        rules[e] = exact_rule(key_a, 10 + e, 32'hA100_0000 + e);
        rules_b[e] = exact_rule(key_a, 20 + e, 32'hB100_0000 + e);
      end
      write_bucket(1, bucket_b, rules_b, 0);

      note("pointer errors");
      pointer_bits = {0, 7, 9, 10, 13, 14, 20};
      foreach (pointer_bits[i]) begin
        clear_counters();
        inject(2, pointer_bits[i], -1);
        write_bucket(0, bucket_a, rules);
        inject(0, -1, -1);
        probe_repeat(key_a, 3);
        for (int c = 1; c < COUNTERS; c++) begin
          read_counter(c, value);
        end
      end
      double_a = {0, 3, 9, 11};
      double_b = {1, 12, 14, 12};
      foreach (double_a[i]) begin
        clear_counters();
        inject(2, double_a[i], double_b[i]);
        write_bucket(0, bucket_a, rules);
        inject(0, -1, -1);
        probe_repeat(key_a, 3);
        expect_counter(POINTER_UNCORRECTABLE, 3, "double pointer error");
        for (int c = 1; c < COUNTERS; c++) begin
          read_counter(c, value);
        end
      end

      note("entry errors");
      write_bucket(0, bucket_a, rules);
      entry_bits = {0, 111, 112, 223, 224, 235, 236, 237, 244, 245, 250};
      foreach (entry_bits[i]) begin
        clear_counters();
        inject(1, entry_bits[i], -1);
        load_entry(0, 0, rules[0]);
        inject(1, entry_bits[i], (entry_bits[i] + 37) % 246);
        load_entry(0, 1, rules[1]);
        inject(0, -1, -1);
        for (int e = 2; e < ENTRIES; e++) begin
          load_entry(0, e, rules[e]);
        end
        stage_actions(rules);
        commit(0, bucket_a, free_commit_rows(0, $urandom_range(1)));
        wait_commit_done(0);
        probe_repeat(key_a, 2);
        for (int c = 1; c < COUNTERS; c++) begin
          read_counter(c, value);
        end
      end

      note("action errors");
      key_b = random_key();
      while (bucket_now(key_b, 0) == bucket_a || bucket_now(key_b, 1) == bucket_b) begin
        key_b = random_key();
      end
      for (int e = 0; e < ENTRIES; e++) begin
        rules[e] = exact_rule(key_b, 30 - e, 32'hC100_0000 + e);
      end
      action_bits = {0, 17, 31, 32, 37, 38, 45};
      foreach (action_bits[i]) begin
        clear_counters();
        inject(3, action_bits[i], -1);
        write_bucket(1, bucket_now(key_b, 1), rules);
        inject(0, -1, -1);
        probe_repeat(key_b, 2);
        for (int c = 1; c < COUNTERS; c++) begin
          read_counter(c, value);
        end
        clear_counters();
        inject(3, action_bits[i], (action_bits[i] + 5) % 39);
        write_bucket(1, bucket_now(key_b, 1), rules);
        inject(0, -1, -1);
        probe_repeat(key_b, 2);
        if (action_bits[i] < ACTION_CODE_BITS) begin
          expect_counter(ACTION_UNCORRECTABLE, 2, "double action error");
        end
        for (int c = 1; c < COUNTERS; c++) begin
          read_counter(c, value);
        end
      end

      note("counters saturate");
      set_hash_mask(0, '0);
      set_hash_mask(1, '0);
      inject(2, 4, -1);
      write_bucket(0, 0, rules);
      write_bucket(1, 0, rules);
      inject(0, -1, -1);
      clear_counters();
      for (int i = 0; i < 16; i++) begin
        pool.push_back(random_key());
      end
      start_traffic(pool, ORDER_RANDOM);
      wait_cycles(32800);
      drain();
      expect_counter(POINTER_CORRECTED, 'hFFFF, "saturated pointer counter");
      write_register(ADDR_COUNTERS + 4 * POINTER_CORRECTED, 32'h0);
      expect_counter(POINTER_CORRECTED, 0, "cleared pointer counter");
    endtask

    // ----------------------------------------------------------------------
    // test=ahb: the AHB-Lite slave

    task test_ahb();
      ahb_op_t ops[$];
      ahb_result_t results[$];
      logic [31:0] data;
      int unmapped[$];
      int offsets[$];
      bit error;

      note("reset values");
      for (int address = 0; address < 'h0C0; address += 4) begin
        ahb_read(address, data, error);
      end

      note("every writable bit");
      offsets = {ADDR_CONTROL, ADDR_COMMIT_ROWS, ADDR_FILL_RANGE, ADDR_INJECT, ADDR_PRIORITY, ADDR_DEFAULT_ACTION};
      for (int w = 0; w < 4; w++) begin
        offsets.push_back(ADDR_VALUE + 4 * w);
        offsets.push_back(ADDR_MASK + 4 * w);
        offsets.push_back(ADDR_HASH_MASK0 + 4 * w);
        offsets.push_back(ADDR_HASH_MASK1 + 4 * w);
      end
      for (int e = 0; e < ENTRIES; e++) begin
        offsets.push_back(ADDR_ACTION + 4 * e);
      end
      foreach (offsets[i]) begin
        write_register(offsets[i], 32'hFFFF_FFFF);
        ahb_read(offsets[i], data, error);
        write_register(offsets[i], $urandom());
        ahb_read(offsets[i], data, error);
        write_register(offsets[i], 32'h0);
        ahb_read(offsets[i], data, error);
      end
      write_register(ADDR_INJECT, 32'h0);
      for (int t = 0; t < 2; t++) begin
        set_hash_mask(t, '1);
      end

      note("sizes, alignment, unmapped and read-only addresses");
      for (int size = 0; size < 8; size++) begin
        for (int offset = 0; offset < 4; offset++) begin
          if (size == 2 && offset == 0) begin
            continue;
          end
          ops = {ahb_single(ADDR_DEFAULT_ACTION + offset, 1'b1, 32'h1234_5678, size),
                 ahb_single(ADDR_DEFAULT_ACTION + offset, 1'b0, '0, size)};
          ahb_execute(ops, results, AHB_GAP);
          foreach (results[i]) begin
            if (!results[i].error) begin
              fail($sformatf("size %0d at offset %0d was accepted", size, offset));
            end
          end
        end
      end
      unmapped = {'h01C, 'h044, 'h048, 'h04C, ADDR_ACTION + 4 * ENTRIES, 'h06C, 'h074, 'h078, 'h07C, 'h0BC, 'h0C0, 'h100,
                  'h400, 'h800, 'hFFC};
      foreach (unmapped[i]) begin
        write_expect(unmapped[i], 32'hFFFF_FFFF, 1'b1, "unmapped write");
        ahb_read(unmapped[i], data, error);
        if (!error) begin
          fail($sformatf("unmapped read %03h was accepted", unmapped[i]));
        end
      end
      write_expect(ADDR_ID, 32'h0, 1'b1, "ID write");
      write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1, "STATUS write");
      ahb_read(ADDR_ID, data, error);
      ahb_read(ADDR_COMMAND, data, error);

      note("refused commands");
      for (int opcode = 0; opcode < 16; opcode++) begin
        if (opcode >= OP_LOAD && opcode <= OP_POINTER_INIT) begin
          continue;
        end
        write_expect(ADDR_COMMAND, command_word(opcode), 1'b1, "unknown opcode");
      end
      for (int slot = ENTRIES; slot < 8; slot++) begin
        write_expect(ADDR_COMMAND, command_word(OP_LOAD, 0, slot), 1'b1, "LOAD beyond the row");
      end
      write_register(ADDR_COMMIT_ROWS, 32'h8000_0000 | 32'h00FE_00FE);
      write_expect(ADDR_COMMAND, command_word(OP_COMMIT, 0, 0, 0, 1), 1'b1, "COMMIT with no valid row");
      write_expect(ADDR_COMMAND, command_word(OP_FILL, 0, 0, 0), 1'b1, "FILL of no partition");
      write_register(ADDR_FILL_RANGE, 32'h0001_0002);
      write_expect(ADDR_COMMAND, command_word(OP_FILL, 0, 0, 4'b0001), 1'b1, "FILL with first above last");
      write_expect(ADDR_COMMAND, command_word(OP_STOP, 0, 0, 4'b1111), 1'b0, "STOP with no fill");

      note("IDLE and BUSY, unselected transfers, back-to-back transfers");
      ops = {};
      for (int i = 0; i < 4; i++) begin
        ahb_op_t op;
        op = ahb_single(ADDR_VALUE + 4 * i, 1'b1, $urandom());
        ops.push_back(op);
        op = ahb_single(ADDR_VALUE, 1'b0, '0);
        op.trans = i % 2 == 0 ? HTRANS_IDLE : HTRANS_BUSY;
        ops.push_back(op);
        op = ahb_single(ADDR_MASK + 4 * i, 1'b1, $urandom());
        op.select = 1'b0;
        op.trans = HTRANS_NONSEQ;
        ops.push_back(op);
      end
      ahb_execute(ops, results, AHB_PIPELINED);
      ops = {};
      for (int i = 0; i < 8; i++) begin
        ops.push_back(ahb_single(ADDR_ACTION + 4 * (i % ENTRIES), i < 4, $urandom()));
      end
      ahb_execute(ops, results, AHB_PIPELINED);

      note("bursts taken as single transfers");
      ops = {};
      for (int i = 0; i < 4; i++) begin
        ahb_op_t op;
        op = ahb_single(ADDR_VALUE + 4 * i, 1'b1, $urandom());
        op.trans = i == 0 ? HTRANS_NONSEQ : HTRANS_SEQ;
        op.burst = 3;
        ops.push_back(op);
        if (i == 1) begin
          op.trans = HTRANS_BUSY;
          ops.push_back(op);
        end
      end
      for (int i = 0; i < 4; i++) begin
        ahb_op_t op;
        op = ahb_single(ADDR_VALUE + 4 * i, 1'b0, '0);
        op.trans = i == 0 ? HTRANS_NONSEQ : HTRANS_SEQ;
        op.burst = 1;
        ops.push_back(op);
      end
      ahb_execute(ops, results, AHB_PIPELINED);
      foreach (results[i]) begin
        if (ops[i].trans >= HTRANS_NONSEQ && results[i].waits == 0) begin
          fail($sformatf("transfer %0d of the burst had no wait state", i));
        end
      end

      note("a transfer waiting behind another slave's wait states");
      write_behind_other_slave(ADDR_DEFAULT_ACTION, 32'h5A5A_0001, 3);
      ahb_read(ADDR_DEFAULT_ACTION, data, error);

      note("counters clear on a write of any value");
      for (int c = 0; c < COUNTERS; c++) begin
        write_register(ADDR_COUNTERS + 4 * c, 32'hFFFF_FFFF);
        ahb_read(ADDR_COUNTERS + 4 * c, data, error);
      end
    endtask

    // Hold an address phase on the bus while another slave stretches its data phase.
    task write_behind_other_slave(int address, logic [31:0] data, int stall);
      ahb_result_t result;
      int guard;
      @(negedge bus.hclk);
      bus.other_slave_wait = 1'b1;
      bus.ahb_hsel <= 1'b1;
      bus.ahb_haddr <= 12'(address);
      bus.ahb_htrans <= 2'(HTRANS_NONSEQ);
      bus.ahb_hwrite <= 1'b1;
      bus.ahb_hsize <= 3'd2;
      result.t_from = cycle;
      model.write_begin(address, data, 2, cycle);
      repeat (stall) @(negedge bus.hclk);
      bus.other_slave_wait = 1'b0;
      @(negedge bus.hclk);
      ahb_idle_bus();
      bus.ahb_hwdata <= data;
      guard = 0;
      while (!bus_ready() && guard < 200) begin
        @(negedge bus.hclk);
        guard++;
      end
      result.error = bus.ahb_hresp === 1'b1;
      result.t_to = cycle;
      @(negedge bus.hclk);
      if (!model.write_done(address, data, 2, result.error, result.t_from, result.t_to)) begin
        fail(model.message);
      end
    endtask
    // ----------------------------------------------------------------------
    // test=reset_core: rst_n alone in mid-traffic

    // restore what software sets after a core reset
    task restore_after_core_reset(key_t hash_mask0, key_t hash_mask1);
      rule_t empty[ENTRIES];
      empty_row(empty);
      set_hash_mask(0, hash_mask0);
      set_hash_mask(1, hash_mask1);
      load_row(0, empty);
      load_row(1, empty);
    endtask

    // first transfer in the first hclk cycle after rst_n rises: ERROR and no effect, or OKAY and its effect
    task write_after_core_reset(logic [31:0] value);
      ahb_op_t ops[$];
      ahb_result_t results[$];
      logic [31:0] data;
      bit error;
      while (bus.rst_n !== 1'b1) begin
        @(negedge bus.clk);
      end
      ops = {ahb_single(ADDR_DEFAULT_ACTION, 1'b1, value)};
      ahb_execute(ops, results, AHB_GAP);
      note($sformatf("write in the first hclk cycle after rst_n rose: %s", results[0].error ? "ERROR" : "OKAY"));
      ahb_read(ADDR_DEFAULT_ACTION, data, error);
    endtask

    // a transfer in flight when rst_n falls; rst_n stays low afterwards
    task core_reset_with_transfer(bit write, int delay_hclk);
      logic [31:0] data;
      bit error;
      fork
        begin
          if (write) begin
            ahb_write(ADDR_DEFAULT_ACTION, 32'h1234_5678, error);
          end else begin
            ahb_read(ADDR_ID, data, error);
          end
          note($sformatf("transfer in flight when rst_n fell: %s", error ? "ERROR" : "OKAY"));
        end
        begin
          repeat (delay_hclk) @(negedge bus.hclk);
          core_reset_assert();
        end
      join
    endtask

    task test_reset_core();
      key_t pool[$];
      key_t stream[$];
      key_t held_key;
      key_t gap_key;
      key_t keys[$];
      rule_t rules[ENTRIES];
      logic [31:0] data;
      bit error;
      int held_bucket;
      int pair;
      int bucket;
      int delays[$];

      init_engine();
      for (int i = 0; i < 6; i++) begin
        key_t key;
        key = random_key();
        keys.push_back(key);
        for (int e = 0; e < ENTRIES; e++) begin
          rules[e] = e == 0 ? exact_rule(key, 3, $urandom()) : sparse_rule(6, 200);
        end
        write_bucket(i % 2, bucket_now(key, i % 2), rules);
      end
      pool = keys;
      for (int i = 0; i < 10; i++) begin
        pool.push_back(random_key());
      end

      note("core reset in mid-traffic with a write in flight");
      start_traffic(pool, ORDER_RANDOM);
      wait_cycles(40);
      core_reset_with_transfer(1'b1, 1);
      repeat (4) @(negedge bus.hclk);
      ahb_read(ADDR_ID, data, error);
      if (!error) begin
        fail("read during the core reset was accepted");
      end
      write_expect(ADDR_DEFAULT_ACTION, 32'h0000_0BAD, 1'b1, "write during the core reset");
      core_reset_release();
      write_after_core_reset(32'h5555_AAAA);
      expect_status_bits(32'hFFFF, 32'h0, "status after the core reset");
      wait_cycles(40);
      restore_after_core_reset('1, '1);
      write_register(ADDR_CONTROL, 32'h1);
      wait_cycles(60);

      note("minimum-width rst_n pulse with a read in flight");
      core_reset_with_transfer(1'b0, 2);
      core_reset_release();
      write_after_core_reset(32'h6666_9999);
      wait_cycles(40);
      restore_after_core_reset('1, '1);
      write_register(ADDR_CONTROL, 32'h1);
      wait_cycles(60);
      drain();

      note("core reset after a commit's pointer write, with its action writes held");
      setup_held_stream(held_bucket, stream, held_key, gap_key);
      start_traffic(stream, ORDER_RANDOM);
      wait_cycles(30);
      for (int e = 0; e < ENTRIES; e++) begin
        rules[e] = masked_rule('0, '1, 5 + e, 32'h8100_0000 + e);
      end
      commit_held(held_bucket, rules, gap_key, "commit before the reset");
      wait_cycles(30);
      expect_status_bits(32'h15, 32'h11, "action writes held before the reset");
      probe_keys.push_back(held_key);
      wait_cycles(30);
      core_reset(6);
      wait_cycles(10);
      for (int i = 0; i < 8; i++) begin
        probe_keys.push_back(held_key);
        wait_cycles(7);
      end
      expect_status_bits(32'h3F, 32'h0, "no commit after the core reset");
      drain();

      // recommit the interrupted bucket before enabling lookups again
      restore_after_core_reset(bits_mask(0, 1), '0);
      for (int e = 0; e < ENTRIES; e++) begin
        rules[e] = masked_rule('0, '1, e, 32'h7000_0000 + e);
      end
      write_bucket(0, 0, rules, 1);
      for (int e = 0; e < ENTRIES; e++) begin
        rules[e] = masked_rule('0, '1, 5 + e, 32'h8200_0000 + e);
      end
      write_bucket(0, held_bucket, rules, 1);
      write_register(ADDR_CONTROL, 32'h1);
      start_traffic(stream, ORDER_RANDOM);
      for (int i = 0; i < 8; i++) begin
        wait_cycles(20);
        probe_keys.push_back(held_key);
      end
      drain();

      note("core reset at each step of a commit");
      set_hash_mask(0, '1);
      set_hash_mask(1, '1);
      delays = {-6, -3, 0, 3, 6, 9, 12, 16, 20, 26, 34};
      foreach (delays[i]) begin
        key_t key;
        logic [31:0] rows;
        pair = i % 2;
        key = random_key();
        bucket = bucket_now(key, pair);
        for (int e = 0; e < ENTRIES; e++) begin
          rules[e] = e == 0 ? exact_rule(key, 1, 32'h9000_0000 + i) : sparse_rule(8, 200);
        end
        load_row(pair, rules);
        stage_actions(rules);
        rows = free_commit_rows(pair, $urandom_range(1));
        write_if_changed(ADDR_COMMIT_ROWS, rows, model.commit_rows);
        fork
          begin
            bit command_error;
            ahb_write(ADDR_COMMAND, command_word(OP_COMMIT, pair, 0, 0, bucket), command_error);
          end
          begin
            if (delays[i] < 0) begin
              repeat (-delays[i]) @(negedge bus.hclk);
              core_reset(20);
            end else begin
              while (bus.ahb_hreadyout !== 1'b0) begin
                @(negedge bus.hclk);
              end
              while (bus.ahb_hreadyout !== 1'b1) begin
                @(negedge bus.hclk);
              end
              wait_cycles(delays[i]);
              core_reset(20);
            end
          end
        join
        wait_cycles(10);
        restore_after_core_reset('1, '1);
        for (int e = 0; e < ENTRIES; e++) begin
          rules[e].action = rules[e].action ^ 32'h0F00_0000;
        end
        write_bucket(pair, bucket, rules);
        write_register(ADDR_CONTROL, 32'h1);
        keys.push_back(key);
        probe(keys);
      end

      reset_in_test_mode(keys, pool);
    endtask

    // drive test_mode from the next negedge, with scan_en kept low
    task set_test_mode(bit value);
      @(negedge bus.clk);
      bus.test_mode <= value;
      model.set_test_mode(value, cycle);
      wait_cycles(2);
    endtask

    // With test_mode high the reset synchronizers are bypassed, so rst_n acts at the
    // edge that samples it and keys are taken from the edge that samples it high. Every
    // clock gate passes the clock, so registers behind a gate need not hold: only the
    // timing of results and a read of ID are checked, and a core reset follows.
    task reset_in_test_mode(key_t keys[$], key_t pool[$]);
      logic [31:0] data;
      bit error;

      note("test mode with scan_en low: an AHB read and lookups");
      set_test_mode(1'b1);
      read_register(ADDR_ID, data);
      probe(keys);

      note("test mode: rst_n pulses with keys in every cycle");
      start_traffic(pool, ORDER_RANDOM);
      wait_cycles(30);
      for (int low = 1; low <= 3; low++) begin
        core_reset(low);
        wait_cycles(20 + low);
      end
      core_reset_assert();
      repeat (4) @(negedge bus.hclk);
      ahb_read(ADDR_ID, data, error);
      if (!error) begin
        fail("read during a core reset in test mode was accepted");
      end
      core_reset_release();
      wait_cycles(30);
      drain();

      note("test mode off, then a core reset and the registers restored");
      set_test_mode(1'b0);
      core_reset(4);
      wait_cycles(10);
      restore_after_core_reset('1, '1);
      write_register(ADDR_CONTROL, 32'h1);
      probe(keys);
    endtask

    // ----------------------------------------------------------------------
    // test=reset_ahb: hresetn alone around commands

    // Assert hresetn asynchronously, release it after an hclk edge and put a
    // transfer on the bus at the first edge at which hresetn is high.
    task ahb_reset_then(int low_hclk, bit first_is_write, logic [31:0] value);
      ahb_op_t ops[$];
      ahb_result_t results[$];
      logic [31:0] data;
      bit error;
      #0.23;
      bus.hresetn = 1'b0;
      ahb_resets++;
      ahb_idle_bus();
      repeat (low_hclk) @(negedge bus.hclk);
      bus.hresetn = 1'b1;
      if (first_is_write) begin
        ops = {ahb_single(ADDR_DEFAULT_ACTION, 1'b1, value)};
      end else begin
        ops = {ahb_single(ADDR_DEFAULT_ACTION, 1'b0, '0)};
      end
      ahb_execute_now(ops, results);
      if (results[0].error) begin
        fail("transfer at the first edge after hresetn rose got ERROR");
      end
      ahb_read(ADDR_DEFAULT_ACTION, data, error);
    endtask

    // ahb_execute from the current negedge, for a transfer that must meet an exact edge
    task ahb_execute_now(ahb_op_t ops[$], output ahb_result_t results[$]);
      bus.ahb_hsel <= ops[0].select;
      bus.ahb_haddr <= 12'(ops[0].address);
      bus.ahb_htrans <= 2'(HTRANS_NONSEQ);
      bus.ahb_hwrite <= ops[0].write;
      bus.ahb_hsize <= 3'd2;
      bus.ahb_hburst <= '0;
      ahb_execute_from_address(ops[0], results);
    endtask

    task ahb_execute_from_address(ahb_op_t op, output ahb_result_t results[$]);
      ahb_result_t result;
      int guard;
      result.t_from = cycle;
      if (op.write) begin
        model.write_begin(op.address, op.data, 2, cycle);
      end
      result.waits = 0;
      result.done = 1'b0;
      // the address phase is sampled at the coming edge
      @(negedge bus.hclk);
      ahb_idle_bus();
      if (op.write) begin
        bus.ahb_hwdata <= op.data;
      end
      guard = 0;
      while (!bus_ready() && guard < 2000) begin
        result.waits++;
        @(negedge bus.hclk);
        guard++;
      end
      if (guard >= 2000) begin
        fail("AHB bus hang after hresetn");
      end
      result.rdata = bus.ahb_hrdata;
      result.error = bus.ahb_hresp === 1'b1;
      result.t_to = cycle;
      result.done = 1'b1;
      @(negedge bus.hclk);
      results = {result};
      ahb_transfers++;
      ahb_check(op, result);
    endtask

    task test_reset_ahb();
      key_t pool[$];
      key_t keys[$];
      rule_t rules[ENTRIES];
      bit traffic_bucket[2][256];
      int offsets[$];
      int pair;
      int bucket;
      int target_bank;
      logic [31:0] rows;
      logic [31:0] command;
      logic [31:0] status;
      bit executed;
      ahb_op_t ops[$];
      ahb_result_t results[$];
      longint command_from;
      int free[$];

      init_engine();
      for (int p = 0; p < 2; p++) begin
        for (int b = 0; b < 256; b++) begin
          traffic_bucket[p][b] = 1'b0;
        end
      end
      for (int i = 0; i < 24; i++) begin
        key_t key;
        key = random_key();
        pool.push_back(key);
        traffic_bucket[0][bucket_now(key, 0)] = 1'b1;
        traffic_bucket[1][bucket_now(key, 1)] = 1'b1;
        if (i < 6) begin
          for (int e = 0; e < ENTRIES; e++) begin
            rules[e] = e == 0 ? exact_rule(key, 3, $urandom()) : sparse_rule(6, 200);
          end
          write_bucket(i % 2, bucket_now(key, i % 2), rules);
        end
      end

      // a known LAST_BANK for both pairs, so that a commit naming the other bank shows itself
      for (int p = 0; p < 2; p++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          rules[e] = sparse_rule(40, 100);
        end
        bucket = 0;
        while (traffic_bucket[p][bucket]) begin
          bucket++;
        end
        load_row(p, rules);
        stage_actions(rules);
        commit(p, bucket, free_commit_rows(p, 0, 0, 255, 0));
        wait_commit_done(p);
      end

      start_traffic(pool, ORDER_RANDOM);
      note("hresetn in the cycles around a commit request, in mid-traffic");
      offsets = {-1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12};
      foreach (offsets[i]) begin
        key_t key;
        pair = i % 2;
        key = random_key();
        while (traffic_bucket[pair][bucket_now(key, pair)]) begin
          key = random_key();
        end
        bucket = bucket_now(key, pair);
        for (int e = 0; e < ENTRIES; e++) begin
          rules[e] = e == 0 ? exact_rule(key, 0, 32'hD000_0000 + i) : sparse_rule(40, 100);
        end
        load_row(pair, rules);
        stage_actions(rules);
        target_bank = 1 - model.last_bank[pair];
        rows = free_commit_rows(pair, target_bank, 0, 255, target_bank);
        write_if_changed(ADDR_COMMIT_ROWS, rows, model.commit_rows);
        command = command_word(OP_COMMIT, pair, 0, 0, bucket);
        ops = {ahb_single(ADDR_COMMAND, 1'b1, command)};
        command_from = cycle;
        fork
          ahb_execute(ops, results, AHB_GAP, 1'b0);
          begin
            @(negedge bus.hclk);
            repeat (offsets[i] + 1) @(negedge bus.hclk);
            ahb_reset_then(2, i % 3 != 0, 32'hE000_0000 + i);
          end
        join

        // find out whether the commit ran, from the bank it used
        commit_ran(pair, target_bank, executed);
        note($sformatf("hresetn %0d hclk cycles into the COMMIT transfer: commit %s", offsets[i],
                       executed ? "executed" : "not executed"));
        if (executed) begin
          model.apply_write(ADDR_COMMAND, command, command_from, cycle);
          read_status(status);
        end
        keys.push_back(key);
        probe(keys);
      end

      drain();

      note("hresetn during a read and during a fill");
      model.free_rows(3, 0, 255, free);
      fill(4'b1000, free[0], free[0], 1'b1, 1'b0);
      fork
        begin
          ops = {ahb_single(ADDR_ID, 1'b0, '0)};
          ahb_execute(ops, results, AHB_GAP, 1'b0);
        end
        begin
          repeat (3) @(negedge bus.hclk);
          ahb_reset_then(3, 1'b0, 0);
        end
      join
      expect_status_bits(32'hF00, 32'h800, "repeat fill runs through the AHB reset");
      write_expect(ADDR_COMMAND, command_word(OP_STOP, 0, 0, 4'b1000), 1'b0, "STOP");
      wait_status(32'hF00, 32'h0, 20, "fill stop");
      drain();
    endtask

    // ----------------------------------------------------------------------
    // test=workload: sustained lookups with fills in every idle bank slot

    task test_workload();
      key_t base[$];
      key_t pool[$];
      rule_t rows_by_bucket[2][int][$];
      rule_t rules[ENTRIES];
      rule_t empty[ENTRIES];
      int window_cycles;
      longint results_before;
      longint idle_total;
      longint latency;
      real window_start_ns;
      real window_end_ns;
      real per_cycle;

      window_cycles = 4000;
      void'($value$plusargs("window=%d", window_cycles));
      init_engine();

      note("rules for toggling key pairs in rows below 128");
      for (int i = 0; i < 8; i++) begin
        key_t key;
        key = random_key();
        pool.push_back(key);
        pool.push_back(~key);
      end
      foreach (pool[i]) begin
        int pair;
        pair = i % 4 == 3 ? 1 : 0;
        if (rows_by_bucket[pair].exists(bucket_now(pool[i], pair)) &&
            rows_by_bucket[pair][bucket_now(pool[i], pair)].size() >= ENTRIES) begin
          continue;
        end
        rows_by_bucket[pair][bucket_now(pool[i], pair)].push_back(exact_rule(pool[i], $urandom_range(4095), $urandom()));
        if (i % 4 == 1) begin
          rows_by_bucket[1][bucket_now(pool[i], 1)].push_back(masked_rule(pool[i], bits_mask(0, 63),
                                                                          $urandom_range(4095), $urandom()));
        end
      end
      for (int pair = 0; pair < 2; pair++) begin
        foreach (rows_by_bucket[pair][bucket]) begin
          for (int e = 0; e < ENTRIES; e++) begin
            rules[e] = e < rows_by_bucket[pair][bucket].size() ? rows_by_bucket[pair][bucket][e] : sparse_rule(60, 4095);
          end
          write_bucket(pair, bucket, rules, -1, 1'b1, 0, 127);
        end
      end

      note("repeat fill of rows 128 to 255 in every partition");
      empty_row(empty);
      load_row(0, empty);
      load_row(1, empty);
      clear_counters();
      first_key_cycle = -1;
      first_result_cycle = -1;
      start_traffic(pool, ORDER_SEQUENTIAL);
      fill(4'hF, 128, 255, 1'b1, 1'b0);
      wait_cycles(40);
      expect_status_bits(32'hF00, 32'hF00, "repeat fill on every partition");
      latency = first_result_cycle - first_key_cycle;

      note($sformatf("window of %0d cycles", window_cycles));
      @(negedge bus.clk);
      sram_clear();
      sram_window = 1'b1;
      window_start_ns = $realtime;
      results_before = results_seen;
      repeat (window_cycles) @(negedge bus.clk);
      sram_window = 1'b0;
      window_end_ns = $realtime;
      per_cycle = real'(results_seen - results_before) / real'(window_cycles);

      // judge the bank SRAM activity of the window
      if (sram_count != BANK_SRAMS) begin
        fail($sformatf("%0d bank SRAM models registered, expected %0d", sram_count, BANK_SRAMS));
      end
      idle_total = 0;
      for (int i = 0; i < sram_count && i < SRAM_SLOTS; i++) begin
        idle_total += sram_idle_cycles[i];
        if (sram_idle_cycles[i] != 0 || sram_read_cycles[i] + sram_write_cycles[i] != window_cycles) begin
          fail($sformatf("bank SRAM %s: %0d idle, %0d read and %0d written cycles of %0d", sram_names[i],
                         sram_idle_cycles[i], sram_read_cycles[i], sram_write_cycles[i], window_cycles));
        end
      end
      note($sformatf("%0d bank SRAMs, %0d idle SRAM cycles in the window", sram_count, idle_total));

      drain();
      write_expect(ADDR_COMMAND, command_word(OP_STOP, 0, 0, 4'hF), 1'b0, "STOP");
      wait_status(32'hF00, 32'h0, 20, "fill stop");
      for (int c = 0; c < COUNTERS; c++) begin
        logic [31:0] value;
        read_counter(c, value);
      end
      probe(pool);

      if (per_cycle != 1.0) begin
        fail($sformatf("%0.4f results per cycle in the window", per_cycle));
      end
      if (latency != LATENCY) begin
        fail($sformatf("key-to-result latency %0d cycles, specified %0d", latency, LATENCY));
      end
      $display("FIGURE results_per_cycle %0.4f", per_cycle);
      $display("FIGURE latency_cycles %0d", latency);
      $display("FIGURE window_start_ns %0.3f", window_start_ns);
      $display("FIGURE window_end_ns %0.3f", window_end_ns);
    endtask

    function new(virtual acl_tb_bus bus);
      this.bus = bus;
    endfunction

    // ----------------------------------------------------------------------
    // test=protocol: cases from the update protocol's model check

    // Assert hresetn asynchronously and release it at an hclk negedge; the caller
    // puts its first transfer on the bus in that same negedge.
    task ahb_reset_pulse(int low_hclk);
      #0.23;
      bus.hresetn = 1'b0;
      ahb_resets++;
      ahb_idle_bus();
      repeat (low_hclk) @(negedge bus.hclk);
      bus.hresetn = 1'b1;
    endtask

    // Commit naming only the bank that LAST_BANK does not show, so that STATUS tells whether it ran.
    task commit_ran(int pair, int target_bank, output bit executed);
      ahb_op_t ops[$];
      ahb_result_t results[$];
      logic [31:0] status;
      int polls;
      status = 32'h3;
      polls = 0;
      while (status[pair] && polls < 60) begin
        ops = {ahb_single(ADDR_STATUS, 1'b0, '0)};
        ahb_execute(ops, results, AHB_GAP, 1'b0);
        status = results[0].rdata;
        polls++;
      end
      if (status[pair]) begin
        fail($sformatf("pair %0d commit still busy after an AHB reset", pair));
      end
      executed = status[16 + pair] == target_bank[0];
    endtask

    task hreset_short_pulse();
      ahb_op_t ops[$];
      ahb_result_t results[$];
      logic [31:0] old_value;
      logic [31:0] value;
      logic [31:0] data;
      bit error;
      for (int low = 1; low <= 3; low++) begin
        note($sformatf("hreset_short_pulse: hresetn low for %0d hclk cycles in a write's data phase", low));
        read_register(ADDR_DEFAULT_ACTION, old_value);
        value = 32'h5100_0000 + low;
        ops = {ahb_single(ADDR_DEFAULT_ACTION, 1'b1, value)};
        fork
          ahb_execute(ops, results, AHB_GAP, 1'b0);
          begin
            repeat (2) @(negedge bus.hclk);
            ahb_reset_pulse(low);
            ops = {ahb_single(ADDR_STATUS, 1'b0, '0), ahb_single(ADDR_ID, 1'b0, '0)};
            ahb_execute(ops, results, AHB_PIPELINED, 1'b1, 1'b1);
          end
        join
        ops = {ahb_single(ADDR_DEFAULT_ACTION, 1'b0, '0)};
        ahb_execute(ops, results, AHB_GAP, 1'b0);
        data = results[0].rdata;
        if (results[0].error || (data != old_value && data != value)) begin
          fail($sformatf("write cut by hresetn left DEFAULT_ACTION %08h, neither %08h nor %08h", data, old_value, value));
        end else if (data == value) begin
          model.apply_write(ADDR_DEFAULT_ACTION, value, cycle - 200, cycle);
        end
        ahb_read(ADDR_DEFAULT_ACTION, data, error);
      end
    endtask

    task hreset_answer_in_flight();
      rule_t rules[ENTRIES];
      rule_t fresh;
      ahb_op_t ops[$];
      ahb_result_t results[$];
      ahb_result_t after[$];
      key_t keys[$];
      logic [31:0] command;
      logic [31:0] rows;
      longint command_from;
      bit executed;
      int target_bank;
      int bucket;
      key_t key;

      // a known LAST_BANK for pair A
      empty_row(rules);
      load_row(0, rules);
      commit(0, 200, free_commit_rows(0, 0, 0, 255, 0));
      wait_commit_done(0);

      for (int offset = 0; offset < 10; offset++) begin
        note($sformatf("hreset_answer_in_flight: hresetn for one hclk cycle %0d cycles into a COMMIT", offset));
        key = random_key();
        bucket = bucket_now(key, 0);
        for (int e = 0; e < ENTRIES; e++) begin
          rules[e] = e == 0 ? exact_rule(key, 2, 32'hF100_0000 + offset) : sparse_rule(40, 100);
        end
        load_row(0, rules);
        stage_actions(rules);
        fresh = exact_rule(random_key(), 1, 32'hF200_0000 + offset);
        stage_entry(fresh);
        target_bank = 1 - model.last_bank[0];
        rows = free_commit_rows(0, target_bank, 0, 255, target_bank);
        write_if_changed(ADDR_COMMIT_ROWS, rows, model.commit_rows);
        command = command_word(OP_COMMIT, 0, 0, 0, bucket);
        ops = {ahb_single(ADDR_COMMAND, 1'b1, command)};
        command_from = cycle;
        after = {};
        fork
          ahb_execute(ops, results, AHB_GAP, 1'b0);
          begin
            ahb_op_t next_ops[$];
            @(negedge bus.hclk);
            repeat (offset) @(negedge bus.hclk);
            ahb_reset_pulse(1);
            next_ops = {ahb_single(ADDR_COMMAND, 1'b1, command_word(OP_LOAD, 0, 0)), ahb_single(ADDR_STATUS, 1'b0, '0),
                        ahb_single(ADDR_ID, 1'b0, '0)};
            ahb_execute(next_ops, after, AHB_PIPELINED, 1'b0, 1'b1);
          end
        join
        if (after.size() != 3 || !after[2].done || after[2].error || after[2].rdata != {16'hAC1E, 8'h01, 8'(ENTRIES)}) begin
          fail("ID read after the AHB reset did not get its own answer");
        end

        // tell the model what ran, in order
        commit_ran(0, target_bank, executed);
        note($sformatf("COMMIT %s, LOAD %s", executed ? "executed" : "not executed", after[0].error ? "ERROR" : "OKAY"));
        if (executed) begin
          model.apply_write(ADDR_COMMAND, command, command_from, after[0].t_from);
        end
        ahb_check(ahb_single(ADDR_COMMAND, 1'b1, command_word(OP_LOAD, 0, 0)), after[0]);
        ahb_check(ahb_single(ADDR_STATUS, 1'b0, '0), after[1]);
        wait_commit_done(0);

        // the row buffer shows whether LOAD ran: commit it into the fresh rule's bucket
        stage_actions(rules);
        commit(0, bucket_now(fresh.value, 0), free_commit_rows(0, $urandom_range(1)));
        wait_commit_done(0);
        keys.push_back(key);
        keys.push_back(fresh.value);
        probe(keys);
      end
    endtask

    task recommit_one_free_bank();
      rule_t rules[ENTRIES];
      key_t pool[$];
      logic [31:0] rows;
      logic [31:0] status;
      int bank_bit;
      int row;
      int free[$];
      int moved;

      note("recommit_one_free_bank: fill bank 0 of pair A up to one free row");
      set_hash_mask(0, '0);
      set_hash_mask(1, '0);
      empty_row(rules);
      rules[0] = masked_rule('0, '1, 9, 32'hF300_0000);
      write_bucket(0, 0, rules, 1);
      model.pointer_target(0, 0, bank_bit, row);
      if (bank_bit != 1) begin
        fail("bucket 0 of pair A did not move to bank 1");
      end
      moved = 0;
      for (int b = 1; b < 256; b++) begin
        model.pointer_target(0, b, bank_bit, row);
        if (bank_bit == 1) begin
          commit(0, b, free_commit_rows(0, 0));
          wait_commit_done(0);
          moved++;
        end
      end
      model.free_rows(0, 0, 255, free);
      note($sformatf("%0d buckets moved, %0d free row in bank 0", moved, free.size()));
      if (free.size() != 1) begin
        fail($sformatf("bank 0 of pair A has %0d free rows, expected 1", free.size()));
      end

      // every key probes bucket 0, which lies in bank 1
      for (int i = 0; i < 16; i++) begin
        pool.push_back(random_key());
      end
      start_traffic(pool, ORDER_RANDOM);
      wait_cycles(20);
      rules[0] = masked_rule('0, '1, 3, 32'hF400_0000);
      load_row(0, rules);
      stage_actions(rules);
      commit(0, 7, free_commit_rows(0, 0));
      wait_cycles(4);
      core_reset(8);

      // restore, then recommit with lookups still disabled
      restore_after_core_reset('0, '0);
      rules[0] = masked_rule('0, '1, 3, 32'hF500_0000);
      load_row(0, rules);
      stage_actions(rules);
      rows = free_commit_rows(0, 0);
      note($sformatf("recommit names COMMIT_ROWS %08h", rows));
      if (rows[8] || !rows[24]) begin
        fail("the recommit should find a free row in bank 1 only");
      end
      commit(0, 7, rows);
      status = 32'h1;
      for (int i = 0; i < 6 && status[0]; i++) begin
        read_status(status);
        if (status[2]) begin
          fail("OFFER_A read 1 during the recommit while lookups are disabled");
        end
      end
      wait_commit_done(0);
      write_register(ADDR_CONTROL, 32'h1);
      wait_cycles(40);
      drain();
    endtask

    task commit_reuse_at_done();
      rule_t rules[ENTRIES];
      rule_t other[ENTRIES];
      key_t pool[$];
      logic [31:0] rows;
      int old_bank;
      int old_row;
      int free[$];

      note("commit_reuse_at_done: the old row is committed again as soon as done is read");
      set_hash_mask(0, '0);
      set_hash_mask(1, '0);
      empty_row(rules);
      rules[0] = masked_rule('0, '1, 20, 32'hF600_0000);
      write_bucket(0, 0, rules, 0);
      for (int i = 0; i < 16; i++) begin
        pool.push_back(random_key());
      end
      start_traffic(pool, ORDER_RANDOM);
      for (int round = 0; round < 4; round++) begin
        model.pointer_target(0, 0, old_bank, old_row);
        rules[0] = masked_rule('0, '1, 20, 32'hF610_0000 + round);
        load_row(0, rules);
        stage_actions(rules);
        commit(0, 0, free_commit_rows(0, old_bank));
        wait_commit_done(0);

        // the second bucket's rule goes into the first bucket's old row
        other[0] = masked_rule('0, '1, 1, 32'hF620_0000 + round);
        for (int e = 1; e < ENTRIES; e++) begin
          other[e] = masked_rule('0, '1, 1, 32'hF630_0000 + e);
        end
        load_row(0, other);
        stage_actions(other);
        rows = free_commit_rows(0, old_bank);
        rows[16 * old_bank +: 8] = 8'(old_row);
        rows[16 * old_bank + 8] = 1'b1;
        commit(0, 50 + round, rows);

        // the keys read bucket 0's action SRAM in the other bank, so done comes while they run
        wait_commit_done(0, 20);
      end
      drain();
    endtask

    task test_protocol();
      init_engine();
      hreset_short_pulse();
      hreset_answer_in_flight();
      commit_reuse_at_done();
      recommit_one_free_bank();
    endtask

    // ----------------------------------------------------------------------
    // run control

    task run();
      model = new();
      cycle = 0;
      failures = 0;
      max_failures = 20;
      void'($value$plusargs("max_failures=%d", max_failures));
      checking = 1'b0;
      traffic_on = 1'b0;
      traffic_order = ORDER_RANDOM;
      traffic_gap = 1;
      traffic_index = 0;
      collide_next = 1'b0;
      keys_sent = 0;
      results_seen = 0;
      first_key_cycle = -1;
      first_result_cycle = -1;
      ahb_transfers = 0;
      ahb_resets = 0;
      reset_request = 1'b1;
      reset_active = 1'b1;
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "basic";
      end
      $display("[0 ns] %s: start, E = %0d", test_name, ENTRIES);

      // release both resets; outputs are judged only once the reset has acted
      repeat (6) @(negedge bus.clk);
      checking = 1'b1;
      repeat (6) @(negedge bus.clk);
      core_reset_release();
      @(negedge bus.hclk);
      bus.hresetn <= 1'b1;
      repeat (4) @(negedge bus.clk);

      case (test_name)
        "workload": test_workload();
        "basic": test_basic();
        "capacity": test_capacity();
        "update": test_update();
        "banks": test_banks();
        "pending": test_pending();
        "ecc": test_ecc();
        "ahb": test_ahb();
        "reset_core": test_reset_core();
        "reset_ahb": test_reset_ahb();
        "protocol": test_protocol();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      drain();
      if (model.keys_pending()) begin
        fail("results still outstanding at the end");
      end
      note($sformatf("%0d keys, %0d results checked, %0d AHB transfers, %0d cycles", keys_sent, model.results_checked,
                     ahb_transfers, cycle));
      $display("FIGURE cycles %0d", cycle);
      if (failures != 0) begin
        $display("BENCH FAIL: %0d failures", failures);
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endtask

  endclass

  // ----------------------------------------------------------------------
  // start

  acl_bench bench;

  // hold every input quiet and both resets asserted until the bench starts
  initial begin
    bus.rst_n = 1'b0;
    bus.hresetn = 1'b0;
    bus.other_slave_wait = 1'b0;
    bus.test_mode = 1'b0;
    bus.p0_key_valid = 1'b0;
    bus.p1_key_valid = 1'b0;
    bus.p0_key = '0;
    bus.p1_key = '0;
    bus.ahb_hsel = 1'b0;
    bus.ahb_haddr = '0;
    bus.ahb_htrans = '0;
    bus.ahb_hwrite = 1'b0;
    bus.ahb_hsize = 3'd2;
    bus.ahb_hburst = '0;
    bus.ahb_hprot = '0;
    bus.ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    sram_clear();
    bench = new(bus);
    bench.run();
  end

  always @(negedge bus.clk) begin
    if (bench != null && bench.model != null) begin
      bench.tick();
    end
  end

  // watchdog
  initial begin
    longint limit_us;
    limit_us = 2000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us", limit_us);
    $finish;
  end

endmodule
