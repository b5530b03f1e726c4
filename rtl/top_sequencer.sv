// Step sequencer

module top_sequencer (
  input  logic clk,
  input  logic rst_n,

  input  logic strobe_sample,
  input  logic strobe_staged,
  input  logic last_taken,
  input  logic run,

  output logic start_now,
  output logic start,
  output logic busy,
  output logic [31:0] cycles,
  output logic overrun,
  output logic missing_frame
);

  logic strobe_q;
  logic staged_q;
  logic end_q;
  logic [31:0] counter_q;

  // Register the samples after their route from the west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      staged_q <= 1'b0;
      end_q <= 1'b0;
    end else begin
      strobe_q <= strobe_sample;
      staged_q <= strobe_staged;
      end_q <= last_taken;
    end
  end

  // Decide the strobe outcome two edges after its sampling edge
  assign start_now = strobe_q & run & ~busy & staged_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      missing_frame <= 1'b0;
      start <= 1'b0;
    end else begin
      overrun <= strobe_q & run & busy;
      missing_frame <= strobe_q & run & ~busy & ~staged_q;
      start <= start_now;
    end
  end

  // Count the step from its starting edge to the edge that takes its last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      counter_q <= '0;
      cycles <= '0;
    end else if (start_now) begin
      busy <= 1'b1;
      counter_q <= '0;
    end else if (busy) begin
      counter_q <= counter_q + 32'd1;
      if (end_q) begin
        busy <= 1'b0;
        cycles <= counter_q + 32'd1;
      end
    end
  end

endmodule
