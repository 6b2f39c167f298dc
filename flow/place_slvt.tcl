# SLVT ON FAILING CONES
# Paths that the placement's repair left under the margin get SLVT cells. The tree and routing lose some of
# the estimate, hence the margin.
source $::env(PROJECT_DIR)/flow/vt_swap.tcl
slvt_swap placement $::env(SLVT_PLACE_MARGIN) 8 $::env(SLVT_CAP_PCT)
report_worst_slack -max
report_tns
