package fde_pkg;

  // memories
  localparam int NUM_MEMS = 12;
  localparam int MEM_RX0 = 0;
  localparam int MEM_RX1 = 1;
  localparam int MEM_RX2 = 2;
  localparam int MEM_RX3 = 3;
  localparam int MEM_CH0 = 4;
  localparam int MEM_CH1 = 5;
  localparam int MEM_CH2 = 6;
  localparam int MEM_CH3 = 7;
  localparam int MEM_CH4 = 8;
  localparam int MEM_CH5 = 9;
  localparam int MEM_WK0 = 10;
  localparam int MEM_WK1 = 11;
  localparam int MEM_WORDS = 512;
  localparam int MEM_LATENCY = 3;

  // lanes
  localparam int LANE_LATENCY = 4;
  localparam int LANE_TAG_BITS = 16;
  localparam int ACC_BITS = 40;

  // block timing
  localparam int BLOCK_LEN = 512;
  localparam int LATENCY_CYCLES = 40000;
  localparam int ACCEPT_CYCLES = 3;
  localparam int MIN_SPACING = 35999;
  localparam int FRAME_LEAD = 32;

  typedef struct packed {
    logic        en;
    logic        we;
    logic [8:0]  addr;
    logic [63:0] wdata;
    logic [1:0]  wmask;
  } mem_req_t;

  typedef logic [63:0] mem_data_t;

  typedef struct packed {
    logic                     valid;
    logic                     mode;
    logic [31:0]              a;
    logic [31:0]              b;
    logic [31:0]              w;
    logic                     conj_a;
    logic                     clear;
    logic [1:0]               shift;
    logic [LANE_TAG_BITS-1:0] tag;
  } lane_in_t;

  typedef struct packed {
    logic                     valid;
    logic [LANE_TAG_BITS-1:0] tag;
    logic [ACC_BITS-1:0]      acc_re;
    logic [ACC_BITS-1:0]      acc_im;
    logic [31:0]              x0;
    logic [31:0]              x1;
  } lane_out_t;

  localparam logic LANE_MAC = 1'b0;
  localparam logic LANE_BFLY = 1'b1;

  typedef enum logic [2:0] {
    PH_IDLE     = 3'd0,
    PH_CLEAR    = 3'd1,
    PH_FFT_RX   = 3'd2,
    PH_MMSE     = 3'd3,
    PH_IFFT     = 3'd4,
    PH_SLICE    = 3'd5,
    PH_FFT_DEC  = 3'd6,
    PH_UPDATE   = 3'd7
  } phase_t;

  // configuration latched with a block at its event
  typedef struct packed {
    logic [1:0]  users;
    logic [15:0] noise_var;
    logic [3:0]  kp_shift;
    logic [3:0]  ki_shift;
    logic [3:0]  update_shift;
    logic [7:0]  train_blocks;
  } blk_cfg_t;

endpackage
