# BANDS AND CHANNELS
# The flow sources this file inside a procedure, so the procedures below take what they need as arguments.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set north_band 42.0
# The capture strips hold only the capture flops and the input buffers, because a region keeps every other
# cell out: 12 um left them 6% full in run r14. Eight rows leave the lane columns the rest.
set capture_band 2.16
# The tap step cuts the rows 2 um from every macro, the same halo as below, and puts a tap cell at both
# ends of each short row in a channel.
set halo 2.0
# A channel holds two halos and the wires of the pins that face it on M3 and M5, about 48 tracks a micron:
# 150 pins between two 256x32 RAMs and 290 beside a 64x64 register file, whose write mask is tied. That
# leaves room for about five hold buffers an input.
set channel_256x32 7.02
set channel_64x64 10.26
set lane_density 0.60
# Between two lane columns at least 4 um stay free for the beam adder's pair stages, the clock tree's leaf
# buffers and repair; a lane whose column would leave less goes denser instead.
set lane_gap 4.0
set tracking_density 0.65

# Macros are found by the end of their path, since the units sit at different depths of the hierarchy.
proc find_macro {block path} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$path" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "floorplan: [llength $found] macros end in $path"
    }
    return [lindex $found 0]
}

proc master_width {block path} {
    set master [[find_macro $block $path] getMaster]
    return [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}]
}

proc master_height {block path} {
    set master [[find_macro $block $path] getMaster]
    return [expr {[$master getHeight] / double([$block getDbUnitsPerMicron])}]
}

proc on_sites {value} {
    return [expr {round($value / 0.054) * 0.054}]
}

