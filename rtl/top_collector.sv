// Voltage word collector

module top_collector
  import fiord_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [SUBNETS-1:0] voltage_valid,
  input  logic [SUBNETS-1:0][2:0] voltage_index,
  input  logic [SUBNETS-1:0][63:0] voltage_data,
  output logic [SUBNETS-1:0] voltage_take,

  input  logic space_return,
  output logic send_valid,
  output logic [63:0] send_data,
  output logic [5:0] send_index,
  output logic send_last
);

  // Credits match the output queue at the west edge
  localparam int SPACE = 4;

  logic space_return_q;
  logic [2:0] space_q;
  logic active_q;
  logic [2:0] subnet_q;
  logic [2:0] word_q;
  logic [5:0] step_word_q;
  logic [2:0] first_waiting;
  logic [2:0] selected;
  logic can_send;
  logic send;

  // Register the returned space after its route from the west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_return_q <= 1'b0;
    end else begin
      space_return_q <= space_return;
    end
  end

  // Pick the lowest waiting partition when none is being drained
  always_comb begin
    first_waiting = '0;
    for (int s = SUBNETS - 1; s >= 0; s--) begin
      if (voltage_valid[s]) begin
        first_waiting = 3'(s);
      end
    end
  end

  assign selected = active_q ? subnet_q : first_waiting;
  assign can_send = (space_q != 3'd0) | space_return_q;
  assign send = can_send & voltage_valid[selected];

  always_comb begin
    voltage_take = '0;
    voltage_take[selected] = send;
  end

  // Drain the eight words of one partition before the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      subnet_q <= '0;
      word_q <= '0;
      step_word_q <= '0;
      space_q <= 3'(SPACE);
    end else begin
      space_q <= space_q - {2'b0, send} + {2'b0, space_return_q};
      if (send) begin
        active_q <= word_q != 3'd7;
        subnet_q <= selected;
        word_q <= word_q + 3'd1;
        step_word_q <= step_word_q + 6'd1;
      end
    end
  end

  // Register the word for its route to the west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_data <= '0;
      send_index <= '0;
      send_last <= 1'b0;
    end else begin
      send_valid <= send;
      send_data <= voltage_data[selected];
      send_index <= {selected, voltage_index[selected]};
      send_last <= step_word_q == 6'(OUTPUT_WORDS - 1);
    end
  end

endmodule
