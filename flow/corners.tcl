# Timing corners

# Read both corners
# Setup is repaired and judged at SS, hold at SS and FF.
set layout_corners {ss ff}
define_corners {*}$layout_corners
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
