// Unit bench of the top level

`timescale 1ps / 1ps

module tb_top;
  import fiord_pkg::*;

  localparam int CLK_HALF = 625;
  localparam int PCLK_HALF = 5000;
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] CYCLES = 16'h000C;
  localparam logic [15:0] INV_VALID = 16'h0010;
  localparam logic [15:0] DRIFT_LIMIT = 16'h0014;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic step_strobe = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = '0;
  logic in_last = 1'b0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [63:0] out_data;
  logic [5:0] out_index;
  logic out_last;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  fiord_slv dut (.*);

  // Clocks, asynchronous to each other
  always #CLK_HALF clk = ~clk;
  initial begin
    #3170;
    forever #PCLK_HALF pclk = ~pclk;
  end

  int errors = 0;
  bit check_values = 0;
  bit check_step = 0;
  int checked_steps = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  // ---------------------------------------------------------------- model state
  int edge_count = 0;
  bit model_run = 0;
  bit model_busy = 0;
  bit model_staged = 0;
  int model_position = 0;
  bit model_discard = 0;
  logic [63:0] assembling [FRAME_WORDS];
  logic [63:0] staged_frame [FRAME_WORDS];
  logic [63:0] expected [OUTPUT_WORDS];
  bit seen [OUTPUT_WORDS];
  int words_out = 0;
  int steps_started = 0;
  int steps_finished = 0;
  int step_start_edge = 0;
  int measured_cycles = 0;
  int first_word_edge = 0;
  int last_word_edge = 0;
  int expect_overrun = 0;
  int expect_missing = 0;
  int expect_length = 0;
  logic [7:0] link_enabled = '0;
  logic [6:0] link_from [LINKS];
  logic [6:0] link_to [LINKS];

  // Halve a normal binary32 value exactly
  function automatic logic [31:0] halve(input logic [31:0] value);
    return {value[31], value[30:23] - 8'd1, value[22:0]};
  endfunction

  // Convert between binary32 and real by hand, since the simulator keeps shortreal in double precision
  function automatic real to_real(input logic [31:0] bits);
    real magnitude;
    magnitude = 1.0 + real'(bits[22:0]) / 8388608.0;
    for (int e = int'(bits[30:23]); e > 127; e--) begin
      magnitude = magnitude * 2.0;
    end
    for (int e = int'(bits[30:23]); e < 127; e++) begin
      magnitude = magnitude / 2.0;
    end
    return bits[31] ? -magnitude : magnitude;
  endfunction

  // Round a normal value to binary32, to nearest even
  function automatic logic [31:0] to_bits(input real value);
    real magnitude;
    real scaled;
    longint whole;
    int exponent;
    magnitude = value < 0.0 ? -value : value;
    exponent = 0;
    while (magnitude >= 2.0) begin
      magnitude = magnitude / 2.0;
      exponent++;
    end
    while (magnitude < 1.0) begin
      magnitude = magnitude * 2.0;
      exponent--;
    end
    scaled = magnitude * 8388608.0;
    whole = longint'($rtoi(scaled));
    if (scaled - real'(whole) > 0.5 || (scaled - real'(whole) == 0.5 && whole[0])) begin
      whole++;
    end
    if (whole == 64'd16777216) begin
      whole = 64'd8388608;
      exponent++;
    end
    return {value < 0.0, 8'(exponent + 127), whole[22:0]};
  endfunction

  function automatic logic [31:0] injection(input int node);
    logic [63:0] word;
    word = staged_frame[FRAME_EVENT_WORDS + node / 2];
    return (node % 2) ? word[63:32] : word[31:0];
  endfunction

  // Expect the solution for the inverse 0.5 I, unit link resistances on distinct nodes and no switch event.
  // Then v0 = 0.5 j, A = 2 I, b[k] = 0.5 j[from] - 0.5 j[to], i[k] = b[k] / 2, and each link corrects its two nodes.
  task automatic plan_step();
    logic [31:0] voltage [OUTPUT_WORDS * 2];
    check_step = check_values;
    for (int n = 0; n < 2 * OUTPUT_WORDS; n++) begin
      voltage[n] = halve(injection(n));
    end
    for (int k = LINKS - 1; k >= 0; k--) begin
      if (link_enabled[k]) begin
        real from_value;
        real to_value;
        real current;
        from_value = 0.5 * to_real(injection(link_from[k]));
        to_value = 0.5 * to_real(injection(link_to[k]));
        current = 0.5 * to_real(to_bits(from_value - to_value));
        voltage[link_from[k]] = to_bits(to_real(voltage[link_from[k]]) - 0.5 * current);
        voltage[link_to[k]] = to_bits(to_real(voltage[link_to[k]]) + 0.5 * current);
      end
    end
    for (int i = 0; i < OUTPUT_WORDS; i++) begin
      expected[i] = {voltage[2 * i + 1], voltage[2 * i]};
      seen[i] = 0;
    end
    words_out = 0;
  endtask

  // Follow the strobe, the input frames and the output words edge by edge
  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      model_run = 0;
      model_busy = 0;
      model_staged = 0;
      model_position = 0;
      model_discard = 0;
      steps_started = 0;
      link_enabled = '0;
    end else begin
      // outcome of a strobe sampled at this edge
      if (step_strobe && model_run) begin
        if (model_busy) begin
          expect_overrun++;
        end else if (!model_staged) begin
          expect_missing++;
        end else begin
          steps_started++;
          plan_step();
          model_busy = 1;
          model_staged = 0;
          step_start_edge = edge_count;
        end
      end

      if (model_staged && in_ready) begin
        fail("in_ready high while a frame is staged");
      end

      // input word
      if (in_valid && in_ready) begin
        if (model_discard) begin
          model_discard = !in_last;
        end else if (in_last != (model_position == FRAME_WORDS - 1)) begin
          expect_length++;
          model_discard = !in_last;
          model_position = 0;
        end else begin
          assembling[model_position] = in_data;
          if (in_last) begin
            staged_frame = assembling;
            model_staged = 1;
            model_position = 0;
          end else begin
            model_position++;
          end
        end
      end

      // output word
      if (out_valid && out_ready) begin
        if (!model_busy) begin
          fail("output word outside a step");
        end else begin
          if (seen[out_index]) begin
            fail($sformatf("index %0d twice in one step", out_index));
          end
          seen[out_index] = 1;
          if (check_step && out_data != expected[out_index]) begin
            fail($sformatf("index %0d data %h, expected %h", out_index, out_data, expected[out_index]));
          end
          words_out++;
          if (words_out == 1) first_word_edge = edge_count;
          last_word_edge = edge_count;
          if (out_last != (words_out == OUTPUT_WORDS)) begin
            fail($sformatf("out_last %0d on word %0d", out_last, words_out));
          end
          if (words_out == OUTPUT_WORDS) begin
            model_busy = 0;
            checked_steps += check_step ? 1 : 0;
            steps_finished++;
            measured_cycles = edge_count - step_start_edge;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- input stream driver
  logic [64:0] send_queue [$];
  int gap_percent = 0;
  int ready_percent = 100;

  initial begin
    forever begin
      bit taken;
      @(posedge clk);
      taken = in_valid && in_ready;
      if (taken) begin
        void'(send_queue.pop_front());
      end
      #100;
      if (in_valid && !taken) begin
        // keep the word until it is taken
      end else if (send_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        in_valid = 1;
        {in_last, in_data} = send_queue[0];
      end else begin
        in_valid = 0;
        in_last = 0;
        in_data = 64'($urandom);
      end
      out_ready = $urandom_range(99) < ready_percent;
    end
  end

  // Keep injections finite and below one, so results stay normal
  function automatic logic [31:0] small_value();
    return {1'($urandom), 8'(118 + $urandom_range(8)), 23'($urandom)};
  endfunction

  logic [63:0] event_word [SUBNETS];
  bit poison_injection = 0;

  task automatic clear_events();
    for (int s = 0; s < SUBNETS; s++) begin
      event_word[s] = {1'b0, 31'($urandom), small_value()};
    end
    poison_injection = 0;
  endtask

  task automatic queue_frame(input int length, input bit last_on_final);
    for (int i = 0; i < length; i++) begin
      logic [63:0] word;
      logic last;
      word = (i < SUBNETS) ? event_word[i] : {small_value(), small_value()};
      if (poison_injection && i == SUBNETS + 3) begin
        word[31:0] = FP_QNAN;
      end
      last = last_on_final ? (i == length - 1) : 1'b0;
      send_queue.push_back({last, word});
    end
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
    #200;
  endtask

  task automatic wait_sent();
    int guard;
    guard = 0;
    while ((send_queue.size() > 0 || in_valid) && guard < 5000) begin
      wait_clk(1);
      guard++;
    end
    if (guard >= 5000) begin
      fail("input words not taken");
    end
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (model_busy && guard < 20000) begin
      wait_clk(1);
      guard++;
    end
    if (guard >= 20000) begin
      fail("step did not finish");
    end
    wait_clk(4);
  endtask

  task automatic strobe();
    step_strobe = 1;
    wait_clk(1);
    step_strobe = 0;
  endtask

  // ---------------------------------------------------------------- APB master
  bit apb_abandoned;

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int guard;
    @(posedge pclk);
    #1000;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1000;
    apb_penable = 1;
    guard = 0;
    apb_abandoned = 0;
    do begin
      @(posedge pclk);
      guard++;
      if (!presetn) begin
        apb_abandoned = 1;
      end
    end while (!apb_pready && !apb_abandoned && guard < 1000);
    if (guard >= 1000) begin
      fail($sformatf("APB access to %h never ended", address));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    #1000;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] wdata, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    apb_access(1, address, wdata, rdata, error);
    if (error != expect_error) begin
      fail($sformatf("write %h to %h: pslverr %0d, expected %0d", wdata, address, error, expect_error));
    end
  endtask

  task automatic apb_check(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                           input bit expect_error);
    logic [31:0] rdata;
    bit error;
    apb_access(0, address, 32'b0, rdata, error);
    if (error != expect_error) begin
      fail($sformatf("read %h: pslverr %0d, expected %0d", address, error, expect_error));
    end else if ((rdata & mask) != (value & mask)) begin
      fail($sformatf("read %h: %h, expected %h (mask %h)", address, rdata, value, mask));
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] rdata);
    bit error;
    apb_access(0, address, 32'b0, rdata, error);
    if (error) begin
      fail($sformatf("read %h ended with pslverr", address));
    end
  endtask

  function automatic logic [15:0] window(input int subnet, input int word, input int half);
    return 16'h8000 + 16'(subnet * 'h400 + word * 8 + half * 4);
  endfunction

  // ---------------------------------------------------------------- bring-up
  task automatic reset_core(input int low_ps);
    #(low_ps);
    rst_n = 1;
  endtask

  task automatic set_link(input int k, input int from_node, input int to_node, input bit enable);
    apb_write(16'h0100 + 16'(8 * k), {enable, 16'b0, 7'(to_node), 1'b0, 7'(from_node)}, 0);
    link_from[k] = 7'(from_node);
    link_to[k] = 7'(to_node);
    link_enabled[k] = enable;
  endtask

  task automatic set_ring();
    for (int k = 0; k < LINKS; k++) begin
      set_link(k, 16 * k + (k % 16), 16 * ((k + 1) % SUBNETS) + ((k + 5) % 16), 1);
      apb_write(16'h0104 + 16'(8 * k), 32'h3F80_0000, 0);
    end
  endtask

  task automatic run_steps(input int count, input int gap, input int ready);
    int first;
    first = steps_finished;
    gap_percent = gap;
    ready_percent = ready;
    for (int i = 0; i < count; i++) begin
      queue_frame(FRAME_WORDS, 1);
      wait_sent();
      wait_clk(2);
      strobe();
      wait_idle();
    end
    if (steps_finished - first != count) begin
      fail($sformatf("%0d of %0d steps finished", steps_finished - first, count));
    end
    gap_percent = 0;
    ready_percent = 100;
  endtask

  task automatic check_cycles();
    logic [31:0] value;
    apb_read(CYCLES, value);
    if (value != 32'(measured_cycles)) begin
      fail($sformatf("CYCLES %0d, measured %0d", value, measured_cycles));
    end else begin
      $display("  CYCLES %0d matches the bench count", value);
    end
  endtask

  task automatic check_flags(input logic [7:0] flags);
    apb_check(STATUS, {24'b0, flags}, 32'h0000_00FF, 0);
    apb_write(STATUS, 32'hFF, 0);
  endtask

  // ---------------------------------------------------------------- presetn in each cycle of an access
  task automatic presetn_during_read(input int delay_ps);
    logic [31:0] rdata;
    bit error;
    fork
      begin
        apb_access(0, window(2, 25, 1), 32'b0, rdata, error);
      end
      begin
        #(delay_ps);
        presetn = 0;
        #20000;
        presetn = 1;
      end
    join
    // abandoned access: a new one starts in the first pclk cycle after presetn rises
    apb_check(DRIFT_LIMIT, 32'h0002_8F5C, '1, 0);
    apb_check(window(2, 25, 1), 32'h3F00_0000, '1, 0);
  endtask

  // Load the inverse 0.5 I into every partition
  task automatic load_half_identity();
    for (int s = 0; s < SUBNETS; s++) begin
      for (int w = 0; w < 128; w++) begin
        bit diagonal_low;
        bit diagonal_high;
        diagonal_low = (w % 8) == (w / 8) / 2 && (w / 8) % 2 == 0;
        diagonal_high = (w % 8) == (w / 8) / 2 && (w / 8) % 2 == 1;
        apb_write(window(s, w, 0), diagonal_low ? 32'h3F00_0000 : 32'h0, 0);
        apb_write(window(s, w, 1), diagonal_high ? 32'h3F00_0000 : 32'h0, 0);
      end
    end
  endtask

  task automatic disable_links();
    for (int k = 0; k < LINKS; k++) begin
      set_link(k, 0, 0, 0);
    end
  endtask

  // Stop the solver, change something, and run again
  task automatic stop();
    apb_write(CTRL, 32'h0000_0500, 0);
    model_run = 0;
  endtask

  task automatic go();
    apb_write(CTRL, 32'h0000_0501, 0);
    model_run = 1;
  endtask

  // Run one step whose result raises status flags
  task automatic flag_step(input logic [31:0] status, input logic [31:0] mask);
    queue_frame(FRAME_WORDS, 1);
    wait_sent();
    wait_clk(2);
    strobe();
    wait_idle();
    apb_check(STATUS, status, mask, 0);
    apb_write(STATUS, 32'hFF, 0);
    clear_events();
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    logic [31:0] value;
    clear_events();

    // resets
    #7300;
    presetn = 1;
    reset_core(43000);
    wait_clk(1);
    if (in_ready) fail("in_ready high right after reset");
    begin
      int rise;
      rise = 0;
      for (int i = 2; i <= 12; i++) begin
        @(posedge clk);
        #1;
        if (in_ready && rise == 0) rise = i;
      end
      $display("test: in_ready rises at edge %0d after rst_n rises", rise);
      if (rise < 8) fail("in_ready rose before the eighth cycle");
    end

    $display("test: register reset values");
    apb_check(ID, 32'h4653_4C56, '1, 0);
    apb_check(CTRL, 32'h0, '1, 0);
    apb_check(STATUS, 32'h0, '1, 0);
    apb_check(CYCLES, 32'h0, '1, 0);
    apb_check(INV_VALID, 32'h0, '1, 0);
    apb_check(DRIFT_LIMIT, 32'h0002_8F5C, '1, 0);
    apb_check(16'h0100, 32'h0, '1, 0);
    apb_check(16'h0018, 32'h0, '1, 1);
    apb_check(16'h0140, 32'h0, '1, 1);
    apb_check(16'hA000, 32'h0, '1, 1);
    apb_write(16'h00FC, 32'h1, 1);
    apb_check(16'h0006, 32'h0, '1, 0);

    $display("test: inverse window load and read-back");
    apb_write(window(2, 9, 0), 32'hCAFE_0001, 0);
    apb_write(window(2, 9, 1), 32'h1234_5678, 0);
    apb_check(window(2, 9, 0), 32'hCAFE_0001, '1, 0);
    apb_check(window(2, 9, 1), 32'h1234_5678, '1, 0);
    apb_write(window(7, 127, 0), 32'h0BAD_F00D, 0);
    apb_write(window(7, 127, 1), 32'hFEED_BEEF, 0);
    apb_check(window(7, 127, 1), 32'hFEED_BEEF, '1, 0);
    apb_check(window(7, 127, 0), 32'h0BAD_F00D, '1, 0);
    apb_check(window(2, 9, 0), 32'hCAFE_0001, '1, 0);

    $display("test: link map");
    apb_write(16'h0100, {1'b1, 16'b0, 7'd20, 1'b0, 7'd17}, 1);
    apb_check(16'h0100, 32'h0, '1, 0);
    apb_write(16'h0100, {1'b0, 16'b0, 7'd20, 1'b0, 7'd17}, 0);
    apb_check(16'h0100, {1'b0, 16'b0, 7'd20, 1'b0, 7'd17}, '1, 0);
    set_ring();
    apb_check(16'h0100 + 8 * 3, {1'b1, 16'b0, 7'(64 + 8), 1'b0, 7'(48 + 3)}, '1, 0);
    apb_write(16'h0104 + 8 * 3, 32'h4040_0000, 0);
    apb_check(16'h0104 + 8 * 3, 32'h4040_0000, '1, 0);
    disable_links();

    $display("test: load the inverse 0.5 I into every partition");
    load_half_identity();
    apb_check(window(5, 8 * 7 + 3, 1), 32'h3F00_0000, '1, 0);
    apb_check(window(5, 8 * 7 + 3, 0), 32'h0, '1, 0);
    check_values = 1;

    $display("test: run refused while an inverse is not valid");
    apb_write(CTRL, 32'h0000_0501, 1);
    apb_check(CTRL, 32'h0, '1, 0);
    apb_write(INV_VALID, 32'h7F, 0);
    apb_write(CTRL, 32'h0000_0501, 1);
    apb_write(INV_VALID, 32'hFF, 0);
    apb_check(INV_VALID, 32'hFF, '1, 0);
    apb_write(CTRL, 32'h0000_0501, 0);
    apb_check(CTRL, 32'h0000_0501, '1, 0);
    model_run = 1;

    $display("test: stopped-only accesses refused while run is set");
    apb_check(window(2, 9, 0), 32'h0, '1, 1);
    apb_write(window(2, 9, 0), 32'h1, 1);
    apb_write(window(2, 9, 1), 32'h1, 1);
    apb_write(16'h0100, 32'h0, 1);
    apb_write(16'h0104, 32'h0, 1);
    apb_write(INV_VALID, 32'h0, 1);
    apb_check(INV_VALID, 32'hFF, '1, 0);
    apb_check(16'h0104 + 8 * 3, 32'h4040_0000, '1, 0);
    apb_write(DRIFT_LIMIT, 32'h0000_1234, 0);
    apb_check(DRIFT_LIMIT, 32'h0000_1234, '1, 0);
    apb_write(DRIFT_LIMIT, 32'h0002_8F5C, 0);

    $display("test: steps with back-to-back frames");
    run_steps(3, 0, 100);
    check_cycles();
    check_flags(8'h00);

    $display("test: steps with input gaps and output backpressure");
    run_steps(3, 40, 60);
    check_cycles();
    check_flags(8'h00);

    $display("test: strobe without a frame, then with a partial frame");
    strobe();
    wait_clk(10);
    queue_frame(30, 0);
    wait_sent();
    strobe();
    wait_clk(10);
    if (steps_started != steps_finished) fail("a step started without a frame");
    apb_check(STATUS, 32'h0000_0002, 32'h0000_03FF, 0);
    apb_write(STATUS, 32'h2, 0);
    // complete the partial frame, which then starts a step
    for (int i = 30; i < FRAME_WORDS; i++) begin
      send_queue.push_back({i == FRAME_WORDS - 1, small_value(), small_value()});
    end
    wait_sent();
    wait_clk(2);
    apb_check(STATUS, 32'h0000_0200, 32'h0000_03FF, 0);
    strobe();
    wait_idle();
    check_flags(8'h00);

    $display("test: strobe while run is clear");
    apb_write(CTRL, 32'h0000_0500, 0);
    model_run = 0;
    queue_frame(FRAME_WORDS, 1);
    wait_sent();
    strobe();
    wait_clk(50);
    if (steps_started != steps_finished || model_busy) fail("a step started with run clear");
    check_flags(8'h00);
    apb_write(CTRL, 32'h0000_0501, 0);
    model_run = 1;
    strobe();
    wait_idle();

    $display("test: clearing run lets the step finish, and the solver is stopped only then");
    ready_percent = 3;
    queue_frame(FRAME_WORDS, 1);
    wait_sent();
    strobe();
    apb_write(CTRL, 32'h0000_0500, 0);
    model_run = 0;
    apb_check(STATUS, 32'h0000_0100, 32'h0000_0100, 0);
    apb_check(window(2, 9, 1), 32'h0, '1, 1);
    apb_write(16'h0104, 32'h0, 1);
    apb_write(INV_VALID, 32'h0, 1);
    if (!model_busy) fail("step ended before the stopped-only accesses");
    ready_percent = 100;
    wait_idle();
    check_cycles();
    apb_check(STATUS, 32'h0000_0000, 32'h0000_0100, 0);
    apb_check(window(2, 25, 1), 32'h3F00_0000, '1, 0);
    apb_write(CTRL, 32'h0000_0501, 0);
    model_run = 1;

    $display("test: overrun keeps the staged frame");
    ready_percent = 30;
    queue_frame(FRAME_WORDS, 1);
    wait_sent();
    strobe();
    queue_frame(FRAME_WORDS, 1);
    wait_sent();
    wait_clk(5);
    strobe();
    wait_idle();
    ready_percent = 100;
    check_flags(8'h01);
    strobe();
    wait_idle();

    $display("test: strobe on the edge that takes the last word, then on the next edge");
    for (int mode = 0; mode < 2; mode++) begin
      int started_before;
      queue_frame(FRAME_WORDS, 1);
      wait_sent();
      strobe();
      queue_frame(FRAME_WORDS, 1);
      wait_sent();
      started_before = steps_started;
      // raise the strobe for the edge that takes the last word, or for the edge after it
      while (!(out_valid && out_ready && out_last)) begin
        wait_clk(1);
      end
      if (mode == 1) begin
        @(posedge clk);
        #100;
      end
      strobe();
      wait_clk(3);
      if (mode == 0 && steps_started != started_before) fail("strobe on the last word's edge started a step");
      if (mode == 1 && steps_started != started_before + 1) fail("strobe after the last word did not start a step");
      if (mode == 0) begin
        check_flags(8'h01);
        strobe();
      end
      wait_idle();
      check_flags(8'h00);
    end
    check_cycles();

    $display("test: strobe on the edge that takes the 72nd word");
    queue_frame(FRAME_WORDS, 1);
    while (send_queue.size() > 1 || !(in_valid && in_last && in_ready)) begin
      wait_clk(1);
    end
    strobe();
    wait_clk(5);
    check_flags(8'h02);
    strobe();
    wait_idle();

    $display("test: frames of the wrong length");
    queue_frame(40, 1);
    queue_frame(FRAME_WORDS, 1);
    wait_sent();
    wait_clk(2);
    strobe();
    wait_idle();
    check_flags(8'h04);
    // a frame without in_last discards everything up to the next in_last, even a whole frame's worth
    queue_frame(2 * FRAME_WORDS, 0);
    send_queue[send_queue.size() - 1][64] = 1'b1;
    wait_sent();
    wait_clk(2);
    strobe();
    wait_clk(5);
    check_flags(8'h06);
    queue_frame(1, 1);
    queue_frame(FRAME_WORDS, 1);
    wait_sent();
    wait_clk(2);
    strobe();
    wait_idle();
    check_flags(8'h04);
    if (expect_length != 3) fail($sformatf("bench saw %0d wrong-length frames", expect_length));

    $display("test: output rate");
    first_word_edge = 0;
    run_steps(1, 0, 100);
    $display("  64 words left in %0d cycles", last_word_edge - first_word_edge + 1);
    if (checked_steps == 0) fail("no step had its data checked");

    $display("test: ring link map");
    stop();
    set_ring();
    go();
    run_steps(2, 0, 100);
    check_cycles();
    check_flags(8'h00);

    $display("test: partly populated link map");
    stop();
    disable_links();
    set_link(2, 5, 100, 1);
    set_link(6, 101, 37, 1);
    set_link(7, 3, 36, 1);
    go();
    run_steps(2, 20, 80);
    check_cycles();
    check_flags(8'h00);

    $display("  %0d steps checked against the expected voltages", checked_steps);
    check_values = 0;

    $display("test: pivot flag from a negative link resistance");
    stop();
    set_ring();
    apb_write(16'h0104, 32'hC000_0000, 0);
    go();
    flag_step(32'h0000_0020, 32'h00FF_0020);
    stop();
    apb_write(16'h0104, FP_ONE, 0);
    go();

    $display("test: non-finite flag from a NaN injection");
    poison_injection = 1;
    flag_step(32'h0000_0040, 32'h0000_0040);

    $display("test: singular update sets reload");
    event_word[3] = {1'b1, 22'b0, 1'b1, 4'd0, 4'd0, 32'hC000_0000};
    flag_step(32'h0008_0008, 32'h00FF_0018);
    stop();
    apb_write(INV_VALID, 32'h08, 1'b0);
    apb_check(STATUS, 32'h0, 32'h00FF_0000, 0);
    apb_write(INV_VALID, 32'hFF, 1'b0);
    apb_write(DRIFT_LIMIT, 32'h0, 0);
    go();

    $display("test: drift flag with a zero limit");
    event_word[5] = {1'b1, 22'b0, 1'b1, 4'd0, 4'd1, FP_ONE};
    flag_step(32'h0020_0080, 32'h00FF_0098);
    stop();
    apb_write(INV_VALID, 32'hFF, 1'b0);
    apb_write(DRIFT_LIMIT, 32'h0002_8F5C, 0);
    apb_write(CTRL, 32'h0000_0001, 0);
    model_run = 1;

    $display("test: cancellation flag with a zero loss limit");
    event_word[6] = {1'b1, 22'b0, 1'b1, 4'd0, 4'd2, 32'hBFC0_0000};
    flag_step(32'h0040_0010, 32'h00FF_0098);
    stop();
    apb_write(INV_VALID, 32'hFF, 1'b0);
    apb_check(STATUS, 32'h0, 32'h00FF_00FF, 0);

    $display("test: presetn in each cycle of an inverse read");
    for (int d = 0; d < 12; d++) begin
      presetn_during_read(11000 + d * 3700);
    end

    $display("test: rst_n during an APB access and in mid-traffic");
    apb_write(CTRL, 32'h0000_0501, 0);
    model_run = 1;
    queue_frame(FRAME_WORDS, 1);
    wait_sent();
    strobe();
    queue_frame(50, 0);
    wait_clk(150);
    fork
      begin
        logic [31:0] rdata;
        bit error;
        apb_access(0, DRIFT_LIMIT, 32'b0, rdata, error);
        if (!error) fail("access across rst_n ended without pslverr");
      end
      begin
        #12000;
        #333;
        rst_n = 0;
        #1;
        if (in_ready || out_valid) fail("in_ready or out_valid still high as rst_n falls");
      end
    join
    begin
      logic [31:0] rdata;
      bit error;
      apb_access(0, ID, 32'b0, rdata, error);
      if (!error) fail("access during rst_n ended without pslverr");
      apb_access(1, CTRL, 32'h0000_0001, rdata, error);
      if (!error) fail("write during rst_n ended without pslverr");
    end
    send_queue.delete();
    in_valid = 0;
    #40000;
    rst_n = 1;
    // the first access after rst_n rises may still see the reset through the synchronizer
    begin
      logic [31:0] rdata;
      bit error;
      apb_access(0, ID, 32'b0, rdata, error);
      $display("  first access after rst_n: pslverr %0d data %h", error, rdata);
      if (!error && rdata != 32'h4653_4C56) fail("first access after rst_n returned wrong data");
    end
    wait_clk(20);
    apb_check(INV_VALID, 32'h0, '1, 0);
    apb_check(CTRL, 32'h0, '1, 0);
    apb_check(DRIFT_LIMIT, 32'h0002_8F5C, '1, 0);
    apb_check(STATUS, 32'h0, '1, 0);
    apb_check(16'h0100 + 8 * 2, 32'h0, '1, 0);

    $display("test: steps after the core reset");
    set_ring();
    apb_write(INV_VALID, 32'hFF, 0);
    apb_write(CTRL, 32'h0000_0301, 0);
    model_run = 1;
    run_steps(2, 10, 90);
    check_cycles();

    $display("test: inverse load of every word and read-back");
    apb_write(CTRL, 32'h0, 0);
    model_run = 0;
    for (int s = 0; s < SUBNETS; s += 3) begin
      for (int w = 0; w < 128; w += 17) begin
        apb_write(window(s, w, 0), 32'(s * 1000 + w), 0);
        apb_write(window(s, w, 1), 32'(s * 1000 + w + 500), 0);
      end
    end
    for (int s = 0; s < SUBNETS; s += 3) begin
      for (int w = 0; w < 128; w += 17) begin
        apb_check(window(s, w, 0), 32'(s * 1000 + w), '1, 0);
        apb_check(window(s, w, 1), 32'(s * 1000 + w + 500), '1, 0);
      end
    end

    wait_clk(20);
    if (expect_overrun != 2) fail($sformatf("bench expected %0d overruns", expect_overrun));
    $display("top bench: %0d steps, %0d errors", steps_finished, errors);
    if (errors == 0) begin
      $display("TB PASS");
    end else begin
      $display("TB FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #80ms;
    $display("ERROR: bench timeout");
    $display("TB FAIL");
    $finish;
  end

endmodule
