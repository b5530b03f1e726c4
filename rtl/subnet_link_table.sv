// Link configuration table

module subnet_link_table (
  input  logic clk,
  input  logic rst_n,
  input  logic write,
  input  logic [2:0] link,
  input  logic [5:0] data,
  output logic [7:0] member,
  output logic [7:0][3:0] node,
  output logic [7:0] negative,
  output logic [7:0][2:0] list,
  output logic [3:0] list_count,
  output logic [15:0] boundary
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      member <= '0;
      node <= '0;
      negative <= '0;
    end else if (write) begin
      member[link] <= data[0];
      node[link] <= data[4:1];
      negative[link] <= data[5];
    end
  end

  // list the member links in index order and mark their nodes
  always_comb begin
    logic [3:0] position;
    position = '0;
    list = '0;
    boundary = '0;
    for (int k = 0; k < 8; k++) begin
      if (member[k]) begin
        list[position[2:0]] = 3'(k);
        position = position + 1'b1;
        boundary[node[k]] = 1'b1;
      end
    end
    list_count = position;
  end

endmodule
