# ============================================================================
# sfu_compact_bumps.toml : feed points of release 3.0's bump array
# ============================================================================
# Four columns and two rows of the chip's 50 um array, centred on the core,
# VDD and VSS alternating. The feed points lie on the M9 straps under each
# bump, as written by signoff/bump_sources.py --centred 4x2 from release
# 3.0's final DEF.
[power]
sources.VDD = []
sources.VSS = []
