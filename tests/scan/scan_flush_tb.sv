// Scan flush bench

`timescale 1ns/1ps

module scan_flush_tb;

  parameter string LEVEL = "fiord_subnet";
  parameter int CHAINS = 40;
  parameter int MAX_LENGTH = 250;
  parameter int FILL = 260;
  parameter int SEQUENCE = 400;

  localparam int CYCLES = FILL + SEQUENCE;
  localparam real PERIOD = 10.0;

  logic tester_clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] response [CYCLES];

  // Part under test, from +part= and +parts=
  int part;
  int parts;

  // Drive clk and pclk from one tester clock. They are asynchronous in function, but
  // both shift at the 10 ns shift period here, so one waveform serves both domains.
  initial tester_clock = 1'b0;
  always #(PERIOD / 2) tester_clock = ~tester_clock;

  // Hold both resets inactive and every functional input idle
  if (LEVEL == "fiord_slv") begin : g_level
    fiord_slv dut (
      .clk(tester_clock),
      .rst_n(1'b1),
      .step_strobe(1'b0),
      .in_valid(1'b0),
      .in_ready(),
      .in_data(64'd0),
      .in_last(1'b0),
      .out_valid(),
      .out_ready(1'b0),
      .out_data(),
      .out_index(),
      .out_last(),
      .pclk(tester_clock),
      .presetn(1'b1),
      .apb_psel(1'b0),
      .apb_penable(1'b0),
      .apb_pwrite(1'b0),
      .apb_paddr(16'd0),
      .apb_pwdata(32'd0),
      .apb_prdata(),
      .apb_pready(),
      .apb_pslverr(),
      .scan_en(1'b1),
      .test_mode(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end else begin : g_level
    fiord_subnet dut (
      .clk(tester_clock),
      .rst_n(1'b1),
      .scan_en(1'b1),
      .test_mode(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out),
      .dn_valid(1'b0),
      .dn_kind(3'd0),
      .dn_addr(7'd0),
      .dn_data(64'd0),
      .step_start(1'b0),
      .link_valid(1'b0),
      .link_index(3'd0),
      .link_data(32'd0),
      .up_valid(),
      .up_ready(1'b0),
      .up_kind(),
      .up_index(),
      .up_data(),
      .step_done(),
      .step_flags()
    );
  end

  // Step a 32-bit Galois LFSR (x^32 + x^22 + x^2 + x + 1)
  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  // Take a contiguous range of chains, which at the top keeps the other partitions still
  function automatic bit under_test(input int c);
    return c * parts / CHAINS == part;
  endfunction

  // Count the chains of this part
  function automatic int chains_under_test();
    int count = 0;
    for (int c = 0; c < CHAINS; c++) begin
      count += under_test(c);
    end
    return count;
  endfunction

  // Build each chain's pattern: zeros, then a one that marks the start, then its own sequence.
  // The input toggles on about one shift in four, which keeps the logic behind the flops
  // quieter so that the top simulates in reasonable time, and still leaves about 100
  // transitions a chain to check. Chains of other parts take zeros throughout, so that
  // they settle to known values and stay still.
  task automatic build_stimulus();
    logic [31:0] state [CHAINS];
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h5EED_0001 ^ (c * 32'h9E37_79B9);
      if (state[c] == 32'd0) begin
        state[c] = 32'd1;
      end
    end
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t < FILL || !under_test(c)) begin
          stimulus[t][c] = 1'b0;
        end else if (t == FILL) begin
          stimulus[t][c] = 1'b1;
        end else begin
          state[c] = lfsr_step(state[c]);
          stimulus[t][c] = stimulus[t - 1][c] ^ (state[c][1:0] == 2'b00);
        end
      end
    end
  endtask

  // Sample every scan_out while the clocks are low, then present the next scan_in bits
  task automatic shift();
    scan_in = '0;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge tester_clock);
      response[t] = scan_out;
      scan_in = stimulus[t];
      if (t == 0) begin
        $display("scan: part %0d of %0d: shifting %0d zeros into %0d of %0d chains", part, parts, FILL,
                 chains_under_test(), CHAINS);
      end else if (t == FILL) begin
        $display("scan: part %0d of %0d: shifting %0d pattern bits", part, parts, SEQUENCE);
      end else if (t % 160 == 0) begin
        $display("scan: part %0d of %0d: cycle %0d of %0d at %0t", part, parts, t, CYCLES, $time);
      end
      $fflush();
    end
  endtask

  // Measure one chain and check its whole sequence. After L flops, response[t] is
  // stimulus[t - L], inverted when L is odd, because every SDFH flop has only QN.
  task automatic check_chain(input int c, output int length, output string status);
    logic settled;
    logic expected;
    int straight;
    int inverted;
    int first;

    length = -1;
    settled = response[FILL][c];
    if (settled !== 1'b0 && settled !== 1'b1) begin
      status = $sformatf("never delivers a known value after %0d zeros (broken, or longer than that)", FILL);
      return;
    end
    for (int t = FILL + 1; t < CYCLES; t++) begin
      if (response[t][c] !== settled) begin
        length = t - FILL;
        break;
      end
    end
    if (length < 0) begin
      status = $sformatf("never delivers the marker within %0d shifts", SEQUENCE - 1);
      return;
    end

    straight = 0;
    inverted = 0;
    first = -1;
    for (int t = FILL; t < CYCLES; t++) begin
      expected = (t - length >= 0 ? stimulus[t - length][c] : 1'b0) ^ length[0];
      if (response[t][c] !== expected) begin
        straight++;
        if (first < 0) begin
          first = t - FILL;
        end
      end
      if (response[t][c] !== ~expected) begin
        inverted++;
      end
    end
    if (length > MAX_LENGTH) begin
      status = $sformatf("longer than %0d flops", MAX_LENGTH);
      return;
    end
    if (straight != 0 && inverted == 0) begin
      status = "delivers the sequence with the wrong polarity";
      return;
    end
    if (straight != 0) begin
      status = $sformatf("delivers corrupted data (%0d of %0d bits wrong, first at shift %0d)",
                         straight, CYCLES - FILL, first);
      return;
    end
    status = "ok";
  endtask

  // Run the flush and report each chain of this part
  initial begin
    int length;
    int failures;
    int shortest;
    int longest;
    string status;

    part = 0;
    parts = 1;
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("parts=%d", parts));
    if (parts < 1 || part < 0 || part >= parts) begin
      $fatal(1, "scan: part %0d of %0d does not exist", part, parts);
    end

    build_stimulus();
    shift();

    failures = 0;
    shortest = MAX_LENGTH + SEQUENCE;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!under_test(c)) begin
        continue;
      end
      check_chain(c, length, status);
      if (status == "ok") begin
        shortest = length < shortest ? length : shortest;
        longest = length > longest ? length : longest;
        $display("scan: chain %0d length %0d ok", c, length);
      end else begin
        failures++;
        $display("scan: chain %0d length %0d FAIL %s", c, length, status);
      end
    end

    if (failures == 0) begin
      $display("scan: summary %s part %0d of %0d: %0d chains pass, lengths %0d to %0d, %0d shifts", LEVEL, part, parts,
               chains_under_test(), shortest, longest, CYCLES);
      $finish;
    end
    $fatal(1, "scan: summary %s part %0d of %0d: %0d of %0d chains fail", LEVEL, part, parts, failures,
           chains_under_test());
  end

endmodule
