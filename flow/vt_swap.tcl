# THRESHOLD VOLTAGE SWAPS
# ASAP7 draws each cell alike in RVT, LVT and SLVT but for the threshold layer, so a swap keeps the footprint
# and pins, and needs no new placement or routing. The flow's repair may not choose SLVT: it enters only here,
# on the cells of failing paths, and leaves again where the slack allows.

proc vt_flavour {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        return $flavour
    }
    return ""
}

proc vt_twin {master flavour} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem]} {
        return NULL
    }
    return [[ord::get_db] findMaster $stem$flavour]
}

# Drivers of the clock networks: buffers, inverters and gates reached from a clock port before any register.
proc vt_clock_cells {} {
    set block [ord::get_db_block]
    set cells [dict create]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL"} {
                lappend nets [$bterm getNet]
            }
        }
    }
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $cells [$inst getName]]
                    || ![regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} {
                continue
            }
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $cells
}

proc vt_swappable {inst clock_cells} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
        return 0
    }
    if {[string match spare_* [$inst getName]] || [dict exists $clock_cells [$inst getName]]} {
        return 0
    }
    return [expr {[vt_flavour $master] ne ""}]
}

proc vt_share {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        set flavour [vt_flavour $master]
        if {$flavour ne ""} {
            dict incr counts $flavour
        }
    }
    set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    return [list [dict get $counts SL] $total]
}

# SLVT ON FAILING CONES
# Each round takes every setup end under the margin, and moves the cells of its worst path to SLVT. The
# rounds stop once no end is under the margin, no cell is left to move, or the SLVT share reaches its cap.
proc slvt_swap {stage margin rounds cap_pct} {
    set clock_cells [vt_clock_cells]
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin]
        set moved 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} {
                    continue
                }
                set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst eq "NULL" || ![vt_swappable $inst $clock_cells]} {
                    continue
                }
                set master [$inst getMaster]
                if {[vt_flavour $master] eq "SL"} {
                    continue
                }
                set twin [vt_twin $master SL]
                if {$twin eq "NULL"} {
                    continue
                }
                $inst swapMaster $twin
                incr moved
            }
        }
        incr swapped $moved
        lassign [vt_share] slvt total
        utl::info FLW 1101 [format "SLVT swap %s, round %d: %d ends under %.1f ps, %d cells moved, SLVT %d of %d (%.2f%%), setup %.1f ps" \
            $stage $round [llength $paths] $margin $moved $slvt $total [expr {100.0 * $slvt / $total}] \
            [sta::worst_slack -max]]
        if {[llength $paths] == 0 || $moved == 0 || 100.0 * $slvt / $total >= $cap_pct} {
            break
        }
    }
    return $swapped
}

# LEAKAGE RECOVERY
# Every SLVT cell tries RVT, then LVT, in order of the slack through it, largest first, and keeps the first
# that leaves every path through it at least the margin of setup. A slower cell only delays data, so hold
# can only gain, but the check is made on hold too, since a cell may sit on both a setup and a hold path.
proc vt_slack {inst delay} {
    set worst inf
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack ne "" && abs($slack) < 1e20} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

proc vt_recover {setup_margin hold_margin} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[vt_flavour [$inst getMaster]] eq "SL" && ![$inst isDoNotTouch]
                && ![string match spare_* [$inst getName]]} {
            lappend cells [list $inst [vt_slack $inst max]]
        }
    }
    set kept 0
    set back [dict create R 0 L 0]
    foreach item [lsort -real -decreasing -index 1 $cells] {
        set inst [lindex $item 0]
        set master [$inst getMaster]
        set done 0
        foreach flavour {R L} {
            set twin [vt_twin $master $flavour]
            if {$twin eq "NULL"} {
                continue
            }
            $inst swapMaster $twin
            if {[vt_slack $inst max] >= $setup_margin && [vt_slack $inst min] >= $hold_margin} {
                dict incr back $flavour
                set done 1
                break
            }
        }
        if {!$done} {
            $inst swapMaster $master
            incr kept
        }
    }

    # Later swaps can take slack from paths through cells that were judged before them, so ends that end
    # under the margin get SLVT back on their worst path.
    slvt_swap "after recovery" $setup_margin 4 100
    lassign [vt_share] slvt total
    utl::info FLW 1102 [format "leakage recovery: %d SLVT cells to RVT, %d to LVT, %d kept; SLVT %d of %d (%.2f%%), setup %.1f ps, hold %.1f ps" \
        [dict get $back R] [dict get $back L] $kept $slvt $total [expr {100.0 * $slvt / $total}] \
        [sta::worst_slack -max] [sta::worst_slack -min]]
}

# SYNCHRONIZERS
# Both stages of every two-flop synchronizer and every register of a reset synchronizer. At SS an RVT scan
# flop resolves with a time constant of about 21.5 ps and an LVT one with about 12 ps, which at 1.25 GHz
# takes a synchronizer of the FIFO pointers from hours of MTBF to far beyond the life of the part.
proc vt_synchronizers {flavour} {
    set moved 0
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {\.u_[a-z_]*sync[a-z_0-9]*\.(meta|q)(\[[0-9]+\])?\$_DFF_[A-Z0-9]+_$} $name]
                && ![regexp {^u_[a-z_]*rst_sync[0-9]*\.chain\[[0-9]+\]\$_DFF_[A-Z0-9]+_$} $name]} {
            continue
        }
        set master [$inst getMaster]
        if {[vt_flavour $master] eq $flavour} {
            incr kept
            continue
        }
        set twin [vt_twin $master $flavour]
        if {$twin eq "NULL"} {
            utl::error FLW 1103 "synchronizers: no $flavour twin of [$master getName] for $name"
        }
        $inst swapMaster $twin
        incr moved
    }
    utl::info FLW 1104 "synchronizers: $moved registers moved to $flavour, $kept already $flavour"
    return [expr {$moved + $kept}]
}
