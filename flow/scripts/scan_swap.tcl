# ============================================================
# scan_swap.tcl
# Swap flops for their scan twins
# ============================================================

# The stock scan insertion crashes on this kit, so each DFFHQN/DFFLQN is
# swapped for the SDFH/SDFL of the same drive and threshold. Both have only
# QN, so the data path keeps its polarity and the chains invert at every
# stage. The first stage of each synchronizer stays off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx[123]_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive flavour]} {
    continue
  }
  if {[string match "*meta_q*" [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin of $master"
  }
  # swapMaster refuses masters with other pins, so the flop is rebuilt
  # under its own name on the same nets.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable
  incr swapped
}

puts "scan_swap: $swapped flops swapped, $kept synchronizer first stages kept"
