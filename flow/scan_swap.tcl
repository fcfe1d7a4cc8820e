# SCAN FLOP SWAP
# swapMaster refuses masters with other pins, so each flop is destroyed and
# made again under its own name on the same nets. SDFH has only QN, as the
# plain flop has, so the logic keeps its polarity.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(DFF\w+|SDF\w+)(_ASAP7_75t_\w+)$} $name -> kind suffix]} {
    continue
  }
  if {[string match SDFH* $kind]} {
    continue
  }
  if {![dict exists $scan_flop_twins $kind]} {
    lappend refused "[$inst getName] ($name)"
    continue
  }
  set twin [$db findMaster [dict get $scan_flop_twins $kind]$suffix]
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $refused]} {
  error "scan: [llength $refused] flops have no scan twin: [lrange $refused 0 9]"
}
puts "scan: $swapped flops swapped to scan flops"
