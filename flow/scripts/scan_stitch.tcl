# ============================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ============================================================

# Each chain holds the scan flops of one clock, ordered in bands from north
# to south and alternately east and west within a band, so that every link
# is short. SIC_SCAN_CHAINS pairs a clock port with its chain's index.
source $::env(SIC_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]
set band [dbu 10.0]

# Clock port that drives a clock pin, through buffers and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend flops $root [list [expr {-($y / $band)}] $x [$inst getName]]
}

# ------------------------------------------------------------
# Chains
# ------------------------------------------------------------

foreach {clock index} $::env(SIC_SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no scan flop on clock $clock"
  }

  # Serpentine order
  set ordered {}
  set direction increasing
  set rows [lsort -integer -index 0 [dict get $flops $clock]]
  set current [lindex $rows 0 0]
  set row {}
  foreach entry [concat $rows [list {end 0 {}}]] {
    lassign $entry key x name
    if {$key ne $current} {
      foreach item [lsort -integer -$direction -index 1 $row] {
        lappend ordered [lindex $item 2]
      }
      set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
      set current $key
      set row {}
    }
    lappend row $entry
  }

  # Links from the scan input through every flop to the scan output
  set previous [[scan_port scan_in $index] getNet]
  foreach name $ordered {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_$name"]
      $output connect $previous
    }
  }

  # The RTL ties the scan output low until the chain is stitched.
  set port [scan_port scan_out $index]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan_stitch: chain $index on $clock holds [llength $ordered] flops"
}
