// Core register file

module top_regfile
  import fiord_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic access_valid,
  input  logic [15:2] access_address,
  input  logic access_write,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata,
  output logic access_error,

  input  logic busy,
  input  logic staged,
  input  logic [31:0] cycles,
  input  logic overrun,
  input  logic missing_frame,
  input  logic frame_length_error,
  input  logic [SUBNETS-1:0] subnet_done,
  input  logic [SUBNETS-1:0][3:0] subnet_flags,
  input  logic schur_done,
  input  logic schur_pivot,
  input  logic schur_non_finite,

  input  logic [SUBNETS-1:0] read_valid,
  input  logic [SUBNETS-1:0][63:0] read_data,

  output logic run,
  output logic [7:0] loss_limit,
  output logic [31:0] drift_limit,
  output logic [LINKS-1:0] link_enable,
  output logic [LINKS-1:0][6:0] link_from,
  output logic [LINKS-1:0][6:0] link_to,
  output logic [LINKS-1:0][31:0] link_resistance,

  output logic [SUBNETS-1:0] command_valid,
  input  logic [SUBNETS-1:0] command_ready,
  output logic [2:0] command_kind,
  output logic [6:0] command_address,
  output logic [SUBNETS-1:0][63:0] command_data
);

  localparam logic [31:0] ID_VALUE = 32'h4653_4C56;
  localparam logic [31:0] DRIFT_LIMIT_RESET = 32'h0002_8F5C;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    READ,
    RESPOND
  } state_t;

  state_t state_q;
  logic [7:0] flags_q;
  logic [SUBNETS-1:0] reload_q;
  logic [SUBNETS-1:0] inv_valid_q;
  logic [31:0] low_half_q;
  logic staged_q;
  logic frame_length_q;
  logic [SUBNETS-1:0] pending_q;
  logic [31:0] rdata_q;
  logic error_q;

  logic stopped;
  logic hit_id;
  logic hit_ctrl;
  logic hit_status;
  logic hit_cycles;
  logic hit_inv_valid;
  logic hit_drift;
  logic hit_link;
  logic hit_window;
  logic link_resistance_half;
  logic [2:0] link;
  logic [2:0] window_subnet;
  logic [6:0] window_word;
  logic window_high;
  logic same_subnet;
  logic refused;
  logic [31:0] register_rdata;
  logic [7:0] flag_set;
  logic [7:0] flag_clear;
  logic [SUBNETS-1:0] reload_set;
  logic [SUBNETS-1:0] commit;
  logic [63:0] read_word;
  logic [SUBNETS-1:0] singular;
  logic [SUBNETS-1:0] cancellation;
  logic [SUBNETS-1:0] drift;
  logic [SUBNETS-1:0] non_finite;

  // Decode the held access
  assign hit_id = access_address[15:2] == 14'h0000;
  assign hit_ctrl = access_address[15:2] == 14'h0001;
  assign hit_status = access_address[15:2] == 14'h0002;
  assign hit_cycles = access_address[15:2] == 14'h0003;
  assign hit_inv_valid = access_address[15:2] == 14'h0004;
  assign hit_drift = access_address[15:2] == 14'h0005;
  assign hit_link = access_address[15:6] == 10'h004;
  assign hit_window = access_address[15:13] == 3'b100;
  assign link = access_address[5:3];
  assign link_resistance_half = access_address[2];
  assign window_subnet = access_address[12:10];
  assign window_word = access_address[9:3];
  assign window_high = access_address[2];

  assign stopped = ~run & ~busy;
  assign same_subnet = access_wdata[6:4] == access_wdata[14:12];

  // Refuse unmapped addresses and the accesses that need a stopped solver
  always_comb begin
    refused = 1'b0;
    if (!(hit_id | hit_ctrl | hit_status | hit_cycles | hit_inv_valid | hit_drift | hit_link | hit_window)) begin
      refused = 1'b1;
    end else if (hit_window && !stopped) begin
      refused = 1'b1;
    end else if (access_write && (hit_link || hit_inv_valid) && !stopped) begin
      refused = 1'b1;
    end else if (access_write && hit_link && !link_resistance_half && access_wdata[31] && same_subnet) begin
      refused = 1'b1;
    end else if (access_write && hit_ctrl && access_wdata[0] && inv_valid_q != '1) begin
      refused = 1'b1;
    end
  end

  // Read the registers
  always_comb begin
    register_rdata = '0;
    if (hit_id) begin
      register_rdata = ID_VALUE;
    end else if (hit_ctrl) begin
      register_rdata = {16'b0, loss_limit, 7'b0, run};
    end else if (hit_status) begin
      register_rdata = {8'b0, reload_q, 6'b0, staged_q, busy, flags_q};
    end else if (hit_cycles) begin
      register_rdata = cycles;
    end else if (hit_inv_valid) begin
      register_rdata = {24'b0, inv_valid_q};
    end else if (hit_drift) begin
      register_rdata = drift_limit;
    end else if (hit_link && !link_resistance_half) begin
      register_rdata = {link_enable[link], 16'b0, link_to[link], 1'b0, link_from[link]};
    end else if (hit_link) begin
      register_rdata = link_resistance[link];
    end
  end

  // Build the partition commands from the held access
  always_comb begin
    command_kind = DN_COMMIT;
    command_address = '0;
    if (hit_window && access_write) begin
      command_kind = DN_INV_WRITE;
      command_address = window_word;
    end else if (hit_window) begin
      command_kind = DN_INV_READ;
      command_address = window_word;
    end else if (hit_link) begin
      command_kind = DN_LINK;
      command_address = {4'b0, link};
    end
  end

  always_comb begin
    for (int s = 0; s < SUBNETS; s++) begin
      logic [63:0] data;
      data = '0;
      if (hit_window) begin
        data = {access_wdata, low_half_q};
      end else if (hit_link) begin
        if (access_wdata[6:4] == 3'(s)) begin
          data[5:0] = {1'b0, access_wdata[3:0], access_wdata[31]};
        end else if (access_wdata[14:12] == 3'(s)) begin
          data[5:0] = {1'b1, access_wdata[11:8], access_wdata[31]};
        end
      end
      command_data[s] = data;
    end
  end

  assign command_valid = pending_q;

  // Run the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      pending_q <= '0;
      rdata_q <= '0;
      error_q <= 1'b0;
      run <= 1'b0;
      loss_limit <= '0;
      drift_limit <= DRIFT_LIMIT_RESET;
      inv_valid_q <= '0;
      low_half_q <= '0;
      link_enable <= '0;
      link_from <= '0;
      link_to <= '0;
      link_resistance <= '0;
    end else begin
      pending_q <= pending_q & ~command_ready;
      case (state_q)
        IDLE: begin
          if (access_valid) begin
            rdata_q <= refused ? 32'b0 : register_rdata;
            error_q <= refused;
            state_q <= RESPOND;
            if (!refused && hit_window && (!access_write || window_high)) begin
              pending_q[window_subnet] <= 1'b1;
              state_q <= ISSUE;
            end
            if (!refused && access_write) begin
              if (hit_ctrl) begin
                run <= access_wdata[0];
                loss_limit <= access_wdata[15:8];
              end
              if (hit_inv_valid) begin
                inv_valid_q <= access_wdata[SUBNETS-1:0];
                pending_q <= access_wdata[SUBNETS-1:0];
                state_q <= ISSUE;
              end
              if (hit_drift) begin
                drift_limit <= access_wdata;
              end
              if (hit_link && !link_resistance_half) begin
                link_enable[link] <= access_wdata[31];
                link_to[link] <= access_wdata[14:8];
                link_from[link] <= access_wdata[6:0];
                pending_q <= '1;
                state_q <= ISSUE;
              end
              if (hit_link && link_resistance_half) begin
                link_resistance[link] <= access_wdata;
              end
              if (hit_window && !window_high) begin
                low_half_q <= access_wdata;
              end
            end
          end
        end

        // Wait until every command has left, since frame words have the port first
        ISSUE: begin
          if ((pending_q & ~command_ready) == '0) begin
            if (hit_window && !access_write) begin
              state_q <= READ;
            end else begin
              state_q <= RESPOND;
            end
          end
        end

        // Wait for the read word of the addressed partition
        READ: begin
          if (read_valid[window_subnet]) begin
            rdata_q <= window_high ? read_word[63:32] : read_word[31:0];
            state_q <= RESPOND;
          end
        end

        RESPOND: begin
          state_q <= IDLE;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign read_word = read_data[window_subnet];
  assign access_done = state_q == RESPOND;
  assign access_rdata = rdata_q;
  assign access_error = error_q;

  // Collect the sticky flags
  always_comb begin
    for (int s = 0; s < SUBNETS; s++) begin
      logic [3:0] flags;
      flags = subnet_flags[s];
      singular[s] = subnet_done[s] & flags[FLAG_SINGULAR];
      cancellation[s] = subnet_done[s] & flags[FLAG_CANCELLATION];
      drift[s] = subnet_done[s] & flags[FLAG_DRIFT];
      non_finite[s] = subnet_done[s] & flags[FLAG_NON_FINITE];
    end
  end

  assign flag_set[0] = overrun;
  assign flag_set[1] = missing_frame;
  assign flag_set[2] = frame_length_q;
  assign flag_set[3] = |singular;
  assign flag_set[4] = |cancellation;
  assign flag_set[5] = schur_done & schur_pivot;
  assign flag_set[6] = (schur_done & schur_non_finite) | (|non_finite);
  assign flag_set[7] = |drift;

  assign flag_clear = (state_q == IDLE && access_valid && access_write && hit_status) ? access_wdata[7:0] : 8'b0;
  assign commit = (state_q == IDLE && access_valid && access_write && hit_inv_valid && !refused) ? access_wdata[SUBNETS-1:0] : '0;
  assign reload_set = singular | cancellation | drift;

  // A flag raised in the cycle of its clearing write stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_q <= '0;
      reload_q <= '0;
      staged_q <= 1'b0;
      frame_length_q <= 1'b0;
    end else begin
      flags_q <= (flags_q & ~flag_clear) | flag_set;
      reload_q <= (reload_q & ~commit) | reload_set;
      staged_q <= staged;
      frame_length_q <= frame_length_error;
    end
  end

endmodule
