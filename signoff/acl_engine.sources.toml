# Bump sources of acl_engine, written by scripts/bump_sources.tcl from build/acl_engine/pdn.odb
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [["M9", 26.800, 25.000], ["M9", 126.800, 25.000], ["M9", 226.800, 25.000], ["M9", 326.800, 25.000], ["M9", 426.800, 25.000], ["M9", 526.800, 25.000], ["M9", 626.800, 25.000], ["M9", 726.800, 25.000], ["M9", 826.800, 25.000], ["M9", 926.800, 25.000], ["M9", 1026.800, 25.000], ["M9", 1126.800, 25.000], ["M9", 76.800, 75.000], ["M9", 176.800, 75.000], ["M9", 276.800, 75.000], ["M9", 376.800, 75.000], ["M9", 476.800, 75.000], ["M9", 576.800, 75.000], ["M9", 676.800, 75.000], ["M9", 776.800, 75.000], ["M9", 876.800, 75.000], ["M9", 976.800, 75.000], ["M9", 1076.800, 75.000], ["M9", 1176.800, 75.000], ["M9", 26.800, 125.000], ["M9", 126.800, 125.000], ["M9", 226.800, 125.000], ["M9", 326.800, 125.000], ["M9", 426.800, 125.000], ["M9", 526.800, 125.000], ["M9", 626.800, 125.000], ["M9", 726.800, 125.000], ["M9", 826.800, 125.000], ["M9", 926.800, 125.000], ["M9", 1026.800, 125.000], ["M9", 1126.800, 125.000], ["M9", 76.800, 175.000], ["M9", 176.800, 175.000], ["M9", 276.800, 175.000], ["M9", 376.800, 175.000], ["M9", 476.800, 175.000], ["M9", 576.800, 175.000], ["M9", 676.800, 175.000], ["M9", 776.800, 175.000], ["M9", 876.800, 175.000], ["M9", 976.800, 175.000], ["M9", 1076.800, 175.000], ["M9", 1176.800, 175.000]]
sources.VSS = [["M9", 73.200, 25.000], ["M9", 173.200, 25.000], ["M9", 273.200, 25.000], ["M9", 373.200, 25.000], ["M9", 473.200, 25.000], ["M9", 573.200, 25.000], ["M9", 673.200, 25.000], ["M9", 773.200, 25.000], ["M9", 873.200, 25.000], ["M9", 973.200, 25.000], ["M9", 1073.200, 25.000], ["M9", 1173.200, 25.000], ["M9", 23.200, 75.000], ["M9", 123.200, 75.000], ["M9", 223.200, 75.000], ["M9", 323.200, 75.000], ["M9", 423.200, 75.000], ["M9", 523.200, 75.000], ["M9", 623.200, 75.000], ["M9", 723.200, 75.000], ["M9", 823.200, 75.000], ["M9", 923.200, 75.000], ["M9", 1023.200, 75.000], ["M9", 1123.200, 75.000], ["M9", 73.200, 125.000], ["M9", 173.200, 125.000], ["M9", 273.200, 125.000], ["M9", 373.200, 125.000], ["M9", 473.200, 125.000], ["M9", 573.200, 125.000], ["M9", 673.200, 125.000], ["M9", 773.200, 125.000], ["M9", 873.200, 125.000], ["M9", 973.200, 125.000], ["M9", 1073.200, 125.000], ["M9", 1173.200, 125.000], ["M9", 23.200, 175.000], ["M9", 123.200, 175.000], ["M9", 223.200, 175.000], ["M9", 323.200, 175.000], ["M9", 423.200, 175.000], ["M9", 523.200, 175.000], ["M9", 623.200, 175.000], ["M9", 723.200, 175.000], ["M9", 823.200, 175.000], ["M9", 923.200, 175.000], ["M9", 1023.200, 175.000], ["M9", 1123.200, 175.000]]
