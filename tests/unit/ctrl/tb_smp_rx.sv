`timescale 1ps/1ps

module tb_smp_rx;

  localparam int CORE_HIGH = 4348;
  localparam int CORE_LOW = 4347;
  localparam int SMP_HALF = 10000;
  localparam int K = 3;

  logic smp_clk;
  logic smp_rst_n;
  logic smp_valid;
  logic [7:0] smp_data;
  logic clk;
  logic rst_n;
  logic fifo_valid;
  logic [7:0] fifo_byte;
  logic fifo_sop;
  logic fifo_ovf;
  logic fifo_eop;

  fde_smp_rx dut (
    .smp_clk   (smp_clk),
    .smp_rst_n (smp_rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .clk       (clk),
    .rst_n     (rst_n),
    .fifo_valid(fifo_valid),
    .fifo_byte (fifo_byte),
    .fifo_sop  (fifo_sop),
    .fifo_ovf  (fifo_ovf),
    .fifo_eop  (fifo_eop),
    .fifo_read (fifo_valid)
  );

  // expected entry stream: {tlast, eop, sop, byte}
  typedef struct {
    int       tlast;
    logic     eop;
    logic     sop;
    logic [7:0] value;
  } entry_t;

  entry_t expected [$];
  int smp_offset;
  int core_edges;
  int errors;
  int checked_k;
  int checked_entries;
  int overflow_marks;
  int k_quiet_after;
  logic core_stopped;
  logic model_after_idle;
  logic model_in_packet;
  logic [7:0] next_value;
  realtime last_core_edge;
  realtime gap_min;
  realtime gap_max;

  // clocks
  initial begin
    clk = 1'b0;
    core_stopped = 1'b0;
    forever begin
      #CORE_LOW;
      if (!core_stopped) begin
        clk = 1'b1;
      end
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

  // write-side model of the entry stream
  // distance from each sample edge back to the last core edge
  always @(posedge smp_clk) begin
    if (smp_valid && ($realtime - last_core_edge < CORE_HIGH + CORE_LOW)) begin
      if ($realtime - last_core_edge < gap_min) begin
        gap_min = $realtime - last_core_edge;
      end
      if ($realtime - last_core_edge > gap_max) begin
        gap_max = $realtime - last_core_edge;
      end
    end
  end

  always @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      model_after_idle <= 1'b0;
      model_in_packet <= 1'b0;
    end else begin
      if (smp_valid) begin
        expected.push_back('{core_edges + 1, 1'b0, model_after_idle, smp_data});
      end else if (model_in_packet) begin
        expected.push_back('{core_edges + 1, 1'b1, 1'b0, 8'h00});
      end
      model_after_idle <= !smp_valid;
      model_in_packet <= smp_valid;
    end
  end

  // reader: takes every entry, as the framer does
  int skipped;

  function automatic logic entry_matches(input entry_t head);
    return (head.eop === fifo_eop) && (head.sop === fifo_sop) && (head.eop || (head.value === fifo_byte));
  endfunction

  always @(posedge clk) begin
    entry_t head;
    core_edges = core_edges + 1;
    last_core_edge = $realtime;
    if (rst_n && fifo_valid) begin
      checked_entries++;
      if (expected.size() == 0) begin
        $display("ERROR: entry with nothing expected at edge %0d", core_edges);
        errors++;
      end else begin
        head = expected.pop_front();

        // entries lost before an overflow mark are skipped in the model
        if (fifo_ovf) begin
          overflow_marks++;
          skipped = 0;
          while (!entry_matches(head) && (expected.size() > 0)) begin
            head = expected.pop_front();
            skipped++;
          end
          if (skipped == 0) begin
            $display("ERROR: edge %0d has an overflow mark but nothing was lost", core_edges);
            errors++;
          end
        end

        if (!entry_matches(head)) begin
          $display("ERROR: edge %0d got eop=%0d sop=%0d ovf=%0d byte=%02x, expected eop=%0d sop=%0d byte=%02x",
                   core_edges, fifo_eop, fifo_sop, fifo_ovf, fifo_byte, head.eop, head.sop, head.value);
          errors++;
        end else if (head.tlast > k_quiet_after) begin
          checked_k++;
          if (core_edges - head.tlast != K) begin
            $display("ERROR: edge %0d accepted an entry with K = %0d", core_edges, core_edges - head.tlast);
            errors++;
          end
        end
      end
    end
  end

  // stimulus
  task automatic send_packet(input int length);
    for (int i = 0; i < length; i++) begin
      @(negedge smp_clk);
      smp_valid = 1'b1;
      smp_data = next_value;
      next_value = next_value + 8'd1;
    end
    @(negedge smp_clk);
    smp_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge smp_clk);
      smp_valid = 1'b0;
    end
  endtask

  task automatic chip_reset(input int length_ps);
    rst_n = 1'b0;
    smp_rst_n = 1'b0;
    expected.delete();
    #length_ps;
    // each domain leaves reset at its own clock, as after its synchronizer
    fork
      begin
        @(posedge clk);
        #1000;
        rst_n = 1'b1;
      end
      begin
        @(posedge smp_clk);
        #1000;
        smp_rst_n = 1'b1;
      end
    join
  endtask

  initial begin
    errors = 0;
    checked_k = 0;
    checked_entries = 0;
    overflow_marks = 0;
    core_edges = 0;
    k_quiet_after = 0;
    next_value = 8'h00;
    last_core_edge = 0;
    gap_min = 1.0e9;
    gap_max = 0;
    smp_valid = 1'b0;
    smp_data = '0;
    rst_n = 1'b0;
    smp_rst_n = 1'b0;
    chip_reset(200000);
    idle(4);

    // packets of several lengths with single idle cycles
    send_packet(1);
    send_packet(17);
    idle(3);
    send_packet(40);
    send_packet(5);
    idle(10);

    // overflow: the core clock stops in the middle of a packet
    fork
      send_packet(60);
      begin
        idle(10);
        core_stopped = 1'b1;
        #400000;
        core_stopped = 1'b0;
        k_quiet_after = core_edges + 24;
      end
    join
    idle(10);
    send_packet(30);
    idle(10);

    // reset in the middle of a packet: the rest has no start-of-packet bit
    fork
      send_packet(40);
      begin
        idle(12);
        chip_reset(200000);
        k_quiet_after = core_edges + 4;
      end
    join
    idle(6);
    send_packet(20);
    idle(20);

    if (expected.size() != 0) begin
      $display("ERROR: %0d entries never came out", expected.size());
      errors++;
    end
    if (overflow_marks == 0) begin
      $display("ERROR: the overflow case raised no overflow mark");
      errors++;
    end
    $display("smp_rx offset %0d ps: %0d entries, %0d checked for K = %0d, sample edges %0.0f to %0.0f ps after a core edge, %0d overflow marks, %0d errors",
             smp_offset, checked_entries, checked_k, K, gap_min, gap_max, overflow_marks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
