# Hand-off views of a final database, one session each. Environment:
# VIEWS_INPUT (database), VIEWS_OUT (folder), VIEWS_SESSION: abstract (LEF
# and netlist), func, shift or bist (that mode's SDC), slow, typ or fast
# (that corner's SPEF and timing model).
source flow/settings.tcl
source flow/late_settings.tcl
source flow/extract.tcl
source flow/liberty_pg.tcl
set input $::env(VIEWS_INPUT)
set views $::env(VIEWS_OUT)
set session $::env(VIEWS_SESSION)
set run $views/run

# a session reads one corner: with several corners loaded, the fast model
# gets the slow corner's clock-to-output
proc corner_libs {corner} {
  global kit slow_libs fast_libs
  switch $corner {
    slow {return $slow_libs}
    fast {return $fast_libs}
    typ {
      return [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]
    }
  }
  error "views: unknown corner $corner"
}

# The timing models read the Liberty that sign-off reads: the flow
# platform's standard cells (revision 0.1.3) and memories, and the kit's
# pads. The flow's own sessions read the kit's copies.
proc model_libs {corner} {
  global kit platform
  switch $corner {
    slow {
      set cells sg13g2_stdcell_slow_1p08V_125C
      set pads sg13g2_io_slow_1p08V_3p0V_125C
      set memory RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C
    }
    typ {
      set cells sg13g2_stdcell_typ_1p20V_25C
      set pads sg13g2_io_typ_1p2V_3p3V_25C
      set memory RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C
    }
    fast {
      set cells sg13g2_stdcell_fast_1p32V_m40C
      set pads sg13g2_io_fast_1p32V_3p6V_m40C
      set memory RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C
    }
    default {
      error "views: unknown corner $corner"
    }
  }
  return [list $platform/lib/$cells.lib $kit/sg13g2_io/lib/$pads.lib $platform/lib/$memory.lib]
}

# supply voltages of each corner's Liberty, core and pad ring
set supply_volts [dict create \
  slow {VDD 1.08 VSS 0.0 IOVDD 3.0 IOVSS 0.0} \
  typ {VDD 1.20 VSS 0.0 IOVDD 3.3 IOVSS 0.0} \
  fast {VDD 1.32 VSS 0.0 IOVDD 3.6 IOVSS 0.0}]

proc require_file {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "views: $file missing or empty"
  }
}

proc read_text {file} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  return $text
}

# Step 1: the session's kind, before the database is read; the sessions
# without parasitics read the slow Liberty, as the flow does
switch $session {
  abstract - func - shift - bist {
    set corner slow
  }
  slow - typ - fast {
    set corner $session
  }
  default {
    error "views: unknown session $session (abstract, func, shift, bist, slow, typ or fast)"
  }
}
require_file $input
file mkdir $views $run

# Step 2: the layout and the corner's Liberty
foreach lef [list $tech_lef $cell_lef $io_lef $sram_lef $bondpad_lef] {
  read_lef $lef
}
if {$session in {slow typ fast}} {
  set libs [model_libs $corner]
} else {
  set libs [corner_libs $corner]
}
foreach lib $libs {
  require_file $lib
  read_liberty $lib
}
read_db $input
set block [ord::get_db_block]
set ::clock_tree_built 1

