# Sourced by the layout checks under --no-guess: the run ends on placement, supply grid and constraint
# coverage alone, since setup and limits are judged after the clock tree.
check_run {placement power_grid clocked timed}
