// Fiord-SLV top-level testbench

module fiord_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fiord_pkg::*;
  import fiord_model_pkg::*;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_CYCLES = 16'h000C;
  localparam logic [15:0] ADDR_INV_VALID = 16'h0010;
  localparam logic [15:0] ADDR_DRIFT_LIMIT = 16'h0014;
  localparam logic [15:0] ADDR_LINK = 16'h0100;
  localparam logic [15:0] ADDR_INVERSE = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h4653_4C56;
  localparam logic [31:0] DRIFT_LIMIT_RESET = 32'h0002_8F5C;
  localparam logic [31:0] CTRL_MASK = 32'h0000_FF01;
  localparam logic [31:0] LINK_NODES_MASK = 32'h8000_7F7F;

  // Step counts of the default seed, from the specification's table of cycle counts (RTL, one lane)
  localparam int RING_CYCLES = 621;
  localparam int STAR_CYCLES = 723;

  typedef enum int {
    STROBE_NONE,
    STROBE_IGNORED,
    STROBE_OVERRUN,
    STROBE_MISSING,
    STROBE_START
  } strobe_outcome_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic step_strobe = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = '0;
  logic in_last = 1'b0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [63:0] out_data;
  logic [5:0] out_index;
  logic out_last;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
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

  // The design's inputs follow the bench's variables a tenth of a nanosecond late, as a host's
  // outputs would after their clock edge. Written at an edge, an input would otherwise race the
  // registers that sample it at that same edge, and the simulator's order of the bench's processes
  // and the design's logic would decide the edge that takes it: Verilator gave the RTL and the
  // synthesized netlist one edge and the routed netlist, whose inputs reach the registers through
  // buffers and scan multiplexers, the next (its step took one and two cycles more). The monitors
  // below read these copies where a bench process writes the variable at the edge that they sample.
  localparam realtime INPUT_DELAY = 0.1ns;
  wire [$bits(rst_n)-1:0] d_rst_n;
  assign #(INPUT_DELAY) d_rst_n = rst_n;
  wire [$bits(step_strobe)-1:0] d_step_strobe;
  assign #(INPUT_DELAY) d_step_strobe = step_strobe;
  wire [$bits(in_valid)-1:0] d_in_valid;
  assign #(INPUT_DELAY) d_in_valid = in_valid;
  wire [$bits(in_data)-1:0] d_in_data;
  assign #(INPUT_DELAY) d_in_data = in_data;
  wire [$bits(in_last)-1:0] d_in_last;
  assign #(INPUT_DELAY) d_in_last = in_last;
  wire [$bits(out_ready)-1:0] d_out_ready;
  assign #(INPUT_DELAY) d_out_ready = out_ready;
  wire [$bits(presetn)-1:0] d_presetn;
  assign #(INPUT_DELAY) d_presetn = presetn;
  wire [$bits(apb_psel)-1:0] d_apb_psel;
  assign #(INPUT_DELAY) d_apb_psel = apb_psel;
  wire [$bits(apb_penable)-1:0] d_apb_penable;
  assign #(INPUT_DELAY) d_apb_penable = apb_penable;
  wire [$bits(apb_pwrite)-1:0] d_apb_pwrite;
  assign #(INPUT_DELAY) d_apb_pwrite = apb_pwrite;
  wire [$bits(apb_paddr)-1:0] d_apb_paddr;
  assign #(INPUT_DELAY) d_apb_paddr = apb_paddr;
  wire [$bits(apb_pwdata)-1:0] d_apb_pwdata;
  assign #(INPUT_DELAY) d_apb_pwdata = apb_pwdata;
  wire [$bits(scan_en)-1:0] d_scan_en;
  assign #(INPUT_DELAY) d_scan_en = scan_en;
  wire [$bits(test_mode)-1:0] d_test_mode;
  assign #(INPUT_DELAY) d_test_mode = test_mode;
  wire [$bits(scan_in)-1:0] d_scan_in;
  assign #(INPUT_DELAY) d_scan_in = scan_in;

  fiord_slv dut (
    .clk(clk),
    .rst_n(d_rst_n),
    .step_strobe(d_step_strobe),
    .in_valid(d_in_valid),
    .in_ready(in_ready),
    .in_data(d_in_data),
    .in_last(d_in_last),
    .out_valid(out_valid),
    .out_ready(d_out_ready),
    .out_data(out_data),
    .out_index(out_index),
    .out_last(out_last),
    .pclk(pclk),
    .presetn(d_presetn),
    .apb_psel(d_apb_psel),
    .apb_penable(d_apb_penable),
    .apb_pwrite(d_apb_pwrite),
    .apb_paddr(d_apb_paddr),
    .apb_pwdata(d_apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(d_scan_en),
    .test_mode(d_test_mode),
    .scan_in(d_scan_in),
    .scan_out(scan_out)
  );

  // Settings
  string test_name = "workload";
  real period_ns = 1.25;
  real pclk_period_ns = 10.0;
  real apb_period_ns = 10.0;
  int seed_value = 1;
  int step_count = 6;
  real watchdog_us = 3000.0;

  // Bench state
  fiord_model_state model;
  fiord_model_state loaded;
  logic [31:0] net_seed = 32'h0000_0001;
  logic [31:0] traffic_seed = 32'h0000_0001;
  longint cycle = 0;
  bit checking = 1'b0;
  int errors = 0;

  // Input frame tracking
  int in_count = 0;
  bit discarding = 1'b0;
  bit staged = 1'b0;
  frame_t frame_buffer = '0;
  frame_t staged_frame = '0;

  // Step tracking
  bit running = 1'b0;
  longint start_cycle = 0;
  step_result_t expected = '0;
  logic [63:0] seen = '0;
  int words = 0;
  int subnet_words = 0;
  int current_subnet = 0;
  bit step_backpressure = 1'b0;
  int steps_started = 0;
  int steps_done = 0;
  longint last_cycles = 0;
  longint max_cycles = 0;
  strobe_outcome_t last_outcome = STROBE_NONE;
  bit out_held = 1'b0;
  logic [70:0] out_held_word = '0;
  bit ready_pending = 1'b0;
  longint release_cycle = 0;

  // Model count and order of a step without links
  int model_cycles = -1;
  int model_order [SUBNETS];
  int partition_order [SUBNETS];
  int partitions_seen = 0;

  // Idle leaves whose order the twin star checks
  bit twin_check = 1'b0;
  int twin_first = -1;
  int twin_second = -1;

  // Expected registers
  bit ctrl_run = 1'b0;
  logic [7:0] exp_flags = '0;
  logic [7:0] flag_dont_care = '0;

  // Traffic shaping
  int sink_ready_percent = 100;
  int source_gap_percent = 0;
  bit source_restart = 1'b0;
  logic [64:0] source_queue [$];

  // Switch plan for the event words
  int switch_p [SUBNETS];
  int switch_q [SUBNETS];
  bit switch_ground [SUBNETS];
  f32_t switch_g [SUBNETS];
  bit switch_closed [SUBNETS];
  bit events_enabled = 1'b1;

  // APB bookkeeping
  logic apb_request_write = 1'b0;
  logic [15:0] apb_request_address = '0;
  logic [31:0] apb_request_wdata = '0;
  bit apb_request_pending = 1'b0;
  bit apb_request_done = 1'b0;
  logic [31:0] apb_response_rdata = '0;
  logic apb_response_error = 1'b0;
  logic apb_response_abandoned = 1'b0;
  realtime pclk_edge_time = -1.0;
  int last_access_edges = 0;
  int presetn_low_edges = 0;
  int presetn_high_edges = 0;
  logic [31:0] prdata_before = '0;
  realtime core_reset_time = 0.0;

  // Seed-table sweep
  bit seed_sweep = 1'b0;
  int sweep_step = 0;

  // Reporting

  function automatic void fail(string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  // Stop after a dozen failures
  always @(errors) begin
    if (errors >= 12) begin
      $error("too many failures");
      $finish;
    end
  end

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic int traffic_random(int range);
    return int'(next_random(traffic_seed) % range);
  endfunction

  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("pclk_ns=%f", apb_period_ns));
    pclk_period_ns = apb_period_ns;
    #(3.37);
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge pclk) begin
    pclk_edge_time = $realtime;
  end

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail("watchdog expired");
    $error("watchdog expired");
    $finish;
  end

  // Expected state after a core reset

  always @(negedge d_rst_n) begin
    in_count = 0;
    discarding = 1'b0;
    staged = 1'b0;
    running = 1'b0;
    words = 0;
    seen = '0;
    subnet_words = 0;
    out_held = 1'b0;
    ctrl_run = 1'b0;
    exp_flags = '0;
    flag_dont_care = '0;
    if (model != null) begin
      model.reset();
    end
  end

  // Time in_ready after each core reset
  always @(posedge d_rst_n) begin
    ready_pending = 1'b1;
    release_cycle = cycle;
  end

  // Stream monitor and checker

  function automatic void take_input_word(logic [63:0] data, logic last);
    if (discarding) begin
      if (last) begin
        discarding = 1'b0;
      end
      return;
    end
    frame_buffer[in_count] = data;
    in_count++;
    if (last) begin
      if (in_count == FRAME_WORDS) begin
        staged = 1'b1;
        staged_frame = frame_buffer;
      end else begin
        exp_flags[2] = 1'b1;
      end
      in_count = 0;
    end else if (in_count == FRAME_WORDS) begin
      exp_flags[2] = 1'b1;
      discarding = 1'b1;
      in_count = 0;
    end
  endfunction

  function automatic void sample_strobe();
    if (!ctrl_run) begin
      last_outcome = STROBE_IGNORED;
    end else if (running) begin
      last_outcome = STROBE_OVERRUN;
      exp_flags[0] = 1'b1;
    end else if (!staged) begin
      last_outcome = STROBE_MISSING;
      exp_flags[1] = 1'b1;
    end else begin
      last_outcome = STROBE_START;
      model_step(model, staged_frame, expected);
      staged = 1'b0;
      running = 1'b1;
      start_cycle = cycle;
      seen = '0;
      words = 0;
      subnet_words = 0;
      partitions_seen = 0;
      predict_step();
      step_backpressure = 1'b0;
      steps_started++;
    end
  endfunction

  function automatic void finish_step();
    last_cycles = cycle - start_cycle;
    if (!step_backpressure && last_cycles > max_cycles) begin
      max_cycles = last_cycles;
    end
    running = 1'b0;
    steps_done++;
    if (expected.singular != 0) exp_flags[3] = 1'b1;
    if (expected.cancellation != 0) exp_flags[4] = 1'b1;
    if (expected.pivot) exp_flags[5] = 1'b1;
    if (expected.non_finite_enabled) exp_flags[6] = 1'b1;
    if (expected.non_finite && !expected.non_finite_enabled) flag_dont_care[6] = 1'b1;
    if (expected.drift != 0) exp_flags[7] = 1'b1;
    note($sformatf("step %0d done in %0d cycles%s", steps_done, last_cycles,
                   step_backpressure ? " with output backpressure" : ""));
    if (!step_backpressure) begin
      check_model_step();
    end
    check_twins();
  endfunction

  // Predict a step on a map without links in which no partition applies its update
  function automatic void predict_step();
    model_cycles = -1;
    for (int k = 0; k < LINKS; k++) begin
      if (model.link_nodes[k][31]) begin
        return;
      end
    end
    model_cycles = no_link_step_cycles(staged_frame, expected.singular,
                                       first_beat_cycle(start_cycle - (release_cycle + 1)), model_order);
  endfunction

  function automatic string order_text(int order [SUBNETS]);
    string text;
    text = "";
    for (int n = 0; n < SUBNETS; n++) begin
      text = {text, $sformatf(" %0d", order[n])};
    end
    return text;
  endfunction

  function automatic void check_model_step();
    if (model_cycles < 0) begin
      return;
    end
    if (last_cycles != longint'(model_cycles)) begin
      fail($sformatf("step %0d without links: %0d cycles, the beat model gives %0d", steps_done, last_cycles,
                     model_cycles));
    end
    if (partition_order != model_order) begin
      fail($sformatf("step %0d without links: partitions left in the order%s, the beat model gives%s", steps_done,
                     order_text(partition_order), order_text(model_order)));
    end
    note($sformatf("step %0d matches the beat model: %0d cycles, partitions%s", steps_done, model_cycles,
                   order_text(model_order)));
  endfunction

  function automatic void check_twins();
    int first_position;
    int second_position;
    if (!twin_check) begin
      return;
    end
    first_position = -1;
    second_position = -1;
    for (int n = 0; n < SUBNETS; n++) begin
      if (partition_order[n] == twin_first) first_position = n;
      if (partition_order[n] == twin_second) second_position = n;
    end
    if (first_position < 0 || second_position < first_position) begin
      fail($sformatf("step %0d: subnetwork %0d left after subnetwork %0d, whose link current comes later",
                     steps_done, twin_first, twin_second));
    end
    note($sformatf("step %0d: subnetwork %0d left before subnetwork %0d", steps_done, twin_first, twin_second));
  endfunction

  function automatic void take_output_word();
    int index;
    logic [63:0] want;
    index = int'(out_index);
    want = {expected.voltage[2*index+1], expected.voltage[2*index]};
    if (seen[index]) begin
      fail($sformatf("out_index %0d appears twice in step %0d", index, steps_started));
    end
    seen[index] = 1'b1;
    if (out_data !== want) begin
      fail($sformatf("step %0d word %0d: got %016h, model %016h", steps_started, index, out_data, want));
    end
    if (subnet_words == 0) begin
      current_subnet = index / 8;
      if (partitions_seen < SUBNETS) begin
        partition_order[partitions_seen] = current_subnet;
      end
      partitions_seen++;
    end
    if (index / 8 != current_subnet || index % 8 != subnet_words) begin
      fail($sformatf("word %0d breaks the index order of subnetwork %0d", index, current_subnet));
      subnet_words = index % 8;
      current_subnet = index / 8;
    end
    subnet_words = (subnet_words + 1) % 8;
    words++;
    if (out_last !== (words == OUTPUT_WORDS)) begin
      fail($sformatf("out_last is %b on word %0d of the step", out_last, words));
    end
    if (words == OUTPUT_WORDS) begin
      finish_step();
    end
  endfunction

  always @(posedge clk) begin
    bit staged_before;
    cycle = cycle + 1;
    if (checking && !d_rst_n) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail("in_ready or out_valid high while rst_n is low");
      end
    end
    if (checking && d_rst_n) begin
      staged_before = staged;
      if ($isunknown(in_ready) || $isunknown(out_valid)) begin
        fail("in_ready or out_valid unknown");
      end
      if (ready_pending && in_ready) begin
        ready_pending = 1'b0;
        note($sformatf("in_ready high at edge %0d after rst_n rose", cycle - release_cycle));
      end else if (ready_pending && in_valid && cycle - release_cycle > 16) begin
        ready_pending = 1'b0;
        fail("in_ready still low 16 cycles after rst_n rose, with a word offered");
      end

      // sample the strobe before this edge's transfers
      if (d_step_strobe) begin
        sample_strobe();
      end

      // take input words
      if (in_valid && in_ready) begin
        if (staged_before) begin
          fail("input word taken while a complete frame is staged");
        end else begin
          take_input_word(in_data, in_last);
        end
      end

      // check output handshake and words
      if (out_valid && !running) begin
        fail("out_valid high with no step running");
      end
      if (out_held && (out_valid !== 1'b1 || {out_data, out_index, out_last} !== out_held_word)) begin
        fail("output word dropped or changed before it was taken");
      end
      out_held = out_valid && !out_ready;
      out_held_word = {out_data, out_index, out_last};
      if (running && !out_ready) begin
        step_backpressure = 1'b1;
      end
      if (out_valid && out_ready && running) begin
        take_output_word();
      end
    end
  end

  // Stream source

  always @(posedge clk) begin
    bit taken;
    taken = in_valid && in_ready && d_rst_n;
    if (taken) begin
      void'(source_queue.pop_front());
    end
    if (source_restart) begin
      source_restart = 1'b0;
      in_valid <= source_queue.size() > 0;
      in_data <= source_queue.size() > 0 ? source_queue[0][63:0] : 64'h0;
      in_last <= source_queue.size() > 0 ? source_queue[0][64] : 1'b0;
    end else if (in_valid && !taken) begin
      in_valid <= 1'b1;
    end else if (source_queue.size() > 0 && traffic_random(100) >= source_gap_percent) begin
      in_valid <= 1'b1;
      in_data <= source_queue[0][63:0];
      in_last <= source_queue[0][64];
    end else begin
      in_valid <= 1'b0;
    end
  end

  // Output sink
  always @(posedge clk) begin
    out_ready <= traffic_random(100) < sink_ready_percent;
  end

  // APB reset watch
  always @(posedge pclk) begin
    if (!d_presetn) begin
      presetn_low_edges++;
      if (checking && presetn_low_edges >= 2 && apb_pready !== 1'b0) begin
        fail("apb_pready high while presetn is low");
      end
    end else begin
      presetn_low_edges = 0;
    end
  end

  // Read data holds between access ends
  // The reset of the APB half clears apb_prdata, so the check waits three
  // falling pclk edges after presetn is released.
  always @(negedge pclk) begin
    if (checking && d_presetn && presetn_high_edges >= 3 && apb_pready !== 1'b1 && apb_prdata !== prdata_before) begin
      fail($sformatf("apb_prdata changed from %08h to %08h while apb_pready is low", prdata_before, apb_prdata));
    end
    prdata_before = apb_prdata;
    presetn_high_edges = d_presetn ? presetn_high_edges + 1 : 0;
  end

  // APB master

  // Fail an access that takes more than 18 pclk cycles of 10 ns after its setup phase, the
  // longest that the crossing allows. The core half's share is fixed in time, so a faster
  // pclk (bulk transfers) gets as much time.
  localparam int APB_ACCESS_CYCLES = 18;

  function automatic int apb_access_limit();
    if (pclk_period_ns < 10.0) begin
      return int'($ceil(real'(APB_ACCESS_CYCLES) * 10.0 / pclk_period_ns));
    end
    return APB_ACCESS_CYCLES;
  endfunction

  // One driver process serves every access, so the protocol code exists once.
  // Called right at the edge that ended the previous access, it drives the
  // next setup phase with no idle cycle.
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output logic abandoned);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_pending = 1'b1;
    wait (apb_request_done);
    apb_request_done = 1'b0;
    rdata = apb_response_rdata;
    error = apb_response_error;
    abandoned = apb_response_abandoned;
  endtask

  initial begin
    int edges;
    forever begin
      wait (apb_request_pending);
      apb_request_pending = 1'b0;
      apb_response_rdata = '0;
      apb_response_error = 1'b0;
      apb_response_abandoned = 1'b0;
      if ($realtime != pclk_edge_time) begin
        @(posedge pclk);
      end
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= apb_request_write;
      apb_paddr <= apb_request_address;
      apb_pwdata <= apb_request_wdata;
      @(posedge pclk);
      apb_penable <= 1'b1;
      edges = 1;
      if (!presetn) begin
        apb_response_abandoned = 1'b1;
      end
      while (!apb_response_abandoned) begin
        @(posedge pclk);
        edges++;
        if (!presetn) begin
          apb_response_abandoned = 1'b1;
          break;
        end
        if ($isunknown(apb_pready)) begin
          fail($sformatf("apb_pready unknown in an access to %04h", apb_request_address));
        end
        if (apb_pready === 1'b1) begin
          break;
        end
        if (edges > apb_access_limit()) begin
          fail($sformatf("APB access to %04h did not end within %0d pclk cycles", apb_request_address,
                         apb_access_limit()));
          apb_response_abandoned = 1'b1;
          break;
        end
      end
      apb_response_rdata = apb_prdata;
      apb_response_error = apb_pslverr;
      if (!apb_response_abandoned && $isunknown(apb_pslverr)) begin
        fail($sformatf("apb_pslverr unknown in an access to %04h", apb_request_address));
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      last_access_edges = edges;
      apb_request_done = 1'b1;
    end
  end

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    logic abandoned;
    apb_access(1'b1, address, data, rdata, error, abandoned);
    if (error !== 1'b0 || abandoned) begin
      fail($sformatf("write of %08h to %04h ended with pslverr %b", data, address, error));
    end
  endtask

  task automatic apb_write_refused(input logic [15:0] address, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    logic error;
    logic abandoned;
    apb_access(1'b1, address, data, rdata, error, abandoned);
    if (error !== 1'b1) begin
      fail($sformatf("%s: write to %04h was not refused with pslverr", what, address));
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    logic abandoned;
    apb_access(1'b0, address, 32'h0, data, error, abandoned);
    if (error !== 1'b0 || abandoned) begin
      fail($sformatf("read of %04h ended with pslverr %b", address, error));
    end
    if ($isunknown(data)) begin
      fail($sformatf("read of %04h returned unknown bits %08h", address, data));
    end
  endtask

  task automatic apb_read_refused(input logic [15:0] address, input string what, input bit reads_zero);
    logic [31:0] data;
    logic error;
    logic abandoned;
    apb_access(1'b0, address, 32'h0, data, error, abandoned);
    if (error !== 1'b1) begin
      fail($sformatf("%s: read of %04h was not refused with pslverr", what, address));
    end
    if (reads_zero && data !== 32'h0) begin
      fail($sformatf("%s: refused read of %04h returned %08h, not 0", what, address, data));
    end
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] want, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("%s: read %08h from %04h, expected %08h (mask %08h)", what, data, address, want, mask));
    end
  endtask

  // Register helpers

  task automatic write_ctrl(input bit run, input logic [7:0] loss_limit);
    apb_write(ADDR_CTRL, {16'h0, loss_limit, 7'h0, run});
    ctrl_run = run;
    model.loss_limit = loss_limit;
  endtask

  task automatic write_drift_limit(input logic [31:0] value);
    apb_write(ADDR_DRIFT_LIMIT, value);
    model.drift_limit = value;
  endtask

  task automatic write_link_map();
    for (int k = 0; k < LINKS; k++) begin
      apb_write(ADDR_LINK + 16'(8*k), model.link_nodes[k]);
      apb_write(ADDR_LINK + 16'(8*k + 4), model.link_r[k]);
    end
  endtask

  // Run pclk at twice the core period during bulk inverse transfers. The
  // crossing is a handshake, and the 10 ns clock would make every run spend
  // most of its time loading inverses. +bulk_pclk=0 keeps pclk at its own
  // period throughout, as the power run needs (its mode times pclk at 10 ns).
  bit bulk_fast = 1'b1;
  initial begin
    int value;
    if ($value$plusargs("bulk_pclk=%d", value)) begin
      bulk_fast = value != 0;
    end
  end

  task automatic bulk_pclk(input bit fast);
    pclk_period_ns = fast && bulk_fast ? 2.0 * period_ns : apb_period_ns;
  endtask

  task automatic load_inverse(input int s);
    logic [15:0] address;
    bulk_pclk(1'b1);
    for (int w = 0; w < 128; w++) begin
      address = ADDR_INVERSE + 16'(16'h400 * s + 8 * w);
      apb_write(address, model.inverse[s][w/8][2*(w%8)]);
      apb_write(address + 16'h4, model.inverse[s][w/8][2*(w%8)+1]);
    end
    bulk_pclk(1'b0);
  endtask

  task automatic commit(input logic [7:0] mask);
    apb_write(ADDR_INV_VALID, {24'h0, mask});
    model.commit(mask);
  endtask

  // Read one subnetwork's inverse back and compare it with the model
  task automatic check_inverse(input int s, input int word_count);
    logic [31:0] data;
    logic [15:0] address;
    int mismatches;
    mismatches = 0;
    bulk_pclk(1'b1);
    for (int w = 0; w < word_count; w++) begin
      address = ADDR_INVERSE + 16'(16'h400 * s + 8 * w);
      for (int h = 0; h < 2; h++) begin
        apb_read(address + 16'(4 * h), data);
        if (data !== model.inverse[s][w/8][2*(w%8)+h] && mismatches < 4) begin
          fail($sformatf("inverse %0d word %0d half %0d: read %08h, model %08h", s, w, h, data,
                         model.inverse[s][w/8][2*(w%8)+h]));
          mismatches++;
        end
      end
    end
    bulk_pclk(1'b0);
    note($sformatf("read back %0d words of inverse %0d", word_count, s));
  endtask

  task automatic check_status(input string what, input bit check_state);
    logic [31:0] data;
    logic [7:0] mask;
    apb_read(ADDR_STATUS, data);
    mask = ~flag_dont_care;
    if ((data[7:0] & mask) !== (exp_flags & mask)) begin
      fail($sformatf("%s: STATUS flags %02h, expected %02h", what, data[7:0], exp_flags));
    end
    if (data[23:16] !== model.reload) begin
      fail($sformatf("%s: STATUS reload %02h, expected %02h", what, data[23:16], model.reload));
    end
    if (check_state && (data[8] !== running || data[9] !== staged)) begin
      fail($sformatf("%s: STATUS busy %b staged %b, expected %b %b", what, data[8], data[9], running, staged));
    end
    note($sformatf("%s: STATUS %08h", what, data));
  endtask

  task automatic clear_status();
    apb_write(ADDR_STATUS, 32'h0000_00FF);
    exp_flags = '0;
    flag_dont_care = '0;
  endtask

  // Networks and link maps

  task automatic build_networks(input logic [15:0] isolated [SUBNETS], input real isolated_g [SUBNETS]);
    real_matrix g;
    g = new();
    for (int s = 0; s < SUBNETS; s++) begin
      make_conductance(net_seed, isolated[s], isolated_g[s], g);
      make_inverse(g, model, s);
      copy_inverse(model, loaded, s);
    end
  endtask

  task automatic build_plain_networks();
    logic [15:0] isolated [SUBNETS];
    real isolated_g [SUBNETS];
    for (int s = 0; s < SUBNETS; s++) begin
      isolated[s] = '0;
      isolated_g[s] = 1.0;
    end
    build_networks(isolated, isolated_g);
  endtask

  function automatic int random_node(int subnet);
    return 16 * subnet + int'(next_random(net_seed) % 16);
  endfunction

  task automatic set_link_map(input string name);
    for (int k = 0; k < LINKS; k++) begin
      model.link_r[k] = real_to_f32(random_real(net_seed, 0.3, 2.0));
      case (name)
        "ring": model.link_nodes[k] = link_word(1'b1, random_node(k), random_node((k + 1) % 8));
        "star": model.link_nodes[k] = link_word(1'b1, k, random_node((k % 7) + 1));
        "chain": model.link_nodes[k] = k < 7 ? link_word(1'b1, random_node(k), random_node(k + 1))
                                             : link_word(1'b0, 0, 0);
        // Links 1 and 3 join subnetworks 0 and 2 in opposite directions and share node 3,
        // link 4 shares node 37 with link 1, link 0 gives subnetwork 7 a low link number
        // beside link 6, and the disabled links carry junk node numbers.
        "partial": model.link_nodes[k] = k == 0 ? link_word(1'b1, 16*7 + 4, 16*3 + 8) :
                                         k == 1 ? link_word(1'b1, 3, 16*2 + 5) :
                                         k == 3 ? link_word(1'b1, 16*2 + 9, 3) :
                                         k == 4 ? link_word(1'b1, 16*5 + 1, 16*2 + 5) :
                                         k == 6 ? link_word(1'b1, 16*7 + 15, 16*6) :
                                         link_word(1'b0, 16*k + 2, 16*k + 3);
        default: model.link_nodes[k] = link_word(1'b0, 16*k + 1, 16*((k + 3) % 8) + 4);
      endcase
    end
  endtask

  // Switch plans and frames

  // Give each subnetwork one switch that closes and opens on alternate steps
  task automatic plan_switches(input real low, input real high);
    for (int s = 0; s < SUBNETS; s++) begin
      switch_p[s] = int'(next_random(net_seed) % 16);
      switch_q[s] = int'(next_random(net_seed) % 16);
      switch_ground[s] = next_random(net_seed) % 3 == 0 || switch_p[s] == switch_q[s];
      switch_g[s] = real_to_f32(random_real(net_seed, low, high));
      switch_closed[s] = 1'b0;
    end
  endtask

  // Aim a ground event of subnetwork s at one seed-table entry of its reciprocal.
  // The entry steps by four each step and by five between subnetworks, and the
  // denominator's exponent cycles through -1, 0 and 1. One event in eight keeps
  // its fields but has valid = 0, so it must leave the network unchanged.
  function automatic logic [63:0] seed_event(int s);
    int index;
    int scale;
    int p;
    real target;
    f32_t alpha;
    f32_t delta_g;
    f32_t den;
    int sweep_nodes [13] = '{0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14, 15};

    index = (4 * sweep_step + 5 * s) % 128;
    scale = sweep_step % 3 - 1;
    p = sweep_nodes[(sweep_step + 3 * s) % 13];
    alpha = model.inverse[s][p][p];
    target = (1.0 + (real'(index) + 0.5) / 128.0) * (scale < 0 ? 0.5 : scale > 0 ? 2.0 : 1.0);
    delta_g = real_to_f32((target - 1.0) / f32_to_real(alpha));

    // confirm the entry with the model's own denominator
    den = fma(delta_g, alpha, FP_ONE);
    if (den[22:16] != 7'(index) || int'(den[30:23]) != 127 + scale) begin
      fail($sformatf("seed step %0d, subnetwork %0d: denominator %08h misses entry %0d", sweep_step, s, den, index));
    end
    return {(sweep_step + s) % 8 != 7, 22'(next_random(net_seed)), 1'b1, 4'(next_random(net_seed)), 4'(p), delta_g};
  endfunction

  function automatic frame_t make_frame();
    frame_t frame;
    frame = '0;
    for (int s = 0; s < SUBNETS; s++) begin
      if (seed_sweep) begin
        frame[s] = seed_event(s);
      end else if (events_enabled) begin
        frame[s] = event_word(1'b1, switch_ground[s], switch_p[s], switch_q[s],
                              switch_closed[s] ? negate(switch_g[s]) : switch_g[s]);
        switch_closed[s] = !switch_closed[s];
      end else begin
        frame[s] = {1'b0, 63'(next_random(net_seed))};
      end
    end
    if (seed_sweep) begin
      sweep_step++;
    end
    random_injections(net_seed, frame);
    return frame;
  endfunction

  task automatic send_words(input frame_t frame, input int count, input int last_at);
    for (int w = 0; w < count; w++) begin
      source_queue.push_back({w == last_at, frame[w % FRAME_WORDS]});
    end
  endtask

  task automatic send_frame(input frame_t frame);
    send_words(frame, FRAME_WORDS, FRAME_WORDS - 1);
  endtask

  // Step control

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_staged();
    int waited;
    waited = 0;
    while (!staged) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        fail("frame never staged");
        return;
      end
    end
    wait_cycles(2);
  endtask

  task automatic wait_source_empty();
    int waited;
    waited = 0;
    while (source_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        fail("input words never taken");
        return;
      end
    end
    wait_cycles(2);
  endtask

  task automatic strobe(input strobe_outcome_t want, input string what);
    @(posedge clk);
    step_strobe <= 1'b1;
    last_outcome = STROBE_NONE;
    @(posedge clk);
    step_strobe <= 1'b0;
    @(negedge clk);
    if (last_outcome != want) begin
      fail($sformatf("%s: strobe outcome %s, expected %s", what, last_outcome.name(), want.name()));
    end
  endtask

  task automatic wait_done(input int target);
    longint waited;
    waited = 0;
    while (steps_done < target) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("step %0d never finished", target));
        return;
      end
    end
  endtask

  task automatic check_cycles_register();
    logic [31:0] data;
    apb_read(ADDR_CYCLES, data);
    if (longint'(data) != last_cycles) begin
      fail($sformatf("CYCLES reads %0d, measured %0d", data, last_cycles));
    end
  endtask

  // Run steps back to back: the frame for step n+1 streams during step n and its
  // strobe follows the last word of step n by two cycles. CYCLES is read while the
  // next step runs, since it holds the count of the last finished step.
  task automatic run_steps(input int count);
    int first;
    first = steps_done;
    send_frame(make_frame());
    wait_staged();
    for (int n = 0; n < count; n++) begin
      strobe(STROBE_START, $sformatf("step %0d", first + n + 1));
      if (n > 0) begin
        check_cycles_register();
      end
      if (n + 1 < count) begin
        send_frame(make_frame());
      end
      wait_done(first + n + 1);
      if (n + 1 < count && !staged) begin
        wait_staged();
      end
    end
    wait_cycles(4);
    check_cycles_register();
  endtask

  // Bring-up

  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(80.0);
    @(posedge pclk);
    #(4.1);
    presetn = 1'b1;
    @(posedge clk);
    #(period_ns * 0.43);
    rst_n = 1'b1;
    checking = 1'b1;
    wait_cycles(16);
  endtask

  task automatic configure(input string map, input logic [7:0] loss_limit);
    set_link_map(map);
    write_link_map();
    for (int s = 0; s < SUBNETS; s++) begin
      load_inverse(s);
    end
    commit(8'hFF);
    write_ctrl(1'b1, loss_limit);
    note($sformatf("solver configured with the %s map", map));
  endtask

  task automatic print_assumptions();
    $display("ASSUME a step starts at the edge that samples step_strobe, and CYCLES is the edge count from there to");
    $display("ASSUME   the edge that takes the last word; out_ready high in every cycle gives solve_cycles");
    $display("ASSUME a strobe sampled at the edge that takes a step's last word is not used by any run");
    $display("ASSUME in_ready is low from the edge after the 72nd word until the step that uses the frame starts");
    $display("ASSUME the eight words of a subnetwork leave consecutively in index order");
    $display("ASSUME non_finite covers the link currents of enabled links; disabled links leave it unchecked");
    $display("ASSUME drift is flagged by an applied update that leaves the estimate above DRIFT_LIMIT");
    $display("ASSUME reserved register bits are not compared, and refused inverse reads return any data");
    $display("ASSUME an access after a reset drives its setup phase at the first pclk edge after the release");
    $display("ASSUME the APB crossing works with pclk at twice the core period, used for bulk inverse and link map transfers");
    $display("ASSUME a step's cycle count depends neither on which subnetworks hold the links and events, nor on the");
    $display("ASSUME   values in a step without a singular update");
    $display("ASSUME in_ready rises within 16 cycles of the rst_n release when a word is offered");
    $display("ASSUME apb_prdata changes only at the pclk edge that ends an access, or in an APB reset");
  endtask

  // Tests

  // Move both ends of a link r subnetworks on
  function automatic logic [31:0] rotated_link(logic [31:0] word, int r);
    int from_node;
    int to_node;
    from_node = int'(word[6:0]);
    to_node = int'(word[14:8]);
    return link_word(word[31], 16 * ((from_node / 16 + r) % SUBNETS) + from_node % 16,
                     16 * ((to_node / 16 + r) % SUBNETS) + to_node % 16);
  endfunction

  // Run one step for each placement of a link map and its event words, moved r subnetworks on. The
  // partitions are copies of one design, so every placement must take the cycles of the first.
  task automatic run_rotations(input string name, input logic [31:0] links [LINKS], input logic [63:0] events [SUBNETS],
                               input int first, input longint reference);
    frame_t frame;
    for (int r = first; r < SUBNETS; r++) begin
      write_ctrl(1'b0, 8'd16);
      for (int k = 0; k < LINKS; k++) begin
        model.link_nodes[k] = rotated_link(links[k], r);
      end
      bulk_pclk(1'b1);
      write_link_map();
      bulk_pclk(1'b0);
      write_ctrl(1'b1, 8'd16);
      frame = make_frame();
      for (int s = 0; s < SUBNETS; s++) begin
        frame[(s + r) % SUBNETS] = events[s];
      end
      run_frame(frame, $sformatf("%s moved %0d subnetworks on", name, r));
      if (r == 0) begin
        reference = last_cycles;
      end else if (last_cycles != reference) begin
        fail($sformatf("%s moved %0d subnetworks on takes %0d cycles, unmoved %0d", name, r, last_cycles, reference));
      end
    end
    note($sformatf("%s placed in every subnetwork: %0d cycles", name, reference));
  endtask

  // Move the star's hub through every subnetwork, then a star on the hub's high nodes with no events
  task automatic rotate_stars();
    logic [31:0] links [LINKS];
    logic [63:0] events [SUBNETS];

    // keep every delta_g positive, so no moved event is singular
    for (int k = 0; k < LINKS; k++) begin
      links[k] = model.link_nodes[k];
    end
    for (int s = 0; s < SUBNETS; s++) begin
      events[s] = event_word(1'b1, switch_ground[s], switch_p[s], switch_q[s], switch_g[s]);
    end
    run_rotations("star", links, events, 1, last_cycles);

    // take hub nodes 8 to 15, with idle partitions
    for (int k = 0; k < LINKS; k++) begin
      links[k] = link_word(1'b1, 8 + k, int'(links[k][14:8]));
    end
    for (int s = 0; s < SUBNETS; s++) begin
      events[s] = idle_event();
    end
    run_rotations("idle star on high nodes", links, events, 0, 0);
  endtask

  // A star whose hub and other leaves apply their updates, with two idle leaves that differ
  // only in their link. In this step the link currents reach the idle leaves long after
  // their v0 values are final (cycle 387 against 454 or later), which their order needs.
  // With the other leaves idle too, the currents can come first and the order is free.
  task automatic run_twin_star();
    frame_t frame;
    int leaf_of [LINKS] = '{7, 7, 6, 5, 2, 4, 3, 1};
    write_ctrl(1'b0, 8'd16);
    for (int k = 0; k < LINKS; k++) begin
      model.link_nodes[k] = link_word(1'b1, k, 16 * leaf_of[k] + (k == 3 || k == 4 ? 6 : random_node(0)));
    end
    bulk_pclk(1'b1);
    write_link_map();
    bulk_pclk(1'b0);
    write_ctrl(1'b1, 8'd16);
    frame = make_frame();
    for (int s = 0; s < SUBNETS; s++) begin
      frame[s] = event_word(1'b1, switch_ground[s], switch_p[s], switch_q[s], switch_g[s]);
    end
    frame[2] = idle_event();
    frame[5] = idle_event();
    find_twins(frame);
    twin_check = 1'b1;
    run_frame(frame, "star with two idle leaves");
    twin_check = 1'b0;
  endtask

  // Find two idle partitions that each hold one link end, at the same local node, where
  // the lower-numbered one has the higher link
  function automatic void find_twins(frame_t frame);
    int link_of [SUBNETS];
    int node_of [SUBNETS];
    int count [SUBNETS];
    twin_first = -1;
    twin_second = -1;
    for (int s = 0; s < SUBNETS; s++) begin
      count[s] = 0;
    end
    for (int k = 0; k < LINKS; k++) begin
      if (model.link_nodes[k][31]) begin
        for (int end_index = 0; end_index < 2; end_index++) begin
          int node;
          node = end_index == 0 ? int'(model.link_nodes[k][6:0]) : int'(model.link_nodes[k][14:8]);
          count[node / 16]++;
          link_of[node / 16] = k;
          node_of[node / 16] = node % 16;
        end
      end
    end
    for (int a = 0; a < SUBNETS; a++) begin
      for (int b = a + 1; b < SUBNETS; b++) begin
        if (!frame[a][63] && !frame[b][63] && count[a] == 1 && count[b] == 1 && node_of[a] == node_of[b]
            && link_of[a] > link_of[b] && twin_first < 0) begin
          twin_first = a;
          twin_second = b;
        end
      end
    end
    if (twin_first < 0) begin
      fail("the step has no idle leaves that differ only in their link");
    end
  endfunction

  task automatic test_workload(input string map);
    int steps;
    int recorded;
    steps = map == "star" ? 4 : step_count;
    build_plain_networks();
    plan_switches(0.2, 2.0);
    configure(map, 8'd16);
    // the steps' window, for the power run
    $display("FIGURE steps_from_ns %0.1f", $realtime);
    run_steps(steps);
    $display("FIGURE steps_to_ns %0.1f", $realtime);
    check_status("after the steps", 1'b1);

    // compare with the specification's figure for the default seed
    recorded = map == "star" ? STAR_CYCLES : RING_CYCLES;
    if (seed_value == 1 && max_cycles != longint'(recorded)) begin
      fail($sformatf("%s map: %0d cycles, the specification records %0d for the default seed", map, max_cycles, recorded));
    end
    if (map == "star") begin
      rotate_stars();
      check_status("after the moved stars", 1'b1);
      run_twin_star();
      check_status("after the star with idle leaves", 1'b1);
    end
    $display("FIGURE solve_cycles %0d", max_cycles);
  endtask

  task automatic test_chain_partial();
    build_plain_networks();
    plan_switches(0.2, 2.0);
    sink_ready_percent = 60;
    source_gap_percent = 30;
    configure("chain", 8'd16);
    run_steps(3);

    // replace the map with a partial one
    write_ctrl(1'b0, 8'd16);
    set_link_map("partial");
    write_link_map();
    write_ctrl(1'b1, 8'd16);
    sink_ready_percent = 80;
    run_steps(3);

    // no links at all, with long output stalls
    write_ctrl(1'b0, 8'd16);
    set_link_map("none");
    write_link_map();
    write_ctrl(1'b1, 8'd16);
    sink_ready_percent = 10;
    run_steps(1);
    sink_ready_percent = 100;
    source_gap_percent = 0;
    run_steps(1);

    // one link between idle partitions, strobed at each delay after the last word
    write_ctrl(1'b0, 8'd16);
    set_link_map("none");
    model.link_nodes[0] = link_word(1'b1, 3, 16 + 6);
    write_link_map();
    write_ctrl(1'b1, 8'd16);
    events_enabled = 1'b0;
    run_delayed_steps(48);
    check_status("after the partial maps", 1'b1);
  endtask

  // Strobe each step a given number of cycles after the last word of the step before it
  task automatic run_delayed_steps(input int count);
    send_frame(make_frame());
    wait_staged();
    strobe(STROBE_START, "first delayed step");
    for (int delay = 0; delay < count; delay++) begin
      send_frame(make_frame());
      wait_done(steps_done + 1);
      wait_cycles(delay);
      if (!staged) begin
        wait_staged();
      end
      strobe(STROBE_START, $sformatf("step after a wait of %0d cycles", delay));
    end
    wait_done(steps_done + 1);
    wait_cycles(4);
    check_cycles_register();
    note($sformatf("strobed %0d steps after waits of 0 to %0d cycles", count, count - 1));
  endtask

  // Run one step on a given frame, with nothing staged before it
  task automatic run_frame(input frame_t frame, input string what);
    send_frame(frame);
    wait_staged();
    strobe(STROBE_START, what);
    wait_done(steps_done + 1);
    wait_cycles(4);
    check_cycles_register();
  endtask

  task automatic make_single_event(input int s, input logic ground, input int p, input int q, input f32_t delta_g);
    frame_t frame;
    events_enabled = 1'b0;
    frame = make_frame();
    frame[s] = event_word(1'b1, ground, p, q, delta_g);
    run_frame(frame, $sformatf("event in subnetwork %0d", s));
  endtask

  task automatic test_stiff();
    logic [15:0] isolated [SUBNETS];
    real isolated_g [SUBNETS];
    logic [31:0] data;

    // nodes 3 and 7 of subnetwork 2 have only 1 ohm to ground
    for (int s = 0; s < SUBNETS; s++) begin
      isolated[s] = s == 2 ? 16'h0088 : 16'h0000;
      isolated_g[s] = 1.0;
    end
    build_networks(isolated, isolated_g);
    configure("ring", 8'd8);

    // close and open a 1 milliohm switch between them
    make_single_event(2, 1'b0, 3, 7, 32'h447A_0000);
    check_status("after the stiff close", 1'b1);
    make_single_event(2, 1'b0, 3, 7, 32'hC47A_0000);
    check_status("after the stiff open", 1'b1);
    if (exp_flags[4] !== 1'b1 || model.reload[2] !== 1'b1) begin
      fail("the model does not flag the stiff open, so the run checks nothing");
    end
    write_ctrl(1'b0, 8'd8);
    apb_read(ADDR_INVERSE + 16'h0800 + 16'(8 * 25 + 4), data);
    note($sformatf("H[3,3] of subnetwork 2 after the pair: %08h (%f)", data, f32_to_real(data)));
    if (data !== model.inverse[2][3][3]) begin
      fail($sformatf("H[3,3] read %08h, model %08h", data, model.inverse[2][3][3]));
    end
    check_inverse(2, 128);

    // reload the damaged inverse
    copy_inverse(loaded, model, 2);
    load_inverse(2);
    commit(8'hFF);
    check_status("after the reload", 1'b1);
    clear_status();
    check_status("after clearing", 1'b1);

    // +30 and -30 to ground at one node against a low drift limit
    write_drift_limit(32'd1000);
    write_ctrl(1'b1, 8'd8);
    make_single_event(2, 1'b1, 3, 0, 32'h41F0_0000);
    check_status("after +30", 1'b1);
    make_single_event(2, 1'b1, 3, 0, 32'hC1F0_0000);
    check_status("after -30", 1'b1);
    if (exp_flags[7] !== 1'b1 || exp_flags[4] !== 1'b0) begin
      fail("the model does not flag drift alone for the +30/-30 pair");
    end
    write_ctrl(1'b0, 8'd8);
    check_inverse(2, 32);
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic error;
    logic abandoned;
    logic [15:0] unlisted [8];

    // reset values
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_expect(ADDR_CTRL, 32'h0, CTRL_MASK, "CTRL reset");
    apb_expect(ADDR_STATUS, 32'h0, 32'h00FF_03FF, "STATUS reset");
    apb_expect(ADDR_CYCLES, 32'h0, 32'hFFFF_FFFF, "CYCLES reset");
    apb_expect(ADDR_INV_VALID, 32'h0, 32'h0000_00FF, "INV_VALID reset");
    apb_expect(ADDR_DRIFT_LIMIT, DRIFT_LIMIT_RESET, 32'hFFFF_FFFF, "DRIFT_LIMIT reset");
    for (int k = 0; k < LINKS; k++) begin
      apb_expect(ADDR_LINK + 16'(8*k), 32'h0, LINK_NODES_MASK, "LINK_NODES reset");
      apb_expect(ADDR_LINK + 16'(8*k + 4), 32'h0, 32'hFFFF_FFFF, "LINK_R reset");
    end

    // the two low address bits are ignored
    apb_expect(16'h0003, ID_VALUE, 32'hFFFF_FFFF, "ID at 0x0003");
    write_drift_limit(32'h1234_5678);
    apb_write(ADDR_DRIFT_LIMIT + 16'h3, 32'h0BAD_CAFE);
    model.drift_limit = 32'h0BAD_CAFE;
    apb_expect(ADDR_DRIFT_LIMIT + 16'h1, 32'h0BAD_CAFE, 32'hFFFF_FFFF, "DRIFT_LIMIT at 0x0015");

    // read and write every register
    write_ctrl(1'b0, 8'hA5);
    apb_expect(ADDR_CTRL, 32'h0000_A500, CTRL_MASK, "CTRL loss_limit");
    apb_write(ADDR_INV_VALID, 32'h0000_005A);
    apb_expect(ADDR_INV_VALID, 32'h0000_005A, 32'h0000_00FF, "INV_VALID 5A");
    apb_write(ADDR_INV_VALID, 32'h0000_0000);
    apb_expect(ADDR_INV_VALID, 32'h0, 32'h0000_00FF, "INV_VALID cleared");
    set_link_map("ring");
    write_link_map();
    for (int k = 0; k < LINKS; k++) begin
      apb_expect(ADDR_LINK + 16'(8*k), model.link_nodes[k], LINK_NODES_MASK, "LINK_NODES");
      apb_expect(ADDR_LINK + 16'(8*k + 4), model.link_r[k], 32'hFFFF_FFFF, "LINK_R");
    end

    // refuse a link inside one subnetwork, accept it disabled
    apb_write_refused(ADDR_LINK + 16'h10, link_word(1'b1, 16*3 + 1, 16*3 + 9), "link inside one subnetwork");
    apb_expect(ADDR_LINK + 16'h10, model.link_nodes[2], LINK_NODES_MASK, "refused link write");
    apb_write(ADDR_LINK + 16'h10, link_word(1'b0, 16*3 + 1, 16*3 + 9));
    apb_expect(ADDR_LINK + 16'h10, link_word(1'b0, 16*3 + 1, 16*3 + 9), LINK_NODES_MASK, "disabled link");
    apb_write(ADDR_LINK + 16'h10, model.link_nodes[2]);

    // unlisted addresses
    unlisted = '{16'h0018, 16'h001C, 16'h00FC, 16'h0140, 16'h0400, 16'h7FFC, 16'hA000, 16'hFFFC};
    foreach (unlisted[n]) begin
      apb_write_refused(unlisted[n], 32'hFFFF_FFFF, "unlisted address");
      apb_read_refused(unlisted[n], "unlisted address", 1'b1);
    end

    // read-only registers keep their values
    apb_access(1'b1, ADDR_ID, 32'h0, data, error, abandoned);
    apb_access(1'b1, ADDR_CYCLES, 32'hFFFF_FFFF, data, error, abandoned);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    apb_expect(ADDR_CYCLES, 32'h0, 32'hFFFF_FFFF, "CYCLES after a write");
    apb_expect(ADDR_DRIFT_LIMIT, 32'h0BAD_CAFE, 32'hFFFF_FFFF, "DRIFT_LIMIT after unlisted writes");
    apb_expect(ADDR_CTRL, 32'h0000_A500, CTRL_MASK, "CTRL after unlisted writes");
    write_drift_limit(DRIFT_LIMIT_RESET);

    // load and read back the inverses
    build_plain_networks();
    for (int s = 0; s < SUBNETS; s++) begin
      load_inverse(s);
    end
    check_inverse(0, 64);
    for (int n = 0; n < 24; n++) begin
      int s;
      int w;
      int h;
      s = 1 + traffic_random(7);
      w = traffic_random(128);
      h = traffic_random(2);
      apb_expect(ADDR_INVERSE + 16'(16'h400 * s + 8 * w + 4 * h), model.inverse[s][w/8][2*(w%8)+h],
                 32'hFFFF_FFFF, "inverse sample");
    end

    // a high-half write takes the low half held from the last low-half write
    apb_write(ADDR_INVERSE + 16'h1400 + 16'(8 * 10), 32'h3F80_0001);
    apb_write(ADDR_INVERSE + 16'h1400 + 16'(8 * 11 + 4), 32'h4000_0002);
    apb_expect(ADDR_INVERSE + 16'h1400 + 16'(8 * 11), 32'h3F80_0001, 32'hFFFF_FFFF, "held low half");
    apb_expect(ADDR_INVERSE + 16'h1400 + 16'(8 * 11 + 4), 32'h4000_0002, 32'hFFFF_FFFF, "high half");
    apb_expect(ADDR_INVERSE + 16'h1400 + 16'(8 * 10), model.inverse[5][1][4], 32'hFFFF_FFFF,
               "word of the low-half write unchanged");
    for (int w = 10; w < 12; w++) begin
      apb_write(ADDR_INVERSE + 16'h1400 + 16'(8 * w), model.inverse[5][1][2*(w%8)]);
      apb_write(ADDR_INVERSE + 16'h1400 + 16'(8 * w + 4), model.inverse[5][1][2*(w%8)+1]);
    end
    check_inverse(5, 16);

    // running with an invalid inverse is refused
    commit(8'h7F);
    apb_write_refused(ADDR_CTRL, 32'h0000_1001, "run with inverse 7 invalid");
    apb_expect(ADDR_CTRL, 32'h0000_A500, CTRL_MASK, "CTRL after the refused run");
    commit(8'hFF);
    write_ctrl(1'b1, 8'd16);

    // inverse, link and INV_VALID accesses are refused while run is set
    apb_write_refused(ADDR_INVERSE + 16'h0C08, 32'h0, "inverse write while running");
    apb_write_refused(ADDR_INVERSE + 16'h0C0C, 32'h0, "inverse write while running");
    apb_read_refused(ADDR_INVERSE + 16'h0C08, "inverse read while running", 1'b0);
    apb_write_refused(ADDR_LINK + 16'h18, 32'h0, "link write while running");
    apb_write_refused(ADDR_LINK + 16'h1C, 32'h0, "link resistance write while running");
    apb_write_refused(ADDR_INV_VALID, 32'h0, "INV_VALID write while running");
    apb_expect(ADDR_LINK + 16'h18, model.link_nodes[3], LINK_NODES_MASK, "link map readable while running");
    apb_expect(ADDR_INV_VALID, 32'hFF, 32'h0000_00FF, "INV_VALID after the refused write");

    // steps, with run cleared in the middle of the second
    plan_switches(0.2, 2.0);
    run_steps(1);
    send_frame(make_frame());
    wait_staged();
    strobe(STROBE_START, "step with run cleared");
    apb_read(ADDR_STATUS, data);
    if (data[8] !== 1'b1) begin
      fail($sformatf("STATUS busy is 0 during a step (%08h)", data));
    end
    write_ctrl(1'b0, 8'd16);
    apb_access(1'b1, ADDR_INVERSE + 16'h0C08, 32'h0, data, error, abandoned);
    if (running && error !== 1'b1) begin
      fail("inverse write while the last step runs was not refused");
    end else if (!running) begin
      note("the step ended before the inverse write completed, so its refusal is not checked");
      model.inverse[3][0][2] = 32'h0;
      apb_write(ADDR_INVERSE + 16'h0C0C, model.inverse[3][0][3]);
    end
    wait_done(steps_done + 1);
    wait_cycles(4);
    check_cycles_register();
    check_inverse(3, 128);
    check_inverse(1, 8);
    check_inverse(2, 16);
    apb_expect(ADDR_INVERSE + 16'h0C08, model.inverse[3][0][2], 32'hFFFF_FFFF, "inverse after the refused write");
    apb_expect(ADDR_LINK + 16'h18, model.link_nodes[3], LINK_NODES_MASK, "link after the refused write");

    // status flags clear on a write of 1 only
    write_ctrl(1'b1, 8'd16);
    strobe(STROBE_MISSING, "strobe without a frame");
    check_status("after a missing frame", 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FF00);
    check_status("after writing zeros to the flags", 1'b1);
    clear_status();
    check_status("after clearing", 1'b1);
  endtask

  task automatic test_status();
    logic [15:0] isolated [SUBNETS];
    real isolated_g [SUBNETS];
    frame_t frame;

    // node 5 of subnetworks 1 and 6 has exactly 2 S to ground, so H[5,5] is 0.5
    for (int s = 0; s < SUBNETS; s++) begin
      isolated[s] = (s == 1 || s == 6) ? 16'h0020 : 16'h0000;
      isolated_g[s] = 2.0;
    end
    build_networks(isolated, isolated_g);
    events_enabled = 1'b0;
    set_link_map("ring");
    write_link_map();
    for (int s = 0; s < SUBNETS; s++) begin
      load_inverse(s);
    end
    commit(8'hFF);
    write_ctrl(1'b0, 8'd16);

    // a frame staged with run clear, and a strobe that does nothing
    send_frame(make_frame());
    wait_staged();
    check_status("frame staged with run clear", 1'b1);
    strobe(STROBE_IGNORED, "strobe with run clear");
    check_status("after the ignored strobe", 1'b1);

    // overrun keeps the staged frame for the next step
    write_ctrl(1'b1, 8'd16);
    strobe(STROBE_START, "first step");
    send_frame(make_frame());
    wait_cycles(100);
    strobe(STROBE_OVERRUN, "strobe during a step");
    wait_done(1);
    wait_cycles(4);
    check_status("after the overrun", 1'b1);
    strobe(STROBE_START, "step on the frame staged across the overrun");
    wait_done(2);

    // missing frame, then a partial frame that completes later
    wait_cycles(4);
    strobe(STROBE_MISSING, "strobe with no frame");
    frame = make_frame();
    send_words(frame, 30, -1);
    wait_source_empty();
    strobe(STROBE_MISSING, "strobe with 30 words");
    check_status("after missing frames", 1'b1);
    for (int w = 30; w < FRAME_WORDS; w++) begin
      source_queue.push_back({w == FRAME_WORDS - 1, frame[w]});
    end
    wait_staged();
    strobe(STROBE_START, "step on the completed partial frame");
    wait_done(3);
    clear_status();

    // a short frame and a long frame are discarded
    send_words(make_frame(), 50, 49);
    wait_source_empty();
    if (exp_flags[2] !== 1'b1 || staged) begin
      fail("the bench did not discard the short frame");
    end
    check_status("after a short frame", 1'b1);
    send_frame(make_frame());
    wait_staged();
    strobe(STROBE_START, "step after the short frame");
    wait_done(4);
    clear_status();
    // the tail after the 72nd word is itself 72 words long, so a frame check that
    // restarts at the 73rd word instead of discarding would stage it
    send_words(make_frame(), 2 * FRAME_WORDS, 2 * FRAME_WORDS - 1);
    wait_source_empty();
    check_status("after a long frame", 1'b1);
    send_frame(make_frame());
    wait_staged();
    strobe(STROBE_START, "step after the long frame");
    wait_done(5);
    wait_cycles(4);
    clear_status();

    // singular updates: den exactly zero, and a NaN conductance
    events_enabled = 1'b0;
    frame = make_frame();
    frame[1] = event_word(1'b1, 1'b1, 5, 0, 32'hC000_0000);
    frame[6] = event_word(1'b1, 1'b0, 2, 3, FP_QNAN);
    frame[3] = event_word(1'b1, 1'b0, 4, 9, 32'h3F00_0000);
    send_frame(frame);
    wait_staged();
    strobe(STROBE_START, "singular updates");
    wait_done(6);
    wait_cycles(4);
    check_status("after singular updates", 1'b1);
    if (expected.singular !== 8'h42) begin
      fail("the model does not flag the singular updates");
    end
    write_ctrl(1'b0, 8'd16);
    commit(8'hFF);
    clear_status();
    check_status("after the commit", 1'b1);

    // a negative pivot, then a NaN pivot
    model.link_r[3] = 32'hC2C8_0000;
    apb_write(ADDR_LINK + 16'h1C, model.link_r[3]);
    write_ctrl(1'b1, 8'd16);
    run_steps(1);
    check_status("after a negative pivot", 1'b1);
    if (!expected.pivot) begin
      fail("the model does not flag the negative pivot");
    end
    clear_status();
    write_ctrl(1'b0, 8'd16);
    model.link_r[3] = FP_QNAN;
    apb_write(ADDR_LINK + 16'h1C, model.link_r[3]);
    write_ctrl(1'b1, 8'd16);
    run_steps(1);
    check_status("after a NaN pivot", 1'b1);
    clear_status();

    // an infinite injection
    write_ctrl(1'b0, 8'd16);
    model.link_r[3] = FP_ONE;
    apb_write(ADDR_LINK + 16'h1C, model.link_r[3]);
    write_ctrl(1'b1, 8'd16);
    frame = make_frame();
    frame[FRAME_EVENT_WORDS + 20][31:0] = 32'h7F80_0000;
    send_frame(frame);
    wait_staged();
    strobe(STROBE_START, "infinite injection");
    wait_done(steps_done + 1);
    wait_cycles(4);
    check_status("after an infinite injection", 1'b1);
    if (!expected.non_finite_enabled) begin
      fail("the model does not flag the infinite injection");
    end
    clear_status();
    run_steps(1);
    check_status("after a clean step", 1'b1);

    // an overflow in one odd node alone, so only the high half of one output word is infinite
    write_ctrl(1'b0, 8'd16);
    set_link_map("none");
    write_link_map();
    for (int i = 0; i < NODES_PER_SUBNET; i++) begin
      for (int j = 0; j < NODES_PER_SUBNET; j++) begin
        model.inverse[5][i][j] = i != j ? FP_POS_ZERO : i == 7 ? 32'h7180_0000 : FP_ONE;
      end
    end
    load_inverse(5);
    commit(8'hFF);
    write_ctrl(1'b1, 8'd16);
    frame = make_frame();
    frame[5] = '0;
    frame[FRAME_EVENT_WORDS + 43][63:32] = 32'h7180_0000;
    send_frame(frame);
    wait_staged();
    strobe(STROBE_START, "overflow in node 87 alone");
    wait_done(steps_done + 1);
    wait_cycles(4);
    check_status("after an overflow in node 87 alone", 1'b1);
    if (!expected.non_finite_enabled) begin
      fail("the model does not flag the overflow in node 87");
    end
    clear_status();
  endtask

  // Arithmetic corner cases

  // Nodes 3, 7 and 11 of every subnetwork have exactly 1 S to ground, so their
  // rows of H are zero except for a diagonal of 1
  task automatic build_isolated_networks();
    logic [15:0] isolated [SUBNETS];
    real isolated_g [SUBNETS];
    for (int s = 0; s < SUBNETS; s++) begin
      isolated[s] = 16'h0888;
      isolated_g[s] = 1.0;
    end
    build_networks(isolated, isolated_g);
  endtask

  // An event word with valid = 0 whose other fields would change the network
  function automatic logic [63:0] idle_event();
    logic [63:0] word;
    word = event_word(1'b0, 1'b1, 5, 9, 32'h3F00_0000);
    word[62:41] = 22'(next_random(net_seed));
    return word;
  endfunction

  // Find b0 in [2, 4) and b1 so that b1 - r0 * b0 is exact, and lies between
  // 2^position and 2^(position+1) units of the last bit of the 48-bit product
  // of the significands. The difference b1 - b0 must be exact in binary32 too.
  // The fractions of b0 are drawn at random, because consecutive ones move the
  // product's low bits in steps that cover a narrow window only slowly.
  function automatic bit find_cancellation(input f32_t r0, input int position,
                                           output f32_t b0, output f32_t b1, output f32_t difference);
    logic [22:0] fraction;
    logic [47:0] product;
    logic [47:0] remainder;
    logic [47:0] residual;
    logic [24:0] significand;
    logic [24:0] candidate;
    int unit;
    real exact;

    for (int tries = 0; tries < (1 << 22); tries++) begin
      fraction = 23'(next_random(net_seed));
      b0 = {1'b0, 8'd128, fraction};
      product = 48'({1'b1, r0[22:0]}) * 48'({1'b1, fraction});
      unit = product[47] ? 24 : 23;
      significand = 25'(product >> unit);
      remainder = product - (48'(significand) << unit);
      for (int up = 0; up < 2; up++) begin
        candidate = significand + 25'(up);
        residual = up != 0 ? (48'(1) << unit) - remainder : remainder;
        if (!candidate[24] && residual >= (48'(1) << position) && residual < (48'(1) << (position + 1))) begin
          b1 = {1'b0, 8'(int'(r0[30:23]) + unit - 22), candidate[22:0]};
          exact = f32_to_real(b1) - f32_to_real(b0);
          difference = real_to_f32(exact);
          if (f32_to_real(difference) == exact) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // Make the first forward-substitution step of the Schur lane cancel, with
  // the residual's leading one at each bit from 8 to 23 of the product
  task automatic check_cancellation();
    f32_t r0;
    f32_t b0;
    f32_t b1;
    f32_t difference;
    f32_t residual;
    frame_t frame;

    // links 0 and 1 share node 3 of subnetwork 0 and end at node 3 of subnetworks 1 and 2
    write_ctrl(1'b0, 8'd16);
    for (int k = 0; k < LINKS; k++) begin
      model.link_nodes[k] = link_word(1'b0, 16*k + 5, 16*((k + 4) % 8) + 6);
      model.link_r[k] = FP_ONE;
    end
    model.link_nodes[0] = link_word(1'b1, 3, 16 + 3);
    model.link_nodes[1] = link_word(1'b1, 3, 32 + 3);

    // A[0,0] = 1 + 1 + R_0 and A[0,1] = 1, so l[1,0] = r_0. R_0 is drawn at
    // random, because with R_0 = 1 the significand of r_0 is 0xAAAAAB, and a
    // search over its small residuals found none with b1 - b0 exact.
    model.link_r[0] = real_to_f32(random_real(net_seed, 0.5, 1.5));
    write_link_map();
    write_ctrl(1'b1, 8'd16);
    r0 = recip(add(add(FP_ONE, FP_ONE), model.link_r[0]));
    for (int position = 8; position < 24; position++) begin
      if (!find_cancellation(r0, position, b0, b1, difference)) begin
        fail($sformatf("no cancellation found at bit %0d", position));
        return;
      end
      residual = fma(negate(r0), b0, b1);
      if (residual !== real_to_f32(f32_to_real(b1) - f32_to_real(r0) * f32_to_real(b0))) begin
        fail($sformatf("model residual %08h of %08h - r0 * %08h is not exact", residual, b1, b0));
      end

      // b[0] = j[3] - j[19] and b[1] = j[3] - v[35], with no injection in subnetwork 2
      events_enabled = 1'b0;
      frame = make_frame();
      for (int s = 0; s < SUBNETS; s++) begin
        frame[s] = idle_event();
      end
      for (int m = 16; m < 24; m++) begin
        frame[FRAME_EVENT_WORDS + m] = '0;
      end
      frame[FRAME_EVENT_WORDS + 1][63:32] = b1;
      frame[FRAME_EVENT_WORDS + 9][63:32] = difference;
      run_frame(frame, $sformatf("residual at bit %0d", position));

      // node 35 has nothing but the correction by i_1
      if (expected.voltage[35] !== expected.current[1] || is_zero(expected.current[1])) begin
        fail($sformatf("bit %0d: node 35 does not show i_1 (%08h, %08h)", position, expected.voltage[35],
                       expected.current[1]));
      end
    end
    note("forward substitution cancelled to bits 8 to 23 of the product");
    check_status("after the cancellations", 1'b1);
  endtask

  // Each subnetwork reads every fourth seed-table entry, and together they read every one
  task automatic sweep_seeds();
    write_ctrl(1'b0, 8'd16);
    set_link_map("ring");
    write_link_map();
    write_ctrl(1'b1, 8'd16);
    seed_sweep = 1'b1;
    sweep_step = 0;
    run_steps(32);
    seed_sweep = 1'b0;
    check_status("after the seed sweep", 1'b1);
    if (expected.singular != 0 || expected.cancellation != 0) begin
      fail("the seed sweep gave singular or cancelled updates");
    end
  endtask

  // Denominators whose reciprocal is below the normal range
  task automatic check_large_denominators();
    frame_t frame;
    f32_t den;
    events_enabled = 1'b0;
    frame = make_frame();
    for (int s = 0; s < SUBNETS; s++) begin
      frame[s] = event_word(1'b1, 1'b1, 3, 0, s % 2 == 0 ? 32'h7F00_0000 : 32'h7EC0_0000);
      den = fma(frame[s][31:0], model.inverse[s][3][3], FP_ONE);
      if (!is_finite(den) || !is_zero(recip(den))) begin
        fail($sformatf("subnetwork %0d: denominator %08h has a reciprocal in range", s, den));
      end
    end
    run_frame(frame, "denominators of 2^127 and 1.5 * 2^126");
    check_status("after the large denominators", 1'b1);
    if (expected.singular != 0) begin
      fail("the model treats the large denominators as singular");
    end
  endtask

  // A ground event at node p of every subnetwork whose denominator is exactly 2^-bits
  function automatic frame_t cancelling_frame(int p, int bits);
    frame_t frame;
    f32_t alpha;
    f32_t delta_g;
    f32_t den;
    frame = make_frame();
    for (int s = 0; s < SUBNETS; s++) begin
      alpha = model.inverse[s][p][p];
      delta_g = real_to_f32(-(1.0 - 1.0 / real'(longint'(1) << bits)) / f32_to_real(alpha));
      den = fma(delta_g, alpha, FP_ONE);
      if (den !== {1'b0, 8'(127 - bits), 23'h0}) begin
        fail($sformatf("subnetwork %0d node %0d: denominator %08h, not 2^-%0d", s, p, den, bits));
      end
      frame[s] = event_word(1'b1, 1'b1, p, 0, delta_g);
    end
    return frame;
  endfunction

  // A small ground event at node 0 of every subnetwork, which cancels nothing
  function automatic frame_t plain_frame();
    frame_t frame;
    frame = make_frame();
    for (int s = 0; s < SUBNETS; s++) begin
      frame[s] = event_word(1'b1, 1'b1, 0, 0, 32'h3E80_0000);
    end
    return frame;
  endfunction

  task automatic drift_step(input frame_t frame, input string what, input logic [7:0] cancellation,
                            input logic [7:0] drift);
    run_frame(frame, what);
    check_status(what, 1'b1);
    if (expected.cancellation !== cancellation || expected.drift !== drift) begin
      fail($sformatf("%s: the model gives cancellation %02h and drift %02h, the test needs %02h and %02h",
                     what, expected.cancellation, expected.drift, cancellation, drift));
    end
    clear_status();
  endtask

  // Loss at the limit and one above, drift at 2^27 and at saturation
  task automatic check_drift();
    write_ctrl(1'b0, 8'd13);
    set_link_map("none");
    write_link_map();
    commit(8'hFF);
    clear_status();
    write_drift_limit(32'h0800_0000);
    write_ctrl(1'b1, 8'd13);
    events_enabled = 1'b0;

    // two losses of 13 bits bring the drift to 2^27, one more update passes it
    drift_step(cancelling_frame(3, 13), "13 bits lost at a limit of 13", 8'h00, 8'h00);
    write_ctrl(1'b1, 8'd12);
    drift_step(cancelling_frame(7, 13), "13 bits lost at a limit of 12", 8'hFF, 8'h00);
    drift_step(plain_frame(), "an update above a drift of 2^27", 8'h00, 8'hFF);

    // two losses of 20 bits saturate the drift at 2^32 - 1
    write_ctrl(1'b1, 8'd20);
    drift_step(cancelling_frame(11, 20), "20 bits lost at a limit of 20", 8'h00, 8'hFF);
    write_drift_limit(32'hFFFF_FFFE);
    write_ctrl(1'b1, 8'd19);
    drift_step(cancelling_frame(3, 20), "20 bits lost at a limit of 19", 8'hFF, 8'hFF);
    write_drift_limit(32'hFFFF_FFFF);
    drift_step(plain_frame(), "a saturated drift at a limit of 2^32 - 1", 8'h00, 8'h00);

    // read back the inverse that holds 2^33 at H[3,3]
    write_ctrl(1'b0, 8'd19);
    check_inverse(0, 32);
  endtask

  // Steps without links whose updates are singular or absent, against the beat model.
  // Nodes 3, 7 and 11 hold exactly 1 on the diagonal, so a ground event of -1 there
  // has a zero denominator, and NaN and infinite conductances make the others singular.
  task automatic check_beat_model();
    frame_t frame;
    events_enabled = 1'b0;
    run_model_frame(make_frame(), "no events");
    frame = make_frame();
    for (int s = 0; s < SUBNETS; s++) begin
      frame[s] = event_word(1'b1, 1'b1, 3 + 4 * (s % 3), 0, s % 2 ? 32'hBF80_0000 : FP_QNAN);
    end
    run_model_frame(frame, "singular ground events");
    frame = make_frame();
    for (int s = 0; s < SUBNETS; s++) begin
      frame[s] = event_word(1'b1, 1'b0, s, (5 * s + 3) % 16, s % 2 ? 32'h7F80_0000 : FP_QNAN);
    end
    run_model_frame(frame, "singular switch events");
    frame = make_frame();
    for (int s = 0; s < SUBNETS; s++) begin
      frame[s] = s % 3 == 1 ? idle_event() : event_word(1'b1, s % 3 == 0, 2 * s, s, FP_QNAN);
    end
    run_model_frame(frame, "mixed singular and absent events");
    check_status("after the singular updates", 1'b1);

    // clear the reload bits of the singular updates
    write_ctrl(1'b0, 8'd16);
    commit(8'hFF);
    clear_status();
    write_ctrl(1'b1, 8'd16);
  endtask

  task automatic run_model_frame(input frame_t frame, input string what);
    run_frame(frame, what);
    if (model_cycles < 0 || step_backpressure) begin
      fail($sformatf("%s: the step was not checked against the beat model", what));
    end
  endtask

  task automatic test_arithmetic();
    build_isolated_networks();
    configure("none", 8'd16);
    check_beat_model();
    check_cancellation();
    sweep_seeds();
    check_large_denominators();
    check_drift();
  endtask

  // Resets

  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    core_reset_time = $realtime;
    // the design sees rst_n INPUT_DELAY later
    #(INPUT_DELAY + 0.001);
    if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
      fail("in_ready or out_valid did not fall with rst_n");
    end
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns * 0.61);
    rst_n = 1'b1;
  endtask

  task automatic assert_apb_reset();
    @(posedge pclk);
    #(3.3);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Offer a new frame from the first cycle after the core reset ends
  task automatic restart_source(input frame_t frame);
    source_queue.delete();
    send_frame(frame);
    source_restart = 1'b1;
  endtask

  task automatic check_core_registers_reset(input string what);
    apb_expect(ADDR_CTRL, 32'h0, CTRL_MASK, {what, ": CTRL"});
    apb_expect(ADDR_INV_VALID, 32'h0, 32'h0000_00FF, {what, ": INV_VALID"});
    apb_expect(ADDR_CYCLES, 32'h0, 32'hFFFF_FFFF, {what, ": CYCLES"});
    apb_expect(ADDR_LINK, 32'h0, LINK_NODES_MASK, {what, ": LINK_NODES[0]"});
    apb_expect(ADDR_LINK + 16'h3C, 32'h0, 32'hFFFF_FFFF, {what, ": LINK_R[7]"});
    apb_expect(ADDR_STATUS, 32'h0, 32'h00FF_00FF, {what, ": STATUS"});
  endtask

  // Start an access and assert presetn in pclk cycle `offset` of it; then start
  // the next access in the first cycle after the release
  task automatic apb_reset_in_access(input int kind, input int offset, input logic [31:0] drift_before);
    logic [31:0] data;
    logic error;
    logic abandoned;
    logic [31:0] value;
    logic [15:0] address;
    logic write;
    int edges;
    bit completed;

    value = 32'h0001_0000 + 32'(offset * 16 + kind);
    write = kind == 1;
    address = kind == 0 ? ADDR_ID : kind == 1 ? ADDR_DRIFT_LIMIT : ADDR_INVERSE + 16'h0408;
    if ($realtime != pclk_edge_time) begin
      @(posedge pclk);
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= value;
    edges = 0;
    completed = 1'b0;
    while (edges < offset) begin
      @(posedge pclk);
      edges++;
      if (edges == 1) begin
        apb_penable <= 1'b1;
      end else if (apb_pready === 1'b1) begin
        completed = 1'b1;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        break;
      end
    end
    #(3.3);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(20.0);
    presetn = 1'b1;
    @(posedge pclk);

    // the next access must not end on the abandoned one's acknowledge
    case (kind)
      0: begin
        apb_access(1'b0, ADDR_DRIFT_LIMIT, 32'h0, data, error, abandoned);
        if (error !== 1'b0 || data !== drift_before) begin
          fail($sformatf("presetn in cycle %0d of an ID read: next read of DRIFT_LIMIT gave %08h, error %b",
                         offset, data, error));
        end
      end
      1: begin
        apb_access(1'b0, ADDR_ID, 32'h0, data, error, abandoned);
        if (error !== 1'b0 || data !== ID_VALUE) begin
          fail($sformatf("presetn in cycle %0d of a write: next read of ID gave %08h, error %b",
                         offset, data, error));
        end
        apb_read(ADDR_DRIFT_LIMIT, data);
        if (data !== drift_before && data !== value) begin
          fail($sformatf("presetn in cycle %0d of a write: DRIFT_LIMIT %08h is neither value", offset, data));
        end
        write_drift_limit(drift_before);
      end
      default: begin
        apb_access(1'b0, ADDR_CTRL, 32'h0, data, error, abandoned);
        if (error !== 1'b0 || (data & CTRL_MASK) !== {16'h0, model.loss_limit, 7'h0, ctrl_run}) begin
          fail($sformatf("presetn in cycle %0d of an inverse read: next read of CTRL gave %08h, error %b",
                         offset, data, error));
        end
      end
    endcase
  endtask

  // Start a register write and assert rst_n for 40 ns in pclk cycle `offset` of it
  task automatic core_reset_in_access(input int offset);
    int edges;
    bit completed;
    logic error;
    realtime fall_time;
    realtime end_time;

    if ($realtime != pclk_edge_time) begin
      @(posedge pclk);
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= ADDR_DRIFT_LIMIT;
    apb_pwdata <= 32'h0000_3000 + 32'(offset);
    completed = 1'b0;
    error = 1'b0;
    fall_time = $realtime;
    end_time = $realtime;
    fork
      begin
        #(real'(offset) * apb_period_ns + 3.3);
        rst_n = 1'b0;
        fall_time = $realtime;
        #(40.0);
        rst_n = 1'b1;
      end
      begin
        @(posedge pclk);
        apb_penable <= 1'b1;
        edges = 1;
        while (!completed && edges <= apb_access_limit()) begin
          @(posedge pclk);
          edges++;
          if (apb_pready === 1'b1) begin
            completed = 1'b1;
            error = apb_pslverr;
            end_time = $realtime;
          end
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
      end
    join
    if (!completed) begin
      fail($sformatf("rst_n in cycle %0d of a write: the access did not end within %0d pclk cycles", offset,
                     apb_access_limit()));
    end else if (fall_time < end_time - 4.0 * apb_period_ns && error !== 1'b1) begin
      fail($sformatf("rst_n in cycle %0d of a write: the access ended without pslverr", offset));
    end
    @(posedge pclk);
    apb_expect(ADDR_DRIFT_LIMIT, DRIFT_LIMIT_RESET, 32'hFFFF_FFFF,
               $sformatf("first access after rst_n in cycle %0d of a write", offset));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic error;
    logic abandoned;
    int edges_per_access;
    real offset_ns;
    bit core_reset;
    bit apb_reset;
    frame_t pending_frame;

    build_plain_networks();
    plan_switches(0.2, 2.0);
    configure("ring", 8'd16);

    // presetn alone in mid-traffic
    send_frame(make_frame());
    wait_staged();
    strobe(STROBE_START, "step before presetn");
    send_frame(make_frame());
    wait_cycles(40 + traffic_random(100));
    assert_apb_reset();
    #(20.0);
    presetn = 1'b1;
    @(posedge pclk);
    apb_expect(ADDR_CTRL, {16'h0, 8'd16, 7'h0, 1'b1}, CTRL_MASK, "first access after presetn");
    wait_done(steps_done + 1);
    wait_staged();
    strobe(STROBE_START, "step after presetn");
    wait_done(steps_done + 1);

    // presetn in each pclk cycle of an access into the core
    write_ctrl(1'b0, 8'd16);
    write_drift_limit(32'h0000_7777);
    apb_read(ADDR_DRIFT_LIMIT, data);
    edges_per_access = last_access_edges;
    note($sformatf("a register read takes %0d pclk edges", edges_per_access));
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= edges_per_access + 1; offset++) begin
        apb_reset_in_access(kind, offset, 32'h0000_7777);
      end
    end
    note("presetn swept over every cycle of three kinds of access");

    // rst_n alone in mid-traffic, with a write in flight
    write_ctrl(1'b1, 8'd16);
    send_frame(make_frame());
    wait_staged();
    strobe(STROBE_START, "step before the core reset");
    send_frame(make_frame());
    wait_cycles(10 + traffic_random(40));
    fork
      begin
        apb_access(1'b1, ADDR_DRIFT_LIMIT, 32'h0000_5555, data, error, abandoned);
        if (core_reset_time < $realtime - 4.0 * pclk_period_ns && error !== 1'b1) begin
          fail("a write that rst_n interrupted ended without pslverr");
        end else if (error !== 1'b1) begin
          note("the write ended about when rst_n fell, so its pslverr is not checked");
        end
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        assert_core_reset();
      end
    join
    note("rst_n asserted in mid-step");
    pending_frame = make_frame();
    restart_source(pending_frame);
    apb_write_refused(ADDR_DRIFT_LIMIT, 32'h0000_1234, "write while rst_n is low");
    apb_write_refused(ADDR_CTRL, 32'h0000_0001, "CTRL write while rst_n is low");
    apb_read_refused(ADDR_CYCLES, "read while rst_n is low", 1'b1);
    #(20.0);
    release_core_reset();
    @(posedge pclk);
    apb_expect(ADDR_DRIFT_LIMIT, DRIFT_LIMIT_RESET, 32'hFFFF_FFFF, "first access after rst_n");
    check_core_registers_reset("after rst_n");
    wait_staged();
    check_status("frame offered from the first cycle after rst_n", 1'b1);
    apb_write_refused(ADDR_CTRL, 32'h0000_1001, "run with every inverse invalid");

    // rst_n in each pclk cycle of a write into the core
    for (int offset = 0; offset <= edges_per_access + 1; offset++) begin
      core_reset_in_access(offset);
    end
    note("rst_n swept over every cycle of a register write");

    // both resets at their minimum lengths, alone and together, from random points
    for (int trial = 0; trial < 4; trial++) begin
      core_reset = trial != 1;
      apb_reset = trial != 0;
      write_drift_limit(32'h0000_4444 + 32'(trial));
      send_words(make_frame(), 10 + traffic_random(20), -1);
      wait_cycles(5 + traffic_random(20));
      offset_ns = real'(traffic_random(40)) - 10.0;
      fork
        begin
          apb_access(1'b0, ADDR_DRIFT_LIMIT, 32'h0, data, error, abandoned);
        end
        begin
          if (core_reset) begin
            #(2.0 + real'(traffic_random(20)));
            assert_core_reset();
            source_queue.delete();
            if (trial == 3) begin
              send_frame(make_frame());
            end else begin
              send_words(make_frame(), 10 + traffic_random(20), -1);
            end
            source_restart = 1'b1;
            #(40.0);
            rst_n = 1'b1;
          end
        end
        begin
          if (apb_reset) begin
            #(core_reset ? 2.0 + (offset_ns > 0.0 ? offset_ns : 0.0) : 5.0);
            #(0.7);
            presetn = 1'b0;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            #(20.0);
            presetn = 1'b1;
          end
        end
      join
      @(posedge pclk);
      apb_expect(ADDR_DRIFT_LIMIT, core_reset ? DRIFT_LIMIT_RESET : 32'h0000_4444 + 32'(trial),
                 32'hFFFF_FFFF, $sformatf("first access after reset trial %0d", trial));
      if (core_reset) begin
        check_core_registers_reset($sformatf("reset trial %0d", trial));
      end
      note($sformatf("reset trial %0d: rst_n %0d, presetn %0d", trial, core_reset, apb_reset));
    end

    // the solver comes back with the frame sent after the last reset
    wait_staged();
    configure("ring", 8'd16);
    strobe(STROBE_START, "step after the minimum resets");
    wait_done(steps_done + 1);
    run_steps(2);
    check_status("after the resets", 1'b1);
  endtask

  // Main sequence

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("steps=%d", step_count));
    net_seed = 32'h9E37_79B9 ^ 32'(seed_value * 7919);
    traffic_seed = 32'h85EB_CA6B ^ 32'(seed_value * 104729);
    model = new();
    loaded = new();
    print_assumptions();
    $display("test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns", test_name, seed_value, period_ns, pclk_period_ns);
    power_on();
    case (test_name)
      "workload": test_workload("ring");
      "star": test_workload("star");
      "chain_partial": test_chain_partial();
      "stiff": test_stiff();
      "apb": test_apb();
      "status": test_status();
      "resets": test_resets();
      "arithmetic": test_arithmetic();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(20);
    if (running || staged || source_queue.size() != 0) begin
      fail("traffic left over at the end of the run");
    end
    if (errors == 0) begin
      $display("%0d steps checked, %0d cycles at most", steps_done, max_cycles);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", errors);
      $error("bench failed");
    end
    $finish;
  end

endmodule
