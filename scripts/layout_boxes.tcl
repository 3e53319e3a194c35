# ============================================================================
# layout_boxes.tcl
# Dumps placed instance and pin boxes by kind
# ============================================================================

# Run as: openroad -exit -no_init scripts/layout_boxes.tcl with ODB and OUT set.
read_db $::env(ODB)
set out   [open $::env(OUT) w]
set block [ord::get_db_block]
set die   [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# instances
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDFH* $name] || [string match DFF* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} {
    set kind buf
  } elseif {[string match TAP* $name]} {
    set kind tap
  } else {
    set kind logic
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
