# ONE SPARE FLOP ON SCAN_EN OR IN A CHAIN
# CHECK_FAULT enable moves the flop's SE from its tie onto scan_en. CHECK_FAULT chain takes its SI off the
# tie and splices it into the chain link nearest to it, a link from one QN straight to the next SI. The
# tie nets are dont_touch, so the flop's own tie net is released first.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set spare [$block findInst spare_ctrl_sdfhx1_0]
if {$spare eq "NULL"} {
    utl::error FLW 1031 "no spare flop spare_ctrl_sdfhx1_0"
}
foreach iterm [$spare getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}

switch $::env(CHECK_FAULT) {
    enable {
        set pin [$spare findITerm SE]
        $pin disconnect
        $pin connect [[$block findBTerm scan_en] getNet]
        utl::info FLW 1032 "moved SE of [$spare getName] onto scan_en"
    }
    chain {
        lassign [$spare getLocation] spare_x spare_y
        set best_distance inf
        foreach inst [$block getInsts] {
            set output [$inst findITerm QN]
            if {[$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]] || $output eq "NULL"
                    || [$output getNet] eq "NULL"} {
                continue
            }
            set next {}
            foreach iterm [[$output getNet] getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend next $iterm
                }
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
            if {[llength $next] == 1 && $distance < $best_distance} {
                set best_distance $distance
                set link [$output getNet]
                set previous $inst
                set next_pin [lindex $next 0]
            }
        }
        if {$best_distance == inf} {
            utl::error FLW 1033 "no chain link from a QN straight to an SI"
        }
        set input [$spare findITerm SI]
        $input disconnect
        $input connect $link
        set spliced [odb::dbNet_create $block [$spare getName]_scan]
        [$spare findITerm QN] connect $spliced
        $next_pin disconnect
        $next_pin connect $spliced
        utl::info FLW 1034 "spliced [$spare getName] between [$previous getName] and\
            [[$next_pin getInst] getName]"
    }
    default {
        utl::error FLW 1035 "CHECK_FAULT is enable or chain, not $::env(CHECK_FAULT)"
    }
}
write_db $::env(CHECK_TARGET)
