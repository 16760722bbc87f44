# Run with tclsh. Each corner and mode is measured in an openroad session of its own, which
# sources this file again with TENC_CLOCK_WORKER set.

# LIMITS (ps)
# The specification's targets. Options may only tighten them.
set insertion_limits {clk 350 clk_reg 420}
set skew_limit 80

set root [file normalize [file join [file dirname [info script]] ..]]
set corners {slow typical fast}
set corner_tags {slow SS typical TT fast FF}
set modes {func shift}

# MEASUREMENT
# Every sink of a domain, register and SRAM clock pins alike, gives the insertion (latest arrival)
# and the skew (latest less earliest), which are judged on the row "all". The rows of registers
# and of SRAMs alone are printed beside it.
proc measure {} {
  global root corner_tags
  set corner $::env(TENC_CLOCK_CORNER)
  set mode $::env(TENC_CLOCK_MODE)
  set tag [dict get $corner_tags $corner]
  set kit $root/build/kit/asap7

  foreach file [lsort [glob -directory $kit/lib/NLDM asap7sc7p5t_*VT_${tag}_nldm_*]] {
    if {[regexp {_(AO|INVBUF|OA|SEQ|SIMPLE)_(L|R|SL)VT_} $file]} {
      read_liberty $file
    }
  }
  read_db $::env(TENC_CLOCK_DB)
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [[$inst getMaster] getName] 1
    }
  }
  foreach name [dict keys $macros] {
    read_liberty $kit/lib/NLDM/$name.lib
  }
  set ::clock_tree_built 1
  read_sdc $root/constraints/$mode.sdc

  # OpenSTA passes no rising edge through an ICG whose enable or test enable is held at 1, which
  # leaves every gated register of the shift mode without a clock. The gate enables are freed to
  # read the arrivals. The tree and its delays are the same.
  unset_case_analysis [get_ports {scan_en test_mode}]

  if {$::env(TENC_CLOCK_SPEF) ne ""} {
    read_spef [string map [list CORNER $corner] $::env(TENC_CLOCK_SPEF)]
  } elseif {$::env(TENC_CLOCK_ROUTE) ne ""} {
    # Global route of a database not yet routed, clock nets above the leaves on the layers given
    source $kit/setRC.tcl
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -signal M2-M7 -clock $::env(TENC_CLOCK_ROUTE)
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else {
    # Placement estimate, with the clock wire model of the tree script
    source $kit/setRC.tcl
    source $root/flow/clock_wire.tcl
    estimate_parasitics -placement
  }

  set unclocked 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set clocks [get_property $pin clocks]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6 || [llength $clocks] == 0} {
      incr unclocked
      continue
    }
    set domain [get_name [lindex $clocks 0]]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[dict exists $macros $cell] ? "macro" : "register"}]
    foreach group [list $kind all] {
      dict lappend arrivals $group,$domain $arrival
      dict lappend names $group,$domain [get_full_name $pin]
    }
  }

  dict for {key values} $arrivals {
    lassign [split $key ,] kind domain
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "CLOCK %s %s %s %s %d %.1f %.1f %.1f" $corner $mode $kind $domain \
            [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
    if {$kind eq "macro"} {
      continue
    }
    set order [lsort -real -indices $values]
    set pins [dict get $names $key]
    puts [format "EARLIEST %s %s %s %s %.1f" $corner $mode $domain \
            [lindex $pins [lindex $order 0]] [lindex $values [lindex $order 0]]]
    puts [format "LATEST %s %s %s %s %.1f" $corner $mode $domain \
            [lindex $pins [lindex $order end]] [lindex $values [lindex $order end]]]
  }
  puts "UNCLOCKED $corner $mode $unclocked"

  # Lead of each SRAM clock over the registers that launch into it
  foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
    set clock_pin [get_pins -of_objects $inst -filter "direction == input && is_clock"]
    set inputs [get_pins -of_objects $inst -filter "direction == input && !is_clock"]
    set launch {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      set arrival [get_property $pin arrival_max_rise]
      if {[get_property $pin is_clock] && [string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend launch $arrival
      }
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {[llength $launch] && [string is double -strict $arrival] && abs($arrival) < 1e6} {
      set mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
      puts [format "LEAD %s %s %s %.1f %.1f %d" $corner $mode [get_full_name $inst] $arrival \
              [expr {$mean - $arrival}] [llength $launch]]
    }
  }
}

if {[info exists ::env(TENC_CLOCK_WORKER)]} {
  measure
  exit 0
}

# OPTIONS
proc usage {} {
  puts stderr "usage: tclsh check_clock.tcl -db FILE \[-spef PATH_WITH_CORNER | -global_route CLOCK_LAYERS\] \[-corners LIST\] \[-modes LIST\]"
  puts stderr "       \[-limit DOMAIN=PS\]... \[-skew PS\] \[-jobs N\]"
  exit 2
}

set database ""
set spef ""
set route ""
set jobs 1
foreach {option value} $argv {
  switch -- $option {
    -db { set database [file normalize $value] }
    -spef { set spef [file normalize $value] }
    -global_route { set route $value }
    -corners { set corners $value }
    -modes { set modes $value }
    -jobs { set jobs $value }
    -limit {
      lassign [split $value =] domain limit
      if {![dict exists $insertion_limits $domain] || $limit > [dict get $insertion_limits $domain]} {
        puts stderr "-limit $value: only a known domain's limit can be tightened"
        exit 2
      }
      dict set insertion_limits $domain $limit
    }
    -skew {
      if {$value > $skew_limit} {
        puts stderr "-skew $value: the skew limit can only be tightened"
        exit 2
      }
      set skew_limit $value
    }
    default { usage }
  }
}
if {$database eq "" || ![file exists $database]} {
  puts stderr "no database: $database"
  usage
}

# SESSIONS
set sessions {}
foreach corner $corners {
  foreach mode $modes {
    lappend sessions [list $corner $mode]
  }
}

set env(TENC_CLOCK_WORKER) 1
set env(TENC_CLOCK_DB) $database
set env(TENC_CLOCK_SPEF) $spef
set env(TENC_CLOCK_ROUTE) $route
set log_dir [file join $root build cts check [file rootname [file tail $database]]]
file mkdir $log_dir
set running {}
set results {}
set broken {}

proc finish {session log} {
  global results broken
  set handle [open $log]
  set text [read $handle]
  close $handle
  set found 0
  foreach line [split $text \n] {
    if {[lindex $line 0] in {CLOCK UNCLOCKED LEAD EARLIEST LATEST}} {
      lappend results $line
      set found 1
    }
  }
  if {!$found} {
    lappend broken "$session (see $log)"
  }
}

while {[llength $sessions] || [llength $running]} {
  while {[llength $sessions] && [llength $running] < $jobs} {
    set sessions [lassign $sessions session]
    lassign $session corner mode
    set env(TENC_CLOCK_CORNER) $corner
    set env(TENC_CLOCK_MODE) $mode
    set log [file join $log_dir $corner-$mode.log]
    set pid [exec openroad -no_init -no_splash -threads 1 -exit [info script] > $log 2>@1 &]
    lappend running [list $pid $session $log]
  }
  after 2000
  set still {}
  foreach entry $running {
    lassign $entry pid session log
    if {[catch {exec kill -0 $pid}]} {
      finish $session $log
    } else {
      lappend still $entry
    }
  }
  set running $still
}

# REPORT
set failed 0
set leads {}
puts [format "%-8s %-6s %-8s %-9s %6s %8s %8s %8s %8s" corner mode domain pins count min mean max skew]
foreach line [lsort $results] {
  if {[lindex $line 0] eq "UNCLOCKED"} {
    lassign $line - corner mode count
    if {$count > 0} {
      puts "note: $corner $mode leaves $count register clock pins without a clock arrival"
    }
    continue
  }
  if {[lindex $line 0] in {EARLIEST LATEST}} {
    continue
  }
  if {[lindex $line 0] eq "LEAD"} {
    lassign $line - corner mode inst arrival lead count
    dict lappend leads "$corner $mode" $lead
    continue
  }
  lassign $line - corner mode kind domain count low mean high
  set skew [expr {$high - $low}]
  set verdict ""
  if {$kind eq "all"} {
    if {$high > [dict get $insertion_limits $domain]} {
      append verdict " insertion over [dict get $insertion_limits $domain]"
    }
    if {$skew > $skew_limit} {
      append verdict " skew over $skew_limit"
    }
  }
  if {$verdict ne ""} {
    incr failed
    set verdict "FAIL$verdict"
  }
  puts [format "%-8s %-6s %-8s %-9s %6d %8.1f %8.1f %8.1f %8.1f %s" $corner $mode $domain $kind \
          $count $low $mean $high $skew $verdict]
}
dict for {session values} $leads {
  set sorted [lsort -real $values]
  puts [format "note: %s SRAM clocks lead their launching registers by %.1f to %.1f ps" $session \
          [lindex $sorted 0] [lindex $sorted end]]
}
foreach session $broken {
  incr failed
  puts "FAIL no measurement for $session"
}

if {$failed} {
  puts "check_clock: FAIL ($failed)"
  exit 1
}
puts "check_clock: PASS"
