# Bump sources of acl_engine, written by scripts/bump_sources.tcl from build/acl_engine/pdn.odb
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [["M9", 26.800, 26.800], ["M9", 126.800, 26.800], ["M9", 226.800, 26.800], ["M9", 326.800, 26.800], ["M9", 426.800, 26.800], ["M9", 526.800, 26.800], ["M9", 626.800, 26.800], ["M9", 726.800, 26.800], ["M9", 826.800, 26.800], ["M9", 926.800, 26.800], ["M9", 1026.800, 26.800], ["M9", 1126.800, 26.800], ["M9", 76.800, 76.800], ["M9", 176.800, 76.800], ["M9", 276.800, 76.800], ["M9", 376.800, 76.800], ["M9", 476.800, 76.800], ["M9", 576.800, 76.800], ["M9", 676.800, 76.800], ["M9", 776.800, 76.800], ["M9", 876.800, 76.800], ["M9", 976.800, 76.800], ["M9", 1076.800, 76.800], ["M9", 1176.800, 76.800], ["M9", 26.800, 126.800], ["M9", 126.800, 126.800], ["M9", 226.800, 126.800], ["M9", 326.800, 126.800], ["M9", 426.800, 126.800], ["M9", 526.800, 126.800], ["M9", 626.800, 126.800], ["M9", 726.800, 126.800], ["M9", 826.800, 126.800], ["M9", 926.800, 126.800], ["M9", 1026.800, 126.800], ["M9", 1126.800, 126.800], ["M9", 76.800, 176.800], ["M9", 176.800, 176.800], ["M9", 276.800, 176.800], ["M9", 376.800, 176.800], ["M9", 476.800, 176.800], ["M9", 576.800, 176.800], ["M9", 676.800, 176.800], ["M9", 776.800, 176.800], ["M9", 876.800, 176.800], ["M9", 976.800, 176.800], ["M9", 1076.800, 176.800], ["M9", 1176.800, 176.800]]
sources.VSS = [["M9", 73.200, 23.200], ["M9", 173.200, 23.200], ["M9", 273.200, 23.200], ["M9", 373.200, 23.200], ["M9", 473.200, 23.200], ["M9", 573.200, 23.200], ["M9", 673.200, 23.200], ["M9", 773.200, 23.200], ["M9", 873.200, 23.200], ["M9", 973.200, 23.200], ["M9", 1073.200, 23.200], ["M9", 1173.200, 23.200], ["M9", 23.200, 73.200], ["M9", 123.200, 73.200], ["M9", 223.200, 73.200], ["M9", 323.200, 73.200], ["M9", 423.200, 73.200], ["M9", 523.200, 73.200], ["M9", 623.200, 73.200], ["M9", 723.200, 73.200], ["M9", 823.200, 73.200], ["M9", 923.200, 73.200], ["M9", 1023.200, 73.200], ["M9", 1123.200, 73.200], ["M9", 73.200, 123.200], ["M9", 173.200, 123.200], ["M9", 273.200, 123.200], ["M9", 373.200, 123.200], ["M9", 473.200, 123.200], ["M9", 573.200, 123.200], ["M9", 673.200, 123.200], ["M9", 773.200, 123.200], ["M9", 873.200, 123.200], ["M9", 973.200, 123.200], ["M9", 1073.200, 123.200], ["M9", 1173.200, 123.200], ["M9", 23.200, 173.200], ["M9", 123.200, 173.200], ["M9", 223.200, 173.200], ["M9", 323.200, 173.200], ["M9", 423.200, 173.200], ["M9", 523.200, 173.200], ["M9", 623.200, 173.200], ["M9", 723.200, 173.200], ["M9", 823.200, 173.200], ["M9", 923.200, 173.200], ["M9", 1023.200, 173.200], ["M9", 1123.200, 173.200]]
