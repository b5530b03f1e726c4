// Core half of the register crossing that clears its result on a core reset, a case the crossing bench must fail on

module top_cross_core (
  input  logic clk,
  input  logic rst_n,

  input  logic req,
  input  logic req_tag,
  input  logic [15:2] req_address,
  input  logic req_write,
  input  logic [31:0] req_wdata,
  output logic ack,
  output logic ack_tag,
  output logic [31:0] ack_rdata,
  output logic ack_error,

  output logic access_valid,
  output logic [15:2] access_address,
  output logic access_write,
  output logic [31:0] access_wdata,
  input  logic access_done,
  input  logic [31:0] access_rdata,
  input  logic access_error
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    RAISE,
    HOLD
  } state_t;

  state_t state_q;
  logic req_s;

  // Synchronize the request
  fiord_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(req),
    .sync_out(req_s)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      access_valid <= 1'b0;
      access_address <= '0;
      access_write <= 1'b0;
      access_wdata <= '0;
      ack <= 1'b0;
      ack_tag <= 1'b0;
      ack_rdata <= '0;
      ack_error <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (state_q)
        // Latch the request, which the APB half holds stable while req is high
        IDLE: begin
          if (req_s) begin
            access_valid <= 1'b1;
            access_address <= req_address;
            access_write <= req_write;
            access_wdata <= req_wdata;
            ack_tag <= req_tag;
            state_q <= ACCESS;
          end
        end

        // Hold the result one cycle ahead of the acknowledge
        ACCESS: begin
          if (access_done) begin
            ack_rdata <= access_rdata;
            ack_error <= access_error;
            state_q <= RAISE;
          end
        end

        RAISE: begin
          ack <= 1'b1;
          state_q <= HOLD;
        end

        // Lower the acknowledge once the request is low
        HOLD: begin
          if (!req_s) begin
            ack <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
