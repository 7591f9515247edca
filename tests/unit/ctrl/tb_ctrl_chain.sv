`timescale 1ps/1ps

module tb_ctrl_chain;

  import fde_pkg::*;

  localparam int CORE_HIGH = 4348;
  localparam int CORE_LOW = 4347;
  localparam int SMP_HALF = 10000;
  localparam int CP = 5;
  localparam int USERS = 3;
  localparam int BLOCKS = 6;
  localparam int MARKED_BLOCK = 3;
  localparam int SHORT_LENGTH = 4000;
  // 36,000 core cycles are exactly 15,651 sample cycles
  localparam int SPACING_SMP = 15651;

  logic smp_clk;
  logic clk;
  logic rst_n;
  logic smp_valid;
  logic [7:0] smp_data;

  logic fifo_valid;
  logic [7:0] fifo_byte;
  logic fifo_sop;
  logic fifo_ovf;
  logic fifo_eop;
  logic fifo_read;
  mem_req_t [NUM_MEMS-1:0] framer_req;
  logic blk_event;
  logic blk_bank;
  blk_cfg_t blk_cfg;
  logic blk_frame_err;
  logic blk_dropped;
  logic [3:0] blk_age;
  logic blk_accepted;

  logic xform_start;
  logic xform_done;
  logic xform_inverse;
  logic xform_pair;
  logic [2:0] xform_elements;
  logic [3:0] xform_exponent;
  logic [15:0] xform_peak;
  logic solver_start;
  logic solver_done;
  logic decide_start_slice;
  logic decide_done_slice;
  logic decide_start_update;
  logic decide_done_update;
  logic bank;
  logic [1:0] users;
  logic [15:0] noise_var;
  logic [3:0] kp_shift;
  logic [3:0] ki_shift;
  logic [3:0] update_shift;
  logic training;
  logic loop_freeze;
  logic clear_loops;
  logic buf_sel;
  logic [3:0] exp_rx;
  logic [3:0] exp_time;
  logic [15:0] peak_time;
  logic [3:0] exp_dec;
  mem_req_t [NUM_MEMS-1:0] xform_req;
  mem_req_t [NUM_MEMS-1:0] solver_req;
  mem_req_t [NUM_MEMS-1:0] decide_req;
  mem_req_t [NUM_MEMS-1:0] sym_req;
  mem_req_t [NUM_MEMS-1:0] slice_req;
  logic [NUM_MEMS-1:0] sym_gnt;
  mem_data_t [NUM_MEMS-1:0] mem_rdata;
  phase_t phase;
  logic frame_req;
  logic frame_buf;
  logic [1:0] frame_users;
  logic frame_err;
  logic frame_zero;
  logic busy;
  logic mmse;
  logic sym_clk;
  logic sym_valid;
  logic sym_start;
  logic sym_err;
  logic [7:0] sym_data;

  fde_smp_rx u_smp_rx (
    .smp_clk   (smp_clk),
    .smp_rst_n (rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .clk       (clk),
    .rst_n     (rst_n),
    .fifo_valid(fifo_valid),
    .fifo_byte (fifo_byte),
    .fifo_sop  (fifo_sop),
    .fifo_ovf  (fifo_ovf),
    .fifo_eop  (fifo_eop),
    .fifo_read (fifo_read)
  );

  fde_framer u_framer (
    .clk          (clk),
    .rst_n        (rst_n),
    .inhibit      (1'b0),
    .fifo_valid   (fifo_valid),
    .fifo_byte    (fifo_byte),
    .fifo_sop     (fifo_sop),
    .fifo_ovf     (fifo_ovf),
    .fifo_eop     (fifo_eop),
    .fifo_read    (fifo_read),
    .mem_req      (framer_req),
    .blk_event    (blk_event),
    .blk_bank     (blk_bank),
    .blk_cfg      (blk_cfg),
    .blk_frame_err(blk_frame_err),
    .blk_dropped  (blk_dropped),
    .blk_age      (blk_age),
    .blk_accepted (blk_accepted)
  );

  logic inhibit;
  assign inhibit = 1'b0;

  fde_seq u_seq (.*);

  fde_sym_tx u_sym_tx (
    .clk        (clk),
    .rst_n      (rst_n),
    .inhibit    (1'b0),
    .frame_req  (frame_req),
    .frame_buf  (frame_buf),
    .frame_users(frame_users),
    .frame_err  (frame_err),
    .frame_zero (frame_zero),
    .mem_req    (sym_req),
    .mem_gnt    (sym_gnt),
    .mem_rdata  (mem_rdata),
    .sym_clk    (sym_clk),
    .sym_valid  (sym_valid),
    .sym_start  (sym_start),
    .sym_err    (sym_err),
    .sym_data   (sym_data)
  );

  // clocks
  int smp_offset;

  initial begin
    clk = 1'b0;
    forever begin
      #CORE_LOW;
      clk = 1'b1;
      #CORE_HIGH;
      clk = 1'b0;
    end
  end

  initial begin
    smp_clk = 1'b0;
    if (!$value$plusargs("smp_offset=%d", smp_offset)) begin
      smp_offset = 1;
    end
    #smp_offset;
    forever begin
      #SMP_HALF;
      smp_clk = ~smp_clk;
    end
  end

  // memories: input register, macro, capture register
  logic [63:0] memory [NUM_MEMS][MEM_WORDS];
  mem_req_t [NUM_MEMS-1:0] input_register;
  logic [NUM_MEMS-1:0] read_done;
  mem_data_t [NUM_MEMS-1:0] macro_out;

  always @(posedge clk) begin
    for (int m = 0; m < NUM_MEMS; m++) begin
      if (input_register[m].en && input_register[m].we) begin
        if (input_register[m].wmask[0]) begin
          memory[m][input_register[m].addr][31:0] <= input_register[m].wdata[31:0];
        end
        if (input_register[m].wmask[1]) begin
          memory[m][input_register[m].addr][63:32] <= input_register[m].wdata[63:32];
        end
      end
      read_done[m] <= input_register[m].en && !input_register[m].we;
      if (input_register[m].en && !input_register[m].we) begin
        macro_out[m] <= memory[m][input_register[m].addr];
      end
      if (read_done[m]) begin
        mem_rdata[m] <= macro_out[m];
      end
    end
    input_register <= slice_req;
  end

  // engine models; the slicer writes a pattern of the block into its decision buffer
  int block_number;
  int engine_left;
  int engine_cycle;
  phase_t engine_phase;

  function automatic logic [31:0] pattern(input int block, input int buffer, input int user, input int index);
    return 32'(block * 1000003 + buffer * 7919 + user * 104729 + index * 2654435761);
  endfunction

  always @(posedge clk) begin
    #1;
    xform_done = 1'b0;
    solver_done = 1'b0;
    decide_done_slice = 1'b0;
    decide_done_update = 1'b0;
    decide_req = '0;
    xform_req = '0;
    solver_req = '0;
    xform_exponent = 4'd6;
    xform_peak = 16'd3000;
    if (xform_start || solver_start || decide_start_slice || decide_start_update) begin
      engine_phase = phase;
      engine_cycle = 0;
      case (phase)
        PH_FFT_RX: engine_left = 5200;
        PH_MMSE: engine_left = 9300;
        PH_IFFT: engine_left = 5200;
        PH_SLICE: engine_left = 1600;
        PH_FFT_DEC: engine_left = 5200;
        default: engine_left = 6200;
      endcase
    end
    if (engine_left > 0) begin
      if ((engine_phase == PH_SLICE) && (engine_cycle < 32 * USERS)) begin
        decide_req[MEM_WK1].en = 1'b1;
        decide_req[MEM_WK1].we = 1'b1;
        decide_req[MEM_WK1].addr = 9'(128 * int'(buf_sel) + engine_cycle);
        decide_req[MEM_WK1].wdata = {pattern(block_number - 1, int'(buf_sel), engine_cycle / 32, engine_cycle % 32), 32'h0};
        decide_req[MEM_WK1].wmask = 2'b10;
      end
      // the solver holds wk1 for long stretches, as the formatter's reads may meet it
      if ((engine_phase == PH_MMSE) && (engine_cycle % 40 < 20)) begin
        solver_req[MEM_WK1].en = 1'b1;
        solver_req[MEM_WK1].addr = 9'(engine_cycle);
      end
      engine_cycle++;
      engine_left--;
      if (engine_left == 0) begin
        case (engine_phase)
          PH_MMSE: solver_done = 1'b1;
          PH_SLICE: decide_done_slice = 1'b1;
          PH_UPDATE: decide_done_update = 1'b1;
          default: xform_done = 1'b1;
        endcase
      end
    end
  end

  always @(posedge clk) begin
    if (blk_accepted) begin
      block_number++;
    end
  end

  // pin timing
  int core_edges;
  int t_last [$];
  int errors;
  int frames;
  int words;
  int frame_block;
  logic frame_buffer;
  logic last_sym_clk;
  int latency_min;
  int latency_max;
  logic marked_frame;

  int formatter_waits;

  always @(posedge clk) begin
    core_edges++;
    if (sym_req[MEM_WK1].en && !sym_gnt[MEM_WK1]) begin
      formatter_waits++;
    end
  end

  always @(posedge clk) begin
    #2;
    if (last_sym_clk && !sym_clk && sym_start) begin
      int latency;
      latency = core_edges - t_last.pop_front();
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency != LATENCY_CYCLES) begin
        $display("ERROR: frame %0d latency %0d", frames, latency);
        errors++;
      end
      marked_frame = (frames == MARKED_BLOCK);
      if (sym_err !== marked_frame) begin
        $display("ERROR: frame %0d sym_err=%0d", frames, sym_err);
        errors++;
      end
      frame_block = frames;
      frame_buffer = 1'(frames);
      words = 0;
      frames++;
    end
    if (last_sym_clk && !sym_clk && sym_valid) begin
      logic [31:0] element;
      logic [7:0] word;
      element = pattern(frame_block, int'(frame_buffer), words / 128, (words % 128) / 4);
      word = marked_frame ? 8'h00 : element[8 * (words % 4) +: 8];
      if (sym_data !== word) begin
        if (errors < 10) begin
          $display("ERROR: frame %0d word %0d is %02x, expected %02x", frame_block, words, sym_data, word);
        end
        errors++;
      end
      words++;
    end
    last_sym_clk = sym_clk;
  end

  // stimulus: the last byte of block k is sampled SPACING_SMP * k cycles after the first
  int smp_cycle;
  int first_last;
  logic smp_data_is_last;

  // T_last is the first core edge after the sample edge of the last byte
  always @(posedge smp_clk) begin
    smp_cycle++;
    if (smp_valid && smp_data_is_last) begin
      t_last.push_back(core_edges + 1);
    end
  end

  task automatic send_byte(input logic [7:0] value, input logic last);
    @(negedge smp_clk);
    smp_valid = 1'b1;
    smp_data = value;
    smp_data_is_last = last;
  endtask

  task automatic send_idle(input int cycles);
    repeat (cycles) begin
      @(negedge smp_clk);
      smp_valid = 1'b0;
      smp_data_is_last = 1'b0;
    end
  endtask

  task automatic send_config(input int field, input int value);
    send_byte(8'h3C, 1'b0);
    send_byte(8'(field), 1'b0);
    send_byte(8'(value), 1'b0);
    send_byte(8'(value >> 8), 1'b0);
    send_idle(2);
  endtask

  initial begin
    int length;
    errors = 0;
    frames = 0;
    formatter_waits = 0;
    core_edges = 0;
    smp_cycle = 0;
    block_number = 0;
    engine_left = 0;
    latency_min = 1000000;
    latency_max = 0;
    last_sym_clk = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    smp_data_is_last = 1'b0;
    input_register = '0;
    read_done = '0;
    mem_rdata = '0;
    rst_n = 1'b0;
    #300000;
    rst_n = 1'b1;
    send_idle(10);
    send_config(0, USERS);
    send_config(4, CP);
    send_idle(100);

    first_last = smp_cycle + 20000;
    for (int k = 0; k < BLOCKS; k++) begin
      length = (k == MARKED_BLOCK) ? SHORT_LENGTH : 16 * (CP + 512);
      send_idle(first_last + SPACING_SMP * k - smp_cycle - length - 1);
      send_byte(8'hA5, 1'b0);
      for (int i = 0; i < length; i++) begin
        send_byte(8'($urandom_range(0, 255)), i == length - 1);
      end
      send_idle(1);
    end
    send_idle(30000);

    if (frames != BLOCKS) begin
      $display("ERROR: %0d frames of %0d", frames, BLOCKS);
      errors++;
    end
    $display("chain offset %0d ps: %0d frames, latency %0d to %0d cycles, formatter waited %0d cycles for wk1, %0d errors",
             smp_offset, frames, latency_min, latency_max, formatter_waits, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
