module fde_sym_tx
  import fde_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      inhibit,
  input  logic                      frame_req,
  input  logic                      frame_buf,
  input  logic [1:0]                frame_users,
  input  logic                      frame_err,
  input  logic                      frame_zero,
  output mem_req_t [NUM_MEMS-1:0]   mem_req,
  input  logic [NUM_MEMS-1:0]       mem_gnt,
  input  mem_data_t [NUM_MEMS-1:0]  mem_rdata,
  output logic                      sym_clk,
  output logic                      sym_valid,
  output logic                      sym_start,
  output logic                      sym_err,
  output logic [7:0]                sym_data
);

  // frame parameters held from the request
  logic       lead_active;
  logic [4:0] countdown;
  logic       frame_active;
  logic       held_buf;
  logic [1:0] held_users;
  logic       held_err;
  logic       held_zero;

  // divider
  logic       half_count;
  logic       hold_low;
  logic       sym_fall;
  logic       sym_rise;
  logic       launch;
  logic       sending;

  // words
  logic [8:0] words_left;
  logic [1:0] byte_index;
  logic [23:0] shifter;

  // element reads
  logic [6:0] reads_left;
  logic [6:0] read_index;
  logic       read_pending;
  logic [MEM_LATENCY-1:0] read_flight;
  logic [1:0] buffered;
  logic [31:0] element [2];
  logic       element_head;
  logic       element_tail;
  logic       read_taken;
  logic       read_arrives;
  logic       element_pop;
  logic [2:0] in_use;
  logic [1:0] flight_count;
  logic       element_start;

  // lead before the first word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_active <= 1'b0;
      countdown <= '0;
      held_buf <= 1'b0;
      held_users <= '0;
      held_err <= 1'b0;
      held_zero <= 1'b0;
    end else if (inhibit) begin
      // a frame in its lead is dropped when BIST starts
      lead_active <= 1'b0;
      countdown <= '0;
    end else if (frame_req) begin
      lead_active <= 1'b1;
      countdown <= 5'(FRAME_LEAD - 1);
      held_buf <= frame_buf;
      held_users <= frame_users;
      held_err <= frame_err;
      held_zero <= frame_zero;
    end else if (lead_active) begin
      countdown <= countdown - 5'd1;
      if (countdown == 5'd1) begin
        lead_active <= 1'b0;
      end
    end
  end

  assign launch = lead_active && (countdown == 5'd1) && !inhibit;

  // divide by 4
  //
  // During the lead the low phase is stretched until the next rise is 2
  // cycles before a fall that lands on the launch edge. Only a low phase
  // is stretched, so no phase is ever shorter than 2 cycles.
  assign hold_low = lead_active && (countdown[1:0] != 2'd3);
  assign sym_fall = sym_clk && half_count;
  assign sym_rise = !sym_clk && half_count && !hold_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_clk <= 1'b0;
      half_count <= 1'b0;
    end else if (sym_fall || sym_rise) begin
      sym_clk <= !sym_clk;
      half_count <= 1'b0;
    end else begin
      half_count <= 1'b1;
    end
  end

  // word sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      words_left <= '0;
      byte_index <= '0;
    end else if (inhibit) begin
      // a frame on the wire stops when BIST starts, since March C- rewrites its buffer
      frame_active <= 1'b0;
    end else if (launch) begin
      frame_active <= 1'b1;
      words_left <= {held_users, 7'd0} - 9'd1;
      byte_index <= 2'd1;
    end else if (frame_active && sym_fall) begin
      words_left <= words_left - 9'd1;
      byte_index <= byte_index + 2'd1;
      if (words_left == 9'd1) begin
        frame_active <= 1'b0;
      end
    end
  end

  // output registers, loaded only at the edge where sym_clk falls; under
  // inhibit they fall at the next such edge, which keeps finding B2 true in BIST
  logic [7:0] next_data;

  assign sending = (launch || frame_active) && !inhibit;

  assign element_start = launch || (byte_index == 2'd0);

  always_comb begin
    if (held_zero) begin
      next_data = 8'h00;
    end else if (element_start) begin
      next_data = element[element_head][7:0];
    end else begin
      next_data = shifter[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_start <= 1'b0;
      sym_err <= 1'b0;
      sym_data <= '0;
      shifter <= '0;
    end else if (sym_fall) begin
      if (sending) begin
        sym_valid <= 1'b1;
        sym_start <= launch;
        sym_err <= held_err;
        sym_data <= next_data;
        if (element_start) begin
          shifter <= element[element_head][31:8];
        end else begin
          shifter <= {8'h00, shifter[23:8]};
        end
      end else begin
        sym_valid <= 1'b0;
        sym_start <= 1'b0;
        sym_err <= 1'b0;
        sym_data <= '0;
      end
    end
  end

  // element reads from the decision buffer
  //
  // Two elements are buffered ahead of the shifter, so a read may wait
  // 27 cycles for the memory before a word would miss its edge.
  assign element_pop = sym_fall && sending && !held_zero && element_start;
  assign read_taken = read_pending && mem_gnt[MEM_WK1];
  assign read_arrives = read_flight[MEM_LATENCY-1];

  always_comb begin
    flight_count = '0;
    for (int i = 0; i < MEM_LATENCY; i++) begin
      flight_count = flight_count + 2'(read_flight[i]);
    end
  end

  assign in_use = 3'(buffered) + 3'(read_pending) + 3'(flight_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_left <= '0;
      read_index <= '0;
      read_pending <= 1'b0;
    end else if (inhibit) begin
      reads_left <= '0;
      read_pending <= 1'b0;
    end else if (frame_req) begin
      reads_left <= frame_zero ? 7'd0 : {frame_users, 5'd0};
      read_index <= '0;
      read_pending <= 1'b0;
    end else if (read_pending) begin
      if (read_taken) begin
        read_pending <= 1'b0;
        read_index <= read_index + 7'd1;
        reads_left <= reads_left - 7'd1;
      end
    end else if ((reads_left != 7'd0) && (in_use < 3'd2)) begin
      read_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flight <= '0;
    end else begin
      read_flight <= {read_flight[MEM_LATENCY-2:0], read_taken};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffered <= '0;
      element_head <= 1'b0;
      element_tail <= 1'b0;
      element[0] <= '0;
      element[1] <= '0;
    end else if (frame_req) begin
      buffered <= '0;
      element_head <= 1'b0;
      element_tail <= 1'b0;
    end else begin
      if (read_arrives) begin
        element[element_tail] <= mem_rdata[MEM_WK1][63:32];
        element_tail <= !element_tail;
      end
      if (element_pop) begin
        element_head <= !element_head;
      end
      buffered <= buffered + 2'(read_arrives) - 2'(element_pop);
    end
  end

  always_comb begin
    mem_req = '0;
    mem_req[MEM_WK1].en = read_pending;
    mem_req[MEM_WK1].addr = {1'b0, held_buf, read_index};
  end

  // a word launched before its element arrived would be wrong
  assert property (@(posedge clk) disable iff (!rst_n) !element_pop || (buffered != 2'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !launch || sym_fall);
  assert property (@(posedge clk) disable iff (!rst_n) !frame_req || (!lead_active && !frame_active));

endmodule
