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

  // Upsets for the bank SRAM models. Every SRAM row that holds word inverts the bits of
  // flips. Rows are found by their contents, not by SRAM name or address, so the same
  // request works on the RTL and on every netlist, and the word must be unique.
  typedef struct {
    logic [127:0] word;
    logic [127:0] flips;
  } upset_t;

  upset_t upsets[$];
  int upsets_planted = 0;

  // Hamming column of an entry code bit: its data column, a power of two for a check bit,
  // 0 for the parity bit
  function automatic int entry_column(int code_bit);
    if (code_bit < acl_pkg::ENTRY_DATA_W) begin
      return acl_pkg::secded_column(code_bit);
    end
    if (code_bit < acl_pkg::ENTRY_CODE_W - 1) begin
      return 1 << (code_bit - acl_pkg::ENTRY_DATA_W);
    end
    return 0;
  endfunction

  // Three entry code bits below limit with a syndrome that names no column, or one that
  // names a data bit. Either gives odd parity, so the first word is uncorrectable and the
  // second is corrected into a wrong entry. Returns 0 when no such bits are found.
  function automatic bit triple_bits(bit no_column, int limit, output int bits[3]);
    int syndrome;
    int last_column;
    last_column = acl_pkg::secded_column(acl_pkg::ENTRY_DATA_W - 1);
    for (int tries = 0; tries < 1000; tries++) begin
      bits[0] = $urandom_range(limit - 1);
      bits[1] = $urandom_range(limit - 1);
      if (bits[1] == bits[0]) begin
        continue;
      end
      for (int third = 0; third < limit; third++) begin
        if (third == bits[0] || third == bits[1]) begin
          continue;
        end
        syndrome = entry_column(bits[0]) ^ entry_column(bits[1]) ^ entry_column(third);
        if (no_column ? syndrome > last_column : (syndrome & (syndrome - 1)) != 0 && syndrome <= last_column) begin
          bits[2] = third;
          return 1'b1;
        end
      end
    end
    return 1'b0;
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
