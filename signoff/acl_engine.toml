# Lookup engine top sign-off
include = ["signoff/acl_engine.limits.toml", "signoff/acl_engine.sources.toml"]
design = "designs/acl_engine.json"

# The top holds four partitions and about seven times the partition's area, whose DRC alone took
# 49 minutes on 8 cores
patience = 4

[files]
synth = "build/acl_engine/synth.v"
odb = "build/acl_engine/final.odb"
gds = "build/acl_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_engine_shift.sdc"]

# Every port is driven by a four-times buffer and loaded with 5 fF
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Hardened bank partition, placed four times
[[macro]]
name = "acl_bank"
lef = "build/acl_bank/views/acl_bank.lef"
gds = "build/acl_bank/final.gds"
lib = { slow = "build/acl_bank/views/acl_bank_slow.lib", typical = "build/acl_bank/views/acl_bank_typical.lib", fast = "build/acl_bank/views/acl_bank_fast.lib" }

# SRAMs, with run-time Liberty copies whose internal power is removed
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/kit/fakeram_256x128.lib", typical = "build/kit/fakeram_256x128.lib", fast = "build/kit/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
lib = { slow = "build/kit/fakeram7_2048x39.lib", typical = "build/kit/fakeram7_2048x39.lib", fast = "build/kit/fakeram7_2048x39.lib" }
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/kit/fakeregfile_128x64.lib", typical = "build/kit/fakeregfile_128x64.lib", fast = "build/kit/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# Update handshake between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_update.u_ahb_slave.request", "u_update.u_handshake.answer"]
reason = "four-phase handshake: the request and answer levels each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_update.u_ahb_slave.request_address*", "u_update.u_ahb_slave.request_write", "u_update.u_ahb_slave.request_data*", "u_update.u_handshake.answer_error", "u_update.u_handshake.answer_data*"]
reason = "held constant while the request or answer is high, and captured only under the synchronized level"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset port, asynchronous to clk, passes a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer so that the tester controls the reset"

# AHB reset
[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "the AHB reset port, asserted asynchronously to hclk, reaches no register but the slave's two-flop synchronizer; one gate also takes it to the ahb_hreadyout port, to hold that high during reset"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer so that the tester controls the reset"

# AHB-Lite inputs that the slave does not need: every transfer is answered alike whatever its burst
# type or protection, and only the top bit of HTRANS tells an active transfer from IDLE and BUSY
[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "AHB-Lite signals the slave ignores by design: burst type and protection are not used (Interface, AHB-Lite interface), and HTRANS[1] alone separates NONSEQ and SEQ from IDLE and BUSY"

# Partition scan inputs in the functional mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "scan data, unused outside shift: inside each partition scan_in reaches only the scan input of the chain's first register, which scan_en = 0 deselects; shift mode times it against the shift clock"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the placement stage"

# The AHB reset is released synchronously to hclk and timed like the bus
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 0.800]

# Scan shift keeps the functional port budgets, against the 10 ns clocks
[[timing.port]]
name = ["p*_key*"]
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["p*_res*"]
modes = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# Scan ports, timed against the 10 ns shift clocks
[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]
