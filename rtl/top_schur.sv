// Schur unit of the link system

module top_schur (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  start,
  input  logic [7:0]            link_enable,
  input  logic [7:0][6:0]       link_from,
  input  logic [7:0][6:0]       link_to,
  input  logic [7:0][31:0]      link_resistance,
  input  logic [7:0]            z_valid,
  output logic [7:0]            z_ready,
  input  logic [7:0][1:0]       z_kind,
  input  logic [7:0][5:0]       z_index,
  input  logic [7:0][31:0]      z_data,
  output logic                  link_valid,
  output logic [2:0]            link_index,
  output logic [31:0]           link_data,
  output logic                  done,
  output logic                  flag_pivot,
  output logic                  flag_non_finite
);

  // step state
  logic active;
  logic launched;
  logic launch;
  logic e_final;
  logic read_busy;
  logic [35:0] entry_final;

  // launch once the first pivot is final
  assign launch = active && entry_final[0] && !launched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      launched <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      launched <= 1'b0;
    end else begin
      if (done) begin
        active <= 1'b0;
      end
      if (launch) begin
        launched <= 1'b1;
      end
    end
  end

  // flop array ports
  logic [5:0] select_a;
  logic [5:0] select_b;
  logic [5:0] lane_select_c;
  logic [5:0] intake_select_c;
  logic [2:0] select_rhs;
  logic [31:0] read_a;
  logic [31:0] read_b;
  logic [31:0] read_c;
  logic [31:0] read_rhs;
  logic [31:0] first_pivot;
  logic lane_write;
  logic [5:0] lane_address;
  logic [31:0] lane_data;
  logic intake_write;
  logic [5:0] intake_address;
  logic [31:0] intake_data;
  logic recip_write;
  logic [2:0] recip_index;
  logic [31:0] recip_data;

  // Port c serves the intake first, because the intake cannot wait.
  schur_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clear(start),
    .link_enable(link_enable),
    .lane_write(lane_write),
    .lane_address(lane_address),
    .lane_data(lane_data),
    .intake_write(intake_write),
    .intake_address(intake_address),
    .intake_data(intake_data),
    .recip_write(recip_write),
    .recip_index(recip_index),
    .recip_data(recip_data),
    .select_a(select_a),
    .select_b(select_b),
    .select_c(read_busy ? intake_select_c : lane_select_c),
    .select_rhs(select_rhs),
    .read_a(read_a),
    .read_b(read_b),
    .read_c(read_c),
    .read_rhs(read_rhs),
    .first_pivot(first_pivot)
  );

  schur_intake u_intake (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clear(start),
    .active(active),
    .link_enable(link_enable),
    .link_from(link_from),
    .link_to(link_to),
    .link_resistance(link_resistance),
    .z_valid(z_valid),
    .z_ready(z_ready),
    .z_kind(z_kind),
    .z_index(z_index),
    .z_data(z_data),
    .read_address(intake_select_c),
    .read_data(read_c),
    .rhs_address(select_rhs),
    .rhs_data(read_rhs),
    .write_enable(intake_write),
    .write_address(intake_address),
    .write_data(intake_data),
    .read_busy(read_busy),
    .entry_final(entry_final),
    .e_final(e_final)
  );

  schur_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .clear(start),
    .launch(launch),
    .e_final(e_final),
    .read_busy(read_busy),
    .entry_final(entry_final),
    .test_enable(test_enable),
    .select_a(select_a),
    .select_b(select_b),
    .select_c(lane_select_c),
    .read_a(read_a),
    .read_b(read_b),
    .read_c(read_c),
    .first_pivot(first_pivot),
    .lane_write(lane_write),
    .lane_address(lane_address),
    .lane_data(lane_data),
    .recip_write(recip_write),
    .recip_index(recip_index),
    .recip_data(recip_data),
    .link_valid(link_valid),
    .link_index(link_index),
    .link_data(link_data),
    .done(done),
    .flag_pivot(flag_pivot),
    .flag_non_finite(flag_non_finite)
  );

endmodule
