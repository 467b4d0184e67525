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
  localparam int ORDER_PIPE = 2;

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
  wire ahb_hreadyout;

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
  assign ahb_hready = ahb_hreadyout & ~other_slave_wait;
  // The bench reads ahb_hreadyout from the bus. It is copied only when it changes: the engine
  // drives it combinationally from hresetn, a bus member, and Verilator reevaluates logic after
  // every write to a bus member, so a continuous copy never settles.
  always @(ahb_hreadyout) begin
    if (bus.ahb_hreadyout !== ahb_hreadyout) bus.ahb_hreadyout = ahb_hreadyout;
  end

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
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (bus.ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // bench

  class acl_bench;
    typedef struct {
      key_t key;
      longint sampled;
      logic hit;
      logic error;
      logic [31:0] action;
    } result_record_t;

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

    // results kept for a test, and results taken without the model
    bit log_results;
    bit observing;
    result_record_t result_log[$];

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
        log_result(0, bus.p0_res_valid, bus.p0_res_hit, bus.p0_res_error, bus.p0_res_action);
        log_result(1, bus.p1_res_valid, bus.p1_res_hit, bus.p1_res_error, bus.p1_res_action);
        if (observing) begin
          observe_result(0, bus.p0_res_valid);
          observe_result(1, bus.p1_res_valid);
        end else begin
          if (!model.check_result(0, cycle, bus.p0_res_valid, bus.p0_res_hit, bus.p0_res_error, bus.p0_res_action)) begin
            fail(model.message);
          end
          if (!model.check_result(1, cycle, bus.p1_res_valid, bus.p1_res_hit, bus.p1_res_error, bus.p1_res_action)) begin
            fail(model.message);
          end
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

    // keep the result of a key for the test's own checks
    function void log_result(int pipe, logic valid, logic hit, logic error, logic [31:0] action);
      result_record_t record;
      if (!log_results || valid !== 1'b1 || !model.key_records[pipe].exists(cycle - LATENCY)) begin
        return;
      end
      record.key = model.key_records[pipe][cycle - LATENCY].key;
      record.sampled = cycle - LATENCY;
      record.hit = hit;
      record.error = error;
      record.action = action;
      result_log.push_back(record);
    endfunction

    // Take a result without the model, for state that the model cannot know. Only the
    // presence of the result at the latency is checked.
    function void observe_result(int pipe, logic valid);
      longint k;
      k = cycle - LATENCY;
      if (model.key_records[pipe].exists(k)) begin
        model.key_records[pipe].delete(k);
        if (valid !== 1'b1) begin
          fail($sformatf("pipe %0d no result for the key sampled at cycle %0d", pipe, k));
        end
      end else if (valid === 1'b1) begin
        fail($sformatf("pipe %0d result with no key sampled %0d cycles before", pipe, LATENCY));
      end
    endfunction

    function key_t next_traffic_key();
      key_t key;
      if (probe_keys.size() != 0) begin
        return probe_keys.pop_front();
      end
      if (traffic_order == ORDER_PIPE) begin
        // pipe 0 takes the even cycles
        return traffic_keys[(cycle % 2) % traffic_keys.size()];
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

        // Sample HREADY, HRESP and HRDATA at the rising edge, as a master does. A read at the
        // falling edge misses a change of HREADYOUT that hresetn makes in that same time step.
        @(posedge bus.hclk);
        if (bus.hresetn !== 1'b1) begin
          ahb_idle_bus();
          return;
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

    // read-write registers other than the counters
    function void writable_registers(output int addresses[$]);
      addresses = {ADDR_CONTROL, ADDR_COMMIT_ROWS, ADDR_FILL_RANGE, ADDR_INJECT, ADDR_PRIORITY, ADDR_DEFAULT_ACTION};
      for (int w = 0; w < 4; w++) begin
        addresses.push_back(ADDR_VALUE + 4 * w);
        addresses.push_back(ADDR_MASK + 4 * w);
        addresses.push_back(ADDR_HASH_MASK0 + 4 * w);
        addresses.push_back(ADDR_HASH_MASK1 + 4 * w);
      end
      for (int e = 0; e < ENTRIES; e++) begin
        addresses.push_back(ADDR_ACTION + 4 * e);
      end
    endfunction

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
    // test=capacity_full: the same after bring-up B0, with the preferred bank alternating
    // and every counter at 0 at the end

    task test_capacity(bit full = 1'b0);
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
      int free0[$];
      int free1[$];

      if (full) begin
        bring_up();
      end else begin
        init_engine();
      end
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
          if (full) begin
            model.free_rows(2 * pair, 0, 255, free0);
            model.free_rows(2 * pair + 1, 0, 255, free1);
            if (free0.size() == 0 || free1.size() == 0) begin
              fail($sformatf("pair %0d bucket %0d: %0d and %0d free rows in the two banks", pair, b, free0.size(),
                             free1.size()));
            end
          end
          write_bucket(pair, b, rules, full ? b % 2 : -1);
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
      if (full) begin
        for (int c = 0; c < COUNTERS; c++) begin
          expect_counter(c, 0, "counter after the capacity run");
        end
      end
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

    // Check each refusal while the pair's offer is untaken, then a LOAD to the other pair
    task untaken_offer_refusals(int pair, int fill_partitions, logic [31:0] fill_range);
      logic [31:0] data;
      expect_status_bits(32'h15 << pair, 32'h05 << pair, $sformatf("pair %0d offer held by lookups", pair));
      write_expect(ADDR_COMMAND, command_word(OP_LOAD, pair, 0), 1'b1,
                   $sformatf("LOAD to pair %0d with an untaken offer", pair));
      for (int e = 0; e < ENTRIES; e++) begin
        write_expect(ADDR_ACTION + 4 * e, 32'h7300_0000 + e, 1'b1,
                     $sformatf("ACTION%0d write with pair %0d's offer untaken", e, pair));
      end
      for (int e = 0; e < ENTRIES; e++) begin
        read_register(ADDR_ACTION + 4 * e, data);
      end
      write_expect(ADDR_COMMAND, command_word(OP_COMMIT, pair, 0, 0, 5), 1'b1,
                   $sformatf("COMMIT to pair %0d with an untaken offer", pair));
      write_expect(ADDR_COMMAND, command_word(OP_POINTER_INIT, pair), 1'b1,
                   $sformatf("POINTER_INIT of table %0d with an untaken offer", pair));
      write_if_changed(ADDR_FILL_RANGE, fill_range, model.fill_range);
      write_expect(ADDR_COMMAND, command_word(OP_FILL, 0, 0, fill_partitions), 1'b1,
                   $sformatf("FILL of partitions %04b with pair %0d's offer untaken", fill_partitions[3:0], pair));
      write_expect(ADDR_COMMAND, command_word(OP_LOAD, 1 - pair, 0), 1'b0, "LOAD to the other pair");
      expect_status_bits(32'h15 << pair, 32'h05 << pair, $sformatf("pair %0d offer still held", pair));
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
      untaken_offer_refusals(0, 1 << probed_bank, 32'h00FF_00F0);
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

      // Sign-off's bench allows twelve runs, so its run list reaches this case through here.
      note("COMMIT_ROWS written while an offer of pair B waits");
      test_commit_rows_during_offer();
    endtask

    // ----------------------------------------------------------------------
    // test=commit_rows_during_offer: COMMIT_ROWS written while an offer of pair B waits

    // The commit of bucket X names one bank of pair B alone while a stream of one key probes
    // that bank in every cycle, so its offer waits. Software breaks its rule on free rows here,
    // and the Interface gives the outcome. COMMIT_ROWS is rewritten during the wait, and the
    // offer must still write the row named at acceptance.
    task commit_rows_during_offer(int bank_bit);
      key_t ks;
      key_t kx;
      key_t kz;
      rule_t rules[ENTRIES];
      logic [31:0] held_rows;
      logic [31:0] next_rows;
      logic [31:0] action_x;
      logic [31:0] action_z;
      logic [31:0] data;
      string partition;
      int stream_bucket;
      int bucket_x;
      int bucket_z;
      int held_row;
      int target_bank;
      int target_row;
      int kept;

      // rows that POINTER_INIT left free: odd rows of u_bank2, even rows of u_bank3
      partition = $sformatf("u_bank%0d", 2 + bank_bit);
      stream_bucket = 4 + bank_bit;
      bucket_x = 9 + 4 * bank_bit;
      bucket_z = 11 + 4 * bank_bit;
      held_row = 21 + bank_bit;
      held_rows = bank_bit == 0 ? rows_word(held_row, -1, 0) : rows_word(-1, held_row, 1);
      next_rows = bank_bit == 0 ? rows_word(23, 26, 0) : rows_word(27, 24, 1);
      action_x = 32'h00B0_0000 + bucket_x;
      action_z = 32'h00B1_0000 + bucket_z;

      model.pointer_target(1, stream_bucket, target_bank, target_row);
      if (target_bank != bank_bit) begin
        fail($sformatf("stream bucket %0d of pair B lies in bank %0d, expected %s", stream_bucket, target_bank,
                       partition));
      end
      ks = find_key(-1, stream_bucket, random_key(), '1);
      kx = find_key(-1, bucket_x, random_key(), '1);
      kz = find_key(-1, bucket_z, random_key(), '1);

      // stage bucket X and name one free row of the probed bank
      single_rule_row(rules, 0, kx, 6, action_x);
      load_row(1, rules);
      stage_actions(rules);
      write_register(ADDR_COMMIT_ROWS, held_rows);

      note($sformatf("keys of bucket %0d probe %s in every cycle; COMMIT of bucket %0d names row %0d of %s alone",
                     stream_bucket, partition, bucket_x, held_row, partition));
      start_traffic({ks}, ORDER_RANDOM);
      wait_cycles(30);
      write_expect(ADDR_COMMAND, command_word(OP_COMMIT, 1, 0, 0, bucket_x), 1'b0, "COMMIT of pair B");
      wait_cycles(40);
      expect_status_bits(32'hA, 32'hA, $sformatf("offer of pair B held by the keys on %s", partition));

      // write the next commit's rows while the offer waits
      note($sformatf("COMMIT_ROWS %08h written while the offer waits", next_rows));
      write_register(ADDR_COMMIT_ROWS, next_rows);
      read_register(ADDR_COMMIT_ROWS, data);
      if (data != next_rows) begin
        fail($sformatf("COMMIT_ROWS reads %08h after the write of %08h during the offer", data, next_rows));
      end
      wait_cycles(100);
      expect_status_bits(32'hA, 32'hA, "offer of pair B still held after the COMMIT_ROWS write");

      // end the stream and let the offer be taken
      drain();
      wait_commit_done(1, 20);
      last_bank_of(1, kept);
      note($sformatf("commit of bucket %0d done, LAST_BANK_B %0d", bucket_x, kept));
      if (kept != bank_bit) begin
        fail($sformatf("offer naming only %s was taken by bank %0d of pair B", partition, kept));
      end
      expect_lookup(kx, 1'b1, 1'b0, action_x,
                    $sformatf("key of bucket %0d, committed to row %0d of %s before COMMIT_ROWS was rewritten",
                              bucket_x, held_row, partition));

      // commit bucket Z with the rows written during the wait
      note($sformatf("COMMIT of bucket %0d with COMMIT_ROWS %08h, without keys", bucket_z, next_rows));
      single_rule_row(rules, 0, kz, 7, action_z);
      load_row(1, rules);
      stage_actions(rules);
      write_expect(ADDR_COMMAND, command_word(OP_COMMIT, 1, 0, 0, bucket_z), 1'b0, "second COMMIT of pair B");
      wait_commit_done(1);
      last_bank_of(1, kept);
      if (kept != bank_bit) begin
        fail($sformatf("commit of bucket %0d naming both banks kept bank %0d, not the preferred %0d", bucket_z, kept,
                       bank_bit));
      end
      expect_lookup(kz, 1'b1, 1'b0, action_z, $sformatf("key of bucket %0d after its commit", bucket_z));
      expect_lookup(kx, 1'b1, 1'b0, action_x, $sformatf("key of bucket %0d after the commit of bucket %0d", bucket_x,
                                                          bucket_z));
    endtask

    task test_commit_rows_during_offer();
      bring_up();
      commit_rows_during_offer(0);
      commit_rows_during_offer(1);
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

    // ----------------------------------------------------------------------
    // three-bit entry errors, planted in the bank SRAMs

    // Invert code bits of one entry slot of a row in the low SRAM of the slot, with the
    // lookups stopped, and give the model the new word. The low SRAM holds the rule's
    // value, which keeps the word unique. The high SRAM's word repeats in every row whose
    // rule has the same mask and priority.
    task plant_upset(int bank, int row, int slot, int bits[3]);
      value_t content;
      code_t word;
      code_t flips;
      upset_t upset;
      int planted;

      if (!model.row_history.known(bank * 256 + row)) begin
        fail($sformatf("row %0d of u_bank%0d is not known, so no upset can be planted there", row, bank));
        return;
      end
      content = model.row_history.value(bank * 256 + row);
      word = code_t'(content[slot * ENTRY_CODE_BITS +: ENTRY_CODE_BITS]);
      flips = '0;
      foreach (bits[i]) begin
        flips[bits[i]] = 1'b1;
      end

      planted = upsets_planted;
      upset.word = word[127:0];
      upset.flips = flips[127:0];
      upsets.push_back(upset);
      wait_cycles(2);
      upsets = {};
      if (upsets_planted - planted != 1) begin
        fail($sformatf("upset of slot %0d, row %0d, u_bank%0d landed in %0d SRAM rows, expected 1", slot, row, bank,
                       upsets_planted - planted));
      end
      word = word ^ flips;
      content[slot * ENTRY_CODE_BITS +: ENTRY_CODE_BITS] = word[ENTRY_CODE_BITS-1:0];
      model.row_history.set(bank * 256 + row, 1'b1, content, cycle, cycle);
    endtask

    // Commit a bucket whose slot e alone matches its key, plant three bits in slot e of the
    // kept row, and look the key up. The model judges the results and the error counters.
    // INJECT plants two bits at most, so the bench plants these in the SRAM models.
    task triple_entry_errors();
      rule_t rules[ENTRIES];
      key_t key;
      logic [31:0] value;
      int pair;
      int bucket;
      int bank_bit;
      int row;
      int bits[3];

      note("three-bit entry errors in every slot: syndromes that name no column and a data bit");
      for (int e = 0; e < ENTRIES; e++) begin
        for (int kind = 0; kind < 2; kind++) begin
          pair = (e + kind) % 2;
          key = random_key();
          bucket = bucket_now(key, pair);
          for (int s = 0; s < ENTRIES; s++) begin
            rules[s] = exact_rule(s == e ? key : random_key(), 4 + s, 32'h3B00_0000 + (e << 8) + s);
          end
          load_row(pair, rules);
          stage_actions(rules);

          // name one bank alone, so that no second copy of the rule stands in the other
          commit(pair, bucket, free_commit_rows(pair, e % 2, 0, 255, e % 2));
          wait_commit_done(pair);
          model.pointer_target(pair, bucket, bank_bit, row);
          if (row < 0) begin
            fail($sformatf("bucket %0d of pair %0d points nowhere after its commit", bucket, pair));
            continue;
          end

          if (!triple_bits(kind == 0, SRAM_W, bits)) begin
            fail("no three-bit pattern found");
            continue;
          end
          plant_upset(2 * pair + bank_bit, row, e, bits);
          note($sformatf("slot %0d of row %0d in u_bank%0d: code bits %0d, %0d and %0d inverted", e, row,
                         2 * pair + bank_bit, bits[0], bits[1], bits[2]));
          clear_counters();
          probe_repeat(key, 2);
          for (int c = 1; c < COUNTERS; c++) begin
            read_counter(c, value);
          end
        end
      end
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

      triple_entry_errors();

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
      writable_registers(offsets);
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

    // Hold a commit's offer with keys that all probe the one bank it names, check the
    // refusals of an untaken offer, then reset the core under the same keys. The keys
    // look up bucket 0 and the commit writes bucket 7, because the effect bound holds
    // only for an offer that software names as the Interface requires.
    task offer_held_reset(int pair, key_t pool[$]);
      rule_t rules[ENTRIES];
      key_t key;
      int bank_bit;
      int row;
      int other_free[$];

      // send every key to bucket 0 of the pair
      set_hash_mask(pair, '0);
      set_hash_mask(1 - pair, '1);
      model.pointer_target(pair, 0, bank_bit, row);
      if (bank_bit < 0) begin
        fail($sformatf("pair %0d bucket 0 has no known row", pair));
        return;
      end
      note($sformatf("pair %0d: commit naming only bank %0d, which every key probes, then a core reset", pair,
                     bank_bit));
      for (int e = 0; e < ENTRIES; e++) begin
        rules[e] = masked_rule('0, '1, 20 + e, 32'hA000_0000 + (pair << 16) + e);
      end
      start_traffic(pool, ORDER_RANDOM);
      wait_cycles(30);

      // commit with the offer held by the keys
      load_row(pair, rules);
      stage_actions(rules);
      commit(pair, 7, free_commit_rows(pair, bank_bit, 0, 255, bank_bit));
      wait_cycles(20);
      model.free_rows(2 * pair + 1 - bank_bit, 0, 255, other_free);
      untaken_offer_refusals(pair, 4'b0011 << (2 * pair), {8'b0, 8'(other_free[0]), 8'b0, 8'(other_free[0])});

      // reset the core under the keys
      core_reset(6);
      wait_cycles(10);
      expect_status_bits(32'hFFFF, 32'h0, $sformatf("status after a core reset during pair %0d's offer", pair));
      restore_after_core_reset(pair == 0 ? '0 : '1, pair == 0 ? '1 : '0);

      // recommit the bucket, enable lookups, then look it up
      for (int e = 0; e < ENTRIES; e++) begin
        rules[e].action = rules[e].action ^ 32'h0F00_0000;
      end
      write_bucket(pair, 7, rules, bank_bit);
      write_register(ADDR_CONTROL, 32'h1);
      wait_cycles(60);
      drain();
      set_hash_mask(pair, '1);
      key = find_key(pair == 0 ? 7 : -1, pair == 1 ? 7 : -1, random_key(), '1);
      probe({key});
    endtask

    // test=offer_held_reset: the reset case above alone, from a fresh start
    task test_offer_held_reset();
      key_t pool[$];
      init_engine();
      for (int i = 0; i < 16; i++) begin
        pool.push_back(random_key());
      end
      offer_held_reset(0, pool);
      offer_held_reset(1, pool);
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

      note("core reset while a commit's offer waits");
      offer_held_reset(0, pool);
      offer_held_reset(1, pool);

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
      row_buffer_after_test_mode();
      short_reset_in_test_mode(pool, 2, 1'b0);
      short_reset_in_test_mode(pool, 1, 1'b0);
      short_reset_in_test_mode(pool, 1, 1'b1);
      fill_range_in_test_mode();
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

    // Every register behind a clock gate loads in each cycle of test mode, so the row
    // buffers lose what was loaded before it. Load a rule of its own into every slot of
    // both pairs, pass through test mode with no load, leave it through a core reset and
    // commit both buffers unloaded: none of the rules may be found any more. The model
    // does not know the buffers after the reset, so the bench judges the results itself.
    task row_buffer_after_test_mode();
      rule_t rules[ENTRIES];
      key_t probes[$];
      int buckets[2];

      note("test mode: the row buffers lose the rules loaded before it");
      for (int pair = 0; pair < 2; pair++) begin
        buckets[pair] = bucket_now(random_key(), pair);
        for (int e = 0; e < ENTRIES; e++) begin
          key_t key;
          key = find_key(pair == 0 ? buckets[0] : -1, pair == 1 ? buckets[1] : -1, random_key(), '1);
          rules[e] = exact_rule(key, 10 + e, 32'h7E00_0000 + e);
          probes.push_back(key);
        end
        load_row(pair, rules);
      end

      // pass through test mode and leave it through a core reset
      set_test_mode(1'b1);
      wait_cycles(10);
      set_test_mode(1'b0);
      core_reset(4);
      wait_cycles(10);

      // commit both buffers as they are, with the actions that the rules had
      stage_actions(rules);
      for (int pair = 0; pair < 2; pair++) begin
        commit(pair, buckets[pair], free_commit_rows(pair, $urandom_range(1)));
        wait_commit_done(pair);
      end
      write_register(ADDR_CONTROL, 32'h1);

      // Look up every rule's key. Rows of other buckets may still match a key, so only
      // a hit with one of the staged actions shows a slot that kept its rule.
      result_log = {};
      log_results = 1'b1;
      observing = 1'b1;
      probe(probes);
      observing = 1'b0;
      log_results = 1'b0;
      if (result_log.size() != probes.size()) begin
        fail($sformatf("row buffers after test mode: %0d results for %0d keys", result_log.size(), probes.size()));
      end
      foreach (result_log[i]) begin
        foreach (probes[p]) begin
          if (probes[p] == result_log[i].key && result_log[i].hit === 1'b1 &&
              result_log[i].action[31:8] == 24'h7E0000 && result_log[i].action[7:0] < ENTRIES) begin
            fail($sformatf("key of slot %0d of pair %0d hits with action %08h after test mode: a slot kept its rule",
                           p % ENTRIES, p / ENTRIES, result_log[i].action));
          end
        end
      end
      note($sformatf("row buffers after test mode: %0d keys looked up, %0d results", probes.size(),
                     result_log.size()));
    endtask

    // In test mode rst_n acts at every edge that samples it low, so a pulse that covers
    // any number of edges is a whole core reset. Every row holds entries with a planted
    // error, one bit for a corrected error and two for an uncorrectable one, while keys run
    // in every cycle, so each lookup in flight at the reset has an error to count. The
    // reset discards those lookups and clears the counters, and no key follows it, so
    // every counter must read 0 afterwards.
    task short_reset_in_test_mode(key_t pool[$], int edges, bit uncorrectable);
      rule_t empty[ENTRIES];
      logic [31:0] value;
      string pulse;
      string kind;

      pulse = $sformatf("%0d-edge rst_n pulse", edges);
      kind = uncorrectable ? "uncorrectable" : "corrected";
      note($sformatf("test mode: a %s with %s entry errors in flight", pulse, kind));
      empty_row(empty);
      inject(1, 40, uncorrectable ? 41 : -1);
      load_row(0, empty);
      load_row(1, empty);
      inject(0, -1, -1);
      fill(4'hF, 0, 255, 1'b0, 1'b1);
      start_traffic(pool, ORDER_RANDOM);
      wait_cycles(30);
      read_counter(uncorrectable ? ENTRY_UNCORRECTABLE : ENTRY_CORRECTED, value);
      note($sformatf("%0d row reads with %s entry errors before test mode", value, kind));
      if (value == 0) begin
        fail($sformatf("no %s entry error counted before the pulse: the rows hold no planted error", kind));
      end
      set_test_mode(1'b1);
      wait_cycles(20);

      // Time the pulse from rising edges, so that it covers exactly that many of them. The
      // keys stop with it.
      @(posedge bus.clk);
      reset_request = 1'b1;
      traffic_on = 1'b0;
      repeat (edges) @(posedge bus.clk);
      reset_request = 1'b0;
      wait_cycles(LATENCY + 10);

      note($sformatf("reading the %0d counters after the %s", COUNTERS, pulse));
      for (int c = 0; c < COUNTERS; c++) begin
        expect_counter(c, 0, $sformatf("after a %s in test mode", pulse));
      end

      // leave test mode through a core reset
      set_test_mode(1'b0);
      core_reset(4);
      wait_cycles(10);
      restore_after_core_reset('1, '1);
      write_register(ADDR_CONTROL, 32'h1);
    endtask

    // In test mode the partitions load their fill range in every cycle, so a FILL_RANGE
    // write that reached a running fill would move its last row. Fill 256 rows of u_bank2
    // with no key, move the last row of FILL_RANGE ahead of the fill, and read FILL_BUSY
    // well before row 256 could have been written. The fill writes whatever the row buffer
    // holds in test mode, so the model takes those rows as unknown until they are filled again.
    task fill_range_in_test_mode();
      logic [31:0] status;
      bit error;
      longint command_from;
      longint command_to;
      longint read_from;
      longint read_to;

      note("test mode: a fill keeps its range when FILL_RANGE changes under it");
      drain();
      set_test_mode(1'b1);
      for (int e = 0; e < ENTRIES; e++) begin
        model.row_buffer_known[1][e] = 1'b0;
      end
      write_if_changed(ADDR_FILL_RANGE, 32'h00FF_0000, model.fill_range);
      write_timed(ADDR_COMMAND, command_word(OP_FILL, 0, 0, 4'b0100), error, command_from, command_to);
      if (error) begin
        fail("FILL of u_bank2 in test mode was refused");
      end
      write_register(ADDR_FILL_RANGE, 32'h0060_0000);
      note($sformatf("FILL accepted by cycle %0d, FILL_RANGE rows 0 to 96 from cycle %0d", command_to, cycle));
      wait_cycles(int'(command_from + 150 - cycle));

      // one row a cycle: rows 0 to 255 take at least 256 cycles from the command
      read_timed(ADDR_STATUS, status, read_from, read_to);
      if (read_to >= command_from + 250) begin
        fail($sformatf("STATUS read ended at cycle %0d, too late to judge the fill of cycle %0d", read_to, command_from));
      end else if (!status[10]) begin
        fail($sformatf("FILL_BUSY of u_bank2 clear %0d cycles after FILL of rows 0 to 255: the fill took the later FILL_RANGE",
                       read_to - command_from));
      end
      wait_status(32'hF00, 32'h0, 40, "fill of u_bank2 in test mode");

      // leave test mode through a core reset and write the rows again
      set_test_mode(1'b0);
      core_reset(4);
      wait_cycles(10);
      restore_after_core_reset('1, '1);
      fill(4'b0100, 0, 255, 1'b0, 1'b1);
      write_register(ADDR_CONTROL, 32'h1);
    endtask

    // test=test_mode (a pulse of two edges) and test=test_mode_one_edge_reset: the
    // test-mode cases above alone, from a fresh start
    task test_test_mode(int edges);
      key_t pool[$];
      init_engine();
      for (int i = 0; i < 16; i++) begin
        pool.push_back(random_key());
      end
      row_buffer_after_test_mode();
      short_reset_in_test_mode(pool, edges, 1'b0);
      short_reset_in_test_mode(pool, edges, 1'b1);
      fill_range_in_test_mode();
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
      ahb_reset_pulse(low_hclk);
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
      // hold the address phase until an edge samples HREADY high
      @(posedge bus.hclk);
      while (!bus_ready()) begin
        @(posedge bus.hclk);
      end
      @(negedge bus.hclk);
      ahb_idle_bus();
      if (op.write) begin
        bus.ahb_hwdata <= op.data;
      end
      guard = 0;
      @(posedge bus.hclk);
      while (!bus_ready() && guard < 2000) begin
        result.waits++;
        @(posedge bus.hclk);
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

    // assert hresetn with the master's own reset, which idles the bus
    task ahb_reset_assert();
      bus.hresetn = 1'b0;
      ahb_resets++;
      ahb_idle_bus();
    endtask

    // Assert hresetn asynchronously and release it at an hclk negedge; the caller
    // puts its first transfer on the bus in that same negedge.
    task ahb_reset_pulse(int low_hclk);
      #0.23;
      ahb_reset_assert();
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

    // Commit every bucket of pair A from the first one on that lies in from_bank into the
    // other bank, with the row buffer as it stands.
    task move_buckets(int from_bank, int first, output int moved);
      int bank_bit;
      int row;
      moved = 0;
      for (int b = first; b < 256; b++) begin
        model.pointer_target(0, b, bank_bit, row);
        if (bank_bit == from_bank) begin
          commit(0, b, free_commit_rows(0, 1 - from_bank));
          wait_commit_done(0);
          moved++;
        end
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
      move_buckets(1, 1, moved);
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
    // test=hreset_data_phase: hresetn in a write's data phase, from a master that resets HWDATA

    // Assert hresetn at once, as a master whose HWDATA register is reset with it. The engine's
    // HWDATA is a module copy of the bus that follows it only at hclk negedges, so clear the
    // copy as well. Release after three hclk rising edges, at a negedge.
    task ahb_reset_clearing_data();
      ahb_reset_assert();
      bus.ahb_hwdata = '0;
      ahb_hwdata = '0;
      repeat (3) @(posedge bus.hclk);
      @(negedge bus.hclk);
      bus.hresetn = 1'b1;
    endtask

    // every register that holds state, in one pipelined run of reads
    task read_registers(bit use_model, output logic [31:0] values[int]);
      int addresses[$];
      ahb_op_t ops[$];
      ahb_result_t results[$];
      writable_registers(addresses);
      for (int c = 0; c < COUNTERS; c++) begin
        addresses.push_back(ADDR_COUNTERS + 4 * c);
      end
      foreach (addresses[i]) begin
        ops.push_back(ahb_single(addresses[i], 1'b0, '0));
      end
      ahb_execute(ops, results, AHB_PIPELINED, use_model);
      values.delete();
      foreach (addresses[i]) begin
        if (results[i].error) begin
          fail($sformatf("read %03h got ERROR", addresses[i]));
        end
        values[addresses[i]] = results[i].rdata;
      end
    endtask

    task read_status_now(output logic [31:0] status);
      ahb_op_t ops[$];
      ahb_result_t results[$];
      ops = {ahb_single(ADDR_STATUS, 1'b0, '0)};
      ahb_execute(ops, results, AHB_GAP, 1'b0);
      status = results[0].rdata;
    endtask

    // every register but the written one must read as before
    task expect_registers_kept(logic [31:0] previous[int], int written, string where);
      logic [31:0] after[int];
      read_registers(1'b0, after);
      foreach (previous[address]) begin
        if (address != written && after[address] != previous[address]) begin
          fail($sformatf("%s: register %03h reads %08h, %08h before", where, address, after[address],
                         previous[address]));
        end
      end
    endtask

    // Wait, from the negedge at which ahb_execute drives a single transfer, until offset_ns
    // after the rising edge that opens the given data-phase cycle.
    task wait_into_data_phase(int data_cycle, real offset_ns);
      @(negedge bus.hclk);
      @(posedge bus.hclk);

      // hclk period 2.0 ns
      #((data_cycle - 1) * 2.0 + offset_ns);
    endtask

    // Write data and assert hresetn offset_ns after the rising edge that opens the given
    // data-phase cycle, then wait out the reset synchronizer and the slave's hold-off.
    task write_cut_by_hresetn(int address, logic [31:0] data, int data_cycle, real offset_ns, string where);
      ahb_op_t ops[$];
      ahb_result_t results[$];
      ops = {ahb_single(address, 1'b1, data)};
      fork
        ahb_execute(ops, results, AHB_GAP, 1'b0);
        begin
          wait_into_data_phase(data_cycle, offset_ns);
          ahb_reset_clearing_data();
        end
      join
      if (results[0].done) begin
        fail($sformatf("%s: the write ended before hresetn fell", where));
      end
      repeat (10) @(negedge bus.hclk);
    endtask

    // DEFAULT_ACTION must keep its old value or take the written one
    task default_action_cut(int data_cycle, real offset_ns, int index, ref int outcomes[3]);
      logic [31:0] previous[int];
      logic [31:0] status_before;
      logic [31:0] status;
      logic [31:0] old_value;
      logic [31:0] value;
      logic [31:0] data;
      ahb_op_t ops[$];
      ahb_result_t results[$];
      longint write_from;
      string where;

      where = $sformatf("hresetn %0.2f ns into data-phase cycle %0d of a DEFAULT_ACTION write", offset_ns, data_cycle);
      old_value = 32'h4843_0F00 + index;
      value = 32'h055B_8B00 + index;
      write_register(ADDR_DEFAULT_ACTION, old_value);
      read_registers(1'b1, previous);
      read_status(status_before);

      // misses return DEFAULT_ACTION, which the model learns only from the read below
      observing = 1'b1;
      write_from = cycle;
      write_cut_by_hresetn(ADDR_DEFAULT_ACTION, value, data_cycle, offset_ns, where);
      ops = {ahb_single(ADDR_DEFAULT_ACTION, 1'b0, '0)};
      ahb_execute(ops, results, AHB_GAP, 1'b0);
      data = results[0].rdata;
      if (results[0].error) begin
        fail($sformatf("%s: DEFAULT_ACTION read got ERROR", where));
      end else if (data == value) begin
        note($sformatf("%s: the write took effect", where));
        model.apply_write(ADDR_DEFAULT_ACTION, value, write_from, cycle);
        outcomes[0]++;
      end else if (data == old_value) begin
        note($sformatf("%s: no effect", where));
        outcomes[1]++;
      end else begin
        fail($sformatf("%s: DEFAULT_ACTION reads %08h, neither the old %08h nor the written %08h", where, data,
                       old_value, value));
        model.apply_write(ADDR_DEFAULT_ACTION, data, write_from, cycle);
        outcomes[2]++;
      end
      observing = 1'b0;

      // nothing else may change
      read_status_now(status);
      if (status != status_before) begin
        fail($sformatf("%s: STATUS %08h, %08h before", where, status, status_before));
      end
      expect_registers_kept(previous, ADDR_DEFAULT_ACTION, where);
    endtask

    // A COMMIT of pair B, a bucket other than 0 and bank 1 alone, so that every field that
    // reads 0 in the bus's reset value differs. Pair A and bucket 0 of both pairs hold rules
    // in bank 0, so a commit of pair A shows in LAST_BANK_A and one of bucket 0 in the lookups.
    task command_cut(int data_cycle, real offset_ns, int index, ref bit traffic_bucket[256], ref int outcomes[3]);
      rule_t rules[ENTRIES];
      key_t keys[$];
      logic [31:0] previous[int];
      logic [31:0] status_before;
      logic [31:0] status;
      logic [31:0] rows;
      logic [31:0] command;
      longint write_from;
      key_t key;
      int bucket;
      int polls;
      string where;

      where = $sformatf("hresetn %0.2f ns into data-phase cycle %0d of a COMMIT write", offset_ns, data_cycle);
      key = random_key();
      while (traffic_bucket[bucket_now(key, 1)]) begin
        key = random_key();
      end
      bucket = bucket_now(key, 1);
      traffic_bucket[bucket] = 1'b1;
      for (int e = 0; e < ENTRIES; e++) begin
        rules[e] = e == 0 ? exact_rule(key, 0, 32'hC000_0000 + index) : sparse_rule(40, 100);
      end
      load_row(1, rules);
      stage_actions(rules);
      rows = free_commit_rows(1, 1, 0, 255, 1);
      write_if_changed(ADDR_COMMIT_ROWS, rows, model.commit_rows);
      command = command_word(OP_COMMIT, 1, 0, 0, bucket);
      read_registers(1'b1, previous);
      read_status(status_before);
      if (status_before[17:16] != 2'b00) begin
        fail($sformatf("%s: LAST_BANK reads %0d and %0d before the write, expected 0", where, status_before[16],
                       status_before[17]));
      end

      write_from = cycle;
      write_cut_by_hresetn(ADDR_COMMAND, command, data_cycle, offset_ns, where);

      // A fill or pointer initialization would still be busy here, and a commit of pair A
      // would have set LAST_BANK_A.
      read_status_now(status);
      if ((status & 32'h0001_3F15) != (status_before & 32'h0001_3F15)) begin
        fail($sformatf("%s: STATUS %08h, %08h before: a command that was not sent ran", where, status, status_before));
      end

      // tell the model whether the commit ran, from the bank it used
      polls = 0;
      while (status[1] && polls < 60) begin
        read_status_now(status);
        polls++;
      end
      if (status[1]) begin
        fail($sformatf("%s: pair B commit still busy", where));
      end
      if (status[17]) begin
        note($sformatf("%s: the commit ran", where));
        model.apply_write(ADDR_COMMAND, command, write_from, cycle);
        wait_commit_done(1);
        outcomes[0]++;
      end else begin
        note($sformatf("%s: no command ran", where));
        outcomes[1]++;
      end
      expect_registers_kept(previous, ADDR_COMMAND, where);
      keys = {key};
      probe(keys);

      // move the bucket back to bank 0, so that the next commit shows in LAST_BANK_B
      if (status[17]) begin
        commit(1, bucket, free_commit_rows(1, 0, 0, 255, 0));
        wait_commit_done(1);
      end
    endtask

    task test_hreset_data_phase();
      rule_t rules[ENTRIES];
      key_t pool[$];
      key_t key;
      bit traffic_bucket[256];
      real offsets[$];
      int outcomes[3];
      int index;

      init_engine();
      write_register(ADDR_DEFAULT_ACTION, 32'h4843_0FD9);

      // bucket 0 of each pair holds a rule in bank 0, which leaves LAST_BANK at 0
      note("rules in bucket 0 of both pairs, then lookups in mid-traffic");
      for (int pair = 0; pair < 2; pair++) begin
        key = pair == 0 ? find_key(0, -1, random_key(), '1) : find_key(-1, 0, random_key(), '1);
        pool.push_back(key);
        empty_row(rules);
        rules[0] = exact_rule(key, 1, 32'hB000_0000 + pair);
        load_row(pair, rules);
        stage_actions(rules);
        commit(pair, 0, free_commit_rows(pair, 0, 0, 255, 0));
        wait_commit_done(pair);
      end
      for (int i = 0; i < 10; i++) begin
        pool.push_back(random_key());
      end
      foreach (traffic_bucket[b]) begin
        traffic_bucket[b] = b == 0;
      end
      foreach (pool[i]) begin
        traffic_bucket[bucket_now(pool[i], 1)] = 1'b1;
      end
      start_traffic(pool, ORDER_RANDOM);

      // both pipes valid three times, so that PROTOCOL_ERRORS is not 0
      for (int i = 0; i < 3; i++) begin
        collide_next = 1'b1;
        wait_cycles(20);
      end

      // the first cycle, and the second with the request already raised
      offsets = {0.10, 0.54, 0.90, 1.30, 1.70, 1.95};
      index = 0;
      outcomes = '{0, 0, 0};
      for (int data_cycle = 1; data_cycle <= 2; data_cycle++) begin
        foreach (offsets[i]) begin
          default_action_cut(data_cycle, offsets[i], index, outcomes);
          index++;
        end
      end
      note($sformatf("DEFAULT_ACTION: %0d writes took effect, %0d had none, %0d left another value", outcomes[0],
                     outcomes[1], outcomes[2]));

      outcomes = '{0, 0, 0};
      for (int data_cycle = 1; data_cycle <= 2; data_cycle++) begin
        foreach (offsets[i]) begin
          command_cut(data_cycle, offsets[i], index, traffic_bucket, outcomes);
          index++;
        end
      end
      note($sformatf("COMMIT: %0d ran, %0d did not", outcomes[0], outcomes[1]));
      drain();
    endtask

    // ----------------------------------------------------------------------
    // test=hreadyout_in_reset: ahb_hreadyout high at every hclk edge while hresetn is low

    string reset_watch_case;
    int reset_watch_edges;

    // The run starts this watch at time 0, before the first hclk edge, so that it covers
    // power-up as well as every later AHB reset.
    task watch_hreadyout_in_reset();
      forever begin
        @(posedge bus.hclk);
        if (bus.hresetn !== 1'b1) begin
          reset_watch_edges++;
          note($sformatf("%s: rising hclk edge %0d with hresetn low, ahb_hreadyout %b", reset_watch_case,
                         reset_watch_edges, ahb_hreadyout));
          if (ahb_hreadyout !== 1'b1) begin
            fail($sformatf("%s: ahb_hreadyout %b at rising hclk edge %0d with hresetn low", reset_watch_case,
                           ahb_hreadyout, reset_watch_edges));
          end
        end
      end
    endtask

    // Assert hresetn offset_ns after the rising edge that opens data-phase cycle data_cycle of a
    // read or a write, keep it low for low_edges rising edges and release it after the next
    // falling edge. A write to MASK1 goes on the bus in the release's own cycle, as in reset_ahb.
    task hreadyout_cut(bit write, int data_cycle, real offset_ns, int low_edges, string where, output bit waiting);
      ahb_op_t ops[$];
      ahb_result_t results[$];
      ahb_result_t after[$];
      logic [31:0] old_value;
      logic [31:0] value;
      logic [31:0] data;
      int address;
      string state;
      string outcome;

      address = write ? ADDR_VALUE + 4 : ADDR_PRIORITY;
      read_register(address, old_value);
      value = ~old_value;
      ops = {ahb_single(address, write, value)};
      fork
        ahb_execute(ops, results, AHB_GAP, 1'b0);
        begin
          wait_into_data_phase(data_cycle, offset_ns);
          waiting = bus.ahb_hreadyout === 1'b0;
          reset_watch_case = where;
          reset_watch_edges = 0;
          ahb_reset_assert();
          state = "low";
          if (!waiting) begin
            state = "already high";
          end
          note($sformatf("%s: hresetn falls with ahb_hreadyout %s", where, state));
          repeat (low_edges) @(posedge bus.hclk);
          @(negedge bus.hclk);
          bus.hresetn = 1'b1;
          ops = {ahb_single(ADDR_MASK + 4, 1'b1, $urandom())};
          ahb_execute_now(ops, after);
        end
      join

      // check the edges seen in reset and the transfer that followed it
      if (reset_watch_edges != low_edges) begin
        fail($sformatf("%s: %0d rising edges checked with hresetn low, %0d expected", where, reset_watch_edges,
                       low_edges));
      end
      outcome = "OKAY";
      if (after[0].error) begin
        outcome = "ERROR";
        fail($sformatf("%s: write at the first edge after hresetn rose got ERROR", where));
      end
      note($sformatf("%s: %0d rising edges checked in reset, MASK1 write at the first edge after it %s after %0d wait states",
                     where, reset_watch_edges, outcome, after[0].waits));

      // read the register back; a cut write leaves either value
      ops = {ahb_single(address, 1'b0, '0)};
      ahb_execute(ops, results, AHB_GAP, !write);
      data = results[0].rdata;
      if (results[0].error) begin
        fail($sformatf("%s: read %03h after the reset got ERROR", where, address));
      end else if (write && data == value) begin
        note($sformatf("%s: the cut write took effect", where));
        model.apply_write(address, value, cycle - 200, cycle);
      end else if (write && data == old_value) begin
        note($sformatf("%s: the cut write had no effect", where));
      end else if (write) begin
        fail($sformatf("%s: VALUE1 reads %08h, neither %08h nor %08h", where, data, old_value, value));
      end
      read_register(ADDR_MASK + 4, data);
    endtask

    task test_hreadyout_in_reset();
      ahb_op_t ops[$];
      ahb_result_t results[$];
      key_t pool[$];
      real offsets[2];
      string points[3];
      string kinds[2];
      string where;
      int cycles[3];
      int waits;
      int low_edges;
      bit waiting;

      note($sformatf("power-up: ahb_hreadyout checked at %0d rising hclk edges with hresetn low from time 0",
                     reset_watch_edges));
      if (reset_watch_edges < 3) begin
        fail($sformatf("power-up: only %0d rising hclk edges with hresetn low", reset_watch_edges));
      end

      init_engine();
      for (int i = 0; i < 16; i++) begin
        pool.push_back(random_key());
      end
      start_traffic(pool, ORDER_RANDOM);

      // each point before and after the falling edge of its cycle
      offsets = '{0.37, 1.43};
      points = '{"first", "middle", "last"};
      kinds = '{"read", "write"};
      low_edges = 3;
      for (int write = 0; write < 2; write++) begin
        for (int point = 0; point < 3; point++) begin
          foreach (offsets[k]) begin

            // measure the wait states of the same transfer undisturbed
            ops = {ahb_single(write ? ADDR_VALUE + 4 : ADDR_PRIORITY, write, $urandom())};
            ahb_execute(ops, results, AHB_GAP);
            waits = results[0].waits;
            cycles = '{1, (waits + 1) / 2, waits};

            // The wait states can vary by a cycle with the phase of clk, so step back when the
            // last one has already ended.
            waiting = 1'b0;
            for (int c = cycles[point]; c >= 1 && !waiting; c--) begin
              where = $sformatf("%s %s wait state (cycle %0d of %0d), %0.2f ns in, %0d edges low", kinds[write],
                                points[point], c, waits, offsets[k], low_edges);
              hreadyout_cut(write, c, offsets[k], low_edges, where, waiting);
              low_edges = low_edges == 6 ? 3 : low_edges + 1;
            end
            if (!waiting) begin
              fail($sformatf("%s %s wait state: hresetn never fell inside the wait states", kinds[write],
                             points[point]));
            end
          end
        end
      end
      drain();
    endtask

    // ----------------------------------------------------------------------
    // review of the changed architecture: helpers

    // Bring-up order B0: resets, the staged entry cleared and loaded into every slot,
    // invalid entries filled into every row, then the pointers, then lookups.
    task bring_up();
      core_reset(4);
      wait_cycles(10);
      ahb_reset_pulse(3);
      for (int w = 0; w < 4; w++) begin
        write_register(ADDR_VALUE + 4 * w, 32'h0);
      end
      for (int w = 0; w < 4; w++) begin
        write_register(ADDR_MASK + 4 * w, 32'h0);
      end
      write_register(ADDR_PRIORITY, 32'h0);
      for (int pair = 0; pair < 2; pair++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          write_expect(ADDR_COMMAND, command_word(OP_LOAD, pair, e), 1'b0, "LOAD");
        end
      end
      write_register(ADDR_FILL_RANGE, 32'h00FF_0000);
      write_expect(ADDR_COMMAND, command_word(OP_FILL, 0, 0, 4'hF), 1'b0, "FILL");
      wait_status(32'hF00, 32'h0, 400, "fill of every row");
      write_expect(ADDR_COMMAND, command_word(OP_POINTER_INIT, 0), 1'b0, "POINTER_INIT 0");
      write_expect(ADDR_COMMAND, command_word(OP_POINTER_INIT, 1), 1'b0, "POINTER_INIT 1");
      wait_status(32'h3000, 32'h0, 100, "pointer initialization");
      write_register(ADDR_CONTROL, 32'h1);
    endtask

    // COMMIT_ROWS from a row in each bank (-1 leaves the bank out) and the preferred bank
    function logic [31:0] rows_word(int row0, int row1, int preferred);
      logic [31:0] word;
      word = '0;
      if (row0 >= 0) begin
        word[7:0] = 8'(row0);
        word[8] = 1'b1;
      end
      if (row1 >= 0) begin
        word[23:16] = 8'(row1);
        word[24] = 1'b1;
      end
      word[31] = preferred[0];
      return word;
    endfunction

    function void single_rule_row(ref rule_t rules[ENTRIES], input int slot, input key_t key, input int priority_value,
                                  input logic [31:0] action);
      empty_row(rules);
      rules[slot] = exact_rule(key, priority_value, action);
    endfunction

    task commit_rules(int pair, int bucket, rule_t rules[ENTRIES], logic [31:0] rows);
      load_row(pair, rules);
      stage_actions(rules);
      write_register(ADDR_COMMIT_ROWS, rows);
      write_expect(ADDR_COMMAND, command_word(OP_COMMIT, pair, 0, 0, bucket), 1'b0, "COMMIT");
      wait_commit_done(pair, 400);
    endtask

    // one write with the cycles of its transfer
    task write_timed(int address, logic [31:0] data, output bit error, output longint t_from, output longint t_to);
      ahb_op_t ops[$];
      ahb_result_t results[$];
      ops = {ahb_single(address, 1'b1, data)};
      ahb_execute(ops, results, AHB_GAP);
      error = results[0].error;
      t_from = results[0].t_from;
      t_to = results[0].t_to;
    endtask

    task read_timed(int address, output logic [31:0] data, output longint t_from, output longint t_to);
      ahb_op_t ops[$];
      ahb_result_t results[$];
      ops = {ahb_single(address, 1'b0, '0)};
      ahb_execute(ops, results, AHB_GAP);
      data = results[0].rdata;
      t_from = results[0].t_from;
      t_to = results[0].t_to;
    endtask

    // a read that the model does not judge, for a figure that it does not predict
    task read_unchecked(int address, output logic [31:0] data);
      ahb_op_t ops[$];
      ahb_result_t results[$];
      ops = {ahb_single(address, 1'b0, '0)};
      ahb_execute(ops, results, AHB_GAP, 1'b0);
      data = results[0].rdata;
      if (results[0].error) begin
        fail($sformatf("read %03h got ERROR", address));
      end
    endtask

    task last_bank_of(int pair, output int bank);
      logic [31:0] status;
      read_status(status);
      bank = status[16 + pair];
    endtask

    // probe one key and compare its result
    task expect_lookup(key_t key, bit hit, bit error, logic [31:0] action, string what);
      int first;
      bit was_logging;
      was_logging = log_results;
      log_results = 1'b1;
      first = result_log.size();
      probe({key});
      log_results = was_logging;
      for (int i = first; i < result_log.size(); i++) begin
        if (result_log[i].key == key) begin
          if (result_log[i].hit !== hit || result_log[i].error !== error || result_log[i].action !== action) begin
            fail($sformatf("%s: got hit %0d error %0d action %08h, expected hit %0d error %0d action %08h", what,
                           result_log[i].hit, result_log[i].error, result_log[i].action, hit, error, action));
          end
          return;
        end
      end
      fail($sformatf("%s: no result", what));
    endtask

    // keys of one table-0 bucket
    function void bucket_keys(int bucket, int count, ref key_t keys[$]);
      keys = {};
      for (int i = 0; i < count; i++) begin
        keys.push_back(find_key(bucket, -1, random_key(), '1));
      end
    endfunction

    // partition ports

    function bit watch_built(string what);
      if (watch_count != 4) begin
        fail($sformatf("%s watches partition ports, but %0d of 4 partitions carry the watch (build with make sim)",
                       what, watch_count));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    task watch_start();
      port_samples = {};
      watch_on = 1'b1;
    endtask

    task watch_stop();
      watch_on = 1'b0;
    endtask

    function bit port_sampled(int bank, int kind, longint clock_edge);
      foreach (port_samples[i]) begin
        if (port_samples[i].bank == bank && port_samples[i].kind == kind && port_samples[i].clock_edge == clock_edge) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // first edge at which the partitions of a pair sample an offer, -1 for none
    function longint first_offer(int pair);
      longint first;
      first = -1;
      foreach (port_samples[i]) begin
        if (port_samples[i].kind == PORT_OFFER && port_samples[i].bank / 2 == pair &&
            (first < 0 || port_samples[i].clock_edge < first)) begin
          first = port_samples[i].clock_edge;
        end
      end
      return first;
    endfunction

    // Row writes of a partition: slot_wrote sampled high at edge t reports the write at t - 1
    // of the offer sampled at t - 2.
    function void row_writes(int bank, ref longint edges[$], ref int rows[$]);
      edges = {};
      rows = {};
      foreach (port_samples[i]) begin
        if (port_samples[i].bank == bank && port_samples[i].kind == PORT_WROTE) begin
          edges.push_back(port_samples[i].clock_edge - 1);
          rows.push_back(-1);
          foreach (port_samples[j]) begin
            if (port_samples[j].bank == bank && port_samples[j].kind == PORT_OFFER &&
                port_samples[j].clock_edge == port_samples[i].clock_edge - 2) begin
              rows[rows.size() - 1] = port_samples[j].row;
            end
          end
        end
      end
    endfunction

    // Judge the results of one key across a commit: each is the old or the new result, the
    // key switches once and never back, and every key sampled after new_after is new.
    function void judge_switch(key_t key, bit old_hit, logic [31:0] old_action, logic [31:0] new_action,
                               longint new_after, string what, output longint switched_at);
      bit switched;
      bit is_new;
      bit is_old;
      int count;
      switched = 1'b0;
      switched_at = -1;
      count = 0;
      foreach (result_log[i]) begin
        if (result_log[i].key != key) begin
          continue;
        end
        count++;
        is_new = result_log[i].hit === 1'b1 && result_log[i].error === 1'b0 && result_log[i].action === new_action;
        is_old = result_log[i].hit === old_hit && result_log[i].error === 1'b0 && result_log[i].action === old_action;
        if (!is_new && !is_old) begin
          fail($sformatf("%s: key sampled at cycle %0d got hit %0d error %0d action %08h, neither the old action %08h nor the new %08h",
                         what, result_log[i].sampled, result_log[i].hit, result_log[i].error, result_log[i].action,
                         old_action, new_action));
        end else if (is_new && !switched) begin
          switched = 1'b1;
          switched_at = result_log[i].sampled;
        end else if (!is_new && switched) begin
          fail($sformatf("%s: key sampled at cycle %0d went back to the old result after the new one at cycle %0d", what,
                         result_log[i].sampled, switched_at));
        end
        if (!is_new && result_log[i].sampled > new_after) begin
          fail($sformatf("%s: key sampled at cycle %0d, after the COMMIT's OKAY at cycle %0d, got the old result", what,
                         result_log[i].sampled, new_after));
        end
      end
      if (count == 0) begin
        fail($sformatf("%s: no result", what));
      end
    endfunction

    // ----------------------------------------------------------------------
    // test=offer_alternating_banks: one bank probed at every edge, alternating

    task test_offer_alternating_banks();
      key_t x0;
      key_t x1;
      key_t ky;
      rule_t rules[ENTRIES];
      longint edges0[$];
      longint edges1[$];
      longint idle_edges[$];
      int rows[$];
      longint offer_edge;
      bit kept_seen[2];
      int idle_bank;
      int bucket;
      int kept;
      int writes;

      if (!watch_built("offer_alternating_banks")) begin
        return;
      end
      bring_up();
      x0 = find_key(60, -1, random_key(), '1);
      x1 = find_key(61, -1, random_key(), '1);
      kept_seen = '{1'b0, 1'b0};

      for (int run = 0; run < 8; run++) begin
        bucket = 40 + 2 * run;
        ky = find_key(bucket, -1, random_key(), '1);
        single_rule_row(rules, 0, ky, 5, 32'h0000_B000 + run);
        load_row(0, rules);
        stage_actions(rules);
        write_register(ADDR_COMMIT_ROWS, rows_word(41 + 4 * run, 42 + 4 * run, 0));

        // X0 on pipe 0 in even cycles, X1 on pipe 1 in odd cycles
        start_traffic({x0, x1}, ORDER_PIPE);
        wait_cycles(100 + run);
        watch_start();
        write_expect(ADDR_COMMAND, command_word(OP_COMMIT, 0, 0, 0, bucket), 1'b0, "COMMIT");
        wait_commit_done(0);
        wait_cycles(100);
        watch_stop();
        drain();

        // judge the slot answers
        offer_edge = first_offer(0);
        idle_bank = -1;
        for (int b = 0; b < 2; b++) begin
          if (offer_edge >= 0 && !port_sampled(b, PORT_LOOKUP, offer_edge)) begin
            idle_bank = b;
          end
        end
        row_writes(0, edges0, rows);
        row_writes(1, edges1, rows);
        idle_edges = idle_bank == 1 ? edges1 : edges0;
        last_bank_of(0, kept);
        kept_seen[kept] = 1'b1;
        writes = edges0.size() + edges1.size();
        note($sformatf("run %0d: offer sampled from edge %0d with u_bank%0d idle; u_bank0 wrote %0d times, u_bank1 %0d times, first at edges %0d and %0d; LAST_BANK_A %0d",
                       run, offer_edge, idle_bank, edges0.size(), edges1.size(), edges0.size() != 0 ? edges0[0] : -1,
                       edges1.size() != 0 ? edges1[0] : -1, kept));
        if (writes != 1) begin
          fail($sformatf("run %0d: slot_wrote of u_bank0 and u_bank1 pulsed %0d times in all, expected once", run, writes));
        end
        if (idle_bank < 0 || kept != idle_bank) begin
          fail($sformatf("run %0d: LAST_BANK_A %0d, but u_bank%0d was the idle bank at the first offer edge", run, kept,
                         idle_bank));
        end else if (idle_edges.size() == 0 || idle_edges[0] != offer_edge + 1) begin
          fail($sformatf("run %0d: u_bank%0d did not write at edge %0d, the edge after the first offer", run, idle_bank,
                         offer_edge + 1));
        end
        expect_lookup(ky, 1'b1, 1'b0, 32'h0000_B000 + run, $sformatf("run %0d: KY after the commit", run));
      end
      if (!kept_seen[0] || !kept_seen[1]) begin
        fail($sformatf("LAST_BANK_A took only the value %0d over the eight runs", kept_seen[1]));
      end

      note("no keys at the offer: both banks write at the same edge");
      ky = find_key(56, -1, random_key(), '1);
      single_rule_row(rules, 0, ky, 5, 32'h0000_B0FF);
      load_row(0, rules);
      stage_actions(rules);
      write_register(ADDR_COMMIT_ROWS, rows_word(73, 74, 0));
      watch_start();
      write_expect(ADDR_COMMAND, command_word(OP_COMMIT, 0, 0, 0, 56), 1'b0, "COMMIT");
      wait_commit_done(0);
      watch_stop();
      row_writes(0, edges0, rows);
      row_writes(1, edges1, rows);
      last_bank_of(0, kept);
      note($sformatf("without keys: u_bank0 wrote %0d times, u_bank1 %0d times, first at edges %0d and %0d; LAST_BANK_A %0d",
                     edges0.size(), edges1.size(), edges0.size() != 0 ? edges0[0] : -1,
                     edges1.size() != 0 ? edges1[0] : -1, kept));
      if (edges0.size() == 0 || edges1.size() == 0 || edges0[0] != edges1[0] || kept != 0) begin
        fail("without keys both banks must first write at the same edge, and LAST_BANK_A must be 0");
      end
      expect_lookup(ky, 1'b1, 1'b0, 32'h0000_B0FF, "KY after the commit without keys");
    endtask

    // ----------------------------------------------------------------------
    // test=offer_single_bank_held_rows: the only named bank probed in every cycle

    task test_offer_single_bank_held_rows();
      key_t k0;
      key_t k3;
      rule_t rules[ENTRIES];
      logic [31:0] status;
      bit error;
      longint stream_end;
      longint t_from;
      longint t_to;
      int reads;
      int offers;
      int load_refusals;
      int action_refusals;
      int free[$];

      bring_up();
      note("commit each even bucket from 2 to 254 into bank 1, without keys");
      for (int b = 2; b <= 254; b += 2) begin
        commit(0, b, rows_word(b + 1, b, 1));
        wait_commit_done(0);
        if (b % 64 == 62) begin
          note($sformatf("%0d buckets committed", b / 2));
        end
      end
      commit(0, 1, 32'h8100_0103);
      wait_commit_done(0);
      model.free_rows(1, 0, 255, free);
      note($sformatf("bank 1 of pair A has %0d rows that no pointer names, row %0d, which software holds", free.size(),
                     free.size() != 0 ? free[0] : -1));
      if (free.size() != 1 || free[0] != 1) begin
        fail("bank 1 of pair A should have row 1 as its only row outside the pointers");
      end

      k0 = find_key(0, -1, random_key(), '1);
      k3 = find_key(3, -1, random_key(), '1);
      single_rule_row(rules, 0, k3, 3, 32'h0000_3333);
      load_row(0, rules);
      stage_actions(rules);

      note("keys of bucket 0 in every cycle for 2,000 cycles, and a commit that names bank 0 alone");
      start_traffic({k0}, ORDER_RANDOM);
      stream_end = cycle + 2000;
      wait_cycles(100);
      write_register(ADDR_COMMIT_ROWS, 32'h0000_0105);
      write_timed(ADDR_COMMAND, 32'h0003_0002, error, t_from, t_to);
      if (error) begin
        fail("COMMIT naming bank 0 alone got ERROR");
      end
      reads = 0;
      offers = 0;
      load_refusals = 0;
      action_refusals = 0;
      while (cycle + 160 < stream_end) begin
        wait_cycles(100);
        read_status(status);
        reads++;
        offers += status[2];
        ahb_write(ADDR_COMMAND, command_word(OP_LOAD, 0, 0), error);
        load_refusals += error;
        ahb_write(ADDR_ACTION, 32'h1, error);
        action_refusals += error;
      end
      while (cycle < stream_end) begin
        @(negedge bus.clk);
      end
      drain();
      note($sformatf("during the stream OFFER_A read 1 at %0d of %0d reads, LOAD got ERROR %0d times and ACTION0 %0d times",
                     offers, reads, load_refusals, action_refusals));
      if (offers != 0) begin
        fail($sformatf("OFFER_A read 1 at %0d of %0d reads: the offer was not taken at its first edge", offers, reads));
      end
      if (load_refusals != 0 || action_refusals != 0) begin
        fail($sformatf("LOAD refused %0d times and ACTION0 %0d times while the offer waited", load_refusals,
                       action_refusals));
      end
      wait_commit_done(0);
      expect_lookup(k3, 1'b1, 1'b0, 32'h0000_3333, "K3 after the stream");
    endtask

    // ----------------------------------------------------------------------
    // test=offer_bound_freed_rows: the 20-cycle bound while software frees its rows, and
    // the waiting offer when a held row breaks that rule

    // Commit one rule for a bucket of pair A while the running stream carries its key. The
    // OKAY comes after the core accepts the commit, so with the offer taken at its first
    // edge no key sampled after the OKAY may return the old rule.
    task commit_within_bound(int bucket, key_t key, logic [31:0] rows, logic [31:0] old_action,
                             logic [31:0] new_action, string what);
      rule_t rules[ENTRIES];
      logic [31:0] status;
      bit error;
      longint t_from;
      longint t_to;
      longint switched_at;
      int kept;

      single_rule_row(rules, 0, key, 4, new_action);
      load_row(0, rules);
      stage_actions(rules);
      write_register(ADDR_COMMIT_ROWS, rows);
      result_log = {};
      log_results = 1'b1;
      write_timed(ADDR_COMMAND, command_word(OP_COMMIT, 0, 0, 0, bucket), error, t_from, t_to);
      if (error) begin
        fail($sformatf("%s: COMMIT got ERROR", what));
      end

      // OFFER reads 1 only while the offer waits
      read_status(status);
      if (status[2]) begin
        fail($sformatf("%s: OFFER_A reads 1 after the COMMIT's OKAY at cycle %0d", what, t_to));
      end
      wait_cycles(60);
      log_results = 1'b0;

      // judge the bucket's key across the commit
      judge_switch(key, 1'b0, old_action, new_action, t_to, what, switched_at);
      wait_commit_done(0);
      last_bank_of(0, kept);
      note($sformatf("%s: COMMIT from cycle %0d to its OKAY at %0d, first new result for a key sampled at %0d, kept in bank %0d",
                     what, t_from, t_to, switched_at, kept));
    endtask

    task test_offer_bound_freed_rows();
      key_t k0;
      key_t k3;
      key_t k7;
      key_t k9;
      rule_t rules[ENTRIES];
      logic [31:0] status;
      bit error;
      longint stream_end;
      int reads;
      int moved;
      int free0[$];
      int free1[$];

      bring_up();
      write_register(ADDR_DEFAULT_ACTION, 32'h0000_DEF0);
      k0 = find_key(0, -1, random_key(), '1);
      k3 = find_key(3, -1, random_key(), '1);
      k7 = find_key(7, -1, random_key(), '1);
      k9 = find_key(9, -1, random_key(), '1);

      note("commit each even bucket from 2 to 254 into bank 1, then bucket 1 into row 0 of bank 1, freeing every old and unkept row");
      for (int b = 2; b <= 254; b += 2) begin
        commit(0, b, rows_word(b + 1, b, 1));
        wait_commit_done(0);
      end
      commit(0, 1, rows_word(3, 0, 1));
      wait_commit_done(0);
      model.free_rows(1, 0, 255, free1);
      if (free1.size() != 1 || free1[0] != 1) begin
        fail($sformatf("bank 1 of pair A should have row 1 as its only free row, it has %0d free rows", free1.size()));
      end

      // the same sequence as offer_single_bank_held_rows, with row 1 freed and so named
      note("keys of bucket 0 in three cycles of four and of bucket 3 in the fourth; commit of bucket 3 naming a row in each bank");
      start_traffic({k0, k0, k0, k3}, ORDER_SEQUENTIAL);
      wait_cycles(50);
      commit_within_bound(3, k3, rows_word(5, 1, 0), 32'h0000_DEF0, 32'h0000_3003, "bucket 3, both banks named");
      drain();

      note("every bucket into bank 1, so that a commit names bank 0 alone");
      empty_row(rules);
      load_row(0, rules);
      move_buckets(0, 0, moved);
      note($sformatf("buckets moved into bank 1: %0d", moved));
      model.free_rows(0, 0, 255, free0);
      model.free_rows(1, 0, 255, free1);
      if (free0.size() != 256 || free1.size() != 0) begin
        fail($sformatf("bank 0 should have 256 free rows and bank 1 none, they have %0d and %0d", free0.size(),
                       free1.size()));
      end
      note("keys in every cycle, all probing bank 1; commit of bucket 7 naming bank 0 alone");
      start_traffic({k0, k0, k0, k7}, ORDER_SEQUENTIAL);
      wait_cycles(50);
      commit_within_bound(7, k7, free_commit_rows(0, 0), 32'h0000_DEF0, 32'h0000_7007, "bucket 7, bank 0 named alone");
      drain();

      // Software now breaks the rule: it keeps the old row of bucket 7, so bank 1 has no
      // row to name, and bank 0 holds the live row of bucket 7.
      note("old row of bucket 7 held; keys of bucket 7 probe bank 0 in every cycle for 1,200 cycles while a commit of bucket 9 names bank 0 alone");
      single_rule_row(rules, 0, k9, 4, 32'h0000_9009);
      load_row(0, rules);
      stage_actions(rules);
      write_register(ADDR_COMMIT_ROWS, free_commit_rows(0, 0, 0, 255, 0));
      start_traffic({k7}, ORDER_RANDOM);
      stream_end = cycle + 1200;
      wait_cycles(50);
      write_expect(ADDR_COMMAND, command_word(OP_COMMIT, 0, 0, 0, 9), 1'b0, "COMMIT naming bank 0 alone");

      // check OFFER and both refusals every 100 cycles while the stream runs
      reads = 0;
      while (cycle + 160 < stream_end) begin
        wait_cycles(100);
        read_status(status);
        reads++;
        if (!status[2]) begin
          fail($sformatf("OFFER_A reads 0 at read %0d, while keys probe the only named bank", reads));
        end
        write_expect(ADDR_COMMAND, command_word(OP_LOAD, 0, 0), 1'b1, "LOAD to pair A while its offer waits");
        write_expect(ADDR_ACTION, 32'h1, 1'b1, "ACTION0 write while the offer of pair A waits");
      end
      note($sformatf("OFFER_A, LOAD and ACTION0 checked at %0d points of the stream", reads));

      // the offer completes once the stream ends
      while (cycle < stream_end) begin
        @(negedge bus.clk);
      end
      drain();
      wait_commit_done(0, 10);
      note($sformatf("commit of bucket 9 done by cycle %0d, %0d cycles after the stream ended", cycle, cycle - stream_end));
      expect_lookup(k9, 1'b1, 1'b0, 32'h0000_9009, "K9 after the stream");
    endtask

    // ----------------------------------------------------------------------
    // test=commit_release_fifth_write: action writes spread by reads of the kept bank's SRAM

    task test_commit_release_fifth_write();
      key_t x0;
      key_t x1;
      key_t ky[$];
      key_t pool[$];
      rule_t rules[ENTRIES];
      bit old_hit[ENTRIES];
      logic [31:0] old_action[ENTRIES];
      logic [31:0] new_action;
      longint switched_at[ENTRIES];
      longint t_from;
      longint t_to;
      bit error;
      int kept;

      bring_up();
      x0 = find_key(60, -1, random_key(), '1);
      x1 = find_key(61, -1, random_key(), '1);
      single_rule_row(rules, 0, x0, 2, 32'h0000_00A0);
      commit_rules(0, 60, rules, rows_word(1, 2, 0));
      single_rule_row(rules, 0, x1, 2, 32'h0000_00A1);
      commit_rules(0, 61, rules, rows_word(3, 4, 1));
      bucket_keys(40, ENTRIES, ky);
      for (int e = 0; e < ENTRIES; e++) begin
        old_hit[e] = 1'b0;
        old_action[e] = 32'h0;
        pool.push_back(x0);
        pool.push_back(x1);
        pool.push_back(ky[e]);
      end

      for (int run = 0; run < 6; run++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          rules[e] = exact_rule(ky[e], 20 + e, 32'h0000_C000 + (run << 8) + e);
        end
        load_row(0, rules);
        stage_actions(rules);
        write_register(ADDR_COMMIT_ROWS, run == 0 ? 32'h012A_0129 : free_commit_rows(0, 0));

        // X0, X1 and a KY in turn, one key every cycle
        result_log = {};
        log_results = 1'b1;
        start_traffic(pool, ORDER_SEQUENTIAL);
        wait_cycles(60 + run);
        write_timed(ADDR_COMMAND, command_word(OP_COMMIT, 0, 0, 0, 40), error, t_from, t_to);
        if (error) begin
          fail("COMMIT of bucket 40 got ERROR");
        end
        wait_cycles(60);
        drain();
        log_results = 1'b0;
        wait_commit_done(0);
        last_bank_of(0, kept);

        for (int e = 0; e < ENTRIES; e++) begin
          new_action = 32'h0000_C000 + (run << 8) + e;
          judge_switch(ky[e], old_hit[e], old_action[e], new_action, t_to, $sformatf("run %0d KY%0d", run, e),
                       switched_at[e]);
          old_hit[e] = 1'b1;
          old_action[e] = new_action;
        end
        note($sformatf("run %0d: kept in bank %0d, COMMIT transfer from cycle %0d to %0d, KY0 to KY4 new from cycles %0d %0d %0d %0d %0d",
                       run, kept, t_from, t_to, switched_at[0], switched_at[1], switched_at[2], switched_at[3],
                       switched_at[4]));
      end
      expect_counter(ACTION_CORRECTED, 0, "action errors corrected");
      expect_counter(ACTION_UNCORRECTABLE, 0, "action errors uncorrectable");
    endtask

    // ----------------------------------------------------------------------
    // test=inject_during_action_wait: INJECT written while the action writes wait

    task test_inject_during_action_wait();
      key_t x0;
      key_t x1;
      key_t keys[$];
      key_t pool[$];
      rule_t rules[ENTRIES];
      logic [31:0] corrected;
      longint t_from;
      longint t_to;
      bit error;
      int kept;
      int found;

      bring_up();
      x0 = find_key(60, -1, random_key(), '1);
      x1 = find_key(61, -1, random_key(), '1);
      single_rule_row(rules, 0, x0, 2, 32'h0000_00A0);
      commit_rules(0, 60, rules, rows_word(1, 2, 0));
      bucket_keys(40, ENTRIES, keys);
      for (int i = 0; i < 15; i++) begin
        pool.push_back(x0);
      end
      pool.push_back(x1);

      // Bank 0 takes the offer only when its first edge meets X1, so try until two runs do.
      found = 0;
      for (int attempt = 0; attempt < 64 && found < 2; attempt++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          rules[e] = exact_rule(keys[e], 10 + e, 32'h0C40_0000 + (attempt << 8) + e);
        end
        load_row(0, rules);
        stage_actions(rules);
        write_register(ADDR_COMMIT_ROWS, free_commit_rows(0, 1));
        start_traffic(pool, ORDER_SEQUENTIAL);
        wait_cycles(20 + attempt % 16);
        write_timed(ADDR_COMMAND, command_word(OP_COMMIT, 0, 0, 0, 40), error, t_from, t_to);
        if (error) begin
          fail("COMMIT of bucket 40 got ERROR");
        end
        write_register(ADDR_INJECT, 32'h0100_0003);
        wait_commit_done(0, 400);
        write_register(ADDR_INJECT, 32'h0);
        drain();
        last_bank_of(0, kept);
        if (kept != 0) begin
          continue;
        end

        found++;
        clear_counters();
        for (int e = 0; e < ENTRIES; e++) begin
          expect_lookup(keys[e], 1'b1, 1'b0, rules[e].action, $sformatf("attempt %0d key of slot %0d", attempt, e));
        end
        read_unchecked(ADDR_COUNTERS + 4 * ACTION_CORRECTED, corrected);
        note($sformatf("attempt %0d: bank 0 kept the row, ACTION_CORRECTED counts %0d of %0d keys", attempt,
                       corrected, ENTRIES));
        if (corrected == 0) begin
          fail($sformatf("attempt %0d: INJECT written while the action writes waited flipped no action", attempt));
        end
        clear_counters();
      end
      if (found == 0) begin
        fail("no attempt had its offer taken by bank 0, so the case was not reached");
      end
    endtask

    // ----------------------------------------------------------------------
    // test=action_write_during_fill: staged-action writes while a fill runs

    task test_action_write_during_fill();
      logic [31:0] value;
      int partitions[$];

      bring_up();
      partitions = {0, 2};
      foreach (partitions[i]) begin
        note($sformatf("repeat fill of row 5 on u_bank%0d", partitions[i]));
        write_register(ADDR_ACTION, 32'h0);
        write_register(ADDR_FILL_RANGE, 32'h0005_0005);
        write_expect(ADDR_COMMAND, command_word(OP_FILL, 0, 0, 1 << partitions[i], 0, 1'b1), 1'b0, "repeat FILL");
        expect_status_bits(32'h100 << partitions[i], 32'h100 << partitions[i], "repeat fill runs");
        write_expect(ADDR_ACTION, 32'h1234_5678, 1'b0, "ACTION0 write during a fill");
        read_register(ADDR_ACTION, value);
        if (value != 32'h1234_5678) begin
          fail($sformatf("ACTION0 reads %08h after a write during a fill on u_bank%0d", value, partitions[i]));
        end
        write_expect(ADDR_COMMAND, command_word(OP_STOP, 0, 0, 1 << partitions[i]), 1'b0, "STOP");
        wait_status(32'hF00, 32'h0, 20, "fill stop");
      end
    endtask

    // ----------------------------------------------------------------------
    // test=bring_up: pointers over unwritten rows, filled rows without actions, and B0

    task test_bring_up();
      key_t keys[$];
      rule_t all;
      int hits;
      int errors;
      int bad;
      logic [31:0] actions[$];

      note("(a) pointers initialized over rows that nothing wrote");
      write_expect(ADDR_COMMAND, command_word(OP_POINTER_INIT, 0), 1'b0, "POINTER_INIT 0");
      write_expect(ADDR_COMMAND, command_word(OP_POINTER_INIT, 1), 1'b0, "POINTER_INIT 1");
      wait_status(32'h3000, 32'h0, 100, "pointer initialization");
      write_register(ADDR_CONTROL, 32'h1);
      for (int i = 0; i < 64; i++) begin
        keys.push_back(random_key());
      end
      result_log = {};
      log_results = 1'b1;
      observing = 1'b1;
      probe(keys);
      observing = 1'b0;
      hits = 0;
      errors = 0;
      foreach (result_log[i]) begin
        hits += result_log[i].hit === 1'b1;
        errors += result_log[i].error === 1'b1;
      end
      note($sformatf("(a) %0d results for %0d keys: %0d hits, %0d with the error bit (no result is specified)",
                     result_log.size(), keys.size(), hits, errors));

      note("(b) a match-all rule filled into every row of pair A, then pointers");
      all = masked_rule('0, '1, 1, 32'h0);
      for (int e = 0; e < ENTRIES; e++) begin
        load_entry(0, e, all);
      end
      fill(4'b0011, 0, 255, 1'b0, 1'b1);
      write_expect(ADDR_COMMAND, command_word(OP_POINTER_INIT, 0), 1'b0, "POINTER_INIT 0");
      wait_status(32'h3000, 32'h0, 100, "pointer initialization");
      result_log = {};
      observing = 1'b1;
      probe(keys);
      observing = 1'b0;
      log_results = 1'b0;
      hits = 0;
      errors = 0;
      foreach (result_log[i]) begin
        hits += result_log[i].hit === 1'b1;
        errors += result_log[i].error === 1'b1;
        if (actions.size() == 0 || actions[actions.size() - 1] != result_log[i].action) begin
          actions.push_back(result_log[i].action);
        end
      end
      note($sformatf("(b) %0d results: %0d hits, %0d with the error bit, %0d changes of action, the first %08h",
                     result_log.size(), hits, errors, actions.size(), actions.size() != 0 ? actions[0] : 32'h0));
      if (result_log.size() != keys.size() || hits != keys.size()) begin
        fail($sformatf("(b) %0d of %0d keys hit; every key should hit a rule that no commit gave an action", hits,
                       keys.size()));
      end

      note("(c) bring-up B0, then 1,000 random keys");
      bring_up();
      write_register(ADDR_DEFAULT_ACTION, 32'hDEF0_0006);
      keys = {};
      for (int i = 0; i < 1000; i++) begin
        keys.push_back(random_key());
      end
      result_log = {};
      log_results = 1'b1;
      probe(keys);
      log_results = 1'b0;
      bad = 0;
      foreach (result_log[i]) begin
        if ($isunknown({result_log[i].hit, result_log[i].error, result_log[i].action}) || result_log[i].hit !== 1'b0 ||
            result_log[i].error !== 1'b0 || result_log[i].action !== 32'hDEF0_0006) begin
          bad++;
          if (bad <= 3) begin
            fail($sformatf("(c) key sampled at cycle %0d got hit %0d error %0d action %08h", result_log[i].sampled,
                           result_log[i].hit, result_log[i].error, result_log[i].action));
          end
        end
      end
      note($sformatf("(c) %0d results, %0d not a clean miss with DEFAULT_ACTION", result_log.size(), bad));
      if (result_log.size() != keys.size()) begin
        fail($sformatf("(c) %0d results for %0d keys", result_log.size(), keys.size()));
      end
      for (int c = 0; c < COUNTERS; c++) begin
        expect_counter(c, 0, "(c) counter after B0 and 1,000 keys");
      end
    endtask

    // ----------------------------------------------------------------------
    // test=row_buffer_stale_slot: slots not loaded keep the last bucket's rules

    task test_row_buffer_stale_slot();
      key_t ks;
      key_t kz;
      rule_t rules[ENTRIES];

      bring_up();
      ks = find_key(10, -1, random_key(), '1);
      kz = find_key(10, -1, random_key(), '1);
      empty_row(rules);
      rules[3] = masked_rule('0, '1, 50, 32'h0000_00D3);
      commit_rules(0, 8, rules, free_commit_rows(0, 0));

      note("LOAD slot 0 alone, write ACTION0 and commit bucket 10");
      load_entry(0, 0, exact_rule(ks, 10, 32'h0000_00E0));
      write_register(ADDR_ACTION, 32'h0000_00E0);
      commit(0, 10, free_commit_rows(0, 0));
      wait_commit_done(0);
      expect_lookup(kz, 1'b1, 1'b0, 32'h0000_00D3, "KZ, which RS does not match");
      expect_lookup(ks, 1'b1, 1'b0, 32'h0000_00E0, "KS");
    endtask

    // ----------------------------------------------------------------------
    // test=fill_over_live_row: a fill range that holds a live row

    task test_fill_over_live_row();
      key_t k2;
      rule_t rules[ENTRIES];

      bring_up();
      k2 = find_key(2, -1, random_key(), '1);
      single_rule_row(rules, 0, k2, 2, 32'h0000_0202);
      commit_rules(0, 2, rules, rows_word(3, 4, 0));
      expect_lookup(k2, 1'b1, 1'b0, 32'h0000_0202, "K2 before the fill");

      note("fill rows 1 to 5 of u_bank0 with invalid entries");
      empty_row(rules);
      load_row(0, rules);
      fill(4'b0001, 1, 5, 1'b0, 1'b1);
      expect_lookup(k2, 1'b0, 1'b0, 32'h0, "K2 after the fill over its row 3");
    endtask

    // ----------------------------------------------------------------------
    // test=pointer_init_drain: a commit accepted right after POINTER_INIT reuses a row that
    // keys with the old pointer may still read. K255 is judged by the review's rule alone (F5
    // or a miss), because the model takes a named row as unread from the COMMIT on, which is
    // the assumption under test.

    task test_pointer_init_drain();
      key_t k255;
      rule_t rules255[ENTRIES];
      rule_t rules9[ENTRIES];
      longint edges[$];
      int rows[$];
      longint t_from;
      longint t_to;
      longint write_edge;
      bit error;
      int attempts;
      int first_attempts;
      int late_reads;
      int nearest;
      int run_nearest;
      int stale;
      int other;

      if (!watch_built("pointer_init_drain")) begin
        return;
      end
      bring_up();
      k255 = find_key(255, -1, random_key(), '1);
      single_rule_row(rules255, 0, k255, 5, 32'h0000_00F5);
      empty_row(rules9);
      rules9[0] = masked_rule('0, '1, 1, 32'h0000_0099);
      result_log = {};
      log_results = 1'b1;
      observing = 1'b1;
      first_attempts = 0;
      late_reads = 0;
      nearest = 1000;

      // four phases of K255 against twelve arrival offsets of the COMMIT
      for (int run = 0; run < 48; run++) begin
        if (run > 0) begin
          write_expect(ADDR_COMMAND, command_word(OP_POINTER_INIT, 0), 1'b0, "POINTER_INIT 0");
          wait_status(32'h1000, 32'h0, 100, "pointer initialization");
        end
        commit_rules(0, 255, rules255, rows_word(101, 100, 0));
        load_row(0, rules9);
        stage_actions(rules9);
        write_register(ADDR_COMMIT_ROWS, rows_word(101, 254, 0));

        // K255 every four cycles
        start_traffic({k255}, ORDER_RANDOM);
        traffic_gap = 4;
        wait_cycles(20 + run % 4);
        watch_start();
        write_timed(ADDR_COMMAND, command_word(OP_POINTER_INIT, 0), error, t_from, t_to);
        if (error) begin
          fail("POINTER_INIT of table 0 got ERROR");
        end

        // the first attempt arrives about when the 256 pointer writes end
        while (cycle < t_to + 241 + run / 4) begin
          @(negedge bus.clk);
        end
        attempts = 0;
        error = 1'b1;
        while (error && attempts < 40) begin
          ahb_write(ADDR_COMMAND, command_word(OP_COMMIT, 0, 0, 0, 9), error);
          attempts++;
        end
        if (error) begin
          fail("COMMIT of bucket 9 was refused 40 times after POINTER_INIT");
        end
        first_attempts += attempts == 1;
        wait_commit_done(0);
        wait_cycles(40);
        drain();
        watch_stop();

        // reads of u_bank0 row 101 against the commit's write of it
        row_writes(0, edges, rows);
        write_edge = -1;
        foreach (edges[i]) begin
          if (rows[i] == 101 && write_edge < 0) begin
            write_edge = edges[i];
          end
        end
        run_nearest = 1000;
        foreach (port_samples[i]) begin
          if (write_edge >= 0 && port_samples[i].bank == 0 && port_samples[i].kind == PORT_LOOKUP &&
              port_samples[i].row == 101) begin
            if (port_samples[i].clock_edge + 1 > write_edge) begin
              late_reads++;
            end else if (write_edge - port_samples[i].clock_edge - 1 < run_nearest) begin
              run_nearest = write_edge - port_samples[i].clock_edge - 1;
            end
          end
        end
        if (run_nearest < nearest) begin
          nearest = run_nearest;
        end
        note($sformatf("run %0d: COMMIT accepted at attempt %0d, row 101 written at edge %0d, last read with the old pointer %0d edges before",
                       run, attempts, write_edge, run_nearest));
      end
      log_results = 1'b0;
      observing = 1'b0;

      stale = 0;
      other = 0;
      foreach (result_log[i]) begin
        if (result_log[i].hit === 1'b1 && result_log[i].error === 1'b0 && result_log[i].action === 32'h0000_00F5) begin
          continue;
        end
        if (result_log[i].hit === 1'b0 && result_log[i].error === 1'b0 && result_log[i].action === 32'h0) begin
          continue;
        end
        if (result_log[i].action === 32'h0000_0099) begin
          stale++;
        end else begin
          other++;
        end
        if (stale + other <= 3) begin
          fail($sformatf("K255 sampled at cycle %0d got hit %0d error %0d action %08h", result_log[i].sampled,
                         result_log[i].hit, result_log[i].error, result_log[i].action));
        end
      end
      note($sformatf("%0d K255 results in 48 runs, COMMIT accepted at its first attempt in %0d; last read of u_bank0 row 101 with the old pointer %0d edges before its new write at the nearest, %0d reads after it; %0d results with action 99, %0d other wrong results",
                     result_log.size(), first_attempts, nearest, late_reads, stale, other));
      if (late_reads != 0 || stale != 0 || other != 0) begin
        fail($sformatf("%0d lookups read u_bank0 row 101 after the commit of bucket 9 wrote it, %0d K255 results returned bucket 9's action and %0d others were wrong",
                       late_reads, stale, other));
      end
    endtask

    // ----------------------------------------------------------------------
    // test=pending_tag_other_pair: a pair B winner whose {bank, row} equals pair A's tag

    task test_pending_tag_other_pair();
      key_t kb;
      key_t ka;
      rule_t rules[ENTRIES];
      int kept;
      int count;
      int wrong;

      bring_up();
      kb = find_key(45, 50, random_key(), '1);
      single_rule_row(rules, 0, kb, 7, 32'h0000_00B7);
      commit_rules(1, 50, rules, rows_word(17, 18, 0));
      expect_lookup(kb, 1'b1, 1'b0, 32'h0000_00B7, "KB before the commit of pair A");

      ka = find_key(44, -1, random_key(), '1);
      for (int e = 0; e < ENTRIES; e++) begin
        rules[e] = exact_rule(ka ^ 112'(e), 3 + e, 32'h0000_00A3 + (e << 8));
      end
      load_row(0, rules);
      stage_actions(rules);
      write_register(ADDR_COMMIT_ROWS, rows_word(17, 20, 0));

      note("KB in every cycle while pair A commits bucket 44 into u_bank0 row 17");
      result_log = {};
      log_results = 1'b1;
      start_traffic({kb}, ORDER_RANDOM);
      wait_cycles(40);
      write_expect(ADDR_COMMAND, command_word(OP_COMMIT, 0, 0, 0, 44), 1'b0, "COMMIT");
      wait_commit_done(0);
      wait_cycles(40);
      drain();
      log_results = 1'b0;
      last_bank_of(0, kept);
      if (kept != 0) begin
        fail("u_bank0 should take the offer while KB probes u_bank1 in every cycle");
      end
      count = 0;
      wrong = 0;
      foreach (result_log[i]) begin
        if (result_log[i].key == kb) begin
          count++;
          if (result_log[i].hit !== 1'b1 || result_log[i].error !== 1'b0 || result_log[i].action !== 32'h0000_00B7) begin
            wrong++;
            if (wrong <= 3) begin
              fail($sformatf("KB sampled at cycle %0d got hit %0d error %0d action %08h", result_log[i].sampled,
                             result_log[i].hit, result_log[i].error, result_log[i].action));
            end
          end
        end
      end
      note($sformatf("%0d KB results around the commit, %0d not B7", count, wrong));
    endtask

    // ----------------------------------------------------------------------
    // test=commit_reuse_at_done_e5: the old row committed again as soon as done is read

    task test_commit_reuse_at_done_e5();
      key_t keys[$];
      rule_t rules[ENTRIES];
      int free0[$];
      int free1[$];
      int old_row;
      int kept;
      int reused;
      int wrong;
      int x;
      int z;

      bring_up();
      result_log = {};
      log_results = 1'b1;
      reused = 0;
      for (int run = 0; run < 8; run++) begin
        x = 20 + run;
        z = 120 + run;
        bucket_keys(x, ENTRIES, keys);
        for (int e = 0; e < ENTRIES; e++) begin
          rules[e] = exact_rule(keys[e], 20 + e, 32'h0000_0010 + (run << 8) + e);
        end
        model.free_rows(0, 0, 255, free0);
        model.free_rows(1, 0, 255, free1);
        old_row = free0[$urandom_range(free0.size() - 1)];
        commit_rules(0, x, rules, rows_word(old_row, free1[$urandom_range(free1.size() - 1)], 0));

        // new actions for X while its keys probe the old row's bank in every cycle
        for (int e = 0; e < ENTRIES; e++) begin
          rules[e].action = 32'h0000_0020 + (run << 8) + e;
        end
        stage_actions(rules);
        write_register(ADDR_COMMIT_ROWS, free_commit_rows(0, 0));
        start_traffic(keys, ORDER_SEQUENTIAL);
        wait_cycles(30 + run);
        write_expect(ADDR_COMMAND, command_word(OP_COMMIT, 0, 0, 0, x), 1'b0, "COMMIT of X");
        wait_status(32'h4, 32'h0, 20, "offer of X taken");

        // Z keeps X's rules in the row buffer with actions 3x, in X's old row
        for (int e = 0; e < ENTRIES; e++) begin
          write_register(ADDR_ACTION + 4 * e, 32'h0000_0030 + (run << 8) + e);
        end
        model.free_rows(1, 0, 255, free1);
        write_register(ADDR_COMMIT_ROWS, rows_word(old_row, free1[$urandom_range(free1.size() - 1)], 0));
        wait_commit_done(0);
        write_expect(ADDR_COMMAND, command_word(OP_COMMIT, 0, 0, 0, z), 1'b0, "COMMIT of Z");
        wait_commit_done(0);
        wait_cycles(100);
        drain();
        last_bank_of(0, kept);
        reused += kept == 0;
        note($sformatf("run %0d: X in bucket %0d left bank 0 row %0d, Z kept in bank %0d", run, x, old_row, kept));
      end
      log_results = 1'b0;

      wrong = 0;
      foreach (result_log[i]) begin
        if (result_log[i].action[7:0] >= 8'h30 && result_log[i].action[7:0] <= 8'h34 && result_log[i].action[31:12] == 0) begin
          wrong++;
          if (wrong <= 3) begin
            fail($sformatf("key of X sampled at cycle %0d returned Z's action %08h", result_log[i].sampled,
                           result_log[i].action));
          end
        end
      end
      note($sformatf("%0d results of X's keys, %0d with Z's action; Z reused X's old row in %0d of 8 runs", result_log.size(),
                     wrong, reused));
      if (reused == 0) begin
        fail("Z never took X's old row, so the reuse was not tested");
      end
    endtask

    // ----------------------------------------------------------------------
    // test=pointer_neighbour_half: commits into the other half of a table row

    task test_pointer_neighbour_half();
      key_t k41;
      key_t k168;
      key_t other;
      rule_t rules[ENTRIES];
      int buckets[$];
      int count;
      int wrong;

      bring_up();
      k41 = find_key(41, -1, random_key(), '1);
      k168 = find_key(168, -1, random_key(), '1);
      single_rule_row(rules, 0, k41, 4, 32'h4100_0041);
      commit_rules(0, 41, rules, free_commit_rows(0, 0));
      single_rule_row(rules, 0, k168, 4, 32'h1680_0168);
      commit_rules(0, 168, rules, free_commit_rows(0, 1));
      clear_counters();

      note("K41 and K168 in turn while buckets 40 and 169 are committed");
      result_log = {};
      log_results = 1'b1;
      start_traffic({k41, k168}, ORDER_SEQUENTIAL);
      buckets = {40, 169};
      foreach (buckets[i]) begin
        wait_cycles(30);
        other = find_key(buckets[i], -1, random_key(), '1);
        single_rule_row(rules, 0, other, 4, 32'h5000_0000 + buckets[i]);
        commit_rules(0, buckets[i], rules, free_commit_rows(0, $urandom_range(1)));
      end
      wait_cycles(30);
      drain();
      log_results = 1'b0;
      count = 0;
      wrong = 0;
      foreach (result_log[i]) begin
        count++;
        if (result_log[i].hit !== 1'b1 || result_log[i].error !== 1'b0 ||
            result_log[i].action !== (result_log[i].key == k41 ? 32'h4100_0041 : 32'h1680_0168)) begin
          wrong++;
          if (wrong <= 3) begin
            fail($sformatf("K%0d sampled at cycle %0d got hit %0d error %0d action %08h",
                           result_log[i].key == k41 ? 41 : 168, result_log[i].sampled, result_log[i].hit,
                           result_log[i].error, result_log[i].action));
          end
        end
      end
      note($sformatf("%0d results of K41 and K168, %0d wrong", count, wrong));
      expect_counter(POINTER_CORRECTED, 0, "pointer errors corrected");
      expect_counter(POINTER_UNCORRECTABLE, 0, "pointer errors uncorrectable");
    endtask

    // ----------------------------------------------------------------------
    // test=e5_slot_map: entry slot 4 and the register map at five entries

    task test_e5_slot_map();
      key_t keys[$];
      key_t other;
      rule_t rules[ENTRIES];
      rule_t stray;
      logic [31:0] value;
      int unmapped[$];
      bit error;

      bring_up();
      read_register(ADDR_ID, value);
      if (value != 32'hAC1E_0105) begin
        fail($sformatf("ID reads %08h, expected AC1E0105", value));
      end
      write_expect(ADDR_ACTION + 16, 32'h4444_0004, 1'b0, "ACTION4 write");
      read_register(ADDR_ACTION + 16, value);
      if (value != 32'h4444_0004) begin
        fail($sformatf("ACTION4 reads %08h", value));
      end

      note("offsets 0x064 to 0x06C are unmapped");
      for (int e = 0; e < ENTRIES; e++) begin
        write_register(ADDR_ACTION + 4 * e, 32'hA000_0000 + e);
      end
      write_register(ADDR_DEFAULT_ACTION, 32'hDEF0_0014);
      unmapped = {'h064, 'h068, 'h06C};
      foreach (unmapped[i]) begin
        write_expect(unmapped[i], 32'hFFFF_FFFF, 1'b1, "write beyond ACTION4");
        ahb_read(unmapped[i], value, error);
        if (!error) begin
          fail($sformatf("read of %03h was accepted", unmapped[i]));
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        read_register(ADDR_ACTION + 4 * e, value);
        if (value != 32'hA000_0000 + e) begin
          fail($sformatf("ACTION%0d reads %08h after the unmapped writes", e, value));
        end
      end
      read_register(ADDR_DEFAULT_ACTION, value);
      if (value != 32'hDEF0_0014) begin
        fail($sformatf("DEFAULT_ACTION reads %08h after the unmapped writes", value));
      end

      note("LOAD of slots 5 to 7 is refused and leaves slots 0 to 4");
      bucket_keys(70, ENTRIES + 1, keys);
      for (int e = 0; e < ENTRIES; e++) begin
        rules[e] = exact_rule(keys[e], 10 + e, 32'h5100_0000 + e);
      end
      load_row(0, rules);
      stage_actions(rules);
      stray = exact_rule(keys[ENTRIES], 1, 32'h0);
      stage_entry(stray);
      for (int slot = 5; slot < 8; slot++) begin
        write_expect(ADDR_COMMAND, command_word(OP_LOAD, 0, slot), 1'b1, $sformatf("LOAD slot %0d", slot));
      end
      commit(0, 70, free_commit_rows(0, 0));
      wait_commit_done(0);
      for (int e = 0; e < ENTRIES; e++) begin
        expect_lookup(keys[e], 1'b1, 1'b0, 32'h5100_0000 + e, $sformatf("key of slot %0d", e));
      end
      expect_lookup(keys[ENTRIES], 1'b0, 1'b0, 32'hDEF0_0014, "key of the refused entry");

      note("a rule in slot 4 alone, and a tie between slots 3 and 4");
      other = find_key(71, -1, random_key(), '1);
      single_rule_row(rules, 4, other, 9, 32'h0000_0044);
      commit_rules(0, 71, rules, free_commit_rows(0, 0));
      expect_lookup(other, 1'b1, 1'b0, 32'h0000_0044, "rule in slot 4");
      other = find_key(72, -1, random_key(), '1);
      single_rule_row(rules, 4, other, 9, 32'h0000_0044);
      rules[3] = exact_rule(other, 9, 32'h0000_0033);
      commit_rules(0, 72, rules, free_commit_rows(0, 0));
      expect_lookup(other, 1'b1, 1'b0, 32'h0000_0033, "tie between slots 3 and 4");

      note("slot 4 loaded with two flipped bits");
      other = find_key(73, -1, random_key(), '1);
      single_rule_row(rules, 4, other, 9, 32'h0000_0044);
      for (int e = 0; e < ENTRIES - 1; e++) begin
        load_entry(0, e, rules[e]);
      end
      write_register(ADDR_INJECT, 32'h0301_0001);
      load_entry(0, ENTRIES - 1, rules[ENTRIES - 1]);
      write_register(ADDR_INJECT, 32'h0);
      stage_actions(rules);
      commit(0, 73, free_commit_rows(0, 0));
      wait_commit_done(0);
      clear_counters();
      for (int i = 0; i < 3; i++) begin
        expect_lookup(other, 1'b0, 1'b1, 32'hDEF0_0014, "key of the uncorrectable slot 4");
      end
      expect_counter(ENTRY_UNCORRECTABLE, 3, "uncorrectable row reads");

      note("one flipped action bit during the commit");
      bucket_keys(74, ENTRIES, keys);
      for (int e = 0; e < ENTRIES; e++) begin
        rules[e] = exact_rule(keys[e], 10 + e, 32'h7400_0000 + e);
      end
      load_row(0, rules);
      stage_actions(rules);
      write_register(ADDR_INJECT, 32'h0100_0003);
      commit(0, 74, free_commit_rows(0, 0));
      wait_commit_done(0);
      write_register(ADDR_INJECT, 32'h0);
      clear_counters();
      for (int e = 0; e < ENTRIES; e++) begin
        expect_lookup(keys[e], 1'b1, 1'b0, 32'h7400_0000 + e, $sformatf("key of slot %0d after the action error", e));
      end
      expect_counter(ACTION_CORRECTED, ENTRIES, "corrected action reads");
    endtask

    // ----------------------------------------------------------------------
    // test=review: the review's cases for sign-off's run list. Cases 1 and 9 need the partition
    // watch, case 2 fails on the RTL as it stands, and case 15 takes as long as test=capacity.

    task test_review();
      test_offer_bound_freed_rows();
      test_commit_release_fifth_write();
      test_inject_during_action_wait();
      test_action_write_during_fill();
      test_bring_up();
      test_row_buffer_stale_slot();
      test_fill_over_live_row();
      test_pending_tag_other_pair();
      test_commit_reuse_at_done_e5();
      test_pointer_neighbour_half();
      test_e5_slot_map();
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
      log_results = 1'b0;
      observing = 1'b0;
      ahb_transfers = 0;
      ahb_resets = 0;
      reset_request = 1'b1;
      reset_active = 1'b1;
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "basic";
      end
      $display("[0 ns] %s: start, E = %0d", test_name, ENTRIES);

      // start the hresetn watch before the first hclk edge
      if (test_name == "hreadyout_in_reset") begin
        reset_watch_case = "power-up";
        reset_watch_edges = 0;
        fork
          watch_hreadyout_in_reset();
        join_none
      end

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
        "offer_held_reset": test_offer_held_reset();
        "commit_rows_during_offer": test_commit_rows_during_offer();
        "test_mode": test_test_mode(2);
        "test_mode_one_edge_reset": test_test_mode(1);
        "reset_ahb": test_reset_ahb();
        "protocol": test_protocol();
        "hreset_data_phase": test_hreset_data_phase();
        "hreadyout_in_reset": test_hreadyout_in_reset();
        "review": test_review();
        "offer_alternating_banks": test_offer_alternating_banks();
        "offer_single_bank_held_rows": test_offer_single_bank_held_rows();
        "offer_bound_freed_rows": test_offer_bound_freed_rows();
        "commit_release_fifth_write": test_commit_release_fifth_write();
        "inject_during_action_wait": test_inject_during_action_wait();
        "action_write_during_fill": test_action_write_during_fill();
        "bring_up": test_bring_up();
        "row_buffer_stale_slot": test_row_buffer_stale_slot();
        "fill_over_live_row": test_fill_over_live_row();
        "pointer_init_drain": test_pointer_init_drain();
        "pending_tag_other_pair": test_pending_tag_other_pair();
        "commit_reuse_at_done_e5": test_commit_reuse_at_done_e5();
        "pointer_neighbour_half": test_pointer_neighbour_half();
        "e5_slot_map": test_e5_slot_map();
        "capacity_full": test_capacity(1'b1);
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
