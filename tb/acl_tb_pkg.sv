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
