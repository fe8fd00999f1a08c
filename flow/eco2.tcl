source [file join [file dirname [info script]] common.tcl]
read_db $::env(IN).odb
set block [ord::get_db_block]

# START STATE
# Every cell's master, place and orientation, to compare with at the end
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SPARES
foreach name $spares_used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: no spare $name"
  }
  $inst setDoNotTouch 0
}

# CONNECTIONS
# Each pin must sit on its planned net before it moves, so that a changed start layout stops the stage.
set touched [dict create]
foreach {inst_name pin before after} $eco2_connections {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set now [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {$now ne $before} {
    error "eco2: $inst_name/$pin is on '$now', the plan has '$before'"
  }
  if {$net ne "NULL"} {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
    dict set touched $now 1
    $iterm disconnect
  }
  # A pin with no net after the change is left open
  if {$after eq ""} {
    continue
  }
  set target [$block findNet $after]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $after]
    $target setSigType SIGNAL
  }
  $target setDoNotTouch 0
  $iterm connect $target
  dict set touched $after 1
}

# Every touched net has one driver and a load, but a tie whose last load was taken
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  set tie 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
      set tie [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && !$tie)} {
    error "eco2: net $name has $drivers drivers and $loads loads"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setWireOrdered 0
}

# BASE LAYERS
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || \
      [dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "eco2: cell $name changed"
  }
}
if {[dict size $start] != [llength [$block getInsts]]} {
  error "eco2: the number of cells changed"
}

set out [open $::env(OUT)_nets.txt w]
puts $out [join [lsort [dict keys $touched]] "\n"]
close $out
puts "eco2: [llength $spares_used] spares used, [dict size $touched] nets to route: [lsort [dict keys $touched]]"
write_db $::env(OUT).odb
write_def $::env(OUT).def
