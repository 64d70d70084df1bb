# Clock transition on every clock net, and each SRAM clock pin against its registers
# Run as: openroad -exit -no_init scripts/macro_clocks.tcl, with the flow's environment.
# CLOCKS_DB and CLOCKS_SPEF (or "placement") replace the final database and its parasitics;
# CLOCK_SLEW_LIMIT_PS replaces the limit read from the constraints.
source flow/setup.tcl
set ::clock_tree_built 1
set database [expr {[info exists ::env(CLOCKS_DB)] ? $::env(CLOCKS_DB) : "$build/final.odb"}]
set parasitics [expr {[info exists ::env(CLOCKS_SPEF)] ? $::env(CLOCKS_SPEF) : "$build/final.spef"}]
read_design $database
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
  }
}
set_propagated_clock [all_clocks]

# Limit
set constraints [read [open $::env(SDC_FILE)]]
if {![regexp {set_max_transition\s+-clock_path\s+([0-9.]+)} $constraints found limit_ps]} {
  puts "no clock transition limit in $::env(SDC_FILE)"
  puts "MACRO CLOCKS FAIL"
  exit 1
}
if {[info exists ::env(CLOCK_SLEW_LIMIT_PS)]} {
  set limit_ps $::env(CLOCK_SLEW_LIMIT_PS)
}

# Clock network from the clock port, through buffers, inverters and clock gates
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set pending [list $clock_net]
set clock_nets {}
set sinks {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $clock_nets $net]} {
    continue
  }
  dict set clock_nets $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|ICG|HB)} $master] && [$iterm getMTerm] ne "NULL"
        && [[$iterm getMTerm] getName] in {A CLK}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
}

# Slew on every pin of the clock network
proc pin_slew {name} {
  set pin [get_pins $name]
  return [get_property $pin slew_max]
}
set worst 0.0
set worst_pin ""
set over {}
set pins 0
dict for {net found} $clock_nets {
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [pin_slew $name]
    incr pins
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit_ps} {
      lappend over [list $name $slew]
    }
  }
}
puts [format "clock network: %d nets, %d pins, %d sinks; worst slew %.1f ps at %s (limit %.1f ps)" \
  [dict size $clock_nets] $pins [llength $sinks] $worst $worst_pin $limit_ps]
foreach entry [lsort -real -decreasing -index 1 $over] {
  puts [format "  over the limit: %s %.1f ps" {*}$entry]
}

# SRAM clock pins against the registers that launch into and capture from each macro
# Late arrival at the slow corner and early arrival at the fast one, in seconds. The
# sign-off helper's clock arrivals are empty at macro clock pins, which check no data.
proc clock_arrival_at {pin_name} {
  set pin [get_pins $pin_name]
  set slow [get_property $pin arrival_max_rise]
  set fast [get_property $pin arrival_min_rise]
  if {$slow eq "" || $fast eq ""} {
    return ""
  }
  return [dict create slow [expr {$slow * 1e-12}] fast [expr {$fast * 1e-12}]]
}

proc register_clock_pin {pin} {
  set inst [$pin instance]
  foreach name {CLK clk} {
    set clock_pin [sta::find_pin "[get_full_name $inst]/$name"]
    if {$clock_pin ne "NULL" && $clock_pin ne ""} {
      return [get_full_name $clock_pin]
    }
  }
  return ""
}

proc register_arrivals {pins} {
  set times {}
  foreach pin $pins {
    set clock_pin [register_clock_pin $pin]
    if {$clock_pin eq ""} {
      continue
    }
    set arrival [clock_arrival_at $clock_pin]
    if {$arrival ne ""} {
      lappend times [dict get $arrival slow]
    }
  }
  return $times
}

proc spread {times reference} {
  if {![llength $times]} {
    return [format "%4d %7s %7s" 0 - -]
  }
  set low [expr {([tcl::mathfunc::min {*}$times] - $reference) * 1e12}]
  set high [expr {([tcl::mathfunc::max {*}$times] - $reference) * 1e12}]
  return [format "%4d %+7.1f %+7.1f" [llength $times] $low $high]
}

puts ""
puts "SRAM clock pins (arrivals at SS; registers' arrivals relative to the pin, in ps)"
puts [format "%-40s %7s %7s %7s  %-20s  %-20s" pin slew_ps slow_ps fast_ps "launch: n min max" "capture: n min max"]
set macro_pins 0
set missing 0
set worst_macro 0.0
set worst_macro_pin ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inputs {}
  set outputs {}
  set clocks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend clocks $name
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $name
    } else {
      lappend outputs $name
    }
  }
  set launch [register_arrivals [get_fanin -to [get_pins $inputs] -startpoints_only -flat]]
  set capture [register_arrivals [get_fanout -from [get_pins $outputs] -endpoints_only -flat]]
  foreach name $clocks {
    incr macro_pins
    set arrival [clock_arrival_at $name]
    if {$arrival eq "" || ![dict exists $clock_nets [[[$block findInst [$inst getName]] findITerm [lindex [split $name /] end]] getNet]]} {
      puts "  $name is not on the clock network"
      incr missing
      continue
    }
    set slew [pin_slew $name]
    if {$slew > $worst_macro} {
      set worst_macro $slew
      set worst_macro_pin $name
    }
    set slow [dict get $arrival slow]
    puts [format "%-40s %7.1f %7.1f %7.1f  %-20s  %-20s" $name $slew [expr {$slow * 1e12}] \
      [expr {[dict get $arrival fast] * 1e12}] [spread $launch $slow] [spread $capture $slow]]
  }
}
puts [format "%d SRAM clock pins; worst slew %.1f ps at %s" $macro_pins $worst_macro $worst_macro_pin]

if {[llength $over] || $missing || !$macro_pins} {
  puts "MACRO CLOCKS FAIL"
  exit 1
}
puts "MACRO CLOCKS PASS"
