module fde_phase_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        clear,
  input  logic [1:0]  read_user,
  output logic [9:0]  phase,
  input  logic        update,
  input  logic [1:0]  update_user,
  input  logic [15:0] eps,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift
);

  localparam int USERS = 3;

  logic [15:0]        theta_q [USERS];
  logic signed [23:0] nu_q [USERS];

  // the table index needs only the ten upper bits of theta
  assign phase = theta_q[read_user][15:6];

  // loop filter of the updated user
  logic [15:0]        theta_next;
  logic signed [23:0] nu_next;

  always_comb begin
    logic signed [15:0] error;
    logic [15:0]        proportional;
    logic [15:0]        frequency;
    logic signed [24:0] integral;
    logic signed [24:0] nu_sum;
    logic [15:0]        theta_old;
    logic signed [23:0] nu_old;

    error = $signed(eps);
    theta_old = theta_q[update_user];
    nu_old = nu_q[update_user];

    if (kp_shift == 4'd0) begin
      proportional = error;
    end else begin
      proportional = 16'((17'(error) + (17'sd1 <<< (kp_shift - 4'd1))) >>> kp_shift);
    end

    if (ki_shift == 4'd0) begin
      integral = 25'(error) <<< 8;
    end else begin
      integral = ((25'(error) <<< 8) + (25'sd1 <<< (ki_shift - 4'd1))) >>> ki_shift;
    end

    frequency = 16'((25'(nu_old) + 25'sd128) >>> 8);
    theta_next = theta_old + frequency + proportional;

    nu_sum = 25'(nu_old) + integral;
    if (nu_sum > 25'sd8388607) begin
      nu_next = 24'sh7fffff;
    end else if (nu_sum < -25'sd8388608) begin
      nu_next = -24'sd8388608;
    end else begin
      nu_next = nu_sum[23:0];
    end
  end

  // one gated register group per user
  for (genvar user = 0; user < USERS; user++) begin : g_user
    logic clk_user;
    logic load;

    assign load = update && (update_user == 2'(user));

    fde_clock_gate u_gate (
      .clk       (clk),
      .enable    (clear || load),
      .scan_mode (scan_mode),
      .gated_clk (clk_user)
    );

    logic [15:0]        theta_reg;
    logic signed [23:0] nu_reg;

    always_ff @(posedge clk_user or negedge rst_n) begin
      if (!rst_n) begin
        theta_reg <= '0;
        nu_reg <= '0;
      end else if (clear) begin
        theta_reg <= '0;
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
