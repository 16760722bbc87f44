# West feed: a study for the tree step, tried in run 025 (runs/025_west_feed.rst); from run 026
# on the flow holds the same code in flow/post_cts.tcl (WEST FEED).
# In run 025 these lines stood in flow/post_cts.tcl after the CLOCK
# BALANCE section and before REPAIR, in the hook's own session ($block, clock_balance and
# TENC_SDC as there). The trunk's corner net passes the west M7 lane on its way east to the
# centre buffers, and the west centre buffer sends the clock back west to the west taps; here a
# buffer on the M6 lane at the west M7 lane, driven by the corner buffer, drives the north-west
# tap's two buffers instead. The trunk nets are dont_touch for the tree builder and repair,
# which also bars the edits, so the rule is lifted around them.
set lanes [[odb::dbStringProperty_find $block tenc_clock_lanes] getValue]
set units [$block getDbUnitsPerMicron]
set feed_x [expr {round([lindex $lanes 2] * $units)}]
set feed_y [expr {round([lindex $lanes [expr {[lsearch $lanes M6] + 1}]] * $units)}]
set corner_net [$block findNet clock_trunk_corner_out]
set feed_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
if {$corner_net eq "NULL" || $feed_master eq "NULL"} {
  error "west feed: no trunk corner net or no BUFx24_ASAP7_75t_SL"
}
# The trunk nets are dont_touch for the tree builder and repair, which also bars these edits.
unset_dont_touch [get_nets {clock_trunk_corner_out clock_centre_west_out}]
set feed [odb::dbInst_create $block $feed_master clock_feed_west]
$feed setLocation [expr {$feed_x - [$feed_master getWidth] / 2}] \
  [expr {$feed_y - [$feed_master getHeight] / 2}]
$feed setPlacementStatus PLACED
[$feed findITerm A] connect $corner_net
set feed_net [odb::dbNet_create $block clock_feed_west_out]
$feed_net setSigType CLOCK
[$feed findITerm Y] connect $feed_net
set fed 0
foreach name {clock_tap_north_west clock_gates_north_west} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set input [$inst findITerm A]
  if {[[$input getNet] getName] ne "clock_centre_west_out"} {
    error "west feed: $name is driven by [[$input getNet] getName], not by the west centre buffer"
  }
  $input disconnect
  $input connect $feed_net
  incr fed
}
if {$fed == 0} {
  error "west feed: the north-west quadrant has no tap buffer"
}
assign_ndr -ndr CLOCK_TRUNK -net clock_feed_west_out
set_dont_touch [get_nets {clock_feed_west_out clock_trunk_corner_out clock_centre_west_out}]
set_dont_touch [get_cells clock_feed_west]
# Only the feed buffer moves in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $feed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
$feed setPlacementStatus FIRM
lassign [$feed getLocation] x y
puts [format "West feed: clock_feed_west at (%.3f, %.3f) um drives %d tap buffers" \
        [expr {double($x) / $units}] [expr {double($y) / $units}] $fed]
# Port delays count from the tree's mean arrival, which the feed moves.
source $::env(TENC_SDC)
log_cmd estimate_parasitics -placement
clock_balance::report clk "west feed"
