{
  "top": "fde_chip",
  "files": [
    "rtl/fde_pkg.sv",
    "rtl/fde_chan_update.sv",
    "rtl/fde_chip.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_clock_mux.sv",
    "rtl/fde_core.sv",
    "rtl/fde_decide.sv",
    "rtl/fde_framer.sv",
    "rtl/fde_lane.sv",
    "rtl/fde_mbist.sv",
    "rtl/fde_phase_loop.sv",
    "rtl/fde_phasor_rom.sv",
    "rtl/fde_recip.sv",
    "rtl/fde_reset_sync.sv",
    "rtl/fde_seq.sv",
    "rtl/fde_slice_pass.sv",
    "rtl/fde_smp_rx.sv",
    "rtl/fde_solver.sv",
    "rtl/fde_solver_hold.sv",
    "rtl/fde_solver_msub.sv",
    "rtl/fde_solver_norm.sv",
    "rtl/fde_sram_slice.sv",
    "rtl/fde_sym_tx.sv",
    "rtl/fde_sync.sv",
    "rtl/fde_train_seq.sv",
    "rtl/fde_xform.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "smp_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fde_tb",
    "files": [
      "tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ucp",
      "+test=cp_edges",
      "+test=spacing",
      "+test=framing",
      "+test=backtoback",
      "+test=reset",
      "+test=pivots",
      "+test=doppler",
      "+test=discard",
      "+test=bist",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fde_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fde_chip.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
