// Word queue for ordered row sums

module subnet_word_queue #(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  input  logic reserve,
  input  logic push,
  input  logic [3:0] push_idx,
  input  logic [2:0] push_col,
  input  logic [63:0] push_word,
  input  logic even_grant,
  input  logic odd_grant,
  output logic space,
  output logic even_ready,
  output logic [3:0] even_idx,
  output logic [2:0] even_col,
  output logic [31:0] even_value,
  output logic [15:0] settled,
  output logic odd_ready,
  output logic [3:0] odd_idx,
  output logic [2:0] odd_col,
  output logic [31:0] odd_value
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int POS_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic valid;
    logic even_done;
    logic [3:0] idx;
    logic [2:0] col;
    logic [63:0] word;
  } entry_t;

  entry_t [DEPTH-1:0] entries;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] inflight;
  logic [15:0][2:0] timer;
  logic [POS_BITS-1:0] even_pos;
  logic [POS_BITS-1:0] odd_pos;

  for (genvar i = 0; i < 16; i++) begin : g_settled
    assign settled[i] = timer[i] == 0;
  end

  // pick the oldest entry ready for each half
  always_comb begin
    logic older_same;
    even_ready = 1'b0;
    odd_ready = 1'b0;
    even_pos = '0;
    odd_pos = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      older_same = 1'b0;
      for (int o = 0; o < DEPTH; o++) begin
        if (o < e && entries[o].valid && entries[o].idx == entries[e].idx) begin
          older_same = 1'b1;
        end
      end
      if (entries[e].valid && !entries[e].even_done && !older_same && timer[entries[e].idx] == 0) begin
        even_ready = 1'b1;
        even_pos = POS_BITS'(e);
      end
      if (entries[e].valid && entries[e].even_done && timer[entries[e].idx] == 0) begin
        odd_ready = 1'b1;
        odd_pos = POS_BITS'(e);
      end
    end
  end

  assign even_idx = entries[even_pos].idx;
  assign even_col = entries[even_pos].col;
  assign even_value = entries[even_pos].word[31:0];
  assign odd_idx = entries[odd_pos].idx;
  assign odd_col = entries[odd_pos].col;
  assign odd_value = entries[odd_pos].word[63:32];

  // mark, remove and append entries
  // The space flag is registered from the next count and reservations, so that it leaves the
  // queue from a flop and not through the count adder into the sequencer's issue logic.
  always_ff @(posedge clk) begin
    logic remove;
    logic [COUNT_BITS-1:0] kept;
    logic [COUNT_BITS-1:0] next_count;
    logic [COUNT_BITS-1:0] next_inflight;
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        entries[e] <= '0;
      end
      count <= '0;
      inflight <= '0;
      space <= 1'b1;
      timer <= '0;
    end else begin
      remove = advance && odd_grant;
      kept = remove ? count - 1'b1 : count;
      for (int e = 0; e < DEPTH; e++) begin
        entry_t next;
        if (remove && POS_BITS'(e) >= odd_pos) begin
          next = (e + 1 < DEPTH) ? entries[(e + 1) % DEPTH] : '0;
        end else begin
          next = entries[e];
        end
        if (advance && even_grant && e == ((remove && even_pos > odd_pos) ? 32'(even_pos) - 1 : 32'(even_pos))) begin
          next.even_done = 1'b1;
        end
        if (push && 32'(kept) == e) begin
          next.valid = 1'b1;
          next.even_done = 1'b0;
          next.idx = push_idx;
          next.col = push_col;
          next.word = push_word;
        end
        entries[e] <= next;
      end
      next_count = kept + COUNT_BITS'(push);
      next_inflight = inflight + COUNT_BITS'(advance && reserve) - COUNT_BITS'(push);
      count <= next_count;
      inflight <= next_inflight;
      space <= 32'(next_count) + 32'(next_inflight) < DEPTH;
      for (int i = 0; i < 16; i++) begin
        if (advance && ((even_grant && even_idx == 4'(i)) || (odd_grant && odd_idx == 4'(i)))) begin
          timer[i] <= 3'd5;
        end else if (advance && timer[i] != 0) begin
          timer[i] <= timer[i] - 1'b1;
        end
      end
    end
  end

endmodule
