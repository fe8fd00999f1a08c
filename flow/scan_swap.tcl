set block [ord::get_db_block]
set db [ord::get_db]

# Rebuilt flops lose every SDC reference to their pins, so the constraints are read after this step.
if {[llength [all_clocks]] > 0} {
  error "scan swap: the SDC is already read, and its exceptions on flop pins would be dropped"
}

# SCAN TWINS
set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
  sg13g2_lgcp_1    sg13g2_slgcp_1
}
set scan_flops {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set test_gates {sg13g2_slgcp_1}

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan swap: the design has no port scan_en"
}

# The RTL reads scan_en nowhere, so the core side of its pad may have no net yet.
set scan_en_net ""
foreach iterm [[$scan_en_port getNet] getITerms] {
  set pad [$iterm getInst]
  if {![$pad isPad]} continue
  foreach pad_pin [$pad getITerms] {
    if {$pad_pin eq $iterm || [[$pad_pin getMTerm] getSigType] ne "SIGNAL"} continue
    set scan_en_net [$pad_pin getNet]
    if {$scan_en_net eq "NULL"} {
      set scan_en_net [odb::dbNet_create $block scan_en_core]
      $pad_pin connect $scan_en_net
    }
  }
}
if {$scan_en_net eq ""} {
  error "scan swap: scan_en has no input pad, which synthesis must keep"
}

# SCAN PINS
proc remove_unloaded_tie {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 0} return
  set inst [[lindex $iterms 0] getInst]
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Until the chains are stitched, each scan input sits on the flop's own D net. The flop then
# works alike whatever scan_en is, and placement sees no tie net of several thousand loads.
proc tie_scan_pins {inst scan_en_net} {
  set enable [$inst findITerm SCE]
  set old_net [$enable getNet]
  if {$old_net ne $scan_en_net} {
    if {$old_net ne "NULL"} {
      $enable disconnect
      remove_unloaded_tie $old_net
    }
    $enable connect $scan_en_net
  }
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] ne "NULL"} return
  set data_net [[$inst findITerm D] getNet]
  if {$data_net ne "NULL"} {
    $scan_in connect $data_net
  }
}

# SWAP
# The kit's scan twins have extra pins, which dbInst swapMaster refuses, so each flop is rebuilt
# under its own name with every connection, place and attribute carried over.
array set swapped {}
array set kept {}
set unknown {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master_name]} {
    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twin $master_name]]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set module [$inst getModule]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set dont_touch [$inst isDoNotTouch]
    set new_inst [odb::dbInst_create $block $twin "${name}__scan"]
    foreach {pin net} $connections {
      [$new_inst findITerm $pin] connect $net
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $new_inst setOrient $orient
      $new_inst setLocation {*}$location
      $new_inst setPlacementStatus $status
    }
    odb::dbInst_destroy $inst
    $new_inst rename $name
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
      $module addInst $new_inst
    }
    if {$dont_touch} {
      $new_inst setDoNotTouch 1
    }
    tie_scan_pins $new_inst $scan_en_net
    incr swapped($master_name)
  } elseif {$master_name in $scan_flops || $master_name in $test_gates} {
    tie_scan_pins $inst $scan_en_net
    incr kept($master_name)
  } elseif {[[$inst getMaster] isCore] && [[$inst getMaster] isSequential]} {
    lappend unknown "[$inst getName] ($master_name)"
  }
}

# COUNTS
set total 0
foreach master_name [lsort [array names swapped]] {
  puts [format "scan swap: %-18s -> %-18s %6d" $master_name [dict get $scan_twin $master_name] $swapped($master_name)]
  incr total $swapped($master_name)
}
foreach master_name [lsort [array names kept]] {
  puts [format "scan swap: %-18s already scan     %6d" $master_name $kept($master_name)]
}
puts "scan swap: $total instances swapped, scan enable on net [$scan_en_net getName] ([llength [$scan_en_net getITerms]] pins)"
if {[llength $unknown] > 0} {
  error "scan swap: [llength $unknown] sequential instances have no scan twin: [lrange $unknown 0 9]"
}
