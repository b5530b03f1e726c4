// Leading-zero count and left shift
module fiord_fma_normalizer #(
  parameter int WIDTH = 74
) (
  input  logic [WIDTH-1:0]         value,
  output logic [WIDTH-1:0]         normalized,
  output logic [$clog2(WIDTH)-1:0] count,
  output logic                     zero
);

  localparam int BITS = $clog2(WIDTH);
  localparam int PADDED = 1 << BITS;

  logic [PADDED-1:0] padded;

  // Pad below the least significant bit
  if (PADDED > WIDTH) begin : pad
    assign padded = {value, {(PADDED - WIDTH){1'b0}}};
  end else begin : no_pad
    assign padded = value;
  end

  // Count leading zeros in a binary tree
  for (genvar l = 1; l <= BITS; l++) begin : level
    localparam int NODES = PADDED >> l;
    logic [NODES-1:0] found;
    logic [NODES*l-1:0] zeros;

    for (genvar n = 0; n < NODES; n++) begin : node
      if (l == 1) begin : leaf
        assign found[n] = padded[2*n+1] | padded[2*n];
        assign zeros[n] = ~padded[2*n+1];
      end else begin : merge
        logic upper;
        assign upper = level[l-1].found[2*n+1];
        assign found[n] = upper | level[l-1].found[2*n];
        assign zeros[n*l +: l] = upper ? {1'b0, level[l-1].zeros[(2*n+1)*(l-1) +: l-1]}
                                       : {1'b1, level[l-1].zeros[(2*n)*(l-1) +: l-1]};
      end
    end
  end

  assign count = level[BITS].zeros;
  assign zero = ~level[BITS].found[0];

  // Shift left by the count, the large steps first
  for (genvar s = BITS; s >= 0; s--) begin : step
    logic [WIDTH-1:0] shifted;
    if (s == BITS) begin : first
      assign shifted = value;
    end else begin : shift
      assign shifted = count[s] ? {step[s+1].shifted[WIDTH-1-(1<<s):0], {(1 << s){1'b0}}} : step[s+1].shifted;
    end
  end

  assign normalized = step[0].shifted;

endmodule
