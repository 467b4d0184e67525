// ACL engine testbench package
package acl_tb_pkg;

  // bank SRAM activity, kept by the SRAM models
  localparam int SRAM_SLOTS = 64;

  int sram_count = 0;
  string sram_names[SRAM_SLOTS];
  bit sram_window = 1'b0;
  longint sram_idle_cycles[SRAM_SLOTS];
  longint sram_read_cycles[SRAM_SLOTS];
  longint sram_write_cycles[SRAM_SLOTS];

  function automatic int sram_register(string name);
    int index;
    index = sram_count;
    if (index < SRAM_SLOTS) begin
      sram_names[index] = name;
      sram_idle_cycles[index] = 0;
      sram_read_cycles[index] = 0;
      sram_write_cycles[index] = 0;
      sram_count++;
    end
    return index;
  endfunction

  function automatic void sram_clear();
    sram_window = 1'b0;
    for (int i = 0; i < SRAM_SLOTS; i++) begin
      sram_idle_cycles[i] = 0;
      sram_read_cycles[i] = 0;
      sram_write_cycles[i] = 0;
    end
  endfunction

  // partition port samples, kept by the partition watch that make sim binds into acl_bank
  localparam int PORT_LOOKUP = 0;
  localparam int PORT_OFFER = 1;
  localparam int PORT_WROTE = 2;

  typedef struct {
    int bank;
    int kind;
    longint clock_edge;
    int row;
  } port_sample_t;

  int watch_count = 0;
  bit watch_on = 1'b0;
  port_sample_t port_samples[$];

  // bank number from an instance path such as acl_engine_tb.dut.u_bank2.u_watch
  function automatic int watch_register(string name);
    watch_count++;
    for (int i = 0; i + 6 < name.len(); i++) begin
      if (name.substr(i, i + 5) == "u_bank") begin
        return name[i + 6] - "0";
      end
    end
    return -1;
  endfunction

  function automatic void watch_sample(int bank, int kind, longint clock_edge, int row);
    port_sample_t sample;
    sample.bank = bank;
    sample.kind = kind;
    sample.clock_edge = clock_edge;
    sample.row = row;
    port_samples.push_back(sample);
  endfunction

  // rule of one entry slot
  typedef struct packed {
    logic [111:0] value;
    logic [111:0] mask;
    logic [11:0] priority_value;
    bit valid;
    logic [31:0] action;
  } rule_t;

  function automatic logic [111:0] random_key();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic rule_t exact_rule(logic [111:0] key, int priority_value, logic [31:0] action);
    rule_t rule;
    rule.value = key;
    rule.mask = '1;
    rule.priority_value = priority_value[11:0];
    rule.valid = 1'b1;
    rule.action = action;
    return rule;
  endfunction

  function automatic rule_t empty_rule();
    rule_t rule;
    rule = '0;
    return rule;
  endfunction

endpackage
