# Generated from the floorplan by flow/bumps.tcl (build/flow/results/power_sources.toml).
# Copy it again whenever the outline changes.
[power]
sources.VDD = [["M9", 23.106, 13.005], ["M9", 25.106, 13.005], ["M9", 27.106, 13.005], ["M9", 29.106, 13.005], ["M9", 31.106, 13.005], ["M9", 33.106, 13.005], ["M9", 35.106, 13.005], ["M9", 37.106, 13.005], ["M9", 39.106, 13.005], ["M9", 41.106, 13.005], ["M9", 43.106, 13.005], ["M9", 23.106, 18.005], ["M9", 25.106, 18.005], ["M9", 27.106, 18.005], ["M9", 29.106, 18.005], ["M9", 31.106, 18.005], ["M9", 33.106, 18.005], ["M9", 35.106, 18.005], ["M9", 37.106, 18.005], ["M9", 39.106, 18.005], ["M9", 41.106, 18.005], ["M9", 43.106, 18.005], ["M9", 23.106, 23.005], ["M9", 25.106, 23.005], ["M9", 27.106, 23.005], ["M9", 29.106, 23.005], ["M9", 31.106, 23.005], ["M9", 33.106, 23.005], ["M9", 35.106, 23.005], ["M9", 37.106, 23.005], ["M9", 39.106, 23.005], ["M9", 41.106, 23.005], ["M9", 43.106, 23.005], ["M9", 23.106, 28.005], ["M9", 25.106, 28.005], ["M9", 27.106, 28.005], ["M9", 29.106, 28.005], ["M9", 31.106, 28.005], ["M9", 33.106, 28.005], ["M9", 35.106, 28.005], ["M9", 37.106, 28.005], ["M9", 39.106, 28.005], ["M9", 41.106, 28.005], ["M9", 43.106, 28.005], ["M9", 23.106, 113.005], ["M9", 25.106, 113.005], ["M9", 27.106, 113.005], ["M9", 29.106, 113.005], ["M9", 31.106, 113.005], ["M9", 33.106, 113.005], ["M9", 35.106, 113.005], ["M9", 37.106, 113.005], ["M9", 39.106, 113.005], ["M9", 41.106, 113.005], ["M9", 43.106, 113.005], ["M9", 23.106, 118.005], ["M9", 25.106, 118.005], ["M9", 27.106, 118.005], ["M9", 29.106, 118.005], ["M9", 31.106, 118.005], ["M9", 33.106, 118.005], ["M9", 35.106, 118.005], ["M9", 37.106, 118.005], ["M9", 39.106, 118.005], ["M9", 41.106, 118.005], ["M9", 43.106, 118.005], ["M9", 23.106, 123.005], ["M9", 25.106, 123.005], ["M9", 27.106, 123.005], ["M9", 29.106, 123.005], ["M9", 31.106, 123.005], ["M9", 33.106, 123.005], ["M9", 35.106, 123.005], ["M9", 37.106, 123.005], ["M9", 39.106, 123.005], ["M9", 41.106, 123.005], ["M9", 43.106, 123.005], ["M9", 23.106, 128.005], ["M9", 25.106, 128.005], ["M9", 27.106, 128.005], ["M9", 29.106, 128.005], ["M9", 31.106, 128.005], ["M9", 33.106, 128.005], ["M9", 35.106, 128.005], ["M9", 37.106, 128.005], ["M9", 39.106, 128.005], ["M9", 41.106, 128.005], ["M9", 43.106, 128.005], ["M9", 73.106, 63.005], ["M9", 75.106, 63.005], ["M9", 77.106, 63.005], ["M9", 79.106, 63.005], ["M9", 81.106, 63.005], ["M9", 83.106, 63.005], ["M9", 85.106, 63.005], ["M9", 87.106, 63.005], ["M9", 89.106, 63.005], ["M9", 91.106, 63.005], ["M9", 93.106, 63.005], ["M9", 73.106, 68.005], ["M9", 75.106, 68.005], ["M9", 77.106, 68.005], ["M9", 79.106, 68.005], ["M9", 81.106, 68.005], ["M9", 83.106, 68.005], ["M9", 85.106, 68.005], ["M9", 87.106, 68.005], ["M9", 89.106, 68.005], ["M9", 91.106, 68.005], ["M9", 93.106, 68.005], ["M9", 73.106, 73.005], ["M9", 75.106, 73.005], ["M9", 77.106, 73.005], ["M9", 79.106, 73.005], ["M9", 81.106, 73.005], ["M9", 83.106, 73.005], ["M9", 85.106, 73.005], ["M9", 87.106, 73.005], ["M9", 89.106, 73.005], ["M9", 91.106, 73.005], ["M9", 93.106, 73.005], ["M9", 73.106, 78.005], ["M9", 75.106, 78.005], ["M9", 77.106, 78.005], ["M9", 79.106, 78.005], ["M9", 81.106, 78.005], ["M9", 83.106, 78.005], ["M9", 85.106, 78.005], ["M9", 87.106, 78.005], ["M9", 89.106, 78.005], ["M9", 91.106, 78.005], ["M9", 93.106, 78.005], ["M9", 123.106, 13.005], ["M9", 125.106, 13.005], ["M9", 127.106, 13.005], ["M9", 129.106, 13.005], ["M9", 131.106, 13.005], ["M9", 133.106, 13.005], ["M9", 135.106, 13.005], ["M9", 137.106, 13.005], ["M9", 139.106, 13.005], ["M9", 141.106, 13.005], ["M9", 143.106, 13.005], ["M9", 123.106, 18.005], ["M9", 125.106, 18.005], ["M9", 127.106, 18.005], ["M9", 129.106, 18.005], ["M9", 131.106, 18.005], ["M9", 133.106, 18.005], ["M9", 135.106, 18.005], ["M9", 137.106, 18.005], ["M9", 139.106, 18.005], ["M9", 141.106, 18.005], ["M9", 143.106, 18.005], ["M9", 123.106, 23.005], ["M9", 125.106, 23.005], ["M9", 127.106, 23.005], ["M9", 129.106, 23.005], ["M9", 131.106, 23.005], ["M9", 133.106, 23.005], ["M9", 135.106, 23.005], ["M9", 137.106, 23.005], ["M9", 139.106, 23.005], ["M9", 141.106, 23.005], ["M9", 143.106, 23.005], ["M9", 123.106, 28.005], ["M9", 125.106, 28.005], ["M9", 127.106, 28.005], ["M9", 129.106, 28.005], ["M9", 131.106, 28.005], ["M9", 133.106, 28.005], ["M9", 135.106, 28.005], ["M9", 137.106, 28.005], ["M9", 139.106, 28.005], ["M9", 141.106, 28.005], ["M9", 143.106, 28.005], ["M9", 123.106, 113.005], ["M9", 125.106, 113.005], ["M9", 127.106, 113.005], ["M9", 129.106, 113.005], ["M9", 131.106, 113.005], ["M9", 133.106, 113.005], ["M9", 135.106, 113.005], ["M9", 137.106, 113.005], ["M9", 139.106, 113.005], ["M9", 141.106, 113.005], ["M9", 143.106, 113.005], ["M9", 123.106, 118.005], ["M9", 125.106, 118.005], ["M9", 127.106, 118.005], ["M9", 129.106, 118.005], ["M9", 131.106, 118.005], ["M9", 133.106, 118.005], ["M9", 135.106, 118.005], ["M9", 137.106, 118.005], ["M9", 139.106, 118.005], ["M9", 141.106, 118.005], ["M9", 143.106, 118.005], ["M9", 123.106, 123.005], ["M9", 125.106, 123.005], ["M9", 127.106, 123.005], ["M9", 129.106, 123.005], ["M9", 131.106, 123.005], ["M9", 133.106, 123.005], ["M9", 135.106, 123.005], ["M9", 137.106, 123.005], ["M9", 139.106, 123.005], ["M9", 141.106, 123.005], ["M9", 143.106, 123.005], ["M9", 123.106, 128.005], ["M9", 125.106, 128.005], ["M9", 127.106, 128.005], ["M9", 129.106, 128.005], ["M9", 131.106, 128.005], ["M9", 133.106, 128.005], ["M9", 135.106, 128.005], ["M9", 137.106, 128.005], ["M9", 139.106, 128.005], ["M9", 141.106, 128.005], ["M9", 143.106, 128.005]]
sources.VSS = [["M9", 23.106, 60.505], ["M9", 25.106, 60.505], ["M9", 27.106, 60.505], ["M9", 29.106, 60.505], ["M9", 31.106, 60.505], ["M9", 33.106, 60.505], ["M9", 35.106, 60.505], ["M9", 37.106, 60.505], ["M9", 39.106, 60.505], ["M9", 41.106, 60.505], ["M9", 43.106, 60.505], ["M9", 23.106, 65.505], ["M9", 25.106, 65.505], ["M9", 27.106, 65.505], ["M9", 29.106, 65.505], ["M9", 31.106, 65.505], ["M9", 33.106, 65.505], ["M9", 35.106, 65.505], ["M9", 37.106, 65.505], ["M9", 39.106, 65.505], ["M9", 41.106, 65.505], ["M9", 43.106, 65.505], ["M9", 23.106, 70.505], ["M9", 25.106, 70.505], ["M9", 27.106, 70.505], ["M9", 29.106, 70.505], ["M9", 31.106, 70.505], ["M9", 33.106, 70.505], ["M9", 35.106, 70.505], ["M9", 37.106, 70.505], ["M9", 39.106, 70.505], ["M9", 41.106, 70.505], ["M9", 43.106, 70.505], ["M9", 23.106, 75.505], ["M9", 25.106, 75.505], ["M9", 27.106, 75.505], ["M9", 29.106, 75.505], ["M9", 31.106, 75.505], ["M9", 33.106, 75.505], ["M9", 35.106, 75.505], ["M9", 37.106, 75.505], ["M9", 39.106, 75.505], ["M9", 41.106, 75.505], ["M9", 43.106, 75.505], ["M9", 73.106, 15.505], ["M9", 75.106, 15.505], ["M9", 77.106, 15.505], ["M9", 79.106, 15.505], ["M9", 81.106, 15.505], ["M9", 83.106, 15.505], ["M9", 85.106, 15.505], ["M9", 87.106, 15.505], ["M9", 89.106, 15.505], ["M9", 91.106, 15.505], ["M9", 93.106, 15.505], ["M9", 73.106, 20.505], ["M9", 75.106, 20.505], ["M9", 77.106, 20.505], ["M9", 79.106, 20.505], ["M9", 81.106, 20.505], ["M9", 83.106, 20.505], ["M9", 85.106, 20.505], ["M9", 87.106, 20.505], ["M9", 89.106, 20.505], ["M9", 91.106, 20.505], ["M9", 93.106, 20.505], ["M9", 73.106, 25.505], ["M9", 75.106, 25.505], ["M9", 77.106, 25.505], ["M9", 79.106, 25.505], ["M9", 81.106, 25.505], ["M9", 83.106, 25.505], ["M9", 85.106, 25.505], ["M9", 87.106, 25.505], ["M9", 89.106, 25.505], ["M9", 91.106, 25.505], ["M9", 93.106, 25.505], ["M9", 73.106, 10.505], ["M9", 75.106, 10.505], ["M9", 77.106, 10.505], ["M9", 79.106, 10.505], ["M9", 81.106, 10.505], ["M9", 83.106, 10.505], ["M9", 85.106, 10.505], ["M9", 87.106, 10.505], ["M9", 89.106, 10.505], ["M9", 91.106, 10.505], ["M9", 93.106, 10.505], ["M9", 73.106, 110.505], ["M9", 75.106, 110.505], ["M9", 77.106, 110.505], ["M9", 79.106, 110.505], ["M9", 81.106, 110.505], ["M9", 83.106, 110.505], ["M9", 85.106, 110.505], ["M9", 87.106, 110.505], ["M9", 89.106, 110.505], ["M9", 91.106, 110.505], ["M9", 93.106, 110.505], ["M9", 73.106, 115.505], ["M9", 75.106, 115.505], ["M9", 77.106, 115.505], ["M9", 79.106, 115.505], ["M9", 81.106, 115.505], ["M9", 83.106, 115.505], ["M9", 85.106, 115.505], ["M9", 87.106, 115.505], ["M9", 89.106, 115.505], ["M9", 91.106, 115.505], ["M9", 93.106, 115.505], ["M9", 73.106, 120.505], ["M9", 75.106, 120.505], ["M9", 77.106, 120.505], ["M9", 79.106, 120.505], ["M9", 81.106, 120.505], ["M9", 83.106, 120.505], ["M9", 85.106, 120.505], ["M9", 87.106, 120.505], ["M9", 89.106, 120.505], ["M9", 91.106, 120.505], ["M9", 93.106, 120.505], ["M9", 73.106, 125.505], ["M9", 75.106, 125.505], ["M9", 77.106, 125.505], ["M9", 79.106, 125.505], ["M9", 81.106, 125.505], ["M9", 83.106, 125.505], ["M9", 85.106, 125.505], ["M9", 87.106, 125.505], ["M9", 89.106, 125.505], ["M9", 91.106, 125.505], ["M9", 93.106, 125.505], ["M9", 123.106, 60.505], ["M9", 125.106, 60.505], ["M9", 127.106, 60.505], ["M9", 129.106, 60.505], ["M9", 131.106, 60.505], ["M9", 133.106, 60.505], ["M9", 135.106, 60.505], ["M9", 137.106, 60.505], ["M9", 139.106, 60.505], ["M9", 141.106, 60.505], ["M9", 143.106, 60.505], ["M9", 123.106, 65.505], ["M9", 125.106, 65.505], ["M9", 127.106, 65.505], ["M9", 129.106, 65.505], ["M9", 131.106, 65.505], ["M9", 133.106, 65.505], ["M9", 135.106, 65.505], ["M9", 137.106, 65.505], ["M9", 139.106, 65.505], ["M9", 141.106, 65.505], ["M9", 143.106, 65.505], ["M9", 123.106, 70.505], ["M9", 125.106, 70.505], ["M9", 127.106, 70.505], ["M9", 129.106, 70.505], ["M9", 131.106, 70.505], ["M9", 133.106, 70.505], ["M9", 135.106, 70.505], ["M9", 137.106, 70.505], ["M9", 139.106, 70.505], ["M9", 141.106, 70.505], ["M9", 143.106, 70.505], ["M9", 123.106, 75.505], ["M9", 125.106, 75.505], ["M9", 127.106, 75.505], ["M9", 129.106, 75.505], ["M9", 131.106, 75.505], ["M9", 133.106, 75.505], ["M9", 135.106, 75.505], ["M9", 137.106, 75.505], ["M9", 139.106, 75.505], ["M9", 141.106, 75.505], ["M9", 143.106, 75.505]]
