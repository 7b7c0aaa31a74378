# ============================================================
# pdn_top.tcl
# Power grid of the top
# ============================================================

source $::env(SIC_SCRIPTS)/floorplan_util.tcl

# ------------------------------------------------------------
# Supplies
# ------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set strap_pitch  $::env(SIC_M6_PITCH)
set strap_offset $::env(SIC_M6_OFFSET)
set strap_width  $::env(SIC_M6_WIDTH)

# ------------------------------------------------------------
# Top grid
# ------------------------------------------------------------

# Rails and straps where the top has its own cells, and a mesh on M7 to
# M9 over the whole strip that drops onto the partitions' M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing 0.096 \
  -pitch $strap_pitch -offset [expr {$strap_offset - $strap_width / 2}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default vias between M6 and M7 stand 34 nm apart against a rule of
# 45, and those between M8 and M9 break the wire rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: the mesh reaches their M6 straps through M7.
define_pdn_grid -name partition -voltage_domains CORE -macro -default \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
