// Neighbor table of one group: peer MAC and VLAN tag per entry, in block RAM.
module engine_neighbors
  import toe_pkg::*;
(
  input  logic                         clk,
  input  logic                         write_enable,
  input  logic [$clog2(NEIGHBORS)-1:0] write_index,
  input  logic [64:0]                  write_data,    // {peer_mac, vlan, vlan_tci}
  input  logic [$clog2(NEIGHBORS)-1:0] read_index,    // read every cycle
  output logic [64:0]                  read_data      // one cycle after read_index
);

  // The table is read every cycle, so a read that meets a write of its entry
  // is repeated in the next cycle. Its undefined result is accepted instead of
  // the bypass that yosys would add to give the old data.
  (* ram_style = "block", no_rw_check *) logic [64:0] entries [NEIGHBORS];

  initial
    for (int index = 0; index < NEIGHBORS; index++) entries[index] = '0;

  always_ff @(posedge clk)
    if (write_enable) entries[write_index] <= write_data;

  always_ff @(posedge clk)
    read_data <= entries[read_index];

endmodule
