# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 whose M9 straps are the block's supply pins.
# The grid builder joins M6 to M8 only through metal on M7, so narrow M7 straps run under each M9 strap.
# With M7 and M8 at the M9 pitch, sign-off's static drop reached 4.7% on VDD and 6.5% on VSS against 3% (run
# r21), worst at the register files on the south edge: each 21.6 um of strip fed its cells and macros through
# one 0.288 um M7 strap a net, up to 10.8 um from the nearest M8 strap. M7 and M8 now run at a third of that
# pitch, which took the same layout from 5.7% to 2.3% in the router's own drop analysis (runs/r22). M8 carries
# no signal, and the M7 straps take about 8% of that layer's tracks, of which global routing used 19% (r21).
set mesh_pitch 21.6
set inner_pitch 7.2
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch $inner_pitch -offset 2.656
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $inner_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays on V6 and V8 break the cut spacing of the kit's rules, so their cut pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The M5 straps cross every macro and drop onto its M4 supply stripes.
define_pdn_grid -name macros -macro -cells [list $payload_master $regfile_master] -orient {R0 MY} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
