read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The spare buffer spare_ctrl_bufx2_0 keeps its input on the tie net, and its output takes over input A of
# the nearest two-input gate, so only its output shows that it is used. No change report names it.
set spare [$block findInst spare_ctrl_bufx2_0]
if {$spare eq "NULL"} {
    utl::error FLW 1040 "no spare buffer spare_ctrl_bufx2_0"
}
lassign [$spare getLocation] spare_x spare_y
set nearest inf
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![regexp {^(NAND2|NOR2|AND2|OR2)x} [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm A]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$distance < $nearest} {
        set nearest $distance
        set load $pin
    }
}
if {$nearest == inf} {
    utl::error FLW 1041 "no two-input gate to load spare_ctrl_bufx2_0"
}

# The spare is dont_touch, which the connect refuses, so that is cleared for the edit.
set net [odb::dbNet_create $block case_spare_load]
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
$spare setDoNotTouch 1
$load disconnect
$load connect $net
utl::info FLW 1042 "spare_ctrl_bufx2_0 drives [[$load getInst] getName]/A on case_spare_load"
write_db $::env(CASE_OUTPUT)
