# EGRESS PATHS AFTER REPAIR
# flow/grt.tcl took the egress port buffers out of timing for the repair.
if { ![info exists ::rcs_egress_port_buffers] || [llength $::rcs_egress_port_buffers] != 67 } {
  error "the egress port buffers of flow/grt.tcl are not known"
}
unset_disable_timing [get_cells $::rcs_egress_port_buffers]
