module solver_mem_model (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  fde_pkg::mem_req_t [fde_pkg::NUM_MEMS-1:0] mem_req,
  output fde_pkg::mem_data_t [fde_pkg::NUM_MEMS-1:0] mem_rdata
);

  import fde_pkg::*;

  logic [63:0] store [NUM_MEMS][MEM_WORDS];
  mem_req_t [NUM_MEMS-1:0] input_q;
  logic [NUM_MEMS-1:0] read_q;
  logic [63:0] dout [NUM_MEMS];

  // input register, macro, capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_q <= '0;
      read_q <= '0;
      mem_rdata <= '0;
    end else begin
      input_q <= mem_req;
      for (int m = 0; m < NUM_MEMS; m++) begin
        read_q[m] <= input_q[m].en && !input_q[m].we;
        if (input_q[m].en && input_q[m].we) begin
          if (input_q[m].wmask[0]) begin
            store[m][input_q[m].addr][31:0] <= input_q[m].wdata[31:0];
          end
          if (input_q[m].wmask[1]) begin
            store[m][input_q[m].addr][63:32] <= input_q[m].wdata[63:32];
          end
        end
        if (input_q[m].en && !input_q[m].we) begin
          dout[m] <= store[m][input_q[m].addr];
        end
        if (read_q[m]) begin
          mem_rdata[m] <= dout[m];
        end
      end
    end
  end

endmodule
