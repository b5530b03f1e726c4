// Top-end registers of one partition

module top_subnet_port (
  input  logic clk,
  input  logic rst_n,

  input  logic dn_valid_next,
  input  logic [2:0] dn_kind_next,
  input  logic [6:0] dn_address_next,
  input  logic [63:0] dn_data_next,
  input  logic step_start_next,
  input  logic link_valid_next,
  input  logic [2:0] link_index_next,
  input  logic [31:0] link_data_next,

  output logic dn_valid,
  output logic [2:0] dn_kind,
  output logic [6:0] dn_address,
  output logic [63:0] dn_data,
  output logic step_start,
  output logic link_valid,
  output logic [2:0] link_index,
  output logic [31:0] link_data,

  input  logic up_valid,
  output logic up_ready,
  input  logic [1:0] up_kind,
  input  logic [5:0] up_index,
  input  logic [63:0] up_data,
  input  logic step_done,
  input  logic [3:0] step_flags,

  output logic head_valid,
  output logic [1:0] head_kind,
  output logic [5:0] head_index,
  output logic [63:0] head_data,
  input  logic head_pop,
  output logic done,
  output logic [3:0] flags
);

  // A word reaches the input register three cycles after its grant, so four entries keep one word a cycle moving
  localparam int DEPTH = 4;

  logic in_valid_q;
  logic [1:0] in_kind_q;
  logic [5:0] in_index_q;
  logic [63:0] in_data_q;
  logic ready_d1;
  logic ready_d2;
  logic [2:0] count_q;
  logic [2:0] count_next;
  logic [2:0] granted;
  logic [1:0] read_q;
  logic [1:0] write_q;
  logic buffered;
  logic bypass;
  logic push;
  logic pull;
  logic [1:0] entry_kind_q [DEPTH];
  logic [5:0] entry_index_q [DEPTH];
  logic [63:0] entry_data_q [DEPTH];

  // Register the outputs toward the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid <= 1'b0;
      dn_kind <= '0;
      dn_address <= '0;
      dn_data <= '0;
      step_start <= 1'b0;
      link_valid <= 1'b0;
      link_index <= '0;
      link_data <= '0;
    end else begin
      dn_valid <= dn_valid_next;
      dn_kind <= dn_kind_next;
      dn_address <= dn_address_next;
      dn_data <= dn_data_next;
      step_start <= step_start_next;
      link_valid <= link_valid_next;
      link_index <= link_index_next;
      link_data <= link_data_next;
    end
  end

  // Register the inputs from the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_kind_q <= '0;
      in_index_q <= '0;
      in_data_q <= '0;
      done <= 1'b0;
      flags <= '0;
    end else begin
      in_valid_q <= up_valid;
      in_kind_q <= up_kind;
      in_index_q <= up_index;
      in_data_q <= up_data;
      done <= step_done;
      flags <= step_flags;
    end
  end

  // Present the oldest word, or the new one when nothing waits
  assign buffered = count_q != 3'd0;
  assign head_valid = buffered | in_valid_q;
  assign head_kind = buffered ? entry_kind_q[read_q] : in_kind_q;
  assign head_index = buffered ? entry_index_q[read_q] : in_index_q;
  assign head_data = buffered ? entry_data_q[read_q] : in_data_q;

  assign bypass = ~buffered & in_valid_q & head_pop;
  assign push = in_valid_q & ~bypass;
  assign pull = buffered & head_pop;
  assign count_next = count_q + {2'b0, push} - {2'b0, pull};

  // Keep the words that the consumer has not taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      read_q <= '0;
      write_q <= '0;
      for (int e = 0; e < DEPTH; e++) begin
        entry_kind_q[e] <= '0;
        entry_index_q[e] <= '0;
        entry_data_q[e] <= '0;
      end
    end else begin
      count_q <= count_next;
      if (push) begin
        entry_kind_q[write_q] <= in_kind_q;
        entry_index_q[write_q] <= in_index_q;
        entry_data_q[write_q] <= in_data_q;
        write_q <= write_q + 2'd1;
      end
      if (pull) begin
        read_q <= read_q + 2'd1;
      end
    end
  end

  // Count the grants whose words have not reached the input register
  assign granted = {2'b0, up_ready} + {2'b0, ready_d1} + {2'b0, ready_d2};

  // Grant a word only when it fits behind every word already granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_ready <= 1'b0;
      ready_d1 <= 1'b0;
      ready_d2 <= 1'b0;
    end else begin
      up_ready <= count_next + granted < 3'(DEPTH);
      ready_d1 <= up_ready;
      ready_d2 <= ready_d1;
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !push || count_q != 3'(DEPTH) || pull);

endmodule