# Macros stand upright and flush with the north core edge. place_macro moves each one to put its pins on
# M4 tracks, which can lift it past the edge: it then goes one track lower.
proc place_north {block path left orient top halo} {
    set dbu [$block getDbUnitsPerMicron]
    set inst [find_macro $block $path]
    set name [$inst getName]
    set bottom [expr {$top - [master_height $block $path]}]
    place_macro -macro_name $name -location [list $left $bottom] -orientation $orient
    if {[[$inst getBBox] yMax] > round($top * $dbu)} {
        set bottom [expr {[[$inst getBBox] yMin] / double($dbu) - 0.048}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $left $bottom] -orientation $orient
    }
    $inst setPlacementStatus FIRM
    set margin [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
    return [expr {[[$inst getBBox] xMax] / double([$block getDbUnitsPerMicron])}]
}

proc unit_area {block patterns} {
    set area 0.0
    foreach inst [$block getInsts] {
        if {[matches [$inst getName] $patterns] && ![[$inst getMaster] isBlock]} {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

# A pattern list holds glob patterns, and patterns after a "-" leave cells out. Macros are never counted.
proc matches {name patterns} {
    set match 0
    set keep 1
    foreach pattern $patterns {
        if {$pattern eq "-"} {
            set keep 0
        } elseif {[string match $pattern $name]} {
            set match $keep
        }
    }
    return $match
}

# A region takes a list of boxes {left bottom right top}.
proc make_region {block name boxes patterns} {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set area 0.0
    lassign [lindex $boxes 0] left bottom right top
    set first [format "%.2f x %.2f um at (%.2f, %.2f)" [expr {$right - $left}] [expr {$top - $bottom}] $left $bottom]
    foreach box $boxes {
        lassign $box left bottom right top
        odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
        set area [expr {$area + ($right - $left) * ($top - $bottom)}]
    }
    set count 0
    foreach inst [$block getInsts] {
        if {[matches [$inst getName] $patterns] && ![[$inst getMaster] isBlock]} {
            $region addInst $inst
            incr count
        }
    }
    utl::info FLW 902 [format "region %s: %d cells in %.1f um2, first box %s" $name $count $area $first]
}

# TRACKING SECTION
# The beam snapshot and the channelizer's two buffers, then the four correlator RAMs, pair up across shared
# channels along the north edge, flush with the east core edge. The last correlator RAM faces a channel of
# its own at the east core edge.
set ram_width [master_width $block u_snapshot4.u_ram.u_macro]
set regfile_width [master_width $block u_acc_ram0.u_macro]
set regfile_height [master_height $block u_acc_ram0.u_macro]
set tracking_width [expr {$ram_width + 6 * $regfile_width + 3 * $channel_64x64 + $channel_256x32}]
set tracking_left [on_sites [expr {$core_right - $tracking_width}]]

set left $tracking_left
set left [place_north $block u_snapshot4.u_ram.u_macro $left MY $core_top $halo]
set left [place_north $block u_psum_ram.u_macro [expr {$left + $channel_64x64}] R0 $core_top $halo]
set left [place_north $block u_bin_ram.u_macro $left MY $core_top $halo]
set left [place_north $block u_acc_ram0.u_macro [expr {$left + $channel_64x64}] R0 $core_top $halo]
set left [place_north $block u_acc_ram1.u_macro $left MY $core_top $halo]
set left [place_north $block u_acc_ram2.u_macro [expr {$left + $channel_64x64}] R0 $core_top $halo]
place_north $block u_acc_ram3.u_macro $left MY $core_top $halo

# LANE COLUMNS
# Each lane's slot is as wide as its snapshot RAM and steering table with their shared channel and halos,
# lane 0 at the west, and the tracking section takes the rest of the core. The two macros stand over the
# middle of the slot with their pins facing across the channel.
set slot [expr {2 * $ram_width + $channel_256x32 + 2 * $halo}]
set band_bottom [expr {$core_bottom + $capture_band}]
set band_top [expr {$core_top - $north_band}]
foreach lane {0 1 2 3} {
    set middle [expr {$core_left + ($lane + 0.5) * $slot}]
    set left [on_sites [expr {$middle - $ram_width - $channel_256x32 / 2.0}]]
    set left [place_north $block u_snapshot$lane.u_ram.u_macro $left MY $core_top $halo]
    place_north $block u_steer_table$lane.u_ram.u_macro [expr {$left + $channel_256x32}] R0 $core_top $halo

    # Each column holds its lane's FIFO, delay line, Farrow filter and weight multiplier at the lane
    # density, but no wider than its slot less the free gap. The 1.25 GHz grade keeps the lane's reset synchronizer there
    # too: placed freely in its first layout, all four went 80 um north into the tracking section, and each
    # write-side tree grew to reach them, until the capture flops stood up to 115 ps from their clock's mean
    # arrival against a limit of 5% of 1.6 ns.
    set lane_patterns [list u_lane$lane.* - u_lane$lane.u_rx_capture.*]
    if {[info exists ::env(LANE_RESET_IN_COLUMN)]} {
        set lane_patterns [list u_lane$lane.* u_rx_rst_sync$lane.* - u_lane$lane.u_rx_capture.*]
    }
    set area [unit_area $block $lane_patterns]
    set width [expr {min($slot - $lane_gap, $area / ($band_top - $band_bottom) / $lane_density)}]
    set column_left [on_sites [expr {$middle - $width / 2.0}]]
    set column_right [on_sites [expr {$middle + $width / 2.0}]]
    make_region $block lane$lane [list [list $column_left $band_bottom $column_right $band_top]] $lane_patterns

    # The capture flops sit in the south band right above the lane's pins.
    set capture [list [on_sites [expr {$middle - 10.0}]] $core_bottom [on_sites [expr {$middle + 10.0}]] $band_bottom]
    make_region $block capture$lane [list $capture] [list u_lane$lane.u_rx_capture.*]
}

# CHANNEL BLOCKAGES
# With CHANNEL_BLOCKAGES=soft, global placement keeps logic out of the channels between the north band's
# macros, and flow/global_place.tcl drops the blockages once it is done, so repair and hold buffers may use
# them. In the compact outline the placer filled the channel east of the beam snapshot with beam adder,
# control and tracking cells, and their nets over the snapshot, where M6 is the one horizontal layer,
# left its gcells at the channel's mouth one track over capacity in three layouts.
if {[info exists ::env(CHANNEL_BLOCKAGES)] && $::env(CHANNEL_BLOCKAGES) eq "soft"} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set macros [lsort -integer -index 0 $macros]
    set margin [expr {round($halo * $dbu)}]
    set channels {}
    foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
        lappend channels [list [lindex $left 2] [expr {max([lindex $left 1], [lindex $right 1])}] [lindex $right 0]]
    }
    lappend channels [list [lindex $macros end 2] [lindex $macros end 1] [$core xMax]]
    set count 0
    foreach channel $channels {
        lassign $channel channel_left channel_bottom channel_right
        set gap [expr {($channel_right - $channel_left) / double($dbu)}]
        if {$gap > 5.0 && $gap < 12.0} {
            set blockage [odb::dbBlockage_create $block [expr {$channel_left + $margin}] $channel_bottom \
                [expr {$channel_right - ($channel_right == [$core xMax] ? 0 : $margin)}] [$core yMax]]
            $blockage setSoft
            incr count
        }
    }
    utl::info FLW 906 "floorplan: $count channels between macros blocked for global placement"
}

# TRACKING GUIDES
# Without guides the placer put the FFT in the south-east corner, 100 um from the rest of the channelizer,
# because the fit held the middle of the section and the FFT's own nets outnumber those to its neighbours
# fourteen to one. The fit now fills the south of the section, but for the corner of the beam adder's last
# stage at the east end. Above it the channelizer takes the west, beside its buffers and the beam
# snapshot, with the free part of the north band west of the beam snapshot. The correlator takes the east
# under its four RAMs. flow/global_place.tcl drops these three regions once global placement is done.
set section_left [expr {$core_left + 4 * $slot}]
set section_width [expr {$core_right - $section_left}]

# BEAM OUTPUT
# The beam adder's last stage and output registers stand under the 26 modem pins, which end 2 um inside
# the east core edge. Without a guide they sat 90 um north of them, beside the beam snapshot (run r15),
# because the fit's region had kept them out of the corner.
set beam_left [on_sites [expr {$core_right - 2.0 - 26 * 0.96 - 2.0}]]
set beam_top [expr {$core_bottom + 4.32}]
make_region $block beam_output [list [list $beam_left $core_bottom $core_right $beam_top]] \
    {u_beam_adder.east_* u_beam_adder.beam_data* u_beam_adder.beam_valid* u_beam_adder.valid_stage*}

set fit_area [unit_area $block {u_tracker.u_fit.*}]
set gap [list $section_left $band_top [expr {$tracking_left - $halo}] $core_top]
set gap_area [expr {([lindex $gap 2] - [lindex $gap 0]) * $north_band}]
set channelizer_area [unit_area $block {u_tracker.u_channelizer.*}]
set correlator_top [expr {$core_top - $regfile_height - $halo}]
if {[info exists ::env(TRACKING_REGIONS)] && $::env(TRACKING_REGIONS) eq "together"} {
    # The three regions share the section's room at one density. The fit takes rows from the south and
    # the correlator a box under the full width of its four RAMs, up to their halos; the channelizer takes
    # the rest: west of the correlator's RAMs and under the correlator, the free part of the north band,
    # and the strip under its own two buffers. Sizing the fit and the channelizer first at a fixed density
    # left the correlator too little room once the section was shallower. Sized by width instead, the
    # correlator stood under two of its RAMs alone, its tree had one level, and the RAM gates, tapped from
    # its root, clocked the RAMs 45 to 67 ps after the registers that launch into them. Left free, the
    # strip under the channelizer's buffers drew the control registers, whose nets then crossed the beam
    # snapshot on M6, the one horizontal layer over it, and left one gcell over capacity there.
    set correlator_area [unit_area $block {u_tracker.u_correlator.*}]
    set cells [expr {$fit_area + $channelizer_area + $correlator_area}]
    set correlator_left [expr {[[[find_macro $block u_acc_ram0.u_macro] getBBox] xMin] / double($dbu) - $halo}]
    set buffers_left [expr {[[[find_macro $block u_snapshot4.u_ram.u_macro] getBBox] xMax] / double($dbu) + $halo}]
    set buffers [list $buffers_left $band_top $correlator_left $correlator_top]
    set corner [expr {($beam_left - $section_left) * ($beam_top - $core_bottom)}]
    set strip [expr {($core_right - $buffers_left) * ($correlator_top - $band_top)}]
    set room [expr {$section_width * ($band_top - $beam_top) + $corner + $gap_area + $strip}]
    set tracking_density [expr {$cells / $room}]
    set fit_top [on_sites [expr {$beam_top + ($fit_area / $tracking_density - $corner) / $section_width}]]
    set correlator_bottom [on_sites [expr {$correlator_top - $correlator_area / $tracking_density \
        / ($core_right - $correlator_left)}]]
    if {$correlator_bottom < $fit_top} {
        utl::error FLW 904 [format "floorplan: the correlator's region would reach into the fit's (%.2f < %.2f um)" \
            $correlator_bottom $fit_top]
    }
    utl::info FLW 905 [format "tracking regions sized together at %.1f%% of %.1f um2 for %.1f um2 of cells" \
        [expr {100.0 * $tracking_density}] $room $cells]
    make_region $block fit [list [list $section_left $beam_top $core_right $fit_top] \
        [list $section_left $core_bottom $beam_left $beam_top]] {u_tracker.u_fit.*}
    make_region $block channelizer [list [list $section_left $fit_top $correlator_left $band_top] \
        [list $correlator_left $fit_top $core_right $correlator_bottom] $gap $buffers] {u_tracker.u_channelizer.*}
    make_region $block correlator [list [list $correlator_left $correlator_bottom $core_right $correlator_top]] \
        {u_tracker.u_correlator.*}
} else {
    set fit_top [on_sites [expr {$core_bottom + $fit_area / $tracking_density / $section_width}]]
    make_region $block fit [list [list $section_left $beam_top $core_right $fit_top] \
        [list $section_left $core_bottom $beam_left $beam_top]] {u_tracker.u_fit.*}

    set channelizer_width [expr {($channelizer_area / $tracking_density - $gap_area) / ($band_top - $fit_top)}]
    set channelizer_right [on_sites [expr {$section_left + $channelizer_width}]]
    make_region $block channelizer [list [list $section_left $fit_top $channelizer_right $band_top] $gap] \
        {u_tracker.u_channelizer.*}

    make_region $block correlator [list [list $channelizer_right $fit_top $core_right $correlator_top]] \
        {u_tracker.u_correlator.*}
}

# PINS
source [file join [file dirname [info script]] pins.tcl]
