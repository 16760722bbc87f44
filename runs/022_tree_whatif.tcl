# What-if edits of a built clock tree, for the clk insertion study of run 022
# (runs/022_tree_whatif.rst). Not part of the flow.
#
# openroad -no_init -exit runs/022_tree_whatif.tcl with
#   TREE_IN   a database after the tree step (4_cts.odb)
#   TREE_OUT  the edited database to write
#   VARIANT   letters, any of:
#     A  every clock gate of LVT (ICGx*_ASAP7_75t_L) swapped to its SLVT twin
#     B  the tree builder's root buffer below each tap (clkbuf_0_clock_tap_*) bypassed, so that
#        the tap buffer drives the root's loads
#     C  the tap buffers (clock_tap_*) bypassed, so that the centre buffers drive their loads
#     G  the SRAM gate buffers at the taps (clock_gates_*) bypassed likewise
#     L  the leaf buffers of BUFx8 (clkbuf_leaf_*) swapped to BUFx12f
# A bypassed buffer's loads move onto its input net; it and its output net are removed. Swaps
# keep the cell's place (a larger cell may overlap: the edit is for timing estimates only).
# The edited database is then measured with scripts/check_clock.tcl at the placement estimate.

read_db $env(TREE_IN)
set block [ord::get_db_block]
set variant $env(VARIANT)

proc bypass {pattern} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    $input setDoNotTouch 0
    set moved 0
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      $iterm disconnect
      $iterm connect $input
      incr moved
    }
    puts "bypass [$inst getName] ([[$inst getMaster] getName]): $moved loads onto [$input getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr count
  }
  if {$count == 0} {
    error "no instance matches $pattern"
  }
}

proc swap {pattern from to} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [regexp "^${from}\$" [[$inst getMaster] getName]]} {
      set name [regsub "^${from}\$" [[$inst getMaster] getName] $to]
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        error "no master $name"
      }
      $inst swapMaster $master
      incr count
    }
  }
  if {$count == 0} {
    error "no instance of $from matches $pattern"
  }
  puts "swap $pattern $from -> $to: $count"
}

if {[string first A $variant] >= 0} { swap * {(ICGx[0-9]+_ASAP7_75t)_L} {\1_SL} }
if {[string first B $variant] >= 0} { bypass clkbuf_0_clock_tap_* }
if {[string first C $variant] >= 0} { bypass clock_tap_* }
if {[string first G $variant] >= 0} { bypass clock_gates_* }
if {[string first L $variant] >= 0} { swap clkbuf_leaf_* BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL }
write_db $env(TREE_OUT)
