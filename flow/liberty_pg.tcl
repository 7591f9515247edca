# Supply ports of a timing model as power and ground pins. OpenSTA's
# write_timing_model writes a block's supply ports as plain input pins;
# a Liberty reader that builds power connections needs pg_pin groups and
# the library's voltage_map. Used by flow/views.tcl.

# text: the Liberty; volts: supply name -> voltage; supplies: supply name ->
# POWER or GROUND. Returns the new text. Stops on a supply without a
# voltage, on a supply that is not exactly one plain input pin, and on a
# library without a voltage_unit line.
proc liberty_pg_pins {text volts supplies} {
  if {[dict size $supplies] == 0} {
    error "liberty_pg: no supply ports"
  }
  set maps ""
  dict for {supply volt} $volts {
    append maps "  voltage_map ($supply, $volt);\n"
  }
  if {[regsub {(\n\s*voltage_unit\s*:[^\n]*\n)} $text "\\1$maps" text] != 1} {
    error "liberty_pg: no single voltage_unit line"
  }
  dict for {name type} $supplies {
    if {![dict exists $volts $name]} {
      error "liberty_pg: supply port $name has no voltage"
    }
    switch $type {
      POWER {set pg_type primary_power}
      GROUND {set pg_type primary_ground}
      default {error "liberty_pg: supply port $name is $type, not POWER or GROUND"}
    }
    set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set replacement "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $pg_type;\n\\1}"
    if {[regsub -all $pattern $text $replacement text] != 1} {
      error "liberty_pg: supply port $name is not one plain input pin"
    }
  }
  set pg_pins [regexp -all -line {^\s*pg_pin\s*\(} $text]
  if {$pg_pins != [dict size $supplies]} {
    error "liberty_pg: $pg_pins pg_pin groups for [dict size $supplies] supply ports"
  }
  return $text
}
