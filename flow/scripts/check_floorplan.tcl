# ============================================================
# check_floorplan.tcl
# Placed level against its floorplan and scan targets
# ============================================================

source $::env(SIC_SCRIPTS)/floorplan_util.tcl

read_db $::env(SIC_DB)

set block [ord::get_db_block]
set level $::env(DESIGN_NAME)
set failures 0

proc check {condition message} {
  upvar #0 failures failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "check_floorplan: ok   $message"
  } else {
    puts "check_floorplan: FAIL $message"
    incr failures
  }
}

lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# ------------------------------------------------------------
# Utilisation
# ------------------------------------------------------------

# Standard cells, taps and macros over the core area, as sign-off counts it.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilisation [expr {100.0 * $used / $core_area}]
if {[info exists ::env(SIC_UTILISATION)]} {
  lassign $::env(SIC_UTILISATION) target tolerance
  check {abs($utilisation - $target) <= $tolerance} \
    [format "utilisation %.1f%% against %s%% within %s points" $utilisation $target $tolerance]
} else {
  puts [format "check_floorplan: utilisation %.1f%% (set by the outline)" $utilisation]
}

# ------------------------------------------------------------
# Threshold mix
# ------------------------------------------------------------

set standard 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $name] && ![string match TAPCELL* $name] &&
      [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr standard
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
check {$slvt <= 0.25 * $standard} [format "SLVT holds %.1f%% of %d cells, at most 25%%" [expr {100.0 * $slvt / max(1, $standard)}] $standard]

# ------------------------------------------------------------
# Macros: orientation and keep-outs
# ------------------------------------------------------------

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set orientation [$inst getOrient]
  check {$orientation in {R0 MY}} "$name ([$master getName]) stands $orientation"

  # The kit's SRAMs have every pin on their west edge in R0.
  if {[string match fake* [$master getName]]} {
    set box [$inst getBBox]
    set pin_x [expr {$orientation eq "R0" ? [$box xMin] : [$box xMax]}]
    set covered 0
    foreach area $blockages {
      set reach [dbu [expr {$::env(MACRO_ROWS_HALO_X) + 0.5}]]
      if {(abs([$area xMax] - $pin_x) <= $reach || abs([$area xMin] - $pin_x) <= $reach) &&
          [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
        set covered 1
      }
    }
    check $covered "$name has a keep-out along its pin edge"
  }
}

# ------------------------------------------------------------
# Pin edges
# ------------------------------------------------------------

# Edge of a port from its pin shape.
proc pin_edge {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [die_box] x0 y0 x1 y1
  set tolerance 0.3
  if {abs([um [$box xMin]] - $x0) < $tolerance} { return west }
  if {abs([um [$box xMax]] - $x1) < $tolerance} { return east }
  if {abs([um [$box yMin]] - $y0) < $tolerance} { return south }
  if {abs([um [$box yMax]] - $y1) < $tolerance} { return north }
  return inside
}

# Every port of the prefixes on the edge, between low and high along it.
proc check_group {prefixes edge {low ""} {high ""}} {
  set names [ports_with_prefix $prefixes]
  set wrong {}
  foreach name $names {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set along [expr {$edge in {north south} ?
      [um [expr {([$box xMin] + [$box xMax]) / 2}]] :
      [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    if {[pin_edge $name] ne $edge ||
        ($low ne "" && ($along < $low || $along > $high))} {
      lappend wrong $name
    }
  }
  set range [expr {$low eq "" ? "" : [format " from %.1f to %.1f" $low $high]}]
  check {[llength $names] > 0 && [llength $wrong] == 0} \
    "[llength $names] ports $prefixes on the $edge edge$range[expr {[llength $wrong] ? ", off: [lrange $wrong 0 4]" : ""}]"
}

set third_x [expr {($die_x1 - $die_x0) / 3}]
switch $level {
  sic_bank {
    set band [expr {$die_y1 - 26.0}]
    check_group {iss_in_ ret_out_} west $band $die_y1
    check_group {iss_out_ ret_in_} east $band $die_y1
    check_group {clk rst_n scan_ test_mode bank_id far} north
  }
  sic_weight {
    check_group {wiss_ retw_ rete_ obs_head_ beat_taken gain_ rd_} north
    check_group {clk rst_ scan_ test_mode} north
    check_group {s_obs_ m_wgt_} south
  }
  sic_top {
    set low [expr {$die_x0 + $third_x}]
    set high [expr {$die_x1 - $third_x}]
    check_group s_reg_ north $low $high
    check_group {s_obs_ m_wgt_} south $low $high
    check_group {apb_ pclk presetn scan_en test_mode} west
    foreach index {0 1 6} {
      foreach base {scan_in scan_out} {
        set name "$base\[$index\]"
        check {[pin_edge $name] eq "west"} "$name on the west edge"
      }
    }
    # Each bank's chain ends over that bank.
    foreach index {2 3 4 5} {
      set bank [[ord::get_db_block] findInst u_bank[expr {$index - 2}]]
      set span [$bank getBBox]
      foreach base {scan_in scan_out} {
        set name "$base\[$index\]"
        set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
        check {[pin_edge $name] eq "north" && $along > [$span xMin] && $along < [$span xMax]} \
          "$name on the north edge over [$bank getName]"
      }
    }
    set centre [expr {($die_x0 + $die_x1) / 2}]
    check_group {clk rst_n} north [expr {$centre - 5}] [expr {$centre + 5}]
  }
}

# ------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------

set top_layer [dict get {sic_bank M6 sic_weight M6 sic_top M7} $level]
check {$::env(MAX_ROUTING_LAYER) eq $top_layer} "signal routing ends on $::env(MAX_ROUTING_LAYER), planned $top_layer"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check {[llength $high_pins] == 0} "no signal pin above $top_layer[expr {[llength $high_pins] ? ": [lrange $high_pins 0 4]" : ""}]"

set supply_layer [dict get {sic_bank M6 sic_weight M6 sic_top M9} $level]
foreach net {VDD VSS} {
  set layers {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  check {[dict exists $layers $supply_layer]} "$net has straps on $supply_layer"
}

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

# Every flop but a synchronizer's first stage is a scan flop, and every
# chain runs from its scan input through scan flops to its scan output.
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]QN} $master] && ![string match "*meta_q*" [$inst getName]]} {
    lappend plain [$inst getName]
  }
  if {[string match SDF* $master]} {
    incr scan_flops
  }
}
check {[llength $plain] == 0} "every flop but synchronizer first stages scans[expr {[llength $plain] ? ", not: [lrange $plain 0 4]" : ""}]"

# Next stage of a chain after a net: the scan flop whose SI it feeds, or
# the scan output. Repair may have put buffers on a link, so the search
# passes through buffers and inverters, up to 64 of them: top-f4's return
# of chain 0 across the top to scan_out[0] took more than six.
proc chain_successor {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      if {$port in [$net getBTerms]} {
        return port
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
          return $inst
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return NULL
}

set on_chains 0
foreach {clock index} $::env(SIC_SCAN_CHAINS) {
  set net [[scan_port scan_in $index] getNet]
  set port [scan_port scan_out $index]
  set length 0
  set ended 0
  while {$length <= $scan_flops} {
    set next [chain_successor $net $port]
    if {$next eq "port"} {
      set ended 1
      break
    }
    if {$next eq "NULL"} {
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  check {$ended && $length > 0} "chain $index ($clock) runs from scan_in to scan_out through $length flops"
  incr on_chains $length
}
check {$on_chains == $scan_flops} "the chains hold all $scan_flops scan flops ($on_chains linked)"

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------

if {$failures > 0} {
  error "check_floorplan: $failures failures on $level"
}
puts "check_floorplan: $level passes"
