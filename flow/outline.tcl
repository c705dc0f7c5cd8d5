# Block outline, fixed at RTL freeze

# The core is the one that 52% starting utilization gave at RTL freeze (11,925.0 um2 of cells and
# 9,549.4 um2 of macros), north-south 1.3 times east-west. Width snaps to whole sites and height to row
# pairs. The margin of 2.16 um is a multiple of the site width, the row height and the M4 and M5
# pitches, so the core origin lies on the placement grid and on the routing tracks.
set margin 2.16
set core_width 178.254
set core_height 231.660
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# starting utilization of this synthesis
set block [ord::get_db_block]
set start_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
utl::report [format "Outline: die %s, core %s, starting utilization %.2f%%" $::env(DIE_AREA) $::env(CORE_AREA) \
  [expr {100 * $start_area / ($core_width * $core_height)}]]
