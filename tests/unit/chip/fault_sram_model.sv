`timescale 1ns/1ps

// test-only model of the kit's 512x64 memory with one stuck-at-1 bit cell.
// the instance whose path ends with +fault_macro=NAME carries the fault, at
// +fault_address (default 300), from its access number +fault_after (default 0) on.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam int FAULT_BIT = 37;

  logic [63:0] memory [512];
  logic        faulty;
  string       target;
  string       path;
  int          fault_address;
  int          fault_after;
  int          accesses;

  initial begin
    faulty = 1'b0;
    accesses = 0;
    path = $sformatf("%m");
    if (!$value$plusargs("fault_address=%d", fault_address)) begin
      fault_address = 300;
    end
    if (!$value$plusargs("fault_after=%d", fault_after)) begin
      fault_after = 0;
    end
    if ($value$plusargs("fault_macro=%s", target)) begin
      if (path.len() >= target.len() && path.substr(path.len() - target.len(), path.len() - 1) == target) begin
        faulty = 1'b1;
        $display("INFO stuck-at-1 at address %0d bit %0d from access %0d in %s", fault_address, FAULT_BIT, fault_after, path);
      end
    end
  end

  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [63:0] data;
  logic [63:0] mask;
  logic        fault_active;
  logic [63:0] stored;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign fault_active = faulty && accesses >= fault_after && address == 9'(fault_address);

  always_comb begin
    stored = memory[address];
    if (fault_active) begin
      stored[FAULT_BIT] = 1'b1;
    end
  end

  always @(posedge clock) begin
    if (enable) begin
      accesses <= accesses + 1;
    end
    if (enable && write) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
      if (read) begin
        A_DOUT <= (stored & ~mask) | (data & mask);
      end
    end else if (enable && read) begin
      A_DOUT <= stored;
    end
  end

  // the delay select only trims the kit macro's internal timing
  logic unused_delay;
  assign unused_delay = A_DLY;

endmodule
