# ============================================================================
# check_supply.tcl
# Stop the flow on a supply pin or net left unconnected
# ============================================================================

set block [ord::get_db_block]

# every supply pin on a supply net
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lrange $open 0 19] { puts "  unconnected supply pin: $pin" }
if {[llength $open]} {
  utl::error FLW 841 "[llength $open] supply pins are not on a supply net"
}

# every supply net reaches its pins and macros through the grid
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  check_power_grid -net [$net getName] -floorplanning
  incr supplies
}
if {$supplies < 2} {
  utl::error FLW 842 "the design has $supplies supply nets, not a power and a ground"
}
utl::info FLW 843 "$supplies supply nets connected"
