# Work on a routed database, shared by the repair and threshold-swap stages and the ECO
# rounds: holding the clock tree, counting nets without wires, and routing again.
#
# The detailed router keeps the wires of nets that still have them, and routes the rest
# from the guides that the database keeps for every net. When only the changed nets and
# their neighbours' nets lost their wires, the kept wires left some of their pins with no
# free access point, and the router stopped with DRT-1231 after tens of minutes (flow
# run 7: the SE pin of a flop beside a hold buffer at 55% of the first pass, and the D
# pin of u_port1.u_prefetch.bank_b[218]_reg in the second pass, twice, the second time
# with a free site beside every new cell), and in flow run 8 it did not converge. So
# every signal net loses its wires and is routed again from its guides, with the clock
# nets' wires kept, so that the tree's arrivals stay as built. A pin that still stops the
# router has its nets' wires destroyed before the router runs again, up to three times.

namespace eval reroute {
  variable attempts 3
}

# Every net that is not a supply or a clock
proc reroute::all_signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc reroute::destroy_wires {block names} {
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Detailed route; on DRT-1231 the named pin's net loses its wire and the router runs
# again. The message text is read from this session's log, since the Tcl error carries
# only the message's number.
proc reroute::detailed_route {block log drc_report} {
  variable attempts
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    if {![catch {::detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
      return $attempt
    }
    flush stdout
    set pins {}
    if {[file exists $log]} {
      set text [read [set channel [open $log]]]
      close $channel
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    }
    if {![string match *DRT-1231* $message] || ![llength $pins]} {
      error "detailed_route: $message"
    }
    # The log shows the name as the database holds it, with escaped brackets.
    set pin [lindex $pins end]
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "detailed_route: DRT-1231 names $pin, which is not in the block"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    puts "attempt $attempt stopped at $pin (DRT-1231); wires destroyed on [reroute::destroy_wires $block $nets] nets of $inst_name"
  }
  error "detailed_route: DRT-1231 after $attempts attempts"
}

# Cells that drive clock nets get dont_touch, so that repair leaves the tree as built.
# Returns them, for reroute::release.
proc reroute::hold_clock_cells {block} {
  set held {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        $inst setDoNotTouch 1
        lappend held $inst
        break
      }
    }
  }
  return $held
}

proc reroute::release {insts} {
  foreach inst $insts {
    $inst setDoNotTouch 0
  }
}

# Nets with two or more pins and no wires, sorted by name. The router leaves none where
# pins meet directly, so a change in this list means that wires were lost.
proc reroute::unrouted_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend found [$net getName]
    }
  }
  return [lsort $found]
}
