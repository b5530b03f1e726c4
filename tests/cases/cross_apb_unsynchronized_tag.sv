// APB half of the register crossing that compares the acknowledge's tag unsynchronized, a case the crossing bench must fail on

module top_cross_apb (
  input  logic pclk,
  input  logic rst_n,

  input  logic access_request,
  input  logic [15:2] access_address,
  input  logic access_write,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata,
  output logic access_error,
  output logic core_ready,

  output logic req,
  output logic req_tag,
  output logic [15:2] req_address,
  output logic req_write,
  output logic [31:0] req_wdata,
  input  logic ack,
  input  logic ack_tag,
  input  logic [31:0] ack_rdata,
  input  logic ack_error,
  input  logic core_async_rst_n
);

  typedef enum logic [2:0] {
    WAKE,
    IDLE,
    ARM,
    WAIT,
    DRAIN
  } state_t;

  state_t state_q;
  logic [1:0] wake_q;
  logic tag_q;
  logic ack_s;
  logic core_ready_s;
  logic tag_match;

  // Synchronize the acknowledge and the core reset pin. Every flop of this half
  // and apb_pslverr read the core reset only through this synchronizer, so they
  // all see its fall on the same edge, the second or third pclk edge after the
  // pin falls, and its release on the second or third edge after the pin rises,
  // so that an access in the first pclk cycle after the core reset ends is not
  // refused.
  fiord_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .async_in({core_async_rst_n, ack}),
    .sync_out({core_ready_s, ack_s})
  );

  // The tag is returned as data, stable whenever the synchronized acknowledge is seen
  assign tag_match = ack_tag == tag_q;
  assign req_tag = tag_q;
  assign core_ready = core_ready_s;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state_q <= WAKE;
      wake_q <= '0;
      tag_q <= 1'b0;
      req <= 1'b0;
      req_address <= '0;
      req_write <= 1'b0;
      req_wdata <= '0;
      access_done <= 1'b0;
      access_rdata <= '0;
      access_error <= 1'b0;
    end else begin
      // The request is high exactly while the state is WAIT
      access_done <= 1'b0;
      req <= 1'b0;
      case (state_q)
        // Wait for the synchronizer to fill and for a late acknowledge to fall, then take the tag the core did not last see
        WAKE: begin
          if (wake_q != 2'd3) begin
            wake_q <= wake_q + 2'd1;
          end else if (!ack_s) begin
            tag_q <= ~ack_tag;
            state_q <= IDLE;
          end
        end

        // Latch the access one cycle before the request rises
        IDLE: begin
          if (access_request && !access_done) begin
            if (!core_ready_s) begin
              access_done <= 1'b1;
              access_rdata <= '0;
              access_error <= 1'b1;
            end else begin
              req_address <= access_address;
              req_write <= access_write;
              req_wdata <= access_wdata;
              state_q <= ARM;
            end
          end
        end

        // Raise the request once the previous acknowledge is low
        ARM: begin
          if (!core_ready_s) begin
            access_done <= 1'b1;
            access_rdata <= '0;
            access_error <= 1'b1;
            state_q <= DRAIN;
          end else if (!ack_s) begin
            req <= 1'b1;
            state_q <= WAIT;
          end
        end

        // End on an acknowledge with this tag, retry on any other
        WAIT: begin
          if (!core_ready_s) begin
            access_done <= 1'b1;
            access_rdata <= '0;
            access_error <= 1'b1;
            state_q <= DRAIN;
          end else if (ack_s) begin
            if (tag_match) begin
              access_done <= 1'b1;
              access_rdata <= ack_rdata;
              access_error <= ack_error;
              state_q <= DRAIN;
            end else begin
              state_q <= ARM;
            end
          end else begin
            req <= 1'b1;
          end
        end

        // Close the handshake and toggle the tag
        DRAIN: begin
          if (!ack_s) begin
            tag_q <= ~tag_q;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= WAKE;
        end
      endcase
    end
  end

endmodule
