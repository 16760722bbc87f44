# Trunk on M6 and M7: a hook for the global-route stage (POST_GLOBAL_ROUTE_TCL), tried in run 024;
# from run 026 on the flow holds the same code as flow/trunk_route.tcl.
# After the stage's global routes, the nets with the CLOCK_TRUNK rule
# keep their path, but every wire of theirs moves up: M3 and M5 to M7, M2 and M4 to M6, and the
# vias at their ends become stacks up to the new layers. The router itself draws the trunk's
# verticals on M5 (runs/023_trunk_layers.rst). The other nets keep their routes. The trunk nets'
# guides are written from the moved segments into a copy of the router's guide file, which is
# read back, so that the database's guides, which detailed routing follows, are the new ones.
set block [ord::get_db_block]
set trunk {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "CLOCK_TRUNK"} {
    lappend trunk [$net getName]
  }
}
if {[llength $trunk] == 0} {
  error "no net has the CLOCK_TRUNK rule"
}
set work [file join $::env(RESULTS_DIR) trunk_route]
file mkdir $work
grt::write_segments $work/segments.txt

set layer_up {M1 1 M2 6 M3 7 M4 6 M5 7 M6 6 M7 7}
proc level {layer} {
  if {![regexp {^M([1-7])$} $layer -> level]} {
    error "unexpected layer $layer in the global-route segments"
  }
  return $level
}
set in [open $work/segments.txt]
set out [open $work/segments_trunk.txt w]
set net ""
set moved 0
while {[gets $in line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
    puts $out $line
    continue
  }
  if {[llength $line] != 6 || $net ni $trunk} {
    puts $out $line
    continue
  }
  lassign $line x1 y1 l1 x2 y2 l2
  if {$l1 eq $l2} {
    set up M[dict get $layer_up $l1]
    puts $out "$x1 $y1 $up $x2 $y2 $up"
    if {$up ne $l1} {
      incr moved [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    continue
  }
  # A via: a stack of single-layer vias from its lower layer to the higher of its upper layer
  # and where that layer's wire moved.
  set low [expr {min([level $l1], [level $l2])}]
  set high [expr {max([level $l1], [level $l2])}]
  set high [expr {max($high, [dict get $layer_up M$high])}]
  for {set l $low} {$l < $high} {incr l} {
    puts $out "$x1 $y1 M$l $x1 $y1 M[expr {$l + 1}]"
  }
}
close $in
close $out
# The trunk nets' guides, one box a segment on its layer: a gcell around each end, as the
# router's own guides are drawn. The other nets' guides are copied from the router's.
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set tile [expr {[lindex $xs 1] - [lindex $xs 0]}]
set half [expr {$tile / 2}]
set die [$block getDieArea]
set boxes {}
set in [open $work/segments_trunk.txt]
set net ""
while {[gets $in line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
    continue
  }
  if {[llength $line] != 6 || $net ni $trunk} {
    continue
  }
  lassign $line x1 y1 l1 x2 y2 l2
  set box [list [expr {max([$die xMin], min($x1, $x2) - $half)}] \
               [expr {max([$die yMin], min($y1, $y2) - $half)}] \
               [expr {min([$die xMax], max($x1, $x2) + $half)}] \
               [expr {min([$die yMax], max($y1, $y2) + $half)}]]
  foreach layer [lsort -unique [list $l1 $l2]] {
    dict lappend boxes $net "$box $layer"
  }
}
close $in
write_guides $work/route.guide
set in [open $work/route.guide]
set out [open $work/route_trunk.guide w]
set net ""
set skip 0
while {[gets $in line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
    set skip [expr {$net in $trunk}]
    puts $out $line
    if {$skip} {
      puts $out "("
      foreach box [lsort -unique [dict get $boxes $net]] {
        puts $out $box
      }
      puts $out ")"
    }
    continue
  }
  if {!$skip} {
    puts $out $line
  }
}
close $in
close $out
read_guides $work/route_trunk.guide
set lengths {}
foreach name $trunk {
  set net [$block findNet $name]
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy]) / 1000.0}]
    if {$length > 2.0 * $tile / 1000.0} {
      dict incr layers [[$guide getLayer] getName]
    }
  }
  if {[llength [lsearch -all -inline -regexp [dict keys $layers] {^M[2-5]$}]]} {
    error "trunk net $name keeps long guides on [dict keys $layers]"
  }
  puts "Trunk route: $name, long guides on [dict keys $layers]"
}
puts "Trunk route: [llength $trunk] nets, [format %.1f [expr {$moved / 1000.0}]] um of wire moved to M6 and M7"
