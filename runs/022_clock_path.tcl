# Clock path of one register at SS on a final layout, extracted, for runs/022_tree_whatif.rst.
# openroad -no_init -exit runs/022_clock_path.tcl with FINAL_DB, SPEF and PIN (a register clock pin).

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
read_spef $env(SPEF)
report_checks -from [get_pins $env(PIN)] -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1
