module solver_tb;

  import fde_pkg::*;

  parameter int LANES = 2;

  logic clk;
  logic rst_n;
  logic scan_mode;
  logic start;
  logic done;
  logic bank;
  logic [1:0] users;
  logic [15:0] noise_var;
  logic [3:0] exp_rx;
  mem_req_t [NUM_MEMS-1:0] mem_req;
  mem_data_t [NUM_MEMS-1:0] mem_rdata;
  lane_in_t [LANES-1:0] lane_in;
  lane_out_t [LANES-1:0] lane_out;

  string case_name;
  string next_name;
  int writes;
  int done_pulses;
  logic [63:0] image [NUM_MEMS * MEM_WORDS];
  logic [31:0] params [4];
  logic [63:0] expect_words [2 * MEM_WORDS];
  int errors;
  int cycles;
  int first_write;
  int last_write;
  int bad_writes;

  solver_mem_model u_mem (
    .clk(clk),
    .rst_n(rst_n),
    .mem_req(mem_req),
    .mem_rdata(mem_rdata)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fde_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_mode(scan_mode),
      .lane_in(lane_in[l]),
      .lane_out(lane_out[l])
    );
  end

  fde_solver #(.LANES(LANES)) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .inhibit(1'b0),
    .scan_mode(scan_mode),
    .start(start),
    .done(done),
    .bank(bank),
    .users(users),
    .noise_var(noise_var),
    .exp_rx(exp_rx),
    .mem_req(mem_req),
    .mem_rdata(mem_rdata),
    .lane_in(lane_in),
    .lane_out(lane_out)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // write rules of the phase
  always @(posedge clk) begin
    if (rst_n) begin
      for (int m = 0; m < NUM_MEMS; m++) begin
        if (mem_req[m].en && mem_req[m].we) begin
          if (first_write < 0) begin
            first_write = cycles;
          end
          writes++;
          last_write = cycles;
          if (m != MEM_WK0 && m != MEM_WK1) begin
            $display("ERROR write to memory %0d", m);
            bad_writes++;
          end
          if (m == MEM_WK0 && mem_req[m].wmask != 2'b11) begin
            $display("ERROR wk0 write mask %b", mem_req[m].wmask);
            bad_writes++;
          end
          if (m == MEM_WK1 && mem_req[m].wmask != 2'b01) begin
            $display("ERROR wk1 write mask %b", mem_req[m].wmask);
            bad_writes++;
          end
        end
        if (mem_req[m].en && !mem_req[m].we && m >= MEM_WK0) begin
          $display("ERROR read of memory %0d", m);
          bad_writes++;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (lane_in[l].valid && lane_in[l].mode != LANE_MAC) begin
          $display("ERROR lane %0d asked for a butterfly", l);
          bad_writes++;
        end
      end
    end
  end

  always @(posedge clk) begin
    cycles++;
    if (done) begin
      done_pulses++;
    end
  end

  // one phase on one case: load, start, wait for done, compare every bin
  task automatic run_case(input string name);
    int case_errors;
    case_errors = 0;
    $readmemh({name, ".image.memh"}, image);
    $readmemh({name, ".param.memh"}, params);
    $readmemh({name, ".expect.memh"}, expect_words);
    bank = params[0][0];
    users = params[1][1:0];
    noise_var = params[2][15:0];
    exp_rx = params[3][3:0];

    // inputs, and a pattern in the outputs that the phase must overwrite
    for (int m = 0; m < NUM_MEMS; m++) begin
      for (int a = 0; a < MEM_WORDS; a++) begin
        u_mem.store[m][a] = image[m * MEM_WORDS + a];
      end
    end

    first_write = -1;
    last_write = -1;
    writes = 0;
    done_pulses = 0;
    #1 start = 1'b1;
    cycles = 0;
    @(posedge clk);
    #1 start = 1'b0;
    bank = 1'bx;
    users = 2'bx;
    noise_var = 16'bx;
    exp_rx = 4'bx;
    while (!done && cycles < 20000) begin
      @(posedge clk);
      #1;
    end
    if (!done) begin
      $display("ERROR no done after %0d cycles", cycles);
      case_errors++;
    end
    $display("FIGURE solver_phase_cycles %0d", cycles);
    $display("FIGURE solver_first_write %0d", first_write);
    $display("FIGURE solver_last_write %0d", last_write);
    $display("FIGURE solver_bin_cycles %0.2f", real'(last_write - first_write) / 511.0);
    repeat (20) @(posedge clk);
    if (writes != 2 * MEM_WORDS || done_pulses != 1) begin
      $display("ERROR %0d writes and %0d done pulses", writes, done_pulses);
      case_errors++;
    end

    for (int a = 0; a < MEM_WORDS; a++) begin
      if (u_mem.store[MEM_WK0][a] !== expect_words[a]) begin
        if (case_errors < 10) begin
          $display("ERROR bin %0d wk0 %h expected %h", a, u_mem.store[MEM_WK0][a], expect_words[a]);
        end
        case_errors++;
      end
      if (u_mem.store[MEM_WK1][a] !== expect_words[MEM_WORDS + a]) begin
        if (case_errors < 10) begin
          $display("ERROR bin %0d wk1 %h expected %h", a, u_mem.store[MEM_WK1][a], expect_words[MEM_WORDS + a]);
        end
        case_errors++;
      end
    end
    if (case_errors == 0) begin
      $display("CASE PASS %s", name);
    end else begin
      $display("CASE FAIL %s errors %0d", name, case_errors);
    end
    errors += case_errors;
  endtask

  // a case, then optionally a second one with no reset between
  initial begin
    errors = 0;
    bad_writes = 0;
    cycles = 0;
    rst_n = 1'b0;
    scan_mode = 1'b0;
    start = 1'b0;
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("ERROR no +case given");
      $finish;
    end
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (5) @(posedge clk);
    run_case(case_name);
    if ($value$plusargs("next=%s", next_name)) begin
      repeat (7) @(posedge clk);
      run_case(next_name);
    end
    errors += bad_writes;
    if (errors == 0) begin
      $display("PASS %s", case_name);
    end else begin
      $display("FAIL %s errors %0d", case_name, errors);
    end
    $finish;
  end

endmodule
