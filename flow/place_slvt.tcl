# LVT SYNCHRONIZERS
source $::env(PROJECT_DIR)/flow/vt_swap.tcl
vt_synchronizers L

# SLVT ON FAILING CONES
# Paths that the placement's repair left under the margin get SLVT cells. The tree and routing lose some of
# the estimate, hence the margin.
slvt_swap placement $::env(SLVT_PLACE_MARGIN) 8 $::env(SLVT_CAP_PCT)
report_worst_slack -max
report_tns
