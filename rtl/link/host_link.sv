// Host link with record framing, replay, lane training and the return direction.
module host_link
  import toe_pkg::*;
  import link_pkg::*;
#(
  parameter logic [17:0] LEFT_LANES = 18'h0_000F
) (
  input  logic                eng_clk,
  input  logic                eng_rst,
  input  logic [1:0]          record_valid,
  output logic [1:0]          record_ready,
  input  logic [STREAM_W-1:0] record_word [2],

  input  logic                host_clk,
  input  logic                host_rst,
  input  logic                host_eclk,
  input  logic                host_clk_l,
  input  logic                host_rst_l,
  input  logic                host_eclk_l,

  input  logic                drain_record_valid,
  output logic                drain_record_ready,
  input  logic [STREAM_W-1:0] drain_record_word,

  output logic [17:0]         link_tx_p,
  output logic                link_clk_p,
  input  logic [2:0]          link_rx_p,

  output logic                credit_valid,
  input  logic                credit_ready,
  output credit_t             credit,
  output logic                control_valid,
  input  logic                control_ready,
  output logic [2:0]          control_port,
  output logic [STREAM_W-1:0] control_word,

  output logic                link_up,
  output logic [15:0]         retrain_count
);

  // LINK STATE RESET
  // The intake queues, the tracker, the replay buffer pointers, both
  // directions' sequence numbers and the receive queue are cleared after
  // configuration and when eng_clk and host_clk are in reset together. A
  // reset of either domain alone leaves them, so a host_clk reset is a
  // retrain. host_clk is stopped while its edge clock starts, so the clear is
  // requested from the eng_clk side and held until the host_clk side has
  // answered.
  /* verilator lint_off PROCASSINIT */
  logic clear_request = 1'b1;        // set by configuration
  logic clear_answer  = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic host_rst_at_eng, clear_answer_at_eng, clear_request_at_host;
  // The crossing FIFOs take these resets asynchronously, the rest of the
  // link synchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic link_rst_eng, link_rst;

  sync_bits host_reset_to_eng   (.clk(eng_clk),  .d(host_rst),      .q(host_rst_at_eng));
  sync_bits clear_answer_to_eng (.clk(eng_clk),  .d(clear_answer),  .q(clear_answer_at_eng));
  sync_bits clear_request_to_host (.clk(host_clk), .d(clear_request), .q(clear_request_at_host));

  always_ff @(posedge eng_clk) begin
    if (eng_rst && host_rst_at_eng) clear_request <= 1'b1;
    else if (clear_answer_at_eng)   clear_request <= 1'b0;
    link_rst_eng <= clear_request || clear_answer_at_eng;
  end

  always_ff @(posedge host_clk) begin
    clear_answer <= clear_request_at_host;
    link_rst     <= clear_request_at_host || clear_answer;
  end

  // One copy a unit of the link state reset and of host_rst, since both reach
  // most of the host_clk registers. The copies of host_rst are set with it and
  // release a cycle later, as those of the SDRAM unit do.
  // The keep sits on the flops themselves, because yosys merged equal flops
  // that had keep only on their signals.
  logic [4:0] link_rst_copy;
  logic [3:0] host_rst_copy;

  for (genvar unit = 0; unit < 5; unit++) begin : g_reset_copy
    (* keep *) always_ff @(posedge host_clk) link_rst_copy[unit] <= link_rst;
  end

  for (genvar unit = 0; unit < 4; unit++) begin : g_host_reset_copy
    reset_copy copy (.clk(host_clk), .source(host_rst), .rst(host_rst_copy[unit]));
  end

  logic link_rst_intake, link_rst_replay, link_rst_return, link_rst_unpack, link_rst_transmit;
  /* verilator lint_on SYNCASYNCNET */
  logic host_rst_intake, host_rst_return, host_rst_transmit, host_rst_lanes;

  assign {link_rst_unpack, link_rst_transmit, link_rst_return, link_rst_replay, link_rst_intake} = link_rst_copy;
  assign {host_rst_lanes, host_rst_transmit, host_rst_return, host_rst_intake} = host_rst_copy;

  // RECORD INTAKE
  logic        framed_valid, framed_ready;
  logic [66:0] framed_word;
  logic        drain_ready_inner;

  // The intake refuses drain records on its own reset copy, which is set
  // whenever the link's copy is, so the link's copy stays off this handshake.
  assign drain_record_ready = drain_ready_inner;

  link_intake intake (
    .eng_clk(eng_clk), .eng_rst(eng_rst), .link_rst_eng(link_rst_eng),
    .record_valid(record_valid), .record_ready(record_ready), .record_word(record_word),
    .host_clk(host_clk), .host_rst(host_rst_intake), .link_rst(link_rst_intake),
    .drain_record_valid(drain_record_valid), .drain_record_ready(drain_ready_inner),
    .drain_record_word(drain_record_word),
    .out_valid(framed_valid), .out_ready(framed_ready), .out_word(framed_word)
  );

  // FRAMER AND REPLAY BUFFER
  logic [REPLAY_AW-1:0] read_address;
  logic [71:0]          read_data;
  logic                 ack_valid;
  logic [15:0]          ack_value;
  logic                 consume_active;
  logic [REPLAY_AW:0]   consume_pointer;
  logic [REPLAY_AW:0]   commit_pointer, ack_pointer;
  logic [15:0]          ack_seq;

  link_replay replay (
    .clk(host_clk), .link_rst(link_rst_replay),
    .in_valid(framed_valid), .in_ready(framed_ready), .in_word(framed_word),
    .read_address(read_address), .read_data(read_data),
    .ack_valid(ack_valid), .ack_seq_in(ack_value),
    .consume_active(consume_active), .consume_pointer(consume_pointer),
    .commit_pointer(commit_pointer), .ack_pointer(ack_pointer), .ack_seq(ack_seq)
  );

  // RETURN LANES
  logic        align_request, align_full, rx_aligned;
  logic        return_valid;
  logic [47:0] return_word;

  link_lanes_rx lanes_rx (
    .host_clk(host_clk), .host_eclk(host_eclk), .host_rst(host_rst_lanes), .link_rx_p(link_rx_p),
    .align_request(align_request), .align_full(align_full), .aligned(rx_aligned),
    .word_valid(return_valid), .word(return_word)
  );

  // RETURN LINK LAYER
  logic        receive_enable;
  logic        rx_search_word, rx_locked_word, rx_normal_word, rx_error;
  logic        host_ack_valid;
  logic [15:0] host_ack, return_expect, return_limit;

  link_return return_layer (
    .clk(host_clk), .host_rst(host_rst_return), .link_rst(link_rst_return),
    .link_rst_unpack(link_rst_unpack),
    .receive_enable(receive_enable), .lane_word_valid(return_valid), .lane_word(return_word),
    .rx_search_word(rx_search_word), .rx_locked_word(rx_locked_word),
    .rx_normal_word(rx_normal_word), .rx_error(rx_error),
    .host_ack_valid(host_ack_valid), .host_ack(host_ack),
    .return_expect(return_expect), .return_limit(return_limit),
    .eng_clk(eng_clk), .eng_rst(eng_rst), .link_rst_eng(link_rst_eng),
    .credit_valid(credit_valid), .credit_ready(credit_ready), .credit(credit),
    .control_valid(control_valid), .control_ready(control_ready),
    .control_port(control_port), .control_word(control_word)
  );

  // TRANSMITTER
  logic [71:0] tx_word;
  logic        left_reset;
  logic        link_up_host;
  logic [15:0] retrain_gray;

  link_transmit transmit (
    .clk(host_clk), .host_rst(host_rst_transmit), .link_rst(link_rst_transmit),
    .commit_pointer(commit_pointer), .ack_pointer(ack_pointer), .ack_seq(ack_seq),
    .read_address(read_address), .read_data(read_data),
    .ack_valid(ack_valid), .ack_value(ack_value),
    .consume_active(consume_active), .consume_pointer(consume_pointer),
    .rx_aligned(rx_aligned), .rx_search_word(rx_search_word), .rx_locked_word(rx_locked_word),
    .rx_normal_word(rx_normal_word), .rx_error(rx_error),
    .host_ack_valid(host_ack_valid), .host_ack(host_ack),
    .return_expect(return_expect), .return_limit(return_limit),
    .left_reset(left_reset),
    .align_request(align_request), .align_full(align_full), .receive_enable(receive_enable),
    .tx_word(tx_word), .link_up(link_up_host), .retrain_gray(retrain_gray)
  );

  // FORWARD LANES
  link_lanes_tx #(.LEFT_LANES(LEFT_LANES)) lanes_tx (
    .host_clk(host_clk), .host_eclk(host_eclk), .host_rst(host_rst),
    .host_clk_l(host_clk_l), .host_eclk_l(host_eclk_l), .host_rst_l(host_rst_l),
    .tx_word(tx_word), .link_tx_p(link_tx_p), .link_clk_p(link_clk_p), .left_reset(left_reset)
  );

  // STATUS TO ENG_CLK
  logic [15:0] retrain_gray_at_eng;

  sync_bits link_up_to_eng (.clk(eng_clk), .d(link_up_host), .q(link_up));
  sync_bits #(.WIDTH(16)) retrain_to_eng (.clk(eng_clk), .d(retrain_gray), .q(retrain_gray_at_eng));

  always_comb
    for (int index = 0; index < 16; index++)
      retrain_count[index] = ^(retrain_gray_at_eng >> index);

endmodule
