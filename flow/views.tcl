source [file join [file dirname [info script]] common.tcl]
read_db $::env(IN).odb
set view $::env(VIEW)
set out $::env(OUT)

# Each view is written in a session of its own, with one corner's Liberty
# loaded, so that no corner's delays leak into another's view.
switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $out
  }
  netlist {
    write_verilog -remove_cells $fill_cells $out
  }
  spef {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out
  }
  liberty {
    # The model's arcs count from the ports, so the SDC must give no driving
    # cell, which would add its delay to every arc.
    source $rc_script
    set ::clock_tree_built 1
    read_sdc $::env(MODE_SDC)
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $rcx_rules -for_timing
    write_timing_model -library_name xlt_chip_$::env(TIMING_CORNER) -cell_name $design_top $out
  }
  sdc {
    # One file a mode, written from the final netlist's objects, so that it reads without the project's other
    # constraint files. A library cell is named in any library, so that the file serves every corner.
    read_sdc $::env(MODE_SDC)
    write_sdc $out
    set channel [open $out]
    set constraints [read $channel]
    close $channel
    regsub -all {(get_lib_(cells|pins)) \{[^/\}]+/} $constraints "\\1 \{*/" constraints
    set channel [open $out w]
    puts -nonewline $channel $constraints
    close $channel
  }
  default {
    error "views: unknown view $view"
  }
}
