read_db $::env(CASE_INPUT)
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]

# Every third standard cell takes its SLVT twin, which puts a third of the cells at SLVT.
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [incr index] % 3 != 0} {
        continue
    }
    regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} twin
    set slvt [$db findMaster $twin]
    if {$slvt ne "NULL" && $slvt ne $master} {
        $inst setDoNotTouch 0
        if {[$inst swapMaster $slvt]} {
            incr swapped
        }
    }
}
utl::info FLW 985 "$swapped of $index standard cells swapped to SLVT"
write_db $::env(CASE_OUTPUT)
