// Fiord-SLV subnetwork partition

module fiord_subnet
  import fiord_pkg::*;
  import subnet_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SUBNET_SCAN_CHAINS-1:0] scan_in,
  output logic [SUBNET_SCAN_CHAINS-1:0] scan_out,
  input  logic dn_valid,
  input  logic [2:0] dn_kind,
  input  logic [6:0] dn_addr,
  input  logic [63:0] dn_data,
  input  logic step_start,
  input  logic link_valid,
  input  logic [2:0] link_index,
  input  logic [31:0] link_data,
  output logic up_valid,
  input  logic up_ready,
  output logic [1:0] up_kind,
  output logic [5:0] up_index,
  output logic [63:0] up_data,
  output logic step_done,
  output logic [3:0] step_flags
);

  logic test_enable;
  logic reset_n;
  logic dn_valid_q;
  logic [2:0] dn_kind_q;
  logic [6:0] dn_addr_q;
  logic [63:0] dn_data_q;
  logic step_start_q;
  logic link_valid_q;
  logic [2:0] link_index_q;
  logic [31:0] link_data_q;
  logic up_ready_q;
  logic [40:0] event_staged;
  logic [40:0] event_active;
  logic event_valid_staged;
  logic event_valid_active;
  logic event_valid;
  logic event_ground;

  logic running;
  logic beat_phase;
  logic read;
  logic [6:0] read_addr;
  logic toggle;
  logic check;
  logic block_open;
  logic [1:0] block_bank;
  logic [2:0] block_row;
  logic [2:0] block_col;
  logic up_reserve;
  lane_op_t [1:0] x_slots;
  logic x_valid;
  logic [2:0] x_capture;
  logic x_capture_half;
  logic x_recip;
  logic x_voltage;
  logic [2:0] x_voltage_word;
  lane_result_t [LANES-1:0] results;
  logic [63:0] read_word;
  logic host_write;
  logic host_read;
  logic host_read_done;
  logic [63:0] host_read_word;
  logic sweep_write;
  logic [6:0] sweep_addr;
  logic [63:0] sweep_data;
  logic [3:0] bank_free;
  logic sweep_done;
  logic up_space;
  logic [7:0] alpha_exponent;
  logic [7:0] den_exponent;
  logic singular;
  logic [3:0] flags;
  logic voltage_push;
  logic [63:0] voltage_word;
  logic non_finite;
  logic [1:0] direct_kind;

  logic [7:0] member;
  logic [7:0][3:0] link_node;
  logic [7:0] link_negative;
  logic [7:0][2:0] link_list;
  logic [3:0] link_count;
  logic [15:0] boundary;

  logic [15:0][31:0] c_entries;
  logic [15:0][31:0] d_entries;
  logic [15:0][31:0] w_entries;
  logic [15:0][31:0] v_entries;
  logic [15:0][31:0] j_entries;
  logic [3:0][LANES-1:0] bank_write;

  logic injection_write;
  logic link_write;
  logic limits_write;
  logic commit;

  assign test_enable = scan_en | test_mode;

  // scan is stitched by the flow
  assign scan_out = '0;

  // register the inputs at the pins
  // Register the reset at its pin like every other input
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dn_valid_q <= 1'b0;
      dn_kind_q <= '0;
      dn_addr_q <= '0;
      dn_data_q <= '0;
      step_start_q <= 1'b0;
      link_valid_q <= 1'b0;
      link_index_q <= '0;
      link_data_q <= '0;
      up_ready_q <= 1'b0;
    end else begin
      dn_valid_q <= dn_valid;
      dn_kind_q <= dn_kind;
      dn_addr_q <= dn_addr;
      dn_data_q <= dn_data;
      step_start_q <= step_start;
      link_valid_q <= link_valid;
      link_index_q <= link_index;
      link_data_q <= link_data;
      up_ready_q <= up_ready;
    end
  end

  // stage the event and make it active at step start
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_staged <= '0;
      event_valid_staged <= 1'b0;
      event_active <= '0;
      event_valid_active <= 1'b0;
    end else begin
      if (dn_valid_q && dn_kind_q == DN_EVENT) begin
        event_staged <= dn_data_q[40:0];
        event_valid_staged <= dn_data_q[63];
      end
      if (step_start_q) begin
        event_active <= event_staged;
        event_valid_active <= event_valid_staged;
      end
    end
  end

  // decode the commands
  assign injection_write = dn_valid_q && dn_kind_q == DN_INJECTION;
  assign link_write = dn_valid_q && dn_kind_q == DN_LINK && !running;
  assign limits_write = dn_valid_q && dn_kind_q == DN_LIMITS;
  assign commit = dn_valid_q && dn_kind_q == DN_COMMIT;
  assign host_write = dn_valid_q && dn_kind_q == DN_INV_WRITE && !running;
  assign host_read = dn_valid_q && dn_kind_q == DN_INV_READ && !running;

  // the sequencer starts in the same cycle as the activation
  assign event_valid = step_start_q ? event_valid_staged : event_valid_active;
  assign event_ground = step_start_q ? event_staged[40] : event_active[40];

  subnet_injections u_injections (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(test_enable),
    .stage_write(injection_write),
    .stage_word(dn_addr_q[2:0]),
    .stage_data(dn_data_q),
    .activate(step_start_q),
    .active(j_entries)
  );

  subnet_link_table u_links (
    .clk(clk),
    .rst_n(reset_n),
    .write(link_write),
    .link(dn_addr_q[2:0]),
    .data(dn_data_q[5:0]),
    .member(member),
    .node(link_node),
    .negative(link_negative),
    .list(link_list),
    .list_count(link_count),
    .boundary(boundary)
  );

  subnet_sequencer u_sequencer (
    .clk(clk),
    .rst_n(reset_n),
    .step_begin(step_start_q && !running),
    .event_valid(event_valid),
    .ground(event_ground),
    .node_p(event_active[35:32]),
    .node_q(event_active[39:36]),
    .member(member),
    .link_node(link_node),
    .link_negative(link_negative),
    .link_list(link_list),
    .link_count(link_count),
    .boundary(boundary),
    .current_valid(link_valid_q),
    .current_link(link_index_q),
    .current_value(link_data_q),
    .singular(singular),
    .bank_free(bank_free),
    .sweep_done(sweep_done),
    .up_space(up_space),
    .step_done(step_done),
    .read_word(read_word),
    .results(results),
    .running(running),
    .beat_phase(beat_phase),
    .read(read),
    .read_addr(read_addr),
    .toggle(toggle),
    .check(check),
    .block_open(block_open),
    .block_bank(block_bank),
    .block_row(block_row),
    .block_col(block_col),
    .up_reserve(up_reserve),
    .x_slots(x_slots),
    .x_valid(x_valid),
    .x_capture(x_capture),
    .x_capture_half(x_capture_half),
    .x_recip(x_recip),
    .x_voltage(x_voltage),
    .x_voltage_word(x_voltage_word)
  );

  subnet_store u_store (
    .clk(clk),
    .rst_n(reset_n),
    .read(read),
    .read_addr(read_addr),
    .host_write(host_write),
    .host_read(host_read),
    .host_addr(dn_addr_q),
    .host_data(dn_data_q),
    .sweep_write(sweep_write),
    .sweep_addr(sweep_addr),
    .sweep_data(sweep_data),
    .toggle(toggle),
    .read_word(read_word),
    .host_read_done(host_read_done),
    .host_read_word(host_read_word)
  );

  subnet_lanes u_lanes (
    .clk(clk),
    .rst_n(reset_n),
    .beat_phase(beat_phase),
    .slots(x_slots),
    .beat_valid(x_valid),
    .capture(x_capture),
    .capture_half(x_capture_half),
    .recip(x_recip),
    .read_word(read_word),
    .ground(event_active[40]),
    .delta_g(event_active[31:0]),
    .c_entries(c_entries),
    .d_entries(d_entries),
    .w_entries(w_entries),
    .v_entries(v_entries),
    .j_entries(j_entries),
    .results(results),
    .alpha_exponent(alpha_exponent),
    .den_exponent(den_exponent)
  );

  // write lane results into the banks
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      bank_write[0][l] = results[l].valid && results[l].dst == DST_C;
      bank_write[1][l] = results[l].valid && results[l].dst == DST_D;
      bank_write[2][l] = results[l].valid && results[l].dst == DST_W;
      bank_write[3][l] = results[l].valid && results[l].dst == DST_V;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [15:0][31:0] entries;
    logic second_write;
    assign second_write = (LANES == 2) && bank_write[b][LANES-1];
    subnet_regfile u_bank (
      .clk(clk),
      .rst_n(reset_n),
      .test_enable(test_enable),
      .write_0(bank_write[b][0]),
      .index_0(results[0].dst_idx[3:0]),
      .data_0(results[0].value),
      .write_1(second_write),
      .index_1(results[LANES-1].dst_idx[3:0]),
      .data_1(results[LANES-1].value),
      .entries(entries)
    );
  end

  assign c_entries = g_bank[0].entries;
  assign d_entries = g_bank[1].entries;
  assign w_entries = g_bank[2].entries;
  assign v_entries = g_bank[3].entries;

  subnet_block_buffer u_blocks (
    .clk(clk),
    .rst_n(reset_n),
    .clear(step_start_q && !running),
    .open(block_open),
    .open_bank(block_bank),
    .open_row(block_row),
    .open_col(block_col),
    .results(results),
    .bank_free(bank_free),
    .sweep_done(sweep_done),
    .write(sweep_write),
    .write_addr(sweep_addr),
    .write_data(sweep_data)
  );

  // voltage words leave from the operand stage
  assign voltage_push = x_valid && !beat_phase && x_voltage;
  assign voltage_word = {v_entries[{x_voltage_word, 1'b1}], v_entries[{x_voltage_word, 1'b0}]};
  assign non_finite = voltage_push && (voltage_word[62:55] == 8'hFF || voltage_word[30:23] == 8'hFF);

  subnet_conditioning u_conditioning (
    .clk(clk),
    .rst_n(reset_n),
    .limits_write(limits_write),
    .loss_limit_data(dn_data_q[7:0]),
    .drift_limit_data(dn_data_q[63:32]),
    .commit(commit),
    .step_begin(step_start_q && !running),
    .check(check),
    .delta_g_exponent(event_active[30:23]),
    .alpha_exponent(alpha_exponent),
    .den_exponent(den_exponent),
    .non_finite(non_finite),
    .singular(singular),
    .flags(flags)
  );

  assign direct_kind = host_read_done ? UP_READ : UP_VOLTAGE;

  subnet_up_port u_up (
    .clk(clk),
    .rst_n(reset_n),
    .reserve(up_reserve || host_read),
    .results(results),
    .direct_push(voltage_push || host_read_done),
    .direct_kind(direct_kind),
    .direct_index(host_read_done ? 6'd0 : {3'd0, x_voltage_word}),
    .direct_data(host_read_done ? host_read_word : voltage_word),
    .flags(flags),
    .can_reserve(up_space),
    .may_send(up_ready_q),
    .up_valid(up_valid),
    .up_kind(up_kind),
    .up_index(up_index),
    .up_data(up_data),
    .step_done(step_done),
    .step_flags(step_flags)
  );

endmodule
