module fde_train_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       clear,
  input  logic       step,
  input  logic [1:0] user,
  output logic       negative_i,
  output logic       negative_q
);

  localparam int USERS = 3;
  localparam logic [15*USERS-1:0] SEEDS = {15'h6F0E, 15'h7354, 15'h0001};

  logic [14:0] state [USERS];

  // a symbol is two steps of x^15 + x^14 + 1: the I bit, then the Q bit
  assign negative_i = state[user][14];
  assign negative_q = state[user][13];

  for (genvar index = 0; index < USERS; index++) begin : g_user
    logic        clk_user;
    logic        advance;
    logic [14:0] register;

    assign advance = step && (user == 2'(index));

    fde_clock_gate u_gate (
      .clk       (clk),
      .enable    (clear || advance),
      .scan_mode (scan_mode),
      .gated_clk (clk_user)
    );

    always_ff @(posedge clk_user or negedge rst_n) begin
      if (!rst_n) begin
        register <= SEEDS[15*index +: 15];
      end else if (clear) begin
        register <= SEEDS[15*index +: 15];
      end else begin
        register <= {register[12:0], register[14] ^ register[13], register[13] ^ register[12]};
      end
    end

    assign state[index] = register;
  end

endmodule
