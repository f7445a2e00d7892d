# ============================================================================
# flat_balance.tcl  Slice register arrival against the top's, flat
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/flat/flat_session.tcl

set corner  [flat_setting FLAT_CORNER]
set figures [flat_setting FLAT_FIGURES]
flat_open $corner func

if {[info commands ::clock_arrival::latencies] eq ""} {
  flat_fail "the SDC did not load the clock arrival helpers"
}

# Arrival at each clk register's active edge, midway between early and late.
# A slice register is reached through the slice's clk pin and its own tree.
set sram_cells [concat $macros $block_macros]
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} {
  flat_fail "clk reaches no register"
}
set groups [dict create]
dict for {pin corners} [dict get $latencies clk] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $sram_cells} {
    continue
  }
  set group top
  regexp {^(u_slice\d+)/} [get_full_name $pin] -> group
  dict lappend groups $group [sta::time_sta_ui [lindex [dict values $corners] 0]]
}

set handle [open $figures w]
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $handle [format "%-10s %6d %9.1f %9.1f %9.1f" $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}
close $handle
exit 0
