// Compound prefix adder
module fiord_fma_adder #(
  parameter int WIDTH = 75
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  localparam int SPAN = WIDTH - 1;
  localparam int LEVELS = $clog2(SPAN);

  logic [WIDTH-1:0] propagate;
  logic [SPAN-1:0] generate_in;
  logic [SPAN-1:0] carry;
  logic [SPAN-1:0] carry_one;

  // Form bit generate and propagate
  assign propagate = a ^ b;
  assign generate_in = a[SPAN-1:0] & b[SPAN-1:0];

  // Combine groups in a Brent-Kung tree, up the tree and back down
  for (genvar s = 0; s < 2 * LEVELS; s++) begin : level
    logic [SPAN-1:0] group_generate;
    logic [SPAN-1:0] group_propagate;

    if (s == 0) begin : leaves
      assign group_generate = generate_in;
      assign group_propagate = propagate[SPAN-1:0];
    end else begin : merge
      localparam int SIZE = (s <= LEVELS) ? (1 << s) : (1 << (2 * LEVELS - s));
      localparam int DISTANCE = SIZE / 2;
      localparam int FIRST = (s <= LEVELS) ? SIZE - 1 : SIZE + DISTANCE - 1;
      for (genvar i = 0; i < SPAN; i++) begin : node
        if (i >= FIRST && (i - FIRST) % SIZE == 0) begin : combine
          assign group_generate[i] = level[s-1].group_generate[i]
                                   | (level[s-1].group_propagate[i] & level[s-1].group_generate[i-DISTANCE]);
          assign group_propagate[i] = level[s-1].group_propagate[i] & level[s-1].group_propagate[i-DISTANCE];
        end else begin : keep
          assign group_generate[i] = level[s-1].group_generate[i];
          assign group_propagate[i] = level[s-1].group_propagate[i];
        end
      end
    end
  end

  // Add with carry-in of zero and of one
  assign carry = level[2*LEVELS-1].group_generate;
  assign carry_one = level[2*LEVELS-1].group_generate | level[2*LEVELS-1].group_propagate;
  assign sum = propagate ^ {carry, 1'b0};
  assign sum_plus_one = propagate ^ {carry_one, 1'b1};

endmodule
