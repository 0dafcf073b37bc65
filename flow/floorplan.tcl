# OUTLINE
# The outline was fixed at the RTL freeze. The synthesized cells and the
# macros (14,941.3 um2 as this hook measured them) at a starting utilization
# of 54% give a 3:2 core of 27,669 um2, whose height rounds to 63 steps of
# 2.16 um, the common step of the rows (0.27 um) and the M4 tracks
# (0.048 um). The margin is one step, so that a macro can stand flush against
# every edge with its pins on track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core_width 204.12
set core_height 136.08
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
if { [info exists ::env(CORE_UTILIZATION)] } {
  unset ::env(CORE_UTILIZATION)
}

# STARTING UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
