# ============================================================================
# scan_swap.tcl
# Replace every flop by its scan twin
# ============================================================================

# scan_replace fails on ASAP7 and swapMaster refuses a master with more pins,
# so each DFFHQNx<n> is rebuilt as SDFHx<n> of the same Vt under its own
# name. SE goes to scan_en here; SI stays open until the chains are stitched.

set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} continue

  set name     [$inst getName]
  set scan     [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $enable

  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# Any other register would leave a hole in the chains.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    utl::error FLW 811 "[$inst getName] is a $master_name, which has no scan twin"
  }
}

utl::info FLW 812 "$swapped flops replaced by scan flops"
