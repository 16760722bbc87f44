read_db $::env(CLOCK_GOOD)
set block [ord::get_db_block]

# Small buffers in front of the loads of a net, at its driver
proc delay_loads {net count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [[$net getFirstOutput] getAvgXY] found x y
  set input $net
  for {set stage 0} {$stage < $count} {incr stage} {
    set name [$net getName]_late$stage
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block ${name}_out]
    $input setSigType CLOCK
    [$buffer findITerm Y] connect $input
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}

# One SRAM clock of the core clock made late
set sram {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set sram $inst
    break
  }
}
if {$sram eq ""} {
  error "no SRAM in $::env(CLOCK_GOOD)"
}
delay_loads [[$sram findITerm clk] getNet] 6

# The whole register clock made late behind its gate
delay_loads [$block findNet clk_reg] 4

write_db $::env(CLOCK_BAD)
