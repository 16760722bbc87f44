# Outline of tenc from the synthesized cell area. Run under tclsh:
#   tclsh flow/floorplan.tcl core|die|report
# It prints CORE_AREA or DIE_AREA for the flow configuration, or a short report.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# INPUTS
set cell_area   [setting TENC_CELL_AREA 7000]
set utilization [setting TENC_UTILIZATION 0.52]
set aspect      [setting TENC_ASPECT 1.10]
set margin      [setting TENC_CORE_MARGIN 2.16]
set keepout     [setting TENC_CORNER_KEEPOUT 100]
set die_limit   [setting TENC_DIE_LIMIT 67600]
set halo        [setting TENC_MACRO_HALO 2]
set tag_channel      [setting TENC_TAG_CHANNEL 12]
set scroll_channel   [setting TENC_SCROLL_CHANNEL 12]
set pingpong_channel [setting TENC_PINGPONG_CHANNEL 12]
set stack_gap   [setting TENC_STACK_GAP 0.096]
set lef_dir     [setting TENC_MACRO_LEF_DIR [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]/lef]

# Grid of the outline: 0.432 um is a whole number of placement sites (0.054)
# and of M4 and M5 tracks (0.048), and 2.16 um is eight rows (0.27).
set grid_x 0.432
set grid_y 2.16

# MACRO SIZES
set macro_count {fakeram_256x64 3 fakeram_256x128 8 fakeram7_2048x39 4 fakeram7_128x64 1}
set macro_area 0.0
foreach {master count} $macro_count {
  set lef [open [file join $lef_dir $master.lef]]
  set text [read $lef]
  close $lef
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no SIZE in $master.lef"
  }
  set size($master) [list $width $height]
  set macro_area [expr {$macro_area + $count * $width * $height}]
}
lassign $size(fakeram_256x64) small_width small_height
lassign $size(fakeram_256x128) scroll_width scroll_height
lassign $size(fakeram7_2048x39) tag_width tag_height
lassign $size(fakeram7_128x64) plru_width plru_height

# Macro row along the north edge: ping-pong pair, 2 x 4 scroll block, tag column
# with the PLRU macro below it.
set row_width [expr {2 * $small_width + $pingpong_channel
                     + 4 * $scroll_width + 2 * $scroll_channel
                     + 4 * $tag_width + 2 * $tag_channel}]
set minimum_width [expr {$row_width + 2 * $halo}]   ;# halos of the widest gap

# Each group's southwest corner, as distance from the west edge and depth below
# the north edge, must stay the keep-out radius away from the southwest corner.
set groups [list \
  0 [expr {2 * $small_height + $stack_gap}] \
  [expr {2 * $small_width + $pingpong_channel}] [expr {2 * $scroll_height + $stack_gap}] \
  [expr {$minimum_width - 4 * $tag_width - 2 * $tag_channel}] $tag_height \
  [expr {$minimum_width - $plru_width}] [expr {$tag_height + $plru_height}]]
set minimum_height 0.0
foreach {west depth} $groups {
  set rise [expr {sqrt(max(0.0, $keepout * $keepout - $west * $west))}]
  set minimum_height [expr {max($minimum_height, $depth + $rise + $halo)}]
}

# CORE
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width  [expr {sqrt($core_area / $aspect)}]
set height [expr {$aspect * $width}]
if {$width < $minimum_width} {
  set width $minimum_width
  set height [expr {$core_area / $width}]
}
if {$height < $minimum_height} {
  set height $minimum_height
}
set width  [snap_up $width $grid_x]
set height [snap_up $height $grid_y]

# DIE CEILING
# The die may not pass the ceiling of the locked limits. A cell area that asks for more takes
# the narrowest core and the tallest height within the ceiling, and starts above 52%.
set capped 0
if {($width + 2 * $margin) * ($height + 2 * $margin) > $die_limit} {
  set width [snap_up $minimum_width $grid_x]
  set height [expr {floor(($die_limit / ($width + 2 * $margin) - 2 * $margin) / $grid_y + 1e-9) * $grid_y}]
  if {$height < $minimum_height} {
    error [format "no core within the die ceiling of %.0f um2 holds the macros" $die_limit]
  }
  set capped 1
}
set final_aspect [expr {$height / $width}]
if {$final_aspect < 1.0 || $final_aspect > 1.25} {
  error [format "outline %.3f x %.3f has aspect %.3f, outside 1.0 to 1.25" $width $height $final_aspect]
}

set core [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set die  [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

switch -- [lindex $argv 0] {
  core {
    puts [join [lmap value $core {format %.3f $value}]]
  }
  die {
    puts [join [lmap value $die {format %.3f $value}]]
  }
  report {
    puts [format "cell area          %10.1f um2" $cell_area]
    puts [format "macro area         %10.1f um2" $macro_area]
    puts [format "core at %.0f%%       %10.1f um2 requested" [expr {100 * $utilization}] $core_area]
    puts [format "core               %10.3f x %.3f um (%.1f um2)" $width $height [expr {$width * $height}]]
    puts [format "utilization        %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
    puts [format "aspect             %10.3f" $final_aspect]
    puts [format "minimum            %10.3f x %.3f um" $minimum_width $minimum_height]
    puts [format "die                %10.3f x %.3f um (%.1f um2, ceiling %.0f%s)" [lindex $die 2] [lindex $die 3] \
      [expr {[lindex $die 2] * [lindex $die 3]}] $die_limit [expr {$capped ? ", binding" : ""}]]
  }
  default {
    puts stderr "usage: tclsh flow/floorplan.tcl core|die|report"
    exit 1
  }
}
