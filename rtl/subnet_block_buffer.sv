// Sweep block staging and transposed writes

module subnet_block_buffer
  import fiord_pkg::*;
  import subnet_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic open,
  input  logic [1:0] open_bank,
  input  logic [2:0] open_row,
  input  logic [2:0] open_col,
  input  lane_result_t [LANES-1:0] results,
  output logic [3:0] bank_free,
  output logic sweep_done,
  output logic write,
  output logic [6:0] write_addr,
  output logic [63:0] write_data
);

  logic [3:0] busy;
  logic [3:0][2:0] filled;
  logic [3:0][2:0] block_row;
  logic [3:0][2:0] block_col;
  logic [31:0] entry [4][4];
  logic [1:0] write_bank;
  logic [1:0] write_step;
  logic [5:0] blocks_written;
  logic diagonal;
  logic [2:0] needed;
  logic bank_full;
  logic last_write;
  logic [2:0] row;
  logic [2:0] col;
  logic [3:0][31:0] h;

  assign bank_free = ~busy;
  assign sweep_done = blocks_written == 6'd36;

  assign row = block_row[write_bank];
  assign col = block_col[write_bank];
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      h[k] = entry[write_bank][k];
    end
  end
  assign diagonal = row == col;
  assign needed = diagonal ? 3'd3 : 3'd4;
  assign bank_full = busy[write_bank] && filled[write_bank] == needed;
  assign last_write = diagonal ? write_step == 2'd1 : write_step == 2'd3;
  assign write = bank_full;

  // form each stored word from the block and its transpose
  always_comb begin
    case ({diagonal, write_step})
      3'b000: begin
        write_addr = {row, 1'b0, col};
        write_data = {h[1], h[0]};
      end
      3'b001: begin
        write_addr = {row, 1'b1, col};
        write_data = {h[3], h[2]};
      end
      3'b010: begin
        write_addr = {col, 1'b0, row};
        write_data = {h[2], h[0]};
      end
      3'b011: begin
        write_addr = {col, 1'b1, row};
        write_data = {h[3], h[1]};
      end
      3'b100: begin
        write_addr = {row, 1'b0, col};
        write_data = {h[1], h[0]};
      end
      default: begin
        write_addr = {row, 1'b1, col};
        write_data = {h[3], h[1]};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      filled <= '0;
      block_row <= '0;
      block_col <= '0;
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < 4; k++) begin
          entry[b][k] <= '0;
        end
      end
      write_bank <= '0;
      write_step <= '0;
      blocks_written <= '0;
    end else if (clear) begin
      busy <= '0;
      filled <= '0;
      write_bank <= '0;
      write_step <= '0;
      blocks_written <= '0;
    end else begin
      // collect the entries of a block
      for (int b = 0; b < 4; b++) begin
        logic [2:0] arrivals;
        arrivals = '0;
        for (int l = 0; l < LANES; l++) begin
          if (results[l].valid && results[l].dst == DST_BLOCK && results[l].dst_idx[3:2] == 2'(b)) begin
            for (int k = 0; k < 4; k++) begin
              if (results[l].dst_idx[1:0] == 2'(k)) begin
                entry[b][k] <= results[l].value;
              end
            end
            arrivals = arrivals + 1'b1;
          end
        end
        if (open && open_bank == 2'(b)) begin
          busy[b] <= 1'b1;
          filled[b] <= '0;
          block_row[b] <= open_row;
          block_col[b] <= open_col;
        end else begin
          filled[b] <= filled[b] + arrivals;
        end
      end

      // write the full bank, then free it
      if (bank_full) begin
        if (last_write) begin
          busy[write_bank] <= 1'b0;
          write_bank <= write_bank + 1'b1;
          write_step <= '0;
          blocks_written <= blocks_written + 1'b1;
        end else begin
          write_step <= write_step + 1'b1;
        end
      end
    end
  end

endmodule
