// Fiord-SLV top level

module fiord_slv
  import fiord_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic step_strobe,

  input  logic in_valid,
  output logic in_ready,
  input  logic [63:0] in_data,
  input  logic in_last,

  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_data,
  output logic [5:0] out_index,
  output logic out_last,

  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic scan_en,
  input  logic test_mode,
  // The top's own chain inputs stay open until scan insertion stitches them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TOP_CHAIN_BASE = SUBNETS * SUBNET_SCAN_CHAINS;

  // resets
  logic core_async_rst_n;
  logic core_rst_n;
  logic [SUBNETS-1:0] subnet_rst_n;
  logic apb_async_rst_n;
  logic apb_rst_n;

  // input stream
  logic word_valid;
  logic [2:0] word_subnet;
  logic word_injection;
  logic [2:0] word_address;
  logic [63:0] word_data;
  logic staged;
  logic frame_length_error;
  logic strobe_sample;
  logic strobe_staged;

  // sequencer
  logic start_now;
  logic start;
  logic busy;
  logic [31:0] cycles;
  logic overrun;
  logic missing_frame;
  logic last_taken;

  // partition commands
  logic [SUBNETS-1:0] command_valid;
  logic [SUBNETS-1:0] command_ready;
  logic [2:0] command_kind;
  logic [6:0] command_address;
  logic [SUBNETS-1:0][63:0] command_data;
  logic [SUBNETS-1:0] dn_valid_next;
  logic [SUBNETS-1:0][2:0] dn_kind_next;
  logic [SUBNETS-1:0][6:0] dn_address_next;
  logic [SUBNETS-1:0][63:0] dn_data_next;

  // partition pins
  logic [SUBNETS-1:0] dn_valid;
  logic [SUBNETS-1:0][2:0] dn_kind;
  logic [SUBNETS-1:0][6:0] dn_address;
  logic [SUBNETS-1:0][63:0] dn_data;
  logic [SUBNETS-1:0] subnet_step_start;
  logic [SUBNETS-1:0] link_valid;
  logic [SUBNETS-1:0][2:0] link_index;
  logic [SUBNETS-1:0][31:0] link_data;
  logic [SUBNETS-1:0] up_valid;
  logic [SUBNETS-1:0] up_ready;
  logic [SUBNETS-1:0][1:0] up_kind;
  logic [SUBNETS-1:0][5:0] up_index;
  logic [SUBNETS-1:0][63:0] up_data;
  logic [SUBNETS-1:0] step_done;
  logic [SUBNETS-1:0][3:0] step_flags;

  // partition results
  logic [SUBNETS-1:0] head_valid;
  logic [SUBNETS-1:0][1:0] head_kind;
  logic [SUBNETS-1:0][5:0] head_index;
  logic [SUBNETS-1:0][63:0] head_data;
  logic [SUBNETS-1:0] head_pop;
  logic [SUBNETS-1:0] subnet_done;
  logic [SUBNETS-1:0][3:0] subnet_flags;
  logic [SUBNETS-1:0] schur_valid;
  logic [SUBNETS-1:0] schur_ready;
  logic [SUBNETS-1:0] voltage_valid;
  logic [SUBNETS-1:0] voltage_take;
  logic [SUBNETS-1:0][2:0] voltage_index;
  logic [SUBNETS-1:0][31:0] schur_data;
  logic [SUBNETS-1:0] read_valid;

  // Schur unit
  logic clock_test_enable;
  logic schur_link_valid;
  logic [2:0] schur_link_index;
  logic [31:0] schur_link_data;
  logic schur_done;
  logic schur_pivot;
  logic schur_non_finite;

  // output stream
  logic send_valid;
  logic [63:0] send_data;
  logic [5:0] send_index;
  logic send_last;
  logic space_return;

  // register access
  logic apb_request;
  logic [15:2] apb_address;
  logic apb_write;
  logic [31:0] apb_wdata;
  logic apb_done;
  logic [31:0] apb_rdata;
  logic apb_error;
  logic apb_core_ready;
  logic req;
  logic req_tag;
  logic [15:2] req_address;
  logic req_write;
  logic [31:0] req_wdata;
  logic ack;
  logic ack_tag;
  logic [31:0] ack_rdata;
  logic ack_error;
  logic access_valid;
  logic [15:2] access_address;
  logic access_write;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;
  logic access_error;

  // registers
  logic run;
  logic [7:0] loss_limit;
  logic [31:0] drift_limit;
  logic [LINKS-1:0] link_enable;
  logic [LINKS-1:0][6:0] link_from;
  logic [LINKS-1:0][6:0] link_to;
  logic [LINKS-1:0][31:0] link_resistance;

  // Open the clock gates in scan shift and test mode
  assign clock_test_enable = scan_en | test_mode;

  // Tie the top's own chains low, since scan insertion stitches them after synthesis
  assign scan_out[SCAN_CHAINS-1:TOP_CHAIN_BASE] = '0;

  // Reset structure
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

  // Input stream
  top_stream_in u_stream_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .async_rst_n(core_async_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .step_strobe(step_strobe),
    .stage_release(start),
    .word_valid(word_valid),
    .word_subnet(word_subnet),
    .word_injection(word_injection),
    .word_address(word_address),
    .word_data(word_data),
    .staged(staged),
    .frame_length_error(frame_length_error),
    .strobe_sample(strobe_sample),
    .strobe_staged(strobe_staged)
  );

  top_distributor u_distributor (
    .clk(clk),
    .rst_n(core_rst_n),
    .word_valid(word_valid),
    .word_subnet(word_subnet),
    .word_injection(word_injection),
    .word_address(word_address),
    .word_data(word_data),
    .limits_send(start_now),
    .loss_limit(loss_limit),
    .drift_limit(drift_limit),
    .command_valid(command_valid),
    .command_ready(command_ready),
    .command_kind(command_kind),
    .command_address(command_address),
    .command_data(command_data),
    .dn_valid(dn_valid_next),
    .dn_kind(dn_kind_next),
    .dn_address(dn_address_next),
    .dn_data(dn_data_next)
  );

  // Step sequencer
  top_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .strobe_sample(strobe_sample),
    .strobe_staged(strobe_staged),
    .last_taken(last_taken),
    .run(run),
    .start_now(start_now),
    .start(start),
    .busy(busy),
    .cycles(cycles),
    .overrun(overrun),
    .missing_frame(missing_frame)
  );

  // Partition paths
  for (genvar s = 0; s < SUBNETS; s++) begin : g_port
    top_subnet_port u_port (
      .clk(clk),
      .rst_n(core_rst_n),
      .dn_valid_next(dn_valid_next[s]),
      .dn_kind_next(dn_kind_next[s]),
      .dn_address_next(dn_address_next[s]),
      .dn_data_next(dn_data_next[s]),
      .step_start_next(start),
      .link_valid_next(schur_link_valid),
      .link_index_next(schur_link_index),
      .link_data_next(schur_link_data),
      .dn_valid(dn_valid[s]),
      .dn_kind(dn_kind[s]),
      .dn_address(dn_address[s]),
      .dn_data(dn_data[s]),
      .step_start(subnet_step_start[s]),
      .link_valid(link_valid[s]),
      .link_index(link_index[s]),
      .link_data(link_data[s]),
      .up_valid(up_valid[s]),
      .up_ready(up_ready[s]),
      .up_kind(up_kind[s]),
      .up_index(up_index[s]),
      .up_data(up_data[s]),
      .step_done(step_done[s]),
      .step_flags(step_flags[s]),
      .head_valid(head_valid[s]),
      .head_kind(head_kind[s]),
      .head_index(head_index[s]),
      .head_data(head_data[s]),
      .head_pop(head_pop[s]),
      .done(subnet_done[s]),
      .flags(subnet_flags[s])
    );

    assign voltage_index[s] = head_index[s][2:0];
    assign schur_data[s] = head_data[s][31:0];
  end

  fiord_subnet u_subnet_0 (
    .clk(clk),
    .rst_n(subnet_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0 +: SUBNET_SCAN_CHAINS]),
    .scan_out(scan_out[0 +: SUBNET_SCAN_CHAINS]),
    .dn_valid(dn_valid[0]),
    .dn_kind(dn_kind[0]),
    .dn_addr(dn_address[0]),
    .dn_data(dn_data[0]),
    .step_start(subnet_step_start[0]),
    .link_valid(link_valid[0]),
    .link_index(link_index[0]),
    .link_data(link_data[0]),
    .up_valid(up_valid[0]),
    .up_ready(up_ready[0]),
    .up_kind(up_kind[0]),
    .up_index(up_index[0]),
    .up_data(up_data[0]),
    .step_done(step_done[0]),
    .step_flags(step_flags[0])
  );

  fiord_subnet u_subnet_1 (
    .clk(clk),
    .rst_n(subnet_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SUBNET_SCAN_CHAINS +: SUBNET_SCAN_CHAINS]),
    .scan_out(scan_out[SUBNET_SCAN_CHAINS +: SUBNET_SCAN_CHAINS]),
    .dn_valid(dn_valid[1]),
    .dn_kind(dn_kind[1]),
    .dn_addr(dn_address[1]),
    .dn_data(dn_data[1]),
    .step_start(subnet_step_start[1]),
    .link_valid(link_valid[1]),
    .link_index(link_index[1]),
    .link_data(link_data[1]),
    .up_valid(up_valid[1]),
    .up_ready(up_ready[1]),
    .up_kind(up_kind[1]),
    .up_index(up_index[1]),
    .up_data(up_data[1]),
    .step_done(step_done[1]),
    .step_flags(step_flags[1])
  );

  fiord_subnet u_subnet_2 (
    .clk(clk),
    .rst_n(subnet_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*SUBNET_SCAN_CHAINS +: SUBNET_SCAN_CHAINS]),
    .scan_out(scan_out[2*SUBNET_SCAN_CHAINS +: SUBNET_SCAN_CHAINS]),
    .dn_valid(dn_valid[2]),
    .dn_kind(dn_kind[2]),
    .dn_addr(dn_address[2]),
    .dn_data(dn_data[2]),
    .step_start(subnet_step_start[2]),
    .link_valid(link_valid[2]),
    .link_index(link_index[2]),
    .link_data(link_data[2]),
    .up_valid(up_valid[2]),
    .up_ready(up_ready[2]),
    .up_kind(up_kind[2]),
    .up_index(up_index[2]),
    .up_data(up_data[2]),
    .step_done(step_done[2]),
    .step_flags(step_flags[2])
  );

  fiord_subnet u_subnet_3 (
    .clk(clk),
    .rst_n(subnet_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*SUBNET_SCAN_CHAINS +: SUBNET_SCAN_CHAINS]),
    .scan_out(scan_out[3*SUBNET_SCAN_CHAINS +: SUBNET_SCAN_CHAINS]),
    .dn_valid(dn_valid[3]),
    .dn_kind(dn_kind[3]),
    .dn_addr(dn_address[3]),
    .dn_data(dn_data[3]),
    .step_start(subnet_step_start[3]),
    .link_valid(link_valid[3]),
    .link_index(link_index[3]),
    .link_data(link_data[3]),
    .up_valid(up_valid[3]),
    .up_ready(up_ready[3]),
    .up_kind(up_kind[3]),
    .up_index(up_index[3]),
    .up_data(up_data[3]),
    .step_done(step_done[3]),
    .step_flags(step_flags[3])
  );

  fiord_subnet u_subnet_4 (
    .clk(clk),
    .rst_n(subnet_rst_n[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4*SUBNET_SCAN_CHAINS +: SUBNET_SCAN_CHAINS]),
    .scan_out(scan_out[4*SUBNET_SCAN_CHAINS +: SUBNET_SCAN_CHAINS]),
    .dn_valid(dn_valid[4]),
    .dn_kind(dn_kind[4]),
    .dn_addr(dn_address[4]),
    .dn_data(dn_data[4]),
    .step_start(subnet_step_start[4]),
    .link_valid(link_valid[4]),
    .link_index(link_index[4]),
    .link_data(link_data[4]),
    .up_valid(up_valid[4]),
    .up_ready(up_ready[4]),
    .up_kind(up_kind[4]),
    .up_index(up_index[4]),
    .up_data(up_data[4]),
    .step_done(step_done[4]),
    .step_flags(step_flags[4])
  );

  fiord_subnet u_subnet_5 (
    .clk(clk),
    .rst_n(subnet_rst_n[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5*SUBNET_SCAN_CHAINS +: SUBNET_SCAN_CHAINS]),
    .scan_out(scan_out[5*SUBNET_SCAN_CHAINS +: SUBNET_SCAN_CHAINS]),
    .dn_valid(dn_valid[5]),
    .dn_kind(dn_kind[5]),
    .dn_addr(dn_address[5]),
    .dn_data(dn_data[5]),
    .step_start(subnet_step_start[5]),
    .link_valid(link_valid[5]),
    .link_index(link_index[5]),
    .link_data(link_data[5]),
    .up_valid(up_valid[5]),
    .up_ready(up_ready[5]),
    .up_kind(up_kind[5]),
    .up_index(up_index[5]),
    .up_data(up_data[5]),
    .step_done(step_done[5]),
    .step_flags(step_flags[5])
  );

  fiord_subnet u_subnet_6 (
    .clk(clk),
    .rst_n(subnet_rst_n[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[6*SUBNET_SCAN_CHAINS +: SUBNET_SCAN_CHAINS]),
    .scan_out(scan_out[6*SUBNET_SCAN_CHAINS +: SUBNET_SCAN_CHAINS]),
    .dn_valid(dn_valid[6]),
    .dn_kind(dn_kind[6]),
    .dn_addr(dn_address[6]),
    .dn_data(dn_data[6]),
    .step_start(subnet_step_start[6]),
    .link_valid(link_valid[6]),
    .link_index(link_index[6]),
    .link_data(link_data[6]),
    .up_valid(up_valid[6]),
    .up_ready(up_ready[6]),
    .up_kind(up_kind[6]),
    .up_index(up_index[6]),
    .up_data(up_data[6]),
    .step_done(step_done[6]),
    .step_flags(step_flags[6])
  );

  fiord_subnet u_subnet_7 (
    .clk(clk),
    .rst_n(subnet_rst_n[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7*SUBNET_SCAN_CHAINS +: SUBNET_SCAN_CHAINS]),
    .scan_out(scan_out[7*SUBNET_SCAN_CHAINS +: SUBNET_SCAN_CHAINS]),
    .dn_valid(dn_valid[7]),
    .dn_kind(dn_kind[7]),
    .dn_addr(dn_address[7]),
    .dn_data(dn_data[7]),
    .step_start(subnet_step_start[7]),
    .link_valid(link_valid[7]),
    .link_index(link_index[7]),
    .link_data(link_data[7]),
    .up_valid(up_valid[7]),
    .up_ready(up_ready[7]),
    .up_kind(up_kind[7]),
    .up_index(up_index[7]),
    .up_data(up_data[7]),
    .step_done(step_done[7]),
    .step_flags(step_flags[7])
  );

  // Result routing
  top_up_router u_up_router (
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_pop(head_pop),
    .schur_valid(schur_valid),
    .schur_ready(schur_ready),
    .voltage_valid(voltage_valid),
    .voltage_take(voltage_take),
    .read_valid(read_valid)
  );

  // Schur unit
  top_schur u_schur (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(clock_test_enable),
    .start(start),
    .link_enable(link_enable),
    .link_from(link_from),
    .link_to(link_to),
    .link_resistance(link_resistance),
    .z_valid(schur_valid),
    .z_ready(schur_ready),
    .z_kind(head_kind),
    .z_index(head_index),
    .z_data(schur_data),
    .link_valid(schur_link_valid),
    .link_index(schur_link_index),
    .link_data(schur_link_data),
    .done(schur_done),
    .flag_pivot(schur_pivot),
    .flag_non_finite(schur_non_finite)
  );

  // Output stream
  top_collector u_collector (
    .clk(clk),
    .rst_n(core_rst_n),
    .voltage_valid(voltage_valid),
    .voltage_index(voltage_index),
    .voltage_data(head_data),
    .voltage_take(voltage_take),
    .space_return(space_return),
    .send_valid(send_valid),
    .send_data(send_data),
    .send_index(send_index),
    .send_last(send_last)
  );

  top_stream_out u_stream_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .async_rst_n(core_async_rst_n),
    .send_valid(send_valid),
    .send_data(send_data),
    .send_index(send_index),
    .send_last(send_last),
    .space_return(space_return),
    .last_taken(last_taken),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_index(out_index),
    .out_last(out_last)
  );

  // APB slave and register crossing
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

  // Core register file
  top_regfile u_regfile (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_address(access_address),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .busy(busy),
    .staged(staged),
    .cycles(cycles),
    .overrun(overrun),
    .missing_frame(missing_frame),
    .frame_length_error(frame_length_error),
    .subnet_done(subnet_done),
    .subnet_flags(subnet_flags),
    .schur_done(schur_done),
    .schur_pivot(schur_pivot),
    .schur_non_finite(schur_non_finite),
    .read_valid(read_valid),
    .read_data(head_data),
    .run(run),
    .loss_limit(loss_limit),
    .drift_limit(drift_limit),
    .link_enable(link_enable),
    .link_from(link_from),
    .link_to(link_to),
    .link_resistance(link_resistance),
    .command_valid(command_valid),
    .command_ready(command_ready),
    .command_kind(command_kind),
    .command_address(command_address),
    .command_data(command_data)
  );

endmodule
