source $::env(CLOCK_SETTINGS)

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}

define_corners {*}[dict keys $timing_corners]
dict for {corner tag} $timing_corners {
  foreach flavour $threshold_flavours {
    dict for {group release} $lib_releases {
      read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_$release.lib*]
    }
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}

# LAYOUT
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

# For the failing case, the buffers of one clock tree are removed and every
# sink below them is put on the port net.
proc is_buffer {master} {
  set cells [get_lib_cells -quiet */[$master getName]]
  expr {[llength $cells] > 0 && [[lindex $cells 0] is_buffer]}
}

if {[info exists ::env(CLOCK_UNBUFFER)]} {
  set port [$block findBTerm $::env(CLOCK_UNBUFFER)]
  if {$port eq "NULL"} {
    error "clock trees: no port $::env(CLOCK_UNBUFFER)"
  }
  set root [$port getNet]
  set nets [list $root]
  set sinks {}
  set buffers {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_buffer [$inst getMaster]]} {
        lappend sinks $iterm
        continue
      }
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne $root && [llength [$net getITerms]] <= 1} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  puts "clock trees: $::env(CLOCK_UNBUFFER) tree of [llength $buffers] buffers removed, [llength $sinks] sinks on the port net"
}

# PARASITICS
# Without extracted parasitics (the failing case, whose nets no longer
# match the SPEF) the wires are estimated from the placement.
if {[info exists ::env(CLOCK_SPEF)]} {
  foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The trees are compared by their own delays, so the derates are taken off.
# The source latency stays: it puts cfg_clk at the middle of the outside
# divider's window behind clk, and the crossing paths see the registers'
# arrivals with it. Without it the two trees read 23 ps apart on run 07,
# where the flow had balanced the arrivals.
unset_timing_derate

# INSERTION DELAY
# Each register clock pin gives the late arrival of its rising edge. The
# macros are joined to the tree after it is built and are left out.
set db [ord::get_db]
foreach clock {clk cfg_clk} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [$db findMaster [get_property [$pin instance] ref_name]]
    if {$master ne "NULL" && ![$master isBlock]} {
      lappend pins $pin
    }
  }
  foreach corner [dict keys $timing_corners] {
    set arrivals {}
    foreach pin $pins {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {![regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late]} {
        error "clock trees: no arrival of $clock at [get_full_name $pin] at $corner"
      }
      lappend arrivals $late
    }
    if {![llength $arrivals]} {
      error "clock trees: $clock reaches no register"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "tree %s %s registers %d min %.1f mean %.1f max %.1f" $clock $corner [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
  }
}
