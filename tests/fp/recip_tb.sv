// Reciprocal unit test
module recip_tb #(
  // 1 tests the reciprocal with its second stage split, as the Schur unit uses it
  parameter bit SPLIT_SECOND = 1'b0
);

  import "DPI-C" function int unsigned fp_recip_reference(input int unsigned x);
  import "DPI-C" function void fp_recip_measure(input int unsigned x, input int unsigned result);
  import "DPI-C" function int unsigned fp_random();
  import "DPI-C" function int fp_recip_report();

  localparam int LATENCY = SPLIT_SECOND ? 7 : 6;
  localparam longint FRACTIONS = 1 << 23;
  localparam longint SPECIAL_VECTORS = 256 * 8;

  typedef struct {
    bit valid;
    bit measure;
    logic [31:0] x;
    logic [31:0] expected;
  } entry_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] x = '0;
  logic out_valid;
  logic [31:0] result;

  fiord_recip #(
    .SPLIT_SECOND(SPLIT_SECOND)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .x(x),
    .out_valid(out_valid),
    .result(result)
  );

  always #1 clk = ~clk;

  entry_t pending[$];
  longint issued = 0;
  longint checked = 0;
  longint errors = 0;
  longint random_vectors = 1000000;
  longint vectors;
  longint cycle = 0;

  // Compare the outputs of this cycle with the operand of LATENCY cycles ago
  task automatic check_outputs();
    entry_t oldest;
    oldest = pending.pop_front();
    if (cycle <= 1) begin
      return;
    end
    if (out_valid !== oldest.valid) begin
      $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, oldest.valid);
      errors++;
    end else if (oldest.valid) begin
      checked++;
      if (result !== oldest.expected) begin
        $display("MISMATCH x %08h: result %08h expected %08h", oldest.x, result, oldest.expected);
        errors++;
      end
      if (oldest.measure) begin
        fp_recip_measure(oldest.x, result);
      end
    end
    if (errors >= 10) begin
      $fatal(1, "recip: stopped after %0d errors", errors);
    end
  endtask

  // Every fraction at one exponent, then every exponent with chosen fractions, then random operands
  function automatic logic [31:0] operand(longint index);
    logic [31:0] value;
    if (index < FRACTIONS) begin
      value = {fp_random() % 2 == 1, 8'd127, index[22:0]};
    end else if (index < FRACTIONS + SPECIAL_VECTORS) begin
      longint offset;
      logic [22:0] fraction;
      offset = index - FRACTIONS;
      case (offset % 4)
        0: fraction = 23'd0;
        1: fraction = 23'd1;
        2: fraction = 23'h7F_FFFF;
        default: fraction = 23'(fp_random());
      endcase
      value = {offset[2], offset[10:3], fraction};
    end else begin
      value = fp_random();
    end
    return value;
  endfunction

  initial begin
    entry_t next;
    bit reset_now;
    longint middle;
    longint reset_cycle;

    reset_cycle = -1;
    if ($value$plusargs("random=%d", random_vectors)) begin
      $display("recip: %0d random vectors requested", random_vectors);
    end
    vectors = FRACTIONS + SPECIAL_VECTORS + random_vectors;
    middle = FRACTIONS + SPECIAL_VECTORS + random_vectors / 2;
    for (int i = 0; i < LATENCY; i++) begin
      pending.push_back('{valid: 1'b0, measure: 1'b0, x: '0, expected: '0});
    end

    forever begin
      @(negedge clk);
      cycle++;
      check_outputs();

      // Hold reset at the start and pulse it once among the random operands
      if (reset_cycle < 0 && issued == middle) begin
        reset_cycle = cycle;
      end
      reset_now = cycle < 4 || (reset_cycle >= 0 && cycle >= reset_cycle && cycle < reset_cycle + 3);
      rst_n = !reset_now;
      next = '{valid: 1'b0, measure: 1'b0, x: '0, expected: '0};
      if (reset_now) begin
        foreach (pending[i]) begin
          if (pending[i].valid) begin
            issued--;
          end
          pending[i].valid = 1'b0;
        end
      end

      // Issue an operand in most cycles and junk in the others
      if (!reset_now && issued < vectors && (fp_random() % 10) != 0) begin
        next.valid = 1'b1;
        next.measure = issued < FRACTIONS;
        next.x = operand(issued);
        next.expected = fp_recip_reference(next.x);
        issued++;
      end else begin
        next.x = fp_random();
      end
      in_valid = next.valid | (reset_now & fp_random() % 2 == 1);
      x = next.x;
      pending.push_back(next);

      if (issued % 1000000 == 0 && next.valid) begin
        $display("recip: %0d issued, %0d checked, %0d errors", issued, checked, errors);
      end
      if (issued >= vectors && checked >= issued) begin
        break;
      end
    end

    $display("recip: %0d vectors checked, %0d errors", checked, errors);
    if (fp_recip_report() != 0) begin
      $fatal(1, "recip: accuracy outside one unit in the last place");
    end
    if (errors != 0 || checked != vectors) begin
      $fatal(1, "recip: FAIL");
    end
    $display("recip: PASS");
    $finish;
  end

endmodule
