# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SRAM row extent
set block [ord::get_db_block]
set row_bottom {}
set row_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend row_bottom [ord::dbu_to_microns [$box yMin]]
    lappend row_top [ord::dbu_to_microns [$box yMax]]
  }
}
if {[llength $row_bottom] == 0} {
  utl::error FLW 930 "No SRAM is placed."
}
set row_bottom [tcl::mathfunc::min {*}$row_bottom]
set row_top [tcl::mathfunc::max {*}$row_top]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Sparse M6 straps
# The pitch spans the SRAM row and the offset puts one pair just below the row and
# the next just above it, so that M6 over the row is left to the pass-through
# signals.
set m6_width 0.288
set m6_spacing 0.096
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set m6_clearance 0.5
set m6_pitch [expr {5.4 * ceil(($row_top - $row_bottom + 2 * $m6_clearance + $m6_pair) / 5.4)}]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set m6_offset [expr {fmod($row_bottom - $m6_clearance - $m6_pair - $core_bottom, $m6_pitch)}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_offset

add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0

# Vias
# M6 and M8 both run East to West and never cross, so M5 climbs to M8 through
# landing pads on M6 and M7. The cut pitches keep the generated arrays to the rule
# deck's spacing on V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stack from M5 to M8 has M6 and M7 pads as tall as the M8 strap is wide, and
# the rule deck allows an M6 shape at most 0.64 um across (M6.W.2), so the stack's
# via arrays are held to four rows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM rails to M5 and M8
# An SRAM's supply rails are M4 across its 8.36 um width, which the core's M5 pairs
# at 5.4 um cross once or twice. With those alone, the SRAMs had the worst static
# drop of the block at sign-off (3.15% against 3%), so each SRAM gets its own M5
# pairs at 1.62 um, joined to its rails and to the M8 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MACRO) \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.62 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
