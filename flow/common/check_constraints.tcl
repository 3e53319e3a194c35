# ============================================================================
# check_constraints.tcl
# Stop the flow on unmatched names or untimed paths
# ============================================================================

namespace eval constraint_check {
  variable unmatched {}
  namespace eval saved {}
}

# ----------------------------------------------------------------------------
# Names that match nothing
# ----------------------------------------------------------------------------

# The SDC is sourced once more with every setting command stubbed out, so
# that only its queries run, and each query must find something.
set queries  {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
set settings [concat [info commands ::set_*] [info commands ::create_*] \
                     [info commands ::unset_*] [info commands ::group_path]]

foreach command $queries {
  rename ::$command ::constraint_check::$command
  proc ::$command {args} [format {
    set found [::constraint_check::%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::constraint_check::unmatched "%1$s $args"
    }
    return $found
  } $command]
}
foreach command $settings {
  rename $command ::constraint_check::saved$command
  proc $command {args} {}
}

set failed [catch { uplevel #0 [list source $::env(FLOW_SDC)] } message]

foreach command $settings {
  rename $command {}
  rename ::constraint_check::saved$command $command
}
foreach command $queries {
  rename ::$command {}
  rename ::constraint_check::$command ::$command
}

if {$failed} {
  utl::error FLW 821 "$::env(FLOW_SDC) cannot be read: $message"
}
if {[llength $::constraint_check::unmatched]} {
  foreach query $::constraint_check::unmatched { puts "  matches nothing: $query" }
  utl::error FLW 822 "$::env(FLOW_SDC) names objects that do not exist"
}

# ----------------------------------------------------------------------------
# Untimed paths
# ----------------------------------------------------------------------------

set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
                       -no_input_delay -no_output_delay -loops -generated_clocks]
if {!$clean} {
  utl::error FLW 823 "check_setup found unconstrained endpoints, unclocked registers or loops"
}
utl::info FLW 824 "constraints match the design and leave no endpoint untimed"
