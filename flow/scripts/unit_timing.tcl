# ============================================================
# unit_timing.tcl
# Worst path of a unit at SS after buffering
# ============================================================

# Placement is not run: the resizer buffers on pin loads alone, so the
# figure leaves wires out and serves to compare mappings.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  foreach file [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] \
                  [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_FAKE.lib]] {
    read_liberty $file
  }
}
read_verilog $::env(UNIT_NETLIST)
link_design sic_bank_cmac
initialize_floorplan -utilization 40 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
read_sdc $::env(UNIT_SDC)

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}]
repair_design

puts "unit: [llength [[ord::get_db_block] getInsts]] instances after buffering"
report_checks -path_delay max -format full -digits 1
report_wns -digits 1
report_tns -digits 1
