# CLOCK BALANCE
# Sourced after the tree builder, with the SDC read on the built tree and placement parasitics.
#
# The tree builder balances each tap's tree on its own, and counts a clock gate's clock pin as a
# sink like a register's. In the first full pass (run 009 and the ECO run 010, slow corner) the
# registers of clk arrived from 297 to 441 ps, against a median of 356: the south-east tap hangs
# 89 ungated registers straight on its last level of buffers, a clock gate earlier than the gated
# ones beside them (297 to 315 ps), while some north-west leaf buffers and clock-gate copies far
# from their parents arrive late (400 to 441 ps).
#
# Each pass reads every register clock pin of the domain (SRAM clock pins are brought up apart, see
# sram_delay below) and compares its arrival with the domain's median:
# - A leaf driver (buffer or clock gate) whose registers arrive more than the window after the
#   median is hung one level higher, on the net that feeds its parent buffer, if its registers
#   then still arrive no earlier than the window before the median. Trunk, centre and tap nets
#   are never used.
# - Registers that arrive more than the window before the median get a buffer of their own
#   ahead of them, placed amid them; repeated passes chain further buffers where one is not enough.
# Only the clock pins' connections change; detailed placement then legalizes the new buffers.
# Hoisting is off unless TENC_BALANCE_HOIST is 1. In the first build of the frozen RTL of a55d78c,
# repeated hoists onto the same upper nets ran away: 269 drivers moved in four passes, one tree
# buffer drove 101 loads (324 fF, 1,078 ps of slew at the fast corner) and the skew rose from
# 93.4 to 407.9 ps, which left hold 356 ps short at the fast corner. Limited to one hoisted
# driver a net, the one move made the latest arrival later (486.3 to 490.9 ps), and in run
# 019 no driver qualified (run 020 record). With hoisting on, a net takes at most one hoisted
# driver. A pass that leaves the domain's skew larger than it found it is undone, which ends the
# balance.
# The flow runs passes on placement parasitics after the tree (post_cts.tcl). The ECO stage
# (eco.tcl) only reports the routed tree's arrivals: a pass there moved drivers onto nets whose
# new branches routing then made slow (run 013 record).

namespace eval clock_balance {
  variable buffer_cell BUFx4_ASAP7_75t_SL
  variable count 0
  variable journal {}
  variable raised {}
  variable hoist [expr {[info exists ::env(TENC_BALANCE_HOIST)] ? $::env(TENC_BALANCE_HOIST) : 0}]
}

proc clock_balance::register_pins {domain} {
  set found {}
  foreach pin [all_registers -clock [get_clocks $domain] -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    # Registers of a generated clock (clk_reg behind its gate) see the master clock too; they
    # belong to their own domain and stay out.
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $domain} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend found [list $pin $arrival]
    }
  }
  return $found
}

proc clock_balance::summary {domain} {
  set arrivals [lsort -real [lmap entry [register_pins $domain] {lindex $entry 1}]]
  set count [llength $arrivals]
  return [list $count [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals end]]
}

proc clock_balance::report {domain label} {
  lassign [summary $domain] count earliest median latest
  puts [format "CLOCK BALANCE %s %s: %d registers, earliest %.1f, median %.1f, latest %.1f, skew %.1f ps" \
          $domain $label $count $earliest $median $latest [expr {$latest - $earliest}]]
}

# The odb instance that drives a pin's net, or "" for a port or an undriven net
proc clock_balance::driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set output [$net getFirstOutput]
  if {$output eq "NULL" || $output eq ""} {
    return ""
  }
  return [$output getInst]
}

proc clock_balance::clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc clock_balance::pin_arrival {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  return [get_property $pin arrival_max_rise]
}

# A buffer that the tree builder made, or an own balance buffer; never the trunk, centre or taps
proc clock_balance::tree_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf_* $name] || [string match clock_balance_* $name]}]
}

