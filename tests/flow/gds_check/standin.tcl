# Stand-in for the final DEF: the placed database with the kit's filler and
# decap cells in every free site, so that the rows carry the front-end layers
# of a finished die. It has no signal routing.
# Run: openroad -exit -no_splash -threads 4 tests/flow/gds_check/standin.tcl
# Reads $STANDIN_INPUT (default build/flow/3_place.odb), writes
# $STANDIN_OUTPUT (default build/gds_dev/3_place_filled.def).
source flow/settings.tcl

set input build/flow/3_place.odb
if {[info exists ::env(STANDIN_INPUT)]} {
  set input $::env(STANDIN_INPUT)
}
set output build/gds_dev/3_place_filled.def
if {[info exists ::env(STANDIN_OUTPUT)]} {
  set output $::env(STANDIN_OUTPUT)
}

# step 1: views and the placed database
foreach lef [list $tech_lef $cell_lef $io_lef $sram_lef $bondpad_lef] {
  read_lef $lef
}
read_db $input

# step 2: the platform's filler list, widest first
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

# step 3: the DEF
file mkdir [file dirname $output]
write_def $output
