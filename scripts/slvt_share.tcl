# DESIGN
set limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 25}]
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}

# COUNT
# Fill, decap and tap cells are physical only and do not count. The threshold voltage is read from the
# ASAP7 cell name (_R, _L or _SL at its end).
set counts [dict create R 0 L 0 SL 0]
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        utl::error FLW 971 "SLVT share: no threshold voltage in the cell name [$master getName]"
    }
    dict incr counts $flavour
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]

# REPORT
set lines [list [format "%-6s %8s %7s" flavour cells share]]
foreach flavour {R L SL} name {RVT LVT SLVT} {
    set count [dict get $counts $flavour]
    lappend lines [format "%-6s %8d %6.2f%%" $name $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
if {$total == 0 || $unplaced > 0} {
    set verdict "SLVT share: FAIL ($total placed cells, $unplaced unplaced)"
} else {
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    set verdict [format "SLVT share %.2f%% of %d placed cells against %s%%: %s" $share $total $limit \
        [expr {$share <= $limit ? "PASS" : "FAIL"}]]
}
lappend lines $verdict

foreach line $lines {
    puts $line
}
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set channel [open $::env(CHECK_REPORT) w]
    puts $channel [join $lines \n]
    close $channel
}
if {![string match "*: PASS" $verdict]} {
    exit 1
}
