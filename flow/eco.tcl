# ECO ON THE ROUTED LAYOUT
# make eco runs this four times in the flow variant eco, on a copy of the routed database
# (5_route.odb) of the main run; ECO_PHASE names the run.
# - hold: with one corner alone, the slow and then the fast one, extracts the layout and repairs
#   hold; in the slow corner's run it first sizes up clock drivers whose register clock pins
#   are over the slew target (CLOCK PIN SLEW below) and shares the loads of wide nets with slow
#   slews among copies of their drivers (SPREAD NETS below); the new and resized cells are
#   legalized and globally routed, and 5_route.odb is written.
# - route: extracts the layout with the kit's rules and reads the SPEF for every corner. With the
#   fillers taken out and incremental global routing started, it moves registers off upper tree
#   nets, reports the routed clock arrivals (clock_balance.tcl) and repairs setup, slew and
#   capacitance (slew and capacitance again after setup, which sizes up loads), legalizes only
#   the new and resized cells, routes the changed nets globally and
#   then every signal net in detail, puts the fillers back and writes 5_route.odb.
#   The detailed router does not route a changed net alone on a database loaded from a file: it
#   routes every net again from its guide, so all signal wiring is dropped first.
# - swap: extracts the routed result and lists threshold swaps for the paths still short of
#   ECO_SWAP_MARGIN (ps) at the slow corner and for the drivers of pins over the slew limit, in
#   eco_swaps.txt. It writes no database, since
#   extraction drops the router's patches from the database in memory (the first ECO's GDS lost
#   all 62,285 of them).
# - apply: makes the listed swaps in the routed database and writes 5_route.odb. A swap keeps the
#   footprint and pin shapes, so no wire changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# The flow's own constraints on the built tree, as after the clock tree
set ::clock_tree_built 1
source $::env(TENC_SDC)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 8}]
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/eco.spef
define_process_corner -ext_model_index 0 X

source [file join [file dirname [info script]] via_resistance.tcl]

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
}

# Worst setup and hold over the corners, and the count of slew and capacitance misses
proc standing {label} {
  set setup 1e9
  set hold 1e9
  foreach scene [sta::scenes] {
    set s [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
    set h [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
    puts [format "ECO %s %s: setup worst %.1f ps, hold worst %.1f ps" $label $scene $s $h]
    set setup [expr {min($setup, $s)}]
    set hold [expr {min($hold, $h)}]
  }
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "ECO %s: %d slew and %d capacitance misses" $label $slews $caps]
  return [list $setup $hold $slews $caps]
}

proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                      [$inst getOrient]]
  }
  return $state
}

# REGISTERS ON UPPER TREE NETS
# The tree builder hangs a few registers on a net of its tree that drives leaf buffers spread
# over a quadrant. There the clock pin's slew was 77.8 ps at the typical corner against 60
# (cache_clear_after_reset, on clkbuf_3_7_0_clock_tap_south_west_out_regs, run 009). Each such
# register moves to the nearest leaf buffer of the same tree, where the other registers are.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc move_upper_sinks {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} {
      dict lappend leaves $tree $inst
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_[0-9_]+_?(?:_f_)?(.+)$} [$inst getName] -> tree] ||
        [string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    regsub {^_?f_} $tree {} tree
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![dict exists $leaves $tree]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || [$iterm getMTerm] eq "NULL" ||
          [[$iterm getMTerm] getName] ne "CLK" || ![string match {SDFH*} [[$sink getMaster] getName]]} {
        continue
      }
      lassign [centre_of $sink] x y
      set best ""
      foreach leaf [dict get $leaves $tree] {
        lassign [centre_of $leaf] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      puts "ECO: [$sink getName] moves from [$net getName] to [[[$best findITerm Y] getNet] getName]"
      incr moved
    }
  }
  return $moved
}

