# CELL RECORDS
proc counted_master {master} {
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} { return 0 }
    return [expr {![regexp {^(FILLER|DECAP)} [$master getName]]}]
}

# Master, origin and orientation of every counted cell, keyed by name.
proc cell_records {} {
    set records [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![counted_master [$inst getMaster]]} continue
        dict set records [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
    return $records
}

# Cells that are new or have another master than in the records.
proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![counted_master [$inst getMaster]]} continue
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# FILL
# Fill is taken out for the edits and put back after them. Where a filler comes back with the master and place
# of one taken out, it gets that one's name again, so that the layout differs only around the edits.
proc remove_fill {} {
    set records [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            dict set records [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]] [$inst getName]
        }
    }
    remove_fillers
    return $records
}

proc restore_fill {records prefix} {
    set masters {}
    foreach vt $::vt_tags {
        foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend masters ${kind}_ASAP7_75t_$vt }
    }
    filler_placement -prefix $prefix $masters
    set renamed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${prefix}* [$inst getName]]} continue
        set key [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
        if {[dict exists $records $key] && [$inst rename [dict get $records $key]]} { incr renamed }
    }
    return $renamed
}

# PLACEMENT
# Only the changed cells are legalized: every other placed cell is locked meanwhile.
proc place_changed_cells {changed} {
    set movable [dict create]
    foreach inst $changed { dict set movable [$inst getName] 1 }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# ROUTING
# Every net on a changed cell loses its wires and is routed again.
proc unroute_changed_nets {changed} {
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [dict size $nets]
}
