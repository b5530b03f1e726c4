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

  // list the member links in index order
  function automatic logic [27:0] member_list(input logic [7:0] links);
    logic [3:0] position;
    logic [7:0][2:0] ordered;
    position = '0;
    ordered = '0;
    for (int k = 0; k < 8; k++) begin
      if (links[k]) begin
        ordered[position[2:0]] = 3'(k);
        position = position + 1'b1;
      end
    end
    return {ordered, position};
  endfunction

  // mark the nodes that carry a member link
  function automatic logic [15:0] member_nodes(input logic [7:0] links, input logic [7:0][3:0] nodes);
    logic [15:0] marked;
    marked = '0;
    for (int k = 0; k < 8; k++) begin
      if (links[k]) begin
        marked[nodes[k]] = 1'b1;
      end
    end
    return marked;
  endfunction

  // Register the decoded lists. The table only changes while no step runs, so
  // the extra cycle is never seen, and the decode leaves the sequencer's paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list <= '0;
      list_count <= '0;
      boundary <= '0;
    end else begin
      {list, list_count} <= member_list(member);
      boundary <= member_nodes(member, node);
    end
  end

endmodule
