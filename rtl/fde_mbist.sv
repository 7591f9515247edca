module fde_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  output logic        bist_en,
  output logic        bist_we,
  output logic        bist_re,
  output logic [8:0]  bist_addr,
  output logic [1:0]  bist_data,
  output logic        bist_check,
  output logic [1:0]  bist_expect,
  input  logic [11:0] slice_error,
  output logic        bist_done,
  output logic        bist_fail
);

  // alternating bit background, so that shorts between neighbouring bit lines are seen
  localparam logic [1:0] BACKGROUND = 2'b01;
  localparam int LAST_ELEMENT = 5;
  // the last read's compare reaches the slice error flags 5 cycles after it leaves the sequence
  localparam int DRAIN_CYCLES = 6;

  logic       mode_q;
  logic       running;
  logic       draining;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic [2:0] drain_count;

  // march c- elements
  // 0: up w0; 1: up r0 w1; 2: up r1 w0; 3: down r0 w1; 4: down r1 w0; 5: up r0
  logic       two_ops;
  logic       is_write;
  logic       data_one;
  logic       descending;
  logic       next_descending;
  logic       last_address;
  logic       last_op;
  logic       start;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign is_write = (element == 3'd0) || second_op;
  assign data_one = second_op ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign last_address = descending ? (address == 9'd0) : (address == 9'd511);
  assign last_op = !two_ops || second_op;
  assign start = bist_mode && !mode_q && !running && !draining;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
      running <= 1'b0;
      draining <= 1'b0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      drain_count <= '0;
    end else begin
      mode_q <= bist_mode;
      if (!bist_mode) begin
        running <= 1'b0;
        draining <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
        element <= '0;
        address <= '0;
        second_op <= 1'b0;
      end else if (running) begin
        if (!last_op) begin
          second_op <= 1'b1;
        end else if (!last_address) begin
          second_op <= 1'b0;
          address <= descending ? address - 9'd1 : address + 9'd1;
        end else if (element != 3'(LAST_ELEMENT)) begin
          second_op <= 1'b0;
          element <= element + 3'd1;
          address <= next_descending ? 9'd511 : 9'd0;
        end else begin
          running <= 1'b0;
          draining <= 1'b1;
          drain_count <= 3'(DRAIN_CYCLES);
        end
      end else if (draining) begin
        drain_count <= drain_count - 3'd1;
        if (drain_count == 3'd1) begin
          draining <= 1'b0;
        end
      end
    end
  end

  // slice controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_addr <= '0;
      bist_data <= '0;
      bist_check <= 1'b0;
      bist_expect <= '0;
    end else begin
      bist_en <= running || draining;
      bist_we <= running && is_write;
      bist_re <= running && !is_write;
      bist_addr <= address;
      bist_data <= data_one ? ~BACKGROUND : BACKGROUND;
      bist_check <= running && !is_write;
      bist_expect <= data_one ? ~BACKGROUND : BACKGROUND;
    end
  end

  // result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (start) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (draining && drain_count == 3'd1) begin
      bist_done <= 1'b1;
      bist_fail <= |slice_error;
    end
  end

endmodule
