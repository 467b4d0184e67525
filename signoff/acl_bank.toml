# Bank partition sign-off
include = ["signoff/acl_bank.limits.toml", "signoff/acl_bank.sources.toml"]
design = "designs/acl_bank.json"

[files]
synth = "build/acl_bank/synth.v"
odb = "build/acl_bank/final.odb"
gds = "build/acl_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_bank_shift.sdc"]

# Port budgets from the top floorplan: spine registers up to about 560 um from the ports
[[timing.port]]
name = ["key*", "wr_*", "rst_n"]
input_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["slot_*", "res_*"]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The clock port is driven like every other input
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

# Bank SRAM, with the run-time Liberty copy whose internal power is removed
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/kit/fakeram_256x128.lib", typical = "build/kit/fakeram_256x128.lib", fast = "build/kit/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the placement stage"

# The partition's own bench drives its ports directly. It sees slot_wrote, which the top
# leaves open, and plants entry errors of any number of bits, where INJECT at the top plants
# at most two. It counts for coverage and mutants but not at a release.
[[extra_bench]]
top = "acl_bank_tb"
files = ["model/acl_model.sv", "tb/acl_tb_pkg.sv", "tb/acl_bank_tb.sv"]
plusargs = ["+test=offers", "+test=errors"]
timescale = "1ns/1ps"

# Top-level SRAMs, which the bench simulates around the partition
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
