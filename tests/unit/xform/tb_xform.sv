module tb_xform;

  import fde_pkg::*;

  parameter int LANES = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic done;
  logic inverse;
  logic pair;
  logic bank;
  logic [2:0] elements;
  logic [3:0] exponent;
  logic [15:0] peak;

  mem_req_t  [NUM_MEMS-1:0] mem_req;
  mem_data_t [NUM_MEMS-1:0] mem_rdata;
  lane_in_t  [LANES-1:0]    lane_in;
  lane_out_t [LANES-1:0]    lane_out;

  always #5 clk = !clk;

  fde_xform #(.LANES(LANES)) u_xform (
    .clk       (clk),
    .rst_n     (rst_n),
    .inhibit   (1'b0),
    .scan_mode (1'b0),
    .start     (start),
    .done      (done),
    .inverse   (inverse),
    .pair      (pair),
    .bank      (bank),
    .elements  (elements),
    .exponent  (exponent),
    .peak      (peak),
    .mem_req   (mem_req),
    .mem_rdata (mem_rdata),
    .lane_in   (lane_in),
    .lane_out  (lane_out)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    fde_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_mode (1'b0),
      .lane_in   (lane_in[i]),
      .lane_out  (lane_out[i])
    );
  end

  // memory model with the slice timing: input register, macro, capture register
  logic [63:0] memory [NUM_MEMS][MEM_WORDS];
  mem_req_t    request_q [NUM_MEMS];
  logic [63:0] macro_out [NUM_MEMS];
  logic        read_q [NUM_MEMS];

  for (genvar i = 0; i < NUM_MEMS; i++) begin : g_memory
    always_ff @(posedge clk) begin
      request_q[i] <= mem_req[i];
      read_q[i] <= request_q[i].en && !request_q[i].we;
      if (request_q[i].en && !request_q[i].we) begin
        macro_out[i] <= memory[i][request_q[i].addr];
      end
      if (request_q[i].en && request_q[i].we) begin
        if (request_q[i].wmask[0]) begin
          memory[i][request_q[i].addr][31:0] <= request_q[i].wdata[31:0];
        end
        if (request_q[i].wmask[1]) begin
          memory[i][request_q[i].addr][63:32] <= request_q[i].wdata[63:32];
        end
      end
      if (read_q[i]) begin
        mem_rdata[i] <= macro_out[i];
      end
    end
  end

  // checks on every cycle
  int errors = 0;
  int cycle = 0;
  int start_cycle = 0;
  int done_cycle = 0;
  int pass_start [6];
  int used_memory [2];
  logic [1:0] allowed_mask [2];
  logic [2:0] last_pass = '0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_xform.running && (u_xform.pass != last_pass)) begin
      pass_start[u_xform.pass] <= cycle;
    end
    last_pass <= u_xform.pass;
    for (int i = 0; i < NUM_MEMS; i++) begin
      if (mem_req[i].en) begin
        if (i != used_memory[0] && i != used_memory[1]) begin
          $display("ERROR: cycle %0d request on memory %0d outside the pair", cycle, i);
          errors <= errors + 1;
        end
        if (allowed_mask[(i == used_memory[0]) ? 0 : 1] == 2'b00) begin
          $display("ERROR: cycle %0d request on memory %0d without an active element", cycle, i);
          errors <= errors + 1;
        end
        if (mem_req[i].we && ((mem_req[i].wmask & ~allowed_mask[(i == used_memory[0]) ? 0 : 1]) != 2'b00)) begin
          $display("ERROR: cycle %0d memory %0d write mask %b", cycle, i, mem_req[i].wmask);
          errors <= errors + 1;
        end
      end
    end
    if (LANES > 2 && lane_in[LANES-1].valid) begin
      $display("ERROR: cycle %0d lane %0d used", cycle, LANES - 1);
      errors <= errors + 1;
    end
  end

  string case_path;
  string output_path;
  int    direction;
  int    pair_value;
  int    bank_value;
  int    element_count;
  int    result_file;
  int    busy_after_done;
  int    reset_at;
  int    runs;
  logic [63:0] image [MEM_WORDS];

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case");
    end
    if (!$value$plusargs("out=%s", output_path)) begin
      $fatal(1, "no +out");
    end
    void'($value$plusargs("inverse=%d", direction));
    void'($value$plusargs("pair=%d", pair_value));
    void'($value$plusargs("bank=%d", bank_value));
    void'($value$plusargs("elements=%d", element_count));
    for (int i = 0; i < NUM_MEMS; i++) begin
      $readmemh($sformatf("%s/memory_%0d.memh", case_path, i), image);
      for (int address = 0; address < MEM_WORDS; address++) begin
        memory[i][address] = image[address];
      end
    end
    inverse = direction[0];
    pair = pair_value[0];
    bank = bank_value[0];
    elements = element_count[2:0];
    if (pair) begin
      used_memory[0] = MEM_WK0;
      used_memory[1] = MEM_WK1;
    end else begin
      used_memory[0] = bank ? MEM_RX2 : MEM_RX0;
      used_memory[1] = bank ? MEM_RX3 : MEM_RX1;
    end
    allowed_mask[0] = {element_count >= 2, element_count >= 1};
    allowed_mask[1] = {element_count >= 4 && !pair, element_count >= 3};
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // a reset in mid-transform, then the memories as they were and a new start
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat (reset_at) @(negedge clk);
      rst_n = 1'b0;
      @(negedge clk);
      for (int i = 0; i < NUM_MEMS; i++) begin
        if (mem_req[i].en || done) begin
          $display("ERROR: request or done in reset");
          errors = errors + 1;
        end
      end
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
      repeat (3) @(negedge clk);
      for (int i = 0; i < NUM_MEMS; i++) begin
        $readmemh($sformatf("%s/memory_%0d.memh", case_path, i), image);
        for (int address = 0; address < MEM_WORDS; address++) begin
          memory[i][address] = image[address];
        end
      end
    end

    // a chained case starts the second transform, in the other direction, in
    // the cycle after the first one's done
    runs = $test$plusargs("chain") ? 2 : 1;
    for (int run = 0; run < runs; run++) begin
      start = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      start = 1'b0;
      inverse = !inverse;
      pair = !pair;
      elements = 3'd0;
      while (!done) begin
        @(negedge clk);
        if (cycle - start_cycle > 20000) begin
          $fatal(1, "no done");
        end
      end
      inverse = !direction[0];
      pair = pair_value[0];
      elements = element_count[2:0];
    end
    done_cycle = cycle;
    // done is one cycle; every request must have ended by then
    busy_after_done = 0;
    repeat (8) begin
      @(negedge clk);
      for (int i = 0; i < NUM_MEMS; i++) begin
        if (mem_req[i].en || done) begin
          busy_after_done = busy_after_done + 1;
        end
      end
    end
    if (busy_after_done != 0) begin
      $display("ERROR: %0d requests or done pulses after done", busy_after_done);
      errors = errors + 1;
    end
    for (int i = 0; i < NUM_MEMS; i++) begin
      for (int address = 0; address < MEM_WORDS; address++) begin
        image[address] = memory[i][address];
      end
      $writememh($sformatf("%s/memory_%0d.memh", output_path, i), image);
    end
    result_file = $fopen($sformatf("%s/result.txt", output_path), "w");
    $fdisplay(result_file, "exponent %0d", exponent);
    $fdisplay(result_file, "peak %0d", peak);
    $fdisplay(result_file, "cycles %0d", done_cycle - start_cycle);
    pass_start[0] = start_cycle;
    pass_start[5] = done_cycle;
    for (int p = 0; p < 5; p++) begin
      $fdisplay(result_file, "pass%0d_cycles %0d", p, pass_start[p + 1] - pass_start[p]);
    end
    $fdisplay(result_file, "errors %0d", errors);
    $fclose(result_file);
    $finish;
  end

endmodule
