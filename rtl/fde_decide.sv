module fde_decide #(
  parameter int LANES = 2
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       inhibit,
  input  logic                                       scan_mode,
  input  logic                                       start_slice,
  output logic                                       done_slice,
  input  logic                                       start_update,
  output logic                                       done_update,
  input  logic                                       bank,
  input  logic [1:0]                                 users,
  input  logic [3:0]                                 kp_shift,
  input  logic [3:0]                                 ki_shift,
  input  logic [3:0]                                 update_shift,
  input  logic                                       training,
  input  logic                                       loop_freeze,
  input  logic                                       clear_loops,
  input  logic                                       buf_sel,
  input  logic [3:0]                                 exp_rx,
  input  logic [15:0]                                peak_time,
  input  logic [3:0]                                 exp_dec,
  output fde_pkg::mem_req_t [fde_pkg::NUM_MEMS-1:0]  mem_req,
  input  fde_pkg::mem_data_t [fde_pkg::NUM_MEMS-1:0] mem_rdata,
  output fde_pkg::lane_in_t [LANES-1:0]              lane_in,
  input  fde_pkg::lane_out_t [LANES-1:0]             lane_out
);

  import fde_pkg::*;

  mem_req_t                 wk0_slice_req;
  mem_req_t                 wk1_slice_req;
  mem_req_t [NUM_MEMS-1:0]  update_req;

  fde_slice_pass u_slice (
    .clk         (clk),
    .rst_n       (rst_n),
    .inhibit     (inhibit),
    .scan_mode   (scan_mode),
    .start       (start_slice),
    .done        (done_slice),
    .users       (users),
    .kp_shift    (kp_shift),
    .ki_shift    (ki_shift),
    .training    (training),
    .loop_freeze (loop_freeze),
    .clear_loops (clear_loops),
    .buf_sel     (buf_sel),
    .peak_time   (peak_time),
    .wk0_req     (wk0_slice_req),
    .wk1_req     (wk1_slice_req),
    .wk0_rdata   (mem_rdata[MEM_WK0]),
    .wk1_rdata   (mem_rdata[MEM_WK1][31:0])
  );

  fde_chan_update #(.LANES(LANES)) u_update (
    .clk          (clk),
    .rst_n        (rst_n),
    .inhibit      (inhibit),
    .scan_mode    (scan_mode),
    .start        (start_update),
    .done         (done_update),
    .bank         (bank),
    .users        (users),
    .update_shift (update_shift),
    .exp_rx       (exp_rx),
    .exp_dec      (exp_dec),
    .mem_req      (update_req),
    .mem_rdata    (mem_rdata),
    .lane_in      (lane_in),
    .lane_out     (lane_out)
  );

  // the two passes never overlap, and an idle pass drives no enable
  always_comb begin
    mem_req = update_req;
    if (wk0_slice_req.en) begin
      mem_req[MEM_WK0] = wk0_slice_req;
    end
    if (wk1_slice_req.en) begin
      mem_req[MEM_WK1] = wk1_slice_req;
    end
  end

endmodule
