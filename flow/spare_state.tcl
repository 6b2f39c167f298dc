# A spare is unused while every input but its clock sits on a tie net of its cluster (spare_*_lo*) and
# its outputs drive nothing.
proc spare_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set mterm [$iterm getMTerm]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                return 0
            }
        } elseif {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ne "CLK"} {
            if {$net ne "NULL" && ![string match spare_*_lo* [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}
