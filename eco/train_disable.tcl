# SPARE CELLS
# An island is the spare's name up to its kind, and the kind is read from
# the master. A spare counts as free while each of its inputs sits on a
# tie cell and its output drives nothing but the scan chain.
set spare_island {^(spare_[0-9]+_[0-9]+)_}
set spare_masters {
  SDFH  {^SDFHx[0-9]_}  NAND2 {^NAND2x[0-9]_}  NOR2 {^NOR2x[0-9]_}  INV  {^INVx[0-9]_}
  BUF   {^BUFx[0-9]_}   AOI22 {^AOI22x[0-9]_}  OAI22 {^OAI22x[0-9]_} AO22 {^AO22x[0-9]_}
  XOR2  {^XOR2x[0-9]_}
}

# TAPS
# Base nets that the patch reads, each with the cell that drives it in the
# base, so that a rebuilt base with other names stops the edit here. The
# database keeps the escapes of bus brackets in cell names. The training
# term is taken behind the base's own gate (pending_next_base_n), because
# both nets of the flush transfer run on M6 and M7.
set patch_taps {
  control_keep         {_044358_ _079747_}
  control_load         {_044359_ _079748_}
  cfg_rst              {_040862_ _076294_}
  w_bit2_n             {_007397_ {config_registers.w_bits\[2\]$_DFFE_PP_}}
  control_word         {_040102_ _075538_}
  read_bit2            {_040127_ _075563_}
  train_pending_n      {_010873_ {violation_check.train_pending$_DFF_P_}}
  train_taken          {_014037_ _049565_}
  pending_next_base_n  {_046011_ _081398_}
}

# GATES AND REGISTERS
# label, kind, clock, input pins and their signals, output signal, and the
# cells that the spare should lie near. A register's output is its own
# scan net, which also feeds the next flop of its chain. The control bits
# load in a CONTROL write or reset and keep their value otherwise, which
# the base decodes once for bits 0 and 1 (control_keep, control_load).
set patch_gates {
  train_disable   SDFH  cfg_clk {D train_disable_next}  train_disable_n
      {config_registers.forward_enable$_DFFE_PP_ config_registers.predictor_enable$_DFFE_PP_}
  keep_mux        AO22  {} {A1 control_keep A2 train_disable_n B1 control_load B2 w_bit2_n}  train_disable_keep_n
      {train_disable}
  reset_gate      NOR2  {} {A train_disable_keep_n B cfg_rst}  train_disable_next
      {train_disable}
  disable_buffer  INV   {} {A train_disable_n}  train_disable
      {train_disable}
  read_mux        AO22  {} {A1 control_word A2 train_disable B1 read_bit2 B2 read_bit2}  read_bit2_new
      {{config_registers.axi_rdata\[2\]$_DFFE_PP_} train_disable}
  next_buffer     INV   {} {A pending_next_base_n}  pending_next_base
      {_081398_ _081409_ _081399_}
  held_gate       NOR2  {} {A train_pending_n B train_taken}  train_held
      {_081398_ next_buffer}
  next_gate       OAI22 {} {A1 train_off_n A2 train_held B1 pending_next_base B2 pending_next_base}  pending_next_n
      {next_buffer _081409_ _081399_}
  train_off       SDFH  clk {D train_disable}  train_off_n
      {next_gate violation_check.train_pending$_DFF_P_}
}

# MOVED PINS
# Base pins that take a patch signal in place of their own. Both loads of
# the base's training term move to the new one, which starts a training
# only while train_off is low: with held for a training that stays,
# pending_next = (train_off_n | held) & pending_next_base. The read data
# register of bit 2 takes the CONTROL word's new bit.
set patch_moves {
  _081409_ B  pending_next_n
  _081399_ B  pending_next_n
  _075564_ B2 read_bit2_new
}

proc patch_net_of {spec} {
  lassign $spec net driver
  set found [$::block findNet $net]
  if {$found eq "NULL"} {
    error "patch: tap net $net is not in the base"
  }
  foreach iterm [$found getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq $driver} {
      return $found
    }
  }
  error "patch: tap net $net is not driven by $driver in the base"
}

proc spare_kind {inst} {
  set master [[$inst getMaster] getName]
  foreach {kind pattern} $::spare_masters {
    if {[regexp $pattern $master]} {
      return $kind
    }
  }
  return {}
}

proc is_tie {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The clock port at the root of a flop's clock pin, through the buffers of
# the tree.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set next NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return {}
}

