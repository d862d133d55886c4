// Neighbor table of one group: peer MAC and VLAN tag per entry, in distributed RAM.
module engine_neighbors
  import toe_pkg::*;
(
  input  logic                         clk,
  input  logic                         write_enable,
  input  logic [$clog2(NEIGHBORS)-1:0] write_index,
  input  logic [64:0]                  write_data,    // {peer_mac, vlan, vlan_tci}
  input  logic [$clog2(NEIGHBORS)-1:0] read_index,
  output logic [64:0]                  read_data
);

  logic [64:0] entries [NEIGHBORS];

  always_ff @(posedge clk)
    if (write_enable) entries[write_index] <= write_data;

  assign read_data = entries[read_index];

endmodule
