// Register crossing bench

`timescale 1ps / 1ps

// Stand-in core register file
module stand_in_regfile (
  input  logic clk,
  input  logic rst_n,

  input  logic access_valid,
  input  logic [15:2] access_address,
  input  logic access_write,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata,
  output logic access_error
);

  localparam int REGISTERS = 4;
  localparam logic [31:0] RESET_BASE = 32'h5A00_0000;

  logic [31:0] register_q [REGISTERS];
  logic busy_q;
  int countdown_q;
  logic hit;
  logic [1:0] index;

  // clk cycles from access_valid to access_done, at least 2
  int latency = 4;

  // write log
  int write_count = 0;
  longint last_write_time = 0;
  logic [31:0] last_write_data = '0;

  // faults that the bench must see
  bit fault_rdata = 1'b0;
  bit fault_lost_write = 1'b0;
  bit fault_no_reset = 1'b0;

  function automatic logic [31:0] reset_value(input int register);
    return RESET_BASE | 32'(register * 32'h0001_0101);
  endfunction

  assign hit = access_address[15:4] == '0;
  assign index = access_address[3:2];

  // Answer latency cycles after access_valid, carrying a write out as it is taken
  always @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      countdown_q <= 0;
      access_done <= 1'b0;
      access_rdata <= '0;
      access_error <= 1'b0;
      if (!fault_no_reset) begin
        for (int i = 0; i < REGISTERS; i++) begin
          register_q[i] <= reset_value(i);
        end
      end
    end else begin
      access_done <= 1'b0;
      if (busy_q) begin
        if (countdown_q == 0) begin
          access_done <= 1'b1;
          busy_q <= 1'b0;
        end else begin
          countdown_q <= countdown_q - 1;
        end
      end else if (access_valid) begin
        busy_q <= 1'b1;
        countdown_q <= latency - 2;
        access_error <= !hit;
        access_rdata <= hit ? register_q[index] ^ 32'(fault_rdata) : '0;
        if (hit && access_write && !fault_lost_write) begin
          register_q[index] <= access_wdata;
          write_count = write_count + 1;
          last_write_time = $time;
          last_write_data = access_wdata;
        end
      end
    end
  end

endmodule

module tb_cross;

  localparam longint PCLK_PERIOD = 10000;
  localparam longint CLK_HALF = 625;
  localparam int BOUND = 64;
  localparam longint TIME_LIMIT = 64'd20_000_000_000;
  localparam int IDLE_CYCLES = 2;
  localparam int PLACEMENTS = 8;
  localparam int FIRST_EDGE_ROUNDS = 3;
  localparam int FIRST_EDGE_PLACEMENTS = 4;
  localparam int TARGET = 2;
  localparam logic [15:0] TARGET_ADDRESS = 16'(TARGET * 4);

  // variants
  localparam int NONE = 0;
  localparam int REQ_HOLD = 1;
  localparam int SYNC_HOLD = 2;
  localparam int VARIANTS = 3;

  // checks
  localparam int CHECK_END = 0;
  localparam int CHECK_STRAY = 1;
  localparam int CHECK_PSLVERR = 2;
  localparam int CHECK_CORE_WRITE = 3;
  localparam int CHECK_RESET_VALUE = 4;
  localparam int CHECK_NEXT_ACCESS = 5;
  localparam int CHECK_READ_DATA = 6;
  localparam int CHECK_WRITE_LANDS = 7;
  localparam int CHECK_REQ_WAIT = 8;
  localparam int CHECK_FIRST_EDGE = 9;
  localparam int CHECK_COVERAGE = 10;
  localparam int CHECK_READ_KEPT = 11;
  localparam int CHECK_TAG_STABLE = 12;
  localparam int CHECK_BRING_UP = 13;
  localparam int CHECKS = 14;

  // faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_BLIND = 1;
  localparam int FAULT_STUCK_DONE = 2;
  localparam int FAULT_DOUBLE_DONE = 3;
  localparam int FAULT_LATE_RELEASE = 4;
  localparam int FAULT_STAND_IN = 5;
  localparam int FAULT_RESULT_RESET = 6;
  localparam int FAULT_RAW_TAG = 7;

  // pins
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // resets
  wire core_async_rst_n;
  wire core_rst_n;
  wire [fiord_pkg::SUBNETS-1:0] subnet_rst_n;
  wire apb_async_rst_n;
  wire apb_rst_n;

  // register access
  wire apb_request;
  wire [15:2] apb_address;
  wire apb_write;
  wire [31:0] apb_wdata;
  wire apb_done;
  wire [31:0] apb_rdata;
  wire apb_error;
  wire apb_core_ready;
  wire req;
  wire req_tag;
  wire [15:2] req_address;
  wire req_write;
  wire [31:0] req_wdata;
  wire ack;
  wire ack_tag;
  wire [31:0] ack_rdata;
  wire ack_error;
  wire access_valid;
  wire [15:2] access_address;
  wire access_write;
  wire [31:0] access_wdata;
  wire access_done;
  wire [31:0] access_rdata;
  wire access_error;

  top_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .core_async_rst_n(core_async_rst_n),
    .core_rst_n(core_rst_n),
    .subnet_rst_n(subnet_rst_n),
    .apb_async_rst_n(apb_async_rst_n),
    .apb_rst_n(apb_rst_n)
  );

  top_apb_slave u_apb_slave (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .async_rst_n(apb_async_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .access_request(apb_request),
    .access_address(apb_address),
    .access_write(apb_write),
    .access_wdata(apb_wdata),
    .access_done(apb_done),
    .access_rdata(apb_rdata),
    .access_error(apb_error),
    .core_ready(apb_core_ready)
  );

  top_cross_apb u_cross_apb (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .access_request(apb_request),
    .access_address(apb_address),
    .access_write(apb_write),
    .access_wdata(apb_wdata),
    .access_done(apb_done),
    .access_rdata(apb_rdata),
    .access_error(apb_error),
    .core_ready(apb_core_ready),
    .req(req),
    .req_tag(req_tag),
    .req_address(req_address),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_tag(ack_tag),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .core_async_rst_n(rst_n)
  );

  top_cross_core u_cross_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .req(req),
    .req_tag(req_tag),
    .req_address(req_address),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_tag(ack_tag),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .access_valid(access_valid),
    .access_address(access_address),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_error(access_error)
  );

  stand_in_regfile u_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_address(access_address),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_error(access_error)
  );

  // run settings
  int seed;
  int rng_state;
  int variant_mask;
  int placements;
  int cycle_limit;
  int printed;
  string fault = "none";
  int fault_code = FAULT_NONE;
  longint pclk_phase;
  longint clk_phase;
  int sweep_cycles;
  int read_sweep_cycles;

  // results
  int errors = 0;
  int check_errors [CHECKS];
  int trials = 0;
  int failed_trials = 0;
  string trial_name = "bring-up";

  // trial state
  longint fall_time;
  longint rise_time;
  bit rise_seen;
  longint release_time = 0;
  int release_count = 0;
  longint req_skip_time = -1;
  bit req_reported;
  bit monitoring = 1'b0;
  bit recovering = 1'b0;
  int req_holds_in_wait;
  int latest_clean_end;

  // read state
  logic [31:0] kept_data;
  int read_tag;
  longint core_clear_time;
  int tag_reads [2];
  int exposed_reads [2];
  int all_tag_reads [2];
  int all_exposed_reads [2];

  // write measurement
  bit measuring = 1'b0;
  longint measure_start;
  int req_first;
  int req_last;

  function automatic string check_name(input int check);
    case (check)
      CHECK_END: return "end";
      CHECK_STRAY: return "stray";
      CHECK_PSLVERR: return "pslverr";
      CHECK_CORE_WRITE: return "core-write";
      CHECK_RESET_VALUE: return "reset-value";
      CHECK_NEXT_ACCESS: return "next-access";
      CHECK_READ_DATA: return "read-data";
      CHECK_WRITE_LANDS: return "write-lands";
      CHECK_REQ_WAIT: return "req-wait";
      CHECK_FIRST_EDGE: return "first-edge";
      CHECK_COVERAGE: return "coverage";
      CHECK_READ_KEPT: return "read-kept";
      CHECK_TAG_STABLE: return "tag-stable";
      default: return "bring-up";
    endcase
  endfunction

  function automatic string variant_name(input int variant);
    case (variant)
      NONE: return "none";
      REQ_HOLD: return "req-hold";
      default: return "sync-hold";
    endcase
  endfunction

  function automatic real ns(input longint t);
    return real'(t) / 1000.0;
  endfunction

  task automatic fail(input int check, input string message);
    errors++;
    check_errors[check]++;
    if (check_errors[check] <= printed) begin
      $display("cross: ERROR [%s] at %0.3f ns, %s: %s", check_name(check), ns($time), trial_name, message);
    end
  endtask

  function automatic longint draw(input longint low, input longint high);
    return low + longint'({$random(rng_state)} % (high - low + 1));
  endfunction

  // First pclk rising edge strictly after t
  function automatic longint next_edge(input longint t);
    return pclk_phase + ((t - pclk_phase) / PCLK_PERIOD + 1) * PCLK_PERIOD;
  endfunction

  function automatic bit on_edge(input longint t);
    return (t - pclk_phase) % PCLK_PERIOD == 0;
  endfunction

  // Offset of an rst_n edge before the pclk edge that ends its cycle
  function automatic longint edge_offset(input int placement);
    case (placement)
      0: return 10;
      1: return 60;
      2, 3: return draw(10, 60);
      default: return draw(1, PCLK_PERIOD - 1);
    endcase
  endfunction

  function automatic logic [31:0] fresh_data();
    logic [31:0] data;
    do begin
      data = $random(rng_state);
    end while (data == '0 || data == u_core.reset_value(TARGET) || data == u_core.register_q[TARGET]);
    return data;
  endfunction

  // Run one transfer from the current pclk edge, driving and sampling as a flop would
  task automatic apb_transfer(input logic write, input logic [31:0] wdata, output bit ended,
                              output logic [31:0] rdata, output logic error, output longint end_time);
    int cycles;

    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= TARGET_ADDRESS;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    cycles = 1;
    ended = 1'b0;
    rdata = 'x;
    error = 1'bx;
    while (!ended && cycles < BOUND) begin
      @(posedge pclk);
      cycles++;
      if (apb_pready === 1'b1) begin
        ended = 1'b1;
        rdata = apb_prdata;
        error = apb_pslverr;
      end
    end
    end_time = $time;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // Note each release of the core reset
  always @(posedge core_rst_n) begin
    release_time = $time;
    release_count = u_core.write_count;
  end

  // Check that apb_pready ends access phases only
  always @(posedge pclk) begin
    if (monitoring && !recovering && apb_pready === 1'b1 && !(apb_psel && apb_penable)) begin
      fail(CHECK_STRAY, "apb_pready high outside an access phase, so an access ended twice");
    end
  end

  // Check that req is high only in WAIT, except on the edge after a held req
  always @(posedge pclk) begin
    if (monitoring && !recovering && !req_reported && $time != req_skip_time
        && u_cross_apb.req === 1'b1 && u_cross_apb.state_q !== u_cross_apb.WAIT) begin
      req_reported = 1'b1;
      fail(CHECK_REQ_WAIT, $sformatf("req is high in state %s, not WAIT", u_cross_apb.state_q.name()));
    end
  end

  // Note the clk edge on which the core reset first clears the core half in a trial
  always @(posedge clk) begin
    if (core_rst_n === 1'b0 && core_clear_time < 0) begin
      core_clear_time = $time;
    end
  end

  // Check that the tag match the APB half decides on in WAIT changes only on pclk edges. A change between
  // edges, such as the core reset clearing ack_tag under an acknowledge synchronized before it, lets the
  // flops of one edge take different sides, which a zero-delay simulation never shows by itself.
  always @(u_cross_apb.tag_match) begin
    if (monitoring && !recovering && !on_edge($time) && u_cross_apb.state_q === u_cross_apb.WAIT
        && u_cross_apb.ack_s === 1'b1) begin
      fail(CHECK_TAG_STABLE, "the APB half's tag match changed between pclk edges while it waited with ack_s high");
    end
  end

  // Record the cycles of an access in which req is high
  always @(posedge pclk) begin
    if (measuring && req === 1'b1) begin
      if (req_first < 0) begin
        req_first = ($time - measure_start) / PCLK_PERIOD;
      end
      req_last = ($time - measure_start) / PCLK_PERIOD;
    end
  end

  // Pulse rst_n at the trial's times
  task drive_reset();
    #(fall_time - $time);
    rst_n = 1'b0;
    #(rise_time - fall_time);
    rst_n = 1'b1;
    rise_seen = 1'b1;
  endtask

  // Keep req at its old value across the first pclk edge after the fall
  task hold_req();
    logic held;
    logic in_wait;

    @(negedge rst_n);
    @(posedge pclk);
    held = u_cross_apb.req;
    in_wait = u_cross_apb.state_q === u_cross_apb.WAIT;
    req_skip_time = $time + PCLK_PERIOD;
    #1;
    force u_cross_apb.req = held;
    #(PCLK_PERIOD / 2);
    release u_cross_apb.req;
    if (held === 1'b1 && in_wait) begin
      req_holds_in_wait++;
    end
  endtask

`ifndef CROSS_NO_SYNC_BIT
  // Keep the rst_n synchronizer bit, the top bit of u_sync, at its old value across the next edges. Icarus
  // cannot force one bit of a variable, so force the whole first stage; its other bits keep the values they
  // took on the edge. The top bit is found from the width, 3 in the RTL and 2 in a half that leaves the tag out.
  task hold_sync_bit(input int edges);
    int top;
    logic held;
    logic [7:0] stage;

    top = $bits(u_cross_apb.u_sync.stage_1) - 1;
    repeat (edges) begin
      @(posedge pclk);
      held = u_cross_apb.u_sync.stage_1[top];
      #1;
      stage = u_cross_apb.u_sync.stage_1;
      stage[top] = held;
      force u_cross_apb.u_sync.stage_1 = stage;
      #(PCLK_PERIOD / 2);
      release u_cross_apb.u_sync.stage_1;
    end
  endtask
