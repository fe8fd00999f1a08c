source [file join [file dirname [info script]] .. flow common.tcl]
read_db $::env(IN).odb
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Each object query of the SDC is wrapped, so that a pattern without a match
# is listed wherever it stands. Queries with -quiet may come back empty.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [plain_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC)
foreach query $queries {
  rename $query {}
  rename plain_$query $query
}
foreach item $unmatched {
  lappend failures "constraint matches nothing: $item"
}

# UNCONSTRAINED ENDPOINTS
# The timer's own setup check lists them. Only lines that name a pin or port
# of the design are taken from its report.
source $rc_script
estimate_parasitics -placement
with_output_to_variable setup_report {
  check_setup -unconstrained_endpoints -verbose
}
# A forwarded clock's own output port is the source of its generated clock, not a data endpoint.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
# Spare cells have tied inputs and open outputs. Their pins are listed apart, and fail nothing.
set spare_pattern [expr {[info exists spare_prefix] && $spare_prefix ne "" ? "${spare_prefix}*" : ""}]
set unconstrained {}
set spare_pins {}
foreach line [split $setup_report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {\s} $name] || $name in $clock_sources} {
    continue
  }
  if {$spare_pattern ne "" && [string match $spare_pattern $name]} {
    lappend spare_pins $name
  } elseif {[llength [get_pins -quiet $name]] > 0 || [llength [get_ports -quiet $name]] > 0} {
    lappend unconstrained $name
  }
}
set spare_endpoints 0
if {$spare_pattern ne ""} {
  foreach pin [sta::endpoints] {
    if {[string match $spare_pattern [get_full_name $pin]]} {
      incr spare_endpoints
      lappend spare_pins [get_full_name $pin]
    }
  }
}
set spare_pins [lsort -unique $spare_pins]
if {[llength $spare_pins] > 0} {
  puts "check_placed: [llength $spare_pins] pins of spare cells untimed, such as [lrange $spare_pins 0 4]"
}
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, such as [lrange [lsort $unconstrained] 0 9]"
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set inst } else { continue }
}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != 9} {
  lappend failures "[llength $macros] macros, not nine"
}

# SUPPLIES
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {[llength $open_supplies] > 0} {
  lappend failures "[llength $open_supplies] supply pins on no supply net, such as [lrange $open_supplies 0 9]"
}

# The pad ring supplies join by abutment of the pad cells and carry no wires,
# so only the core supplies have a grid to check.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid of $net: $message"
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check_placed: FAIL $failure"
  }
  exit 1
}
puts "check_placed: PASS ([expr {[sta::endpoint_count] - $spare_endpoints}] endpoints constrained[expr {[llength $spare_pins] \
  ? ", [llength $spare_pins] spare pins apart" : ""}], [llength $macros] macros legal, supplies connected)"
