// Output stream queue and port

module top_stream_out (
  input  logic clk,
  input  logic rst_n,
  input  logic async_rst_n,

  input  logic send_valid,
  input  logic [63:0] send_data,
  input  logic [5:0] send_index,
  input  logic send_last,
  output logic space_return,
  output logic last_taken,

  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_data,
  output logic [5:0] out_index,
  output logic out_last
);

  // Four entries cover the credit loop through the centre tile at full rate
  localparam int DEPTH = 4;

  logic valid_q;
  logic [1:0] read_q;
  logic [1:0] write_q;
  logic [2:0] count_q;
  logic taken;
  logic port_free;
  logic bypass;
  logic push;
  logic load;
  logic [63:0] entry_data_q [DEPTH];
  logic [5:0] entry_index_q [DEPTH];
  logic entry_last_q [DEPTH];

  // Gate valid with the asynchronously asserted reset
  assign out_valid = valid_q & async_rst_n;
  assign taken = out_valid & out_ready;
  assign port_free = ~valid_q | taken;

  // Pass a word straight to the port when nothing waits, else queue it
  assign bypass = send_valid & (count_q == 3'd0) & port_free;
  assign push = send_valid & ~bypass;
  assign load = (count_q != 3'd0) & port_free;

  // Queue the words arriving from the collector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
      for (int e = 0; e < DEPTH; e++) begin
        entry_data_q[e] <= '0;
        entry_index_q[e] <= '0;
        entry_last_q[e] <= 1'b0;
      end
    end else begin
      count_q <= count_q + {2'b0, push} - {2'b0, load};
      if (push) begin
        entry_data_q[write_q] <= send_data;
        entry_index_q[write_q] <= send_index;
        entry_last_q[write_q] <= send_last;
        write_q <= write_q + 2'd1;
      end
      if (load) begin
        read_q <= read_q + 2'd1;
      end
    end
  end

  // Drive the port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      out_data <= '0;
      out_index <= '0;
      out_last <= 1'b0;
    end else if (load) begin
      valid_q <= 1'b1;
      out_data <= entry_data_q[read_q];
      out_index <= entry_index_q[read_q];
      out_last <= entry_last_q[read_q];
    end else if (bypass) begin
      valid_q <= 1'b1;
      out_data <= send_data;
      out_index <= send_index;
      out_last <= send_last;
    end else if (taken) begin
      valid_q <= 1'b0;
    end
  end

  // Return space and report the step's last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_return <= 1'b0;
      last_taken <= 1'b0;
    end else begin
      space_return <= load | bypass;
      last_taken <= taken & out_last;
    end
  end

  // The assertions below judge state only once the reset has acted. From a random start the
  // registered reset keeps its start value until the first edge, so its low level alone does
  // not cover that edge. Only the assertions read this flag, so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !push || count_q != 3'(DEPTH) || load);

endmodule
