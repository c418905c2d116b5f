# karnali power grid
source flow/common.tcl

read_design $build/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over logic and macros
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The chip's mesh on M8 and M9, reached from M6 through straps on M7 under each M9 strap.
# Default via arrays break the deck's cut spacing on V6 and V8, so both get a wider cut pitch.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 25.2 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.2 -offset 1.472
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Fakeram supplies on M4, joined by the M5 straps that cross them
define_pdn_grid -name rams -macro -cells $kit_rams -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

# Supply checks
check_supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        stage_error "the $net grid is broken: $message"
    }
}

write_db $build/3_pdn.odb
