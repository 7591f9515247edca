module fde_xform #(
  parameter int LANES = 2
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       inhibit,
  input  logic                                       scan_mode,
  input  logic                                       start,
  output logic                                       done,
  input  logic                                       inverse,
  input  logic                                       pair,
  input  logic                                       bank,
  input  logic [2:0]                                 elements,
  output logic [3:0]                                 exponent,
  output logic [15:0]                                peak,
  output fde_pkg::mem_req_t [fde_pkg::NUM_MEMS-1:0]  mem_req,
  input  fde_pkg::mem_data_t [fde_pkg::NUM_MEMS-1:0] mem_rdata,
  output fde_pkg::lane_in_t [LANES-1:0]              lane_in,
  input  fde_pkg::lane_out_t [LANES-1:0]             lane_out
);

  import fde_pkg::*;

  localparam int PASSES = 5;
  localparam int PASS_CYCLES = 1040;
  localparam logic [1:0] FIRST_SHIFT = 2'd2;

  // one cycle of one memory's schedule
  typedef struct packed {
    logic       read;
    logic       write;
    logic       write_from_z;
    logic       issue;
    logic [1:0] a_source;
    logic [1:0] b_source;
    logic       second_stage;
    logic       z_from_rdata;
    logic       z_from_lane;
    logic       y_from_x0;
    logic       y_from_x1;
    logic       x_from_x1;
  } slot_t;

  localparam logic [1:0] A_Z = 2'd0;
  localparam logic [1:0] A_Y = 2'd1;
  localparam logic [1:0] A_X = 2'd2;

  localparam logic [1:0] B_RDATA = 2'd0;
  localparam logic [1:0] B_LANE = 2'd1;
  localparam logic [1:0] B_Y = 2'd2;

  localparam logic [1:0] OP_A = 2'd0;
  localparam logic [1:0] OP_B1 = 2'd1;
  localparam logic [1:0] OP_B2 = 2'd2;

  // transform parameters, held from start
  logic        running;
  logic        inverse_q;
  logic        pair_q;
  logic        bank_q;
  logic [1:0]  active_0;
  logic [1:0]  active_1;
  logic [2:0]  pass;
  logic [10:0] count;
  logic        last_count;
  logic        last_pass;

  assign last_count = (count == 11'(PASS_CYCLES - 1));
  assign last_pass = (pass == 3'(PASSES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      inverse_q <= 1'b0;
      pair_q <= 1'b0;
      bank_q <= 1'b0;
      active_0 <= '0;
      active_1 <= '0;
      pass <= '0;
      count <= '0;
    end else if (inhibit) begin
      // BIST stops the transform
      running <= 1'b0;
      pass <= '0;
      count <= '0;
    end else if (start) begin
      running <= 1'b1;
      inverse_q <= inverse;
      pass <= '0;
      count <= '0;
      pair_q <= pair;
      bank_q <= bank;
      // element 1 of wk1 holds the decision buffers
      active_0 <= {elements >= 3'd2, elements >= 3'd1};
      active_1 <= {(elements >= 3'd4) && !pair, elements >= 3'd3};
    end else if (running) begin
      if (last_count) begin
        count <= '0;
        if (last_pass) begin
          running <= 1'b0;
        end else begin
          pass <= pass + 3'd1;
        end
      end else begin
        count <= count + 11'd1;
      end
    end
  end

  // pass shape
  // Pass 0 is the single stage (span 256 forward, 1 inverse). The double
  // passes take spans 128, 64 | 32, 16 | 8, 4 | 2, 1 forward and
  // 2, 4 | 8, 16 | 32, 64 | 128, 256 inverse. low is log2 of the smaller span.
  logic       single;
  logic [3:0] low;

  assign single = (pass == 3'd0);

  always_comb begin
    if (single) begin
      low = inverse_q ? 4'd0 : 4'd8;
    end else if (inverse_q) begin
      low = 4'(2 * pass - 1);
    end else begin
      low = 4'(8 - 2 * pass);
    end
  end

  // group base: the group index with zero bits at the pass's span positions
  function automatic logic [8:0] spread(input logic [8:0] group, input logic [3:0] position, input logic two);
    logic [8:0] mask;
    logic [8:0] upper;
    mask = (9'd1 << position) - 9'd1;
    upper = (group & ~mask) << (two ? 2 : 1);
    spread = upper | (group & mask);
  endfunction

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      reverse8[i] = value[7 - i];
    end
  endfunction

  // schedule decode, two cycles ahead of the memory 0 events
  // A double pass takes group g (points q0 to q3) in cycles 8g to 8g + 21.
  // Reads of q0 to q3 at +0 to +3, stage one at +4 and +6, stage two at +10
  // and +16, writes at +14, +15, +20 and +21. Each memory holds its operands
  // in three registers (x, y, z), the fewest for this overlap of groups. A
  // single pass takes a pair in cycles 4g to 4g + 13 with z alone. Memory 1
  // runs the same schedule one cycle later, so the lanes alternate.
  slot_t      slot_next;
  logic [8:0] addr_next;
  logic [7:0] twiddle_next;
  logic [8:0] memory_group;
  logic [8:0] lane_group;
  logic [8:0] memory_base;
  logic [8:0] span_small;
  logic [8:0] span_big;
  logic [8:0] span_first;
  logic [8:0] span_second;
  logic [8:0] offset;
  logic [8:0] group_count;
  logic       lane_op;
  logic [1:0] lane_kind;
  logic [8:0] low_bits;
  logic [8:0] block;

  assign group_count = single ? 9'd256 : 9'd128;
  assign span_small = 9'd1 << low;
  assign span_big = single ? 9'd0 : (9'd2 << low);
  assign span_first = inverse_q ? span_small : span_big;
  assign span_second = inverse_q ? span_big : span_small;

  always_comb begin
    slot_next = '0;
    memory_group = '0;
    lane_group = '0;
    lane_op = 1'b0;
    lane_kind = OP_A;
    offset = '0;
    if (single) begin
      case (count[1:0])
        2'd0: begin
          memory_group = 9'(count[10:2]);
          slot_next.read = 1'b1;
        end
        2'd1: begin
          memory_group = 9'(count[10:2]) - 9'd3;
          offset = span_small;
          slot_next.write = 1'b1;
          slot_next.write_from_z = 1'b1;
          slot_next.z_from_rdata = 1'b1;
        end
        2'd2: begin
          memory_group = 9'(count[10:2]) - 9'd2;
          lane_group = 9'(count[10:2]) - 9'd1;
          lane_op = 1'b1;
          slot_next.write = 1'b1;
          slot_next.issue = 1'b1;
          slot_next.b_source = B_RDATA;
          slot_next.z_from_lane = 1'b1;
        end
        default: begin
          memory_group = 9'(count[10:2]);
          offset = span_small;
          slot_next.read = 1'b1;
        end
      endcase
    end else begin
      case (count[2:0])
        3'd0: begin
          memory_group = 9'(count[10:3]);
          lane_group = 9'(count[10:3]) - 9'd2;
          lane_op = 1'b1;
          lane_kind = OP_B2;
          slot_next.read = 1'b1;
          slot_next.issue = 1'b1;
          slot_next.a_source = A_X;
          slot_next.b_source = B_Y;
          slot_next.second_stage = 1'b1;
          slot_next.y_from_x0 = 1'b1;
          slot_next.x_from_x1 = 1'b1;
        end
        3'd1: begin
          memory_group = 9'(count[10:3]);
          offset = span_first;
          slot_next.read = 1'b1;
        end
        3'd2: begin
          memory_group = 9'(count[10:3]);
          lane_group = 9'(count[10:3]) - 9'd1;
          lane_op = 1'b1;
          lane_kind = OP_B1;
          offset = span_second;
          slot_next.read = 1'b1;
          slot_next.issue = 1'b1;
          slot_next.a_source = A_Y;
          slot_next.b_source = B_LANE;
          slot_next.second_stage = 1'b1;
          slot_next.y_from_x1 = 1'b1;
        end
        3'd3: begin
          memory_group = 9'(count[10:3]);
          offset = span_small | span_big;
          slot_next.read = 1'b1;
          slot_next.z_from_rdata = 1'b1;
        end
        3'd4: begin
          memory_group = 9'(count[10:3]) - 9'd2;
          lane_group = 9'(count[10:3]);
          lane_op = 1'b1;
          offset = span_first;
          slot_next.write = 1'b1;
          slot_next.issue = 1'b1;
          slot_next.b_source = B_RDATA;
          slot_next.z_from_lane = 1'b1;
        end
        3'd5: begin
          memory_group = 9'(count[10:3]) - 9'd2;
          offset = span_small | span_big;
          slot_next.write = 1'b1;
          slot_next.write_from_z = 1'b1;
          slot_next.z_from_rdata = 1'b1;
        end
        3'd6: begin
          memory_group = 9'(count[10:3]) - 9'd1;
          lane_group = 9'(count[10:3]);
          lane_op = 1'b1;
          slot_next.write = 1'b1;
          slot_next.issue = 1'b1;
          slot_next.b_source = B_RDATA;
          slot_next.z_from_lane = 1'b1;
        end
        default: begin
          memory_group = 9'(count[10:3]) - 9'd1;
          offset = span_second;
          slot_next.write = 1'b1;
          slot_next.write_from_z = 1'b1;
        end
      endcase
    end

    // Group indices before the first group wrap above group_count. The hold
    // registers load freely: out of range they take values that no valid
    // operation uses.
    if (memory_group >= group_count) begin
      slot_next.read = 1'b0;
      slot_next.write = 1'b0;
    end
    if (!lane_op || (lane_group >= group_count)) begin
      slot_next.issue = 1'b0;
    end
    if (!running) begin
      slot_next = '0;
    end
  end

  assign memory_base = spread(memory_group, low, !single);
  assign addr_next = memory_base | offset;

  // twiddle index k of tab(k), conjugated in the forward direction
  assign low_bits = lane_group & ((9'd1 << low) - 9'd1);
  assign block = lane_group >> low;

  always_comb begin
    if (inverse_q) begin
      case (lane_kind)
        OP_B1: twiddle_next = 8'(low_bits << (4'd7 - low));
        OP_B2: twiddle_next = 8'((low_bits | span_small) << (4'd7 - low));
        default: twiddle_next = 8'(low_bits << (4'd8 - low));
      endcase
    end else begin
      case (lane_kind)
        OP_B1: twiddle_next = reverse8(8'(block << 1));
        OP_B2: twiddle_next = reverse8(8'((block << 1) | 9'd1));
        default: twiddle_next = reverse8(8'(block));
      endcase
    end
  end

  // slot pipeline: stage 1, then memory 0 events, then memory 1 events
  slot_t      slot_1;
  slot_t      slot_a;
  slot_t      slot_b;
  logic [8:0] addr_1;
  logic [8:0] addr_a;
  logic [8:0] addr_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_1 <= '0;
      slot_a <= '0;
      slot_b <= '0;
      addr_1 <= '0;
      addr_a <= '0;
      addr_b <= '0;
    end else begin
      slot_1 <= slot_next;
      slot_a <= slot_1;
      slot_b <= slot_a;
      addr_1 <= addr_next;
      addr_a <= addr_1;
      addr_b <= addr_a;
    end
  end

  // twiddle pipeline
  // Memory 1 issues one cycle after memory 0 with the same twiddle, and
  // twiddle_a reloads only for the next memory 0 issue, two cycles on.
  logic        clk_twiddle_1;
  logic        clk_twiddle_a;
  logic [7:0]  twiddle_index_1;
  logic [15:0] table_cosine;
  logic [15:0] table_sine;
  logic [31:0] twiddle_rom;
  logic [31:0] twiddle_a;

  fde_clock_gate u_gate_twiddle_1 (
    .clk       (clk),
    .enable    (slot_next.issue),
    .scan_mode (scan_mode),
    .gated_clk (clk_twiddle_1)
  );

  fde_clock_gate u_gate_twiddle_a (
    .clk       (clk),
    .enable    (slot_1.issue),
    .scan_mode (scan_mode),
    .gated_clk (clk_twiddle_a)
  );

  always_ff @(posedge clk_twiddle_1 or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_index_1 <= '0;
    end else begin
      twiddle_index_1 <= twiddle_next;
    end
  end

  fde_phasor_rom u_twiddle_rom (
    .index  ({1'b0, twiddle_index_1}),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  // the forward transform takes conj(tab(k)); sin is 0 to 32767 here
  assign twiddle_rom = {inverse_q ? table_sine : -table_sine, table_cosine};

  always_ff @(posedge clk_twiddle_a or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_a <= '0;
    end else begin
      twiddle_a <= twiddle_rom;
    end
  end

  // block floating point
  logic [1:0] shift_first;
  logic [1:0] shift_second;
  logic [3:0] exponent_sum;
  logic [15:0] peak_running;
  logic [15:0] lane_peak [2];
  logic       pass_end_1;
  logic       pass_end_2;
  logic       final_end_1;
  logic       final_end_2;
  logic [1:0] pass_shift;

  // S = clamp(bitlen(P) - 12, 0, 3)
  always_comb begin
    if (peak_running[15:14] != 2'b00) begin
      pass_shift = 2'd3;
    end else if (peak_running[13]) begin
      pass_shift = 2'd2;
    end else if (peak_running[12]) begin
      pass_shift = 2'd1;
    end else begin
      pass_shift = 2'd0;
    end
  end

  // the last results of a pass reach peak_running two cycles after its count ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_end_1 <= 1'b0;
      pass_end_2 <= 1'b0;
      final_end_1 <= 1'b0;
      final_end_2 <= 1'b0;
    end else begin
      pass_end_1 <= running && last_count;
      pass_end_2 <= pass_end_1;
      final_end_1 <= running && last_count && last_pass;
      final_end_2 <= final_end_1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_first <= '0;
      shift_second <= '0;
      exponent_sum <= '0;
    end else if (start) begin
      shift_first <= FIRST_SHIFT;
      shift_second <= '0;
      exponent_sum <= 4'(FIRST_SHIFT);
    end else if (pass_end_2 && !final_end_2) begin
      shift_first <= pass_shift - (pass_shift >> 1);
      shift_second <= pass_shift >> 1;
      exponent_sum <= exponent_sum + 4'(pass_shift);
    end
  end

  // peak of the written results, measured on the lane outputs of live writes
  logic [1:0] peak_active;
  logic       peak_sample;

  assign peak_sample = (slot_a.write && !slot_a.write_from_z) || (slot_b.write && !slot_b.write_from_z);
  assign peak_active = (slot_a.write && !slot_a.write_from_z) ? active_0 : active_1;

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    magnitude = value[15] ? (~value + 16'd1) : value;
  endfunction

  function automatic logic [15:0] larger(input logic [15:0] first, input logic [15:0] second);
    larger = (first > second) ? first : second;
  endfunction

  for (genvar e = 0; e < 2; e++) begin : g_peak
    logic [15:0] result_peak;

    assign result_peak = larger(larger(magnitude(lane_out[e].x0[15:0]), magnitude(lane_out[e].x0[31:16])),
                                larger(magnitude(lane_out[e].x1[15:0]), magnitude(lane_out[e].x1[31:16])));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_peak[e] <= '0;
      end else if (peak_sample && peak_active[e]) begin
        lane_peak[e] <= result_peak;
      end else begin
        lane_peak[e] <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_running <= '0;
    end else if (start || pass_end_2) begin
      peak_running <= '0;
    end else begin
      peak_running <= larger(peak_running, larger(lane_peak[0], lane_peak[1]));
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      exponent <= '0;
      peak <= '0;
    end else begin
      done <= final_end_2;
      if (final_end_2) begin
        exponent <= exponent_sum;
        peak <= peak_running;
      end
    end
  end

  // memory pair data paths, memory 1 one cycle behind memory 0
  logic [63:0] lane_x0;
  logic [63:0] lane_x1;
  logic [63:0] operand_a [2];
  logic [63:0] operand_b [2];
  logic [1:0]  operand_valid [2];
  logic [1:0]  operand_shift [2];
  mem_req_t    request [2];

  assign lane_x0 = {lane_out[1].x0, lane_out[0].x0};
  assign lane_x1 = {lane_out[1].x1, lane_out[0].x1};

  for (genvar m = 0; m < 2; m++) begin : g_memory
    slot_t       slot;
    logic [8:0]  addr;
    logic [1:0]  active;
    logic [63:0] rdata;
    logic [63:0] hold_x;
    logic [63:0] hold_y;
    logic [63:0] hold_z;
    logic        load_x;
    logic        load_y;
    logic        load_z;
    logic        clk_x;
    logic        clk_y;
    logic        clk_z;
    mem_req_t    memory_request;

    assign slot = (m == 0) ? slot_a : slot_b;
    assign addr = (m == 0) ? addr_a : addr_b;
    assign active = (m == 0) ? active_0 : active_1;
    always_comb begin
      if (pair_q) begin
        rdata = mem_rdata[(m == 0) ? MEM_WK0 : MEM_WK1];
      end else if (bank_q) begin
        rdata = mem_rdata[(m == 0) ? MEM_RX2 : MEM_RX3];
      end else begin
        rdata = mem_rdata[(m == 0) ? MEM_RX0 : MEM_RX1];
      end
    end

    assign load_x = slot.x_from_x1;
    assign load_y = slot.y_from_x0 || slot.y_from_x1;
    assign load_z = slot.z_from_rdata || slot.z_from_lane;

    fde_clock_gate u_gate_x (
      .clk       (clk),
      .enable    (load_x),
      .scan_mode (scan_mode),
      .gated_clk (clk_x)
    );

    fde_clock_gate u_gate_y (
      .clk       (clk),
      .enable    (load_y),
      .scan_mode (scan_mode),
      .gated_clk (clk_y)
    );

    fde_clock_gate u_gate_z (
      .clk       (clk),
      .enable    (load_z),
      .scan_mode (scan_mode),
      .gated_clk (clk_z)
    );

    always_ff @(posedge clk_x or negedge rst_n) begin
      if (!rst_n) begin
        hold_x <= '0;
      end else begin
        hold_x <= lane_x1;
      end
    end

    always_ff @(posedge clk_y or negedge rst_n) begin
      if (!rst_n) begin
        hold_y <= '0;
      end else if (slot.y_from_x0) begin
        hold_y <= lane_x0;
      end else begin
        hold_y <= lane_x1;
      end
    end

    always_ff @(posedge clk_z or negedge rst_n) begin
      if (!rst_n) begin
        hold_z <= '0;
      end else if (slot.z_from_rdata) begin
        hold_z <= rdata;
      end else begin
        hold_z <= lane_x1;
      end
    end

    assign operand_valid[m] = slot.issue ? active : 2'b00;
    assign operand_shift[m] = slot.second_stage ? shift_second : shift_first;
    always_comb begin
      case (slot.a_source)
        A_Y: operand_a[m] = hold_y;
        A_X: operand_a[m] = hold_x;
        default: operand_a[m] = hold_z;
      endcase
    end

    always_comb begin
      case (slot.b_source)
        B_LANE: operand_b[m] = lane_x0;
        B_Y: operand_b[m] = hold_y;
        default: operand_b[m] = rdata;
      endcase
    end

    // Icarus 13 cannot assign a member of an unpacked array element, so the
    // request is built whole and then stored
    always_comb begin
      memory_request.en = (slot.read || slot.write) && (active != 2'b00);
      memory_request.we = slot.write;
      memory_request.addr = addr;
      memory_request.wdata = slot.write_from_z ? hold_z : lane_x0;
      memory_request.wmask = slot.write ? active : 2'b00;
    end

    assign request[m] = memory_request;
  end

  // the six memories of the three pairs share one request each way, and
  // only en tells them apart
  logic select_rx_0;
  logic select_rx_1;

  assign select_rx_0 = !pair_q && !bank_q;
  assign select_rx_1 = !pair_q && bank_q;

  // Icarus 13 aborts on a member read of an unpacked array element, so
  // whole elements go through this function
  function automatic mem_req_t select_request(input mem_req_t request_in, input logic select);
    select_request = request_in;
    select_request.en = request_in.en && select;
  endfunction

  always_comb begin
    mem_req = '0;
    mem_req[MEM_RX0] = select_request(request[0], select_rx_0);
    mem_req[MEM_RX1] = select_request(request[1], select_rx_0);
    mem_req[MEM_RX2] = select_request(request[0], select_rx_1);
    mem_req[MEM_RX3] = select_request(request[1], select_rx_1);
    mem_req[MEM_WK0] = select_request(request[0], pair_q);
    mem_req[MEM_WK1] = select_request(request[1], pair_q);
  end

  // lanes: memory 0 issues in even cycles, memory 1 in odd ones
  logic     from_1;
  lane_in_t lane_operation;

  // the lanes and the twiddle register are shared on this alternation
  assert property (@(posedge clk) disable iff (!rst_n) !(slot_a.issue && slot_b.issue));
  assert property (@(posedge clk) disable iff (!rst_n) !(slot_a.issue && slot_1.issue));

  assign from_1 = slot_b.issue;

  // Icarus 13 cannot assign a member of a packed array element at a loop
  // index, so each lane's input is built whole and then stored
  always_comb begin
    for (int e = 0; e < LANES; e++) begin
      lane_operation = '0;
      lane_operation.mode = LANE_BFLY;
      if (e < 2) begin
        lane_operation.valid = operand_valid[0][e] || operand_valid[1][e];
        lane_operation.a = from_1 ? operand_a[1][32 * e +: 32] : operand_a[0][32 * e +: 32];
        lane_operation.b = from_1 ? operand_b[1][32 * e +: 32] : operand_b[0][32 * e +: 32];
        lane_operation.w = twiddle_a;
        lane_operation.shift = from_1 ? operand_shift[1] : operand_shift[0];
      end
      lane_in[e] = lane_operation;
    end
  end

endmodule
