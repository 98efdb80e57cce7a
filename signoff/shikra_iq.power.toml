# Generated from the floorplan by flow/bumps.tcl (build/flow/results/power_sources.toml).
# Copy it again whenever the outline changes.
[power]
sources.VDD = [["M9", 26.856, 9.255], ["M9", 26.856, 11.255], ["M9", 26.856, 13.255], ["M9", 26.856, 15.255], ["M9", 26.856, 17.255], ["M9", 26.856, 19.255], ["M9", 26.856, 21.255], ["M9", 26.856, 23.255], ["M9", 26.856, 25.255], ["M9", 26.856, 27.255], ["M9", 26.856, 29.255], ["M9", 31.856, 9.255], ["M9", 31.856, 11.255], ["M9", 31.856, 13.255], ["M9", 31.856, 15.255], ["M9", 31.856, 17.255], ["M9", 31.856, 19.255], ["M9", 31.856, 21.255], ["M9", 31.856, 23.255], ["M9", 31.856, 25.255], ["M9", 31.856, 27.255], ["M9", 31.856, 29.255], ["M9", 36.856, 9.255], ["M9", 36.856, 11.255], ["M9", 36.856, 13.255], ["M9", 36.856, 15.255], ["M9", 36.856, 17.255], ["M9", 36.856, 19.255], ["M9", 36.856, 21.255], ["M9", 36.856, 23.255], ["M9", 36.856, 25.255], ["M9", 36.856, 27.255], ["M9", 36.856, 29.255], ["M9", 41.856, 9.255], ["M9", 41.856, 11.255], ["M9", 41.856, 13.255], ["M9", 41.856, 15.255], ["M9", 41.856, 17.255], ["M9", 41.856, 19.255], ["M9", 41.856, 21.255], ["M9", 41.856, 23.255], ["M9", 41.856, 25.255], ["M9", 41.856, 27.255], ["M9", 41.856, 29.255], ["M9", 26.856, 109.255], ["M9", 26.856, 111.255], ["M9", 26.856, 113.255], ["M9", 26.856, 115.255], ["M9", 26.856, 117.255], ["M9", 26.856, 119.255], ["M9", 26.856, 121.255], ["M9", 26.856, 123.255], ["M9", 26.856, 125.255], ["M9", 26.856, 127.255], ["M9", 26.856, 129.255], ["M9", 31.856, 109.255], ["M9", 31.856, 111.255], ["M9", 31.856, 113.255], ["M9", 31.856, 115.255], ["M9", 31.856, 117.255], ["M9", 31.856, 119.255], ["M9", 31.856, 121.255], ["M9", 31.856, 123.255], ["M9", 31.856, 125.255], ["M9", 31.856, 127.255], ["M9", 31.856, 129.255], ["M9", 36.856, 109.255], ["M9", 36.856, 111.255], ["M9", 36.856, 113.255], ["M9", 36.856, 115.255], ["M9", 36.856, 117.255], ["M9", 36.856, 119.255], ["M9", 36.856, 121.255], ["M9", 36.856, 123.255], ["M9", 36.856, 125.255], ["M9", 36.856, 127.255], ["M9", 36.856, 129.255], ["M9", 41.856, 109.255], ["M9", 41.856, 111.255], ["M9", 41.856, 113.255], ["M9", 41.856, 115.255], ["M9", 41.856, 117.255], ["M9", 41.856, 119.255], ["M9", 41.856, 121.255], ["M9", 41.856, 123.255], ["M9", 41.856, 125.255], ["M9", 41.856, 127.255], ["M9", 41.856, 129.255], ["M9", 76.856, 59.255], ["M9", 76.856, 61.255], ["M9", 76.856, 63.255], ["M9", 76.856, 65.255], ["M9", 76.856, 67.255], ["M9", 76.856, 69.255], ["M9", 76.856, 71.255], ["M9", 76.856, 73.255], ["M9", 76.856, 75.255], ["M9", 76.856, 77.255], ["M9", 76.856, 79.255], ["M9", 81.856, 59.255], ["M9", 81.856, 61.255], ["M9", 81.856, 63.255], ["M9", 81.856, 65.255], ["M9", 81.856, 67.255], ["M9", 81.856, 69.255], ["M9", 81.856, 71.255], ["M9", 81.856, 73.255], ["M9", 81.856, 75.255], ["M9", 81.856, 77.255], ["M9", 81.856, 79.255], ["M9", 86.856, 59.255], ["M9", 86.856, 61.255], ["M9", 86.856, 63.255], ["M9", 86.856, 65.255], ["M9", 86.856, 67.255], ["M9", 86.856, 69.255], ["M9", 86.856, 71.255], ["M9", 86.856, 73.255], ["M9", 86.856, 75.255], ["M9", 86.856, 77.255], ["M9", 86.856, 79.255], ["M9", 91.856, 59.255], ["M9", 91.856, 61.255], ["M9", 91.856, 63.255], ["M9", 91.856, 65.255], ["M9", 91.856, 67.255], ["M9", 91.856, 69.255], ["M9", 91.856, 71.255], ["M9", 91.856, 73.255], ["M9", 91.856, 75.255], ["M9", 91.856, 77.255], ["M9", 91.856, 79.255], ["M9", 126.856, 9.255], ["M9", 126.856, 11.255], ["M9", 126.856, 13.255], ["M9", 126.856, 15.255], ["M9", 126.856, 17.255], ["M9", 126.856, 19.255], ["M9", 126.856, 21.255], ["M9", 126.856, 23.255], ["M9", 126.856, 25.255], ["M9", 126.856, 27.255], ["M9", 126.856, 29.255], ["M9", 131.856, 9.255], ["M9", 131.856, 11.255], ["M9", 131.856, 13.255], ["M9", 131.856, 15.255], ["M9", 131.856, 17.255], ["M9", 131.856, 19.255], ["M9", 131.856, 21.255], ["M9", 131.856, 23.255], ["M9", 131.856, 25.255], ["M9", 131.856, 27.255], ["M9", 131.856, 29.255], ["M9", 136.856, 9.255], ["M9", 136.856, 11.255], ["M9", 136.856, 13.255], ["M9", 136.856, 15.255], ["M9", 136.856, 17.255], ["M9", 136.856, 19.255], ["M9", 136.856, 21.255], ["M9", 136.856, 23.255], ["M9", 136.856, 25.255], ["M9", 136.856, 27.255], ["M9", 136.856, 29.255], ["M9", 141.856, 9.255], ["M9", 141.856, 11.255], ["M9", 141.856, 13.255], ["M9", 141.856, 15.255], ["M9", 141.856, 17.255], ["M9", 141.856, 19.255], ["M9", 141.856, 21.255], ["M9", 141.856, 23.255], ["M9", 141.856, 25.255], ["M9", 141.856, 27.255], ["M9", 141.856, 29.255], ["M9", 126.856, 109.255], ["M9", 126.856, 111.255], ["M9", 126.856, 113.255], ["M9", 126.856, 115.255], ["M9", 126.856, 117.255], ["M9", 126.856, 119.255], ["M9", 126.856, 121.255], ["M9", 126.856, 123.255], ["M9", 126.856, 125.255], ["M9", 126.856, 127.255], ["M9", 126.856, 129.255], ["M9", 131.856, 109.255], ["M9", 131.856, 111.255], ["M9", 131.856, 113.255], ["M9", 131.856, 115.255], ["M9", 131.856, 117.255], ["M9", 131.856, 119.255], ["M9", 131.856, 121.255], ["M9", 131.856, 123.255], ["M9", 131.856, 125.255], ["M9", 131.856, 127.255], ["M9", 131.856, 129.255], ["M9", 136.856, 109.255], ["M9", 136.856, 111.255], ["M9", 136.856, 113.255], ["M9", 136.856, 115.255], ["M9", 136.856, 117.255], ["M9", 136.856, 119.255], ["M9", 136.856, 121.255], ["M9", 136.856, 123.255], ["M9", 136.856, 125.255], ["M9", 136.856, 127.255], ["M9", 136.856, 129.255], ["M9", 141.856, 109.255], ["M9", 141.856, 111.255], ["M9", 141.856, 113.255], ["M9", 141.856, 115.255], ["M9", 141.856, 117.255], ["M9", 141.856, 119.255], ["M9", 141.856, 121.255], ["M9", 141.856, 123.255], ["M9", 141.856, 125.255], ["M9", 141.856, 127.255], ["M9", 141.856, 129.255]]
sources.VSS = [["M9", 24.356, 59.255], ["M9", 24.356, 61.255], ["M9", 24.356, 63.255], ["M9", 24.356, 65.255], ["M9", 24.356, 67.255], ["M9", 24.356, 69.255], ["M9", 24.356, 71.255], ["M9", 24.356, 73.255], ["M9", 24.356, 75.255], ["M9", 24.356, 77.255], ["M9", 24.356, 79.255], ["M9", 29.356, 59.255], ["M9", 29.356, 61.255], ["M9", 29.356, 63.255], ["M9", 29.356, 65.255], ["M9", 29.356, 67.255], ["M9", 29.356, 69.255], ["M9", 29.356, 71.255], ["M9", 29.356, 73.255], ["M9", 29.356, 75.255], ["M9", 29.356, 77.255], ["M9", 29.356, 79.255], ["M9", 34.356, 59.255], ["M9", 34.356, 61.255], ["M9", 34.356, 63.255], ["M9", 34.356, 65.255], ["M9", 34.356, 67.255], ["M9", 34.356, 69.255], ["M9", 34.356, 71.255], ["M9", 34.356, 73.255], ["M9", 34.356, 75.255], ["M9", 34.356, 77.255], ["M9", 34.356, 79.255], ["M9", 39.356, 59.255], ["M9", 39.356, 61.255], ["M9", 39.356, 63.255], ["M9", 39.356, 65.255], ["M9", 39.356, 67.255], ["M9", 39.356, 69.255], ["M9", 39.356, 71.255], ["M9", 39.356, 73.255], ["M9", 39.356, 75.255], ["M9", 39.356, 77.255], ["M9", 39.356, 79.255], ["M9", 74.356, 9.255], ["M9", 74.356, 11.255], ["M9", 74.356, 13.255], ["M9", 74.356, 15.255], ["M9", 74.356, 17.255], ["M9", 74.356, 19.255], ["M9", 74.356, 21.255], ["M9", 74.356, 23.255], ["M9", 74.356, 25.255], ["M9", 74.356, 27.255], ["M9", 74.356, 29.255], ["M9", 79.356, 9.255], ["M9", 79.356, 11.255], ["M9", 79.356, 13.255], ["M9", 79.356, 15.255], ["M9", 79.356, 17.255], ["M9", 79.356, 19.255], ["M9", 79.356, 21.255], ["M9", 79.356, 23.255], ["M9", 79.356, 25.255], ["M9", 79.356, 27.255], ["M9", 79.356, 29.255], ["M9", 84.356, 9.255], ["M9", 84.356, 11.255], ["M9", 84.356, 13.255], ["M9", 84.356, 15.255], ["M9", 84.356, 17.255], ["M9", 84.356, 19.255], ["M9", 84.356, 21.255], ["M9", 84.356, 23.255], ["M9", 84.356, 25.255], ["M9", 84.356, 27.255], ["M9", 84.356, 29.255], ["M9", 89.356, 9.255], ["M9", 89.356, 11.255], ["M9", 89.356, 13.255], ["M9", 89.356, 15.255], ["M9", 89.356, 17.255], ["M9", 89.356, 19.255], ["M9", 89.356, 21.255], ["M9", 89.356, 23.255], ["M9", 89.356, 25.255], ["M9", 89.356, 27.255], ["M9", 89.356, 29.255], ["M9", 74.356, 109.255], ["M9", 74.356, 111.255], ["M9", 74.356, 113.255], ["M9", 74.356, 115.255], ["M9", 74.356, 117.255], ["M9", 74.356, 119.255], ["M9", 74.356, 121.255], ["M9", 74.356, 123.255], ["M9", 74.356, 125.255], ["M9", 74.356, 127.255], ["M9", 74.356, 129.255], ["M9", 79.356, 109.255], ["M9", 79.356, 111.255], ["M9", 79.356, 113.255], ["M9", 79.356, 115.255], ["M9", 79.356, 117.255], ["M9", 79.356, 119.255], ["M9", 79.356, 121.255], ["M9", 79.356, 123.255], ["M9", 79.356, 125.255], ["M9", 79.356, 127.255], ["M9", 79.356, 129.255], ["M9", 84.356, 109.255], ["M9", 84.356, 111.255], ["M9", 84.356, 113.255], ["M9", 84.356, 115.255], ["M9", 84.356, 117.255], ["M9", 84.356, 119.255], ["M9", 84.356, 121.255], ["M9", 84.356, 123.255], ["M9", 84.356, 125.255], ["M9", 84.356, 127.255], ["M9", 84.356, 129.255], ["M9", 89.356, 109.255], ["M9", 89.356, 111.255], ["M9", 89.356, 113.255], ["M9", 89.356, 115.255], ["M9", 89.356, 117.255], ["M9", 89.356, 119.255], ["M9", 89.356, 121.255], ["M9", 89.356, 123.255], ["M9", 89.356, 125.255], ["M9", 89.356, 127.255], ["M9", 89.356, 129.255], ["M9", 124.356, 59.255], ["M9", 124.356, 61.255], ["M9", 124.356, 63.255], ["M9", 124.356, 65.255], ["M9", 124.356, 67.255], ["M9", 124.356, 69.255], ["M9", 124.356, 71.255], ["M9", 124.356, 73.255], ["M9", 124.356, 75.255], ["M9", 124.356, 77.255], ["M9", 124.356, 79.255], ["M9", 129.356, 59.255], ["M9", 129.356, 61.255], ["M9", 129.356, 63.255], ["M9", 129.356, 65.255], ["M9", 129.356, 67.255], ["M9", 129.356, 69.255], ["M9", 129.356, 71.255], ["M9", 129.356, 73.255], ["M9", 129.356, 75.255], ["M9", 129.356, 77.255], ["M9", 129.356, 79.255], ["M9", 134.356, 59.255], ["M9", 134.356, 61.255], ["M9", 134.356, 63.255], ["M9", 134.356, 65.255], ["M9", 134.356, 67.255], ["M9", 134.356, 69.255], ["M9", 134.356, 71.255], ["M9", 134.356, 73.255], ["M9", 134.356, 75.255], ["M9", 134.356, 77.255], ["M9", 134.356, 79.255], ["M9", 139.356, 59.255], ["M9", 139.356, 61.255], ["M9", 139.356, 63.255], ["M9", 139.356, 65.255], ["M9", 139.356, 67.255], ["M9", 139.356, 69.255], ["M9", 139.356, 71.255], ["M9", 139.356, 73.255], ["M9", 139.356, 75.255], ["M9", 139.356, 77.255], ["M9", 139.356, 79.255]]
