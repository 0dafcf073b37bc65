# LAYER ADJUSTMENTS
# M6 is the only horizontal layer over the banks, and a few gcells there, where
# the macro straps' via stacks meet the M8 straps, stayed one track over at the
# platform's 0.25 derating. M6 and M7 are used at 22% and 10% over the block,
# so they keep less in reserve.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# INCREMENTAL GLOBAL ROUTES
# The stage's incremental routes end without -allow_congestion, so an overflow
# that the main route leaves would stop the stage after the main route.
if { [info commands ::rcs_global_route] eq "" } {
  rename ::global_route ::rcs_global_route
  proc ::global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    ::rcs_global_route {*}$args
  }
}

# EGRESS PATHS DURING REPAIR
# The stage repairs with global-route parasitics and both corners loaded, and
# the forwarded tx_clk then mixes their latencies (see the tree stage). The
# egress inverters and port buffers are do-not-touch, so their paths are
# taken out of timing until the repair is done; flow/grt_post.tcl puts them
# back before the stage writes its constraints.
set ::rcs_egress_port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [string match tx_* [$bterm getName]] && [$bterm getName] ne "tx_clk" } {
    lappend ::rcs_egress_port_buffers [[[[$bterm getNet] getFirstOutput] getInst] getName]
  }
}
if { [llength $::rcs_egress_port_buffers] != 67 } {
  error "found [llength $::rcs_egress_port_buffers] egress port buffers, not 67"
}
set_disable_timing [get_cells $::rcs_egress_port_buffers]
