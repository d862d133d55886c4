// Sizes, record formats and shared functions of the receive-offload engine.
package toe_pkg;

  // VARIANT
  // The WAN variant is chosen with +define+TOE_WAN; nothing else differs.
`ifdef TOE_WAN
  localparam bit WAN = 1'b1;
`else
  localparam bit WAN = 1'b0;
`endif

  // SIZES
  localparam int PORTS        = 8;
  localparam int GROUP_PORTS  = 4;
  localparam int CONNS        = WAN ? 512 : 2048;     // connections per group
  localparam int CONN_W       = $clog2(CONNS);
  localparam int CID_W        = 12;                   // host view: {group, 11-bit index}
  localparam int NIV          = WAN ? 16 : 4;         // intervals per connection
  localparam int NIV_W        = $clog2(NIV);
  localparam int LIST_LANES   = 4;                    // entries a list row
  localparam int LIST_ROWS    = NIV / LIST_LANES;     // rows a connection
  localparam int LIST_ROW_W   = LIST_ROWS > 1 ? $clog2(LIST_ROWS) : 1;
  localparam int BUCKETS      = WAN ? 128 : 512;      // buckets per hash table
  localparam int BUCKET_W     = $clog2(BUCKETS);
  localparam int WAYS         = 4;
  localparam int STASH        = 8;
  localparam int RING_W       = WAN ? 16 : 14;        // log2 of ring bytes
  localparam int SACK_MAX     = 4;                    // blocks in one ACK
  localparam int NEIGHBORS    = 32;                   // neighbor entries per group
  localparam int SLOT_CYCLES  = 12;                   // eng_clk cycles per request
  localparam int MAX_FRAME    = 1518;                 // stored bytes, FCS removed

  // FRAME STORE
  // A port FIFO word is 64 data bits and 8 control bits. Each frame record is
  // SUMMARY_WORDS summary words followed by the frame bytes from the destination
  // MAC onward, byte k of a word in bits 8k+7:8k. The control bits of a data
  // word are zero.
  localparam int FIFO_WORDS    = 512;
  localparam int FIFO_AW       = 9;
  localparam int SUMMARY_WORDS = 5;

  typedef enum logic [2:0] {
    CLS_TCP       = 3'd0,   // IPv4 TCP, no IP options, not a fragment, checksums good
    CLS_EXCEPTION = 3'd1,   // not for the engine, passed to the host whole
    CLS_BAD_SUM   = 3'd2,   // IPv4 header or TCP checksum failed, dropped and counted
    CLS_MALFORMED = 3'd3    // lengths inconsistent or headers truncated, dropped and counted
  } frame_class_e;

  // TCP flag bits as in the header
  localparam int FLAG_FIN = 0;
  localparam int FLAG_SYN = 1;
  localparam int FLAG_RST = 2;
  localparam int FLAG_PSH = 3;
  localparam int FLAG_ACK = 4;
  localparam int FLAG_URG = 5;

  // Header summary, word 0 in bits 63:0. The four-tuple is as received, so
  // source is the peer and destination is us.
  typedef struct packed {
    // word 4
    logic [10:0] spare4;
    logic [6:0]  payload_offset;    // first payload byte in the frame
    logic [11:0] hash1;             // crc bits 27:16
    logic [11:0] hash0;             // crc bits 11:0
    logic [10:0] payload_length;
    logic [10:0] frame_length;      // stored bytes
    // word 3
    logic        vlan;
    frame_class_e frame_class;
    logic [3:0]  data_offset;       // TCP header words
    logic [7:0]  tcp_flags;
    logic [15:0] window;
    logic [31:0] ack;
    // word 2
    logic [31:0] seq;
    logic [15:0] dst_port;
    logic [15:0] src_port;
    // word 1
    logic [31:0] dst_ip;
    logic [31:0] src_ip;
    // word 0
    logic [15:0] vlan_tci;
    logic [47:0] src_mac;
  } summary_t;

  // VERDICT
  typedef enum logic [1:0] {
    ACT_DROP      = 2'd0,   // discard the frame
    ACT_HOST      = 2'd1,   // in-order payload straight to the host
    ACT_RING      = 2'd2,   // out-of-order payload to the SDRAM ring
    ACT_EXCEPTION = 2'd3    // whole frame to the host
  } action_e;

  typedef enum logic [2:0] {
    EXC_NONE      = 3'd0,
    EXC_NOT_TCP   = 3'd1,   // frame class was exception
    EXC_UNKNOWN   = 3'd2,   // no installed connection
    EXC_CONTROL   = 3'd3,   // SYN, RST or URG on an installed connection
    EXC_FAILED    = 3'd4,   // connection marked failed
    EXC_ECC       = 3'd5,   // double-bit error in this segment's state
    EXC_HASH      = 3'd6    // no match, and a slot read had a check error
  } exception_e;

  typedef enum logic [3:0] {
    EVC_INSTALLED = 4'd1,
    EVC_STASH_FULL = 4'd2,  // install refused
    EVC_REMOVED   = 4'd3,   // removal complete, index free
    EVC_FAILED    = 4'd4,   // connection state lost
    EVC_FIN       = 4'd5,   // RCV.NXT reached the peer's FIN
    EVC_CONTEXT   = 4'd6,   // debug read result follows as payload
    EVC_BUSY      = 4'd7    // install or remove refused, index or tuple in use
  } event_code_e;

  // One verdict a frame, written by the engine in acceptance order into the
  // group's verdict queue. Payload bytes kept are
  // [payload_offset + trim_front, payload_offset + trim_front + keep_length).
  // drain_length is nonzero only on a segment that fills a hole, and then the
  // ring bytes [seq + trim_front + keep_length, + drain_length) are drained
  // behind it.
  typedef struct packed {
    logic              spare;
    logic              peer_record;  // REC_PEER for a ring write or a drop
    logic              event_record; // no frame; an event record for conn
    event_code_e       event_code;
    logic [15:0]       drain_length;
    logic [10:0]       keep_length;
    logic [10:0]       trim_front;
    logic [10:0]       conn;
    exception_e        reason;
    logic              fin;          // FIN reached, reported behind the payload
    action_e           action;
    logic [1:0]        port;         // port within the group
  } verdict_t;

  // CONTEXT
  // Two SECDED words a connection.
  typedef struct packed {
    // word 1
    logic [2:0]  spare;
    logic [4:0]  neighbor;           // peer MAC and VLAN entry
    logic        slot_stash;         // hash slot is in the stash
    logic [11:0] slot;               // {table, bucket, way} or stash entry
    logic        fin_seen;           // FIN accepted, RCV.NXT counts it
    logic        removing;
    logic        ack_owed;
    logic        failed;
    logic        valid;
    logic [1:0]  port;
    logic [3:0]  window_shift;
    logic [31:0] snd_nxt;
    // word 0
    logic [31:0] window_edge;        // absolute right edge from the host's credit
    logic [31:0] rcv_nxt;
  } context_t;

  // RESET WALK PASS
  typedef enum logic [1:0] {
    WALK_NONE    = 2'd0,
    WALK_FAIL    = 2'd1,    // fail each valid or unreadable connection
    WALK_REMOVED = 2'd2,    // report each index that is removing
    WALK_IDLE    = 2'd3     // verdict queue almost full
  } walk_pass_e;

  // INTERVAL ENTRY
  // One SECDED word an entry. rank 0 is the entry with the newest data, and
  // order 0 the entry nearest rcv_nxt.
  typedef struct packed {
    logic [5:0]  spare;
    logic [3:0]  order;
    logic        valid;
    logic [3:0]  rank;
    logic [16:0] length;
    logic [31:0] start;
  } interval_t;

  // ACK REQUEST
  typedef struct packed {
    logic [31:0] left;
    logic [31:0] right;
  } sack_block_t;

  typedef struct packed {
    logic [1:0]          port;
    logic [10:0]         conn;
    logic                urgent;
    logic [47:0]         peer_mac;
    logic                vlan;
    logic [15:0]         vlan_tci;
    logic [31:0]         local_ip;
    logic [31:0]         peer_ip;
    logic [15:0]         local_port;
    logic [15:0]         peer_port;
    logic [31:0]         seq;        // SND.NXT
    logic [31:0]         ack;        // RCV.NXT
    logic [15:0]         window;     // already shifted
    logic [2:0]          blocks;     // 0 to SACK_MAX
    sack_block_t [SACK_MAX-1:0] sack; // sack[0] is sent first
  } ack_request_t;

  // A request goes to its port as two words in consecutive cycles, the head
  // (conn and the fields from peer_mac to blocks) and then the SACK blocks.
  localparam int ACK_WORD_W = SACK_MAX * $bits(sack_block_t);
  localparam int ACK_HEAD_W = $bits(ack_request_t) - 14 - ACK_WORD_W;   // peer_mac to blocks

  typedef logic [ACK_WORD_W-1:0] ack_word_t;

  function automatic ack_word_t ack_head_word(input ack_request_t request);
    return ACK_WORD_W'({request.conn, ACK_HEAD_W'(request >> ACK_WORD_W)});
  endfunction

  // EVENTS
  typedef enum logic [2:0] {
    EV_INSTALL    = 3'd0,
    EV_REMOVE     = 3'd1,
    EV_CREDIT     = 3'd2,
    EV_READ       = 3'd3,   // debug read of a context and its intervals
    EV_NEIGHBOR   = 3'd4,   // write one neighbor table entry
    EV_SWEEP      = 3'd5,   // internal, ack-owed sweep of one connection
    EV_RELEASE    = 3'd6    // internal from the mover, removal reported
  } event_op_e;

  // An event names a connection of one group. For a credit, window_edge and
  // snd_nxt are absolute, and window_update asks for an ACK that carries the
  // new window. An install names the connection's neighbor entry.
  typedef struct packed {
    event_op_e   op;
    logic [10:0] conn;
    logic [1:0]  port;
    logic [31:0] peer_ip;
    logic [31:0] local_ip;
    logic [15:0] peer_port;
    logic [15:0] local_port;
    logic [31:0] rcv_nxt;
    logic [31:0] snd_nxt;
    logic [31:0] window_edge;
    logic [3:0]  window_shift;
    logic        window_update;
    logic [4:0]  neighbor;
    logic [47:0] peer_mac;
    logic        vlan;
    logic [15:0] vlan_tci;
  } event_t;

  // HOST RECORDS
  // Records leave the mover and the drain path as 64-bit words: two header
  // words, then payload words with byte k in bits 8k+7:8k.
  typedef enum logic [3:0] {
    REC_DATA      = 4'd1,   // in-order payload
    REC_DRAIN     = 4'd2,   // payload read back from the ring
    REC_EXCEPTION = 4'd3,   // whole frame
    REC_EVENT     = 4'd4,   // connection event, code in header word 1
    REC_PEER      = 4'd5,   // segment without payload, peer ack and window
    REC_DELIVERED = 4'd6    // delivered pointer moved to seq
  } record_type_e;

  typedef struct packed {
    // word 1
    logic [15:0]  info;              // drain_length, exception_e or event_code_e
    logic [15:0]  peer_window;
    logic [31:0]  peer_ack;
    // word 0
    logic [31:0]  seq;
    logic         spare;
    logic [10:0]  length;            // payload bytes that follow
    logic [CID_W-1:0] cid;
    logic         fin;
    logic [2:0]   port;
    record_type_e kind;
  } record_header_t;

  // Record stream word between units: data, then bit 64 first word of a
  // record and bit 65 last word of a record.
  localparam int STREAM_W = 72;

  // DRAIN COMMAND
  // Queued by the mover behind the filling record. It runs only after the
  // write queue has executed write_stamp writes.
  typedef struct packed {
    logic [15:0]      write_stamp;
    logic [15:0]      length;
    logic [31:0]      seq;
    logic [CID_W-1:0] cid;
  } drain_t;

  // CREDIT
  // From the host's return lanes, absolute values, so a repeat is harmless.
  typedef struct packed {
    logic             window_update;
    logic [31:0]      snd_nxt;
    logic [31:0]      window_edge;
    logic [CID_W-1:0] cid;
  } credit_t;

  // SDRAM
  // Byte address {group, conn, ring offset} is 26 bits. Rows hold 2 KB, and
  // the two bank bits sit just above the column so a drain walks the banks.
  localparam int SDRAM_AW = 24;   // 32-bit word address

  function automatic logic [SDRAM_AW-1:0] ring_word_address(
      input logic group, input logic [10:0] conn, input logic [31:0] seq);
    logic [25:0] byte_address;
    byte_address = {group, conn[CONN_W-1:0], seq[RING_W-1:0]};
    return byte_address[25:2];
  endfunction

  function automatic logic [1:0] sdram_bank(input logic [SDRAM_AW-1:0] word_address);
    return word_address[10:9];
  endfunction

  function automatic logic [12:0] sdram_row(input logic [SDRAM_AW-1:0] word_address);
    return word_address[23:11];
  endfunction

  function automatic logic [8:0] sdram_column(input logic [SDRAM_AW-1:0] word_address);
    return word_address[8:0];
  endfunction

  // HASH
  // CRC-32 (IEEE 802.3, reflected, preset and inverted) over the twelve bytes
  // source IP, destination IP, source port, destination port in wire order.
  // Bucket choices are bits 11:0 and 27:16, cut to BUCKET_W by the engine.
  function automatic logic [31:0] tuple_crc(
      input logic [31:0] src_ip, input logic [31:0] dst_ip,
      input logic [15:0] src_port, input logic [15:0] dst_port);
    logic [95:0] bytes;
    logic [31:0] crc;
    bytes = {src_ip, dst_ip, src_port, dst_port};
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < 12; index++) begin
      crc = crc ^ {24'd0, bytes[95 - 8*index -: 8]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // SEQUENCE ARITHMETIC
  function automatic logic seq_lt(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  function automatic logic seq_le(input logic [31:0] a, input logic [31:0] b);
    return !seq_lt(b, a);
  endfunction

  // SECDED
  // Extended Hamming (72,64): check bit k (k < 7) is the parity of data bits
  // whose position code has bit k set, position codes running over the
  // non-power-of-two values 3, 5, 6, 7, 9 and up; check bit 7 is the parity of
  // all data and check bits.
  function automatic logic [6:0] secded_position(input int data_index);
    if (data_index < 1)  return 7'(data_index + 3);
    if (data_index < 4)  return 7'(data_index + 4);
    if (data_index < 11) return 7'(data_index + 5);
    if (data_index < 26) return 7'(data_index + 6);
    if (data_index < 57) return 7'(data_index + 7);
    return 7'(data_index + 8);
  endfunction

  function automatic logic [7:0] secded_encode(input logic [63:0] data);
    logic [7:0] check;
    logic [6:0] position;
    check = '0;
    for (int index = 0; index < 64; index++) begin
      position = secded_position(index);
      for (int k = 0; k < 7; k++)
        if (position[k]) check[k] ^= data[index];
    end
    check[7] = ^{data, check[6:0]};
    return check;
  endfunction

endpackage
