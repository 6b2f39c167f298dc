# TRACKING GUIDES
# The fit, channelizer and correlator regions steer global placement only. The legalizer keeps every
# other cell out of a region, clock and repair buffers included, so in a region as wide as the fit's a
# leaf buffer of the tree landed 70 um from its 56 flops (run r13). The lane columns are narrow and stay.
set block [ord::get_db_block]
foreach name {fit channelizer correlator} {
    set region [$block findRegion $name]
    utl::info FLW 903 "region $name: [llength [$region getRegionInsts]] cells released after global placement"
    odb::dbRegion_destroy $region
}

foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