# CLOCK PIN SLEW
# Sign-off holds every register clock pin to 60 ps of slew at the typical corner. On run 018's
# routed layout one clock gate, an ICGx2 whose eight registers include one 22 um from the rest
# (scroll.crowded_crc[0][29]), gave them 63.9 to 66.5 ps at the typical corner and 95.9 to
# 97.4 ps at the slow one; the next worst pin read 52.9 ps and 75.7 ps. The slow corner reads
# these slews 1.46 times the typical one. A clock gate or clock buffer that drives a register
# clock pin over ECO_CLOCK_SLEW ps at the slow corner (80, about 55 ps at the typical corner)
# is sized up a step within its family and threshold flavour, at most three steps. It runs in the
# slow corner's hold run, before hold repair, so that both hold runs see the new arrivals.
set clock_families {
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  BUF {BUFx2 BUFx3 BUFx4 BUFx8 BUFx12f BUFx16f BUFx24}
}
proc next_clock_size {master_name} {
  global clock_families
  if {![regexp {^((ICG|BUF)x[0-9a-z]+)(_ASAP7_75t_(?:L|R|SL))$} $master_name -> size family suffix]} {
    return ""
  }
  set sizes [dict get $clock_families $family]
  set index [lsearch -exact $sizes $size]
  if {$index < 0 || $index + 1 >= [llength $sizes]} {
    return ""
  }
  return [lindex $sizes [expr {$index + 1}]]$suffix
}
proc size_clock_drivers {limit} {
  set sized 0
  for {set step 1} {$step <= 3} {incr step} {
    set drivers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set slew [get_property $pin slew_max_rise]
      if {![string is double -strict $slew] || $slew <= $limit} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {![dict exists $drivers $name] || $slew > [lindex [dict get $drivers $name] 1]} {
        dict set drivers $name [list $cell [format %.1f $slew] [get_full_name $pin]]
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    dict for {name entry} $drivers {
      lassign $entry cell slew pin
      set master_name [get_property $cell ref_name]
      set next [next_clock_size $master_name]
      if {$next eq "" || [llength [get_lib_cells -quiet */$next]] == 0} {
        puts "ECO: clock driver $name ($master_name) has no larger size; $pin at $slew ps stays"
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$next] 0]
      puts "ECO: clock driver $name $master_name -> $next ($pin at $slew ps at the slow corner)"
      incr sized
    }
  }
  set worst 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  puts [format "ECO: worst register clock pin slew %.1f ps at the slow corner" $worst]
  return $sized
}
set clock_slew_limit [expr {[env_var_exists_and_non_empty ECO_CLOCK_SLEW] ? $::env(ECO_CLOCK_SLEW) : 80}]

