// Four-state reset bench of the top

`timescale 1ns / 1ps

`ifndef XSIM_DUT
`define XSIM_DUT fiord_slv
`endif

module xsim_tb;

  localparam int SCAN_WIDTH = 360;
  localparam int CHECK_CYCLES = 1000;
  localparam int APB_TIMEOUT = 200;
  localparam logic [31:0] ID_VALUE = 32'h4653_4C56;
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] INV_VALID_ADDRESS = 16'h0010;

  // Release both resets a little after their minimum lengths so that neither edge meets a clock edge
  localparam realtime RST_N_LOW = 40.3;
  localparam realtime PRESETN_LOW = 20.2;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.625 clk = ~clk;

  // Offset pclk so that its edges never meet those of clk
  initial begin
    #3.1;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // ports at their idle values
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic step_strobe = 1'b0;
  logic in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic in_last = 1'b0;
  logic out_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;

  wire in_ready;
  wire out_valid;
  wire [63:0] out_data;
  wire [5:0] out_index;
  wire out_last;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [SCAN_WIDTH-1:0] scan_out;

  `XSIM_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .step_strobe(step_strobe),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_index(out_index),
    .out_last(out_last),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // check counters
  int errors = 0;
  int core_checks = 0;
  int apb_checks = 0;
  int reset_checks = 0;
  int x_in_ready = 0;
  int x_out_valid = 0;
  int x_out_last = 0;
  int x_apb_pready = 0;
  int x_apb_pslverr = 0;
  int x_out_data = 0;
  int x_out_index = 0;
  int x_apb_prdata = 0;
  int x_scan_out = 0;
  int clk_edges = 0;
  int apb_accesses = 0;
  int strobes = 0;
  bit core_window = 1'b0;
  bit apb_window = 1'b0;
  bit done = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("xsim: ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Count clk edges since the core release
  always @(posedge clk) begin
    if (rst_n) begin
      clk_edges++;
    end
  end

  // Check the core outputs in the middle of every clk cycle, which in a zero-delay run is the value the next edge samples
  always @(negedge clk) begin
    if (core_window && !done) begin
      core_checks++;
      if ($isunknown(in_ready)) begin
        x_in_ready++;
        fail($sformatf("in_ready is %b", in_ready));
      end
      if ($isunknown(out_valid)) begin
        x_out_valid++;
        fail($sformatf("out_valid is %b", out_valid));
      end
      if ($isunknown(out_last)) begin
        x_out_last++;
        fail($sformatf("out_last is %b", out_last));
      end
      if ($isunknown(out_data)) begin
        x_out_data++;
        fail($sformatf("out_data is %h", out_data));
      end
      if ($isunknown(out_index)) begin
        x_out_index++;
        fail($sformatf("out_index is %b", out_index));
      end
      if ($isunknown(scan_out)) begin
        x_scan_out++;
        fail("scan_out has unknown bits");
      end
    end
  end

  // Check the APB outputs in the middle of every pclk cycle
  always @(negedge pclk) begin
    if (apb_window && !done) begin
      apb_checks++;
      if ($isunknown(apb_pready)) begin
        x_apb_pready++;
        fail($sformatf("apb_pready is %b", apb_pready));
      end
      if ($isunknown(apb_pslverr)) begin
        x_apb_pslverr++;
        fail($sformatf("apb_pslverr is %b", apb_pslverr));
      end
      if ($isunknown(apb_prdata)) begin
        x_apb_prdata++;
        fail($sformatf("apb_prdata is %h", apb_prdata));
      end
    end
  end

  // Check that the stream handshakes stay low in core reset from the second clk edge on
  always @(negedge clk) begin
    if (!rst_n && $realtime > 2.0) begin
      reset_checks++;
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("in core reset in_ready is %b and out_valid is %b", in_ready, out_valid));
      end
    end
  end

  // Check that apb_pready stays low in APB reset from the second pclk edge on
  always @(negedge pclk) begin
    if (!presetn && $realtime > 13.5) begin
      reset_checks++;
      if (apb_pready !== 1'b0) begin
        fail($sformatf("in APB reset apb_pready is %b", apb_pready));
      end
    end
  end

  // Run one APB transfer and return its data and error
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited;
    logic ready;

    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waited = 0;

    // Take the outputs mid-cycle, since a gate-level edge races the bench
    do begin
      @(negedge pclk);
      ready = apb_pready;
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      waited++;
    end while (ready !== 1'b1 && waited < APB_TIMEOUT);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_accesses++;
    if (waited >= APB_TIMEOUT) begin
      fail($sformatf("APB access to 0x%04h got no apb_pready in %0d pclk cycles", address, APB_TIMEOUT));
    end else if (write) begin
      $display("xsim: APB write of %h to 0x%04h ended after %0d pclk cycles, error %b",
               wdata, address, waited, error);
    end else begin
      $display("xsim: APB read of 0x%04h ended after %0d pclk cycles with data %h, error %b",
               address, waited, rdata, error);
    end
    if (error !== 1'b0) begin
      fail($sformatf("APB access to 0x%04h ended with apb_pslverr %b", address, error));
    end
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;

    apb_access(1'b1, address, wdata, rdata, error);
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic error;

    apb_access(1'b0, address, 32'h0, rdata, error);
    if (rdata !== value) begin
      fail($sformatf("APB read of 0x%04h gave %h, expected %h", address, rdata, value));
    end
  endtask

  // Raise the strobe for one clk cycle
  task automatic strobe();
    @(posedge clk);
    #0.2;
    step_strobe = 1'b1;
    @(posedge clk);
    #0.2;
    step_strobe = 1'b0;
    strobes++;
    $display("xsim: step strobe without a frame at %0.1f ns", $realtime);
    repeat (20) @(posedge clk);
  endtask

  // Name the outputs that are unknown before the first clock edge
  string unknown_at_start = "";

  initial begin
    #0.3;
    if ($isunknown(in_ready)) unknown_at_start = {unknown_at_start, " in_ready"};
    if ($isunknown(out_valid)) unknown_at_start = {unknown_at_start, " out_valid"};
    if ($isunknown(out_last)) unknown_at_start = {unknown_at_start, " out_last"};
    if ($isunknown(apb_pready)) unknown_at_start = {unknown_at_start, " apb_pready"};
    if ($isunknown(apb_pslverr)) unknown_at_start = {unknown_at_start, " apb_pslverr"};
    if ($isunknown(out_data)) unknown_at_start = {unknown_at_start, " out_data"};
    if ($isunknown(out_index)) unknown_at_start = {unknown_at_start, " out_index"};
    if ($isunknown(apb_prdata)) unknown_at_start = {unknown_at_start, " apb_prdata"};
    if ($isunknown(scan_out)) unknown_at_start = {unknown_at_start, " scan_out"};
    if (unknown_at_start == "") begin
      $display("xsim: no output is unknown before the first clock edge");
    end else begin
      $display("xsim: unknown before the first clock edge:%s", unknown_at_start);
    end
  end

  // Release the resets
  initial begin
    #PRESETN_LOW;
    presetn = 1'b1;
    $display("xsim: presetn released at %0.1f ns", $realtime);
  end

  initial begin
    #RST_N_LOW;
    rst_n = 1'b1;
    $display("xsim: rst_n released at %0.1f ns", $realtime);
  end

  // Open the APB window with the first pclk cycle after presetn rises, since an access may start there
  initial begin
    wait (presetn === 1'b1);
    @(posedge pclk);
    @(negedge pclk);
    apb_window = 1'b1;
    $display("xsim: APB outputs checked from %0.1f ns", $realtime);
  end

  // Open the core window at the release, then run the APB accesses and both strobes
  initial begin
    wait (rst_n === 1'b1);
    @(negedge clk);
    core_window = 1'b1;
    $display("xsim: core outputs checked from %0.1f ns", $realtime);

    // Wait for the core reset to reach every partition
    wait (clk_edges >= 50);
    $display("xsim: reading ID and STATUS");
    apb_expect(ID_ADDRESS, ID_VALUE);
    apb_expect(STATUS_ADDRESS, 32'h0);

    // Strobe with run clear, which must change nothing
    strobe();
    apb_expect(STATUS_ADDRESS, 32'h0);

    // Declare every inverse loaded, set run and strobe again, which must only raise missing_frame
    $display("xsim: setting run");
    apb_write(INV_VALID_ADDRESS, 32'h0000_00FF);
    apb_write(CTRL_ADDRESS, 32'h0000_0001);
    strobe();
    apb_expect(STATUS_ADDRESS, 32'h0000_0002);
    apb_write(CTRL_ADDRESS, 32'h0000_0000);

    // Keep checking for the rest of the window
    wait (clk_edges >= CHECK_CYCLES);
    @(negedge clk);
    done = 1'b1;

    $display("xsim: %0d core checks over %0d clk cycles, %0d APB checks, %0d reset checks, %0d APB accesses, %0d strobes",
             core_checks, clk_edges, apb_checks, reset_checks, apb_accesses, strobes);
    $display("xsim: unknown control samples: in_ready %0d, out_valid %0d, out_last %0d, apb_pready %0d, apb_pslverr %0d",
             x_in_ready, x_out_valid, x_out_last, x_apb_pready, x_apb_pslverr);
    $display("xsim: unknown data samples: out_data %0d, out_index %0d, apb_prdata %0d, scan_out %0d",
             x_out_data, x_out_index, x_apb_prdata, x_scan_out);

    // A run in which no output started unknown cannot show that reset clears the state
    if (unknown_at_start == "") begin
      fail("no output was unknown before the first edge, so the state did not start at X");
    end
    if (core_checks < CHECK_CYCLES - 10 || apb_checks < 50 || apb_accesses != 7 || strobes != 2) begin
      fail("the check windows were not covered");
    end

    if (errors == 0) begin
      $display("XSIM PASS");
    end else begin
      $display("XSIM FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5000.0;
    $display("XSIM FAIL: time-out at %0.1f ns", $realtime);
    $finish;
  end

endmodule
