// Connection lookup: two-choice hash tables of 4-way buckets, the stash, slot writes and tuple reads.
module engine_lookup
  import toe_pkg::*;
#(
  parameter int LOOKUP_CYCLES = WAYS / 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     init_write,
  input  logic [BUCKET_W:0]        init_address,

  // request, steady from the hash step to the encode step
  input  logic [95:0]              tuple,         // {src_ip, dst_ip, src_port, dst_port}
  input  logic [95:0]              install_tuple, // the same order, from an install event
  input  logic [11:0]              hash0,
  input  logic [11:0]              hash1,
  input  logic                     hash_from_tuple,
  input  logic                     hash_step,
  input  logic [LOOKUP_CYCLES-1:0] read_step,
  input  logic [LOOKUP_CYCLES-1:0] load_step,
  input  logic [STASH/2-1:0]       stash_step,    // two cycles ahead of each stash compare
  input  logic                     compare_step,
  input  logic                     encode_step,

  // result, held from the encode step until the next request's
  output logic                     hit,
  output logic [10:0]              hit_conn,
  output logic                     hash_error,    // no match, and a slot read fails its check
  output logic [1:0]               place_kind,    // 0 table 0, 1 table 1, 2 stash, 3 no room
  output logic [1:0]               place_way,
  output logic [2:0]               place_entry,
  output logic [BUCKET_W-1:0]      bucket0,
  output logic [BUCKET_W-1:0]      bucket1,

  // slot write and tuple read from the update
  input  logic                     slot_write_valid,
  input  logic                     slot_write_stash,
  input  logic [11:0]              slot_write_slot,
  input  logic [107:0]             slot_write_data,
  input  logic                     tuple_read_valid,
  input  logic                     tuple_read_stash,
  input  logic [11:0]              tuple_read_slot,
  output logic [107:0]             tuple_read_data
);

  // SLOT FORMAT
  // The update writes and reads a slot as {valid, conn, tuple} with all 11
  // index bits. The RAM keeps the low CONN_W bits of the index and puts the
  // check bits above the valid bit. Check bit i is the XOR of the data bits j
  // with j mod CHECK_W = i, so a slot of zeros is consistent.
  localparam int CHECK_W = WAN ? 2 : 8;
  localparam int DATA_W  = 96 + CONN_W + 1;
  localparam int SLOT_W  = DATA_W + CHECK_W;

  typedef struct packed {
    logic        valid;
    logic [10:0] conn;
    logic [95:0] tuple;
  } entry_t;

  typedef struct packed {
    logic [CHECK_W-1:0] check;
    logic               valid;
    logic [CONN_W-1:0]  conn;
    logic [95:0]        tuple;
  } slot_t;

  function automatic logic [CHECK_W-1:0] check_code(input logic [DATA_W-1:0] data);
    logic [CHECK_W-1:0] code;
    code = '0;
    for (int index = 0; index < DATA_W; index++) code[index % CHECK_W] ^= data[index];
    return code;
  endfunction

  function automatic logic check_fails(input slot_t slot);
    return check_code({slot.valid, slot.conn, slot.tuple}) != slot.check;
  endfunction

  // BUCKET CHOICE
  // The CRC is affine in the tuple bits, so it is built as one XOR tree per
  // output bit from columns found at elaboration. The bit-serial function
  // maps to a chain over twenty LUTs deep.
  typedef logic [31:0] column_t [96];

  function automatic column_t crc_columns();
    column_t     columns;
    logic [31:0] zero;
    logic [95:0] unit;
    zero = tuple_crc('0, '0, '0, '0);
    for (int index = 0; index < 96; index++) begin
      unit = 96'(1) << index;
      columns[index] = tuple_crc(unit[95:64], unit[63:32], unit[31:16], unit[15:0]) ^ zero;
    end
    return columns;
  endfunction

  localparam column_t     CRC_COLUMN = crc_columns();
  localparam logic [31:0] CRC_ZERO   = tuple_crc('0, '0, '0, '0);

  logic [31:0] crc;

  always_comb begin
    crc = CRC_ZERO;
    for (int index = 0; index < 96; index++)
      crc = crc ^ ({32{install_tuple[index]}} & CRC_COLUMN[index]);
  end

  logic [95:0] held_tuple;

  always_ff @(posedge clk)
    if (hash_step) begin
      held_tuple <= tuple;
      bucket0 <= hash_from_tuple ? crc[BUCKET_W-1:0]      : hash0[BUCKET_W-1:0];
      bucket1 <= hash_from_tuple ? crc[16 +: BUCKET_W]    : hash1[BUCKET_W-1:0];
    end

  // HASH TABLE RAMS
  // Even and odd ways sit in two RAMs, so that a slot write touches one way
  // and a row of both gives two ways a cycle. The four ways are read over two
  // cycles.
  entry_t              write_entry;
  slot_t               slot_write_word;
  logic [BUCKET_W-1:0] write_bucket;
  logic [1:0]          write_way;
  logic                write_table;
  logic                table_write;
  logic [SLOT_W-1:0]   write_word;
  logic                tuple_read_table;
  logic [1:0]          tuple_read_way;
  logic [BUCKET_W-1:0] tuple_read_bucket;

  assign write_entry             = slot_write_data;
  assign slot_write_word.tuple   = write_entry.tuple;
  assign slot_write_word.conn    = write_entry.conn[CONN_W-1:0];
  assign slot_write_word.valid   = write_entry.valid;
  assign slot_write_word.check   = check_code({write_entry.valid, write_entry.conn[CONN_W-1:0],
                                               write_entry.tuple});

  assign write_table       = slot_write_slot[11];
  assign write_bucket      = slot_write_slot[2 +: BUCKET_W];
  assign write_way         = slot_write_slot[1:0];
  assign table_write       = slot_write_valid && !slot_write_stash;
  assign write_word        = init_write ? '0 : slot_write_word;
  assign tuple_read_table  = tuple_read_slot[11];
  assign tuple_read_bucket = tuple_read_slot[2 +: BUCKET_W];
  assign tuple_read_way    = tuple_read_slot[1:0];

  localparam int PAIRS  = WAYS / 2;
  localparam int PAIR_W = $clog2(PAIRS);

  slot_t             way_data [2][WAYS];   // bucket contents of the request
  slot_t             ram_out  [2][2];      // even and odd way of a row
  logic              tuple_half_q;
  logic              tuple_table_q;
  logic              tuple_stash_q;
  logic [2:0]        tuple_entry_q;
  logic [PAIR_W-1:0] read_pair;

  always_comb begin
    read_pair = '0;
    for (int cycle = 0; cycle < LOOKUP_CYCLES; cycle++)
      if (read_step[cycle]) read_pair = PAIR_W'(cycle);
  end

  for (genvar t = 0; t < 2; t++) begin : g_table
    logic [BUCKET_W:0] address;

    assign address = tuple_read_valid ? {tuple_read_bucket, tuple_read_way[1]}
                                      : {(t == 0 ? bucket0 : bucket1), read_pair};

    for (genvar half = 0; half < 2; half++) begin : g_half
      engine_ram #(.WIDTH(SLOT_W), .DEPTH(BUCKETS * PAIRS)) ram (
        .clk,
        .write_enable (init_write || (table_write && write_table == 1'(t)
                                      && write_way[0] == 1'(half))),
        .write_address(init_write ? init_address : {write_bucket, write_way[1]}),
        .write_data   (write_word),
        .read_enable  ((|read_step) || tuple_read_valid),
        .read_address (address),
        .read_data    (ram_out[t][half])
      );
    end
  end

  always_ff @(posedge clk)
    for (int cycle = 0; cycle < LOOKUP_CYCLES; cycle++)
      if (load_step[cycle])
        for (int t = 0; t < 2; t++) begin
          way_data[t][2*cycle]     <= ram_out[t][0];
          way_data[t][2*cycle + 1] <= ram_out[t][1];
        end

  // STASH
  // The valid bits and indexes are flops. The tuples sit in distributed RAM,
  // in two copies that the compare reads an entry pair a cycle from, and in
  // a third, with the whole slot, for the tuple read. The copies are cleared
  // with the hash rows, as the flops are by the reset.
  logic [STASH-1:0] stash_live;
  logic [10:0]      stash_conn    [STASH];
  logic [95:0]      stash_even    [STASH];
  logic [95:0]      stash_odd     [STASH];
  entry_t           stash_copy    [STASH];
  logic             stash_write;
  logic [2:0]       stash_address;
  entry_t           stash_word;

  assign stash_write   = init_write || (slot_write_valid && slot_write_stash);
  assign stash_address = init_write ? init_address[2:0] : slot_write_slot[2:0];
  assign stash_word    = init_write ? '0 : write_entry;

  always_ff @(posedge clk)
    if (rst) begin
      stash_live <= '0;
    end else if (slot_write_valid && slot_write_stash) begin
      stash_live[slot_write_slot[2:0]] <= write_entry.valid;
      stash_conn[slot_write_slot[2:0]] <= write_entry.conn;
    end

  always_ff @(posedge clk)
    if (stash_write) begin
      stash_even[stash_address] <= stash_word.tuple;
      stash_odd[stash_address]  <= stash_word.tuple;
      stash_copy[stash_address] <= stash_word;
    end

  // SLOT WRITE OVERLAY
  // The slot write of an install or remove may come after the next request
  // has read its bucket, up to the cycle before that request's compare step.
  // It is kept, with its tuple already compared to the held tuple, and laid
  // over the way or stash entry it names at the compare step. The key is
  // table, bucket and way, not the tuple, so that a second install into the
  // bucket sees the way taken. A write in the hash step or earlier lands
  // before the bucket reads, so the hash step drops it.
  localparam int SOURCES = 2*WAYS + STASH;

  logic               pending;
  logic [SOURCES-1:0] pending_select;    // ways of both tables, then the stash
  logic               pending_live;
  logic               pending_match;
  logic [10:0]        pending_conn;

  always_ff @(posedge clk)
    if (rst || hash_step) pending <= 1'b0;
    else if (slot_write_valid) pending <= 1'b1;

  always_ff @(posedge clk)
    if (slot_write_valid) begin
      for (int t = 0; t < 2; t++)
        for (int w = 0; w < WAYS; w++)
          pending_select[t*WAYS + w] <= !slot_write_stash && write_table == 1'(t)
                                        && write_bucket == (t == 0 ? bucket0 : bucket1)
                                        && write_way == 2'(w);
      for (int entry = 0; entry < STASH; entry++)
        pending_select[2*WAYS + entry] <= slot_write_stash && slot_write_slot[2:0] == 3'(entry);
      pending_live  <= write_entry.valid;
      pending_match <= write_entry.valid && write_entry.tuple == held_tuple;
      pending_conn  <= write_entry.conn;
    end

`ifndef SYNTHESIS
  // A write from the compare step to the next hash step is missed by the
  // request that read the bucket, so the simulation stops if the slot
  // schedule ever allows it.
  logic compared;

  always_ff @(posedge clk)
    if (rst || hash_step) compared <= 1'b0;
    else if (compare_step) compared <= 1'b1;

  always_ff @(posedge clk)
    if (slot_write_valid && !hash_step && (compare_step || compared)
        && (slot_write_stash || write_bucket == (write_table ? bucket1 : bucket0)))
      $fatal(1, "%m: slot %0h written after the compare step of a request that read it",
             slot_write_slot);
`endif

  // COMPARE
  logic [2*WAYS-1:0] table_match;
  logic [STASH-1:0]  stash_match;
  logic [2*WAYS-1:0] way_valid;          // taken, valid or failing its check
  logic [2*WAYS-1:0] way_error;
  logic [STASH-1:0]  stash_valid;
  logic [2*WAYS-1:0] overlay_way;        // way whose index comes from the write
  logic [10:0]       overlay_conn;

  // Each row is compared in the cycle after it is loaded, so four
  // comparators serve both tables. The last row is compared in the compare
  // step itself.
  slot_t                    pair_data [2][2];
  logic                     pair_fails [2][2];
  logic [LOOKUP_CYCLES-1:0] pair_step;

  always_comb
    for (int t = 0; t < 2; t++)
      for (int half = 0; half < 2; half++) pair_fails[t][half] = check_fails(pair_data[t][half]);

  assign pair_step = {compare_step, load_step[LOOKUP_CYCLES-1:1]};

  always_ff @(posedge clk) begin
    if (|load_step)
      for (int t = 0; t < 2; t++)
        for (int half = 0; half < 2; half++) pair_data[t][half] <= ram_out[t][half];

    for (int cycle = 0; cycle < LOOKUP_CYCLES; cycle++)
      if (pair_step[cycle])
        for (int t = 0; t < 2; t++)
          for (int half = 0; half < 2; half++) begin
            table_match[t*WAYS + 2*cycle + half] <= pair_data[t][half].valid
                                                    && !pair_fails[t][half]
                                                    && pair_data[t][half].tuple == held_tuple;
            way_valid[t*WAYS + 2*cycle + half]   <= pair_data[t][half].valid
                                                    || pair_fails[t][half];
            way_error[t*WAYS + 2*cycle + half]   <= pair_fails[t][half];
          end

    if (compare_step && pending)
      for (int way = 0; way < 2*WAYS; way++)
        if (pending_select[way]) begin
          table_match[way] <= pending_match;
          way_valid[way]   <= pending_live;
          way_error[way]   <= 1'b0;
        end
  end

  // The stash index flops take the write itself, so only the ways need the
  // written index at the encode step.
  always_ff @(posedge clk)
    if (compare_step) begin
      overlay_way  <= pending ? pending_select[2*WAYS-1:0] : '0;
      overlay_conn <= pending_conn;
    end

  // The stash is compared two entries a cycle over the four cycles from the
  // read step, against the tuple held since the hash step. The pair address
  // and the RAM output are registered, so the compare starts at a flop. A
  // slot write in the cycle of a pair's read is not seen there, and the
  // overlay replaces that entry's result in the compare step.
  logic [STASH/2-1:0] stash_fetch;
  logic [STASH/2-1:0] stash_compare;
  logic [1:0]         stash_pair;
  logic [95:0]        stash_read [2];

  always_ff @(posedge clk) begin
    stash_fetch   <= stash_step;
    stash_compare <= stash_fetch;
    for (int step = 0; step < STASH / 2; step++)
      if (stash_step[step]) stash_pair <= 2'(step);
    stash_read[0] <= stash_even[{stash_pair, 1'b0}];
    stash_read[1] <= stash_odd[{stash_pair, 1'b1}];
  end

  always_ff @(posedge clk) begin
    for (int step = 0; step < STASH / 2; step++)
      if (stash_compare[step])
        for (int half = 0; half < 2; half++) begin
          stash_match[2*step + half] <= stash_live[2*step + half] && stash_read[half] == held_tuple;
          stash_valid[2*step + half] <= stash_live[2*step + half];
        end

    if (compare_step && pending)
      for (int entry = 0; entry < STASH; entry++)
        if (pending_select[2*WAYS + entry]) begin
          stash_match[entry] <= pending_match;
          stash_valid[entry] <= pending_live;
        end
  end

  // ENCODE
  // Ways match in the order table 0 ways 0 to 3, table 1, then the stash.
  logic [10:0] match_conn;
  logic [2:0]  free_count0;
  logic [2:0]  free_count1;
  logic [1:0]  free_way0;
  logic [1:0]  free_way1;
  logic [2:0]  free_entry;
  logic        stash_room;

  // The lowest matching slot is isolated first, so the index is an AND-OR.
  logic [SOURCES-1:0] slot_hits;
  logic [SOURCES-1:0] first_hit;

  assign slot_hits = {stash_match, table_match};
  assign first_hit = slot_hits & (~slot_hits + 1'b1);

  always_comb begin
    match_conn = {11{|(first_hit[2*WAYS-1:0] & overlay_way)}} & overlay_conn;
    for (int t = 0; t < 2; t++)
      for (int w = 0; w < WAYS; w++)
        match_conn = match_conn | ({11{first_hit[t*WAYS + w] && !overlay_way[t*WAYS + w]}}
                                   & 11'(way_data[t][w].conn));
    for (int entry = 0; entry < STASH; entry++)
      match_conn = match_conn | ({11{first_hit[2*WAYS + entry]}} & stash_conn[entry]);

    free_count0 = '0;
    free_count1 = '0;
    free_way0   = '0;
    free_way1   = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      free_count0 = free_count0 + 3'(!way_valid[w]);
      free_count1 = free_count1 + 3'(!way_valid[WAYS + w]);
      if (!way_valid[w]) free_way0 = 2'(w);
      if (!way_valid[WAYS + w]) free_way1 = 2'(w);
    end

    free_entry = '0;
    stash_room = !(&stash_valid);
    for (int entry = STASH - 1; entry >= 0; entry--)
      if (!stash_valid[entry]) free_entry = 3'(entry);
  end

  always_ff @(posedge clk)
    if (encode_step) begin
      hit         <= |{table_match, stash_match};
      hash_error  <= !(|{table_match, stash_match}) && |way_error;
      hit_conn    <= match_conn;
      place_entry <= free_entry;
      if (free_count0 != 0 && free_count0 >= free_count1) begin
        place_kind <= 2'd0;
        place_way  <= free_way0;
      end else if (free_count1 != 0) begin
        place_kind <= 2'd1;
        place_way  <= free_way1;
      end else begin
        place_kind <= stash_room ? 2'd2 : 2'd3;
        place_way  <= '0;
      end
    end

  // TUPLE READ
  // The block RAM output is slow, so the chosen table is registered as read
  // and the way and stash are chosen a cycle later.
  logic   tuple_read_q;
  logic   tuple_ready_q;
  entry_t tuple_ways [2];

  always_ff @(posedge clk) begin
    tuple_read_q  <= tuple_read_valid;
    tuple_ready_q <= tuple_read_q;
    if (tuple_read_valid) begin
      tuple_half_q  <= tuple_read_way[0];
      tuple_table_q <= tuple_read_table;
      tuple_stash_q <= tuple_read_stash;
      tuple_entry_q <= tuple_read_slot[2:0];
    end
    if (tuple_read_q)
      for (int half = 0; half < 2; half++)
        tuple_ways[half] <= {ram_out[tuple_table_q][half].valid,
                             11'(ram_out[tuple_table_q][half].conn),
                             ram_out[tuple_table_q][half].tuple};
    if (tuple_ready_q)
      tuple_read_data <= tuple_stash_q ? stash_copy[tuple_entry_q]
                                       : tuple_ways[tuple_half_q];
  end

endmodule