# SPREAD NETS
# The route phase routes every signal net again, and a net with many loads spread wide can come
# back with far more wire than it had. In run 025 one net of 70 loads (a BUFx24 from placement's
# repair, on the scroll detector's candidate_half) read 190 ps of slew at its loads on the base
# layout and 378 ps after the route phase, which had upsized some of its loads and routed it
# again; all 21 pins over the 320 ps slew limit after that round were its loads, and the setup
# miss that the threshold swaps could not close sat behind it. So a net of more than
# ECO_SPLIT_FANOUT loads (default 32) whose loads read over ECO_SPLIT_SLEW ps of slew (default
# 160, half the limit) on the extracted layout shares its loads among copies of its driver: the
# loads fall into groups of about ECO_SPLIT_LOADS (default 24) by position (k-means, seeded in
# order of x), and each group but the one nearest the driver gets a copy of the driver beside
# it, with the same inputs, so no stage is added and the driver's input net gains only pin load.
# (Copies at their group's centre, the first try in run 026, gave that net long new branches,
# which the route phase could not see before routing them: a scan-enable net read 349 ps of slew
# at a copy's input on the final layout.) Only combinational cells are copied;
# clock nets, nets driven by a port, a register or a macro, and dont_touch nets stay. This runs
# in the slow corner's hold run, before its hold repair, since a split net is faster: both hold
# runs then time the copies. Their nets have no wire until the route phase, so the fast
# corner's hold run reads them earlier than they will be.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc group_loads {points k} {
  # k-means on the load positions; the seeds are the loads at even steps in order of x
  set order [lsort -real -index 0 [lsort -real -index 1 $points]]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    lappend centres [lrange [lindex $order [expr {int(($i + 0.5) * [llength $order] / $k)}]] 0 1]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set groups [lrepeat $k {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_d ""
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set d [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$best_d eq "" || $d < $best_d} {
          set best $i
          set best_d $d
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set moved_centres {}
    for {set i 0} {$i < $k} {incr i} {
      set group [lindex $groups $i]
      if {[llength $group] == 0} {
        lappend moved_centres [lindex $centres $i]
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      lappend moved_centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    if {$moved_centres eq $centres} {
      break
    }
    set centres $moved_centres
  }
  return [list $groups $centres]
}
proc load_slew {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set worst 0.0
  if {[llength $pin] != 1} {
    return $worst
  }
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
proc split_spread_nets {min_fanout min_slew group_size} {
  set block [ord::get_db_block]
  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] ||
        [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $min_fanout} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [$master isSequential] || [[$driver getInst] isDoNotTouch] ||
        [dict exists $clock_nets [$net getName]]} {
      continue
    }
    set worst 0.0
    foreach iterm $loads {
      set worst [expr {max($worst, [load_slew $iterm])}]
    }
    if {$worst > $min_slew} {
      lappend candidates [list $net $driver $loads $worst]
    }
  }
  set copies 0
  foreach candidate $candidates {
    lassign $candidate net driver loads worst
    set inst [$driver getInst]
    set master [$inst getMaster]
    set k [expr {int(ceil(double([llength $loads]) / $group_size))}]
    set points {}
    foreach iterm $loads {
      lappend points [concat [pin_centre $iterm] [list $iterm]]
    }
    lassign [group_loads $points $k] groups centres
    # The group nearest the driver keeps it.
    lassign [pin_centre $driver] dx dy
    set keep 0
    set keep_d ""
    for {set i 0} {$i < $k} {incr i} {
      lassign [lindex $centres $i] cx cy
      set d [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {[llength [lindex $groups $i]] > 0 && ($keep_d eq "" || $d < $keep_d)} {
        set keep $i
        set keep_d $d
      }
    }
    set sizes {}
    for {set i 0} {$i < $k} {incr i} {
      set group [lindex $groups $i]
      lappend sizes [llength $group]
      if {$i == $keep || [llength $group] == 0} {
        continue
      }
      incr copies
      set name "eco_split_[$net getName]_$i"
      set copy [odb::dbInst_create $block $master $name]
      # On the driver's spot; legalization puts it beside the driver.
      $copy setLocation {*}[$inst getLocation]
      $copy setPlacementStatus PLACED
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        }
      }
      set copy_net [odb::dbNet_create $block "${name}_out"]
      [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    puts [format "ECO: %s (%s, %d loads, %.1f ps) shared among %d drivers: %s" [$net getName] \
            [$master getName] [llength $loads] $worst [llength [lsearch -all -not $sizes 0]] $sizes]
  }
  puts "ECO: [llength $candidates] spread nets split, $copies driver copies"
  return $copies
}

set split_fanout [expr {[env_var_exists_and_non_empty ECO_SPLIT_FANOUT] ? $::env(ECO_SPLIT_FANOUT) : 32}]
set split_slew [expr {[env_var_exists_and_non_empty ECO_SPLIT_SLEW] ? $::env(ECO_SPLIT_SLEW) : 160}]
set split_loads [expr {[env_var_exists_and_non_empty ECO_SPLIT_LOADS] ? $::env(ECO_SPLIT_LOADS) : 24}]

set phase [expr {[env_var_exists_and_non_empty ECO_PHASE] ? $::env(ECO_PHASE) : "route"}]

# HOLD
# Run with one corner alone, as sign-off times each corner alone: with both corners in one
# session the fast corner gets the slow corner's latency up to the register clock gate. The slow
# corner goes first, so that its repair keeps slow setup. The new and resized cells are legalized
# and globally routed here, and the route phase then routes them in detail with everything else.
if {$phase eq "hold"} {
  extract $spef
  standing "before hold repair"
  set before [snapshot]
  remove_fillers
  global_route -start_incremental
  if {$::env(CORNER) eq "WC"} {
    puts "ECO: [size_clock_drivers $clock_slew_limit] clock drivers sized up for clock pin slew"
    split_spread_nets $split_fanout $split_slew $split_loads
  }
  repair_timing -hold -hold_margin $hold_margin
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
          [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {100 100}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

if {$phase eq "route"} {
  extract $spef
  lassign [standing "before repair"] setup hold slews caps

  # Every change comes after the start of incremental global routing, so that the router knows
  # the changed and new nets. Nets made before it kept the guides read from the database, or had
  # none, and the detailed route left them open (the ECO stage of run 012: 'the design has
  # unrouted nets').
  set before [snapshot]
  remove_fillers
  global_route -start_incremental
  set moved [move_upper_sinks]

  # The routed tree's arrivals are reported, not balanced here. A balance pass on the routed
  # tree (the ECO trial on run 012's routed layout, recorded with run 013) moved leaf buffers and
  # clock-gate copies one level up onto nets that span a quadrant; their new branches came out
  # of detailed routing with up to 168 ps of wire delay at the fast corner and 495 ps of slew at
  # the slow one, and hold at the fast corner fell from -16.3 to -121.4 ps. The balance stays in
  # the tree step (post_cts.tcl), before routing.
  source [file join [file dirname [info script]] clock_balance.tcl]
  clock_balance::report clk "routed"
  # The whole layout is routed again below, so the repair keeps a margin for the new wires. It
  # runs again after the setup repair, which sizes up loads.
  if {$slews > 0 || $caps > 0} {
    repair_design -slew_margin 20 -cap_margin 20
  }
  # Hold was repaired in the hold phase. Buffer removal stays off, since the buffers that setup
  # repair would take out first are those hold buffers.
  if {$setup < 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal
  }
  repair_design -slew_margin 20 -cap_margin 20
  standing "after repair, placement estimate for the changed nets"

  # Only new and resized cells move in legalization.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
          [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement -max_displacement {100 100}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  # Cells that legalization moved count as changed too.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lsearch -exact $changed $inst] < 0 &&
        [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }

  # Every signal net loses its wiring and is routed again in detail from its guide. With only
  # the changed nets' wiring dropped, the router rerouted all nets over their old wiring
  # (1,215,341 markers at 60% of its first pass on the first routed run).
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
  }
  puts "ECO: [llength $changed] new, resized or moved cells, $destroyed nets to route again"
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc_1.rpt -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$route_args
  filler_placement $::env(FILL_CELLS)
  global_connect

  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# THRESHOLD SWAPS
# Setup still short after the route is mended by threshold swaps alone. The three flavours of
# an ASAP7 cell share their footprint and pin shapes, so no wire changes and the extracted
# parasitics stay. Every cell on a path short of the margin at the slow corner that has a faster
# flavour takes it, until none is short or no cell is left to swap. The margin covers port
# paths, which the flow reads 4.5 ps kinder than sign-off (after the first ECO: +2.7 ps here,
# -1.8 ps at sign-off, s_prev_tdata[21] to prev_compare.prev_in_word[21]).
proc faster_master {master} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem flavour]} {
    set faster [[ord::get_db] findMaster ${stem}SL]
    if {$faster ne "NULL" && [$faster getWidth] == [$master getWidth]} {
      return $faster
    }
  }
  return ""
}
set swap_file $::env(RESULTS_DIR)/eco_swaps.txt
set swap_margin [expr {[env_var_exists_and_non_empty ECO_SWAP_MARGIN] ? $::env(ECO_SWAP_MARGIN) : 10}]

if {$phase eq "swap"} {
  extract $spef
  lassign [standing "before swaps"] setup hold slews caps
  set swaps {}
  for {set pass 1} {$setup < $swap_margin && $pass <= 10} {incr pass} {
    set found 0
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                    -slack_max $swap_margin -sort_by_slack] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
          continue
        }
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        set faster [faster_master [$inst getMaster]]
        if {$faster ne ""} {
          replace_cell $cell [lindex [get_lib_cells */[$faster getName]] 0]
          lappend swaps [list [$inst getName] [$faster getName]]
          incr found
        }
      }
    }
    lassign [standing "swap pass $pass, $found cells"] setup hold slews caps
    if {$found == 0} {
      break
    }
  }
  # Pins still over the slew limit after the route get the SLVT flavour on their net's driver,
  # which keeps footprint and wires. On run 014's final layout this swapped three wire buffers
  # and took the pins over 320 ps at SS from 9 to 6; a driver that is already SLVT stays over.
  with_output_to_variable slew_report {report_check_types -max_slew -violators}
  set found 0
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] ||
        [catch {get_nets -of_objects [get_pins $pin_name]} net] || [llength $net] != 1} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set faster [faster_master [$inst getMaster]]
      if {$faster ne ""} {
        replace_cell [get_cells -of_objects $driver] [lindex [get_lib_cells */[$faster getName]] 0]
        lappend swaps [list [$inst getName] [$faster getName]]
        incr found
      }
    }
  }
  standing "slew swaps, $found drivers"

  set handle [open $swap_file w]
  foreach swap $swaps {
    puts $handle $swap
  }
  close $handle
  puts "ECO: [llength $swaps] cells to swap to the SLVT flavour"
  exit
}

if {$phase eq "apply"} {
  set handle [open $swap_file]
  set count 0
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "ECO: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr count
  }
  close $handle
  puts "ECO: $count cells swapped to the SLVT flavour"
  # SUPPLY PINS
  # global_connect leaves the supply pins of a dont_touch cell alone: on run 026's final layout
  # the west feed buffer's VDD and VSS were on no net (sign-off grid). Every cell's supply pins
  # are connected here with dont_touch lifted around it, and none may stay open.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  set open_supply 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "ECO: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        incr open_supply
      }
    }
  }
  if {$open_supply > 0} {
    error "ECO: $open_supply supply pins on no net"
  }
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

error "ECO: unknown ECO_PHASE $phase"
