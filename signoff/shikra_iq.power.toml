# Generated from the floorplan by flow/bumps.tcl (build/flow/results/power_sources.toml).
# Copy it again whenever the outline changes.
[power]
sources.VDD = [["M9", 42.084, 27.945], ["M9", 42.084, 31.945], ["M9", 42.084, 35.945], ["M9", 47.084, 27.945], ["M9", 47.084, 31.945], ["M9", 47.084, 35.945], ["M9", 52.084, 27.945], ["M9", 52.084, 31.945], ["M9", 52.084, 35.945], ["M9", 42.084, 127.945], ["M9", 42.084, 131.945], ["M9", 42.084, 135.945], ["M9", 47.084, 127.945], ["M9", 47.084, 131.945], ["M9", 47.084, 135.945], ["M9", 52.084, 127.945], ["M9", 52.084, 131.945], ["M9", 52.084, 135.945], ["M9", 92.084, 77.945], ["M9", 92.084, 81.945], ["M9", 92.084, 85.945], ["M9", 97.084, 77.945], ["M9", 97.084, 81.945], ["M9", 97.084, 85.945], ["M9", 102.084, 77.945], ["M9", 102.084, 81.945], ["M9", 102.084, 85.945], ["M9", 142.084, 27.945], ["M9", 142.084, 31.945], ["M9", 142.084, 35.945], ["M9", 147.084, 27.945], ["M9", 147.084, 31.945], ["M9", 147.084, 35.945], ["M9", 152.084, 27.945], ["M9", 152.084, 31.945], ["M9", 152.084, 35.945], ["M9", 142.084, 127.945], ["M9", 142.084, 131.945], ["M9", 142.084, 135.945], ["M9", 147.084, 127.945], ["M9", 147.084, 131.945], ["M9", 147.084, 135.945], ["M9", 152.084, 127.945], ["M9", 152.084, 131.945], ["M9", 152.084, 135.945]]
sources.VSS = [["M9", 44.584, 77.945], ["M9", 44.584, 81.945], ["M9", 44.584, 85.945], ["M9", 49.584, 77.945], ["M9", 49.584, 81.945], ["M9", 49.584, 85.945], ["M9", 54.584, 77.945], ["M9", 54.584, 81.945], ["M9", 54.584, 85.945], ["M9", 94.584, 27.945], ["M9", 94.584, 31.945], ["M9", 94.584, 35.945], ["M9", 99.584, 27.945], ["M9", 99.584, 31.945], ["M9", 99.584, 35.945], ["M9", 104.584, 27.945], ["M9", 104.584, 31.945], ["M9", 104.584, 35.945], ["M9", 94.584, 127.945], ["M9", 94.584, 131.945], ["M9", 94.584, 135.945], ["M9", 99.584, 127.945], ["M9", 99.584, 131.945], ["M9", 99.584, 135.945], ["M9", 104.584, 127.945], ["M9", 104.584, 131.945], ["M9", 104.584, 135.945], ["M9", 144.584, 77.945], ["M9", 144.584, 81.945], ["M9", 144.584, 85.945], ["M9", 149.584, 77.945], ["M9", 149.584, 81.945], ["M9", 149.584, 85.945], ["M9", 154.584, 77.945], ["M9", 154.584, 81.945], ["M9", 154.584, 85.945]]
