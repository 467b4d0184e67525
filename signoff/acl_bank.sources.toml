# Sources of acl_bank where the top's M7 straps land, the same in every copy,
# written by scripts/bump_sources.tcl from build/acl_engine/pdn.odb
[power]
sources.VDD = [["M6", 103.056, 100.257], ["M6", 103.056, 103.197], ["M6", 103.056, 105.657], ["M6", 103.056, 108.597], ["M6", 103.056, 111.057], ["M6", 103.056, 113.997], ["M6", 103.056, 116.457], ["M6", 103.056, 119.397], ["M6", 103.056, 121.857], ["M6", 103.056, 124.797], ["M6", 103.056, 127.257], ["M6", 103.056, 13.857], ["M6", 103.056, 19.257], ["M6", 103.056, 24.657], ["M6", 103.056, 3.057], ["M6", 103.056, 30.057], ["M6", 103.056, 35.457], ["M6", 103.056, 40.857], ["M6", 103.056, 46.257], ["M6", 103.056, 49.197], ["M6", 103.056, 51.657], ["M6", 103.056, 54.597], ["M6", 103.056, 57.057], ["M6", 103.056, 59.997], ["M6", 103.056, 62.457], ["M6", 103.056, 65.397], ["M6", 103.056, 67.857], ["M6", 103.056, 70.797], ["M6", 103.056, 73.257], ["M6", 103.056, 76.197], ["M6", 103.056, 78.657], ["M6", 103.056, 8.457], ["M6", 103.056, 81.597], ["M6", 103.056, 84.057], ["M6", 103.056, 86.997], ["M6", 103.056, 89.457], ["M6", 103.056, 92.397], ["M6", 103.056, 94.857], ["M6", 103.056, 97.797], ["M6", 113.856, 100.257], ["M6", 113.856, 103.197], ["M6", 113.856, 105.657], ["M6", 113.856, 108.597], ["M6", 113.856, 111.057], ["M6", 113.856, 113.997], ["M6", 113.856, 116.457], ["M6", 113.856, 119.397], ["M6", 113.856, 121.857], ["M6", 113.856, 124.797], ["M6", 113.856, 127.257], ["M6", 113.856, 13.857], ["M6", 113.856, 19.257], ["M6", 113.856, 24.657], ["M6", 113.856, 3.057], ["M6", 113.856, 30.057], ["M6", 113.856, 35.457], ["M6", 113.856, 40.857], ["M6", 113.856, 46.257], ["M6", 113.856, 49.197], ["M6", 113.856, 51.657], ["M6", 113.856, 54.597], ["M6", 113.856, 57.057], ["M6", 113.856, 59.997], ["M6", 113.856, 62.457], ["M6", 113.856, 65.397], ["M6", 113.856, 67.857], ["M6", 113.856, 70.797], ["M6", 113.856, 73.257], ["M6", 113.856, 76.197], ["M6", 113.856, 78.657], ["M6", 113.856, 8.457], ["M6", 113.856, 81.597], ["M6", 113.856, 84.057], ["M6", 113.856, 86.997], ["M6", 113.856, 89.457], ["M6", 113.856, 92.397], ["M6", 113.856, 94.857], ["M6", 113.856, 97.797], ["M6", 124.656, 100.257], ["M6", 124.656, 103.197], ["M6", 124.656, 105.657], ["M6", 124.656, 108.597], ["M6", 124.656, 111.057], ["M6", 124.656, 113.997], ["M6", 124.656, 116.457], ["M6", 124.656, 119.397], ["M6", 124.656, 121.857], ["M6", 124.656, 124.797], ["M6", 124.656, 127.257], ["M6", 124.656, 13.857], ["M6", 124.656, 19.257], ["M6", 124.656, 24.657], ["M6", 124.656, 3.057], ["M6", 124.656, 30.057], ["M6", 124.656, 35.457], ["M6", 124.656, 40.857], ["M6", 124.656, 46.257], ["M6", 124.656, 49.197], ["M6", 124.656, 51.657], ["M6", 124.656, 54.597], ["M6", 124.656, 57.057], ["M6", 124.656, 59.997], ["M6", 124.656, 62.457], ["M6", 124.656, 65.397], ["M6", 124.656, 67.857], ["M6", 124.656, 70.797], ["M6", 124.656, 73.257], ["M6", 124.656, 76.197], ["M6", 124.656, 78.657], ["M6", 124.656, 8.457], ["M6", 124.656, 81.597], ["M6", 124.656, 84.057], ["M6", 124.656, 86.997], ["M6", 124.656, 89.457], ["M6", 124.656, 92.397], ["M6", 124.656, 94.857], ["M6", 124.656, 97.797], ["M6", 135.456, 100.257], ["M6", 135.456, 103.197], ["M6", 135.456, 105.657], ["M6", 135.456, 108.597], ["M6", 135.456, 111.057], ["M6", 135.456, 113.997], ["M6", 135.456, 116.457], ["M6", 135.456, 119.397], ["M6", 135.456, 121.857], ["M6", 135.456, 124.797], ["M6", 135.456, 127.257], ["M6", 135.456, 13.857], ["M6", 135.456, 19.257], ["M6", 135.456, 24.657], ["M6", 135.456, 3.057], ["M6", 135.456, 30.057], ["M6", 135.456, 35.457], ["M6", 135.456, 40.857], ["M6", 135.456, 46.257], ["M6", 135.456, 49.197], ["M6", 135.456, 51.657], ["M6", 135.456, 54.597], ["M6", 135.456, 57.057], ["M6", 135.456, 59.997], ["M6", 135.456, 62.457], ["M6", 135.456, 65.397], ["M6", 135.456, 67.857], ["M6", 135.456, 70.797], ["M6", 135.456, 73.257], ["M6", 135.456, 76.197], ["M6", 135.456, 78.657], ["M6", 135.456, 8.457], ["M6", 135.456, 81.597], ["M6", 135.456, 84.057], ["M6", 135.456, 86.997], ["M6", 135.456, 89.457], ["M6", 135.456, 92.397], ["M6", 135.456, 94.857], ["M6", 135.456, 97.797], ["M6", 146.256, 100.257], ["M6", 146.256, 103.197], ["M6", 146.256, 105.657], ["M6", 146.256, 108.597], ["M6", 146.256, 111.057], ["M6", 146.256, 113.997], ["M6", 146.256, 116.457], ["M6", 146.256, 119.397], ["M6", 146.256, 121.857], ["M6", 146.256, 124.797], ["M6", 146.256, 127.257], ["M6", 146.256, 13.857], ["M6", 146.256, 19.257], ["M6", 146.256, 24.657], ["M6", 146.256, 3.057], ["M6", 146.256, 30.057], ["M6", 146.256, 35.457], ["M6", 146.256, 40.857], ["M6", 146.256, 46.257], ["M6", 146.256, 49.197], ["M6", 146.256, 51.657], ["M6", 146.256, 54.597], ["M6", 146.256, 57.057], ["M6", 146.256, 59.997], ["M6", 146.256, 62.457], ["M6", 146.256, 65.397], ["M6", 146.256, 67.857], ["M6", 146.256, 70.797], ["M6", 146.256, 73.257], ["M6", 146.256, 76.197], ["M6", 146.256, 78.657], ["M6", 146.256, 8.457], ["M6", 146.256, 81.597], ["M6", 146.256, 84.057], ["M6", 146.256, 86.997], ["M6", 146.256, 89.457], ["M6", 146.256, 92.397], ["M6", 146.256, 94.857], ["M6", 146.256, 97.797], ["M6", 157.056, 100.257], ["M6", 157.056, 103.197], ["M6", 157.056, 105.657], ["M6", 157.056, 108.597], ["M6", 157.056, 111.057], ["M6", 157.056, 113.997], ["M6", 157.056, 116.457], ["M6", 157.056, 119.397], ["M6", 157.056, 121.857], ["M6", 157.056, 124.797], ["M6", 157.056, 127.257], ["M6", 157.056, 13.857], ["M6", 157.056, 19.257], ["M6", 157.056, 24.657], ["M6", 157.056, 3.057], ["M6", 157.056, 30.057], ["M6", 157.056, 35.457], ["M6", 157.056, 40.857], ["M6", 157.056, 46.257], ["M6", 157.056, 49.197], ["M6", 157.056, 51.657], ["M6", 157.056, 54.597], ["M6", 157.056, 57.057], ["M6", 157.056, 59.997], ["M6", 157.056, 62.457], ["M6", 157.056, 65.397], ["M6", 157.056, 67.857], ["M6", 157.056, 70.797], ["M6", 157.056, 73.257], ["M6", 157.056, 76.197], ["M6", 157.056, 78.657], ["M6", 157.056, 8.457], ["M6", 157.056, 81.597], ["M6", 157.056, 84.057], ["M6", 157.056, 86.997], ["M6", 157.056, 89.457], ["M6", 157.056, 92.397], ["M6", 157.056, 94.857], ["M6", 157.056, 97.797], ["M6", 16.656, 100.257], ["M6", 16.656, 103.197], ["M6", 16.656, 105.657], ["M6", 16.656, 108.597], ["M6", 16.656, 111.057], ["M6", 16.656, 113.997], ["M6", 16.656, 116.457], ["M6", 16.656, 119.397], ["M6", 16.656, 121.857], ["M6", 16.656, 124.797], ["M6", 16.656, 127.257], ["M6", 16.656, 13.857], ["M6", 16.656, 19.257], ["M6", 16.656, 24.657], ["M6", 16.656, 3.057], ["M6", 16.656, 30.057], ["M6", 16.656, 35.457], ["M6", 16.656, 40.857], ["M6", 16.656, 46.257], ["M6", 16.656, 49.197], ["M6", 16.656, 51.657], ["M6", 16.656, 54.597], ["M6", 16.656, 57.057], ["M6", 16.656, 59.997], ["M6", 16.656, 62.457], ["M6", 16.656, 65.397], ["M6", 16.656, 67.857], ["M6", 16.656, 70.797], ["M6", 16.656, 73.257], ["M6", 16.656, 76.197], ["M6", 16.656, 78.657], ["M6", 16.656, 8.457], ["M6", 16.656, 81.597], ["M6", 16.656, 84.057], ["M6", 16.656, 86.997], ["M6", 16.656, 89.457], ["M6", 16.656, 92.397], ["M6", 16.656, 94.857], ["M6", 16.656, 97.797], ["M6", 167.856, 100.257], ["M6", 167.856, 103.197], ["M6", 167.856, 105.657], ["M6", 167.856, 108.597], ["M6", 167.856, 111.057], ["M6", 167.856, 113.997], ["M6", 167.856, 116.457], ["M6", 167.856, 119.397], ["M6", 167.856, 121.857], ["M6", 167.856, 124.797], ["M6", 167.856, 127.257], ["M6", 167.856, 13.857], ["M6", 167.856, 19.257], ["M6", 167.856, 24.657], ["M6", 167.856, 3.057], ["M6", 167.856, 30.057], ["M6", 167.856, 35.457], ["M6", 167.856, 40.857], ["M6", 167.856, 46.257], ["M6", 167.856, 49.197], ["M6", 167.856, 51.657], ["M6", 167.856, 54.597], ["M6", 167.856, 57.057], ["M6", 167.856, 59.997], ["M6", 167.856, 62.457], ["M6", 167.856, 65.397], ["M6", 167.856, 67.857], ["M6", 167.856, 70.797], ["M6", 167.856, 73.257], ["M6", 167.856, 76.197], ["M6", 167.856, 78.657], ["M6", 167.856, 8.457], ["M6", 167.856, 81.597], ["M6", 167.856, 84.057], ["M6", 167.856, 86.997], ["M6", 167.856, 89.457], ["M6", 167.856, 92.397], ["M6", 167.856, 94.857], ["M6", 167.856, 97.797], ["M6", 178.656, 100.257], ["M6", 178.656, 103.197], ["M6", 178.656, 105.657], ["M6", 178.656, 108.597], ["M6", 178.656, 111.057], ["M6", 178.656, 113.997], ["M6", 178.656, 116.457], ["M6", 178.656, 119.397], ["M6", 178.656, 121.857], ["M6", 178.656, 124.797], ["M6", 178.656, 127.257], ["M6", 178.656, 13.857], ["M6", 178.656, 19.257], ["M6", 178.656, 24.657], ["M6", 178.656, 3.057], ["M6", 178.656, 30.057], ["M6", 178.656, 35.457], ["M6", 178.656, 40.857], ["M6", 178.656, 46.257], ["M6", 178.656, 49.197], ["M6", 178.656, 51.657], ["M6", 178.656, 54.597], ["M6", 178.656, 57.057], ["M6", 178.656, 59.997], ["M6", 178.656, 62.457], ["M6", 178.656, 65.397], ["M6", 178.656, 67.857], ["M6", 178.656, 70.797], ["M6", 178.656, 73.257], ["M6", 178.656, 76.197], ["M6", 178.656, 78.657], ["M6", 178.656, 8.457], ["M6", 178.656, 81.597], ["M6", 178.656, 84.057], ["M6", 178.656, 86.997], ["M6", 178.656, 89.457], ["M6", 178.656, 92.397], ["M6", 178.656, 94.857], ["M6", 178.656, 97.797], ["M6", 189.456, 100.257], ["M6", 189.456, 103.197], ["M6", 189.456, 105.657], ["M6", 189.456, 108.597], ["M6", 189.456, 111.057], ["M6", 189.456, 113.997], ["M6", 189.456, 116.457], ["M6", 189.456, 119.397], ["M6", 189.456, 121.857], ["M6", 189.456, 124.797], ["M6", 189.456, 127.257], ["M6", 189.456, 13.857], ["M6", 189.456, 19.257], ["M6", 189.456, 24.657], ["M6", 189.456, 3.057], ["M6", 189.456, 30.057], ["M6", 189.456, 35.457], ["M6", 189.456, 40.857], ["M6", 189.456, 46.257], ["M6", 189.456, 49.197], ["M6", 189.456, 51.657], ["M6", 189.456, 54.597], ["M6", 189.456, 57.057], ["M6", 189.456, 59.997], ["M6", 189.456, 62.457], ["M6", 189.456, 65.397], ["M6", 189.456, 67.857], ["M6", 189.456, 70.797], ["M6", 189.456, 73.257], ["M6", 189.456, 76.197], ["M6", 189.456, 78.657], ["M6", 189.456, 8.457], ["M6", 189.456, 81.597], ["M6", 189.456, 84.057], ["M6", 189.456, 86.997], ["M6", 189.456, 89.457], ["M6", 189.456, 92.397], ["M6", 189.456, 94.857], ["M6", 189.456, 97.797], ["M6", 200.256, 100.257], ["M6", 200.256, 103.197], ["M6", 200.256, 105.657], ["M6", 200.256, 108.597], ["M6", 200.256, 111.057], ["M6", 200.256, 113.997], ["M6", 200.256, 116.457], ["M6", 200.256, 119.397], ["M6", 200.256, 121.857], ["M6", 200.256, 124.797], ["M6", 200.256, 127.257], ["M6", 200.256, 13.857], ["M6", 200.256, 19.257], ["M6", 200.256, 24.657], ["M6", 200.256, 3.057], ["M6", 200.256, 30.057], ["M6", 200.256, 35.457], ["M6", 200.256, 40.857], ["M6", 200.256, 46.257], ["M6", 200.256, 49.197], ["M6", 200.256, 51.657], ["M6", 200.256, 54.597], ["M6", 200.256, 57.057], ["M6", 200.256, 59.997], ["M6", 200.256, 62.457], ["M6", 200.256, 65.397], ["M6", 200.256, 67.857], ["M6", 200.256, 70.797], ["M6", 200.256, 73.257], ["M6", 200.256, 76.197], ["M6", 200.256, 78.657], ["M6", 200.256, 8.457], ["M6", 200.256, 81.597], ["M6", 200.256, 84.057], ["M6", 200.256, 86.997], ["M6", 200.256, 89.457], ["M6", 200.256, 92.397], ["M6", 200.256, 94.857], ["M6", 200.256, 97.797], ["M6", 27.456, 100.257], ["M6", 27.456, 103.197], ["M6", 27.456, 105.657], ["M6", 27.456, 108.597], ["M6", 27.456, 111.057], ["M6", 27.456, 113.997], ["M6", 27.456, 116.457], ["M6", 27.456, 119.397], ["M6", 27.456, 121.857], ["M6", 27.456, 124.797], ["M6", 27.456, 127.257], ["M6", 27.456, 13.857], ["M6", 27.456, 19.257], ["M6", 27.456, 24.657], ["M6", 27.456, 3.057], ["M6", 27.456, 30.057], ["M6", 27.456, 35.457], ["M6", 27.456, 40.857], ["M6", 27.456, 46.257], ["M6", 27.456, 49.197], ["M6", 27.456, 51.657], ["M6", 27.456, 54.597], ["M6", 27.456, 57.057], ["M6", 27.456, 59.997], ["M6", 27.456, 62.457], ["M6", 27.456, 65.397], ["M6", 27.456, 67.857], ["M6", 27.456, 70.797], ["M6", 27.456, 73.257], ["M6", 27.456, 76.197], ["M6", 27.456, 78.657], ["M6", 27.456, 8.457], ["M6", 27.456, 81.597], ["M6", 27.456, 84.057], ["M6", 27.456, 86.997], ["M6", 27.456, 89.457], ["M6", 27.456, 92.397], ["M6", 27.456, 94.857], ["M6", 27.456, 97.797], ["M6", 38.256, 100.257], ["M6", 38.256, 103.197], ["M6", 38.256, 105.657], ["M6", 38.256, 108.597], ["M6", 38.256, 111.057], ["M6", 38.256, 113.997], ["M6", 38.256, 116.457], ["M6", 38.256, 119.397], ["M6", 38.256, 121.857], ["M6", 38.256, 124.797], ["M6", 38.256, 127.257], ["M6", 38.256, 13.857], ["M6", 38.256, 19.257], ["M6", 38.256, 24.657], ["M6", 38.256, 3.057], ["M6", 38.256, 30.057], ["M6", 38.256, 35.457], ["M6", 38.256, 40.857], ["M6", 38.256, 46.257], ["M6", 38.256, 49.197], ["M6", 38.256, 51.657], ["M6", 38.256, 54.597], ["M6", 38.256, 57.057], ["M6", 38.256, 59.997], ["M6", 38.256, 62.457], ["M6", 38.256, 65.397], ["M6", 38.256, 67.857], ["M6", 38.256, 70.797], ["M6", 38.256, 73.257], ["M6", 38.256, 76.197], ["M6", 38.256, 78.657], ["M6", 38.256, 8.457], ["M6", 38.256, 81.597], ["M6", 38.256, 84.057], ["M6", 38.256, 86.997], ["M6", 38.256, 89.457], ["M6", 38.256, 92.397], ["M6", 38.256, 94.857], ["M6", 38.256, 97.797], ["M6", 49.056, 100.257], ["M6", 49.056, 103.197], ["M6", 49.056, 105.657], ["M6", 49.056, 108.597], ["M6", 49.056, 111.057], ["M6", 49.056, 113.997], ["M6", 49.056, 116.457], ["M6", 49.056, 119.397], ["M6", 49.056, 121.857], ["M6", 49.056, 124.797], ["M6", 49.056, 127.257], ["M6", 49.056, 13.857], ["M6", 49.056, 19.257], ["M6", 49.056, 24.657], ["M6", 49.056, 3.057], ["M6", 49.056, 30.057], ["M6", 49.056, 35.457], ["M6", 49.056, 40.857], ["M6", 49.056, 46.257], ["M6", 49.056, 49.197], ["M6", 49.056, 51.657], ["M6", 49.056, 54.597], ["M6", 49.056, 57.057], ["M6", 49.056, 59.997], ["M6", 49.056, 62.457], ["M6", 49.056, 65.397], ["M6", 49.056, 67.857], ["M6", 49.056, 70.797], ["M6", 49.056, 73.257], ["M6", 49.056, 76.197], ["M6", 49.056, 78.657], ["M6", 49.056, 8.457], ["M6", 49.056, 81.597], ["M6", 49.056, 84.057], ["M6", 49.056, 86.997], ["M6", 49.056, 89.457], ["M6", 49.056, 92.397], ["M6", 49.056, 94.857], ["M6", 49.056, 97.797], ["M6", 5.856, 100.257], ["M6", 5.856, 103.197], ["M6", 5.856, 105.657], ["M6", 5.856, 108.597], ["M6", 5.856, 111.057], ["M6", 5.856, 113.997], ["M6", 5.856, 116.457], ["M6", 5.856, 119.397], ["M6", 5.856, 121.857], ["M6", 5.856, 124.797], ["M6", 5.856, 127.257], ["M6", 5.856, 13.857], ["M6", 5.856, 19.257], ["M6", 5.856, 24.657], ["M6", 5.856, 3.057], ["M6", 5.856, 30.057], ["M6", 5.856, 35.457], ["M6", 5.856, 40.857], ["M6", 5.856, 46.257], ["M6", 5.856, 49.197], ["M6", 5.856, 51.657], ["M6", 5.856, 54.597], ["M6", 5.856, 57.057], ["M6", 5.856, 59.997], ["M6", 5.856, 62.457], ["M6", 5.856, 65.397], ["M6", 5.856, 67.857], ["M6", 5.856, 70.797], ["M6", 5.856, 73.257], ["M6", 5.856, 76.197], ["M6", 5.856, 78.657], ["M6", 5.856, 8.457], ["M6", 5.856, 81.597], ["M6", 5.856, 84.057], ["M6", 5.856, 86.997], ["M6", 5.856, 89.457], ["M6", 5.856, 92.397], ["M6", 5.856, 94.857], ["M6", 5.856, 97.797], ["M6", 59.856, 100.257], ["M6", 59.856, 103.197], ["M6", 59.856, 105.657], ["M6", 59.856, 108.597], ["M6", 59.856, 111.057], ["M6", 59.856, 113.997], ["M6", 59.856, 116.457], ["M6", 59.856, 119.397], ["M6", 59.856, 121.857], ["M6", 59.856, 124.797], ["M6", 59.856, 127.257], ["M6", 59.856, 13.857], ["M6", 59.856, 19.257], ["M6", 59.856, 24.657], ["M6", 59.856, 3.057], ["M6", 59.856, 30.057], ["M6", 59.856, 35.457], ["M6", 59.856, 40.857], ["M6", 59.856, 46.257], ["M6", 59.856, 49.197], ["M6", 59.856, 51.657], ["M6", 59.856, 54.597], ["M6", 59.856, 57.057], ["M6", 59.856, 59.997], ["M6", 59.856, 62.457], ["M6", 59.856, 65.397], ["M6", 59.856, 67.857], ["M6", 59.856, 70.797], ["M6", 59.856, 73.257], ["M6", 59.856, 76.197], ["M6", 59.856, 78.657], ["M6", 59.856, 8.457], ["M6", 59.856, 81.597], ["M6", 59.856, 84.057], ["M6", 59.856, 86.997], ["M6", 59.856, 89.457], ["M6", 59.856, 92.397], ["M6", 59.856, 94.857], ["M6", 59.856, 97.797], ["M6", 70.656, 100.257], ["M6", 70.656, 103.197], ["M6", 70.656, 105.657], ["M6", 70.656, 108.597], ["M6", 70.656, 111.057], ["M6", 70.656, 113.997], ["M6", 70.656, 116.457], ["M6", 70.656, 119.397], ["M6", 70.656, 121.857], ["M6", 70.656, 124.797], ["M6", 70.656, 127.257], ["M6", 70.656, 13.857], ["M6", 70.656, 19.257], ["M6", 70.656, 24.657], ["M6", 70.656, 3.057], ["M6", 70.656, 30.057], ["M6", 70.656, 35.457], ["M6", 70.656, 40.857], ["M6", 70.656, 46.257], ["M6", 70.656, 49.197], ["M6", 70.656, 51.657], ["M6", 70.656, 54.597], ["M6", 70.656, 57.057], ["M6", 70.656, 59.997], ["M6", 70.656, 62.457], ["M6", 70.656, 65.397], ["M6", 70.656, 67.857], ["M6", 70.656, 70.797], ["M6", 70.656, 73.257], ["M6", 70.656, 76.197], ["M6", 70.656, 78.657], ["M6", 70.656, 8.457], ["M6", 70.656, 81.597], ["M6", 70.656, 84.057], ["M6", 70.656, 86.997], ["M6", 70.656, 89.457], ["M6", 70.656, 92.397], ["M6", 70.656, 94.857], ["M6", 70.656, 97.797], ["M6", 81.456, 100.257], ["M6", 81.456, 103.197], ["M6", 81.456, 105.657], ["M6", 81.456, 108.597], ["M6", 81.456, 111.057], ["M6", 81.456, 113.997], ["M6", 81.456, 116.457], ["M6", 81.456, 119.397], ["M6", 81.456, 121.857], ["M6", 81.456, 124.797], ["M6", 81.456, 127.257], ["M6", 81.456, 13.857], ["M6", 81.456, 19.257], ["M6", 81.456, 24.657], ["M6", 81.456, 3.057], ["M6", 81.456, 30.057], ["M6", 81.456, 35.457], ["M6", 81.456, 40.857], ["M6", 81.456, 46.257], ["M6", 81.456, 49.197], ["M6", 81.456, 51.657], ["M6", 81.456, 54.597], ["M6", 81.456, 57.057], ["M6", 81.456, 59.997], ["M6", 81.456, 62.457], ["M6", 81.456, 65.397], ["M6", 81.456, 67.857], ["M6", 81.456, 70.797], ["M6", 81.456, 73.257], ["M6", 81.456, 76.197], ["M6", 81.456, 78.657], ["M6", 81.456, 8.457], ["M6", 81.456, 81.597], ["M6", 81.456, 84.057], ["M6", 81.456, 86.997], ["M6", 81.456, 89.457], ["M6", 81.456, 92.397], ["M6", 81.456, 94.857], ["M6", 81.456, 97.797], ["M6", 92.256, 100.257], ["M6", 92.256, 103.197], ["M6", 92.256, 105.657], ["M6", 92.256, 108.597], ["M6", 92.256, 111.057], ["M6", 92.256, 113.997], ["M6", 92.256, 116.457], ["M6", 92.256, 119.397], ["M6", 92.256, 121.857], ["M6", 92.256, 124.797], ["M6", 92.256, 127.257], ["M6", 92.256, 13.857], ["M6", 92.256, 19.257], ["M6", 92.256, 24.657], ["M6", 92.256, 3.057], ["M6", 92.256, 30.057], ["M6", 92.256, 35.457], ["M6", 92.256, 40.857], ["M6", 92.256, 46.257], ["M6", 92.256, 49.197], ["M6", 92.256, 51.657], ["M6", 92.256, 54.597], ["M6", 92.256, 57.057], ["M6", 92.256, 59.997], ["M6", 92.256, 62.457], ["M6", 92.256, 65.397], ["M6", 92.256, 67.857], ["M6", 92.256, 70.797], ["M6", 92.256, 73.257], ["M6", 92.256, 76.197], ["M6", 92.256, 78.657], ["M6", 92.256, 8.457], ["M6", 92.256, 81.597], ["M6", 92.256, 84.057], ["M6", 92.256, 86.997], ["M6", 92.256, 89.457], ["M6", 92.256, 92.397], ["M6", 92.256, 94.857], ["M6", 92.256, 97.797]]
sources.VSS = [["M6", 102.320, 102.813], ["M6", 102.320, 105.273], ["M6", 102.320, 108.213], ["M6", 102.320, 110.673], ["M6", 102.320, 113.613], ["M6", 102.320, 116.073], ["M6", 102.320, 119.013], ["M6", 102.320, 121.473], ["M6", 102.320, 124.413], ["M6", 102.320, 126.873], ["M6", 102.320, 13.473], ["M6", 102.320, 18.873], ["M6", 102.320, 2.673], ["M6", 102.320, 24.273], ["M6", 102.320, 29.673], ["M6", 102.320, 35.073], ["M6", 102.320, 40.473], ["M6", 102.320, 45.873], ["M6", 102.320, 48.813], ["M6", 102.320, 51.273], ["M6", 102.320, 54.213], ["M6", 102.320, 56.673], ["M6", 102.320, 59.613], ["M6", 102.320, 62.073], ["M6", 102.320, 65.013], ["M6", 102.320, 67.473], ["M6", 102.320, 70.413], ["M6", 102.320, 72.873], ["M6", 102.320, 75.813], ["M6", 102.320, 78.273], ["M6", 102.320, 8.073], ["M6", 102.320, 81.213], ["M6", 102.320, 83.673], ["M6", 102.320, 86.613], ["M6", 102.320, 89.073], ["M6", 102.320, 92.013], ["M6", 102.320, 94.473], ["M6", 102.320, 97.413], ["M6", 102.320, 99.873], ["M6", 113.120, 102.813], ["M6", 113.120, 105.273], ["M6", 113.120, 108.213], ["M6", 113.120, 110.673], ["M6", 113.120, 113.613], ["M6", 113.120, 116.073], ["M6", 113.120, 119.013], ["M6", 113.120, 121.473], ["M6", 113.120, 124.413], ["M6", 113.120, 126.873], ["M6", 113.120, 13.473], ["M6", 113.120, 18.873], ["M6", 113.120, 2.673], ["M6", 113.120, 24.273], ["M6", 113.120, 29.673], ["M6", 113.120, 35.073], ["M6", 113.120, 40.473], ["M6", 113.120, 45.873], ["M6", 113.120, 48.813], ["M6", 113.120, 51.273], ["M6", 113.120, 54.213], ["M6", 113.120, 56.673], ["M6", 113.120, 59.613], ["M6", 113.120, 62.073], ["M6", 113.120, 65.013], ["M6", 113.120, 67.473], ["M6", 113.120, 70.413], ["M6", 113.120, 72.873], ["M6", 113.120, 75.813], ["M6", 113.120, 78.273], ["M6", 113.120, 8.073], ["M6", 113.120, 81.213], ["M6", 113.120, 83.673], ["M6", 113.120, 86.613], ["M6", 113.120, 89.073], ["M6", 113.120, 92.013], ["M6", 113.120, 94.473], ["M6", 113.120, 97.413], ["M6", 113.120, 99.873], ["M6", 123.920, 102.813], ["M6", 123.920, 105.273], ["M6", 123.920, 108.213], ["M6", 123.920, 110.673], ["M6", 123.920, 113.613], ["M6", 123.920, 116.073], ["M6", 123.920, 119.013], ["M6", 123.920, 121.473], ["M6", 123.920, 124.413], ["M6", 123.920, 126.873], ["M6", 123.920, 13.473], ["M6", 123.920, 18.873], ["M6", 123.920, 2.673], ["M6", 123.920, 24.273], ["M6", 123.920, 29.673], ["M6", 123.920, 35.073], ["M6", 123.920, 40.473], ["M6", 123.920, 45.873], ["M6", 123.920, 48.813], ["M6", 123.920, 51.273], ["M6", 123.920, 54.213], ["M6", 123.920, 56.673], ["M6", 123.920, 59.613], ["M6", 123.920, 62.073], ["M6", 123.920, 65.013], ["M6", 123.920, 67.473], ["M6", 123.920, 70.413], ["M6", 123.920, 72.873], ["M6", 123.920, 75.813], ["M6", 123.920, 78.273], ["M6", 123.920, 8.073], ["M6", 123.920, 81.213], ["M6", 123.920, 83.673], ["M6", 123.920, 86.613], ["M6", 123.920, 89.073], ["M6", 123.920, 92.013], ["M6", 123.920, 94.473], ["M6", 123.920, 97.413], ["M6", 123.920, 99.873], ["M6", 134.720, 102.813], ["M6", 134.720, 105.273], ["M6", 134.720, 108.213], ["M6", 134.720, 110.673], ["M6", 134.720, 113.613], ["M6", 134.720, 116.073], ["M6", 134.720, 119.013], ["M6", 134.720, 121.473], ["M6", 134.720, 124.413], ["M6", 134.720, 126.873], ["M6", 134.720, 13.473], ["M6", 134.720, 18.873], ["M6", 134.720, 2.673], ["M6", 134.720, 24.273], ["M6", 134.720, 29.673], ["M6", 134.720, 35.073], ["M6", 134.720, 40.473], ["M6", 134.720, 45.873], ["M6", 134.720, 48.813], ["M6", 134.720, 51.273], ["M6", 134.720, 54.213], ["M6", 134.720, 56.673], ["M6", 134.720, 59.613], ["M6", 134.720, 62.073], ["M6", 134.720, 65.013], ["M6", 134.720, 67.473], ["M6", 134.720, 70.413], ["M6", 134.720, 72.873], ["M6", 134.720, 75.813], ["M6", 134.720, 78.273], ["M6", 134.720, 8.073], ["M6", 134.720, 81.213], ["M6", 134.720, 83.673], ["M6", 134.720, 86.613], ["M6", 134.720, 89.073], ["M6", 134.720, 92.013], ["M6", 134.720, 94.473], ["M6", 134.720, 97.413], ["M6", 134.720, 99.873], ["M6", 145.520, 102.813], ["M6", 145.520, 105.273], ["M6", 145.520, 108.213], ["M6", 145.520, 110.673], ["M6", 145.520, 113.613], ["M6", 145.520, 116.073], ["M6", 145.520, 119.013], ["M6", 145.520, 121.473], ["M6", 145.520, 124.413], ["M6", 145.520, 126.873], ["M6", 145.520, 13.473], ["M6", 145.520, 18.873], ["M6", 145.520, 2.673], ["M6", 145.520, 24.273], ["M6", 145.520, 29.673], ["M6", 145.520, 35.073], ["M6", 145.520, 40.473], ["M6", 145.520, 45.873], ["M6", 145.520, 48.813], ["M6", 145.520, 51.273], ["M6", 145.520, 54.213], ["M6", 145.520, 56.673], ["M6", 145.520, 59.613], ["M6", 145.520, 62.073], ["M6", 145.520, 65.013], ["M6", 145.520, 67.473], ["M6", 145.520, 70.413], ["M6", 145.520, 72.873], ["M6", 145.520, 75.813], ["M6", 145.520, 78.273], ["M6", 145.520, 8.073], ["M6", 145.520, 81.213], ["M6", 145.520, 83.673], ["M6", 145.520, 86.613], ["M6", 145.520, 89.073], ["M6", 145.520, 92.013], ["M6", 145.520, 94.473], ["M6", 145.520, 97.413], ["M6", 145.520, 99.873], ["M6", 15.920, 102.813], ["M6", 15.920, 105.273], ["M6", 15.920, 108.213], ["M6", 15.920, 110.673], ["M6", 15.920, 113.613], ["M6", 15.920, 116.073], ["M6", 15.920, 119.013], ["M6", 15.920, 121.473], ["M6", 15.920, 124.413], ["M6", 15.920, 126.873], ["M6", 15.920, 13.473], ["M6", 15.920, 18.873], ["M6", 15.920, 2.673], ["M6", 15.920, 24.273], ["M6", 15.920, 29.673], ["M6", 15.920, 35.073], ["M6", 15.920, 40.473], ["M6", 15.920, 45.873], ["M6", 15.920, 48.813], ["M6", 15.920, 51.273], ["M6", 15.920, 54.213], ["M6", 15.920, 56.673], ["M6", 15.920, 59.613], ["M6", 15.920, 62.073], ["M6", 15.920, 65.013], ["M6", 15.920, 67.473], ["M6", 15.920, 70.413], ["M6", 15.920, 72.873], ["M6", 15.920, 75.813], ["M6", 15.920, 78.273], ["M6", 15.920, 8.073], ["M6", 15.920, 81.213], ["M6", 15.920, 83.673], ["M6", 15.920, 86.613], ["M6", 15.920, 89.073], ["M6", 15.920, 92.013], ["M6", 15.920, 94.473], ["M6", 15.920, 97.413], ["M6", 15.920, 99.873], ["M6", 156.320, 102.813], ["M6", 156.320, 105.273], ["M6", 156.320, 108.213], ["M6", 156.320, 110.673], ["M6", 156.320, 113.613], ["M6", 156.320, 116.073], ["M6", 156.320, 119.013], ["M6", 156.320, 121.473], ["M6", 156.320, 124.413], ["M6", 156.320, 126.873], ["M6", 156.320, 13.473], ["M6", 156.320, 18.873], ["M6", 156.320, 2.673], ["M6", 156.320, 24.273], ["M6", 156.320, 29.673], ["M6", 156.320, 35.073], ["M6", 156.320, 40.473], ["M6", 156.320, 45.873], ["M6", 156.320, 48.813], ["M6", 156.320, 51.273], ["M6", 156.320, 54.213], ["M6", 156.320, 56.673], ["M6", 156.320, 59.613], ["M6", 156.320, 62.073], ["M6", 156.320, 65.013], ["M6", 156.320, 67.473], ["M6", 156.320, 70.413], ["M6", 156.320, 72.873], ["M6", 156.320, 75.813], ["M6", 156.320, 78.273], ["M6", 156.320, 8.073], ["M6", 156.320, 81.213], ["M6", 156.320, 83.673], ["M6", 156.320, 86.613], ["M6", 156.320, 89.073], ["M6", 156.320, 92.013], ["M6", 156.320, 94.473], ["M6", 156.320, 97.413], ["M6", 156.320, 99.873], ["M6", 167.120, 102.813], ["M6", 167.120, 105.273], ["M6", 167.120, 108.213], ["M6", 167.120, 110.673], ["M6", 167.120, 113.613], ["M6", 167.120, 116.073], ["M6", 167.120, 119.013], ["M6", 167.120, 121.473], ["M6", 167.120, 124.413], ["M6", 167.120, 126.873], ["M6", 167.120, 13.473], ["M6", 167.120, 18.873], ["M6", 167.120, 2.673], ["M6", 167.120, 24.273], ["M6", 167.120, 29.673], ["M6", 167.120, 35.073], ["M6", 167.120, 40.473], ["M6", 167.120, 45.873], ["M6", 167.120, 48.813], ["M6", 167.120, 51.273], ["M6", 167.120, 54.213], ["M6", 167.120, 56.673], ["M6", 167.120, 59.613], ["M6", 167.120, 62.073], ["M6", 167.120, 65.013], ["M6", 167.120, 67.473], ["M6", 167.120, 70.413], ["M6", 167.120, 72.873], ["M6", 167.120, 75.813], ["M6", 167.120, 78.273], ["M6", 167.120, 8.073], ["M6", 167.120, 81.213], ["M6", 167.120, 83.673], ["M6", 167.120, 86.613], ["M6", 167.120, 89.073], ["M6", 167.120, 92.013], ["M6", 167.120, 94.473], ["M6", 167.120, 97.413], ["M6", 167.120, 99.873], ["M6", 177.920, 102.813], ["M6", 177.920, 105.273], ["M6", 177.920, 108.213], ["M6", 177.920, 110.673], ["M6", 177.920, 113.613], ["M6", 177.920, 116.073], ["M6", 177.920, 119.013], ["M6", 177.920, 121.473], ["M6", 177.920, 124.413], ["M6", 177.920, 126.873], ["M6", 177.920, 13.473], ["M6", 177.920, 18.873], ["M6", 177.920, 2.673], ["M6", 177.920, 24.273], ["M6", 177.920, 29.673], ["M6", 177.920, 35.073], ["M6", 177.920, 40.473], ["M6", 177.920, 45.873], ["M6", 177.920, 48.813], ["M6", 177.920, 51.273], ["M6", 177.920, 54.213], ["M6", 177.920, 56.673], ["M6", 177.920, 59.613], ["M6", 177.920, 62.073], ["M6", 177.920, 65.013], ["M6", 177.920, 67.473], ["M6", 177.920, 70.413], ["M6", 177.920, 72.873], ["M6", 177.920, 75.813], ["M6", 177.920, 78.273], ["M6", 177.920, 8.073], ["M6", 177.920, 81.213], ["M6", 177.920, 83.673], ["M6", 177.920, 86.613], ["M6", 177.920, 89.073], ["M6", 177.920, 92.013], ["M6", 177.920, 94.473], ["M6", 177.920, 97.413], ["M6", 177.920, 99.873], ["M6", 188.720, 102.813], ["M6", 188.720, 105.273], ["M6", 188.720, 108.213], ["M6", 188.720, 110.673], ["M6", 188.720, 113.613], ["M6", 188.720, 116.073], ["M6", 188.720, 119.013], ["M6", 188.720, 121.473], ["M6", 188.720, 124.413], ["M6", 188.720, 126.873], ["M6", 188.720, 13.473], ["M6", 188.720, 18.873], ["M6", 188.720, 2.673], ["M6", 188.720, 24.273], ["M6", 188.720, 29.673], ["M6", 188.720, 35.073], ["M6", 188.720, 40.473], ["M6", 188.720, 45.873], ["M6", 188.720, 48.813], ["M6", 188.720, 51.273], ["M6", 188.720, 54.213], ["M6", 188.720, 56.673], ["M6", 188.720, 59.613], ["M6", 188.720, 62.073], ["M6", 188.720, 65.013], ["M6", 188.720, 67.473], ["M6", 188.720, 70.413], ["M6", 188.720, 72.873], ["M6", 188.720, 75.813], ["M6", 188.720, 78.273], ["M6", 188.720, 8.073], ["M6", 188.720, 81.213], ["M6", 188.720, 83.673], ["M6", 188.720, 86.613], ["M6", 188.720, 89.073], ["M6", 188.720, 92.013], ["M6", 188.720, 94.473], ["M6", 188.720, 97.413], ["M6", 188.720, 99.873], ["M6", 199.520, 102.813], ["M6", 199.520, 105.273], ["M6", 199.520, 108.213], ["M6", 199.520, 110.673], ["M6", 199.520, 113.613], ["M6", 199.520, 116.073], ["M6", 199.520, 119.013], ["M6", 199.520, 121.473], ["M6", 199.520, 124.413], ["M6", 199.520, 126.873], ["M6", 199.520, 13.473], ["M6", 199.520, 18.873], ["M6", 199.520, 2.673], ["M6", 199.520, 24.273], ["M6", 199.520, 29.673], ["M6", 199.520, 35.073], ["M6", 199.520, 40.473], ["M6", 199.520, 45.873], ["M6", 199.520, 48.813], ["M6", 199.520, 51.273], ["M6", 199.520, 54.213], ["M6", 199.520, 56.673], ["M6", 199.520, 59.613], ["M6", 199.520, 62.073], ["M6", 199.520, 65.013], ["M6", 199.520, 67.473], ["M6", 199.520, 70.413], ["M6", 199.520, 72.873], ["M6", 199.520, 75.813], ["M6", 199.520, 78.273], ["M6", 199.520, 8.073], ["M6", 199.520, 81.213], ["M6", 199.520, 83.673], ["M6", 199.520, 86.613], ["M6", 199.520, 89.073], ["M6", 199.520, 92.013], ["M6", 199.520, 94.473], ["M6", 199.520, 97.413], ["M6", 199.520, 99.873], ["M6", 26.720, 102.813], ["M6", 26.720, 105.273], ["M6", 26.720, 108.213], ["M6", 26.720, 110.673], ["M6", 26.720, 113.613], ["M6", 26.720, 116.073], ["M6", 26.720, 119.013], ["M6", 26.720, 121.473], ["M6", 26.720, 124.413], ["M6", 26.720, 126.873], ["M6", 26.720, 13.473], ["M6", 26.720, 18.873], ["M6", 26.720, 2.673], ["M6", 26.720, 24.273], ["M6", 26.720, 29.673], ["M6", 26.720, 35.073], ["M6", 26.720, 40.473], ["M6", 26.720, 45.873], ["M6", 26.720, 48.813], ["M6", 26.720, 51.273], ["M6", 26.720, 54.213], ["M6", 26.720, 56.673], ["M6", 26.720, 59.613], ["M6", 26.720, 62.073], ["M6", 26.720, 65.013], ["M6", 26.720, 67.473], ["M6", 26.720, 70.413], ["M6", 26.720, 72.873], ["M6", 26.720, 75.813], ["M6", 26.720, 78.273], ["M6", 26.720, 8.073], ["M6", 26.720, 81.213], ["M6", 26.720, 83.673], ["M6", 26.720, 86.613], ["M6", 26.720, 89.073], ["M6", 26.720, 92.013], ["M6", 26.720, 94.473], ["M6", 26.720, 97.413], ["M6", 26.720, 99.873], ["M6", 37.520, 102.813], ["M6", 37.520, 105.273], ["M6", 37.520, 108.213], ["M6", 37.520, 110.673], ["M6", 37.520, 113.613], ["M6", 37.520, 116.073], ["M6", 37.520, 119.013], ["M6", 37.520, 121.473], ["M6", 37.520, 124.413], ["M6", 37.520, 126.873], ["M6", 37.520, 13.473], ["M6", 37.520, 18.873], ["M6", 37.520, 2.673], ["M6", 37.520, 24.273], ["M6", 37.520, 29.673], ["M6", 37.520, 35.073], ["M6", 37.520, 40.473], ["M6", 37.520, 45.873], ["M6", 37.520, 48.813], ["M6", 37.520, 51.273], ["M6", 37.520, 54.213], ["M6", 37.520, 56.673], ["M6", 37.520, 59.613], ["M6", 37.520, 62.073], ["M6", 37.520, 65.013], ["M6", 37.520, 67.473], ["M6", 37.520, 70.413], ["M6", 37.520, 72.873], ["M6", 37.520, 75.813], ["M6", 37.520, 78.273], ["M6", 37.520, 8.073], ["M6", 37.520, 81.213], ["M6", 37.520, 83.673], ["M6", 37.520, 86.613], ["M6", 37.520, 89.073], ["M6", 37.520, 92.013], ["M6", 37.520, 94.473], ["M6", 37.520, 97.413], ["M6", 37.520, 99.873], ["M6", 48.320, 102.813], ["M6", 48.320, 105.273], ["M6", 48.320, 108.213], ["M6", 48.320, 110.673], ["M6", 48.320, 113.613], ["M6", 48.320, 116.073], ["M6", 48.320, 119.013], ["M6", 48.320, 121.473], ["M6", 48.320, 124.413], ["M6", 48.320, 126.873], ["M6", 48.320, 13.473], ["M6", 48.320, 18.873], ["M6", 48.320, 2.673], ["M6", 48.320, 24.273], ["M6", 48.320, 29.673], ["M6", 48.320, 35.073], ["M6", 48.320, 40.473], ["M6", 48.320, 45.873], ["M6", 48.320, 48.813], ["M6", 48.320, 51.273], ["M6", 48.320, 54.213], ["M6", 48.320, 56.673], ["M6", 48.320, 59.613], ["M6", 48.320, 62.073], ["M6", 48.320, 65.013], ["M6", 48.320, 67.473], ["M6", 48.320, 70.413], ["M6", 48.320, 72.873], ["M6", 48.320, 75.813], ["M6", 48.320, 78.273], ["M6", 48.320, 8.073], ["M6", 48.320, 81.213], ["M6", 48.320, 83.673], ["M6", 48.320, 86.613], ["M6", 48.320, 89.073], ["M6", 48.320, 92.013], ["M6", 48.320, 94.473], ["M6", 48.320, 97.413], ["M6", 48.320, 99.873], ["M6", 5.120, 102.813], ["M6", 5.120, 105.273], ["M6", 5.120, 108.213], ["M6", 5.120, 110.673], ["M6", 5.120, 113.613], ["M6", 5.120, 116.073], ["M6", 5.120, 119.013], ["M6", 5.120, 121.473], ["M6", 5.120, 124.413], ["M6", 5.120, 126.873], ["M6", 5.120, 13.473], ["M6", 5.120, 18.873], ["M6", 5.120, 2.673], ["M6", 5.120, 24.273], ["M6", 5.120, 29.673], ["M6", 5.120, 35.073], ["M6", 5.120, 40.473], ["M6", 5.120, 45.873], ["M6", 5.120, 48.813], ["M6", 5.120, 51.273], ["M6", 5.120, 54.213], ["M6", 5.120, 56.673], ["M6", 5.120, 59.613], ["M6", 5.120, 62.073], ["M6", 5.120, 65.013], ["M6", 5.120, 67.473], ["M6", 5.120, 70.413], ["M6", 5.120, 72.873], ["M6", 5.120, 75.813], ["M6", 5.120, 78.273], ["M6", 5.120, 8.073], ["M6", 5.120, 81.213], ["M6", 5.120, 83.673], ["M6", 5.120, 86.613], ["M6", 5.120, 89.073], ["M6", 5.120, 92.013], ["M6", 5.120, 94.473], ["M6", 5.120, 97.413], ["M6", 5.120, 99.873], ["M6", 59.120, 102.813], ["M6", 59.120, 105.273], ["M6", 59.120, 108.213], ["M6", 59.120, 110.673], ["M6", 59.120, 113.613], ["M6", 59.120, 116.073], ["M6", 59.120, 119.013], ["M6", 59.120, 121.473], ["M6", 59.120, 124.413], ["M6", 59.120, 126.873], ["M6", 59.120, 13.473], ["M6", 59.120, 18.873], ["M6", 59.120, 2.673], ["M6", 59.120, 24.273], ["M6", 59.120, 29.673], ["M6", 59.120, 35.073], ["M6", 59.120, 40.473], ["M6", 59.120, 45.873], ["M6", 59.120, 48.813], ["M6", 59.120, 51.273], ["M6", 59.120, 54.213], ["M6", 59.120, 56.673], ["M6", 59.120, 59.613], ["M6", 59.120, 62.073], ["M6", 59.120, 65.013], ["M6", 59.120, 67.473], ["M6", 59.120, 70.413], ["M6", 59.120, 72.873], ["M6", 59.120, 75.813], ["M6", 59.120, 78.273], ["M6", 59.120, 8.073], ["M6", 59.120, 81.213], ["M6", 59.120, 83.673], ["M6", 59.120, 86.613], ["M6", 59.120, 89.073], ["M6", 59.120, 92.013], ["M6", 59.120, 94.473], ["M6", 59.120, 97.413], ["M6", 59.120, 99.873], ["M6", 69.920, 102.813], ["M6", 69.920, 105.273], ["M6", 69.920, 108.213], ["M6", 69.920, 110.673], ["M6", 69.920, 113.613], ["M6", 69.920, 116.073], ["M6", 69.920, 119.013], ["M6", 69.920, 121.473], ["M6", 69.920, 124.413], ["M6", 69.920, 126.873], ["M6", 69.920, 13.473], ["M6", 69.920, 18.873], ["M6", 69.920, 2.673], ["M6", 69.920, 24.273], ["M6", 69.920, 29.673], ["M6", 69.920, 35.073], ["M6", 69.920, 40.473], ["M6", 69.920, 45.873], ["M6", 69.920, 48.813], ["M6", 69.920, 51.273], ["M6", 69.920, 54.213], ["M6", 69.920, 56.673], ["M6", 69.920, 59.613], ["M6", 69.920, 62.073], ["M6", 69.920, 65.013], ["M6", 69.920, 67.473], ["M6", 69.920, 70.413], ["M6", 69.920, 72.873], ["M6", 69.920, 75.813], ["M6", 69.920, 78.273], ["M6", 69.920, 8.073], ["M6", 69.920, 81.213], ["M6", 69.920, 83.673], ["M6", 69.920, 86.613], ["M6", 69.920, 89.073], ["M6", 69.920, 92.013], ["M6", 69.920, 94.473], ["M6", 69.920, 97.413], ["M6", 69.920, 99.873], ["M6", 80.720, 102.813], ["M6", 80.720, 105.273], ["M6", 80.720, 108.213], ["M6", 80.720, 110.673], ["M6", 80.720, 113.613], ["M6", 80.720, 116.073], ["M6", 80.720, 119.013], ["M6", 80.720, 121.473], ["M6", 80.720, 124.413], ["M6", 80.720, 126.873], ["M6", 80.720, 13.473], ["M6", 80.720, 18.873], ["M6", 80.720, 2.673], ["M6", 80.720, 24.273], ["M6", 80.720, 29.673], ["M6", 80.720, 35.073], ["M6", 80.720, 40.473], ["M6", 80.720, 45.873], ["M6", 80.720, 48.813], ["M6", 80.720, 51.273], ["M6", 80.720, 54.213], ["M6", 80.720, 56.673], ["M6", 80.720, 59.613], ["M6", 80.720, 62.073], ["M6", 80.720, 65.013], ["M6", 80.720, 67.473], ["M6", 80.720, 70.413], ["M6", 80.720, 72.873], ["M6", 80.720, 75.813], ["M6", 80.720, 78.273], ["M6", 80.720, 8.073], ["M6", 80.720, 81.213], ["M6", 80.720, 83.673], ["M6", 80.720, 86.613], ["M6", 80.720, 89.073], ["M6", 80.720, 92.013], ["M6", 80.720, 94.473], ["M6", 80.720, 97.413], ["M6", 80.720, 99.873], ["M6", 91.520, 102.813], ["M6", 91.520, 105.273], ["M6", 91.520, 108.213], ["M6", 91.520, 110.673], ["M6", 91.520, 113.613], ["M6", 91.520, 116.073], ["M6", 91.520, 119.013], ["M6", 91.520, 121.473], ["M6", 91.520, 124.413], ["M6", 91.520, 126.873], ["M6", 91.520, 13.473], ["M6", 91.520, 18.873], ["M6", 91.520, 2.673], ["M6", 91.520, 24.273], ["M6", 91.520, 29.673], ["M6", 91.520, 35.073], ["M6", 91.520, 40.473], ["M6", 91.520, 45.873], ["M6", 91.520, 48.813], ["M6", 91.520, 51.273], ["M6", 91.520, 54.213], ["M6", 91.520, 56.673], ["M6", 91.520, 59.613], ["M6", 91.520, 62.073], ["M6", 91.520, 65.013], ["M6", 91.520, 67.473], ["M6", 91.520, 70.413], ["M6", 91.520, 72.873], ["M6", 91.520, 75.813], ["M6", 91.520, 78.273], ["M6", 91.520, 8.073], ["M6", 91.520, 81.213], ["M6", 91.520, 83.673], ["M6", 91.520, 86.613], ["M6", 91.520, 89.073], ["M6", 91.520, 92.013], ["M6", 91.520, 94.473], ["M6", 91.520, 97.413], ["M6", 91.520, 99.873]]
