# Extraction of the routed wires into the timer. OpenRCX keeps its result
# in the database only; the timer sees none of it until a SPEF is read
# (without that, a 2.78 mm net read 0.01 pF in run 13). The raw SPEF is
# written once, and each corner reads a copy whose capacitance unit carries
# that corner's scale, as sign-off's SPEFs do (C_UNIT 1.12 PF at the slow
# corner, 1 at the typical, 0.88 at the fast).

set extract_c_scale {slow 1.12 typ 1.0 fast 0.88}

# Rewrite the C_UNIT line of a SPEF.
proc scale_spef {raw scaled factor} {
  set input [open $raw r]
  set output [open $scaled w]
  set done 0
  while {[gets $input line] >= 0} {
    if {!$done && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $factor}] $unit"
      set done 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$done} {
    error "scale_spef: no C_UNIT line in $raw"
  }
}

# Extract the routed database and write a scaled SPEF for each named
# corner; returns a dict of corner and file.
proc extract_spefs {folder stem corners} {
  global platform extract_c_scale
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set raw $folder/$stem.raw.spef
  write_spef $raw
  set files {}
  foreach corner $corners {
    if {![dict exists $extract_c_scale $corner]} {
      error "extract_spefs: no capacitance scale for corner $corner"
    }
    set scaled $folder/${stem}_$corner.spef
    scale_spef $raw $scaled [dict get $extract_c_scale $corner]
    dict set files $corner $scaled
  }
  file delete $raw
  return $files
}

# Extract and read: with one corner loaded, pass a single corner and no
# -corner is used.
proc extract_and_read {folder stem corners} {
  set files [extract_spefs $folder $stem $corners]
  dict for {corner file} $files {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $file
    } else {
      read_spef $file
    }
  }
}
