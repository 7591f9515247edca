module fde_smp_rx (
  input  logic       smp_clk,
  input  logic       smp_rst_n,
  input  logic       smp_valid,
  input  logic [7:0] smp_data,
  input  logic       clk,
  input  logic       rst_n,
  output logic       fifo_valid,
  output logic [7:0] fifo_byte,
  output logic       fifo_sop,
  output logic       fifo_ovf,
  output logic       fifo_eop,
  input  logic       fifo_read
);

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 11;

  // entry: {eop, ovf, sop, byte}
  logic [ENTRY_BITS-1:0] storage [DEPTH];

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_gray_synced;

  // write side state
  logic after_idle;
  logic in_packet;
  logic lost;
  logic full;
  logic push;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [3:0] write_binary_next;

  // read side state
  logic empty;
  logic load_output;
  logic [ENTRY_BITS-1:0] output_entry;
  logic [3:0] read_binary_next;

  // crossings
  fde_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  fde_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // write side
  assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});

  // the end-of-packet entry takes the first idle cycle after a packet
  assign push = smp_valid || in_packet;

  always_comb begin
    if (smp_valid) begin
      push_entry = {1'b0, lost, after_idle, smp_data};
    end else begin
      push_entry = {1'b1, lost, 1'b0, 8'h00};
    end
  end

  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else if (push && !full) begin
      storage[write_binary[2:0]] <= push_entry;
    end
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push && !full) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // a packet already running when reset ends gets no start-of-packet bit
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      after_idle <= 1'b0;
      in_packet <= 1'b0;
      lost <= 1'b0;
    end else begin
      after_idle <= !smp_valid;
      in_packet <= smp_valid;
      if (push) begin
        lost <= full;
      end
    end
  end

  // read side
  assign empty = (read_gray == write_gray_synced);
  assign load_output = !empty && (!fifo_valid || fifo_read);
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (load_output) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_valid <= 1'b0;
      output_entry <= '0;
    end else if (load_output) begin
      fifo_valid <= 1'b1;
      output_entry <= storage[read_binary[2:0]];
    end else if (fifo_read) begin
      fifo_valid <= 1'b0;
    end
  end

  assign fifo_byte = output_entry[7:0];
  assign fifo_sop = output_entry[8];
  assign fifo_ovf = output_entry[9];
  assign fifo_eop = output_entry[10];

endmodule
