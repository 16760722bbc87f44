source [file join [file dirname [info script]] scan_insert.tcl]

# TAP ROOTS
# The tree builder starts each of its trees with a root buffer of its own (clkbuf_0_<net>). Below
# a tap that root sits beside the tap buffer that drives it (0.7 um of wire in run 022) and only
# repeats its stage: the tap buffer, a BUFx24 like the root, drives the root's loads instead. On
# run 022's tree this took 29.9 ps off the latest clk register at the placement estimate
# (runs/022_tree_whatif.rst). The roots of the register clock gate's tree stay.
set block [ord::get_db_block]
set tap_roots 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_0_clock_tap_* [$inst getName]]} {
    continue
  }
  set tap_net [[$inst findITerm A] getNet]
  set root_net [[$inst findITerm Y] getNet]
  if {![string match clock_tap_* [$tap_net getName]]} {
    error "tap root [$inst getName] is driven by [$tap_net getName], not by a tap"
  }
  foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $root_net
  incr tap_roots
}
if {$tap_roots == 0} {
  error "the tree builder made no root buffer below a tap"
}
puts "Tap roots bypassed: $tap_roots"

# CONSTRAINTS ON THE BUILT TREE
# Port delays now count from the mean arrival of the tree, so the SDC is read again.
set ::clock_tree_built 1
source $::env(TENC_SDC)

# SCAN CHAINS
scan_reorder_chains
log_cmd estimate_parasitics -placement

# CLOCK BALANCE
# Registers of clk far from the domain's median arrival are brought within 30 ps of it.
source [file join [file dirname [info script]] clock_balance.tcl]
clock_balance::run clk 30
detailed_placement
log_cmd estimate_parasitics -placement
clock_balance::report clk "legalized"

# WEST FEED
# The clk pin is at the south-west corner. The trunk's corner net runs east along the M6 lane to
# the centre buffers and passes the west M7 lane on its way; the west centre buffer then sent the
# clock 60 um back west and 66 um north to the north-west tap, and every clk register over the
# specification's 350 ps of insertion lay behind that tap (runs 023 and 025). A BUFx24 SLVT
# buffer on the M6 lane at the west M7 lane, driven by the corner buffer, drives the north-west
# tap's register and gate buffers instead; the south-west tap stays on the west centre buffer.
# The trunk nets are dont_touch for the tree builder and repair, which also bars these edits, so
# the rule is lifted around them.
set lanes [[odb::dbStringProperty_find $block tenc_clock_lanes] getValue]
set units [$block getDbUnitsPerMicron]
set feed_x [expr {round([lindex $lanes 2] * $units)}]
set feed_y [expr {round([lindex $lanes [expr {[lsearch $lanes M6] + 1}]] * $units)}]
set corner_net [$block findNet clock_trunk_corner_out]
set feed_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
if {$corner_net eq "NULL" || $feed_master eq "NULL"} {
  error "west feed: no trunk corner net or no BUFx24_ASAP7_75t_SL"
}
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
# Its supply pins, before it becomes dont_touch: global_connect leaves a dont_touch cell's pins
# alone (run 026's final layout had the feed's VDD and VSS on no net).
global_connect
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

# SRAM CLOCKS
clock_balance::sram_delay clk 30
clock_balance::report clk "SRAM clocks"

# REPAIR
# Setup only. With both corners in one session, the fast corner gets the slow corner's latency
# up to the register clock gate, so clk_reg reached its registers 75.4 ps late at the fast corner
# (run 013) and hold was repaired against it. Hold is repaired next in a session with the fast
# corner alone (flow/hold.tcl), as sign-off times each corner alone.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
log_cmd estimate_parasitics -placement
report_metrics 4 "cts after repair"
