// Pins, clocks, reset and sample-port driver of fde_chip, shared by the
// benches that run the chip from its pads. It is included in the body of a
// bench module that declares the parameter LANES and the timescale 1ps/1ps.
//
// Clock timing: every time that the sample side sets is a multiple of 5 ps and
// every core_clk edge is 1 ps off that grid, so no core_clk edge ever meets an
// smp_clk edge and T_last is defined for every packet.

  // clocks (the interface chapter, Ports): core_clk 8.695 ns, smp_clk 20 ns
  localparam longint CORE_HIGH_PS = 4347;
  localparam longint CORE_LOW_PS = 4348;
  localparam longint CORE_PERIOD_PS = CORE_HIGH_PS + CORE_LOW_PS;
  localparam longint CORE_START_PS = 1001;
  localparam longint SMP_HALF_PS = 10000;
  localparam longint SMP_PERIOD_PS = 2 * SMP_HALF_PS;
  localparam longint SMP_START_PS = 10000;

  // reset (the interface chapter, Reset): 200 ns with both clocks running.
  // rst_n moves 5 ns away from every smp_clk edge, and the first byte is
  // sampled at the first rising edge of smp_clk that comes at least 4 cycles
  // after rst_n rises, the bound on silicon; a zero-delay simulation needs 3.
  localparam longint RESET_ASSERT_PS = 15000;
  localparam longint RESET_PS = 200000;
  localparam int ACCESS_SMP_CYCLES = 4;

  // sample port (the interface chapter, Sample port), CP 0
  localparam logic [7:0] SAMPLE_TAG = 8'hA5;
  localparam logic [7:0] CONFIG_TAG = 8'h3C;
  localparam logic [7:0] FIELD_USERS = 8'd0;
  localparam logic [7:0] FIELD_UPDATE_SHIFT = 8'd3;
  localparam int SAMPLE_PACKET_BYTES = 1 + 16 * 512;
  localparam int CONFIG_PACKET_BYTES = 4;

  // acceptance is T_last + 3 in a zero-delay simulation (the interface
  // chapter, Byte acceptance and events)
  localparam longint ACCEPT_CYCLES = 3;

  // 36,000 core_clk cycles are 15,651 smp_clk cycles exactly, so a packet
  // whose last byte is sampled 15,651 smp_clk cycles after that of the packet
  // before has its T_last 36,000 core_clk cycles later
  localparam longint SPACING_CORE_CYCLES = 36000;
  localparam longint SPACING_SMP_CYCLES = SPACING_CORE_CYCLES * CORE_PERIOD_PS / SMP_PERIOD_PS;

  localparam int MAX_PACKETS = 8;
  localparam int MAX_PRINTED = 20;

  // pins
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_clk = 1'b0;
  logic smp_valid = 1'b0;
  logic [7:0] smp_data = 8'h00;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  logic bist_mode = 1'b0;
  wire sym_clk;
  wire sym_valid;
  wire sym_start;
  wire sym_err;
  wire [7:0] sym_data;
  wire [3:0] scan_out;
  wire bist_done;
  wire bist_fail;

  wire [10:0] symbol_outputs = {sym_valid, sym_start, sym_err, sym_data};

  fde_chip #(
    .LANES(LANES)
  ) dut (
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

  // edge counts and T_last: the first rising edge of core_clk after the
  // smp_clk edge that samples a packet's last byte
  longint core_edges = 0;
  longint smp_edges = 0;
  bit driving_last = 1'b0;
  bit last_sampled = 1'b0;
  int packets_sent = 0;
  int packets_ended = 0;
  longint packet_tlast [MAX_PACKETS];
  longint packet_last_smp_edge [MAX_PACKETS];

  // checks
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= MAX_PRINTED)
      $display("FAIL at %0t ps, core_clk edge %0d: %s", $time, core_edges, message);
  endtask

  // clocks
  initial begin : core_clock
    #(CORE_START_PS);
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH_PS);
      core_clk = 1'b0;
      #(CORE_LOW_PS);
    end
  end

  initial begin : sample_clock
    #(SMP_START_PS);
    forever begin
      smp_clk = 1'b1;
      #(SMP_HALF_PS);
      smp_clk = 1'b0;
      #(SMP_HALF_PS);
    end
  end

  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    if (last_sampled) begin
      packet_tlast[packets_ended] = core_edges;
      packets_ended++;
      last_sampled = 1'b0;
    end
  end

  always @(posedge smp_clk) begin
    smp_edges = smp_edges + 1;
    if (smp_valid && driving_last) begin
      packet_last_smp_edge[packets_ended] = smp_edges;
      last_sampled = 1'b1;
    end
  end

  // reset: the driver then stands at the falling edge of smp_clk before the
  // first rising edge that may sample a byte
  task automatic chip_reset();
    #(RESET_ASSERT_PS);
    rst_n = 1'b0;
    #(RESET_PS);
    rst_n = 1'b1;
    repeat (ACCESS_SMP_CYCLES) @(posedge smp_clk);
    @(negedge smp_clk);
  endtask

  // each byte is set at a falling edge of smp_clk and sampled at the next rise
  task automatic send_byte(input logic [7:0] value, input bit last);
    smp_valid = 1'b1;
    smp_data = value;
    driving_last = last;
    @(negedge smp_clk);
  endtask

  task automatic idle(input longint cycles);
    smp_valid = 1'b0;
    smp_data = 8'h00;
    driving_last = 1'b0;
    repeat (cycles) @(negedge smp_clk);
  endtask

  // a configuration packet, then the idle cycle that every packet needs
  task automatic send_config(input logic [7:0] field, input logic [15:0] value);
    send_byte(CONFIG_TAG, 1'b0);
    send_byte(field, 1'b0);
    send_byte(value[7:0], 1'b0);
    send_byte(value[15:8], 1'b0);
    idle(1);
  endtask

  // random sample bytes from a fixed seed, the same on every simulator
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // a sample packet at CP 0 whose last byte is sampled at rising edge
  // last_edge of smp_clk, then the idle cycle that every packet needs
  task automatic send_sample_packet(input longint last_edge, input logic [31:0] seed);
    logic [31:0] state;
    longint wait_cycles;
    wait_cycles = last_edge - smp_edges - SAMPLE_PACKET_BYTES;
    if (wait_cycles < 1) begin
      fail($sformatf("sample packet %0d cannot end at smp_clk edge %0d, %0d cycles too late",
                     packets_sent, last_edge, 1 - wait_cycles));
      wait_cycles = 1;
    end
    idle(wait_cycles);
    if (packets_sent >= MAX_PACKETS) begin
      fail("too many sample packets for the bench's tables");
      return;
    end
    state = seed;
    send_byte(SAMPLE_TAG, 1'b0);
    for (int i = 1; i < SAMPLE_PACKET_BYTES; i++) begin
      state = xorshift(state);
      send_byte(state[7:0], i == SAMPLE_PACKET_BYTES - 1);
    end
    packets_sent++;
    idle(1);
  endtask

  // T_last of a packet once the core has seen its last byte
  task automatic wait_tlast(input int packet);
    while (packets_ended <= packet)
      @(posedge core_clk);
  endtask

  task automatic wait_core_edge(input longint edge_number);
    while (core_edges < edge_number)
      @(posedge core_clk);
  endtask

  // the symbol port rule (the interface chapter, Symbol port): the outputs
  // change only at the core_clk edge where sym_clk falls. The pins are
  // sampled mid-cycle, so each change belongs to the rising edge before.
  bit symbol_monitor_on = 1'b0;
  bit prev_sym_clk = 1'b0;
  logic [10:0] prev_symbol = 11'h000;

  always @(negedge core_clk) begin
    if (symbol_monitor_on) begin
      if ($isunknown({sym_clk, symbol_outputs, bist_done, bist_fail}))
        fail("unknown value on sym_clk, a symbol output, bist_done or bist_fail");
      if (symbol_outputs != prev_symbol && !(prev_sym_clk && !sym_clk))
        fail($sformatf("symbol outputs changed from %03h to %03h at a core_clk edge where sym_clk did not fall",
                       prev_symbol, symbol_outputs));
    end
    prev_sym_clk = sym_clk;
    prev_symbol = symbol_outputs;
  end

  initial begin
    if (SPACING_SMP_CYCLES * SMP_PERIOD_PS != SPACING_CORE_CYCLES * CORE_PERIOD_PS)
      fail("36,000 core_clk cycles are no whole number of smp_clk cycles");
  end
