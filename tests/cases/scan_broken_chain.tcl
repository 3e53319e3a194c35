# ============================================================================
# scan_broken_chain.tcl
# Port tile with one scan input moved off chain 1
# ============================================================================

# Walk chain 1 back from scan_out[1] through buffers and flops, then move the
# SI of the flop reached after 2,000 flops onto that flop's own D net. The
# chain then shifts functional data from that point on.
set block [ord::get_db_block]
set net   [[$block findBTerm "scan_out\[1\]"] getNet]
set flops 0
set flop  ""

while {$flop eq ""} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { utl::error FLW 931 "chain 1 ends at [$net getName] after $flops flops" }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
    if {$flops == 2000} {
      set flop $inst
      break
    }
    set net [[$inst findITerm SI] getNet]
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set net [[$inst findITerm A] getNet]
  } else {
    utl::error FLW 932 "chain 1 passes [$inst getName] ($master)"
  }
}

set scan_in [$flop findITerm SI]
$scan_in disconnect
$scan_in connect [[$flop findITerm D] getNet]
utl::info FLW 933 "chain 1: SI of [$flop getName] moved to its D net"
