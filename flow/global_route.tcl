# LAYER ADJUSTMENTS
# Over the macros M4 is blocked and M6 is the only horizontal layer, half of it taken by the
# grid's straps. With the platform's 0.25 on M6 the scroll block's read data detoured by up to
# 100 um and setup at global route read -605 ps; at 0 it reads -133 ps with no overflow.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# LEGALIZATION AFTER REPAIR
# Hold repair at this stage puts buffers on the s_prev_* port paths and at the previous-hash
# SRAMs' left-edge pins, in the 12 um channel between the two previous-hash macros at the
# north-west corner. With the legalizer's default window (500 sites, 100 rows) 50 input and hold
# buffers there found no free site (DPL-0036, first try of run 012). The stage's own calls of
# detailed_placement get a window of 100 um each way.
if {[info commands tenc_detailed_placement] eq ""} {
  rename detailed_placement tenc_detailed_placement
  proc detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      set args [linsert $args 0 -max_displacement {100 100}]
    }
    puts "detailed_placement $args"
    tenc_detailed_placement {*}$args
  }
}

# SETUP ONLY
# The stage's own repair after global routing fixes setup, slew and capacitance. Hold is left to
# the ECO stage's sessions with one corner alone, for the reason given in post_cts.tcl.
if {[info commands tenc_repair_timing_helper] eq ""} {
  rename repair_timing_helper tenc_repair_timing_helper
  proc repair_timing_helper {args} {
    tenc_repair_timing_helper -setup {*}$args
  }
}

# TREE BUILDER'S RULES
# The tree builder gives the root net of each tap's trees a double-spacing rule (CTS_NDR_*). On
# a55d78c's placement with the tree of b87e464, global routing stopped at once at the south-east
# tap (GRT-0229, vertical edge usage 65438 against a limit of 3400, a usage wrapped below zero).
# With the rule of that tap's gate-tree root (clock_tap_south_east_out) taken off, or with every
# such rule taken off, the same database routes (run 020). The rules are taken off every net, and
# the trunk's own CLOCK_TRUNK rule stays.
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
    $net setNonDefaultRule NULL
  }
}
