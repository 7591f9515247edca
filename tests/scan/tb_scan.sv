module tb_scan;

  localparam int CHAINS = 4;
  localparam int EXTRA = 8;
  localparam real PERIOD_NS = 40.0;

  // chip pins
  logic       core_clk;
  logic       rst_n;
  logic       smp_clk;
  logic       smp_valid;
  logic [7:0] smp_data;
  logic       scan_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  logic       bist_mode;
  wire        sym_clk;
  wire        sym_valid;
  wire        sym_start;
  wire        sym_err;
  wire  [7:0] sym_data;
  wire  [3:0] scan_out;
  wire        bist_done;
  wire        bist_fail;

  fde_chip u_chip (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .smp_clk(smp_clk),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .sym_clk(sym_clk),
    .sym_valid(sym_valid),
    .sym_start(sym_start),
    .sym_err(sym_err),
    .sym_data(sym_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .bist_mode(bist_mode),
    .scan_out(scan_out),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // shift clock, 25 MHz on the core clock pad
  initial begin
    core_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  int length [CHAINS];
  int longest;
  int errors;
  int seed;
  string test;
  string unload_path;
  bit pattern [CHAINS][$];

  // one shift cycle: outputs sampled and inputs set at the falling edge, so the
  // rising edge that follows shifts every chain by one flop
  task automatic shift_cycle(input logic [3:0] bits, output logic [3:0] seen);
    @(negedge core_clk);
    seen = scan_out;
    scan_in = bits;
  endtask

  task automatic reset_chip();
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
  endtask

  // flush: after reset every flop holds 0, so each chain shows exactly its
  // length in zeros before the pattern comes out, unchanged and in order
  task automatic flush();
    logic [3:0] bits;
    logic [3:0] seen;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int i = 0; i < length[chain] + EXTRA; i++) begin
        pattern[chain].push_back(1'($urandom()));
      end
    end
    reset_chip();
    scan_en = 1'b1;
    for (int cycle = 0; cycle <= 2 * longest + EXTRA; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'b0;
      end
      shift_cycle(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain] || cycle >= length[chain] + pattern[chain].size()) begin
          expected = 1'b0;
        end else begin
          expected = pattern[chain][cycle - length[chain]];
        end
        if (seen[chain] !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("FAIL flush chain %0d shift %0d: scan_out %b, expected %b", chain, cycle, seen[chain], expected);
          end
        end
      end
    end
    $display("INFO flush: %0d cycles, lengths %0d %0d %0d %0d, pattern of length + %0d, %0d errors",
             2 * longest + EXTRA + 1, length[0], length[1], length[2], length[3], EXTRA, errors);
  endtask

  // capture: load a known pattern, one capture edge with scan_en low, unload;
  // the unload is written out so that runs from different random start states
  // can be compared, which shows any unknown value in two-state simulation
  task automatic capture();
    logic [3:0] bits;
    logic [3:0] seen;
    int file;
    reset_chip();
    scan_en = 1'b1;
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = ((cycle + chain) % 3) == 0;
      end
      shift_cycle(bits, seen);
    end
    @(negedge core_clk);
    scan_en = 1'b0;
    @(negedge core_clk);
    scan_en = 1'b1;
    file = $fopen(unload_path, "w");
    for (int cycle = 0; cycle < longest; cycle++) begin
      shift_cycle(4'b0000, seen);
      if ($isunknown(seen)) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL capture unload %0d: scan_out %b is unknown", cycle, seen);
        end
      end
      $fdisplay(file, "%b", seen);
    end
    $fclose(file);
    $display("INFO capture: %0d unload cycles written to %s, %0d errors", longest, unload_path, errors);
  endtask

  initial begin
    rst_n = 1'b1;
    smp_clk = 1'b0;
    smp_valid = 1'b0;
    smp_data = 8'h00;
    scan_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = 4'b0000;
    bist_mode = 1'b0;
    errors = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("FAIL no +length%0d", chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test)) begin
      test = "flush";
    end
    if (!$value$plusargs("unload=%s", unload_path)) begin
      unload_path = "unload.txt";
    end

    if (test == "flush") begin
      flush();
    end else if (test == "capture") begin
      capture();
    end else begin
      $display("FAIL unknown test %s", test);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_scan %s", test);
    end else begin
      $display("FAIL tb_scan %s: %0d errors", test, errors);
    end
    $finish;
  end

endmodule
