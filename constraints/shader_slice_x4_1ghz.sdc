# Shader slice constraints, 1 GHz grade
# Times in ps and loads in fF, as the ASAP7 Liberty gives them.

# Core clock and port budgets
# The texture unit, the attribute source and the render back end run on the
# grade's core clock, so each budget keeps its share of the period. The scan
# ports keep half a core cycle in functional mode.
set core_func_period 1000
set north_budget     400
set west_budget      448
set east_budget      552
set scan_budget      500

# Four-lane slice constraints
source [file join [file dirname [info script]] shader_slice.sdc]
