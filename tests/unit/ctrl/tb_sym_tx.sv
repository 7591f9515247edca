`timescale 1ps/1ps

module tb_sym_tx;

  import fde_pkg::*;

  localparam int PERIOD = 8695;

  logic clk;
  logic rst_n;
  logic frame_req;
  logic frame_buf;
  logic [1:0] frame_users;
  logic frame_err;
  logic frame_zero;
  mem_req_t [NUM_MEMS-1:0] mem_req;
  logic [NUM_MEMS-1:0] mem_gnt;
  mem_data_t [NUM_MEMS-1:0] mem_rdata;
  logic sym_clk;
  logic sym_valid;
  logic sym_start;
  logic sym_err;
  logic [7:0] sym_data;

  fde_sym_tx dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .inhibit    (1'b0),
    .frame_req  (frame_req),
    .frame_buf  (frame_buf),
    .frame_users(frame_users),
    .frame_err  (frame_err),
    .frame_zero (frame_zero),
    .mem_req    (mem_req),
    .mem_gnt    (mem_gnt),
    .mem_rdata  (mem_rdata),
    .sym_clk    (sym_clk),
    .sym_valid  (sym_valid),
    .sym_start  (sym_start),
    .sym_err    (sym_err),
    .sym_data   (sym_data)
  );

  logic [31:0] decisions [256];
  int edges;
  int errors;
  int frames_done;
  int max_wait;
  int busy_left;
  int longest_wait;
  int wait_now;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  // memory with an engine that takes wk1 in bursts of up to max_wait cycles
  mem_data_t rdata_pipe [MEM_LATENCY];
  logic [8:0] read_addr_pipe [MEM_LATENCY];
  logic read_pipe [MEM_LATENCY];

  always_comb begin
    mem_gnt = '0;
    mem_gnt[MEM_WK1] = mem_req[MEM_WK1].en && (busy_left == 0);
  end

  always @(posedge clk) begin
    edges++;
    if (busy_left > 0) begin
      busy_left--;
    end else if ($urandom_range(0, 99) < 3) begin
      busy_left = $urandom_range(1, max_wait);
    end
    if (mem_req[MEM_WK1].en && !mem_gnt[MEM_WK1]) begin
      wait_now++;
      if (wait_now > longest_wait) begin
        longest_wait = wait_now;
      end
    end else begin
      wait_now = 0;
    end

    // the engine's own reads change the capture register too
    read_pipe[0] <= mem_gnt[MEM_WK1] || (busy_left > 0);
    read_addr_pipe[0] <= mem_gnt[MEM_WK1] ? mem_req[MEM_WK1].addr : 9'(300 + $urandom_range(0, 200));
    for (int i = 1; i < MEM_LATENCY; i++) begin
      read_pipe[i] <= read_pipe[i - 1];
      read_addr_pipe[i] <= read_addr_pipe[i - 1];
    end
    if (read_pipe[MEM_LATENCY - 2]) begin
      mem_rdata[MEM_WK1] <= {decisions[read_addr_pipe[MEM_LATENCY - 2][7:0]], $urandom};
    end
  end

  // output checks, just after each edge
  logic last_clk;
  logic last_valid;
  logic last_start;
  logic last_err;
  logic [7:0] last_data;
  int phase_length;
  int request_edge;
  int words_seen;
  int word_edge;
  int expected_words;
  logic expected_err;
  logic expected_zero;
  logic expected_buf;
  logic in_frame;
  logic first_phase;

  function automatic logic [7:0] expected_word(input int word);
    int user;
    int index;
    logic [31:0] element;
    user = word / 128;
    index = word % 128;
    element = decisions[128 * int'(expected_buf) + 32 * user + index / 4];
    return expected_zero ? 8'h00 : element[8 * (index % 4) +: 8];
  endfunction

  always @(posedge clk) begin
    #1;
    if (rst_n) begin
      // divider: high for exactly 2 cycles, low for 2 to 5
      if (sym_clk != last_clk) begin
        if (last_clk && (phase_length != 2)) begin
          $display("ERROR: edge %0d: sym_clk high for %0d cycles", edges, phase_length);
          errors++;
        end
        if (!last_clk && !first_phase && ((phase_length < 2) || (phase_length > 5) || (in_frame && (phase_length != 2)))) begin
          $display("ERROR: edge %0d: sym_clk low for %0d cycles", edges, phase_length);
          errors++;
        end
        phase_length = 1;
        first_phase = 1'b0;
      end else begin
        phase_length++;
      end

      // outputs change only where sym_clk falls
      if ({sym_valid, sym_start, sym_err, sym_data} != {last_valid, last_start, last_err, last_data}) begin
        if (!(last_clk && !sym_clk)) begin
          $display("ERROR: edge %0d: outputs changed while sym_clk did not fall", edges);
          errors++;
        end
      end

      // frame contents and latency
      if (last_clk && !sym_clk) begin
        if (sym_start) begin
          if (in_frame || !sym_valid) begin
            $display("ERROR: edge %0d: start inside a frame or without valid", edges);
            errors++;
          end
          if (edges - request_edge != FRAME_LEAD) begin
            $display("ERROR: first word launched %0d edges after the request", edges - request_edge);
            errors++;
          end
          in_frame = 1'b1;
          words_seen = 0;
        end
        if (in_frame) begin
          if (!sym_valid || (sym_err !== expected_err) || (sym_data !== expected_word(words_seen))) begin
            $display("ERROR: edge %0d word %0d: valid=%0d err=%0d data=%02x, expected err=%0d data=%02x",
                     edges, words_seen, sym_valid, sym_err, sym_data, expected_err, expected_word(words_seen));
            errors++;
          end
          if ((words_seen > 0) && sym_start) begin
            $display("ERROR: start on word %0d", words_seen);
            errors++;
          end
          words_seen++;
          if (words_seen == expected_words) begin
            in_frame = 1'b0;
            frames_done++;
          end
        end else if (sym_valid || sym_err || sym_start || (sym_data != 0)) begin
          $display("ERROR: edge %0d: outputs not low between frames", edges);
          errors++;
        end
      end
    end else if (sym_clk || sym_valid || sym_start || sym_err || (sym_data != 0)) begin
      $display("ERROR: outputs not low in reset");
      errors++;
    end
    last_clk = sym_clk;
    last_valid = sym_valid;
    last_start = sym_start;
    last_err = sym_err;
    last_data = sym_data;
  end

  // inputs change just after an edge, as from the sequencer's flops
  task automatic request(input logic buffer, input int users, input logic err, input logic zero);
    @(posedge clk);
    #1;
    frame_req <= 1'b1;
    frame_buf <= buffer;
    frame_users <= 2'(users);
    frame_err <= err;
    frame_zero <= zero;
    request_edge = edges;
    expected_buf = buffer;
    expected_words = 128 * users;
    expected_err = err;
    expected_zero = zero;
    @(posedge clk);
    #1;
    frame_req <= 1'b0;
    frame_buf <= 1'b0;
    frame_users <= '0;
    frame_err <= 1'b0;
    frame_zero <= 1'b0;
  endtask

  initial begin
    errors = 0;
    edges = 0;
    frames_done = 0;
    longest_wait = 0;
    wait_now = 0;
    busy_left = 0;
    phase_length = 0;
    in_frame = 1'b0;
    first_phase = 1'b1;
    last_clk = 1'b0;
    if (!$value$plusargs("max_wait=%d", max_wait)) begin
      max_wait = 16;
    end
    for (int i = 0; i < 256; i++) begin
      decisions[i] = $urandom;
    end
    for (int i = 0; i < MEM_LATENCY; i++) begin
      read_pipe[i] = 1'b0;
      read_addr_pipe[i] = '0;
    end
    mem_rdata = '0;
    frame_req = 1'b0;
    frame_buf = 1'b0;
    frame_users = '0;
    frame_err = 1'b0;
    frame_zero = 1'b0;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #100;
    rst_n = 1'b1;

    // frames at every phase of the divider, all user counts, both buffers
    for (int n = 0; n < 24; n++) begin
      repeat ($urandom_range(40, 47)) @(posedge clk);
      request(1'(n), 1 + (n % 3), 1'(n % 5 == 1), 1'(n % 7 == 3));
      repeat (4 * 128 * 3 + 40) @(posedge clk);
    end
    repeat (100) @(posedge clk);

    if (frames_done != 24) begin
      $display("ERROR: %0d of 24 frames seen", frames_done);
      errors++;
    end
    $display("sym_tx max wait %0d: %0d frames, longest read wait %0d cycles, %0d errors",
             max_wait, frames_done, longest_wait, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
