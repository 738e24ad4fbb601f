# ============================================================================
# sfu_compact_bumps.toml : feed points of release 3.0's bump array
# ============================================================================
# Four columns and two rows of the chip's 50 um array, centred on the core,
# VDD and VSS alternating. The feed points lie on the M9 straps under each
# bump, as written by signoff/bump_sources.py --centred 4x2 from release
# 3.0's final DEF.
[power]
sources.VDD = [["M9", 8.936, 35.75], ["M9", 13.936, 35.75], ["M9", 18.936, 35.75], ["M9", 23.936, 35.75], ["M9", 58.936, 85.75], ["M9", 63.936, 85.75], ["M9", 68.936, 85.75], ["M9", 73.936, 85.75], ["M9", 108.936, 35.75], ["M9", 113.936, 35.75], ["M9", 118.936, 35.75], ["M9", 123.936, 35.75], ["M9", 158.936, 85.75], ["M9", 163.936, 85.75], ["M9", 168.936, 85.75], ["M9", 173.936, 85.75]]
sources.VSS = [["M9", 11.436, 85.75], ["M9", 16.436, 85.75], ["M9", 21.436, 85.75], ["M9", 61.436, 35.75], ["M9", 66.436, 35.75], ["M9", 71.436, 35.75], ["M9", 111.436, 85.75], ["M9", 116.436, 85.75], ["M9", 121.436, 85.75], ["M9", 161.436, 35.75], ["M9", 166.436, 35.75], ["M9", 171.436, 35.75]]
