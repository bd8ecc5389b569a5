source flow/hemstitch_rrs/setup.tcl
source flow/lib/stage.tcl
source $::env(PNR_HOOKS)
set_thread_count $thread_count

set source_dir $::env(HANDOFF_FROM)
set handoff_dir $::env(HANDOFF_DIR)
read_db $source_dir/final.odb

# NETLISTS AND ABSTRACT
write_verilog $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_pg.v
write_block_abstract $handoff_dir/$design.lef

# PIN MAP
# Each port with its side, layer and the centre of its first shape, in um from the die's lower left corner.
set block [ord::get_db_block]
set die [$block getDieArea]
set pins [open $handoff_dir/${design}_pins.txt w]
puts $pins "port\tdirection\tuse\tside\tlayer\tx_um\ty_um"
foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set shapes [[lindex [$term getBPins] 0] getBoxes]
    set box [lindex $shapes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    if {[$term getSigType] in {POWER GROUND}} { set side grid }
    puts $pins [join [list [$term getName] [string tolower [$term getIoType]] [string tolower [$term getSigType]] $side \
        [[$box getTechLayer] getName] [format %.3f [microns [expr {$x - [$die xMin]}]]] \
        [format %.3f [microns [expr {$y - [$die yMin]}]]]] \t]
}
close $pins
