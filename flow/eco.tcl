# Post-route repair on the routed database. Detailed routing lengthens nets
# that placement judged short (a slice's input crossed 3.4 mm through the
# far mouth of its pin channel in run 13), so slew, capacitance, setup and
# hold are repaired again on extracted parasitics, and only the touched
# nets are routed again.
source flow/load_corners.tcl
source flow/grt_settings.tcl
source flow/extract.tcl
source flow/eco_settings.tcl
# the kit's Liberty limit of loads on a net
set fanout_limit 8
set_dont_use $dont_use
set block [ord::get_db_block]
# ECO_STAGE names the round (5_3_eco, 5_4_eco): its output database and
# its folder, where flow/extract_final.tcl has written the SPEFs of the
# input database
set stage $::env(ECO_STAGE)
set input_stem [file rootname $::env(FLOW_INPUT)]
set eco_dir $out/$stage
# ECO_SCOPE: func (default) repairs setup, hold and design rules in func
# mode; shift_hold repairs hold alone with the shift-mode constraints; drv
# mends the slew and capacitance misses of the extracted wires at their
# drivers (flow/drv_fix.tcl), then repairs setup by sizing and hold;
# drv_setup is a second such round that also drives the slow stages of
# the paths that still miss setup (drv_setup_stages)
set eco_scope func
if {[info exists ::env(ECO_SCOPE)]} {
  set eco_scope $::env(ECO_SCOPE)
}
if {$eco_scope ni {func shift_hold drv drv_setup}} {
  error "eco: unknown ECO_SCOPE $eco_scope"
}
if {$eco_scope eq "shift_hold" && $::env(SIGNOFF_MODE) ne "shift"} {
  error "eco: ECO_SCOPE shift_hold needs SIGNOFF_MODE shift, not $::env(SIGNOFF_MODE)"
}

# Drivers of signal nets with more loads than the kit's limit, counted on
# the database: the timer's own fanout count stops the session here.
proc fanout_violations {limit} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $limit} {
      incr count
    }
  }
  return $count
}

# Nets over the fanout limit only because of antenna diodes, held
# dont_touch; the list is returned so that the caller releases them.
# Taking the diodes out instead crashed the antenna repair after the route
# (a segmentation fault in RepairAntennas::setDiodeLoc on run 16's and run
# 17's databases): the incremental global router still held their pins.
proc hold_diode_fanout_nets {block diode limit} {
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads <= $limit} {
      continue
    }
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $diode} {
        incr diodes
      }
    }
    if {$diodes == 0 || $loads - $diodes > $limit} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      error "eco: net [$net getName] is not in the timer"
    }
    set_dont_touch $sta_net
    lappend held $sta_net
  }
  puts "eco: [llength $held] nets over $limit loads only by antenna diodes held dont_touch"
  return $held
}

# The figures that decide the round, at both corners.
proc eco_summary {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts [format "eco: %s: slew %d, capacitance %d violations, %d nets over %d loads" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [fanout_violations $::fanout_limit] $::fanout_limit]
}

# A signature of each net: its pins with their cells and places. A net
# whose signature changes is routed again.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Step 1: extracted parasitics at both corners, from SPEFs that
# flow/extract_final.tcl wrote in a session of its own: extraction rewrites
# the router's patches in the database it reads, and the detailed router
# then refuses those wires (DRT-1010). The resizer takes these parasitics
# for the nets it keeps; estimated parasitics loaded with them stop it
# (EST-0104).
foreach corner {slow fast} {
  set spef $eco_dir/${input_stem}_$corner.spef
  if {![file exists $spef]} {
    error "eco: no SPEF $spef; flow/extract_final.tcl writes it"
  }
  read_spef -corner $corner $spef
}
eco_summary "before repair"