# Step 3, abstract: LEF with every occupied layer blocked, since nothing
# routes over a full chip, and the netlist without physical-only cells
if {$session eq "abstract"} {
  # the supply pins are written as inout, as pads' supply pins are; the
  # database holds them as inputs
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      $bterm setIoType INOUT
    }
  }
  set lef_file $views/fde_chip.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  require_file $lef_file
  set lef_pins [regexp -all -line {^\s*PIN\s} [read_text $lef_file]]
  set ports [llength [$block getBTerms]]
  if {$lef_pins != $ports} {
    error "views: $lef_pins LEF pins for $ports ports"
  }
  puts "views: $lef_file, $lef_pins pins"

  # filler, decap, pad filler, corners and bond pads carry no logic;
  # antenna diodes stay, as their nets' loads
  set physical_types {CORE_SPACER PAD_SPACER COVER COVER_BUMP CORE_WELLTAP ENDCAP*}
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $physical_types {
        if {[string match $pattern [$master getType]]} {
          lappend physical [$master getName]
          break
        }
      }
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
      incr removed
    }
  }
  set netlist_file $views/fde_chip.v
  write_verilog -remove_cells $physical $netlist_file
  require_file $netlist_file
  set kept 0
  foreach line [split [read_text $netlist_file] "\n"] {
    if {[regexp {^\s+(\w+)\s+\S+\s+\(} $line -> master]} {
      if {$master in $physical} {
        error "views: $master instance left in $netlist_file"
      }
      incr kept
    }
  }
  puts "views: $netlist_file, $kept instances, $removed physical-only removed"
}

# Step 3, mode: the constraints as the flow reads them after the clock
# tree, clocks propagated
if {$session in {func shift bist}} {
  set ::env(SIGNOFF_MODE) $session
  read_sdc constraints/fde_chip.sdc
  set sdc_file $views/fde_chip_$session.sdc
  write_sdc -no_timestamp $sdc_file
  require_file $sdc_file
  puts "views: $sdc_file"
}

# Step 3, corner: the func-mode constraints without the board's driving
# cell, which the model would count into every input arc; a run-time copy,
# so constraints/ stays as signed off
if {$session in {slow typ fast}} {
  set model_sdc $run/model_$corner.sdc
  set output [open $model_sdc w]
  set dropped 0
  foreach line [split [string trimright [read_text constraints/fde_chip.sdc]] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped
      continue
    }
    puts $output $line
  }
  close $output
  puts "views: $model_sdc, $dropped set_driving_cell line(s) dropped"
  set ::env(SIGNOFF_MODE) func
  read_sdc $model_sdc

  # Step 4: the corner's SPEF, extracted as flow/extract_final.tcl does
  # and read back
  set spef_files [extract_spefs $views fde_chip [list $corner]]
  set spef_file [dict get $spef_files $corner]
  require_file $spef_file
  read_spef $spef_file
  puts "views: $spef_file"

  # Step 5: the timing model
  set lib_file $views/fde_chip_$corner.lib
  write_timing_model -library_name fde_chip_$corner -cell_name fde_chip $lib_file
  require_file $lib_file
  set text [read_text $lib_file]
  set pins [regexp -all -line {^\s*pin\s*\(} $text]
  set arcs [regexp -all -line {^\s*timing\s*\(} $text]
  if {$arcs == 0} {
    error "views: no timing arcs in $lib_file"
  }
  set types {}
  foreach {match type} [regexp -all -inline -line {^\s*timing_type\s*:\s*"?(\w+)"?} $text] {
    dict incr types $type
  }
  puts "views: $lib_file, $pins pins, $arcs timing arcs ([join $types {, }])"

  # Step 6: the supply ports as power and ground pins, with the corner's
  # voltages (flow/liberty_pg.tcl); then the file must read back in the
  # timer as a library with one cell
  set supplies [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict set supplies [$bterm getName] [$bterm getSigType]
    }
  }
  set text [liberty_pg_pins $text [dict get $supply_volts $corner] $supplies]
  set output [open $lib_file w]
  puts -nonewline $output $text
  close $output
  set check_script $run/liberty_read_$corner.tcl
  set output [open $check_script w]
  puts $output "read_liberty $lib_file"
  puts $output "puts \"liberty_read: \[llength \[get_lib_cells fde_chip_$corner/fde_chip\]\] cell\""
  close $output
  set reading [exec sta -no_init -no_splash -exit $check_script 2>@1]
  if {![string match "*liberty_read: 1 cell*" $reading] || [string match "*Error*" $reading]} {
    error "views: $lib_file does not read back: $reading"
  }
  set pg_pins [dict size $supplies]
  puts "views: $lib_file, $pg_pins supply ports as pg_pin groups, read from [join [model_libs $corner] {, }]"
}
