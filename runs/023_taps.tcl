# Clock arrival at each trunk, tap and second-level tree buffer's output on a final layout at SS
# (functional mode, extracted), with the count of clock pins behind it and how many of them the
# clock reaches later than 350 ps, for runs/023_trunk_layers.rst.
# openroad -no_init -exit runs/023_taps.tcl with FINAL_DB and SPEF, from the repository's top.
set kit build/kit/asap7
foreach file [lsort [glob -directory $kit/lib/NLDM asap7sc7p5t_*VT_SS_nldm_*]] {
  if {[regexp {_(AO|INVBUF|OA|SEQ|SIMPLE)_(L|R|SL)VT_} $file]} {
    read_liberty $file
  }
}
read_db $env(FINAL_DB)
foreach name {fakeram_256x64 fakeram_256x128 fakeram7_2048x39 fakeram7_128x64} {
  read_liberty $kit/lib/NLDM/$name.lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# As in scripts/check_clock.tcl: the gate enables are freed so that every register has a clock.
unset_case_analysis [get_ports {scan_en test_mode}]
read_spef $env(SPEF)
foreach inst [get_cells -quiet {clock_root clock_trunk_corner clock_feed_* clock_centre_* clock_tap_* clkbuf_regs_* clkbuf_2_*}] {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set count 0
  set late 0
  set latest 0
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    incr count
    if {$arrival > 350} {
      incr late
    }
    set latest [expr {max($latest, $arrival)}]
  }
  puts [format "BUFFER %-46s %-22s output %6.1f ps  clock pins %5d  over 350 ps %5d  latest %6.1f ps" \
          [get_full_name $inst] [get_property $inst ref_name] [get_property $output arrival_max_rise] \
          $count $late $latest]
}
