// Result queue and registered result port

module subnet_up_port
  import fiord_pkg::*;
  import subnet_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic reserve,
  input  lane_result_t [LANES-1:0] results,
  input  logic direct_push,
  input  logic [1:0] direct_kind,
  input  logic [5:0] direct_index,
  input  logic [63:0] direct_data,
  input  logic [3:0] flags,
  output logic can_reserve,
  input  logic may_send,
  output logic up_valid,
  output logic [1:0] up_kind,
  output logic [5:0] up_index,
  output logic [63:0] up_data,
  output logic step_done,
  output logic [3:0] step_flags
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  logic [DEPTH-1:0][71:0] slots;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] reserved;
  logic push;
  logic [71:0] push_entry;
  logic pop;
  logic [3:0] voltages_sent;
  logic last_voltage;

  // take a result from a lane or a direct word
  always_comb begin
    push = direct_push;
    push_entry = {direct_kind, direct_index, direct_data};
    for (int l = 0; l < LANES; l++) begin
      if (results[l].valid && results[l].dst == DST_UP) begin
        push = 1'b1;
        push_entry = {results[l].dst_kind, results[l].dst_idx, 32'd0, results[l].value};
      end
    end
  end

  assign can_reserve = 32'(count) + 32'(reserved) < DEPTH;
  assign pop = count != 0 && may_send;
  assign last_voltage = up_valid && up_kind == UP_VOLTAGE && voltages_sent == 4'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      reserved <= '0;
      up_valid <= 1'b0;
      up_kind <= '0;
      up_index <= '0;
      up_data <= '0;
      voltages_sent <= '0;
      step_done <= 1'b0;
      step_flags <= '0;
    end else begin
      if (push) begin
        slots[tail] <= push_entry;
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      reserved <= reserved + COUNT_BITS'(reserve) - COUNT_BITS'(push);

      // send the oldest word for one cycle
      up_valid <= pop;
      if (pop) begin
        {up_kind, up_index, up_data} <= slots[head];
      end

      // end the step when the last voltage word is sent
      if (up_valid && up_kind == UP_VOLTAGE) begin
        voltages_sent <= last_voltage ? 4'd0 : voltages_sent + 1'b1;
      end
      step_done <= last_voltage;
      if (last_voltage) begin
        step_flags <= flags;
      end
    end
  end

endmodule