proc clock_balance::hoist_late {domain window entries median} {
  variable journal
  variable raised
  variable hoist
  if {!$hoist} {
    return {}
  }
  set block [ord::get_db_block]

  # Registers by the instance that drives their clock pin
  set by_driver {}
  foreach entry $entries {
    lassign $entry pin arrival
    set iterm [sta::sta_to_db_pin $pin]
    set driver [driver_of $iterm]
    if {$driver ne ""} {
      dict lappend by_driver [$driver getName] $arrival
    }
  }

  set hoisted {}
  dict for {name values} $by_driver {
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    if {$latest <= $median + $window} {
      continue
    }
    set driver [$block findInst $name]
    set input [clock_input $driver]
    set parent [driver_of $input]
    if {$parent eq "" || ![tree_buffer $parent]} {
      continue
    }
    set parent_input [clock_input $parent]
    set grandparent_net [$parent_input getNet]
    if {$grandparent_net eq "NULL"} {
      continue
    }
    # The parent's delay from its input to the driver's input is what the move saves.
    set gain [expr {[pin_arrival $input] - [pin_arrival $parent_input]}]
    if {$earliest - $gain < $median - 2 * $window} {
      continue
    }
    # A parent whose one remaining load is this driver would be left driving nothing, and the
    # router stops on a net without a guide (DRT-0222 on clkbuf_1_0__f_clk_reg in run 012).
    set remaining 0
    foreach iterm [[[$parent findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr remaining
      }
    }
    if {$remaining <= 1} {
      continue
    }
    if {[$grandparent_net getName] in $raised} {
      continue
    }
    lappend raised [$grandparent_net getName]
    lappend journal [list move $input [$input getNet]]
    $input disconnect
    $input connect $grandparent_net
    puts [format "CLOCK BALANCE %s: %s moves from %s to %s (%d registers, latest %.1f ps, about %.1f ps earlier)" \
            $domain $name [[[$parent findITerm Y] getNet] getName] [$grandparent_net getName] \
            [llength $values] $latest $gain]
    lappend hoisted $name
  }
  return $hoisted
}

proc clock_balance::buffer_early {domain window entries median skip} {
  variable buffer_cell
  variable count
  variable journal

  # Early registers by their clock net, but for those below a driver that just moved
  set by_net {}
  foreach entry $entries {
    lassign $entry pin arrival
    set driver [driver_of [sta::sta_to_db_pin $pin]]
    if {$arrival < $median - $window && ($driver eq "" || [$driver getName] ni $skip)} {
      set net [get_nets -of_objects $pin]
      dict lappend by_net [get_full_name $net] $pin
    }
  }

  set block [ord::get_db_block]
  set buffered 0
  dict for {net pins} $by_net {
    set xs {}
    set ys {}
    foreach pin $pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    # The tree step's buffers keep their names in the ECO stage, so the count goes on past them.
    while {[$block findInst clock_balance_[incr count]] ne "NULL"} {}
    set name clock_balance_$count
    set master [[ord::get_db] findMaster $buffer_cell]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect [sta::sta_to_db_net [get_nets $net]]
    [$inst findITerm Y] connect $output
    set moved {}
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      lappend moved $iterm
      $iterm disconnect
      $iterm connect $output
    }
    lappend journal [list buffer $inst $output [sta::sta_to_db_net [get_nets $net]] $moved]
    puts [format "CLOCK BALANCE %s: %s ahead of %d registers on %s" $domain $name [llength $pins] $net]
    incr buffered
  }
  return $buffered
}

