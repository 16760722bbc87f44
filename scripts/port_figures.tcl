# Run with tclsh. Prints the block's own timing at its ports in one mode (functional unless
# -mode shift is given): for each port group of the constraints, the worst setup and hold slack of its inputs and of its outputs
# against the group's budget, at each corner, on the final layout and its extracted parasitics.
# The integration notes take their port table from it. It judges nothing; sign-off times the
# same paths. The SPEF path may hold TAG, which each corner's session reads as SS, TT or FF
# (the sign-off command's own extraction per corner). Each corner is read in an openroad session of its own, which sources this file
# again with TENC_PORT_WORKER set.

set root [file normalize [file join [file dirname [info script]] ..]]
set corner_tags {slow SS typical TT fast FF}

# Port groups as each mode's constraints budget them (ps)
dict set mode_groups func {
  s_pix     {s_pix_*}                                     380
  s_prev    {s_prev_*}                                    520
  m_hash    {m_hash_*}                                    470
  m_cmd     {m_cmd_*}                                     425
  s_axil    {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*} 940
  test      {reg_clk_phase test_mode scan_en scan_in* scan_out*} 470
}
dict set mode_groups shift {
  streams   {s_pix_* s_prev_* m_hash_* m_cmd_*}           3000
  s_axil    {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*} 3000
  scan      {reg_clk_phase scan_in* scan_out*}            3000
  test      {test_mode scan_en}                           3000
}

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
}

proc measure {} {
  global root corner_tags mode_groups
  set corner $::env(TENC_PORT_CORNER)
  set mode $::env(TENC_PORT_MODE)
  set groups [dict get $mode_groups $mode]
  set tag [dict get $corner_tags $corner]
  set kit $root/build/kit/asap7
  foreach file [lsort [glob -directory $kit/lib/NLDM asap7sc7p5t_*VT_${tag}_nldm_*]] {
    if {[regexp {_(AO|INVBUF|OA|SEQ|SIMPLE)_(L|R|SL)VT_} $file]} {
      read_liberty $file
    }
  }
  read_db $::env(TENC_PORT_DB)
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
  # Parasitics before the constraints: the budgets are set from the mean clock arrival at the
  # registers, which the constraints read as they are sourced.
  read_spef [string map [list TAG $tag] $::env(TENC_PORT_SPEF)]
  set ::clock_tree_built 1
  read_sdc $root/constraints/$mode.sdc

  foreach {name patterns budget} $groups {
    set ports [get_ports $patterns]
    set inputs [get_ports $patterns -filter "direction == input"]
    set outputs [get_ports $patterns -filter "direction == output"]
    if {[llength $ports] == 0} {
      puts "PORTFAIL $corner $name no port matches $patterns"
      continue
    }
    foreach {direction set option} [list in $inputs -from out $outputs -to] {
      if {[llength $set] == 0} {
        continue
      }
      set setup [worst max $option $set]
      set hold [worst min $option $set]
      puts "PORT $corner $name $direction $budget [llength $set] $setup $hold"
    }
  }
}

if {[info exists ::env(TENC_PORT_WORKER)]} {
  measure
  exit 0
}

# OPTIONS
set database ""
set spef ""
set corners {slow typical fast}
set mode func
foreach {option value} $argv {
  switch -- $option {
    -db { set database [file normalize $value] }
    -spef { set spef [file normalize $value] }
    -corners { set corners $value }
    -mode { set mode $value }
    default {
      puts stderr "usage: tclsh port_figures.tcl -db FILE -spef FILE \[-corners LIST\] \[-mode func|shift\]"
      exit 2
    }
  }
}
set inputs [list $database]
foreach corner $corners {
  lappend inputs [string map [list TAG [dict get $corner_tags $corner]] $spef]
}
foreach file $inputs {
  if {$file eq "" || ![file exists $file]} {
    puts stderr "missing input: '$file'"
    exit 2
  }
}

# SESSIONS, in parallel
set env(TENC_PORT_WORKER) 1
set env(TENC_PORT_DB) $database
set env(TENC_PORT_SPEF) $spef
if {![dict exists $mode_groups $mode]} {
  puts stderr "unknown mode $mode"
  exit 2
}
set env(TENC_PORT_MODE) $mode
set log_dir [file join $root build ports $mode]
file mkdir $log_dir
set channels {}
foreach corner $corners {
  set env(TENC_PORT_CORNER) $corner
  lappend channels $corner [open "|openroad -no_init -no_splash -threads 1 -exit [info script] 2>@1" r]
}
foreach {corner channel} $channels {
  set handle [open $log_dir/$corner.log w]
  puts -nonewline $handle [read $channel]
  close $handle
  if {[catch {close $channel} message]} {
    puts "FAIL $corner: the session stopped: $message"
    set broken 1
  }
}

# TABLE: slack in ps against the budget; the external delay the block leaves room for is the
# budget plus the setup slack
set status [info exists broken]
set rows {}
foreach corner $corners {
  set handle [open $log_dir/$corner.log]
  set text [read $handle]
  close $handle
  set found 0
  foreach line [split $text \n] {
    switch -- [lindex $line 0] {
      PORT { lappend rows [lrange $line 1 end]; incr found }
      PORTFAIL { puts "FAIL [lrange $line 1 end]"; set status 1 }
    }
  }
  if {$found == 0} {
    puts "FAIL $corner: no port figures (see $log_dir/$corner.log)"
    set status 1
  }
}
puts [format "%-8s %-7s %-4s %7s %6s %12s %11s" corner group dir budget ports setup_slack hold_slack]
foreach row $rows {
  lassign $row corner name direction budget count setup hold
  if {$setup eq "none" || $hold eq "none"} {
    set status 1
  }
  puts [format "%-8s %-7s %-4s %7s %6s %12s %11s" $corner $name $direction $budget $count $setup $hold]
}
exit $status
