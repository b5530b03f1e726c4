// Booth radix-4 multiplier array
module fiord_fma_multiplier #(
  parameter int A_WIDTH = 24,
  parameter bit A_SIGNED = 1'b0,
  parameter int B_WIDTH = 24,
  parameter int WIDTH = 48
) (
  input  logic [A_WIDTH-1:0] multiplicand,
  input  logic [B_WIDTH-1:0] multiplier,
  input  logic [WIDTH-1:0]   addend,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  // The multiplier is unsigned, so the top digit is never negative. The sign
  // extension of every row is folded into the row prefixes, and the constant
  // left over sits above row 0. Sum and carry add to a·b + addend mod 2^WIDTH.
  localparam int EXTENDED = A_SIGNED ? A_WIDTH : A_WIDTH + 1;
  localparam int FIELD = EXTENDED + 1;
  localparam int DIGITS = (B_WIDTH + 2) / 2;
  localparam int TOP = 2 * (DIGITS - 1) + FIELD;

  // Count rows after each carry-save level
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  function automatic int level_base(int rows, int level);
    int base;
    base = 0;
    for (int l = 0; l < level; l++) begin
      base += rows_after(rows, l);
    end
    return base;
  endfunction

  localparam int LEVELS = level_count(DIGITS);
  localparam int HEAP_ROWS = level_base(DIGITS, LEVELS + 1);

  logic [2*DIGITS:0] recoded;
  logic [FIELD-1:0] wide;
  logic [FIELD-1:0] doubled;
  logic [HEAP_ROWS*WIDTH-1:0] heap;

  // Extend both operands
  assign recoded = {{(2 * DIGITS - B_WIDTH){1'b0}}, multiplier, 1'b0};
  if (A_SIGNED) begin : extend_signed
    assign wide = {multiplicand[A_WIDTH-1], multiplicand};
  end else begin : extend_unsigned
    assign wide = {2'b00, multiplicand};
  end
  assign doubled = {wide[FIELD-2:0], 1'b0};

  // Form the partial product rows
  for (genvar j = 0; j < DIGITS; j++) begin : digit
    localparam int SIGN_AT = (j == 0) ? FIELD - 1 : 2 * j + FIELD - 1;
    logic one;
    logic two;
    logic negative;

    assign one = recoded[2*j+1] ^ recoded[2*j];
    assign two = (recoded[2*j+2] & ~recoded[2*j+1] & ~recoded[2*j])
               | (~recoded[2*j+2] & recoded[2*j+1] & recoded[2*j]);
    assign negative = recoded[2*j+2];

    if (SIGN_AT < WIDTH) begin : signed_row
      logic sign;
      assign sign = ((one & wide[FIELD-1]) | (two & doubled[FIELD-1])) ^ negative;

      if (j == 0) begin : prefix
        for (genvar k = FIELD - 1; k < FIELD + 2 && k < WIDTH; k++) begin : position
          assign heap[k] = (k == FIELD + 1) ? ~sign : sign;
        end
      end else begin : prefix
        assign heap[j*WIDTH+SIGN_AT] = ~sign;
        if (j < DIGITS - 1 && SIGN_AT + 1 < WIDTH) begin : one_above
          assign heap[j*WIDTH+SIGN_AT+1] = 1'b1;
        end
      end
    end

    for (genvar k = 0; k < WIDTH; k++) begin : position
      if (k >= 2 * j && k < 2 * j + FIELD - 1) begin : product
        assign heap[j*WIDTH+k] = ((one & wide[k-2*j]) | (two & doubled[k-2*j])) ^ negative;
      end else if (j > 0 && k == 2 * j - 2) begin : increment
        assign heap[j*WIDTH+k] = digit[j-1].negative;
      end else if (j == 0 && k >= TOP) begin : constant
        assign heap[k] = 1'b1;
      end else if (!(j == 0 && k >= FIELD - 1 && k < FIELD + 2)
                   && !(j > 0 && k == SIGN_AT)
                   && !(j > 0 && j < DIGITS - 1 && k == SIGN_AT + 1)) begin : empty
        assign heap[j*WIDTH+k] = 1'b0;
      end
    end
  end

  // Reduce the rows with carry-save adders
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int IN_ROWS = rows_after(DIGITS, l);
    localparam int IN_BASE = level_base(DIGITS, l);
    localparam int OUT_BASE = level_base(DIGITS, l + 1);
    localparam int GROUPS = IN_ROWS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : csa
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;

      assign x = heap[(IN_BASE + 3 * g) * WIDTH +: WIDTH];
      assign y = heap[(IN_BASE + 3 * g + 1) * WIDTH +: WIDTH];
      assign z = heap[(IN_BASE + 3 * g + 2) * WIDTH +: WIDTH];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      assign heap[(OUT_BASE + 2 * g) * WIDTH +: WIDTH] = x ^ y ^ z;
      assign heap[(OUT_BASE + 2 * g + 1) * WIDTH +: WIDTH] = {majority, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : pass
      assign heap[(OUT_BASE + 2 * GROUPS + r - 3 * GROUPS) * WIDTH +: WIDTH] = heap[(IN_BASE + r) * WIDTH +: WIDTH];
    end
  end

  // Add the addend in a last carry-save level
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;
  logic [WIDTH-2:0] majority;

  assign first = heap[(HEAP_ROWS - 2) * WIDTH +: WIDTH];
  assign second = heap[(HEAP_ROWS - 1) * WIDTH +: WIDTH];
  assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
                  | (first[WIDTH-2:0] & addend[WIDTH-2:0])
                  | (second[WIDTH-2:0] & addend[WIDTH-2:0]);
  assign sum = first ^ second ^ addend;
  assign carry = {majority, 1'b0};

endmodule
