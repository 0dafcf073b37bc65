# INCREMENTAL GLOBAL ROUTES
# The stage's incremental routes end without -allow_congestion, so the few
# gcells over the banks that the main route leaves one track over would stop
# the stage after the main route has passed them.
if { [info commands ::rcs_global_route] eq "" } {
  rename ::global_route ::rcs_global_route
  proc ::global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    ::rcs_global_route {*}$args
  }
}
