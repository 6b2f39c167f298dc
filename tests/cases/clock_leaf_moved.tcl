read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The leaf buffer of core_clk with the most flops is moved 120 um east, or west where the core ends,
# so that its flops are clocked late.
set leaf NULL
set most 0
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_core_clk [$net getName]]} {
        continue
    }
    set flops 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$driver ne "NULL" && $flops > $most} {
        set leaf $driver
        set most $flops
    }
}
if {$leaf eq "NULL"} {
    utl::error FLW 983 "no leaf buffer of core_clk"
}

lassign [$leaf getLocation] x y
set core [$block getCoreArea]
set step [expr {120 * $dbu}]
set new_x [expr {$x + $step < [$core xMax] - 2000 ? $x + $step : $x - $step}]
$leaf setPlacementStatus PLACED
$leaf setLocation $new_x $y
utl::info FLW 984 [format "moved %s, which clocks %d flops, from x = %.2f to %.2f um" [$leaf getName] $most \
    [expr {$x / double($dbu)}] [expr {$new_x / double($dbu)}]]
write_db $::env(CASE_OUTPUT)
