# settings of the stages from the clock tree on

# The divider of the forwarded sym_clk sits in the east pin channel of ch0
# and ch1, beside the sym_clk pad.
set sym_divider_x_um 2790.0
set sym_divider_y_um 2340.0

# The memory tree leads the registers by 0.5 to 1.0 ns (plan, section
# Memories).
set sram_advance_ns 0.75

# Subtree balancing: a move may add at most 0.5 mm of wire to a main-tree
# net, charged at 0.3 ns/mm. Longer moves needed repeaters afterwards, which
# undid the balance (95th percentile 0.16 ns later).
set balance_max_distance_mm 0.5
set balance_wire_ns_per_mm 0.3
# A root moves only where that gains 0.08 ns or more over its current net.
set balance_damping_ns 0.08

# The symbol port's registers share leaf buffers: sign-off allows 0.5 ns
# of port skew. The leaf buffer's delay is counted when the feeding net is
# chosen; a buf_8 driving 6 registers takes about 0.15 ns at the slow
# corner.
set sym_port_outputs {sym_data[*] sym_valid sym_start sym_err}
set port_leaf_buffer_ns 0.15
# At most this many registers hang on one leaf buffer. The registers sit by
# their pads along 1.6 mm of the east edge; a leaf of 8 spanned most of it
# and gave sym_err's clock pin a 152.9 ps edge at the typical corner (run
# 15) against the 150 ps limit.
set port_leaf_fanout 3
# A port register farther than this from its group's centre gets a leaf of
# its own; the edge registers lie within 280 um of their groups' centres
# (run 16).
set port_leaf_far_um 300

# Clock gates over this many registers are split by place before the tree.
# At 400 the registers' 5% to 95% spread was 0.45 ns, at 150 0.42 ns.
set gate_max_sinks 150

# A root whose best net with room is still early gets buffers in front of
# it, one sg13g2_buf_4 per 0.12 ns.
set balance_delay_step_ns 0.12

# Clock wires over this length get repeaters after the tree is built.
set clock_max_wire_um 600

# A register farther than this from its clock net's driver gets a buffer
# beside it.
set clock_far_pin_um 150

# Hold repair margin at the fast corner; 0.03 ns has been seen to leave
# nothing at sign-off on this kit.
set hold_margin_ns 0.1

# decap fills every row gap of four sites or more before detailed routing;
# filler takes the rest after it
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set antenna_diode sg13g2_antennanp
