# ============================================================================
# sfu_bumps.toml : feed points of release 1.0's bump array
# ============================================================================
# Releases 1.0, 1.1 and 2.0 share release 1.0's die and grid. The feed points
# lie on the M9 straps under each bump of a 50 um checkerboard whose first
# bump stands half a pitch in from the core's lower left corner, as written
# by signoff/bump_sources.py from release 1.0's final DEF.
[power]
sources.VDD = [["M9", 19.08, 26.08], ["M9", 19.08, 126.08], ["M9", 24.08, 26.08], ["M9", 24.08, 126.08], ["M9", 29.08, 26.08], ["M9", 29.08, 126.08], ["M9", 34.08, 26.08], ["M9", 34.08, 126.08], ["M9", 69.08, 76.08], ["M9", 74.08, 76.08], ["M9", 79.08, 76.08], ["M9", 84.08, 76.08], ["M9", 119.08, 26.08], ["M9", 119.08, 126.08], ["M9", 124.08, 26.08], ["M9", 124.08, 126.08], ["M9", 129.08, 26.08], ["M9", 129.08, 126.08], ["M9", 134.08, 26.08], ["M9", 134.08, 126.08], ["M9", 169.08, 76.08], ["M9", 174.08, 76.08], ["M9", 179.08, 76.08], ["M9", 184.08, 76.08]]
sources.VSS = [["M9", 21.58, 76.08], ["M9", 26.58, 76.08], ["M9", 31.58, 76.08], ["M9", 71.58, 26.08], ["M9", 71.58, 126.08], ["M9", 76.58, 26.08], ["M9", 76.58, 126.08], ["M9", 81.58, 26.08], ["M9", 81.58, 126.08], ["M9", 121.58, 76.08], ["M9", 126.58, 76.08], ["M9", 131.58, 76.08], ["M9", 171.58, 26.08], ["M9", 171.58, 126.08], ["M9", 176.58, 26.08], ["M9", 176.58, 126.08], ["M9", 181.58, 26.08], ["M9", 181.58, 126.08]]