# One pass on one reading of the arrivals: late drivers up a level, then buffers ahead of early
# registers. Returns the number of drivers moved and of buffers added.
proc clock_balance::pass {domain window} {
  set entries [register_pins $domain]
  set arrivals [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set hoisted [hoist_late $domain $window $entries $median]
  set buffered [buffer_early $domain $window $entries $median $hoisted]
  global_connect
  return [list [llength $hoisted] $buffered]
}

# Takes back every change of the last pass, newest first
proc clock_balance::undo {} {
  variable journal
  foreach entry [lreverse $journal] {
    if {[lindex $entry 0] eq "move"} {
      lassign $entry kind iterm net
      $iterm disconnect
      $iterm connect $net
    } else {
      lassign $entry kind inst output net moved
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  set journal {}
}

proc clock_balance::skew {domain} {
  lassign [summary $domain] count earliest median latest
  return [expr {$latest - $earliest}]
}

# Passes on placement parasitics until nothing changes, at most four
proc clock_balance::run {domain window} {
  variable journal
  report $domain "from the tree builder"
  for {set index 1} {$index <= 4} {incr index} {
    set before [skew $domain]
    set journal {}
    lassign [pass $domain $window] hoisted buffered
    estimate_parasitics -placement
    report $domain "after pass $index ($hoisted drivers one level higher, $buffered buffers)"
    if {$hoisted == 0 && $buffered == 0} {
      break
    }
    if {[skew $domain] > $before} {
      undo
      global_connect
      estimate_parasitics -placement
      report $domain "after pass $index taken back"
      break
    }
  }
}

# SRAM CLOCKS
# Each SRAM takes its clock from its own access gate, which the tree builder hangs on the tree like
# a register. The gates sit near the SRAMs' pins, high in the tree, so the SRAM clock pins arrived
# from 295.7 to 392.6 ps against registers from 332.2 to 438.0 ps (run 027 at the placement
# estimate), 142.3 ps across the domain. A small buffer between an SRAM's gate and its clock pin
# is added while the pin arrives more than the window before the registers' median, one more a
# pass, at most four passes.
namespace eval clock_balance {
  variable sram_buffer_cell BUFx2_ASAP7_75t_SL
  variable sram_count 0
}

proc clock_balance::sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc clock_balance::sram_clock_iterm {inst} {
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL"} {
    error "SRAM [$inst getName] has no clk pin"
  }
  return $iterm
}

proc clock_balance::sram_arrivals {} {
  set found {}
  foreach inst [sram_instances] {
    lappend found [list $inst [pin_arrival [sram_clock_iterm $inst]]]
  }
  return $found
}

proc clock_balance::sram_report {domain label} {
  set srams [lsort -real [lmap entry [sram_arrivals] {lindex $entry 1}]]
  lassign [summary $domain] count earliest median latest
  set low [expr {min([lindex $srams 0], $earliest)}]
  set high [expr {max([lindex $srams end], $latest)}]
  puts [format "SRAM CLOCKS %s %s: %d pins, %.1f to %.1f ps; every sink %.1f to %.1f, skew %.1f ps" \
          $domain $label [llength $srams] [lindex $srams 0] [lindex $srams end] $low $high \
          [expr {$high - $low}]]
}

proc clock_balance::sram_delay {domain window} {
  variable sram_buffer_cell
  variable sram_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $sram_buffer_cell]
  sram_report $domain "from the tree"
  for {set index 1} {$index <= 4} {incr index} {
    lassign [summary $domain] count earliest median latest
    set added 0
    foreach entry [sram_arrivals] {
      lassign $entry inst arrival
      if {$arrival >= $median - $window} {
        continue
      }
      set iterm [sram_clock_iterm $inst]
      set net [$iterm getNet]
      set driver [driver_of $iterm]
      if {$driver eq ""} {
        error "SRAM [$inst getName] clock net [$net getName] has no driving cell"
      }
      while {[$block findInst sram_clock_delay_[incr sram_count]] ne "NULL"} {}
      set name sram_clock_delay_$sram_count
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_out]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $iterm disconnect
      $iterm connect $output
      incr added
    }
    if {$added == 0} {
      break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    sram_report $domain "after pass $index ($added buffers)"
  }
}
