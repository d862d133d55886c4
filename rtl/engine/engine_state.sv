// Context and interval RAMs with SECDED words, read and corrected for the update, written back from it.
module engine_state
  import toe_pkg::*;
#(
  parameter int STEPS = 1                      // cycles to read or write the interval list
) (
  input  logic                clk,

  // read of the context with the first interval group, then one group a
  // cycle, with read_conn held until the last group is read
  input  logic [STEPS-1:0]    read_step,
  input  logic [CONN_W-1:0]   read_conn,
  input  logic                forward_step,
  input  logic [STEPS-1:0]    correct_step,    // the last one loads the outputs
  output context_t            ram_context,
  output interval_t [NIV-1:0] ram_intervals,
  output logic [2+NIV-1:0]    ram_single,      // word had one bit corrected
  output logic [2+NIV-1:0]    ram_double,      // word uncorrectable

  // forwarding from the write-back register
  input  logic                writeback_valid,

  // write-back, the context in the write step and the list after it
  input  logic                write_step,
  input  logic [CONN_W-1:0]   write_conn,
  input  context_t            write_context,
  input  interval_t [NIV-1:0] write_intervals
);

  localparam int LANES   = NIV / STEPS;        // interval words a group
  localparam int GROUP_W = $clog2(STEPS);
  localparam int ROW_W   = CONN_W + GROUP_W;

  // WRITE SIDE
  // In WAN the list is written one group a cycle from the write-back
  // register, which holds it for the whole slot. Each group leaves through
  // its own register, which is cleared outside its cycle, so the encoders
  // take a plain OR of the four. The encoded group is registered once more,
  // because the encoder and the route to the RAM do not fit one cycle.
  logic [2*72-1:0]     context_store;
  logic                list_write;
  logic [ROW_W-1:0]    write_row;
  logic [LANES*72-1:0] interval_store;

  always_comb begin
    context_store[0 +: 72]  = {secded_encode(write_context[63:0]), write_context[63:0]};
    context_store[72 +: 72] = {secded_encode(write_context[127:64]), write_context[127:64]};
  end

  if (STEPS > 1) begin : g_write_sequence
    logic [STEPS:0]        write_group = '0;   // one-hot, group leaving its register
    interval_t [LANES-1:0] group_out [STEPS];
    interval_t [LANES-1:0] write_lanes;
    logic [LANES*72-1:0]   encoded;
    logic [GROUP_W-1:0]    write_index;

    always_ff @(posedge clk) begin
      write_group <= {write_group[STEPS-1:0], write_step};
      group_out[0] <= write_step ? write_intervals[LANES-1:0] : '0;
      for (int group = 1; group < STEPS; group++)
        group_out[group] <= write_group[group-1] ? write_intervals[LANES*group +: LANES] : '0;
    end

    always_comb begin
      write_lanes = '0;
      for (int group = 0; group < STEPS; group++) write_lanes = write_lanes | group_out[group];
    end

    // One encoder a word keeps each loop within the elaborator's unroll limit.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_encode
      assign encoded[72*lane +: 72] = {secded_encode(write_lanes[lane]), write_lanes[lane]};
    end

    always_comb begin
      write_index = '0;
      for (int group = 1; group < STEPS; group++)
        write_index = write_index | ({GROUP_W{write_group[group + 1]}} & GROUP_W'(group));
    end

    always_ff @(posedge clk) interval_store <= encoded;

    assign list_write = |write_group[STEPS:1];
    assign write_row  = {write_conn, write_index};
  end else begin : g_write_once
    for (genvar lane = 0; lane < LANES; lane++) begin : g_encode
      assign interval_store[72*lane +: 72] = {secded_encode(write_intervals[lane]),
                                              write_intervals[lane]};
    end

    assign list_write = write_step;
    assign write_row  = write_conn;
  end

  // RAMS
  // The interval RAM keeps one group a row, at row {conn, group}.
  logic [ROW_W-1:0]    read_row;
  logic [2*72-1:0]     context_out;
  logic [LANES*72-1:0] interval_out;

  if (STEPS > 1) begin : g_read_row
    logic [GROUP_W-1:0] read_index;

    always_comb begin
      read_index = '0;
      for (int group = 1; group < STEPS; group++)
        read_index = read_index | ({GROUP_W{read_step[group]}} & GROUP_W'(group));
    end

    assign read_row = {read_conn, read_index};
  end else begin : g_read_once
    assign read_row = read_conn;
  end

  engine_ram #(.WIDTH(2*72), .DEPTH(CONNS)) context_ram (
    .clk,
    .write_enable (write_step),
    .write_address(write_conn),
    .write_data   (context_store),
    .read_enable  (read_step[0]),
    .read_address (read_conn),
    .read_data    (context_out)
  );

  engine_ram #(.WIDTH(LANES*72), .DEPTH(CONNS*STEPS)) interval_ram (
    .clk,
    .write_enable (list_write),
    .write_address(write_row),
    .write_data   (interval_store),
    .read_enable  (|read_step),
    .read_address (read_row),
    .read_data    (interval_out)
  );

  // READ SIDE
  logic [71:0]      raw_context [2];
  logic [71:0]      raw_lane    [LANES];
  logic [63:0]      context_data [2];
  logic [1:0]       context_single;
  logic [1:0]       context_double;
  interval_t [LANES-1:0] lane_data;
  logic [LANES-1:0] lane_single;
  logic [LANES-1:0] lane_double;

  // The RAM output holds between reads, and each group passes the raw and
  // syndrome registers one cycle behind the other, so they load every cycle.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) raw_context[index] <= context_out[72*index +: 72];
    for (int lane = 0; lane < LANES; lane++) raw_lane[lane] <= interval_out[72*lane +: 72];
  end

  for (genvar index = 0; index < 2; index++) begin : g_context_decode
    engine_secded_decode decode (
      .clk,
      .word  (raw_context[index]),
      .data  (context_data[index]),
      .single(context_single[index]),
      .double(context_double[index])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_decode
    engine_secded_decode decode (
      .clk,
      .word  (raw_lane[lane]),
      .data  (lane_data[lane]),
      .single(lane_single[lane]),
      .double(lane_double[lane])
    );
  end

  // GROUP STAGING
  // The update of the previous request reads the output registers until the
  // last group is corrected, so the earlier groups wait here.
  interval_t [NIV-1:0] list_data;
  logic [NIV-1:0]      list_single;
  logic [NIV-1:0]      list_double;

  if (STEPS > 1) begin : g_staging
    interval_t [NIV-LANES-1:0] staged_data;
    logic [NIV-LANES-1:0]      staged_single;
    logic [NIV-LANES-1:0]      staged_double;

    always_ff @(posedge clk)
      for (int group = 0; group < STEPS - 1; group++)
        if (correct_step[group]) begin
          staged_data[LANES*group +: LANES]   <= lane_data;
          staged_single[LANES*group +: LANES] <= lane_single;
          staged_double[LANES*group +: LANES] <= lane_double;
        end

    assign list_data   = {lane_data, staged_data};
    assign list_single = {lane_single, staged_single};
    assign list_double = {lane_double, staged_double};
  end else begin : g_no_staging
    assign list_data   = lane_data;
    assign list_single = lane_single;
    assign list_double = lane_double;
  end

  // FORWARDING
  // The write-back register holds the last request's result until this
  // request has taken its outputs, and every group of this request is read
  // before that result starts to land. The request before the last has
  // landed whole before the first group is read. One register therefore
  // covers every result in flight, and no read meets a write of its row.
  logic              forward;
  logic [CONN_W-1:0] held_read_conn;

  always_ff @(posedge clk) begin
    if (read_step[0]) held_read_conn <= read_conn;
    if (forward_step) forward <= writeback_valid && write_conn == held_read_conn;
  end

  always_ff @(posedge clk)
    if (correct_step[STEPS-1]) begin
      ram_context   <= forward ? write_context : {context_data[1], context_data[0]};
      ram_intervals <= forward ? write_intervals : list_data;
      ram_single    <= forward ? '0 : {list_single, context_single};
      ram_double    <= forward ? '0 : {list_double, context_double};
    end

endmodule
