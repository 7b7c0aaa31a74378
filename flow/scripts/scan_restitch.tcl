# ============================================================
# scan_restitch.tcl
# Scan links reordered by clock leaf
# ============================================================

# Chains are first stitched by placement, before the tree exists, so a link
# often joins flops on two leaves of the tree. The skew between them made
# most of the bank's hold buffers (3,722 of 5,283 drove an SI pin). Once
# the tree is built, each chain visits its flops leaf by leaf: the leaves
# in the order in which the first chain met them, and the flops of a leaf
# in their first order. The first and last flop of a chain stay in place.
source $::env(SIC_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]

proc sic_is_buffer {inst} {
  return [string match "BUF*" [[$inst getMaster] getName]]
}

# The SI pin behind a net, through buffers
proc sic_next_si {net} {
  set pending [list $net]
  for {set step 0} {$step < 64 && [llength $pending] > 0} {incr step} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[sic_is_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return "NULL"
}

# Buffers left without a load after the links move
proc sic_sweep_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![sic_is_buffer [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

foreach {clock index} $::env(SIC_SCAN_CHAINS) {

  # ------------------------------------------------------------
  # Present order
  # ------------------------------------------------------------

  set chain {}
  set si [sic_next_si [[scan_port scan_in $index] getNet]]
  while {$si ne "NULL"} {
    set inst [$si getInst]
    if {[lsearch -exact $chain $inst] >= 0} {
      error "scan_restitch: chain $index loops at [$inst getName]"
    }
    lappend chain $inst
    set si [sic_next_si [[$inst findITerm QN] getNet]]
  }
  if {[llength $chain] < 3} {
    error "scan_restitch: chain $index holds [llength $chain] flops"
  }

  # ------------------------------------------------------------
  # Leaf order
  # ------------------------------------------------------------

  set first [lindex $chain 0]
  set last [lindex $chain end]
  set leaves [dict create]
  foreach inst [lrange $chain 1 end-1] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered [list $first]
  dict for {leaf members} $leaves {
    lappend ordered {*}$members
  }
  lappend ordered $last

  # ------------------------------------------------------------
  # Links
  # ------------------------------------------------------------

  set moved 0
  set previous [lindex $ordered 0]
  foreach inst [lrange $ordered 1 end] {
    set si [$inst findITerm SI]
    set source [[$previous findITerm QN] getNet]
    set old [$si getNet]
    if {$old ne $source} {
      $si disconnect
      $si connect $source
      sic_sweep_buffers $old
      incr moved
    }
    set previous $inst
  }
  puts "scan_restitch: chain $index, [llength $ordered] flops on [dict size $leaves] leaves, $moved links moved"
}
