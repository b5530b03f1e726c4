// Inverse store with current-copy pointer

module subnet_store (
  input  logic clk,
  input  logic rst_n,
  input  logic read,
  input  logic [6:0] read_addr,
  input  logic host_write,
  input  logic host_read,
  input  logic [6:0] host_addr,
  input  logic [63:0] host_data,
  input  logic sweep_write,
  input  logic [6:0] sweep_addr,
  input  logic [63:0] sweep_data,
  input  logic toggle,
  output logic [63:0] read_word,
  output logic host_read_done,
  output logic [63:0] host_read_word
);

  logic current;
  logic current_enable;
  logic [6:0] current_addr;
  logic [63:0] macro_read [2];
  logic read_pending;
  logic read_from;
  logic host_pending;
  logic [63:0] read_q;

  assign current_enable = read | host_write | host_read;
  assign current_addr = read ? read_addr : host_addr;

  // steer the current and the other copy to the two macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic is_current;
    assign is_current = current == 1'(m);
    fiord_sram u_sram (
      .clk(clk),
      .chip_enable(is_current ? current_enable : sweep_write),
      .write_enable(is_current ? host_write : sweep_write),
      .address(is_current ? current_addr : sweep_addr),
      .write_data(is_current ? host_data : sweep_data),
      .read_data(macro_read[m])
    );
  end

  // toggle the current copy after an applied sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 1'b0;
    end else if (toggle) begin
      current <= !current;
    end
  end

  // capture read data in the cycle after the address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      host_pending <= 1'b0;
      read_from <= 1'b0;
      read_q <= '0;
    end else begin
      read_pending <= read | host_read;
      host_pending <= host_read;
      read_from <= current;
      if (read_pending) begin
        read_q <= macro_read[read_from];
      end
    end
  end

  assign host_read_done = host_pending;
  assign host_read_word = macro_read[read_from];

  assign read_word = read_q;

endmodule
