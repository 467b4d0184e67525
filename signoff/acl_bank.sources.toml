# Sources of acl_bank where the top's M7 straps land, the same in every copy,
# written by scripts/bump_sources.tcl from build/acl_engine/final.odb
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [["M6", 103.392, 100.257], ["M6", 103.392, 102.117], ["M6", 103.392, 105.657], ["M6", 103.392, 107.517], ["M6", 103.392, 111.057], ["M6", 103.392, 112.917], ["M6", 103.392, 116.457], ["M6", 103.392, 118.317], ["M6", 103.392, 121.857], ["M6", 103.392, 123.717], ["M6", 103.392, 127.257], ["M6", 103.392, 129.117], ["M6", 103.392, 13.857], ["M6", 103.392, 132.657], ["M6", 103.392, 19.257], ["M6", 103.392, 24.657], ["M6", 103.392, 3.057], ["M6", 103.392, 30.057], ["M6", 103.392, 35.457], ["M6", 103.392, 40.857], ["M6", 103.392, 46.257], ["M6", 103.392, 51.657], ["M6", 103.392, 53.517], ["M6", 103.392, 57.057], ["M6", 103.392, 58.917], ["M6", 103.392, 62.457], ["M6", 103.392, 64.317], ["M6", 103.392, 67.857], ["M6", 103.392, 69.717], ["M6", 103.392, 73.257], ["M6", 103.392, 75.117], ["M6", 103.392, 78.657], ["M6", 103.392, 8.457], ["M6", 103.392, 80.517], ["M6", 103.392, 84.057], ["M6", 103.392, 85.917], ["M6", 103.392, 89.457], ["M6", 103.392, 91.317], ["M6", 103.392, 94.857], ["M6", 103.392, 96.717], ["M6", 114.144, 100.257], ["M6", 114.144, 102.117], ["M6", 114.144, 105.657], ["M6", 114.144, 107.517], ["M6", 114.144, 111.057], ["M6", 114.144, 112.917], ["M6", 114.144, 116.457], ["M6", 114.144, 118.317], ["M6", 114.144, 121.857], ["M6", 114.144, 123.717], ["M6", 114.144, 127.257], ["M6", 114.144, 129.117], ["M6", 114.144, 13.857], ["M6", 114.144, 132.657], ["M6", 114.144, 19.257], ["M6", 114.144, 24.657], ["M6", 114.144, 3.057], ["M6", 114.144, 30.057], ["M6", 114.144, 35.457], ["M6", 114.144, 40.857], ["M6", 114.144, 46.257], ["M6", 114.144, 51.657], ["M6", 114.144, 53.517], ["M6", 114.144, 57.057], ["M6", 114.144, 58.917], ["M6", 114.144, 62.457], ["M6", 114.144, 64.317], ["M6", 114.144, 67.857], ["M6", 114.144, 69.717], ["M6", 114.144, 73.257], ["M6", 114.144, 75.117], ["M6", 114.144, 78.657], ["M6", 114.144, 8.457], ["M6", 114.144, 80.517], ["M6", 114.144, 84.057], ["M6", 114.144, 85.917], ["M6", 114.144, 89.457], ["M6", 114.144, 91.317], ["M6", 114.144, 94.857], ["M6", 114.144, 96.717], ["M6", 124.896, 100.257], ["M6", 124.896, 102.117], ["M6", 124.896, 105.657], ["M6", 124.896, 107.517], ["M6", 124.896, 111.057], ["M6", 124.896, 112.917], ["M6", 124.896, 116.457], ["M6", 124.896, 118.317], ["M6", 124.896, 121.857], ["M6", 124.896, 123.717], ["M6", 124.896, 127.257], ["M6", 124.896, 129.117], ["M6", 124.896, 13.857], ["M6", 124.896, 132.657], ["M6", 124.896, 19.257], ["M6", 124.896, 24.657], ["M6", 124.896, 3.057], ["M6", 124.896, 30.057], ["M6", 124.896, 35.457], ["M6", 124.896, 40.857], ["M6", 124.896, 46.257], ["M6", 124.896, 51.657], ["M6", 124.896, 53.517], ["M6", 124.896, 57.057], ["M6", 124.896, 58.917], ["M6", 124.896, 62.457], ["M6", 124.896, 64.317], ["M6", 124.896, 67.857], ["M6", 124.896, 69.717], ["M6", 124.896, 73.257], ["M6", 124.896, 75.117], ["M6", 124.896, 78.657], ["M6", 124.896, 8.457], ["M6", 124.896, 80.517], ["M6", 124.896, 84.057], ["M6", 124.896, 85.917], ["M6", 124.896, 89.457], ["M6", 124.896, 91.317], ["M6", 124.896, 94.857], ["M6", 124.896, 96.717], ["M6", 135.648, 100.257], ["M6", 135.648, 102.117], ["M6", 135.648, 105.657], ["M6", 135.648, 107.517], ["M6", 135.648, 111.057], ["M6", 135.648, 112.917], ["M6", 135.648, 116.457], ["M6", 135.648, 118.317], ["M6", 135.648, 121.857], ["M6", 135.648, 123.717], ["M6", 135.648, 127.257], ["M6", 135.648, 129.117], ["M6", 135.648, 13.857], ["M6", 135.648, 132.657], ["M6", 135.648, 19.257], ["M6", 135.648, 24.657], ["M6", 135.648, 3.057], ["M6", 135.648, 30.057], ["M6", 135.648, 35.457], ["M6", 135.648, 40.857], ["M6", 135.648, 46.257], ["M6", 135.648, 51.657], ["M6", 135.648, 53.517], ["M6", 135.648, 57.057], ["M6", 135.648, 58.917], ["M6", 135.648, 62.457], ["M6", 135.648, 64.317], ["M6", 135.648, 67.857], ["M6", 135.648, 69.717], ["M6", 135.648, 73.257], ["M6", 135.648, 75.117], ["M6", 135.648, 78.657], ["M6", 135.648, 8.457], ["M6", 135.648, 80.517], ["M6", 135.648, 84.057], ["M6", 135.648, 85.917], ["M6", 135.648, 89.457], ["M6", 135.648, 91.317], ["M6", 135.648, 94.857], ["M6", 135.648, 96.717], ["M6", 146.400, 100.257], ["M6", 146.400, 102.117], ["M6", 146.400, 105.657], ["M6", 146.400, 107.517], ["M6", 146.400, 111.057], ["M6", 146.400, 112.917], ["M6", 146.400, 116.457], ["M6", 146.400, 118.317], ["M6", 146.400, 121.857], ["M6", 146.400, 123.717], ["M6", 146.400, 127.257], ["M6", 146.400, 129.117], ["M6", 146.400, 13.857], ["M6", 146.400, 132.657], ["M6", 146.400, 19.257], ["M6", 146.400, 24.657], ["M6", 146.400, 3.057], ["M6", 146.400, 30.057], ["M6", 146.400, 35.457], ["M6", 146.400, 40.857], ["M6", 146.400, 46.257], ["M6", 146.400, 51.657], ["M6", 146.400, 53.517], ["M6", 146.400, 57.057], ["M6", 146.400, 58.917], ["M6", 146.400, 62.457], ["M6", 146.400, 64.317], ["M6", 146.400, 67.857], ["M6", 146.400, 69.717], ["M6", 146.400, 73.257], ["M6", 146.400, 75.117], ["M6", 146.400, 78.657], ["M6", 146.400, 8.457], ["M6", 146.400, 80.517], ["M6", 146.400, 84.057], ["M6", 146.400, 85.917], ["M6", 146.400, 89.457], ["M6", 146.400, 91.317], ["M6", 146.400, 94.857], ["M6", 146.400, 96.717], ["M6", 157.152, 100.257], ["M6", 157.152, 102.117], ["M6", 157.152, 105.657], ["M6", 157.152, 107.517], ["M6", 157.152, 111.057], ["M6", 157.152, 112.917], ["M6", 157.152, 116.457], ["M6", 157.152, 118.317], ["M6", 157.152, 121.857], ["M6", 157.152, 123.717], ["M6", 157.152, 127.257], ["M6", 157.152, 129.117], ["M6", 157.152, 13.857], ["M6", 157.152, 132.657], ["M6", 157.152, 19.257], ["M6", 157.152, 24.657], ["M6", 157.152, 3.057], ["M6", 157.152, 30.057], ["M6", 157.152, 35.457], ["M6", 157.152, 40.857], ["M6", 157.152, 46.257], ["M6", 157.152, 51.657], ["M6", 157.152, 53.517], ["M6", 157.152, 57.057], ["M6", 157.152, 58.917], ["M6", 157.152, 62.457], ["M6", 157.152, 64.317], ["M6", 157.152, 67.857], ["M6", 157.152, 69.717], ["M6", 157.152, 73.257], ["M6", 157.152, 75.117], ["M6", 157.152, 78.657], ["M6", 157.152, 8.457], ["M6", 157.152, 80.517], ["M6", 157.152, 84.057], ["M6", 157.152, 85.917], ["M6", 157.152, 89.457], ["M6", 157.152, 91.317], ["M6", 157.152, 94.857], ["M6", 157.152, 96.717], ["M6", 167.904, 100.257], ["M6", 167.904, 102.117], ["M6", 167.904, 105.657], ["M6", 167.904, 107.517], ["M6", 167.904, 111.057], ["M6", 167.904, 112.917], ["M6", 167.904, 116.457], ["M6", 167.904, 118.317], ["M6", 167.904, 121.857], ["M6", 167.904, 123.717], ["M6", 167.904, 127.257], ["M6", 167.904, 129.117], ["M6", 167.904, 13.857], ["M6", 167.904, 132.657], ["M6", 167.904, 19.257], ["M6", 167.904, 24.657], ["M6", 167.904, 3.057], ["M6", 167.904, 30.057], ["M6", 167.904, 35.457], ["M6", 167.904, 40.857], ["M6", 167.904, 46.257], ["M6", 167.904, 51.657], ["M6", 167.904, 53.517], ["M6", 167.904, 57.057], ["M6", 167.904, 58.917], ["M6", 167.904, 62.457], ["M6", 167.904, 64.317], ["M6", 167.904, 67.857], ["M6", 167.904, 69.717], ["M6", 167.904, 73.257], ["M6", 167.904, 75.117], ["M6", 167.904, 78.657], ["M6", 167.904, 8.457], ["M6", 167.904, 80.517], ["M6", 167.904, 84.057], ["M6", 167.904, 85.917], ["M6", 167.904, 89.457], ["M6", 167.904, 91.317], ["M6", 167.904, 94.857], ["M6", 167.904, 96.717], ["M6", 17.376, 100.257], ["M6", 17.376, 102.117], ["M6", 17.376, 105.657], ["M6", 17.376, 107.517], ["M6", 17.376, 111.057], ["M6", 17.376, 112.917], ["M6", 17.376, 116.457], ["M6", 17.376, 118.317], ["M6", 17.376, 121.857], ["M6", 17.376, 123.717], ["M6", 17.376, 127.257], ["M6", 17.376, 129.117], ["M6", 17.376, 13.857], ["M6", 17.376, 132.657], ["M6", 17.376, 19.257], ["M6", 17.376, 24.657], ["M6", 17.376, 3.057], ["M6", 17.376, 30.057], ["M6", 17.376, 35.457], ["M6", 17.376, 40.857], ["M6", 17.376, 46.257], ["M6", 17.376, 51.657], ["M6", 17.376, 53.517], ["M6", 17.376, 57.057], ["M6", 17.376, 58.917], ["M6", 17.376, 62.457], ["M6", 17.376, 64.317], ["M6", 17.376, 67.857], ["M6", 17.376, 69.717], ["M6", 17.376, 73.257], ["M6", 17.376, 75.117], ["M6", 17.376, 78.657], ["M6", 17.376, 8.457], ["M6", 17.376, 80.517], ["M6", 17.376, 84.057], ["M6", 17.376, 85.917], ["M6", 17.376, 89.457], ["M6", 17.376, 91.317], ["M6", 17.376, 94.857], ["M6", 17.376, 96.717], ["M6", 178.656, 100.257], ["M6", 178.656, 102.117], ["M6", 178.656, 105.657], ["M6", 178.656, 107.517], ["M6", 178.656, 111.057], ["M6", 178.656, 112.917], ["M6", 178.656, 116.457], ["M6", 178.656, 118.317], ["M6", 178.656, 121.857], ["M6", 178.656, 123.717], ["M6", 178.656, 127.257], ["M6", 178.656, 129.117], ["M6", 178.656, 13.857], ["M6", 178.656, 132.657], ["M6", 178.656, 19.257], ["M6", 178.656, 24.657], ["M6", 178.656, 3.057], ["M6", 178.656, 30.057], ["M6", 178.656, 35.457], ["M6", 178.656, 40.857], ["M6", 178.656, 46.257], ["M6", 178.656, 51.657], ["M6", 178.656, 53.517], ["M6", 178.656, 57.057], ["M6", 178.656, 58.917], ["M6", 178.656, 62.457], ["M6", 178.656, 64.317], ["M6", 178.656, 67.857], ["M6", 178.656, 69.717], ["M6", 178.656, 73.257], ["M6", 178.656, 75.117], ["M6", 178.656, 78.657], ["M6", 178.656, 8.457], ["M6", 178.656, 80.517], ["M6", 178.656, 84.057], ["M6", 178.656, 85.917], ["M6", 178.656, 89.457], ["M6", 178.656, 91.317], ["M6", 178.656, 94.857], ["M6", 178.656, 96.717], ["M6", 189.408, 100.257], ["M6", 189.408, 102.117], ["M6", 189.408, 105.657], ["M6", 189.408, 107.517], ["M6", 189.408, 111.057], ["M6", 189.408, 112.917], ["M6", 189.408, 116.457], ["M6", 189.408, 118.317], ["M6", 189.408, 121.857], ["M6", 189.408, 123.717], ["M6", 189.408, 127.257], ["M6", 189.408, 129.117], ["M6", 189.408, 13.857], ["M6", 189.408, 132.657], ["M6", 189.408, 19.257], ["M6", 189.408, 24.657], ["M6", 189.408, 3.057], ["M6", 189.408, 30.057], ["M6", 189.408, 35.457], ["M6", 189.408, 40.857], ["M6", 189.408, 46.257], ["M6", 189.408, 51.657], ["M6", 189.408, 53.517], ["M6", 189.408, 57.057], ["M6", 189.408, 58.917], ["M6", 189.408, 62.457], ["M6", 189.408, 64.317], ["M6", 189.408, 67.857], ["M6", 189.408, 69.717], ["M6", 189.408, 73.257], ["M6", 189.408, 75.117], ["M6", 189.408, 78.657], ["M6", 189.408, 8.457], ["M6", 189.408, 80.517], ["M6", 189.408, 84.057], ["M6", 189.408, 85.917], ["M6", 189.408, 89.457], ["M6", 189.408, 91.317], ["M6", 189.408, 94.857], ["M6", 189.408, 96.717], ["M6", 200.160, 100.257], ["M6", 200.160, 102.117], ["M6", 200.160, 105.657], ["M6", 200.160, 107.517], ["M6", 200.160, 111.057], ["M6", 200.160, 112.917], ["M6", 200.160, 116.457], ["M6", 200.160, 118.317], ["M6", 200.160, 121.857], ["M6", 200.160, 123.717], ["M6", 200.160, 127.257], ["M6", 200.160, 129.117], ["M6", 200.160, 13.857], ["M6", 200.160, 132.657], ["M6", 200.160, 19.257], ["M6", 200.160, 24.657], ["M6", 200.160, 3.057], ["M6", 200.160, 30.057], ["M6", 200.160, 35.457], ["M6", 200.160, 40.857], ["M6", 200.160, 46.257], ["M6", 200.160, 51.657], ["M6", 200.160, 53.517], ["M6", 200.160, 57.057], ["M6", 200.160, 58.917], ["M6", 200.160, 62.457], ["M6", 200.160, 64.317], ["M6", 200.160, 67.857], ["M6", 200.160, 69.717], ["M6", 200.160, 73.257], ["M6", 200.160, 75.117], ["M6", 200.160, 78.657], ["M6", 200.160, 8.457], ["M6", 200.160, 80.517], ["M6", 200.160, 84.057], ["M6", 200.160, 85.917], ["M6", 200.160, 89.457], ["M6", 200.160, 91.317], ["M6", 200.160, 94.857], ["M6", 200.160, 96.717], ["M6", 210.912, 100.257], ["M6", 210.912, 102.117], ["M6", 210.912, 105.657], ["M6", 210.912, 107.517], ["M6", 210.912, 111.057], ["M6", 210.912, 112.917], ["M6", 210.912, 116.457], ["M6", 210.912, 118.317], ["M6", 210.912, 121.857], ["M6", 210.912, 123.717], ["M6", 210.912, 127.257], ["M6", 210.912, 129.117], ["M6", 210.912, 13.857], ["M6", 210.912, 132.657], ["M6", 210.912, 19.257], ["M6", 210.912, 24.657], ["M6", 210.912, 3.057], ["M6", 210.912, 30.057], ["M6", 210.912, 35.457], ["M6", 210.912, 40.857], ["M6", 210.912, 46.257], ["M6", 210.912, 51.657], ["M6", 210.912, 53.517], ["M6", 210.912, 57.057], ["M6", 210.912, 58.917], ["M6", 210.912, 62.457], ["M6", 210.912, 64.317], ["M6", 210.912, 67.857], ["M6", 210.912, 69.717], ["M6", 210.912, 73.257], ["M6", 210.912, 75.117], ["M6", 210.912, 78.657], ["M6", 210.912, 8.457], ["M6", 210.912, 80.517], ["M6", 210.912, 84.057], ["M6", 210.912, 85.917], ["M6", 210.912, 89.457], ["M6", 210.912, 91.317], ["M6", 210.912, 94.857], ["M6", 210.912, 96.717], ["M6", 221.664, 100.257], ["M6", 221.664, 102.117], ["M6", 221.664, 105.657], ["M6", 221.664, 107.517], ["M6", 221.664, 111.057], ["M6", 221.664, 112.917], ["M6", 221.664, 116.457], ["M6", 221.664, 118.317], ["M6", 221.664, 121.857], ["M6", 221.664, 123.717], ["M6", 221.664, 127.257], ["M6", 221.664, 129.117], ["M6", 221.664, 13.857], ["M6", 221.664, 132.657], ["M6", 221.664, 19.257], ["M6", 221.664, 24.657], ["M6", 221.664, 3.057], ["M6", 221.664, 30.057], ["M6", 221.664, 35.457], ["M6", 221.664, 40.857], ["M6", 221.664, 46.257], ["M6", 221.664, 51.657], ["M6", 221.664, 53.517], ["M6", 221.664, 57.057], ["M6", 221.664, 58.917], ["M6", 221.664, 62.457], ["M6", 221.664, 64.317], ["M6", 221.664, 67.857], ["M6", 221.664, 69.717], ["M6", 221.664, 73.257], ["M6", 221.664, 75.117], ["M6", 221.664, 78.657], ["M6", 221.664, 8.457], ["M6", 221.664, 80.517], ["M6", 221.664, 84.057], ["M6", 221.664, 85.917], ["M6", 221.664, 89.457], ["M6", 221.664, 91.317], ["M6", 221.664, 94.857], ["M6", 221.664, 96.717], ["M6", 232.416, 100.257], ["M6", 232.416, 102.117], ["M6", 232.416, 105.657], ["M6", 232.416, 107.517], ["M6", 232.416, 111.057], ["M6", 232.416, 112.917], ["M6", 232.416, 116.457], ["M6", 232.416, 118.317], ["M6", 232.416, 121.857], ["M6", 232.416, 123.717], ["M6", 232.416, 127.257], ["M6", 232.416, 129.117], ["M6", 232.416, 13.857], ["M6", 232.416, 132.657], ["M6", 232.416, 19.257], ["M6", 232.416, 24.657], ["M6", 232.416, 3.057], ["M6", 232.416, 30.057], ["M6", 232.416, 35.457], ["M6", 232.416, 40.857], ["M6", 232.416, 46.257], ["M6", 232.416, 51.657], ["M6", 232.416, 53.517], ["M6", 232.416, 57.057], ["M6", 232.416, 58.917], ["M6", 232.416, 62.457], ["M6", 232.416, 64.317], ["M6", 232.416, 67.857], ["M6", 232.416, 69.717], ["M6", 232.416, 73.257], ["M6", 232.416, 75.117], ["M6", 232.416, 78.657], ["M6", 232.416, 8.457], ["M6", 232.416, 80.517], ["M6", 232.416, 84.057], ["M6", 232.416, 85.917], ["M6", 232.416, 89.457], ["M6", 232.416, 91.317], ["M6", 232.416, 94.857], ["M6", 232.416, 96.717], ["M6", 243.168, 100.257], ["M6", 243.168, 102.117], ["M6", 243.168, 105.657], ["M6", 243.168, 107.517], ["M6", 243.168, 111.057], ["M6", 243.168, 112.917], ["M6", 243.168, 116.457], ["M6", 243.168, 118.317], ["M6", 243.168, 121.857], ["M6", 243.168, 123.717], ["M6", 243.168, 127.257], ["M6", 243.168, 129.117], ["M6", 243.168, 13.857], ["M6", 243.168, 132.657], ["M6", 243.168, 19.257], ["M6", 243.168, 24.657], ["M6", 243.168, 3.057], ["M6", 243.168, 30.057], ["M6", 243.168, 35.457], ["M6", 243.168, 40.857], ["M6", 243.168, 46.257], ["M6", 243.168, 51.657], ["M6", 243.168, 53.517], ["M6", 243.168, 57.057], ["M6", 243.168, 58.917], ["M6", 243.168, 62.457], ["M6", 243.168, 64.317], ["M6", 243.168, 67.857], ["M6", 243.168, 69.717], ["M6", 243.168, 73.257], ["M6", 243.168, 75.117], ["M6", 243.168, 78.657], ["M6", 243.168, 8.457], ["M6", 243.168, 80.517], ["M6", 243.168, 84.057], ["M6", 243.168, 85.917], ["M6", 243.168, 89.457], ["M6", 243.168, 91.317], ["M6", 243.168, 94.857], ["M6", 243.168, 96.717], ["M6", 253.920, 100.257], ["M6", 253.920, 102.117], ["M6", 253.920, 105.657], ["M6", 253.920, 107.517], ["M6", 253.920, 111.057], ["M6", 253.920, 112.917], ["M6", 253.920, 116.457], ["M6", 253.920, 118.317], ["M6", 253.920, 121.857], ["M6", 253.920, 123.717], ["M6", 253.920, 127.257], ["M6", 253.920, 129.117], ["M6", 253.920, 13.857], ["M6", 253.920, 132.657], ["M6", 253.920, 19.257], ["M6", 253.920, 24.657], ["M6", 253.920, 3.057], ["M6", 253.920, 30.057], ["M6", 253.920, 35.457], ["M6", 253.920, 40.857], ["M6", 253.920, 46.257], ["M6", 253.920, 51.657], ["M6", 253.920, 53.517], ["M6", 253.920, 57.057], ["M6", 253.920, 58.917], ["M6", 253.920, 62.457], ["M6", 253.920, 64.317], ["M6", 253.920, 67.857], ["M6", 253.920, 69.717], ["M6", 253.920, 73.257], ["M6", 253.920, 75.117], ["M6", 253.920, 78.657], ["M6", 253.920, 8.457], ["M6", 253.920, 80.517], ["M6", 253.920, 84.057], ["M6", 253.920, 85.917], ["M6", 253.920, 89.457], ["M6", 253.920, 91.317], ["M6", 253.920, 94.857], ["M6", 253.920, 96.717], ["M6", 28.128, 100.257], ["M6", 28.128, 102.117], ["M6", 28.128, 105.657], ["M6", 28.128, 107.517], ["M6", 28.128, 111.057], ["M6", 28.128, 112.917], ["M6", 28.128, 116.457], ["M6", 28.128, 118.317], ["M6", 28.128, 121.857], ["M6", 28.128, 123.717], ["M6", 28.128, 127.257], ["M6", 28.128, 129.117], ["M6", 28.128, 13.857], ["M6", 28.128, 132.657], ["M6", 28.128, 19.257], ["M6", 28.128, 24.657], ["M6", 28.128, 3.057], ["M6", 28.128, 30.057], ["M6", 28.128, 35.457], ["M6", 28.128, 40.857], ["M6", 28.128, 46.257], ["M6", 28.128, 51.657], ["M6", 28.128, 53.517], ["M6", 28.128, 57.057], ["M6", 28.128, 58.917], ["M6", 28.128, 62.457], ["M6", 28.128, 64.317], ["M6", 28.128, 67.857], ["M6", 28.128, 69.717], ["M6", 28.128, 73.257], ["M6", 28.128, 75.117], ["M6", 28.128, 78.657], ["M6", 28.128, 8.457], ["M6", 28.128, 80.517], ["M6", 28.128, 84.057], ["M6", 28.128, 85.917], ["M6", 28.128, 89.457], ["M6", 28.128, 91.317], ["M6", 28.128, 94.857], ["M6", 28.128, 96.717], ["M6", 38.880, 100.257], ["M6", 38.880, 102.117], ["M6", 38.880, 105.657], ["M6", 38.880, 107.517], ["M6", 38.880, 111.057], ["M6", 38.880, 112.917], ["M6", 38.880, 116.457], ["M6", 38.880, 118.317], ["M6", 38.880, 121.857], ["M6", 38.880, 123.717], ["M6", 38.880, 127.257], ["M6", 38.880, 129.117], ["M6", 38.880, 13.857], ["M6", 38.880, 132.657], ["M6", 38.880, 19.257], ["M6", 38.880, 24.657], ["M6", 38.880, 3.057], ["M6", 38.880, 30.057], ["M6", 38.880, 35.457], ["M6", 38.880, 40.857], ["M6", 38.880, 46.257], ["M6", 38.880, 51.657], ["M6", 38.880, 53.517], ["M6", 38.880, 57.057], ["M6", 38.880, 58.917], ["M6", 38.880, 62.457], ["M6", 38.880, 64.317], ["M6", 38.880, 67.857], ["M6", 38.880, 69.717], ["M6", 38.880, 73.257], ["M6", 38.880, 75.117], ["M6", 38.880, 78.657], ["M6", 38.880, 8.457], ["M6", 38.880, 80.517], ["M6", 38.880, 84.057], ["M6", 38.880, 85.917], ["M6", 38.880, 89.457], ["M6", 38.880, 91.317], ["M6", 38.880, 94.857], ["M6", 38.880, 96.717], ["M6", 49.632, 100.257], ["M6", 49.632, 102.117], ["M6", 49.632, 105.657], ["M6", 49.632, 107.517], ["M6", 49.632, 111.057], ["M6", 49.632, 112.917], ["M6", 49.632, 116.457], ["M6", 49.632, 118.317], ["M6", 49.632, 121.857], ["M6", 49.632, 123.717], ["M6", 49.632, 127.257], ["M6", 49.632, 129.117], ["M6", 49.632, 13.857], ["M6", 49.632, 132.657], ["M6", 49.632, 19.257], ["M6", 49.632, 24.657], ["M6", 49.632, 3.057], ["M6", 49.632, 30.057], ["M6", 49.632, 35.457], ["M6", 49.632, 40.857], ["M6", 49.632, 46.257], ["M6", 49.632, 51.657], ["M6", 49.632, 53.517], ["M6", 49.632, 57.057], ["M6", 49.632, 58.917], ["M6", 49.632, 62.457], ["M6", 49.632, 64.317], ["M6", 49.632, 67.857], ["M6", 49.632, 69.717], ["M6", 49.632, 73.257], ["M6", 49.632, 75.117], ["M6", 49.632, 78.657], ["M6", 49.632, 8.457], ["M6", 49.632, 80.517], ["M6", 49.632, 84.057], ["M6", 49.632, 85.917], ["M6", 49.632, 89.457], ["M6", 49.632, 91.317], ["M6", 49.632, 94.857], ["M6", 49.632, 96.717], ["M6", 6.624, 100.257], ["M6", 6.624, 102.117], ["M6", 6.624, 105.657], ["M6", 6.624, 107.517], ["M6", 6.624, 111.057], ["M6", 6.624, 112.917], ["M6", 6.624, 116.457], ["M6", 6.624, 118.317], ["M6", 6.624, 121.857], ["M6", 6.624, 123.717], ["M6", 6.624, 127.257], ["M6", 6.624, 129.117], ["M6", 6.624, 13.857], ["M6", 6.624, 132.657], ["M6", 6.624, 19.257], ["M6", 6.624, 24.657], ["M6", 6.624, 3.057], ["M6", 6.624, 30.057], ["M6", 6.624, 35.457], ["M6", 6.624, 40.857], ["M6", 6.624, 46.257], ["M6", 6.624, 51.657], ["M6", 6.624, 53.517], ["M6", 6.624, 57.057], ["M6", 6.624, 58.917], ["M6", 6.624, 62.457], ["M6", 6.624, 64.317], ["M6", 6.624, 67.857], ["M6", 6.624, 69.717], ["M6", 6.624, 73.257], ["M6", 6.624, 75.117], ["M6", 6.624, 78.657], ["M6", 6.624, 8.457], ["M6", 6.624, 80.517], ["M6", 6.624, 84.057], ["M6", 6.624, 85.917], ["M6", 6.624, 89.457], ["M6", 6.624, 91.317], ["M6", 6.624, 94.857], ["M6", 6.624, 96.717], ["M6", 60.384, 100.257], ["M6", 60.384, 102.117], ["M6", 60.384, 105.657], ["M6", 60.384, 107.517], ["M6", 60.384, 111.057], ["M6", 60.384, 112.917], ["M6", 60.384, 116.457], ["M6", 60.384, 118.317], ["M6", 60.384, 121.857], ["M6", 60.384, 123.717], ["M6", 60.384, 127.257], ["M6", 60.384, 129.117], ["M6", 60.384, 13.857], ["M6", 60.384, 132.657], ["M6", 60.384, 19.257], ["M6", 60.384, 24.657], ["M6", 60.384, 3.057], ["M6", 60.384, 30.057], ["M6", 60.384, 35.457], ["M6", 60.384, 40.857], ["M6", 60.384, 46.257], ["M6", 60.384, 51.657], ["M6", 60.384, 53.517], ["M6", 60.384, 57.057], ["M6", 60.384, 58.917], ["M6", 60.384, 62.457], ["M6", 60.384, 64.317], ["M6", 60.384, 67.857], ["M6", 60.384, 69.717], ["M6", 60.384, 73.257], ["M6", 60.384, 75.117], ["M6", 60.384, 78.657], ["M6", 60.384, 8.457], ["M6", 60.384, 80.517], ["M6", 60.384, 84.057], ["M6", 60.384, 85.917], ["M6", 60.384, 89.457], ["M6", 60.384, 91.317], ["M6", 60.384, 94.857], ["M6", 60.384, 96.717], ["M6", 71.136, 100.257], ["M6", 71.136, 102.117], ["M6", 71.136, 105.657], ["M6", 71.136, 107.517], ["M6", 71.136, 111.057], ["M6", 71.136, 112.917], ["M6", 71.136, 116.457], ["M6", 71.136, 118.317], ["M6", 71.136, 121.857], ["M6", 71.136, 123.717], ["M6", 71.136, 127.257], ["M6", 71.136, 129.117], ["M6", 71.136, 13.857], ["M6", 71.136, 132.657], ["M6", 71.136, 19.257], ["M6", 71.136, 24.657], ["M6", 71.136, 3.057], ["M6", 71.136, 30.057], ["M6", 71.136, 35.457], ["M6", 71.136, 40.857], ["M6", 71.136, 46.257], ["M6", 71.136, 51.657], ["M6", 71.136, 53.517], ["M6", 71.136, 57.057], ["M6", 71.136, 58.917], ["M6", 71.136, 62.457], ["M6", 71.136, 64.317], ["M6", 71.136, 67.857], ["M6", 71.136, 69.717], ["M6", 71.136, 73.257], ["M6", 71.136, 75.117], ["M6", 71.136, 78.657], ["M6", 71.136, 8.457], ["M6", 71.136, 80.517], ["M6", 71.136, 84.057], ["M6", 71.136, 85.917], ["M6", 71.136, 89.457], ["M6", 71.136, 91.317], ["M6", 71.136, 94.857], ["M6", 71.136, 96.717], ["M6", 81.888, 100.257], ["M6", 81.888, 102.117], ["M6", 81.888, 105.657], ["M6", 81.888, 107.517], ["M6", 81.888, 111.057], ["M6", 81.888, 112.917], ["M6", 81.888, 116.457], ["M6", 81.888, 118.317], ["M6", 81.888, 121.857], ["M6", 81.888, 123.717], ["M6", 81.888, 127.257], ["M6", 81.888, 129.117], ["M6", 81.888, 13.857], ["M6", 81.888, 132.657], ["M6", 81.888, 19.257], ["M6", 81.888, 24.657], ["M6", 81.888, 3.057], ["M6", 81.888, 30.057], ["M6", 81.888, 35.457], ["M6", 81.888, 40.857], ["M6", 81.888, 46.257], ["M6", 81.888, 51.657], ["M6", 81.888, 53.517], ["M6", 81.888, 57.057], ["M6", 81.888, 58.917], ["M6", 81.888, 62.457], ["M6", 81.888, 64.317], ["M6", 81.888, 67.857], ["M6", 81.888, 69.717], ["M6", 81.888, 73.257], ["M6", 81.888, 75.117], ["M6", 81.888, 78.657], ["M6", 81.888, 8.457], ["M6", 81.888, 80.517], ["M6", 81.888, 84.057], ["M6", 81.888, 85.917], ["M6", 81.888, 89.457], ["M6", 81.888, 91.317], ["M6", 81.888, 94.857], ["M6", 81.888, 96.717], ["M6", 92.640, 100.257], ["M6", 92.640, 102.117], ["M6", 92.640, 105.657], ["M6", 92.640, 107.517], ["M6", 92.640, 111.057], ["M6", 92.640, 112.917], ["M6", 92.640, 116.457], ["M6", 92.640, 118.317], ["M6", 92.640, 121.857], ["M6", 92.640, 123.717], ["M6", 92.640, 127.257], ["M6", 92.640, 129.117], ["M6", 92.640, 13.857], ["M6", 92.640, 132.657], ["M6", 92.640, 19.257], ["M6", 92.640, 24.657], ["M6", 92.640, 3.057], ["M6", 92.640, 30.057], ["M6", 92.640, 35.457], ["M6", 92.640, 40.857], ["M6", 92.640, 46.257], ["M6", 92.640, 51.657], ["M6", 92.640, 53.517], ["M6", 92.640, 57.057], ["M6", 92.640, 58.917], ["M6", 92.640, 62.457], ["M6", 92.640, 64.317], ["M6", 92.640, 67.857], ["M6", 92.640, 69.717], ["M6", 92.640, 73.257], ["M6", 92.640, 75.117], ["M6", 92.640, 78.657], ["M6", 92.640, 8.457], ["M6", 92.640, 80.517], ["M6", 92.640, 84.057], ["M6", 92.640, 85.917], ["M6", 92.640, 89.457], ["M6", 92.640, 91.317], ["M6", 92.640, 94.857], ["M6", 92.640, 96.717]]
sources.VSS = [["M6", 102.656, 101.733], ["M6", 102.656, 105.273], ["M6", 102.656, 107.133], ["M6", 102.656, 110.673], ["M6", 102.656, 112.533], ["M6", 102.656, 116.073], ["M6", 102.656, 117.933], ["M6", 102.656, 121.473], ["M6", 102.656, 123.333], ["M6", 102.656, 126.873], ["M6", 102.656, 128.733], ["M6", 102.656, 13.473], ["M6", 102.656, 132.273], ["M6", 102.656, 18.873], ["M6", 102.656, 2.673], ["M6", 102.656, 24.273], ["M6", 102.656, 29.673], ["M6", 102.656, 35.073], ["M6", 102.656, 40.473], ["M6", 102.656, 45.873], ["M6", 102.656, 51.273], ["M6", 102.656, 53.133], ["M6", 102.656, 56.673], ["M6", 102.656, 58.533], ["M6", 102.656, 62.073], ["M6", 102.656, 63.933], ["M6", 102.656, 67.473], ["M6", 102.656, 69.333], ["M6", 102.656, 72.873], ["M6", 102.656, 74.733], ["M6", 102.656, 78.273], ["M6", 102.656, 8.073], ["M6", 102.656, 80.133], ["M6", 102.656, 83.673], ["M6", 102.656, 85.533], ["M6", 102.656, 89.073], ["M6", 102.656, 90.933], ["M6", 102.656, 94.473], ["M6", 102.656, 96.333], ["M6", 102.656, 99.873], ["M6", 113.408, 101.733], ["M6", 113.408, 105.273], ["M6", 113.408, 107.133], ["M6", 113.408, 110.673], ["M6", 113.408, 112.533], ["M6", 113.408, 116.073], ["M6", 113.408, 117.933], ["M6", 113.408, 121.473], ["M6", 113.408, 123.333], ["M6", 113.408, 126.873], ["M6", 113.408, 128.733], ["M6", 113.408, 13.473], ["M6", 113.408, 132.273], ["M6", 113.408, 18.873], ["M6", 113.408, 2.673], ["M6", 113.408, 24.273], ["M6", 113.408, 29.673], ["M6", 113.408, 35.073], ["M6", 113.408, 40.473], ["M6", 113.408, 45.873], ["M6", 113.408, 51.273], ["M6", 113.408, 53.133], ["M6", 113.408, 56.673], ["M6", 113.408, 58.533], ["M6", 113.408, 62.073], ["M6", 113.408, 63.933], ["M6", 113.408, 67.473], ["M6", 113.408, 69.333], ["M6", 113.408, 72.873], ["M6", 113.408, 74.733], ["M6", 113.408, 78.273], ["M6", 113.408, 8.073], ["M6", 113.408, 80.133], ["M6", 113.408, 83.673], ["M6", 113.408, 85.533], ["M6", 113.408, 89.073], ["M6", 113.408, 90.933], ["M6", 113.408, 94.473], ["M6", 113.408, 96.333], ["M6", 113.408, 99.873], ["M6", 124.160, 101.733], ["M6", 124.160, 105.273], ["M6", 124.160, 107.133], ["M6", 124.160, 110.673], ["M6", 124.160, 112.533], ["M6", 124.160, 116.073], ["M6", 124.160, 117.933], ["M6", 124.160, 121.473], ["M6", 124.160, 123.333], ["M6", 124.160, 126.873], ["M6", 124.160, 128.733], ["M6", 124.160, 13.473], ["M6", 124.160, 132.273], ["M6", 124.160, 18.873], ["M6", 124.160, 2.673], ["M6", 124.160, 24.273], ["M6", 124.160, 29.673], ["M6", 124.160, 35.073], ["M6", 124.160, 40.473], ["M6", 124.160, 45.873], ["M6", 124.160, 51.273], ["M6", 124.160, 53.133], ["M6", 124.160, 56.673], ["M6", 124.160, 58.533], ["M6", 124.160, 62.073], ["M6", 124.160, 63.933], ["M6", 124.160, 67.473], ["M6", 124.160, 69.333], ["M6", 124.160, 72.873], ["M6", 124.160, 74.733], ["M6", 124.160, 78.273], ["M6", 124.160, 8.073], ["M6", 124.160, 80.133], ["M6", 124.160, 83.673], ["M6", 124.160, 85.533], ["M6", 124.160, 89.073], ["M6", 124.160, 90.933], ["M6", 124.160, 94.473], ["M6", 124.160, 96.333], ["M6", 124.160, 99.873], ["M6", 134.912, 101.733], ["M6", 134.912, 105.273], ["M6", 134.912, 107.133], ["M6", 134.912, 110.673], ["M6", 134.912, 112.533], ["M6", 134.912, 116.073], ["M6", 134.912, 117.933], ["M6", 134.912, 121.473], ["M6", 134.912, 123.333], ["M6", 134.912, 126.873], ["M6", 134.912, 128.733], ["M6", 134.912, 13.473], ["M6", 134.912, 132.273], ["M6", 134.912, 18.873], ["M6", 134.912, 2.673], ["M6", 134.912, 24.273], ["M6", 134.912, 29.673], ["M6", 134.912, 35.073], ["M6", 134.912, 40.473], ["M6", 134.912, 45.873], ["M6", 134.912, 51.273], ["M6", 134.912, 53.133], ["M6", 134.912, 56.673], ["M6", 134.912, 58.533], ["M6", 134.912, 62.073], ["M6", 134.912, 63.933], ["M6", 134.912, 67.473], ["M6", 134.912, 69.333], ["M6", 134.912, 72.873], ["M6", 134.912, 74.733], ["M6", 134.912, 78.273], ["M6", 134.912, 8.073], ["M6", 134.912, 80.133], ["M6", 134.912, 83.673], ["M6", 134.912, 85.533], ["M6", 134.912, 89.073], ["M6", 134.912, 90.933], ["M6", 134.912, 94.473], ["M6", 134.912, 96.333], ["M6", 134.912, 99.873], ["M6", 145.664, 101.733], ["M6", 145.664, 105.273], ["M6", 145.664, 107.133], ["M6", 145.664, 110.673], ["M6", 145.664, 112.533], ["M6", 145.664, 116.073], ["M6", 145.664, 117.933], ["M6", 145.664, 121.473], ["M6", 145.664, 123.333], ["M6", 145.664, 126.873], ["M6", 145.664, 128.733], ["M6", 145.664, 13.473], ["M6", 145.664, 132.273], ["M6", 145.664, 18.873], ["M6", 145.664, 2.673], ["M6", 145.664, 24.273], ["M6", 145.664, 29.673], ["M6", 145.664, 35.073], ["M6", 145.664, 40.473], ["M6", 145.664, 45.873], ["M6", 145.664, 51.273], ["M6", 145.664, 53.133], ["M6", 145.664, 56.673], ["M6", 145.664, 58.533], ["M6", 145.664, 62.073], ["M6", 145.664, 63.933], ["M6", 145.664, 67.473], ["M6", 145.664, 69.333], ["M6", 145.664, 72.873], ["M6", 145.664, 74.733], ["M6", 145.664, 78.273], ["M6", 145.664, 8.073], ["M6", 145.664, 80.133], ["M6", 145.664, 83.673], ["M6", 145.664, 85.533], ["M6", 145.664, 89.073], ["M6", 145.664, 90.933], ["M6", 145.664, 94.473], ["M6", 145.664, 96.333], ["M6", 145.664, 99.873], ["M6", 156.416, 101.733], ["M6", 156.416, 105.273], ["M6", 156.416, 107.133], ["M6", 156.416, 110.673], ["M6", 156.416, 112.533], ["M6", 156.416, 116.073], ["M6", 156.416, 117.933], ["M6", 156.416, 121.473], ["M6", 156.416, 123.333], ["M6", 156.416, 126.873], ["M6", 156.416, 128.733], ["M6", 156.416, 13.473], ["M6", 156.416, 132.273], ["M6", 156.416, 18.873], ["M6", 156.416, 2.673], ["M6", 156.416, 24.273], ["M6", 156.416, 29.673], ["M6", 156.416, 35.073], ["M6", 156.416, 40.473], ["M6", 156.416, 45.873], ["M6", 156.416, 51.273], ["M6", 156.416, 53.133], ["M6", 156.416, 56.673], ["M6", 156.416, 58.533], ["M6", 156.416, 62.073], ["M6", 156.416, 63.933], ["M6", 156.416, 67.473], ["M6", 156.416, 69.333], ["M6", 156.416, 72.873], ["M6", 156.416, 74.733], ["M6", 156.416, 78.273], ["M6", 156.416, 8.073], ["M6", 156.416, 80.133], ["M6", 156.416, 83.673], ["M6", 156.416, 85.533], ["M6", 156.416, 89.073], ["M6", 156.416, 90.933], ["M6", 156.416, 94.473], ["M6", 156.416, 96.333], ["M6", 156.416, 99.873], ["M6", 16.640, 101.733], ["M6", 16.640, 105.273], ["M6", 16.640, 107.133], ["M6", 16.640, 110.673], ["M6", 16.640, 112.533], ["M6", 16.640, 116.073], ["M6", 16.640, 117.933], ["M6", 16.640, 121.473], ["M6", 16.640, 123.333], ["M6", 16.640, 126.873], ["M6", 16.640, 128.733], ["M6", 16.640, 13.473], ["M6", 16.640, 132.273], ["M6", 16.640, 18.873], ["M6", 16.640, 2.673], ["M6", 16.640, 24.273], ["M6", 16.640, 29.673], ["M6", 16.640, 35.073], ["M6", 16.640, 40.473], ["M6", 16.640, 45.873], ["M6", 16.640, 51.273], ["M6", 16.640, 53.133], ["M6", 16.640, 56.673], ["M6", 16.640, 58.533], ["M6", 16.640, 62.073], ["M6", 16.640, 63.933], ["M6", 16.640, 67.473], ["M6", 16.640, 69.333], ["M6", 16.640, 72.873], ["M6", 16.640, 74.733], ["M6", 16.640, 78.273], ["M6", 16.640, 8.073], ["M6", 16.640, 80.133], ["M6", 16.640, 83.673], ["M6", 16.640, 85.533], ["M6", 16.640, 89.073], ["M6", 16.640, 90.933], ["M6", 16.640, 94.473], ["M6", 16.640, 96.333], ["M6", 16.640, 99.873], ["M6", 167.168, 101.733], ["M6", 167.168, 105.273], ["M6", 167.168, 107.133], ["M6", 167.168, 110.673], ["M6", 167.168, 112.533], ["M6", 167.168, 116.073], ["M6", 167.168, 117.933], ["M6", 167.168, 121.473], ["M6", 167.168, 123.333], ["M6", 167.168, 126.873], ["M6", 167.168, 128.733], ["M6", 167.168, 13.473], ["M6", 167.168, 132.273], ["M6", 167.168, 18.873], ["M6", 167.168, 2.673], ["M6", 167.168, 24.273], ["M6", 167.168, 29.673], ["M6", 167.168, 35.073], ["M6", 167.168, 40.473], ["M6", 167.168, 45.873], ["M6", 167.168, 51.273], ["M6", 167.168, 53.133], ["M6", 167.168, 56.673], ["M6", 167.168, 58.533], ["M6", 167.168, 62.073], ["M6", 167.168, 63.933], ["M6", 167.168, 67.473], ["M6", 167.168, 69.333], ["M6", 167.168, 72.873], ["M6", 167.168, 74.733], ["M6", 167.168, 78.273], ["M6", 167.168, 8.073], ["M6", 167.168, 80.133], ["M6", 167.168, 83.673], ["M6", 167.168, 85.533], ["M6", 167.168, 89.073], ["M6", 167.168, 90.933], ["M6", 167.168, 94.473], ["M6", 167.168, 96.333], ["M6", 167.168, 99.873], ["M6", 177.920, 101.733], ["M6", 177.920, 105.273], ["M6", 177.920, 107.133], ["M6", 177.920, 110.673], ["M6", 177.920, 112.533], ["M6", 177.920, 116.073], ["M6", 177.920, 117.933], ["M6", 177.920, 121.473], ["M6", 177.920, 123.333], ["M6", 177.920, 126.873], ["M6", 177.920, 128.733], ["M6", 177.920, 13.473], ["M6", 177.920, 132.273], ["M6", 177.920, 18.873], ["M6", 177.920, 2.673], ["M6", 177.920, 24.273], ["M6", 177.920, 29.673], ["M6", 177.920, 35.073], ["M6", 177.920, 40.473], ["M6", 177.920, 45.873], ["M6", 177.920, 51.273], ["M6", 177.920, 53.133], ["M6", 177.920, 56.673], ["M6", 177.920, 58.533], ["M6", 177.920, 62.073], ["M6", 177.920, 63.933], ["M6", 177.920, 67.473], ["M6", 177.920, 69.333], ["M6", 177.920, 72.873], ["M6", 177.920, 74.733], ["M6", 177.920, 78.273], ["M6", 177.920, 8.073], ["M6", 177.920, 80.133], ["M6", 177.920, 83.673], ["M6", 177.920, 85.533], ["M6", 177.920, 89.073], ["M6", 177.920, 90.933], ["M6", 177.920, 94.473], ["M6", 177.920, 96.333], ["M6", 177.920, 99.873], ["M6", 188.672, 101.733], ["M6", 188.672, 105.273], ["M6", 188.672, 107.133], ["M6", 188.672, 110.673], ["M6", 188.672, 112.533], ["M6", 188.672, 116.073], ["M6", 188.672, 117.933], ["M6", 188.672, 121.473], ["M6", 188.672, 123.333], ["M6", 188.672, 126.873], ["M6", 188.672, 128.733], ["M6", 188.672, 13.473], ["M6", 188.672, 132.273], ["M6", 188.672, 18.873], ["M6", 188.672, 2.673], ["M6", 188.672, 24.273], ["M6", 188.672, 29.673], ["M6", 188.672, 35.073], ["M6", 188.672, 40.473], ["M6", 188.672, 45.873], ["M6", 188.672, 51.273], ["M6", 188.672, 53.133], ["M6", 188.672, 56.673], ["M6", 188.672, 58.533], ["M6", 188.672, 62.073], ["M6", 188.672, 63.933], ["M6", 188.672, 67.473], ["M6", 188.672, 69.333], ["M6", 188.672, 72.873], ["M6", 188.672, 74.733], ["M6", 188.672, 78.273], ["M6", 188.672, 8.073], ["M6", 188.672, 80.133], ["M6", 188.672, 83.673], ["M6", 188.672, 85.533], ["M6", 188.672, 89.073], ["M6", 188.672, 90.933], ["M6", 188.672, 94.473], ["M6", 188.672, 96.333], ["M6", 188.672, 99.873], ["M6", 199.424, 101.733], ["M6", 199.424, 105.273], ["M6", 199.424, 107.133], ["M6", 199.424, 110.673], ["M6", 199.424, 112.533], ["M6", 199.424, 116.073], ["M6", 199.424, 117.933], ["M6", 199.424, 121.473], ["M6", 199.424, 123.333], ["M6", 199.424, 126.873], ["M6", 199.424, 128.733], ["M6", 199.424, 13.473], ["M6", 199.424, 132.273], ["M6", 199.424, 18.873], ["M6", 199.424, 2.673], ["M6", 199.424, 24.273], ["M6", 199.424, 29.673], ["M6", 199.424, 35.073], ["M6", 199.424, 40.473], ["M6", 199.424, 45.873], ["M6", 199.424, 51.273], ["M6", 199.424, 53.133], ["M6", 199.424, 56.673], ["M6", 199.424, 58.533], ["M6", 199.424, 62.073], ["M6", 199.424, 63.933], ["M6", 199.424, 67.473], ["M6", 199.424, 69.333], ["M6", 199.424, 72.873], ["M6", 199.424, 74.733], ["M6", 199.424, 78.273], ["M6", 199.424, 8.073], ["M6", 199.424, 80.133], ["M6", 199.424, 83.673], ["M6", 199.424, 85.533], ["M6", 199.424, 89.073], ["M6", 199.424, 90.933], ["M6", 199.424, 94.473], ["M6", 199.424, 96.333], ["M6", 199.424, 99.873], ["M6", 210.176, 101.733], ["M6", 210.176, 105.273], ["M6", 210.176, 107.133], ["M6", 210.176, 110.673], ["M6", 210.176, 112.533], ["M6", 210.176, 116.073], ["M6", 210.176, 117.933], ["M6", 210.176, 121.473], ["M6", 210.176, 123.333], ["M6", 210.176, 126.873], ["M6", 210.176, 128.733], ["M6", 210.176, 13.473], ["M6", 210.176, 132.273], ["M6", 210.176, 18.873], ["M6", 210.176, 2.673], ["M6", 210.176, 24.273], ["M6", 210.176, 29.673], ["M6", 210.176, 35.073], ["M6", 210.176, 40.473], ["M6", 210.176, 45.873], ["M6", 210.176, 51.273], ["M6", 210.176, 53.133], ["M6", 210.176, 56.673], ["M6", 210.176, 58.533], ["M6", 210.176, 62.073], ["M6", 210.176, 63.933], ["M6", 210.176, 67.473], ["M6", 210.176, 69.333], ["M6", 210.176, 72.873], ["M6", 210.176, 74.733], ["M6", 210.176, 78.273], ["M6", 210.176, 8.073], ["M6", 210.176, 80.133], ["M6", 210.176, 83.673], ["M6", 210.176, 85.533], ["M6", 210.176, 89.073], ["M6", 210.176, 90.933], ["M6", 210.176, 94.473], ["M6", 210.176, 96.333], ["M6", 210.176, 99.873], ["M6", 220.928, 101.733], ["M6", 220.928, 105.273], ["M6", 220.928, 107.133], ["M6", 220.928, 110.673], ["M6", 220.928, 112.533], ["M6", 220.928, 116.073], ["M6", 220.928, 117.933], ["M6", 220.928, 121.473], ["M6", 220.928, 123.333], ["M6", 220.928, 126.873], ["M6", 220.928, 128.733], ["M6", 220.928, 13.473], ["M6", 220.928, 132.273], ["M6", 220.928, 18.873], ["M6", 220.928, 2.673], ["M6", 220.928, 24.273], ["M6", 220.928, 29.673], ["M6", 220.928, 35.073], ["M6", 220.928, 40.473], ["M6", 220.928, 45.873], ["M6", 220.928, 51.273], ["M6", 220.928, 53.133], ["M6", 220.928, 56.673], ["M6", 220.928, 58.533], ["M6", 220.928, 62.073], ["M6", 220.928, 63.933], ["M6", 220.928, 67.473], ["M6", 220.928, 69.333], ["M6", 220.928, 72.873], ["M6", 220.928, 74.733], ["M6", 220.928, 78.273], ["M6", 220.928, 8.073], ["M6", 220.928, 80.133], ["M6", 220.928, 83.673], ["M6", 220.928, 85.533], ["M6", 220.928, 89.073], ["M6", 220.928, 90.933], ["M6", 220.928, 94.473], ["M6", 220.928, 96.333], ["M6", 220.928, 99.873], ["M6", 231.680, 101.733], ["M6", 231.680, 105.273], ["M6", 231.680, 107.133], ["M6", 231.680, 110.673], ["M6", 231.680, 112.533], ["M6", 231.680, 116.073], ["M6", 231.680, 117.933], ["M6", 231.680, 121.473], ["M6", 231.680, 123.333], ["M6", 231.680, 126.873], ["M6", 231.680, 128.733], ["M6", 231.680, 13.473], ["M6", 231.680, 132.273], ["M6", 231.680, 18.873], ["M6", 231.680, 2.673], ["M6", 231.680, 24.273], ["M6", 231.680, 29.673], ["M6", 231.680, 35.073], ["M6", 231.680, 40.473], ["M6", 231.680, 45.873], ["M6", 231.680, 51.273], ["M6", 231.680, 53.133], ["M6", 231.680, 56.673], ["M6", 231.680, 58.533], ["M6", 231.680, 62.073], ["M6", 231.680, 63.933], ["M6", 231.680, 67.473], ["M6", 231.680, 69.333], ["M6", 231.680, 72.873], ["M6", 231.680, 74.733], ["M6", 231.680, 78.273], ["M6", 231.680, 8.073], ["M6", 231.680, 80.133], ["M6", 231.680, 83.673], ["M6", 231.680, 85.533], ["M6", 231.680, 89.073], ["M6", 231.680, 90.933], ["M6", 231.680, 94.473], ["M6", 231.680, 96.333], ["M6", 231.680, 99.873], ["M6", 242.432, 101.733], ["M6", 242.432, 105.273], ["M6", 242.432, 107.133], ["M6", 242.432, 110.673], ["M6", 242.432, 112.533], ["M6", 242.432, 116.073], ["M6", 242.432, 117.933], ["M6", 242.432, 121.473], ["M6", 242.432, 123.333], ["M6", 242.432, 126.873], ["M6", 242.432, 128.733], ["M6", 242.432, 13.473], ["M6", 242.432, 132.273], ["M6", 242.432, 18.873], ["M6", 242.432, 2.673], ["M6", 242.432, 24.273], ["M6", 242.432, 29.673], ["M6", 242.432, 35.073], ["M6", 242.432, 40.473], ["M6", 242.432, 45.873], ["M6", 242.432, 51.273], ["M6", 242.432, 53.133], ["M6", 242.432, 56.673], ["M6", 242.432, 58.533], ["M6", 242.432, 62.073], ["M6", 242.432, 63.933], ["M6", 242.432, 67.473], ["M6", 242.432, 69.333], ["M6", 242.432, 72.873], ["M6", 242.432, 74.733], ["M6", 242.432, 78.273], ["M6", 242.432, 8.073], ["M6", 242.432, 80.133], ["M6", 242.432, 83.673], ["M6", 242.432, 85.533], ["M6", 242.432, 89.073], ["M6", 242.432, 90.933], ["M6", 242.432, 94.473], ["M6", 242.432, 96.333], ["M6", 242.432, 99.873], ["M6", 253.184, 101.733], ["M6", 253.184, 105.273], ["M6", 253.184, 107.133], ["M6", 253.184, 110.673], ["M6", 253.184, 112.533], ["M6", 253.184, 116.073], ["M6", 253.184, 117.933], ["M6", 253.184, 121.473], ["M6", 253.184, 123.333], ["M6", 253.184, 126.873], ["M6", 253.184, 128.733], ["M6", 253.184, 13.473], ["M6", 253.184, 132.273], ["M6", 253.184, 18.873], ["M6", 253.184, 2.673], ["M6", 253.184, 24.273], ["M6", 253.184, 29.673], ["M6", 253.184, 35.073], ["M6", 253.184, 40.473], ["M6", 253.184, 45.873], ["M6", 253.184, 51.273], ["M6", 253.184, 53.133], ["M6", 253.184, 56.673], ["M6", 253.184, 58.533], ["M6", 253.184, 62.073], ["M6", 253.184, 63.933], ["M6", 253.184, 67.473], ["M6", 253.184, 69.333], ["M6", 253.184, 72.873], ["M6", 253.184, 74.733], ["M6", 253.184, 78.273], ["M6", 253.184, 8.073], ["M6", 253.184, 80.133], ["M6", 253.184, 83.673], ["M6", 253.184, 85.533], ["M6", 253.184, 89.073], ["M6", 253.184, 90.933], ["M6", 253.184, 94.473], ["M6", 253.184, 96.333], ["M6", 253.184, 99.873], ["M6", 27.392, 101.733], ["M6", 27.392, 105.273], ["M6", 27.392, 107.133], ["M6", 27.392, 110.673], ["M6", 27.392, 112.533], ["M6", 27.392, 116.073], ["M6", 27.392, 117.933], ["M6", 27.392, 121.473], ["M6", 27.392, 123.333], ["M6", 27.392, 126.873], ["M6", 27.392, 128.733], ["M6", 27.392, 13.473], ["M6", 27.392, 132.273], ["M6", 27.392, 18.873], ["M6", 27.392, 2.673], ["M6", 27.392, 24.273], ["M6", 27.392, 29.673], ["M6", 27.392, 35.073], ["M6", 27.392, 40.473], ["M6", 27.392, 45.873], ["M6", 27.392, 51.273], ["M6", 27.392, 53.133], ["M6", 27.392, 56.673], ["M6", 27.392, 58.533], ["M6", 27.392, 62.073], ["M6", 27.392, 63.933], ["M6", 27.392, 67.473], ["M6", 27.392, 69.333], ["M6", 27.392, 72.873], ["M6", 27.392, 74.733], ["M6", 27.392, 78.273], ["M6", 27.392, 8.073], ["M6", 27.392, 80.133], ["M6", 27.392, 83.673], ["M6", 27.392, 85.533], ["M6", 27.392, 89.073], ["M6", 27.392, 90.933], ["M6", 27.392, 94.473], ["M6", 27.392, 96.333], ["M6", 27.392, 99.873], ["M6", 38.144, 101.733], ["M6", 38.144, 105.273], ["M6", 38.144, 107.133], ["M6", 38.144, 110.673], ["M6", 38.144, 112.533], ["M6", 38.144, 116.073], ["M6", 38.144, 117.933], ["M6", 38.144, 121.473], ["M6", 38.144, 123.333], ["M6", 38.144, 126.873], ["M6", 38.144, 128.733], ["M6", 38.144, 13.473], ["M6", 38.144, 132.273], ["M6", 38.144, 18.873], ["M6", 38.144, 2.673], ["M6", 38.144, 24.273], ["M6", 38.144, 29.673], ["M6", 38.144, 35.073], ["M6", 38.144, 40.473], ["M6", 38.144, 45.873], ["M6", 38.144, 51.273], ["M6", 38.144, 53.133], ["M6", 38.144, 56.673], ["M6", 38.144, 58.533], ["M6", 38.144, 62.073], ["M6", 38.144, 63.933], ["M6", 38.144, 67.473], ["M6", 38.144, 69.333], ["M6", 38.144, 72.873], ["M6", 38.144, 74.733], ["M6", 38.144, 78.273], ["M6", 38.144, 8.073], ["M6", 38.144, 80.133], ["M6", 38.144, 83.673], ["M6", 38.144, 85.533], ["M6", 38.144, 89.073], ["M6", 38.144, 90.933], ["M6", 38.144, 94.473], ["M6", 38.144, 96.333], ["M6", 38.144, 99.873], ["M6", 48.896, 101.733], ["M6", 48.896, 105.273], ["M6", 48.896, 107.133], ["M6", 48.896, 110.673], ["M6", 48.896, 112.533], ["M6", 48.896, 116.073], ["M6", 48.896, 117.933], ["M6", 48.896, 121.473], ["M6", 48.896, 123.333], ["M6", 48.896, 126.873], ["M6", 48.896, 128.733], ["M6", 48.896, 13.473], ["M6", 48.896, 132.273], ["M6", 48.896, 18.873], ["M6", 48.896, 2.673], ["M6", 48.896, 24.273], ["M6", 48.896, 29.673], ["M6", 48.896, 35.073], ["M6", 48.896, 40.473], ["M6", 48.896, 45.873], ["M6", 48.896, 51.273], ["M6", 48.896, 53.133], ["M6", 48.896, 56.673], ["M6", 48.896, 58.533], ["M6", 48.896, 62.073], ["M6", 48.896, 63.933], ["M6", 48.896, 67.473], ["M6", 48.896, 69.333], ["M6", 48.896, 72.873], ["M6", 48.896, 74.733], ["M6", 48.896, 78.273], ["M6", 48.896, 8.073], ["M6", 48.896, 80.133], ["M6", 48.896, 83.673], ["M6", 48.896, 85.533], ["M6", 48.896, 89.073], ["M6", 48.896, 90.933], ["M6", 48.896, 94.473], ["M6", 48.896, 96.333], ["M6", 48.896, 99.873], ["M6", 5.888, 101.733], ["M6", 5.888, 105.273], ["M6", 5.888, 107.133], ["M6", 5.888, 110.673], ["M6", 5.888, 112.533], ["M6", 5.888, 116.073], ["M6", 5.888, 117.933], ["M6", 5.888, 121.473], ["M6", 5.888, 123.333], ["M6", 5.888, 126.873], ["M6", 5.888, 128.733], ["M6", 5.888, 13.473], ["M6", 5.888, 132.273], ["M6", 5.888, 18.873], ["M6", 5.888, 2.673], ["M6", 5.888, 24.273], ["M6", 5.888, 29.673], ["M6", 5.888, 35.073], ["M6", 5.888, 40.473], ["M6", 5.888, 45.873], ["M6", 5.888, 51.273], ["M6", 5.888, 53.133], ["M6", 5.888, 56.673], ["M6", 5.888, 58.533], ["M6", 5.888, 62.073], ["M6", 5.888, 63.933], ["M6", 5.888, 67.473], ["M6", 5.888, 69.333], ["M6", 5.888, 72.873], ["M6", 5.888, 74.733], ["M6", 5.888, 78.273], ["M6", 5.888, 8.073], ["M6", 5.888, 80.133], ["M6", 5.888, 83.673], ["M6", 5.888, 85.533], ["M6", 5.888, 89.073], ["M6", 5.888, 90.933], ["M6", 5.888, 94.473], ["M6", 5.888, 96.333], ["M6", 5.888, 99.873], ["M6", 59.648, 101.733], ["M6", 59.648, 105.273], ["M6", 59.648, 107.133], ["M6", 59.648, 110.673], ["M6", 59.648, 112.533], ["M6", 59.648, 116.073], ["M6", 59.648, 117.933], ["M6", 59.648, 121.473], ["M6", 59.648, 123.333], ["M6", 59.648, 126.873], ["M6", 59.648, 128.733], ["M6", 59.648, 13.473], ["M6", 59.648, 132.273], ["M6", 59.648, 18.873], ["M6", 59.648, 2.673], ["M6", 59.648, 24.273], ["M6", 59.648, 29.673], ["M6", 59.648, 35.073], ["M6", 59.648, 40.473], ["M6", 59.648, 45.873], ["M6", 59.648, 51.273], ["M6", 59.648, 53.133], ["M6", 59.648, 56.673], ["M6", 59.648, 58.533], ["M6", 59.648, 62.073], ["M6", 59.648, 63.933], ["M6", 59.648, 67.473], ["M6", 59.648, 69.333], ["M6", 59.648, 72.873], ["M6", 59.648, 74.733], ["M6", 59.648, 78.273], ["M6", 59.648, 8.073], ["M6", 59.648, 80.133], ["M6", 59.648, 83.673], ["M6", 59.648, 85.533], ["M6", 59.648, 89.073], ["M6", 59.648, 90.933], ["M6", 59.648, 94.473], ["M6", 59.648, 96.333], ["M6", 59.648, 99.873], ["M6", 70.400, 101.733], ["M6", 70.400, 105.273], ["M6", 70.400, 107.133], ["M6", 70.400, 110.673], ["M6", 70.400, 112.533], ["M6", 70.400, 116.073], ["M6", 70.400, 117.933], ["M6", 70.400, 121.473], ["M6", 70.400, 123.333], ["M6", 70.400, 126.873], ["M6", 70.400, 128.733], ["M6", 70.400, 13.473], ["M6", 70.400, 132.273], ["M6", 70.400, 18.873], ["M6", 70.400, 2.673], ["M6", 70.400, 24.273], ["M6", 70.400, 29.673], ["M6", 70.400, 35.073], ["M6", 70.400, 40.473], ["M6", 70.400, 45.873], ["M6", 70.400, 51.273], ["M6", 70.400, 53.133], ["M6", 70.400, 56.673], ["M6", 70.400, 58.533], ["M6", 70.400, 62.073], ["M6", 70.400, 63.933], ["M6", 70.400, 67.473], ["M6", 70.400, 69.333], ["M6", 70.400, 72.873], ["M6", 70.400, 74.733], ["M6", 70.400, 78.273], ["M6", 70.400, 8.073], ["M6", 70.400, 80.133], ["M6", 70.400, 83.673], ["M6", 70.400, 85.533], ["M6", 70.400, 89.073], ["M6", 70.400, 90.933], ["M6", 70.400, 94.473], ["M6", 70.400, 96.333], ["M6", 70.400, 99.873], ["M6", 81.152, 101.733], ["M6", 81.152, 105.273], ["M6", 81.152, 107.133], ["M6", 81.152, 110.673], ["M6", 81.152, 112.533], ["M6", 81.152, 116.073], ["M6", 81.152, 117.933], ["M6", 81.152, 121.473], ["M6", 81.152, 123.333], ["M6", 81.152, 126.873], ["M6", 81.152, 128.733], ["M6", 81.152, 13.473], ["M6", 81.152, 132.273], ["M6", 81.152, 18.873], ["M6", 81.152, 2.673], ["M6", 81.152, 24.273], ["M6", 81.152, 29.673], ["M6", 81.152, 35.073], ["M6", 81.152, 40.473], ["M6", 81.152, 45.873], ["M6", 81.152, 51.273], ["M6", 81.152, 53.133], ["M6", 81.152, 56.673], ["M6", 81.152, 58.533], ["M6", 81.152, 62.073], ["M6", 81.152, 63.933], ["M6", 81.152, 67.473], ["M6", 81.152, 69.333], ["M6", 81.152, 72.873], ["M6", 81.152, 74.733], ["M6", 81.152, 78.273], ["M6", 81.152, 8.073], ["M6", 81.152, 80.133], ["M6", 81.152, 83.673], ["M6", 81.152, 85.533], ["M6", 81.152, 89.073], ["M6", 81.152, 90.933], ["M6", 81.152, 94.473], ["M6", 81.152, 96.333], ["M6", 81.152, 99.873], ["M6", 91.904, 101.733], ["M6", 91.904, 105.273], ["M6", 91.904, 107.133], ["M6", 91.904, 110.673], ["M6", 91.904, 112.533], ["M6", 91.904, 116.073], ["M6", 91.904, 117.933], ["M6", 91.904, 121.473], ["M6", 91.904, 123.333], ["M6", 91.904, 126.873], ["M6", 91.904, 128.733], ["M6", 91.904, 13.473], ["M6", 91.904, 132.273], ["M6", 91.904, 18.873], ["M6", 91.904, 2.673], ["M6", 91.904, 24.273], ["M6", 91.904, 29.673], ["M6", 91.904, 35.073], ["M6", 91.904, 40.473], ["M6", 91.904, 45.873], ["M6", 91.904, 51.273], ["M6", 91.904, 53.133], ["M6", 91.904, 56.673], ["M6", 91.904, 58.533], ["M6", 91.904, 62.073], ["M6", 91.904, 63.933], ["M6", 91.904, 67.473], ["M6", 91.904, 69.333], ["M6", 91.904, 72.873], ["M6", 91.904, 74.733], ["M6", 91.904, 78.273], ["M6", 91.904, 8.073], ["M6", 91.904, 80.133], ["M6", 91.904, 83.673], ["M6", 91.904, 85.533], ["M6", 91.904, 89.073], ["M6", 91.904, 90.933], ["M6", 91.904, 94.473], ["M6", 91.904, 96.333], ["M6", 91.904, 99.873]]
