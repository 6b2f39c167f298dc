# SCAN TWINS
# Each plain flop becomes the scan flop of the same drive, edge and threshold voltage, under its own name.
# ASAP7's SDFH and SDFL have only QN, like the plain flops that synthesis was limited to. Flops with an
# asynchronous reset (reset_sync) have no scan twin and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> kind flavour]} {
        continue
    }
    if {![dict exists $twins $kind]} {
        incr kept
        continue
    }
    set twin [$db findMaster [dict get $twins $kind]$flavour]
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}_scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable

    # The twin is a new instance, so it joins the flop's region itself. Without this every flop of a lane
    # left its column and the capture flops their strip (run r11).
    set region [$inst getRegion]
    if {$region ne "NULL"} {
        $region addInst $scan
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
utl::info FLW 921 "scan swap: $swapped flops swapped, $kept left without a scan twin"