`endif

  // Apply the trial's hold and the run's fault
  task inject(input int variant);
    if (variant == REQ_HOLD) begin
      hold_req();
    end
`ifndef CROSS_NO_SYNC_BIT
    if (variant == SYNC_HOLD) begin
      @(negedge rst_n);
      hold_sync_bit(1);
    end

    // Hide the whole rst_n pulse from the APB half
    if (fault_code == FAULT_BLIND) begin
      @(negedge rst_n);
      while (!rise_seen) begin
        hold_sync_bit(1);
      end
    end

    // The late release holds the bit one edge longer than a metastable flop can
    if (fault_code == FAULT_LATE_RELEASE) begin
      wait (rise_seen);
      hold_sync_bit(2);
    end
`endif
  endtask

  // Clear the core half's result a clk edge after the core reset falls, as flops with a reset would
  always @(negedge core_rst_n) begin
    if (fault_code == FAULT_RESULT_RESET) begin
      @(posedge clk);
      force u_cross_core.ack_rdata = '0;
      force u_cross_core.ack_error = 1'b0;
      @(posedge core_rst_n);
      release u_cross_core.ack_rdata;
      release u_cross_core.ack_error;
    end
  end

  // Compare the tag as it leaves the core half, as an APB half without the tag's synchronizer would. Icarus
  // refuses a force by expression on this variable, so force its value again at each change.
  always @(u_cross_apb.ack_tag or u_cross_apb.tag_q) begin
    if (fault_code == FAULT_RAW_TAG) begin
      force u_cross_apb.tag_match = u_cross_apb.ack_tag == u_cross_apb.tag_q;
    end
  end

  // Extend the done pulse of the APB half by one pclk cycle
  task double_done();
    fork
      begin
        #1;
        force u_cross_apb.access_done = 1'b1;
        #(PCLK_PERIOD / 2);
        release u_cross_apb.access_done;
      end
    join_none
  endtask

  // Wait for the APB half to leave WAKE
  task settle();
    repeat (20) @(posedge pclk);
    if (u_cross_apb.state_q !== u_cross_apb.IDLE) begin
      fail(CHECK_BRING_UP, $sformatf("the APB half is in state %s, not IDLE", u_cross_apb.state_q.name()));
    end
  endtask

  // Reset both domains after a failed trial, so that the next one starts clean
  task recover();
    recovering = 1'b1;
    @(posedge pclk);
    #3000;
    presetn = 1'b0;
    rst_n = 1'b0;
    #60000;
    presetn = 1'b1;
    rst_n = 1'b1;
    settle();
    recovering = 1'b0;
  endtask

  // Run the reads and writes that follow a core reset
  task after_reset();
    bit ended;
    logic [31:0] rdata;
    logic error;
    longint end_time;
    logic [31:0] data;
    int count;

    // Read the written register back to its reset value
    apb_transfer(1'b0, '0, ended, rdata, error, end_time);
    if (!ended) begin
      fail(CHECK_NEXT_ACCESS, $sformatf("read after the core reset got no apb_pready in %0d pclk cycles", BOUND));
    end else if (error !== 1'b0) begin
      fail(CHECK_NEXT_ACCESS, "read after the core reset ended with apb_pslverr");
    end else if (rdata !== u_core.reset_value(TARGET)) begin
      fail(CHECK_READ_DATA, $sformatf("read after the core reset gave %h, expected the reset value %h",
                                      rdata, u_core.reset_value(TARGET)));
    end

    // Check that the core did nothing since its release
    if (u_core.write_count != release_count) begin
      fail(CHECK_CORE_WRITE, $sformatf("the core carried out %0d writes after its reset, released at %0.3f ns, the last at %0.3f ns with %h",
                                       u_core.write_count - release_count, ns(release_time),
                                       ns(u_core.last_write_time), u_core.last_write_data));
    end
    if (u_core.register_q[TARGET] !== u_core.reset_value(TARGET)) begin
      fail(CHECK_RESET_VALUE, $sformatf("the written register holds %h after the core reset, not its reset value %h",
                                        u_core.register_q[TARGET], u_core.reset_value(TARGET)));
    end

    // Write once more and see it land, unless the read hung
    if (ended) begin
      data = fresh_data();
      count = u_core.write_count;
      apb_transfer(1'b1, data, ended, rdata, error, end_time);
      if (!ended) begin
        fail(CHECK_NEXT_ACCESS, $sformatf("write after the core reset got no apb_pready in %0d pclk cycles", BOUND));
      end else if (error !== 1'b0) begin
        fail(CHECK_NEXT_ACCESS, "write after the core reset ended with apb_pslverr");
      end
      if (u_core.write_count != count + 1 || u_core.register_q[TARGET] !== data) begin
        fail(CHECK_WRITE_LANDS, $sformatf("write of %h after the core reset made %0d writes and left %h",
                                          data, u_core.write_count - count, u_core.register_q[TARGET]));
      end
    end
  endtask

  // Wait for the APB half to close the last handshake, after which its tag holds until the next access
  task quiet();
    int cycles;

    cycles = 0;
    while (u_cross_apb.state_q !== u_cross_apb.IDLE && cycles < BOUND) begin
      @(posedge pclk);
      cycles++;
    end
  endtask

  // Write the register that the read will find, then make one more access if the tag is not the one wanted
  task automatic prepare_read(input logic tag);
    bit ended;
    logic [31:0] rdata;
    logic error;
    longint end_time;
    int count;

    @(posedge pclk);
    kept_data = fresh_data();
    count = u_core.write_count;
    apb_transfer(1'b1, kept_data, ended, rdata, error, end_time);
    if (!ended || error !== 1'b0 || u_core.write_count != count + 1 || u_core.register_q[TARGET] !== kept_data) begin
      fail(CHECK_WRITE_LANDS, $sformatf("write of %h before the read ended %0d, error %b, made %0d writes and left %h",
                                        kept_data, ended, error, u_core.write_count - count, u_core.register_q[TARGET]));
    end
    quiet();

    if (req_tag !== tag) begin
      @(posedge pclk);
      apb_transfer(1'b0, '0, ended, rdata, error, end_time);
      if (!ended || error !== 1'b0 || rdata !== kept_data) begin
        fail(CHECK_READ_DATA, $sformatf("read before the trial gave %h, error %b, expected %h", rdata, error, kept_data));
      end
      quiet();
    end
  endtask

  // Pulse rst_n once during a write or a read, with one injection
  task automatic run_trial(input int variant, input int cycle, input int placement, input bit write);
    longint start;
    longint offset;
    int errors_before;
    bit ended;
    logic [31:0] rdata;
    logic error;
    longint end_time;
    int edges;
    string access;
    string when;

    // Name the access, and for a read write the register and set the tag, alternating it so that every
    // cycle and every placement sees both
    if (write) begin
      access = "write";
    end else begin
      prepare_read(1'((cycle + placement) % 2));
      read_tag = int'(req_tag === 1'b1);
      access = $sformatf("read with tag %0d", read_tag);
    end

    @(posedge pclk);
    start = $time;
    offset = edge_offset(placement);
    fall_time = start + cycle * PCLK_PERIOD - offset;
    rise_time = fall_time + draw(40000, 60000);
    if (on_edge(rise_time)) begin
      rise_time++;
    end
    rise_seen = 1'b0;
    core_clear_time = -1;
    req_skip_time = -1;
    req_reported = 1'b0;
    errors_before = errors;
    trial_name = $sformatf("seed %0d %s %s, fall in cycle %0d %0d ps before its end edge, low %0.3f ns",
                           seed, variant_name(variant), access, cycle, offset, ns(rise_time - fall_time));

    fork
      drive_reset();
      inject(variant);
      begin
        repeat (IDLE_CYCLES) @(posedge pclk);
        if (fault_code == FAULT_STUCK_DONE) begin
          force u_cross_apb.access_done = 1'b0;
        end
        apb_transfer(write, write ? fresh_data() : '0, ended, rdata, error, end_time);
        if (fault_code == FAULT_STUCK_DONE) begin
          release u_cross_apb.access_done;
        end

        // Check the access in flight
        if (!ended) begin
          fail(CHECK_END, $sformatf("the %s in flight got no apb_pready in %0d pclk cycles", access, BOUND));
        end else begin
          if (fault_code == FAULT_DOUBLE_DONE) begin
            double_done();
          end
          when = "before the fall";
          if (fall_time < end_time) begin
            edges = (end_time - next_edge(fall_time)) / PCLK_PERIOD + 1;
            when = $sformatf("on pclk edge %0d after the fall", edges);
            if (error === 1'b0 && edges > latest_clean_end) begin
              latest_clean_end = edges;
            end

            // Count a clean read that the APB half took after the core reset had reached the core half
            if (!write && error === 1'b0 && core_clear_time >= 0 && core_clear_time < end_time - PCLK_PERIOD) begin
              exposed_reads[read_tag]++;
            end
            if (edges >= 4 && error !== 1'b1) begin
              fail(CHECK_PSLVERR, $sformatf("the %s in flight ended %s without apb_pslverr", access, when));
            end
          end

          // A read that ends without apb_pslverr returns the register as the reset found it
          if (!write && error === 1'b0 && rdata !== kept_data) begin
            fail(CHECK_READ_KEPT, $sformatf("the %s in flight ended %s without apb_pslverr and gave %h, not the value %h written before the reset",
                                            access, when, rdata, kept_data));
          end
        end
        if (!write) begin
          tag_reads[read_tag]++;
        end

        // Start at the first pclk edge after the rise, or at once when the access ends later
        if (!rise_seen) begin
          wait (rise_seen);
          @(posedge pclk);
        end
        if (ended) begin
          after_reset();
        end
      end
    join

    trials++;
    if (errors != errors_before) begin
      failed_trials++;
      recover();
    end
  endtask

  // Write at the first pclk edge after the rise, then read the value back
  task first_accesses();
    bit ended;
    logic [31:0] rdata;
    logic error;
    longint end_time;
    logic [31:0] data;

    data = fresh_data();
    apb_transfer(1'b1, data, ended, rdata, error, end_time);
    if (!ended) begin
      fail(CHECK_FIRST_EDGE, $sformatf("write at the first pclk edge after the rise got no apb_pready in %0d pclk cycles", BOUND));
    end else begin
      if (error !== 1'b0) begin
        fail(CHECK_FIRST_EDGE, "write at the first pclk edge after the rise ended with apb_pslverr");
      end
      if (u_core.write_count != release_count + 1 || u_core.register_q[TARGET] !== data) begin
        fail(CHECK_FIRST_EDGE, $sformatf("write of %h at the first pclk edge after the rise made %0d writes and left %h",
                                         data, u_core.write_count - release_count, u_core.register_q[TARGET]));
      end
      apb_transfer(1'b0, '0, ended, rdata, error, end_time);
      if (!ended || error !== 1'b0 || rdata !== data) begin
        fail(CHECK_FIRST_EDGE, $sformatf("read after the first write gave %h, error %b, expected %h", rdata, error, data));
      end
    end
  endtask

  // Pulse rst_n with no access in flight
  task first_edge_trial(input int placement, input bit metastable);
    longint start;
    longint offset;
    int errors_before;

    @(posedge pclk);
    start = $time;
    offset = edge_offset(placement);
    rise_time = start + 8 * PCLK_PERIOD - offset;
    fall_time = rise_time - draw(40000, 60000);
    if (on_edge(fall_time)) begin
      fall_time--;
    end
    rise_seen = 1'b0;
    req_skip_time = -1;
    req_reported = 1'b0;
    errors_before = errors;
    trial_name = $sformatf("seed %0d first edge, rise %0d ps before a pclk edge", seed, offset);
    if (metastable) begin
      trial_name = {trial_name, ", synchronizer bit held one edge"};
    end

    fork
      drive_reset();
      inject(NONE);
`ifndef CROSS_NO_SYNC_BIT
      if (metastable && fault_code != FAULT_LATE_RELEASE) begin
        wait (rise_seen);
        hold_sync_bit(1);
      end
