# Bump sources of acl_engine, written by scripts/bump_sources.tcl from build/acl_engine/final.odb
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [["M9", 26.500, 26.500], ["M9", 126.500, 26.500], ["M9", 226.500, 26.500], ["M9", 326.500, 26.500], ["M9", 426.500, 26.500], ["M9", 526.500, 26.500], ["M9", 626.500, 26.500], ["M9", 726.500, 26.500], ["M9", 826.500, 26.500], ["M9", 926.500, 26.500], ["M9", 1026.500, 26.500], ["M9", 1126.500, 26.500], ["M9", 76.500, 76.500], ["M9", 176.500, 76.500], ["M9", 276.500, 76.500], ["M9", 376.500, 76.500], ["M9", 476.500, 76.500], ["M9", 576.500, 76.500], ["M9", 676.500, 76.500], ["M9", 776.500, 76.500], ["M9", 876.500, 76.500], ["M9", 976.500, 76.500], ["M9", 1076.500, 76.500], ["M9", 1176.500, 76.500], ["M9", 26.500, 126.500], ["M9", 126.500, 126.500], ["M9", 226.500, 126.500], ["M9", 326.500, 126.500], ["M9", 426.500, 126.500], ["M9", 526.500, 126.500], ["M9", 626.500, 126.500], ["M9", 726.500, 126.500], ["M9", 826.500, 126.500], ["M9", 926.500, 126.500], ["M9", 1026.500, 126.500], ["M9", 1126.500, 126.500], ["M9", 76.500, 176.500], ["M9", 176.500, 176.500], ["M9", 276.500, 176.500], ["M9", 376.500, 176.500], ["M9", 476.500, 176.500], ["M9", 576.500, 176.500], ["M9", 676.500, 176.500], ["M9", 776.500, 176.500], ["M9", 876.500, 176.500], ["M9", 976.500, 176.500], ["M9", 1076.500, 176.500], ["M9", 1176.500, 176.500]]
sources.VSS = [["M9", 73.500, 23.500], ["M9", 173.500, 23.500], ["M9", 273.500, 23.500], ["M9", 373.500, 23.500], ["M9", 473.500, 23.500], ["M9", 573.500, 23.500], ["M9", 673.500, 23.500], ["M9", 773.500, 23.500], ["M9", 873.500, 23.500], ["M9", 973.500, 23.500], ["M9", 1073.500, 23.500], ["M9", 1173.500, 23.500], ["M9", 23.500, 73.500], ["M9", 123.500, 73.500], ["M9", 223.500, 73.500], ["M9", 323.500, 73.500], ["M9", 423.500, 73.500], ["M9", 523.500, 73.500], ["M9", 623.500, 73.500], ["M9", 723.500, 73.500], ["M9", 823.500, 73.500], ["M9", 923.500, 73.500], ["M9", 1023.500, 73.500], ["M9", 1123.500, 73.500], ["M9", 73.500, 123.500], ["M9", 173.500, 123.500], ["M9", 273.500, 123.500], ["M9", 373.500, 123.500], ["M9", 473.500, 123.500], ["M9", 573.500, 123.500], ["M9", 673.500, 123.500], ["M9", 773.500, 123.500], ["M9", 873.500, 123.500], ["M9", 973.500, 123.500], ["M9", 1073.500, 123.500], ["M9", 1173.500, 123.500], ["M9", 23.500, 173.500], ["M9", 123.500, 173.500], ["M9", 223.500, 173.500], ["M9", 323.500, 173.500], ["M9", 423.500, 173.500], ["M9", 523.500, 173.500], ["M9", 623.500, 173.500], ["M9", 723.500, 173.500], ["M9", 823.500, 173.500], ["M9", 923.500, 173.500], ["M9", 1023.500, 173.500], ["M9", 1123.500, 173.500]]
