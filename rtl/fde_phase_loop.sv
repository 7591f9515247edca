module fde_phase_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        clear,
  input  logic [1:0]  next_user,
  output logic [8:0]  phase_index,
  input  logic        update,
  input  logic [1:0]  update_user,
  input  logic [15:0] eps,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift
);

  localparam int USERS = 3;

  logic [15:0]        theta_q [USERS];
  logic signed [23:0] nu_q [USERS];

  // each phase register holds theta + 64, so that the table index
  // ((theta + 64) >> 7) mod 512 is a plain bit field. the offset is added
  // once, at reset and clear, and every update keeps it.
  localparam logic [15:0] INDEX_OFFSET = 16'd64;

  // the table index leaves a register. it is taken one cycle before its
  // read from the next read user's state, and a state written in that
  // cycle is forwarded.
  logic [8:0] index_next;

  // gain terms, one cycle ahead of the state
  // rnd(x, k) = ((x >>> (k - 1)) + 1) >>> 1, so each term is shifted here
  // with one extra low bit, which enters the state adders as a carry. a
  // shift of 0 becomes a left shift by one with that bit zero.
  logic               term_valid;
  logic [1:0]         term_user;
  logic signed [16:0] proportional;
  logic signed [24:0] integral;
  logic               clk_term;

  fde_clock_gate u_gate_term (
    .clk       (clk),
    .enable    (update),
    .scan_mode (scan_mode),
    .gated_clk (clk_term)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= update && !clear;
    end
  end

  always_ff @(posedge clk_term or negedge rst_n) begin
    if (!rst_n) begin
      term_user <= '0;
      proportional <= '0;
      integral <= '0;
    end else begin
      term_user <= update_user;
      proportional <= (17'($signed(eps)) <<< 1) >>> kp_shift;
      integral <= (25'($signed(eps)) <<< 9) >>> ki_shift;
    end
  end

  // state update of one user
  logic [15:0]        theta_next;
  logic signed [23:0] nu_next;

  always_comb begin
    logic [15:0]        theta_old;
    logic signed [23:0] nu_old;
    logic signed [24:0] nu_sum;

    theta_old = theta_q[term_user];
    nu_old = nu_q[term_user];

    // theta' = theta + rnd(nu, 8) + rnd(eps, KP), with the old nu
    theta_next = theta_old + 16'(nu_old >>> 8) + 16'(proportional >>> 1) + 16'(nu_old[7]) + 16'(proportional[0]);

    // nu' = sat24(nu + rnd(eps << 8, KI))
    nu_sum = 25'(nu_old) + 25'(integral >>> 1) + 25'(integral[0]);
    if (nu_sum > 25'sd8388607) begin
      nu_next = 24'sh7fffff;
    end else if (nu_sum < -25'sd8388608) begin
      nu_next = -24'sd8388608;
    end else begin
      nu_next = nu_sum[23:0];
    end
  end

  always_comb begin
    index_next = theta_q[next_user][15:7];
    if (term_valid && (term_user == next_user)) begin
      index_next = theta_next[15:7];
    end
    if (clear) begin
      index_next = INDEX_OFFSET[15:7];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_index <= INDEX_OFFSET[15:7];
    end else begin
      phase_index <= index_next;
    end
  end

  // one gated register group per user
  for (genvar user = 0; user < USERS; user++) begin : g_user
    logic               clk_user;
    logic               load;
    logic [15:0]        theta_reg;
    logic signed [23:0] nu_reg;

    assign load = term_valid && (term_user == 2'(user));

    fde_clock_gate u_gate (
      .clk       (clk),
      .enable    (clear || load),
      .scan_mode (scan_mode),
      .gated_clk (clk_user)
    );

    always_ff @(posedge clk_user or negedge rst_n) begin
      if (!rst_n) begin
        theta_reg <= INDEX_OFFSET;
        nu_reg <= '0;
      end else if (clear) begin
        theta_reg <= INDEX_OFFSET;
        nu_reg <= '0;
      end else begin
        theta_reg <= theta_next;
        nu_reg <= nu_next;
      end
    end

    assign theta_q[user] = theta_reg;
    assign nu_q[user] = nu_reg;
  end

endmodule
