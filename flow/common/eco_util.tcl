# ============================================================================
# eco_util.tcl
# Procedures shared by the ECO stages on routed databases
# ============================================================================

# Extraction runs in a session of its own on a written copy of the
# database: extract_parasitics drops the router's patches from the database
# that it runs in, and the layout written afterwards then breaks the
# minimum-area rule wherever a patch stood (whole sign-off run of tile-6,
# 13,687 markers on M2).
proc extract_and_time {name} {
  set odb  $::env(RESULTS_DIR)/$name.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  set tcl  $::env(RESULTS_DIR)/$name.extract.tcl
  write_db $odb
  set script [open $tcl w]
  puts $script "read_db $odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $spef"
  close $script
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $tcl >& $::env(LOG_DIR)/$name.extract.log
  file delete $odb
  # One extraction model serves both corners; each corner (a scene in this
  # sta) reads the file, since the stock report reads it once only.
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  set_propagated_clock [all_clocks]
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

proc slvt_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} { return "" }
  return $twin
}
# The next slower flavour of a cell: SLVT to LVT, LVT to RVT; "" for RVT
# or a cell without one.
proc slower_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> stem flavour]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}[expr {$flavour eq "SL" ? "L" : "R"}]]
  if {$twin eq "NULL"} { return "" }
  return $twin
}
proc pin_slew_ps {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $worst} { set worst $value }
  }
  return $worst
}
# The signal nets (clock nets aside) with an input pin over limit_ps of
# slew on the present parasitics, as database nets
proc slew_split_nets {limit_ps} {
  set nets {}
  foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
      if {[pin_slew_ps $pin] <= $limit_ps} continue
      set dbinst [sta::sta_to_db_inst $inst]
      if {$dbinst eq "NULL"} continue
      set iterm [$dbinst findITerm [get_property $pin lib_pin_name]]
      if {$iterm eq "NULL"} continue
      set dbnet [$iterm getNet]
      if {$dbnet eq "NULL" || [$dbnet isSpecial] || [$dbnet getSigType] eq "CLOCK"} continue
      dict set nets [$dbnet getName] $dbnet
    }
  }
  return [dict values $nets]
}

# Every driver of a net with an input pin within ECO_SLEW_SWAP_MARGIN ps
# of Liberty's 320 ps takes its SLVT twin; returns the swaps made.
proc swap_slew_drivers {} {
  set slew_limit_ps 320.0
  set slew_margin_ps [expr {[info exists ::env(ECO_SLEW_SWAP_MARGIN)] ? $::env(ECO_SLEW_SWAP_MARGIN) : 20}]
  set swapped {}
  set unswappable {}
  foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
      if {[pin_slew_ps $pin] <= $slew_limit_ps - $slew_margin_ps} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set dbinst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set name [$dbinst getName]
        if {[dict exists $swapped $name]} continue
        set twin [slvt_twin [[$dbinst getMaster] getName]]
        if {$twin eq ""} {
          dict set unswappable $name [[$dbinst getMaster] getName]
          continue
        }
        dict set swapped $name "[[$dbinst getMaster] getName] -> [$twin getName] for [get_full_name $pin] at [format %.1f [pin_slew_ps $pin]] ps"
        $dbinst swapMaster $twin
      }
    }
  }
  dict for {name text} $swapped { puts "eco: slvt $name $text" }
  dict for {name master} $unswappable { puts "eco: no slvt twin for $name ($master)" }
  return $swapped
}
