// FMA unit test
module fma_tb;

  import "DPI-C" function int unsigned fp_fma_reference(input int unsigned a, input int unsigned b, input int unsigned c);
  import "DPI-C" function void fp_fma_next(output int unsigned a, output int unsigned b, output int unsigned c);
  import "DPI-C" function int unsigned fp_random();
  import "DPI-C" function int fp_fma_report();

  localparam int LATENCY = 4;

  typedef struct {
    bit valid;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] expected;
  } entry_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] c = '0;
  logic out_valid;
  logic [31:0] result;

  fiord_fma dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .a(a),
    .b(b),
    .c(c),
    .out_valid(out_valid),
    .result(result)
  );

  always #1 clk = ~clk;

  entry_t pending[$];
  longint issued = 0;
  longint checked = 0;
  longint errors = 0;
  longint vectors = 1000000;
  longint cycle = 0;

  // Compare the outputs of this cycle with the operands of LATENCY cycles ago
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
        $display("MISMATCH a %08h b %08h c %08h: result %08h expected %08h", oldest.a, oldest.b, oldest.c, result,
                 oldest.expected);
        errors++;
      end
    end
    if (errors >= 10) begin
      $fatal(1, "fma: stopped after %0d errors", errors);
    end
  endtask

  initial begin
    entry_t next;
    int unsigned x;
    int unsigned y;
    int unsigned z;
    bit reset_now;

    if ($value$plusargs("vectors=%d", vectors)) begin
      $display("fma: %0d vectors requested", vectors);
    end
    for (int i = 0; i < LATENCY; i++) begin
      pending.push_back('{valid: 1'b0, a: '0, b: '0, c: '0, expected: '0});
    end

    forever begin
      @(negedge clk);
      cycle++;
      check_outputs();

      // Hold reset at the start and pulse it once mid-run
      reset_now = cycle < 4 || (cycle >= vectors / 2 && cycle < vectors / 2 + 3);
      rst_n = !reset_now;
      next = '{valid: 1'b0, a: '0, b: '0, c: '0, expected: '0};
      if (reset_now) begin
        foreach (pending[i]) begin
          if (pending[i].valid) begin
            issued--;
          end
          pending[i].valid = 1'b0;
        end
      end

      // Issue an operation in most cycles and junk in the others
      if (issued < vectors && (fp_random() % 10) != 0) begin
        fp_fma_next(x, y, z);
        next.valid = !reset_now;
        next.a = x;
        next.b = y;
        next.c = z;
        next.expected = fp_fma_reference(x, y, z);
        issued += !reset_now;
      end else begin
        next.a = fp_random();
        next.b = fp_random();
        next.c = fp_random();
      end
      in_valid = next.valid | (reset_now & fp_random() % 2 == 1);
      a = next.a;
      b = next.b;
      c = next.c;
      pending.push_back(next);

      if (issued % 100000 == 0 && next.valid) begin
        $display("fma: %0d issued, %0d checked, %0d errors", issued, checked, errors);
      end
      if (issued >= vectors && checked >= issued) begin
        break;
      end
    end

    $display("fma: %0d vectors checked, %0d errors", checked, errors);
    if (fp_fma_report() != 0) begin
      $fatal(1, "fma: the reference disagrees with the C library");
    end
    if (errors != 0 || checked != vectors) begin
      $fatal(1, "fma: FAIL");
    end
    $display("fma: PASS");
    $finish;
  end

endmodule
