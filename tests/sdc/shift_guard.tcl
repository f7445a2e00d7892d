# ============================================================================
# shift_guard.tcl  The shift case's guard, on a slice whose SE pins are tied
# ============================================================================
# In memory only, every scan flip-flop's SE pin of the routed slice is moved
# onto a spare's tie net, and the SDC is read in shift: it must stop, since
# no SE pin is then driven. Saves nothing. Exits 1 if the SDC reads.
#   LEVEL=bin_slice BUILD_DIR=build/bin_slice openroad -exit tests/sdc/shift_guard.tcl
source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/common/session.tcl
read_timing_views slow
read_db $build_dir/final.odb
set block [ord::get_db_block]
set low [$block findNet spare_0.low]
set moved 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm SE]
    $iterm disconnect
    $iterm connect $low
    incr moved
  }
}
puts "moved $moved SE pins onto spare_0.low"
set ::env(SIGNOFF_MODE) shift
if {[catch {read_constraints} message]} {
  puts "shift_guard: PASS, the SDC stopped: $message"
} else {
  puts "shift_guard: FAIL, the SDC read with every SE pin tied"
  exit 1
}
