module tb_decide #(
  parameter int LANES = 2
);

  import fde_pkg::*;

  localparam int SCRIPT_WORDS = 1024;
  localparam int SLICE_LIMIT = 1600;
  localparam int UPDATE_LIMIT = 512 * 24 / LANES + 200;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // device
  logic        start_slice;
  logic        done_slice;
  logic        start_update;
  logic        done_update;
  logic        bank;
  logic [1:0]  users;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic [3:0]  update_shift;
  logic        training;
  logic        loop_freeze;
  logic        clear_loops;
  logic        buf_sel;
  logic [3:0]  exp_rx;
  logic [15:0] peak_time;
  logic [3:0]  exp_dec;

  mem_req_t [NUM_MEMS-1:0]  mem_req;
  mem_data_t [NUM_MEMS-1:0] mem_rdata;
  lane_in_t [LANES-1:0]     lane_in;
  lane_out_t [LANES-1:0]    lane_out;

  fde_decide #(.LANES(LANES)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .inhibit      (1'b0),
    .scan_mode    (1'b0),
    .start_slice  (start_slice),
    .done_slice   (done_slice),
    .start_update (start_update),
    .done_update  (done_update),
    .bank         (bank),
    .users        (users),
    .kp_shift     (kp_shift),
    .ki_shift     (ki_shift),
    .update_shift (update_shift),
    .training     (training),
    .loop_freeze  (loop_freeze),
    .clear_loops  (clear_loops),
    .buf_sel      (buf_sel),
    .exp_rx       (exp_rx),
    .peak_time    (peak_time),
    .exp_dec      (exp_dec),
    .mem_req      (mem_req),
    .mem_rdata    (mem_rdata),
    .lane_in      (lane_in),
    .lane_out     (lane_out)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fde_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_mode (1'b0),
      .lane_in   (lane_in[lane]),
      .lane_out  (lane_out[lane])
    );
  end

  // memories with the slice's timing: input register, macro, capture register
  logic [63:0]             store [NUM_MEMS][MEM_WORDS];
  mem_req_t [NUM_MEMS-1:0] input_q;
  logic [NUM_MEMS-1:0]     read_q;
  logic [63:0]             macro_out [NUM_MEMS];

  always_ff @(posedge clk) begin
    input_q <= mem_req;
    for (int m = 0; m < NUM_MEMS; m++) begin
      read_q[m] <= input_q[m].en && !input_q[m].we;
      if (input_q[m].en && input_q[m].we) begin
        if (input_q[m].wmask[0]) begin
          store[m][input_q[m].addr][31:0] <= input_q[m].wdata[31:0];
        end
        if (input_q[m].wmask[1]) begin
          store[m][input_q[m].addr][63:32] <= input_q[m].wdata[63:32];
        end
      end
      if (input_q[m].en && !input_q[m].we) begin
        macro_out[m] <= store[m][input_q[m].addr];
      end
      if (read_q[m]) begin
        mem_rdata[m] <= macro_out[m];
      end
    end
  end

  // accesses by memory, to show which memories each pass touches
  int reads [NUM_MEMS];
  int writes [NUM_MEMS];

  always_ff @(posedge clk) begin
    for (int m = 0; m < NUM_MEMS; m++) begin
      if (mem_req[m].en && mem_req[m].we) begin
        writes[m] <= writes[m] + 1;
      end
      if (mem_req[m].en && !mem_req[m].we) begin
        reads[m] <= reads[m] + 1;
      end
    end
  end

  // a write during the slicing pass touches only wk0 and wk1, a write during
  // the update only the channel memories
  logic slicing;
  logic updating;
  int   errors;

  always_ff @(posedge clk) begin
    for (int m = 0; m < NUM_MEMS; m++) begin
      if (mem_req[m].en && mem_req[m].we) begin
        if (slicing && m != MEM_WK0 && m != MEM_WK1) begin
          $display("ERROR: slicing pass writes memory %0d", m);
          errors <= errors + 1;
        end
        if (updating && (m < MEM_CH0 || m > MEM_CH5)) begin
          $display("ERROR: update writes memory %0d", m);
          errors <= errors + 1;
        end
        if (!slicing && !updating) begin
          $display("ERROR: write to memory %0d outside a pass", m);
          errors <= errors + 1;
        end
      end
    end
  end

  // script
  logic [31:0] script [SCRIPT_WORDS];
  logic [63:0] image [MEM_WORDS];
  string       case_dir;
  string       out_dir;
  int          max_slice;
  int          max_update;

  task automatic run_pass(input bit update, output int cycles);
    cycles = 0;
    if (update) begin
      updating = 1'b1;
      start_update = 1'b1;
    end else begin
      slicing = 1'b1;
      start_slice = 1'b1;
    end
    @(posedge clk);
    #1;
    start_update = 1'b0;
    start_slice = 1'b0;
    cycles = 1;
    while (!(update ? done_update : done_slice)) begin
      @(posedge clk);
      #1;
      cycles++;
      if (cycles > (update ? UPDATE_LIMIT : SLICE_LIMIT)) begin
        $display("ERROR: pass without done after %0d cycles", cycles);
        errors++;
        break;
      end
    end
    // the last write leaves the request register in the cycle of done
    repeat (4) begin
      @(posedge clk);
      #1;
    end
    slicing = 1'b0;
    updating = 1'b0;
  endtask

  initial begin
    int pc;
    int cycles;
    logic [31:0] word;
    errors = 0;
    max_slice = 0;
    max_update = 0;
    slicing = 1'b0;
    updating = 1'b0;
    for (int m = 0; m < NUM_MEMS; m++) begin
      reads[m] = 0;
      writes[m] = 0;
    end
    if (!$value$plusargs("case=%s", case_dir) || !$value$plusargs("out=%s", out_dir)) begin
      $display("ERROR: +case and +out are needed");
      $finish;
    end
    $readmemh({case_dir, "/script.memh"}, script);

    rst_n = 1'b0;
    start_slice = 1'b0;
    start_update = 1'b0;
    clear_loops = 1'b0;
    bank = 1'b0;
    users = 2'd3;
    kp_shift = 4'd4;
    ki_shift = 4'd9;
    update_shift = 4'd3;
    training = 1'b0;
    loop_freeze = 1'b0;
    buf_sel = 1'b0;
    exp_rx = 4'd0;
    exp_dec = 4'd0;
    peak_time = 16'd0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    pc = 0;
    forever begin
      word = script[pc];
      pc++;
      case (word[31:28])
        4'h1: begin
          $readmemh($sformatf("%s/load_%0d_%0d.memh", case_dir, word[27:4], word[3:0]), image);
          for (int k = 0; k < MEM_WORDS; k++) begin
            store[word[3:0]][k] = image[k];
          end
        end
        4'h2: begin
          users = word[25:24];
          training = word[23];
          loop_freeze = word[22];
          buf_sel = word[21];
          kp_shift = word[19:16];
          ki_shift = word[15:12];
          peak_time = script[pc][15:0];
          pc++;
          run_pass(1'b0, cycles);
          $display("slice users %0d: %0d cycles", users, cycles);
          if (cycles > max_slice) begin
            max_slice = cycles;
          end
        end
        4'h3: begin
          users = word[25:24];
          bank = word[23];
          update_shift = word[19:16];
          exp_rx = word[15:12];
          exp_dec = word[11:8];
          run_pass(1'b1, cycles);
          $display("update users %0d: %0d cycles", users, cycles);
          if (cycles > max_update) begin
            max_update = cycles;
          end
        end
        4'h4: begin
          clear_loops = 1'b1;
          @(posedge clk);
          #1;
          clear_loops = 1'b0;
        end
        4'h5: begin
          for (int m = 0; m < NUM_MEMS; m++) begin
            for (int k = 0; k < MEM_WORDS; k++) begin
              image[k] = store[m][k];
            end
            $writememh($sformatf("%s/dump_%0d_%0d.memh", out_dir, word[27:4], m), image);
          end
        end
        default: begin
          break;
        end
      endcase
    end

    for (int m = 0; m < NUM_MEMS; m++) begin
      $display("memory %0d: %0d reads, %0d writes", m, reads[m], writes[m]);
    end
    $display("FIGURE slice_cycles %0d", max_slice);
    $display("FIGURE update_cycles %0d", max_update);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH DONE");
    end
    $finish;
  end

endmodule
