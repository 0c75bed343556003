# ==============================================================================
# pdn.tcl : power grid from the M1 rails to the M9 pins
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4

open_stage scan_swap

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins [lindex $power_layers end]

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M7, M8 and M9 repeat every 10.8 um. At 21.6 um the placed block's drop
# estimate at the slow corner was 3.8 % on VDD, against 1.2 % at 10.8 um.
#              layer  width  spacing  pitch   offset
foreach {layer width spacing pitch offset} {
               M5     0.120  0.072    5.400   2.700
               M6     0.288  0.096    5.400   2.700
               M7     0.544  0.544    10.800  5.400
               M8     1.600  1.600    10.800  5.400
               M9     1.600  1.600    10.800  5.400
} {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

# Cut pitches above M6 keep the via arrays apart by the deck's spacing
# (V6 45 nm), which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# M5 straps across every macro join its M4 supply pins to the M6 straps. The
# grid's halo is narrower than the rows' keep-out, so that the core straps
# still reach the rails beside each macro.
set macro_cells [lsort -unique [lmap inst [macro_instances] {[$inst getMaster] getName}]]
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE -halo 0.5
add_pdn_stripe  -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 1.350
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supply_pins -floorplanning

save_stage pdn
