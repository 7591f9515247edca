module fde_chip #(
  parameter int LANES = 2
) (
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       smp_clk,
  input  wire       smp_valid,
  input  wire [7:0] smp_data,
  output wire       sym_clk,
  output wire       sym_valid,
  output wire       sym_start,
  output wire       sym_err,
  output wire [7:0] sym_data,
  input  wire       scan_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  input  wire       bist_mode,
  output wire [3:0] scan_out,
  output wire       bist_done,
  output wire       bist_fail
);

  // each input pad gets a net of its own. The kit's models declare pad as
  // inout, and Verilator rejects an input port tied straight to an inout pin.
  wire core_clk_pad;
  wire rst_n_pad;
  wire smp_clk_pad;
  wire smp_valid_pad;
  wire [7:0] smp_data_pad;
  wire scan_mode_pad;
  wire scan_en_pad;
  wire [3:0] scan_in_pad;
  wire bist_mode_pad;

  assign core_clk_pad = core_clk;
  assign rst_n_pad = rst_n;
  assign smp_clk_pad = smp_clk;
  assign smp_valid_pad = smp_valid;
  assign smp_data_pad = smp_data;
  assign scan_mode_pad = scan_mode;
  assign scan_en_pad = scan_en;
  assign scan_in_pad = scan_in;
  assign bist_mode_pad = bist_mode;

  // core side of the pads
  wire core_clk_core;
  wire rst_n_core;
  wire smp_clk_core;
  wire smp_valid_core;
  wire [7:0] smp_data_core;
  wire sym_clk_core;
  wire sym_valid_core;
  wire sym_start_core;
  wire sym_err_core;
  wire [7:0] sym_data_core;
  wire scan_mode_core;
  wire scan_en_core;
  wire [3:0] scan_in_core;
  wire bist_mode_core;
  wire [3:0] scan_out_core;
  wire bist_done_core;
  wire bist_fail_core;

  // the pads' supply pins are joined by the flow's global connections.
  // every output drives 10 pF, so all take the 30 mA cell. At the slow corner
  // it switches that load in 4.1 ns with a 2.4 ns edge, where the 16 mA cell
  // takes 4.3 ns with a 3.7 ns edge.

  // west edge
  sg13g2_IOPadIn u_pad_w_core_clk (
    .pad(core_clk_pad),
    .p2c(core_clk_core)
  );

  sg13g2_IOPadIn u_pad_w_rst_n (
    .pad(rst_n_pad),
    .p2c(rst_n_core)
  );

  sg13g2_IOPadIn u_pad_w_smp_clk (
    .pad(smp_clk_pad),
    .p2c(smp_clk_core)
  );

  sg13g2_IOPadIn u_pad_w_smp_valid (
    .pad(smp_valid_pad),
    .p2c(smp_valid_core)
  );

  sg13g2_IOPadIn u_pad_w_smp_data_0 (
    .pad(smp_data_pad[0]),
    .p2c(smp_data_core[0])
  );

  sg13g2_IOPadIn u_pad_w_smp_data_1 (
    .pad(smp_data_pad[1]),
    .p2c(smp_data_core[1])
  );

  sg13g2_IOPadIn u_pad_w_smp_data_2 (
    .pad(smp_data_pad[2]),
    .p2c(smp_data_core[2])
  );

  sg13g2_IOPadIn u_pad_w_smp_data_3 (
    .pad(smp_data_pad[3]),
    .p2c(smp_data_core[3])
  );

  sg13g2_IOPadIn u_pad_w_smp_data_4 (
    .pad(smp_data_pad[4]),
    .p2c(smp_data_core[4])
  );

  sg13g2_IOPadIn u_pad_w_smp_data_5 (
    .pad(smp_data_pad[5]),
    .p2c(smp_data_core[5])
  );

  sg13g2_IOPadIn u_pad_w_smp_data_6 (
    .pad(smp_data_pad[6]),
    .p2c(smp_data_core[6])
  );

  sg13g2_IOPadIn u_pad_w_smp_data_7 (
    .pad(smp_data_pad[7]),
    .p2c(smp_data_core[7])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_w_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_w_vss_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_w_vdd_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_w_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_w_iovss_0 ();

  // east edge
  sg13g2_IOPadOut30mA u_pad_e_sym_clk (
    .pad(sym_clk),
    .c2p(sym_clk_core)
  );

  sg13g2_IOPadOut30mA u_pad_e_sym_valid (
    .pad(sym_valid),
    .c2p(sym_valid_core)
  );

  sg13g2_IOPadOut30mA u_pad_e_sym_start (
    .pad(sym_start),
    .c2p(sym_start_core)
  );

  sg13g2_IOPadOut30mA u_pad_e_sym_err (
    .pad(sym_err),
    .c2p(sym_err_core)
  );

  sg13g2_IOPadOut30mA u_pad_e_sym_data_0 (
    .pad(sym_data[0]),
    .c2p(sym_data_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_e_sym_data_1 (
    .pad(sym_data[1]),
    .c2p(sym_data_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_e_sym_data_2 (
    .pad(sym_data[2]),
    .c2p(sym_data_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_e_sym_data_3 (
    .pad(sym_data[3]),
    .c2p(sym_data_core[3])
  );

  sg13g2_IOPadOut30mA u_pad_e_sym_data_4 (
    .pad(sym_data[4]),
    .c2p(sym_data_core[4])
  );

  sg13g2_IOPadOut30mA u_pad_e_sym_data_5 (
    .pad(sym_data[5]),
    .c2p(sym_data_core[5])
  );

  sg13g2_IOPadOut30mA u_pad_e_sym_data_6 (
    .pad(sym_data[6]),
    .c2p(sym_data_core[6])
  );

  sg13g2_IOPadOut30mA u_pad_e_sym_data_7 (
    .pad(sym_data[7]),
    .c2p(sym_data_core[7])
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_e_vss_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_e_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_e_vss_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_e_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_e_iovss_0 ();

  // north edge
  sg13g2_IOPadIn u_pad_n_scan_mode (
    .pad(scan_mode_pad),
    .p2c(scan_mode_core)
  );

  sg13g2_IOPadIn u_pad_n_scan_en (
    .pad(scan_en_pad),
    .p2c(scan_en_core)
  );

  sg13g2_IOPadIn u_pad_n_scan_in_0 (
    .pad(scan_in_pad[0]),
    .p2c(scan_in_core[0])
  );

  sg13g2_IOPadIn u_pad_n_scan_in_1 (
    .pad(scan_in_pad[1]),
    .p2c(scan_in_core[1])
  );

  sg13g2_IOPadIn u_pad_n_scan_in_2 (
    .pad(scan_in_pad[2]),
    .p2c(scan_in_core[2])
  );

  sg13g2_IOPadIn u_pad_n_scan_in_3 (
    .pad(scan_in_pad[3]),
    .p2c(scan_in_core[3])
  );

  sg13g2_IOPadIn u_pad_n_bist_mode (
    .pad(bist_mode_pad),
    .p2c(bist_mode_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_n_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_n_vss_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_n_vdd_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_n_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_n_iovss_0 ();

  // south edge
  sg13g2_IOPadOut30mA u_pad_s_scan_out_0 (
    .pad(scan_out[0]),
    .c2p(scan_out_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_s_scan_out_1 (
    .pad(scan_out[1]),
    .c2p(scan_out_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_s_scan_out_2 (
    .pad(scan_out[2]),
    .c2p(scan_out_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_s_scan_out_3 (
    .pad(scan_out[3]),
    .c2p(scan_out_core[3])
  );

  sg13g2_IOPadOut30mA u_pad_s_bist_done (
    .pad(bist_done),
    .c2p(bist_done_core)
  );

  sg13g2_IOPadOut30mA u_pad_s_bist_fail (
    .pad(bist_fail),
    .c2p(bist_fail_core)
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_s_vss_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_s_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_s_vss_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_s_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_s_iovss_0 ();

  // core
  fde_core #(
    .LANES(LANES)
  ) u_core (
    .core_clk(core_clk_core),
    .rst_n(rst_n_core),
    .smp_clk(smp_clk_core),
    .smp_valid(smp_valid_core),
    .smp_data(smp_data_core),
    .sym_clk(sym_clk_core),
    .sym_valid(sym_valid_core),
    .sym_start(sym_start_core),
    .sym_err(sym_err_core),
    .sym_data(sym_data_core),
    .scan_mode(scan_mode_core),
    .scan_en(scan_en_core),
    .scan_in(scan_in_core),
    .bist_mode(bist_mode_core),
    .scan_out(scan_out_core),
    .bist_done(bist_done_core),
    .bist_fail(bist_fail_core)
  );

endmodule
