# kit views, read where they lie
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set io_lef $kit/sg13g2_io/lef/sg13g2_io.lef
set sram_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
set bondpad_lef $platform/lef/bondpad_70x70.lef

set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]

# synthesis
set top fde_chip
set core_period_ps 8695
# pads are instantiated in the rtl, never inferred; the rest is the platform's list
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# floorplan
set utilization 0.52
# final over synthesized cell area: sizing and repair buffers, the clock
# trees, hold buffers and spare cells, without decap and filler (run 9,
# 4_cts against 1_synth with scan flops: 1,612,655 over 1,288,605 um2)
set placement_growth 1.25
set site CoreSite
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
# Each pin channel carries its two slices' registers and every net between
# them and the centre column, on Metal3 and Metal5 (Metal5 over the strips
# too, between their straps). At 100 um the global router left overflow at
# the pairs' mouths and over the strips after 50 rounds (run 10). At 180 um
# the first global route of run 25 left 148 gcells in overflow, 107 at the
# east column's inner edge, and 499 nets over twice their pins' span; at
# 220 um the same netlist left 2 gcells and 152 such nets
# (runs/grt_first_route.tcl).
set pin_channel_um 220.0
set macro_halo_um 10.0
set pad_depth_um 180.0
set bondpad_um 70.0
set seal_offset_um 70.0
# room for the core ring between the pad ring and the core
set pad_to_core_um 30.0

# pads by edge, in placement order: west and east from south to north, north
# and south from west to east; VDD, VSS, IOVDD and IOVSS name supply pads
set pads_west {IOVSS smp_data[0] smp_data[1] VDD smp_data[2] smp_data[3] smp_data[4] smp_data[5] VSS smp_data[6] smp_data[7] smp_valid smp_clk VDD rst_n core_clk IOVDD}
set pads_east {IOVSS VSS sym_data[0] sym_data[1] sym_data[2] sym_data[3] sym_data[4] sym_data[5] VDD sym_data[6] sym_data[7] sym_err sym_start sym_valid sym_clk VSS IOVDD}
set pads_north {IOVDD VDD scan_mode scan_en scan_in[3] scan_in[2] VSS scan_in[1] scan_in[0] bist_mode VDD IOVSS}
set pads_south {IOVDD VSS scan_out[3] scan_out[2] scan_out[1] VDD scan_out[0] bist_done bist_fail VSS IOVSS}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# sram columns, north to south, by the slice instance's memory name; each
# consecutive two form a pair around one pin channel
set sram_west {ch4 ch5 rx0 rx1 rx2 rx3}
set sram_east {ch0 ch1 wk0 wk1 ch2 ch3}
# the west gap between the first and second pair carries the sample port
# into the core and holds the sample-domain registers, so it stays open
set open_gaps {west 1}

# routing
set signal_layers Metal2-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# placement
set place_density 0.60
set threads 4
set utilization_tolerance 0.02

# scan: chains planned, and chains stitched by the flow so far
set scan_chains 4
set scan_chains_stitched 4