`endif
      begin
        wait (rise_seen);
        @(posedge pclk);
        first_accesses();
      end
    join

    trials++;
    if (errors != errors_before) begin
      failed_trials++;
      recover();
    end
  endtask

  // Time a write and a read with no reset, which set the spans of the sweeps
  task measure_accesses();
    bit ended;
    logic [31:0] rdata;
    logic error;
    longint end_time;
    logic [31:0] data;
    int write_cycles;
    int read_cycles;

    @(posedge pclk);
    data = fresh_data();
    measure_start = $time;
    req_first = -1;
    req_last = -1;
    measuring = 1'b1;
    apb_transfer(1'b1, data, ended, rdata, error, end_time);
    measuring = 1'b0;
    write_cycles = (end_time - measure_start) / PCLK_PERIOD;
    if (!ended || error !== 1'b0 || u_core.register_q[TARGET] !== data) begin
      fail(CHECK_BRING_UP, "a write with no reset did not end normally or did not land");
    end
    sweep_cycles = IDLE_CYCLES + write_cycles + 4;
    if (cycle_limit > 0 && cycle_limit < sweep_cycles) begin
      sweep_cycles = cycle_limit;
    end
    $display("cross: a write takes %0d pclk cycles, req high in cycles %0d to %0d of it", write_cycles, req_first, req_last);
    $display("cross: sweeping the fall over pclk cycles 1 to %0d of a write: idle 1 to %0d, write %0d to %0d, req high %0d to %0d",
             sweep_cycles, IDLE_CYCLES, IDLE_CYCLES + 1, IDLE_CYCLES + write_cycles,
             IDLE_CYCLES + req_first, IDLE_CYCLES + req_last);

    quiet();
    @(posedge pclk);
    measure_start = $time;
    req_first = -1;
    req_last = -1;
    measuring = 1'b1;
    apb_transfer(1'b0, '0, ended, rdata, error, end_time);
    measuring = 1'b0;
    read_cycles = (end_time - measure_start) / PCLK_PERIOD;
    if (!ended || error !== 1'b0 || rdata !== data) begin
      fail(CHECK_BRING_UP, $sformatf("a read with no reset gave %h, expected %h", rdata, data));
    end
    read_sweep_cycles = IDLE_CYCLES + read_cycles + 4;
    if (cycle_limit > 0 && cycle_limit < read_sweep_cycles) begin
      read_sweep_cycles = cycle_limit;
    end
    $display("cross: a read takes %0d pclk cycles, req high in cycles %0d to %0d of it", read_cycles, req_first, req_last);
    $display("cross: sweeping the fall over pclk cycles 1 to %0d of a read: idle 1 to %0d, read %0d to %0d, req high %0d to %0d",
             read_sweep_cycles, IDLE_CYCLES, IDLE_CYCLES + 1, IDLE_CYCLES + read_cycles,
             IDLE_CYCLES + req_first, IDLE_CYCLES + req_last);
  endtask

  // Break the design or the stand-in on purpose, to prove that the checks can fail
  task apply_fault();
    if (fault == "blind") begin
      fault_code = FAULT_BLIND;
    end else if (fault == "stuck_done") begin
      fault_code = FAULT_STUCK_DONE;
    end else if (fault == "double_done") begin
      fault_code = FAULT_DOUBLE_DONE;
    end else if (fault == "late_release") begin
      fault_code = FAULT_LATE_RELEASE;
    end else if (fault == "result_reset") begin
      fault_code = FAULT_RESULT_RESET;
    end else if (fault == "raw_tag") begin
      fault_code = FAULT_RAW_TAG;
    end else if (fault == "narrow_sweep") begin
      sweep_cycles = IDLE_CYCLES + 2;
      read_sweep_cycles = IDLE_CYCLES + 2;
    end else if (fault == "rdata" || fault == "lost_write" || fault == "no_reset") begin
      fault_code = FAULT_STAND_IN;
    end else if (fault != "none") begin
      $display("cross: unknown fault %s", fault);
      $display("CROSS FAIL: unknown fault");
      $finish;
    end
    u_core.fault_rdata = fault == "rdata";
    u_core.fault_lost_write = fault == "lost_write";
    u_core.fault_no_reset = fault == "no_reset";
    if (fault != "none") begin
      $display("cross: fault %s applied", fault);
    end
  endtask

  initial begin
    int variant_trials;
    int variant_failed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("variants=%d", variant_mask)) begin
      variant_mask = 7;
    end
    if (!$value$plusargs("placements=%d", placements)) begin
      placements = PLACEMENTS;
    end
    if (!$value$plusargs("cycles=%d", cycle_limit)) begin
      cycle_limit = 0;
    end
    if (!$value$plusargs("printed=%d", printed)) begin
      printed = 8;
    end
    void'($value$plusargs("fault=%s", fault));
    for (int i = 0; i < CHECKS; i++) begin
      check_errors[i] = 0;
    end
    all_tag_reads = '{0, 0};
    all_exposed_reads = '{0, 0};

    // Start both clocks at phases drawn from the seed, never on a common edge
    rng_state = seed;
    pclk_phase = 1000 + draw(0, PCLK_PERIOD - 1);
    clk_phase = 1000 + draw(0, 2 * CLK_HALF - 1);
    if ((pclk_phase - clk_phase) % (2 * CLK_HALF) == 0) begin
      pclk_phase++;
    end
    fork
      begin
        #(clk_phase);
        forever begin
          clk = 1'b1;
          #(CLK_HALF);
          clk = 1'b0;
          #(CLK_HALF);
        end
      end
      begin
        #(pclk_phase);
        forever begin
          pclk = 1'b1;
          #(PCLK_PERIOD / 2);
          pclk = 1'b0;
          #(PCLK_PERIOD / 2);
        end
      end
    join_none
    u_core.latency = draw(2, 6);
    $display("cross: seed %0d, pclk edges at %0.3f ns, clk edges at %0.3f ns, plus whole periods, core answers in %0d clk cycles",
             seed, ns(pclk_phase), ns(clk_phase), u_core.latency);

    // Release both resets off the clock edges
    repeat (6) @(posedge pclk);
    #3000;
    presetn = 1'b1;
    rst_n = 1'b1;
    settle();
    monitoring = 1'b1;
    measure_accesses();
    apply_fault();

    // Sweep the fall over every pclk cycle of a write, then of a read, once for each injection
    for (int variant = 0; variant < VARIANTS; variant++) begin
      if (variant_mask[variant]) begin
`ifdef CROSS_NO_SYNC_BIT
        if (variant == SYNC_HOLD) begin
          $display("cross: variant sync-hold left out in this build");
          continue;
        end
