read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The small cluster of channel 3, between the fourth snapshot RAM and steering table, is deleted with its
# tie net, both cleared of dont_touch first.
set cells {}
set nets {}
foreach inst [$block getInsts] {
    if {![string match spare_ch3_* [$inst getName]]} {
        continue
    }
    lappend cells $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_ch3_lo* [$net getName]]} {
            lappend nets $net
        }
    }
}
if {![llength $cells]} {
    utl::error FLW 1038 "no cell of the spare cluster spare_ch3"
}
set nets [lsort -unique $nets]
foreach object [concat $nets $cells] {
    $object setDoNotTouch 0
}
foreach inst $cells {
    odb::dbInst_destroy $inst
}
foreach net $nets {
    odb::dbNet_destroy $net
}
utl::info FLW 1039 "deleted spare_ch3 ([llength $cells] cells)"
write_db $::env(CASE_OUTPUT)