# a shift round with no hold miss at either corner leaves the database as
# it is, without the router's passes
if {$eco_scope eq "shift_hold" && [worst_slack -min] >= 0.0} {
  puts "eco: no shift-mode hold miss; the database is written unchanged"
  write_db $out/$stage.odb
  file delete {*}[glob -nocomplain $eco_dir/*.spef]
  exit 0
}

# Step 1': every instance's cell before any step changes one, so that only
# new and resized cells move in legalization (Step 5). The buffer removal
# of Step 1a' also resizes drivers; noted after it, those cells stayed
# locked at their old width and overlapped their neighbours (DPL-0033 in
# run 26's drv_setup round).
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Step 1'' (drv_setup): the slow stages of the paths that miss setup or
# come within the margin, on the extracted wires and in func mode as
# sign-off times it. They are read before any step changes a net: every
# repair step runs on Steiner estimates (with_steiner_estimates), and each
# net that a step resizes or swaps pins on is estimated from then on. After
# the buffer removal on run 26's drv round output, u_sram_wk1's 1,668 um
# read-data net read 0.10 pF against the SPEF's 0.42 pF, and the search
# found 1 stage against 25 on the SPEF.
set drv_setup_found [dict create]
if {$eco_scope eq "drv_setup"} {
  source flow/drv_fix.tcl
  set_false_path -setup -to [get_ports {sym_data[*] sym_valid sym_start sym_err}]
  set drv_setup_found [drv_setup_stages $eco_setup_margin_ns $drv_setup_slew_ns $drv_setup_paths]
  read_sdc constraints/fde_chip.sdc
  puts "eco: drv_setup: [dict size $drv_setup_found] stages over [format %.2f $drv_setup_slew_ns] ns of transition on the extracted wires"
}

# Step 1a (drv): rebuffer chains that buffer no distance come out before
# the fresh global route, so that the router plans the merged nets whole:
# a removal under the incremental global router stopped on its first net
# merge (GRT-0703 on run 16's database)
set drv_chain_drivers {}
if {$eco_scope in {drv drv_setup}} {
  source flow/drv_fix.tcl
  set drv_chain_drivers [drv_rebuffer_chains $block $drv_chain_min_length]
}

# Step 1a' (drv_setup, with drv_setup_unbuffer set): buffers on the paths
# that still miss setup come out by the resizer's unbuffer move, before the
# fresh global route for the same reason as the chains. The nets that this
# changes are noted, so that they are routed again.
set drv_unbuffered_nets {}
if {$eco_scope eq "drv_setup" && $drv_setup_unbuffer} {
  source flow/repair_steps.tcl
  set signatures [net_signatures $block]
  set scan_en_pad [get_cells -of_objects [get_pins -of_objects [get_nets scan_en]]]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_pins -of_objects $scan_en_pad -filter "direction==output"]
  set_false_path -setup -to [get_ports {sym_data[*] sym_valid sym_start sym_err}]
  if {[catch {with_steiner_estimates {
        repair_timing_holding_nets "setup repair by buffer removal" $repair_held_nets_max \
          -setup -setup_margin $eco_setup_margin_ns -repair_tns 100 -sequence "unbuffer"
      }} message]} {
    puts "eco: WARNING: setup repair by buffer removal stopped: $message"
  }
  read_sdc constraints/fde_chip.sdc
  dict for {name pins} [net_signatures $block] {
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins} {
      lappend drv_unbuffered_nets $name
    }
  }
  puts "eco: drv_setup: [llength $drv_unbuffered_nets] nets changed by buffer removal"
  eco_summary "after buffer removal"
}

# Step 1b: fresh global routes of every net, as the global-route stage
# makes them. The resizer reroutes the nets it changes on the global
# router's routes, and the routed database's guides no longer reach every
# pin: legalization after the route stage's antenna repair moved cells off
# them, and repair stopped there (RSZ-0074 on run 15). The detailed wires of
# unchanged nets stay; only changed nets are routed again on these guides.
foreach {layer adjustment} $grt_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $signal_layers
pin_access
global_route -congestion_iterations $grt_rounds -allow_congestion
global_route -start_incremental

# A repair step that the router stops is reported and the round goes on
# with what that step did. Every step runs on Steiner estimates for the
# nets it changes (with_steiner_estimates in flow/repair_steps.tcl).
proc eco_step {label script} {
  if {[catch {uplevel 1 [list with_steiner_estimates $script]} message]} {
    puts "eco: WARNING: $label stopped: $message"
    return 0
  }
  return 1
}

# Step 2: the nets' pins before the repair, so that Step 7 routes again
# only the nets that it changes
set before [net_signatures $block]

# Step 3: decap out of the rows, so that new and larger cells find room;
# it goes back in every gap after legalization
set decap_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $decap_cells} {
    dict unset masters [$inst getName]
    odb::dbInst_destroy $inst
    incr decap_removed
  }
}
puts "eco: $decap_removed decap cells taken out"

# Step 4: setup and hold with scan_en free and the symbol port left to the
# one-corner reports. repair_timing reroutes the nets it changes with the
# incremental global router; nets that repair_design had built before it
# have no routes there, and it stopped on them (GRT-0703 on run 15), so
# timing repair comes first. A round with ECO_SCOPE=shift_hold reads the
# shift-mode constraints (SIGNOFF_MODE=shift) and repairs hold alone:
# scan_en reaches the sample domain's scan-enable pins on core_clk only in
# shift, and the func-mode round does not time it.
source flow/repair_steps.tcl
# Hold buffers' nets are estimated on Steiner trees too: with the global
# routing source each buffer reruns the global router over the whole die,
# and the global-route stage's hold pass had not ended after 35 minutes
# (run 16).
if {$eco_scope in {drv drv_setup}} {
  # Step 4 (drv): the misses read on the extracted wires, with the constant
  # test nets free as in the func round; the stronger drivers keep their
  # nets' extracted parasitics, so the second reading is exact, and the
  # nets still over a limit get a buffer at the driver
  source flow/drv_fix.tcl
  foreach port {scan_mode scan_en bist_mode} {
    set pad [get_cells -of_objects [get_pins -of_objects [get_nets $port]]]
    unset_case_analysis [get_ports $port]
    unset_case_analysis [get_pins -of_objects $pad -filter "direction==output"]
  }
  set db [ord::get_db]
  set drv_antenna_found [drv_antenna_nets $eco_dir/antennas_before.rpt]
  puts "eco: drv: [llength $drv_antenna_found] nets over an antenna ratio: $drv_antenna_found"
  set drv_nets_found [drv_nets $block [drv_violations]]
  puts "eco: drv: [dict size $drv_nets_found] nets over a slew or capacitance limit"
  set resized [drv_resize $db $block $drv_nets_found $dont_use $drv_keep_masters]
  set drv_nets_left [drv_nets $block [drv_violations]]
  puts "eco: drv: $resized drivers resized, [dict size $drv_nets_left] nets still over a limit"
  set buffered [drv_buffer $block $drv_nets_left $drv_buffer_cell]
  puts "eco: drv: $buffered buffers inserted at drivers"
  read_sdc constraints/fde_chip.sdc

  # Step 4a (drv_setup): the stages of Step 1'' get a stronger driver or a
  # buffer at the driver; a stage whose driver the buffer removal of Step
  # 1a' took out has no pin left, and the removal has rebuilt that path
  if {$eco_scope eq "drv_setup"} {
    set stages [dict create]
    set gone 0
    dict for {pin entry} $drv_setup_found {
      if {[drv_find_iterm $block $pin] eq "NULL"} {
        incr gone
        continue
      }
      dict set stages $pin $entry
    }
    puts "eco: drv_setup: [dict size $stages] stages driven, $gone whose driver the buffer removal took out"
    lassign [drv_setup_drive $db $block $stages $drv_setup_slew_target_ns $dont_use $drv_keep_masters \
      $drv_setup_buffer_cells $drv_setup_cap_bound_ff] resized buffered
    puts "eco: drv_setup: $resized drivers resized, $buffered buffers inserted"
    read_sdc constraints/fde_chip.sdc
  }

  # setup by sizing and pin swaps only, then hold, as in the func round
  set scan_en_pad [get_cells -of_objects [get_pins -of_objects [get_nets scan_en]]]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_pins -of_objects $scan_en_pad -filter "direction==output"]
  set_false_path -setup -to [get_ports {sym_data[*] sym_valid sym_start sym_err}]
  eco_step "setup repair by sizing" {
    repair_timing_holding_nets "setup repair by sizing" $repair_held_nets_max \
      -setup -setup_margin $eco_setup_margin_ns -repair_tns 100 -skip_buffering \
      -skip_buffer_removal
  }
  eco_step "hold repair" {
    repair_timing_holding_nets "hold repair" $repair_held_nets_max \
      -hold -hold_margin $eco_hold_margin_ns -max_buffer_percent 5
  }
  read_sdc constraints/fde_chip.sdc
  eco_summary "after the drv repair"
} elseif {$eco_scope eq "shift_hold"} {
  eco_step "shift-mode hold repair" {
    repair_timing_holding_nets "shift-mode hold repair" $repair_held_nets_max \
      -hold -hold_margin $eco_hold_margin_ns -max_buffer_percent 5
  }
  eco_summary "after shift-mode hold repair"
} else {
  # No step removes a buffer: the incremental global router merges the two
  # nets' routes there and stopped on the first removal (GRT-0703 in every
  # setup step of run 16's database, once the steps ran on Steiner
  # estimates).
  set scan_en_pad [get_cells -of_objects [get_pins -of_objects [get_nets scan_en]]]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_pins -of_objects $scan_en_pad -filter "direction==output"]
  set_false_path -setup -to [get_ports {sym_data[*] sym_valid sym_start sym_err}]
  eco_step "setup repair by sizing" {
    repair_timing_holding_nets "setup repair by sizing" $repair_held_nets_max \
      -setup -setup_margin $eco_setup_margin_ns -repair_tns 100 -skip_buffering \
      -skip_buffer_removal
  }
  eco_step "setup repair with load splitting" {
    repair_timing_holding_nets "setup repair with load splitting" $repair_held_nets_max \
      -setup -setup_margin $eco_setup_margin_ns -repair_tns 100 \
      -sequence "sizeup,swap,split,clone"
  }
  read_sdc constraints/fde_chip.sdc
  eco_summary "after setup repair"

  # Step 4b: electrical repair, with the constant test nets freed as in the
  # clock-tree stage. The nets that repair_design builds or changes get the
  # placement estimate (Steiner trees at the platform's wire values), every
  # other net keeps its extracted parasitics: with no source set it built
  # nets with no wire at all (a buf_1 on 0.66 pF of routed wire in run 14).
  foreach port {scan_mode scan_en bist_mode} {
    set pad [get_cells -of_objects [get_pins -of_objects [get_nets $port]]]
    unset_case_analysis [get_ports $port]
    unset_case_analysis [get_pins -of_objects $pad -filter "direction==output"]
  }
  # The resizer counts the route stage's antenna diodes as loads, and
  # sign-off does not. On run 16 it split 55 such nets into groups that
  # mixed near and far loads behind a sg13g2_buf_1 (fanout42993: 0.31 pF,
  # loads 800 um apart), and the worst setup path of sign-off ran through
  # one. Nets over the fanout limit only by their diodes are held
  # dont_touch for this step; the setup step after it may size their
  # drivers.
  set diode_held [hold_diode_fanout_nets $block $antenna_diode $fanout_limit]
  eco_step "electrical repair" {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  }
  foreach net $diode_held {
    unset_dont_touch $net
  }
  read_sdc constraints/fde_chip.sdc
  eco_summary "after repair_design"

  # Step 4c: setup again on what repair_design built, then hold last, so
  # that no later step undoes a hold buffer
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_pins -of_objects $scan_en_pad -filter "direction==output"]
  set_false_path -setup -to [get_ports {sym_data[*] sym_valid sym_start sym_err}]
  eco_step "setup repair after repair_design" {
    repair_timing_holding_nets "setup repair after repair_design" $repair_held_nets_max \
      -setup -setup_margin $eco_setup_margin_ns -repair_tns 100 \
      -sequence "sizeup,swap,split,clone"
  }
  eco_step "hold repair" {
    repair_timing_holding_nets "hold repair" $repair_held_nets_max \
      -hold -hold_margin $eco_hold_margin_ns -max_buffer_percent 5
  }
  read_sdc constraints/fde_chip.sdc
  eco_summary "after repair_timing"
}

# Step 5: legal rows for new and resized cells only; every other cell is
# locked where it stands
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# the padding is a preference for new cells; the placement check that
# follows holds the rows' legality, and cells that routing's antenna repair
# placed keep none
set_placement_padding -global -left 0 -right 0
puts "eco: [llength $locked] cells held, [expr {[llength [$block getInsts]] - [llength $locked]}] placed"

# Step 6: decap back into every row gap of four sites or more
filler_placement [concat $decap_cells $fill_cells]
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
global_connect
check_placement -verbose

# Step 7: the wires of every net whose pins changed go; the incremental
# global route gives those nets new guides
set after [net_signatures $block]
set destroyed 0
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  incr changed
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed nets changed, $destroyed routed wires removed"
if {$eco_scope in {drv drv_setup}} {
  foreach pair $drv_chain_drivers {
    lassign $pair inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: drv: [$net getName] routed again without its rebuffer chain"
  }
  foreach name $drv_unbuffered_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach name $drv_antenna_found {
    set wire [[$block findNet $name] getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      puts "eco: drv: wires of $name removed for its antenna rule"
    }
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $eco_dir/congestion.rpt

# Step 8: the detailed router takes the guides as the route stage does:
# congestion flags off. The incremental global route and each antenna
# repair's reroutes set them again (DRT-0352 after the first antenna round
# on run 13's database), so this runs before every detailed route.
proc release_congested_guides {block} {
  set released 0
  foreach net [$block getNets] {
    set flagged {}
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        lappend flagged $guide
      }
    }
    foreach guide $flagged {
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      incr released
    }
  }
  puts "eco: congestion flag taken off $released guides"
}
release_congested_guides $block

# Step 9: detailed route of the changed nets and the router's repair of any
# violation, then antennas, two rounds at most
set route_args [list \
  -output_drc $out/${stage}_drc.rpt \
  -or_seed 42 \
  -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] > 0 && $round < 2} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin 30
  release_congested_guides $block
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $out/${stage}_antennas.rpt
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Step 10: save, then the figures on the new wires; the extraction comes
# after the save, since it rewrites the router's patches
write_db $out/$stage.odb
extract_and_read $eco_dir after {slow fast}
eco_summary "after the round"
report_design_area
file delete {*}[glob -nocomplain $eco_dir/*.spef]