`endif
        variant_trials = trials;
        variant_failed = failed_trials;
        req_holds_in_wait = 0;
        latest_clean_end = 0;
        for (int cycle = 1; cycle <= sweep_cycles; cycle++) begin
          for (int placement = 0; placement < placements; placement++) begin
            run_trial(variant, cycle, placement, 1'b1);
          end
        end
        $display("cross: variant %s: %0d writes, %0d failed", variant_name(variant),
                 trials - variant_trials, failed_trials - variant_failed);
        if (latest_clean_end == 0) begin
          $display("cross: variant %s: no write ended after the fall without apb_pslverr", variant_name(variant));
        end else begin
          $display("cross: variant %s: the latest write to end without apb_pslverr ended on pclk edge %0d after the fall",
                   variant_name(variant), latest_clean_end);
        end

        // A held req that was never high in WAIT tested nothing
        if (variant == REQ_HOLD) begin
          $display("cross: variant req-hold held req high in WAIT in %0d trials", req_holds_in_wait);
          if (req_holds_in_wait == 0) begin
            trial_name = "req-hold sweep";
            fail(CHECK_COVERAGE, "no trial held req while it was high in WAIT");
          end
        end

        // Sweep the reads
        variant_trials = trials;
        variant_failed = failed_trials;
        latest_clean_end = 0;
        tag_reads = '{0, 0};
        exposed_reads = '{0, 0};
        for (int cycle = 1; cycle <= read_sweep_cycles; cycle++) begin
          for (int placement = 0; placement < placements; placement++) begin
            run_trial(variant, cycle, placement, 1'b0);
          end
        end
        $display("cross: variant %s: %0d reads, %0d failed, %0d with tag 0 and %0d with tag 1", variant_name(variant),
                 trials - variant_trials, failed_trials - variant_failed, tag_reads[0], tag_reads[1]);
        if (latest_clean_end == 0) begin
          $display("cross: variant %s: no read ended after the fall without apb_pslverr", variant_name(variant));
        end else begin
          $display("cross: variant %s: the latest read to end without apb_pslverr ended on pclk edge %0d after the fall",
                   variant_name(variant), latest_clean_end);
        end
        $display("cross: variant %s: reads taken without apb_pslverr after the core reset reached the core half: %0d with tag 0, %0d with tag 1",
                 variant_name(variant), exposed_reads[0], exposed_reads[1]);
        for (int tag = 0; tag < 2; tag++) begin
          all_tag_reads[tag] += tag_reads[tag];
          all_exposed_reads[tag] += exposed_reads[tag];
        end
      end
    end
    $display("cross: reads swept: %0d with tag 0, %0d with tag 1", all_tag_reads[0], all_tag_reads[1]);

    // Only a read taken after the core reset reached the core half tests the result kept through it. The
    // window is a few ns inside one cycle, which only the drawn placements from 4 on reach, so count it
    // over all variants of a run that draws them.
    if (placements > 4 && all_tag_reads[0] + all_tag_reads[1] > 0) begin
      for (int tag = 0; tag < 2; tag++) begin
        if (all_exposed_reads[tag] == 0) begin
          trial_name = "read sweep";
          fail(CHECK_COVERAGE, $sformatf("no read with tag %0d was taken without apb_pslverr after the core reset reached the core half", tag));
        end
      end
    end

    // Start accesses at the first pclk edge after the rise
    variant_trials = trials;
    variant_failed = failed_trials;
    for (int round = 0; round < FIRST_EDGE_ROUNDS; round++) begin
      for (int placement = 0; placement < FIRST_EDGE_PLACEMENTS; placement++) begin
        first_edge_trial(placement, 1'b0);
`ifndef CROSS_NO_SYNC_BIT
        first_edge_trial(placement, 1'b1);
`endif
      end
    end
    $display("cross: first edge after the rise: %0d trials, %0d failed",
             trials - variant_trials, failed_trials - variant_failed);

    // Report
    for (int i = 0; i < CHECKS; i++) begin
      if (check_errors[i] != 0) begin
        $display("cross: check %s failed %0d times", check_name(i), check_errors[i]);
      end
    end
    if (errors == 0) begin
      $display("CROSS PASS: seed %0d, %0d trials", seed, trials);
    end else begin
      $display("CROSS FAIL: seed %0d, %0d of %0d trials failed, %0d errors", seed, failed_trials, trials, errors);
    end
    $finish(0);
  end

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    $display("CROSS FAIL: time-out at %0.3f ns", ns($time));
    $finish;
  end

endmodule
