# The logic cones that the logic eco round maps again for delay
# (flow/cone_synth.tcl) and puts in place of the synthesized ones
# (flow/cone_eco.tcl). Each entry: name, source, instance prefix of its
# registers, and the registers that synthesis renamed, as pairs of the
# port bit and the register's name in the netlist.
#
# The solver multiplier's stages 3 and 4 hold the paths that miss setup
# with the kit's Liberty revision 0.1.4 on run 17f (-0.23 ns and -0.18 ns,
# runs/reports/liberty_revision_run17f.txt). Synthesis keeps the sign bit
# of each product register under the name of the aligned product's top
# bit, which that register alone feeds.
set cone_list {
  {msub_stage3 flow/cones/msub_stage3.sv u_core.u_solver.u_msub
    {product_re_3[32] p_re_aligned[39] product_im_3[32] p_im_aligned[39]}}
  {msub_stage4 flow/cones/msub_stage4.sv u_core.u_solver.u_msub
    {product_re_3[32] p_re_aligned[39] product_im_3[32] p_im_aligned[39]}}
}

# ABC's delay target for the cones at the slow corner, in ps. It is below
# what ABC reaches (3.5 ns for stage 3 without wires), so that every path
# is mapped for delay.
set cone_delay_ps 2500
