# Extraction of a routed database into one SPEF per corner, for the reports
# that read one corner a session. Environment: FLOW_OUT, FLOW_INPUT
# (database), SPEF_DIR (folder for the SPEFs).
source flow/settings.tcl
source flow/extract.tcl
set out $::env(FLOW_OUT)

# Step 1: the layout; extraction needs no Liberty
foreach lef [list $tech_lef $cell_lef $io_lef $sram_lef $bondpad_lef] {
  read_lef $lef
}
read_db $out/$::env(FLOW_INPUT)

# Step 2: one SPEF per corner
file mkdir $::env(SPEF_DIR)
set stem [file rootname [file tail $::env(FLOW_INPUT)]]
set files [extract_spefs $::env(SPEF_DIR) $stem {slow typ fast}]
dict for {corner file} $files {
  if {[file size $file] == 0} {
    error "extract_final: empty SPEF $file"
  }
  puts "extract_final: $corner $file"
}
