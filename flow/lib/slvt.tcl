# SLVT FROM DETAILED ROUTING ON
# Synthesis, placement and the clock tree use LVT and RVT alone. The routed stages may swap a cell on a late
# path to SLVT, so the SLVT views join the database and the timing libraries there.
proc add_slvt_views {} {
    set ::vt_tags {L R SL}
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} { read_lef -library [cell_lef SL] }
}
