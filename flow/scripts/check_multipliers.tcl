# ============================================================
# check_multipliers.tcl
# Multiplier modules of a netlist against their Booth form
# ============================================================

# Each sic_multipliers_N module of the synthesized netlist is proved equal
# to the same module as booth.tcl wrote it before the full adders were
# mapped. The modules are combinational, so a miter of the two goes to
# ABC's combinational prover. Any module that is not proved fails.
yosys -import

set work $::env(SIC_WORK)
file mkdir $work
foreach lib $::env(SIC_LIBS) {
  read_liberty -ignore_miss_func -ignore_miss_dir $lib
}
read_verilog $::env(SIC_NETLIST)
proc module_names {selection} {
  set paths [split [string trim [tee -q -s result.string select -list {*}$selection]] "\n"]
  return [lsort -unique [lmap path $paths {lindex [split $path /] 0}]]
}

set gate_modules [module_names sic_multipliers_*]
foreach module $gate_modules {
  yosys rename $module gate_$module
}
read_rtlil $::env(SIC_GOLD)
setattr -mod -unset keep_hierarchy *
set gold_modules [lsearch -all -inline -not -glob [module_names A:sic_multipliers] gate_*]
if {[llength $gold_modules] == 0} {
  error "check_multipliers: no multiplier module in $::env(SIC_GOLD)"
}
if {$gold_modules ne $gate_modules} {
  error "check_multipliers: modules differ: netlist {$gate_modules}, Booth form {$gold_modules}"
}

set failed 0
foreach module $gold_modules {
  design -push-copy
  miter -equiv -flatten $module gate_$module miter
  hierarchy -top miter
  flatten
  techmap
  opt -fast
  aigmap
  write_aiger -zinit $work/$module.aig
  design -pop
  set log [exec yosys-abc -c "read_aiger $work/$module.aig; strash; iprove" 2>@1]
  set file [open $work/$module.log w]
  puts $file $log
  close $file
  if {[string match "*UNSATISFIABLE*" [lindex [split [string trim $log] \n] end]]} {
    puts "check_multipliers: $module equal"
  } else {
    puts "check_multipliers: FAIL $module not proved equal ([lindex [split [string trim $log] \n] end])"
    set failed 1
  }
}
if {$failed} {
  error "check_multipliers: FAIL"
}
puts "check_multipliers: every multiplier module of $::env(SIC_NETLIST) equals its Booth form"
