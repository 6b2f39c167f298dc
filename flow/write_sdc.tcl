# Constraints of one mode written out flat for the top-level owner, with every helper call resolved
# against the routed database.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(SDC_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
write_sdc -no_timestamp $::env(SDC_OUT)
