# ONE LANE 0 FLOP INTO THE NEXT COLUMN
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set target [[$block findRegion lane1] getBoundaries]
foreach inst [$block getInsts] {
    if {[string match {u_lane0.u_farrow.*_DFF_*} [$inst getName]]} {
        set box [lindex $target 0]
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [lindex [$inst getLocation] 1]
        puts "moved [$inst getName]"
        break
    }
}
write_db $::env(CHECK_TARGET)
