# ============================================================
# pdn_release.tcl
# Partition keep-outs removed after the top's grid
# ============================================================

# The router reaches the partitions' pins through the bands that the
# straps were kept out of.
foreach obstruction $::sic_pdn_keepouts {
  odb::dbObstruction_destroy $obstruction
}
puts "pdn_release: [llength $::sic_pdn_keepouts] partition keep-outs removed"
