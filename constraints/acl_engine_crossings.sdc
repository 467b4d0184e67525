# Lookup engine crossings between clk and hclk

# The update handshake holds its address and data while the request (or the answer) is high, and
# the far side samples them only after two synchronizer stages. Bound every crossing path to one
# period of the faster clock, so each bit settles before the synchronized request can use it. The
# two clocks are asynchronous, so a hold check between them has no meaning.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold relation between the asynchronous clocks, as above
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# No hold relation between the asynchronous clocks, as above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
