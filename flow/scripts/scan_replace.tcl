# Flops become scan flops before the power grid exists, because
# scan_replace fails on this platform once the grid is built.
scan_replace
