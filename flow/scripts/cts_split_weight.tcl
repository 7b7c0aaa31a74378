# ============================================================
# cts_split_weight.tcl
# Weight engine's register clock split at the central SRAM pair
# ============================================================

# The two central SRAMs stand from the south edge to the bus input strip,
# so the west and east channels meet only above them. Built as one net,
# the tree's branch points fell inside the pair and were legalised to its
# east edge, and buffers there drove leaves up to 90 um west of it, around
# the SRAMs (cts-r21: a level-4 net of 35.5 fF and 181 ps at global route).
# Here each side gets a tree of its own: the registers and clock gates west
# of the pair's middle move to one root buffer, those east of it to a
# second, and a clock gate with registers in both channels below the
# pair's top gets a twin that clocks the other channel's side. The tree
# builder then builds each side apart and balances the two roots.
source $::env(SIC_SCRIPTS)/cts_prepare.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# The pair: its middle and its top
# ------------------------------------------------------------

set pair {}
foreach pattern $::env(SIC_CLOCK_SPLIT_MACROS) {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "cts_split_weight: $pattern names [llength $found] macros, not 1"
  }
  lappend pair [[lindex $found 0] getBBox]
}
if {[llength $pair] != 2} {
  error "cts_split_weight: SIC_CLOCK_SPLIT_MACROS names [llength $pair] macros, not 2"
}
set west_edge [expr {min([[lindex $pair 0] xMin], [[lindex $pair 1] xMin])}]
set east_edge [expr {max([[lindex $pair 0] xMax], [[lindex $pair 1] xMax])}]
set middle [expr {($west_edge + $east_edge) / 2}]
set top [expr {max([[lindex $pair 0] yMax], [[lindex $pair 1] yMax])}]

proc sic_side {inst} {
  lassign [$inst getLocation] x y
  return [expr {$x < $::sic_split_middle ? "west" : "east"}]
}
proc sic_channel {inst} {
  lassign [$inst getLocation] x y
  if {$y >= $::sic_split_top} {
    return "strip"
  }
  return [sic_side $inst]
}
set ::sic_split_middle $middle
set ::sic_split_top $top

set clock_net "NULL"
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq $::env(SIC_CLOCK_SPLIT_PORT)} {
    set clock_net [$bterm getNet]
  }
}
if {$clock_net eq "NULL"} {
  error "cts_split_weight: no port $::env(SIC_CLOCK_SPLIT_PORT)"
}

proc sic_is_sink {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "SDF*" $master] || [string match "DFF*" $master] || [string match "ICG*" $master]}]
}

# Centroid of a list of instances, in database units
proc sic_centroid {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $insts]
  return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

# ------------------------------------------------------------
# Twins of clock gates whose registers stand in both channels
# ------------------------------------------------------------

set twins 0
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match "ICG*" [[$gate getMaster] getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set gated [$output getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set own [sic_side $gate]
  set count [dict create west 0 east 0 strip 0]
  set other {}
  foreach sink [$gated getITerms] {
    if {$sink eq $output} {
      continue
    }
    set inst [$sink getInst]
    dict incr count [sic_channel $inst]
    if {[sic_side $inst] ne $own} {
      lappend other $sink
    }
  }
  if {[dict get $count west] == 0 || [dict get $count east] == 0} {
    continue
  }
  set name [$gate getName]
  set twin [odb::dbInst_create $block [$gate getMaster] "${name}_split"]
  set twin_net [odb::dbNet_create $block "[$gated getName]_split"]
  $twin_net setSigType CLOCK
  foreach pin [$gate getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getName] eq "GCLK"} {
      [$twin findITerm GCLK] connect $twin_net
    } elseif {[$pin getNet] ne "NULL"} {
      [$twin findITerm [$mterm getName]] connect [$pin getNet]
    }
  }
  set insts {}
  foreach sink $other {
    lappend insts [$sink getInst]
    $sink disconnect
    $sink connect $twin_net
  }
  lassign [sic_centroid $insts] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  incr twins
  puts [format "cts_split_weight: %s (%s) keeps %d registers, its twin %d (channels west %d, east %d, strip %d)" \
          $name $own [expr {[llength [$gated getITerms]] - 1}] [llength $other] \
          [dict get $count west] [dict get $count east] [dict get $count strip]]
}

# ------------------------------------------------------------
# One root buffer for each side
# ------------------------------------------------------------

set master [[ord::get_db] findMaster $::env(SIC_CLOCK_SPLIT_CELL)]
if {$master eq "NULL"} {
  error "cts_split_weight: no cell $::env(SIC_CLOCK_SPLIT_CELL)"
}
set sides [dict create west {} east {}]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![sic_is_sink $inst]} {
    error "cts_split_weight: [$inst getName] on the clock net is neither a register nor a clock gate"
  }
  dict lappend sides [sic_side $inst] $iterm
}
foreach side {west east} {
  set sinks [dict get $sides $side]
  if {[llength $sinks] == 0} {
    error "cts_split_weight: no clock sink on the $side side"
  }
  # The tree builder's names: a net named as an instance would make the
  # SPEF's internal nodes (net:index) read as that instance's pins.
  set root [odb::dbInst_create $block $master "clkbuf_split_$side"]
  set net [odb::dbNet_create $block "clknet_split_$side"]
  $net setSigType CLOCK
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $net
  set insts {}
  foreach sink $sinks {
    lappend insts [$sink getInst]
    $sink disconnect
    $sink connect $net
  }
  lassign [sic_centroid $insts] x y
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  puts [format "cts_split_weight: %s root at (%.1f, %.1f) um with %d sinks" $side \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $sinks]]
}
global_connect
puts [format "cts_split_weight: split at x = %.3f um below y = %.3f um, %d clock gate twins" \
        [expr {$middle / double($dbu)}] [expr {$top / double($dbu)}] $twins]
