// Input stream port and frame check

module top_stream_in
  import fiord_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic async_rst_n,

  input  logic in_valid,
  output logic in_ready,
  input  logic [63:0] in_data,
  input  logic in_last,
  input  logic step_strobe,

  input  logic stage_release,

  output logic word_valid,
  output logic [2:0] word_subnet,
  output logic word_injection,
  output logic [2:0] word_address,
  output logic [63:0] word_data,
  output logic staged,
  output logic frame_length_error,
  output logic strobe_sample,
  output logic strobe_staged
);

  localparam logic [6:0] FINAL_POSITION = 7'(FRAME_WORDS - 1);
  localparam logic [6:0] FIRST_INJECTION = 7'(FRAME_EVENT_WORDS);

  logic ready_q;
  logic [6:0] position_q;
  logic discard_q;
  logic take;
  logic final_position;
  logic length_match;
  logic forward;
  logic staged_next;
  logic [5:0] injection_position;

  // Gate ready with the asynchronously asserted reset
  assign in_ready = ready_q & async_rst_n;
  assign take = in_valid & in_ready;

  // Check the frame length on the word being taken
  assign final_position = position_q == FINAL_POSITION;
  assign length_match = in_last == final_position;
  assign forward = take & ~discard_q & length_match;

  // Hold the frame position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q <= '0;
      discard_q <= 1'b0;
    end else if (take) begin
      if (discard_q) begin
        discard_q <= ~in_last;
      end else begin
        discard_q <= final_position & ~in_last;
      end

      if (discard_q | in_last | final_position) begin
        position_q <= '0;
      end else begin
        position_q <= position_q + 7'd1;
      end
    end
  end

  // Keep one complete frame staged
  assign staged_next = (forward & final_position) | (staged & ~stage_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
      ready_q <= 1'b0;
      frame_length_error <= 1'b0;
    end else begin
      staged <= staged_next;
      ready_q <= ~staged_next;
      frame_length_error <= take & ~discard_q & ~length_match;
    end
  end

  // Register the word and its destination
  assign injection_position = position_q[5:0] - FIRST_INJECTION[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_subnet <= '0;
      word_injection <= 1'b0;
      word_address <= '0;
      word_data <= '0;
    end else begin
      word_valid <= forward;
      word_data <= in_data;
      if (position_q < FIRST_INJECTION) begin
        word_subnet <= position_q[2:0];
        word_injection <= 1'b0;
        word_address <= '0;
      end else begin
        word_subnet <= injection_position[5:3];
        word_injection <= 1'b1;
        word_address <= injection_position[2:0];
      end
    end
  end

  // Sample the strobe together with the stage it sees
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_sample <= 1'b0;
      strobe_staged <= 1'b0;
    end else begin
      strobe_sample <= step_strobe;
      strobe_staged <= staged;
    end
  end

endmodule
