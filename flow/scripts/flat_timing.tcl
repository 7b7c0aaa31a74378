# ============================================================
# flat_timing.tcl
# Timing of the whole hierarchy in one session
# ============================================================

# The top's netlist with the partitions' netlists below it, each with its
# own extracted parasitics, one mode, corner and check a session: setup at
# the slow corner, hold at the slow and the fast one. The top's tree and the
# partitions' trees are then timed together, which the partitions' views do
# not show.

# Run settings
foreach name {SIC_FLAT_MODE SIC_FLAT_CORNER SIC_FLAT_CHECK SIC_FLAT_REPORT SIC_FLAT_SDC
              SIC_FLAT_LIBS SIC_FLAT_NETLISTS SIC_FLAT_TOP_SPEF SIC_FLAT_SPEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
}
set mode   $::env(SIC_FLAT_MODE)
set corner $::env(SIC_FLAT_CORNER)
set kind   $::env(SIC_FLAT_CHECK)
set report $::env(SIC_FLAT_REPORT)
if {$corner ni {slow fast}} {
  error "flat_timing: corner $corner is not slow or fast"
}
if {$kind ni {setup hold}} {
  error "flat_timing: check $kind is not setup or hold"
}
set failures 0

proc fail {message} {
  global failures
  puts "flat_timing: FAIL $message"
  incr failures
}

# ------------------------------------------------------------
# Views, netlists and parasitics
# ------------------------------------------------------------

foreach library $::env(SIC_FLAT_LIBS) {
  if {![file exists $library]} {
    error "flat_timing: no library $library"
  }
  read_liberty $library
}
foreach netlist $::env(SIC_FLAT_NETLISTS) {
  if {![file exists $netlist]} {
    error "flat_timing: no netlist $netlist"
  }
  read_verilog $netlist
}
link_design sic_top

foreach {instance spef} [concat top $::env(SIC_FLAT_TOP_SPEF) $::env(SIC_FLAT_SPEFS)] {
  if {![file exists $spef]} {
    error "flat_timing: no parasitics $spef"
  }
}
read_spef $::env(SIC_FLAT_TOP_SPEF)
foreach {instance spef} $::env(SIC_FLAT_SPEFS) {
  if {[llength [get_cells -quiet $instance]] == 0} {
    error "flat_timing: no instance $instance"
  }
  read_spef -path $instance $spef
}

if {![file exists $::env(SIC_FLAT_SDC)]} {
  error "flat_timing: no constraints $::env(SIC_FLAT_SDC)"
}
set ::clock_tree_built 1
read_sdc $::env(SIC_FLAT_SDC)

# The SRAMs have only a typical view, derated as in the partitions' own
# constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_64x64}]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Annotation
# ------------------------------------------------------------

# Every net that a pin loads must carry extracted parasitics. Drivers that
# load nothing have no net to extract: the clock tree's dummy loads and
# inputs that the design does not read.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "annotation report not understood"
} else {
  set loaded {}
  set unloaded 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    # Pins are matched with their brackets escaped; a port keeps its bus
    # index as it is. A name that the report already gives escaped (an
    # instance of a flattened hierarchy, such as u_engine\/g_unit\[0\])
    # is taken as it stands.
    if {[string first "\\" $name] >= 0} {
      set pattern $name
    } else {
      set pattern [string map {[ \\[ ] \\]} $name]
    }
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] > 0} {
      set nets [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] > 0} {
      set nets [get_nets -quiet $name]
    } else {
      fail "unannotated driver $name not found"
      continue
    }
    set loads 0
    foreach net $nets {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  puts "flat_timing: $unloaded unannotated drivers load nothing"
  if {[llength $loaded] > 0} {
    fail "[llength $loaded] loaded drivers without parasitics, first [lrange $loaded 0 4]"
  }
}

# ------------------------------------------------------------
# Slack
# ------------------------------------------------------------

set check [expr {$kind eq "setup" ? "max" : "min"}]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
set ends  [sta::endpoint_violation_count $check]
if {![string is double -strict $worst]} {
  fail "no $kind slack found"
}
puts [format "flat_timing: %s %s %s worst slack %.1f ps, total %.1f ps, %d endpoints below zero" \
        $mode $corner $kind $worst $total $ends]
if {$worst < 0} {
  fail "$mode $corner $kind slack [format %.1f $worst] ps"
}

set channel [open $report w]
puts $channel [format "mode %s corner %s %s worst %.1f ps total %.1f ps violating %d" \
                 $mode $corner $kind $worst $total $ends]
close $channel

# ------------------------------------------------------------
# Partition port groups
# ------------------------------------------------------------

# The worst slack of the paths through each group of partition pins, for
# the integration notes' budget table. A pattern that matches no pin stops
# the run; a group with no timed path through it reads "none".
# get_property gives a path's slack in the constraints' unit, ps.
set port_groups {
  weight_stream_in   {u_weight/s_obs_* u_weight/m_wgt_tready}            input
  weight_stream_out  {u_weight/s_obs_tready u_weight/m_wgt_*}            output
  weight_wiss        {u_weight/wiss_*}                                   input
  weight_returns     {u_weight/retw_* u_weight/rete_*}                   input
  weight_to_banks    {u_weight/obs_head_* u_weight/beat_taken u_weight/gain_* u_weight/rd_done} output
  weight_rd_addr     {u_weight/rd_addr*}                                 input
  weight_rd_data     {u_weight/rd_data*}                                 output
  weight_rst_raw_n   {u_weight/rst_raw_n}                                input
  bank_iss_in        {u_bank*/iss_in_*}                                  input
  bank_iss_out       {u_bank*/iss_out_*}                                 output
  bank_ret_in        {u_bank*/ret_in_*}                                  input
  bank_ret_out       {u_bank*/ret_out_*}                                 output
  control_in         {u_bank*/rst_n u_bank*/bank_id* u_bank*/far u_weight/rst_n} input
  scan               {u_bank*/scan_in u_bank*/scan_out u_weight/scan_in u_weight/scan_out} both
}
set channel [open $report.ports w]
foreach {group patterns direction} $port_groups {
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet $pattern]
    if {[llength $found] == 0} {
      fail "no pin matches $pattern"
      continue
    }
    foreach pin $found {
      if {$direction eq "both" || [get_property $pin direction] eq $direction} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    fail "no $direction pin in the port group $group"
    continue
  }
  set paths [find_timing_paths -through $pins -path_delay $check]
  if {[llength $paths] == 0} {
    set slack none
  } else {
    set slack [format %.1f [get_property [lindex $paths 0] slack]]
  }
  puts $channel [format "port group %s %s %s %d pins worst %s" $group $mode $kind [llength $pins] $slack]
  puts [format "flat_timing: port group %s: %d pins, worst %s slack %s" $group [llength $pins] $kind \
    [expr {$slack eq "none" ? "none" : "$slack ps"}]]
}
close $channel

report_checks -path_delay $check -group_path_count 20 -format end > $report.paths
report_checks -path_delay $check -fields {fanout cap slew} -digits 1 >> $report.paths
report_clock_skew -digits 1 > $report.skew
report_clock_latency -digits 1 >> $report.skew

if {$failures > 0} {
  puts "flat_timing: $mode $corner $kind fails"
  exit 1
}
puts "flat_timing: $mode $corner $kind passes"
