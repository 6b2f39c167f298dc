read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The input buffer of rx_data1[5] is moved 60 um east and 50 um north, which stretches both the wire
# from the pin and the wires to the bit's two capture flops. A capture flop moved instead drags its
# clock wire along, and even 250 um gave only 42 ps of spread.
set buffer [[lindex [[[$block findBTerm {rx_data1[5]}] getNet] getITerms] 0] getInst]
if {![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 981 "rx_data1\[5\] drives [[$buffer getMaster] getName], not its input buffer"
}

lassign [$buffer getLocation] x y
set new_x [expr {$x + 60 * $dbu}]
set new_y [expr {$y + 50 * $dbu}]
$buffer setPlacementStatus PLACED
$buffer setLocation $new_x $new_y
utl::info FLW 982 [format "moved %s from (%.2f, %.2f) to (%.2f, %.2f) um" [$buffer getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}]]
write_db $::env(CASE_OUTPUT)
