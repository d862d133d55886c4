// Record FIFO ending in a plain output queue, the cycle reference for the output register of link_record_fifo.
module link_record_fifo_reference (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [66:0] wr_data,

  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [66:0] rd_data
);

  localparam int POINTER_W = 10;

  // WRITE SIDE
  logic [POINTER_W-1:0] write_pointer, write_gray;
  logic [POINTER_W-1:0] released_gray, released_at_write;
  logic                 push;

  assign wr_ready = !wr_rst && (write_pointer - released_at_write) < POINTER_W'(512);
  assign push     = wr_valid && wr_ready;

  always_ff @(posedge wr_clk)
    if (wr_rst)    write_pointer <= '0;
    else if (push) write_pointer <= write_pointer + 1'b1;

  gray_pointer #(.WIDTH(POINTER_W)) write_code (
    .clk(wr_clk), .rst(wr_rst), .target(write_pointer), .gray(write_gray));

  gray_sync #(.WIDTH(POINTER_W)) released_sync (
    .clk(wr_clk), .rst(wr_rst), .gray(released_gray), .binary(released_at_write));

  // READ SIDE
  // Words are fetched ahead into the output queue, counting the two in flight
  // through the RAM, so the queue never refuses one.
  logic [POINTER_W-1:0] written_at_read, fetch_pointer, released;
  logic                 fetch, fetched, arriving;
  logic [71:0]          ram_data;
  logic [3:0]           queue_level;
  logic                 pop;

  gray_sync #(.WIDTH(POINTER_W)) write_sync (
    .clk(rd_clk), .rst(rd_rst), .gray(write_gray), .binary(written_at_read));

  assign fetch = !rd_rst && fetch_pointer != written_at_read &&
                 queue_level + 4'(fetched) + 4'(arriving) < 4'd6;

  mem_ram ram (
    .write_clk(wr_clk), .write_enable(push),
    .write_address(write_pointer[8:0]), .write_data(72'(wr_data)),
    .read_clk(rd_clk), .read_enable(fetch),
    .read_address(fetch_pointer[8:0]), .read_data(ram_data)
  );

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      fetch_pointer <= '0;
      fetched       <= 1'b0;
      arriving      <= 1'b0;
      released      <= '0;
    end else begin
      if (fetch) fetch_pointer <= fetch_pointer + 1'b1;
      fetched  <= fetch;
      arriving <= fetched;
      if (pop) released <= released + 1'b1;
    end
  end

  gray_pointer #(.WIDTH(POINTER_W)) released_code (
    .clk(rd_clk), .rst(rd_rst), .target(released), .gray(released_gray));

  logic queue_room;

`ifndef SYNTHESIS
  always @(posedge rd_clk)
    if (!rd_rst && arriving && !queue_room)
      $error("link_record_fifo_reference: fetched word arrived at a full queue");
`endif

  sync_fifo #(.WIDTH(67), .DEPTH_LOG2(3)) output_queue (
    .clk(rd_clk), .rst(rd_rst),
    .wr_valid(arriving), .wr_ready(queue_room), .wr_data(ram_data[66:0]),
    .rd_valid, .rd_ready, .rd_data,
    .level(queue_level)
  );

  assign pop = rd_valid && rd_ready;

endmodule