proc spare_is_free {inst kind} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && ![is_tie $net]} {
      return 0
    }
    if {[$iterm isOutputSignal] && $kind ne "SDFH" && $net ne "NULL" && [$net getITermCount] > 1} {
      return 0
    }
  }
  return 1
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::patch_touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::patch_touched [$net getName]
}

# EDIT
proc apply_patch {report} {
  set block $::block
  set dbu [$block getDbUnitsPerMicron]
  set ::patch_touched {}
  set signals {}
  foreach {signal spec} $::patch_taps {
    dict set signals $signal [patch_net_of $spec]
  }

  # Free spares by kind
  set free {}
  foreach inst [$block getInsts] {
    if {![regexp $::spare_island [$inst getName]]} {
      continue
    }
    set kind [spare_kind $inst]
    if {$kind ne {} && [spare_is_free $inst $kind]} {
      dict lappend free $kind $inst
    }
  }

  # Spares, nearest first
  set places {}
  set used {}
  set rows {}
  foreach {label kind clock pins output near} $::patch_gates {
    set xs {}
    set ys {}
    foreach name $near {
      if {[dict exists $places $name]} {
        lassign [dict get $places $name] x y
      } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "patch: $label is to lie near $name, which is not in the base"
        }
        lassign [inst_centre $inst] x y
      }
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    set best {}
    set best_distance {}
    foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
      if {[$inst getName] in $used} {
        continue
      }
      if {$clock ne {} && [clock_root [$inst findITerm CLK]] ne $clock} {
        continue
      }
      lassign [inst_centre $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      error "patch: no free $kind spare [expr {$clock ne {} ? "on $clock " : {}}]for $label"
    }
    set spare [$best getName]
    lappend used $spare

    # Every spare is dont_touch in the base, which bars any reconnection, so
    # the mark is lifted on the spares taken and set again after the edit.
    # A dont_touch base cell or net that the patch reaches stops the edit.
    $best setDoNotTouch 0

    dict set places $label [inst_centre $best]

    # The output net: a register keeps its scan net, a gate gets a new one.
    if {$kind eq "SDFH"} {
      dict set signals $output [[$best findITerm QN] getNet]
    } else {
      set iterm [$best findITerm Y]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        if {[$old getITermCount] > 1 || [$old getBTermCount] > 0 || [$old getWire] ne "NULL"} {
          error "patch: the output of $spare is on [$old getName], which is wired or loaded"
        }
        $old setDoNotTouch 0
        $iterm disconnect
        odb::dbNet_destroy $old
      }
      set net [odb::dbNet_create $block eco_$output]
      connect_pin $best Y $net
      dict set signals $output $net
    }
    regexp $::spare_island $spare -> island
    lassign [dict get $places $label] sx sy
    lappend rows [format "%-16s %-6s %-30s %-16s %-22s %8.2f %8.2f %7.2f" $label $kind $spare $island \
      [[$best getMaster] getName] [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] \
      [expr {double($best_distance) / $dbu}]]
    dict set pending $label [list $best $pins]
  }

  # Inputs, once every output has its net
  dict for {label entry} $pending {
    lassign $entry inst pins
    foreach {pin signal} $pins {
      if {![dict exists $signals $signal]} {
        error "patch: $label reads $signal, which nothing drives"
      }
      connect_pin $inst $pin [dict get $signals $signal]
    }
  }
  foreach {name pin signal} $::patch_moves {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "patch: $name/$pin is not in the base"
    }
    connect_pin $inst $pin [dict get $signals $signal]
  }

  # Spares marked again
  foreach spare $used {
    [$block findInst $spare] setDoNotTouch 1
  }

  set ::patch_touched [lsort -unique $::patch_touched]
  set ::patch_used $used

  # Table and lists
  file mkdir $report
  set out [open $report/patch.rpt w]
  puts $out [format "%-16s %-6s %-30s %-16s %-22s %8s %8s %7s" element kind spare island master x_um y_um from_um]
  puts $out [join $rows \n]
  puts $out "\nmoved pins"
  foreach {name pin signal} $::patch_moves {
    puts $out "  $name/$pin -> [[dict get $signals $signal] getName]"
  }
  close $out
  set out [open $report/spares_used.txt w]
  puts $out [join $used \n]
  close $out
  puts "patch: [llength $used] spares used, [llength $::patch_touched] nets touched"
}
