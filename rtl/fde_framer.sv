module fde_framer
  import fde_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      inhibit,
  input  logic                      fifo_valid,
  input  logic [7:0]                fifo_byte,
  input  logic                      fifo_sop,
  input  logic                      fifo_ovf,
  input  logic                      fifo_eop,
  output logic                      fifo_read,
  output mem_req_t [NUM_MEMS-1:0]   mem_req,
  output logic                      blk_event,
  output logic                      blk_bank,
  output blk_cfg_t                  blk_cfg,
  output logic                      blk_frame_err,
  output logic                      blk_dropped,
  output logic [3:0]                blk_age,
  input  logic                      blk_accepted
);

  localparam logic [7:0] TAG_SAMPLE = 8'hA5;
  localparam logic [7:0] TAG_CONFIG = 8'h3C;
  localparam logic [9:0] WORDS_FULL = 10'd512;

  typedef enum logic [2:0] {
    ST_HUNT        = 3'd0,
    ST_SAMPLE      = 3'd1,
    ST_SAMPLE_LOST = 3'd2,
    ST_CONFIG      = 3'd3,
    ST_TAIL        = 3'd4
  } state_t;

  // input register
  logic       in_valid;
  logic [7:0] in_byte;
  logic       in_sop;
  logic       in_ovf;
  logic       in_eop;

  // configuration fields
  logic [1:0]  cfg_users;
  logic [15:0] cfg_noise_var;
  logic [3:0]  cfg_kp_shift;
  logic [3:0]  cfg_ki_shift;
  logic [3:0]  cfg_update_shift;
  logic [7:0]  cfg_cp_len;
  logic [7:0]  cfg_train_blocks;

  // packet state
  state_t      state;
  logic [7:0]  prefix_left;
  logic [3:0]  byte_pos;
  logic [9:0]  even_next;
  logic [9:0]  odd_next;
  logic [1:0]  config_count;
  logic [7:0]  config_field;
  logic [15:0] config_value;
  logic [3:0]  elapsed;
  logic        dropped_pending;

  // word assembly and data write
  logic [63:0] assembly;
  logic        write_pending;
  logic        write_bank;
  logic        write_half;
  logic [8:0]  write_addr;

  // bank and zero fill
  logic        fill_bank;
  logic        awaiting_answer;
  logic        clear_active;
  logic        clear_queued;
  logic        clear_bank;
  logic [8:0]  clear_addr;
  logic [9:0]  frozen_even;
  logic [9:0]  frozen_odd;

  // decode terms
  logic entry;
  logic entry_byte;
  logic entry_sop;
  logic entry_eop;
  logic entry_loss;
  logic sample_open;
  logic payload_byte;
  logic in_data;
  logic last_byte;
  logic complete_event;
  logic close_event;
  logic packet_event;
  logic packet_byte;
  logic start_sample;
  logic start_config;
  logic start_unknown;
  logic config_too_long;
  logic config_apply;
  logic config_reject;
  logic tail_extra;
  logic new_mark;

  assign fifo_read = fifo_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_byte <= '0;
      in_sop <= 1'b0;
      in_ovf <= 1'b0;
      in_eop <= 1'b0;
    end else begin
      in_valid <= fifo_valid;
      if (fifo_valid) begin
        in_byte <= fifo_byte;
        in_sop <= fifo_sop;
        in_ovf <= fifo_ovf;
        in_eop <= fifo_eop;
      end
    end
  end

  // entry decode
  assign entry = in_valid && !inhibit;
  assign entry_byte = entry && !in_eop;
  assign entry_sop = entry_byte && in_sop;
  assign entry_eop = entry && in_eop;
  assign entry_loss = entry && in_ovf;
  assign sample_open = (state == ST_SAMPLE) || (state == ST_SAMPLE_LOST);

  assign payload_byte = entry_byte && !in_sop && !in_ovf && (state == ST_SAMPLE);
  assign in_data = (prefix_left == 8'd0);
  assign last_byte = in_data && (byte_pos == 4'd15) && (odd_next == WORDS_FULL - 10'd1);
  assign complete_event = payload_byte && last_byte;

  // a short or lossy sample packet ends at its end-of-packet entry, or at the
  // next start of packet when the end-of-packet entry itself was lost
  assign close_event = sample_open && (entry_eop || entry_sop);
  assign packet_event = complete_event || close_event;

  assign packet_byte = entry_byte && !in_sop && sample_open;
  assign start_sample = entry_sop && (in_byte == TAG_SAMPLE);
  assign start_config = entry_sop && (in_byte == TAG_CONFIG);
  assign start_unknown = entry_sop && (in_byte != TAG_SAMPLE) && (in_byte != TAG_CONFIG);

  assign config_too_long = (state == ST_CONFIG) && entry_byte && !in_sop && (config_count == 2'd3);
  assign config_apply = (state == ST_CONFIG) && entry_eop && !in_ovf && (config_count == 2'd3) && (config_field <= 8'd5);
  assign config_reject = (state == ST_CONFIG) && ((entry_eop && !config_apply) || entry_sop || config_too_long);
  assign tail_extra = (state == ST_TAIL) && entry_byte && !in_sop;

  // marks for the next processed block
  assign new_mark = (entry_loss && !sample_open) || start_unknown || config_reject || tail_extra;

  // packet state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_HUNT;
    end else if (inhibit) begin
      state <= ST_HUNT;
    end else if (entry_sop) begin
      if (start_sample) begin
        state <= ST_SAMPLE;
      end else if (start_config) begin
        state <= ST_CONFIG;
      end else begin
        state <= ST_HUNT;
      end
    end else if (entry_eop) begin
      state <= ST_HUNT;
    end else if (entry_byte) begin
      case (state)
        ST_SAMPLE: begin
          if (in_ovf) begin
            state <= ST_SAMPLE_LOST;
          end else if (last_byte) begin
            state <= ST_TAIL;
          end
        end
        ST_CONFIG: begin
          if (config_too_long || in_ovf) begin
            state <= ST_HUNT;
          end
        end
        ST_TAIL: begin
          state <= ST_HUNT;
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  // sample counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_left <= '0;
      byte_pos <= '0;
    end else if (start_sample) begin
      prefix_left <= cfg_cp_len;
      byte_pos <= '0;
    end else if (payload_byte) begin
      byte_pos <= byte_pos + 4'd1;
      if ((byte_pos == 4'd15) && !in_data) begin
        prefix_left <= prefix_left - 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_next <= '0;
      odd_next <= '0;
    end else if (start_sample || packet_event) begin
      even_next <= '0;
      odd_next <= '0;
    end else if (payload_byte && in_data) begin
      if (byte_pos == 4'd7) begin
        even_next <= even_next + 10'd1;
      end
      if (byte_pos == 4'd15) begin
        odd_next <= odd_next + 10'd1;
      end
    end
  end

  // time since the packet's last byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= 4'd15;
    end else if (packet_byte || start_sample) begin
      elapsed <= 4'd1;
    end else if (elapsed != 4'd15) begin
      elapsed <= elapsed + 4'd1;
    end
  end

  // word assembly, low byte first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly <= '0;
    end else if (payload_byte && in_data) begin
      assembly <= {in_byte, assembly[63:8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_bank <= 1'b0;
      write_half <= 1'b0;
      write_addr <= '0;
    end else begin
      write_pending <= payload_byte && in_data && (byte_pos[2:0] == 3'd7);
      if (payload_byte && in_data && (byte_pos[2:0] == 3'd7)) begin
        write_bank <= fill_bank;
        write_half <= byte_pos[3];
        write_addr <= byte_pos[3] ? odd_next[8:0] : even_next[8:0];
      end
    end
  end

  // configuration packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_count <= '0;
      config_field <= '0;
      config_value <= '0;
    end else if (start_config) begin
      config_count <= '0;
    end else if ((state == ST_CONFIG) && entry_byte && !in_sop && !config_too_long) begin
      config_count <= config_count + 2'd1;
      case (config_count)
        2'd0: config_field <= in_byte;
        2'd1: config_value[7:0] <= in_byte;
        default: config_value[15:8] <= in_byte;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_users <= 2'd3;
      cfg_noise_var <= 16'd1;
      cfg_kp_shift <= 4'd4;
      cfg_ki_shift <= 4'd9;
      cfg_update_shift <= 4'd3;
      cfg_cp_len <= 8'd0;
      cfg_train_blocks <= 8'd4;
    end else if (config_apply) begin
      case (config_field[2:0])
        3'd0: cfg_users <= config_value[1:0];
        3'd1: cfg_noise_var <= config_value;
        3'd2: begin
          cfg_kp_shift <= config_value[3:0];
          cfg_ki_shift <= config_value[11:8];
        end
        3'd3: cfg_update_shift <= config_value[3:0];
        3'd4: cfg_cp_len <= config_value[7:0];
        default: cfg_train_blocks <= config_value[7:0];
      endcase
    end
  end

  // block record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_event <= 1'b0;
      blk_bank <= 1'b0;
      blk_cfg <= '0;
      blk_frame_err <= 1'b0;
      blk_dropped <= 1'b0;
      blk_age <= '0;
      dropped_pending <= 1'b0;
    end else begin
      blk_event <= packet_event;
      if (packet_event) begin
        blk_bank <= fill_bank;
        blk_cfg.users <= (cfg_users == 2'd0) ? 2'd1 : cfg_users;
        blk_cfg.noise_var <= (cfg_noise_var == 16'd0) ? 16'd1 : cfg_noise_var;
        blk_cfg.kp_shift <= cfg_kp_shift;
        blk_cfg.ki_shift <= cfg_ki_shift;
        blk_cfg.update_shift <= cfg_update_shift;
        blk_cfg.train_blocks <= cfg_train_blocks;
        blk_frame_err <= !complete_event;
        blk_age <= complete_event ? 4'd1 : ((elapsed == 4'd15) ? 4'd15 : elapsed + 4'd1);
        // marks raised in this cycle come from entries after the event
        blk_dropped <= dropped_pending;
        dropped_pending <= new_mark;
      end else if (new_mark) begin
        dropped_pending <= 1'b1;
      end
    end
  end

  // receive bank and zero fill
  //
  // Words that a short packet leaves unwritten must read as zero. The zero
  // fill starts at each event on the bank that fills next, runs from the top
  // address down and stops where it meets the data, which grows from address
  // 0, so a full packet costs no extra time. From the event on, the fill of
  // that bank uses the data extent frozen at the event. fde_seq starts no
  // transform on a bank while the framer still requests it.
  logic       clear_same_bank;
  logic       floor_live;
  logic [9:0] floor_even;
  logic [9:0] floor_odd;
  logic       clear_run;
  logic       clear_finished;
  logic       clear_stall;
  logic       clear_step;
  logic       clear_even;
  logic       clear_odd;
  logic       fill_bank_next;
  logic       queue_now;
  logic       restart_now;
  logic       finish_now;
  logic       start_queued;

  assign clear_same_bank = (clear_bank == fill_bank);
  assign floor_live = clear_same_bank && !blk_event && !awaiting_answer;
  assign floor_even = floor_live ? even_next : frozen_even;
  assign floor_odd = floor_live ? odd_next : frozen_odd;
  assign clear_run = clear_active && !inhibit;
  assign clear_finished = ({1'b0, clear_addr} < floor_odd);
  assign clear_stall = write_pending && (write_bank == clear_bank);
  assign clear_step = clear_run && !clear_finished && !clear_stall;
  assign clear_even = clear_step && ({1'b0, clear_addr} >= floor_even);
  assign clear_odd = clear_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      awaiting_answer <= 1'b0;
      frozen_even <= '0;
      frozen_odd <= '0;
    end else begin
      awaiting_answer <= blk_event;
      // the extent of a bank still being filled for an older block is kept
      if (packet_event && !(clear_active && !clear_same_bank)) begin
        frozen_even <= complete_event ? WORDS_FULL : even_next;
        frozen_odd <= complete_event ? WORDS_FULL : odd_next;
      end
      fill_bank <= fill_bank_next;
    end
  end

  assign fill_bank_next = (awaiting_answer && blk_accepted) ? !fill_bank : fill_bank;
  assign queue_now = awaiting_answer && (blk_accepted || (clear_active && !clear_same_bank));
  assign restart_now = awaiting_answer && !queue_now;
  assign finish_now = clear_run && (clear_finished || (clear_step && (clear_addr == 9'd0)));
  assign start_queued = (clear_queued || queue_now) && (!clear_active || finish_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_queued <= 1'b0;
      clear_bank <= 1'b0;
      clear_addr <= 9'd511;
    end else if (restart_now) begin
      clear_active <= 1'b1;
      clear_bank <= fill_bank;
      clear_addr <= 9'd511;
    end else if (start_queued) begin
      clear_active <= 1'b1;
      clear_queued <= 1'b0;
      clear_bank <= fill_bank_next;
      clear_addr <= 9'd511;
    end else begin
      if (queue_now) begin
        clear_queued <= 1'b1;
      end
      if (finish_now) begin
        clear_active <= 1'b0;
      end else if (clear_step) begin
        clear_addr <= clear_addr - 9'd1;
      end
    end
  end

  // memory requests, rx memories only
  mem_req_t data_write;
  mem_req_t clear_write;

  always_comb begin
    data_write = '0;
    data_write.en = 1'b1;
    data_write.we = 1'b1;
    data_write.addr = write_addr;
    data_write.wdata = assembly;
    data_write.wmask = 2'b11;
    clear_write = '0;
    clear_write.en = 1'b1;
    clear_write.we = 1'b1;
    clear_write.addr = clear_addr;
    clear_write.wmask = 2'b11;
  end

  for (genvar m = 0; m < NUM_MEMS; m++) begin : gen_request
    if (m <= MEM_RX3) begin : gen_rx
      localparam logic MEM_BANK = 1'((m >> 1) & 1);
      localparam logic MEM_HALF = 1'(m & 1);
      logic data_hit;
      logic clear_hit;

      assign data_hit = write_pending && (write_bank == MEM_BANK) && (write_half == MEM_HALF);
      assign clear_hit = (clear_bank == MEM_BANK) && (MEM_HALF ? clear_odd : clear_even);
      assign mem_req[m] = data_hit ? data_write : (clear_hit ? clear_write : '0);
    end else begin : gen_unused
      assign mem_req[m] = '0;
    end
  end

  // a saturated age would move the release of a short block
  assert property (@(posedge clk) disable iff (!rst_n) !close_event || (elapsed != 4'd15));

endmodule
