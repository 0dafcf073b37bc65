# SLEW AT THE LOADS
# The stock repair applies SLEW_MARGIN to each driver's slew and left the far
# loads of long nets near the library's 320 ps limit: in run route-7 the
# 41-load net of place6911 read 120 ps at its driver and 268 ps at ten loads
# about 60 um away on global-route parasitics at the end of this stage, and
# 324 ps once routed and extracted (SS). Here the design's limit is set to the
# margin's target for one more repair, which buffers the nets whose loads lie
# beyond it; the stock repair of setup and hold then runs again on the new
# buffers' paths, and the changed nets are routed again. The slew is read
# here, at the end of the stage, because the incremental routes after the
# stock repair are what lengthened that net (215 ps at its far loads after the
# stock repair of design, 279 ps before the repair of timing). Run on route-7's
# tree database, this pass added 6 buffers, the ten loads read 68 ps, and the
# repair of timing that followed found no setup or hold miss at its margins.
set rcs_liberty_max_transition 320
set rcs_load_slew_target [expr { $rcs_liberty_max_transition * (100 - $::env(SLEW_MARGIN)) / 100.0 }]
set rcs_cells_before [llength [[ord::get_db_block] getInsts]]
puts "Load slew beyond $rcs_load_slew_target ps on global-route parasitics:"
set_max_transition $rcs_load_slew_target [current_design]
report_check_types -max_slew -violators
global_route -start_incremental
repair_design -verbose
set rcs_load_slew_buffers [expr { [llength [[ord::get_db_block] getInsts]] - $rcs_cells_before }]
set_max_transition $rcs_liberty_max_transition [current_design]
detailed_placement
global_route -end_incremental
puts "Load slew repair: $rcs_load_slew_buffers buffers"
if { $rcs_load_slew_buffers > 0 } {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set_max_transition $rcs_load_slew_target [current_design]
  puts "Load slew beyond $rcs_load_slew_target ps after the repair:"
  report_check_types -max_slew -violators
  set_max_transition $rcs_liberty_max_transition [current_design]
}
# The guides that the route stage reads are the database's; the file that the
# stage wrote before this hook is written again to match them.
write_guides $::env(RESULTS_DIR)/route.guide

# EGRESS PATHS AFTER REPAIR
# flow/grt.tcl took the egress port buffers out of timing for the repair.
if { ![info exists ::rcs_egress_port_buffers] || [llength $::rcs_egress_port_buffers] != 67 } {
  error "the egress port buffers of flow/grt.tcl are not known"
}
unset_disable_timing [get_cells $::rcs_egress_port_buffers]
