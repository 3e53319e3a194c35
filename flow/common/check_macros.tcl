# ============================================================================
# check_macros.tcl
# Stop the flow on a macro that is placed illegally
# ============================================================================

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set row    [lindex [$block getRows] 0]
set site   [$row getSite]
set step_x [$site getWidth]
set step_y [$site getHeight]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "$name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $step_x || ([$box yMin] - [$core yMin]) % $step_y} {
    lappend faults "$name is off the site and row grid"
  }
}

# overlaps
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[$first getName] overlaps [$second getName]"
    }
  }
}

foreach fault $faults { puts "  $fault" }
if {[llength $faults]} {
  utl::error FLW 831 "[llength $faults] macro placement faults"
}
utl::info FLW 832 "[llength $macros] macros placed legally"
