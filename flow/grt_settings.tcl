# settings of the global-route stage

# global routing: resources kept back per layer, so that the detailed router
# has room on the crowded lower layers. Every cell but the slices sits in the
# centre column, whose vertical tracks bind: with 0.65 on Metal2 the router
# took nets out round the die, past the pad ring (run 13). A region
# adjustment over the centre column alone gave Metal3 ten times its tracks
# in the router's own count, so the layers carry one setting each.
set grt_adjustment {Metal2 0.45 Metal3 0.35 Metal4 0.15 Metal5 0.15}
# antenna repair at global route only with at most this many gcells in
# overflow; beyond it each round reroutes for hours
set grt_antenna_overflow_limit 100
# buffer for each band of a column that a net's loads reach
set band_buffer sg13g2_buf_4
# overflow rounds of the global router; 50 left overflow over the strips
# and took an hour (run 10)
set grt_rounds 25
# drivers moved out of a column sit this far inside the centre column
set detour_margin_um 15.0

# repair on the global routes: margins in percent of the Liberty limits and
# in ns, kept against the lengthening that detailed routing adds
set grt_slew_margin 10
set grt_cap_margin 10
set grt_setup_margin_ns 0.1
# nets that a repair step may hold dont_touch after RSZ-0074 before it stops
set repair_held_nets_max 20
