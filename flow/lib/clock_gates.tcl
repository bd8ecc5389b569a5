# CLOCK GATES BESIDE THEIR REGISTERS
# The placer puts a clock gate near the logic of its enable, which can be far from the registers it clocks.
# The tree below the gate then starts at the gate, runs back to the registers, and its leaf above the gate
# drives a long wire, so the gated registers arrive late (run r26: egress's output gate 104 um from its leaf,
# its 512 registers up to 172 ps after the mean). Before the tree is built, each gate of 16 or more registers
# that stands more than 20 um from their centroid is moved there, and only the moved gates are legalized.
proc place_clock_gates {} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *u_icg [$inst getName]]} continue
        set gclk [$inst findITerm GCLK]
        if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
        set xs 0.0
        set ys 0.0
        set count 0
        foreach iterm [[$gclk getNet] getITerms] {
            set sink [$iterm getInst]
            if {$sink eq $inst} continue
            lassign [$sink getLocation] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            incr count
        }
        if {$count < 16} continue
        set cx [expr {int($xs / $count)}]
        set cy [expr {int($ys / $count)}]
        lassign [$inst getLocation] x y
        set distance [expr {(abs($cx - $x) + abs($cy - $y)) / 1000.0}]
        if {$distance < 20.0} continue
        puts [format "cts: %s with %d registers moved %.1f um to %.1f %.1f" [$inst getName] $count $distance \
            [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
        $inst setLocation $cx $cy
        lappend moved $inst
    }
    place_changed_cells $moved
    puts "cts: [llength $moved] clock gates moved"
}
