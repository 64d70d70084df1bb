# Routing again after a repair on a routed database, shared by the repair stage and the
# ECO rounds.
#
# The detailed router keeps the wires of nets that still have them, and routes the rest
# from the guides that the database keeps for every net. When only the changed nets and
# their neighbours' nets lost their wires, the kept wires left some of their pins with no
# free access point, and the router stopped with DRT-1231 after tens of minutes (flow
# run 7: the SE pin of a flop beside a hold buffer at 55% of the first pass, and the D
# pin of u_port1.u_prefetch.bank_b[218]_reg in the second pass, twice, the second time
# with a free site beside every new cell). So every signal net loses its wires and is
# routed again from its guides. Clock nets keep theirs, so that the tree's arrivals stay
# as built; a pin that still stops the router has its nets' wires destroyed before the
# router runs again.

namespace eval reroute {
  # How far from a changed cell a neighbour counts, in microns, across the cell's row and
  # the rows above and below it
  variable reach_um 0.3
  variable attempts 4
}

# Placed standard cells by the bottom edge of their row, as {x_min x_max name}
proc reroute::rows {block} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  return $rows
}

proc reroute::signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Signal nets of the cells that stand within reach of any of the named cells
proc reroute::neighbour_nets {block names} {
  variable reach_um
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set rows [rows $block]
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set low [expr {[$box xMin] - $reach}]
    set high [expr {[$box xMax] + $reach}]
    foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
      if {![dict exists $rows $y]} {
        continue
      }
      foreach entry [dict get $rows $y] {
        lassign $entry x_min x_max other
        if {$x_max >= $low && $x_min <= $high && $other ne $name} {
          foreach net [signal_nets [$block findInst $other]] {
            dict set nets $net 1
          }
        }
      }
    }
  }
  return [dict keys $nets]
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
