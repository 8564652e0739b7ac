# Timing corners

# Read both corners
# Setup is repaired and judged at SS, hold at SS and FF.
define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
