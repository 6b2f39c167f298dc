# DESIGN
# The router runs this in its strict mode, where a constraint that matches nothing stops the read.
if {[info exists ::env(STRICT_HOOK)]} {
    source $::env(STRICT_HOOK)
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

# CONSTRAINTS
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
set lines [lsearch -all -inline -regexp [split $report "\n"] {\S}]
if {[llength $lines]} {
    puts $report
    puts "FAIL: the constraints leave [llength $lines] report lines open"
    incr faults
}

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        puts "FAIL: macro $name is not fixed"
        incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "FAIL: macro $name is off the manufacturing grid"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
            || [$box yMax] > [$core yMax]} {
        puts "FAIL: macro $name leaves the core"
        incr faults
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] \
                && [$them yMin] < [$box yMax]} {
            puts "FAIL: macro $name overlaps [$other getName]"
            incr faults
        }
    }
    lappend macros $inst
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open} {
    puts "FAIL: $open supply pins reach no net"
    incr faults
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL: $net grid: $message"
        incr faults
    }
}

if {$faults} {
    utl::error FLW 948 "checks: $faults faults in the placed design"
}
utl::info FLW 949 "checks: constraints, macros and supplies hold"
