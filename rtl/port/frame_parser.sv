// Header parser: 802.1Q, IPv4 and TCP fields, both checksums and the tuple hash.
module frame_parser import toe_pkg::*, port_pkg::*; (
  input  logic       clk,
  input  logic       rst,

  input  logic       frame_start,
  input  logic       byte_valid,
  input  logic [7:0] byte_data,
  input  logic       frame_end,

  output summary_t   summary,
  output logic [3:0] early_ready,    // fields of summary words 0 to 3 captured
  output logic       class_valid,    // word 3 complete, and word 4 once the frame has ended
  output logic       class_tcp       // the class is CLS_TCP, valid with class_valid
);

  // FIELD CAPTURE
  // position is the byte offset from the start of the IPv4 header, so it
  // runs from -14 (or -18 with a tag) and stops at 63, beyond every field.
  // The IPv4 header starts on an even byte, so the frame byte count gives
  // the half of each 16-bit word.
  logic signed [6:0] position;
  logic [39:0] recent;             // the five bytes before this one
  logic [15:0] current_type;
  logic [10:0] frame_length;
  logic        vlan;
  logic [15:0] vlan_tci;
  logic [47:0] src_mac;
  logic [15:0] ethertype;
  logic [7:0]  version_length;
  logic [15:0] total_length;
  logic        more_fragments, offset_nonzero;
  logic [7:0]  protocol;
  logic [31:0] src_ip, dst_ip, seq, ack;
  logic [15:0] src_port, dst_port, window;
  logic [3:0]  data_offset;
  logic [7:0]  tcp_flags;

  // CHECKSUMS AND HASH
  logic        in_ip_header;       // positions 0 to 19
  logic        in_tuple;           // positions 12 to 23, the hashed four-tuple
  logic        past_addresses;     // position 12 onward, covered by the TCP sum
  logic [10:0] packet_left;        // IPv4 bytes still to come after this one
  logic        packet_loaded, packet_done;
  logic [19:0] ip_sum;
  logic [25:0] tcp_sum;
  logic [31:0] hash_crc;
  logic [15:0] byte_word;

  assign current_type = {recent[7:0], byte_data};
  assign byte_word    = frame_length[0] ? {8'd0, byte_data} : {byte_data, 8'd0};

  // A frame that is not CLS_TCP carries zero in every TCP field. The fields
  // are cleared once its class is known and held at zero to the frame end,
  // because a short IPv4 length can give the class before the TCP header.
  logic blank;

  always_ff @(posedge clk) begin
    if (frame_start || blank) begin
      src_ip      <= '0;
      dst_ip      <= '0;
      src_port    <= '0;
      dst_port    <= '0;
      seq         <= '0;
      ack         <= '0;
      window      <= '0;
      data_offset <= '0;
      tcp_flags   <= '0;
    end else if (byte_valid) begin
      if (position == 7'sd15) src_ip <= {recent[23:0], byte_data};
      if (position == 7'sd19) dst_ip <= {recent[23:0], byte_data};
      if (position == 7'sd23) begin
        src_port <= recent[23:8];
        dst_port <= current_type;
      end
      if (position == 7'sd27) seq         <= {recent[23:0], byte_data};
      if (position == 7'sd31) ack         <= {recent[23:0], byte_data};
      if (position == 7'sd32) data_offset <= byte_data[7:4];
      if (position == 7'sd33) tcp_flags   <= byte_data;
      if (position == 7'sd35) window      <= current_type;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      position       <= -7'sd14;
      frame_length   <= '0;
      vlan           <= 1'b0;
      vlan_tci       <= '0;
      early_ready    <= '0;
      in_ip_header   <= 1'b0;
      in_tuple       <= 1'b0;
      past_addresses <= 1'b0;
      packet_loaded  <= 1'b0;
      packet_done    <= 1'b0;
      ip_sum         <= '0;
      tcp_sum        <= '0;
      hash_crc       <= CRC_PRESET;
    end else if (byte_valid) begin
      recent       <= {recent[31:0], byte_data};
      frame_length <= frame_length + 1'b1;
      if (position != 7'sd63) position <= position + 7'sd1;

      // Ethernet header and tag
      if (position == -7'sd3 && !vlan) src_mac  <= {recent, byte_data};
      if (position == -7'sd3 &&  vlan) vlan_tci <= current_type;
      if (position == -7'sd1) begin
        if (!vlan && current_type == 16'h8100) begin
          vlan     <= 1'b1;
          position <= -7'sd4;
        end else begin
          ethertype      <= current_type;
          in_ip_header   <= 1'b1;
          early_ready[0] <= 1'b1;
        end
      end

      // IPv4 header
      if (position == 7'sd0)  version_length <= byte_data;
      if (position == 7'sd3)  total_length   <= current_type;
      if (position == 7'sd7) begin
        more_fragments <= recent[5];
        offset_nonzero <= |{recent[4:0], byte_data};
      end
      if (position == 7'sd9)  protocol <= byte_data;
      if (position == 7'sd11) begin
        past_addresses <= 1'b1;
        in_tuple       <= 1'b1;
      end
      if (position == 7'sd19) begin
        in_ip_header   <= 1'b0;
        early_ready[1] <= 1'b1;
      end

      // TCP header
      if (position == 7'sd23) in_tuple       <= 1'b0;
      if (position == 7'sd27) early_ready[2] <= 1'b1;
      if (position == 7'sd35) early_ready[3] <= 1'b1;

      // Sums
      // The pseudo-header protocol and TCP length enter the TCP sum at
      // position 4, which is not itself summed, as TL - 20 + 6.
      if (in_ip_header) ip_sum <= ip_sum + 20'(byte_word);
      // A total length beyond any stored frame saturates, so the packet
      // never completes and the frame is found truncated.
      if (position == 7'sd3) begin
        packet_left   <= current_type < 16'd4 || current_type > 16'd2051 ? 11'h7FF
                                                                         : 11'(current_type - 16'd4);
        packet_loaded <= 1'b1;
      end else if (packet_loaded && packet_left != 0) begin
        packet_left <= packet_left - 1'b1;
        packet_done <= packet_left == 11'd1;
        if (past_addresses) tcp_sum <= tcp_sum + 26'(byte_word);
      end
      if (position == 7'sd4) tcp_sum <= tcp_sum + 26'(total_length - 16'd14);
      if (in_tuple) hash_crc <= crc32_byte(hash_crc, byte_data);
    end
    if (blank) hash_crc <= CRC_PRESET;
  end

  // CLASS, STAGE 1
  // The class is found as soon as the last IPv4 byte has been summed, which
  // is during the FCS of a frame without padding, or else at frame end.
  logic        stage1, finalized, finalize;
  logic [16:0] ip_fold, tcp_fold;
  logic        ipv4, malformed_ip, options, fragment, not_tcp, malformed_tcp;
  logic [15:0] tcp_length;
  logic [5:0]  tcp_header_bytes;

  assign tcp_header_bytes = {data_offset, 2'b00};

  assign finalize = !finalized && (packet_done || frame_end);

  always_ff @(posedge clk) begin
    stage1 <= finalize && !rst;
    if (frame_start)   finalized <= 1'b0;
    else if (finalize) finalized <= 1'b1;

    if (finalize) begin
      ip_fold  <= 17'(ip_sum[15:0]) + 17'(ip_sum[19:16]);
      tcp_fold <= 17'(tcp_sum[15:0]) + 17'(tcp_sum[25:16]);

      ipv4          <= ethertype == 16'h0800;
      malformed_ip  <= version_length[7:4] != 4'd4 || version_length[3:0] < 4'd5 ||
                       total_length < 16'({version_length[3:0], 2'b00}) ||
                       !packet_loaded || packet_left != 0;
      options       <= version_length[3:0] > 4'd5;
      fragment      <= more_fragments || offset_nonzero;
      not_tcp       <= protocol != 8'd6;
      tcp_length    <= total_length - 16'd20;
      malformed_tcp <= total_length < 16'd40 || data_offset < 4'd5 ||
                       16'(tcp_header_bytes) > total_length - 16'd20;
    end
  end

  // CLASS, STAGE 2
  // A one's complement sum over the header including its checksum is good
  // when it folds to 0xFFFF. The first fold cannot carry into that value.
  // class_valid rises with the class for CLS_TCP, and a cycle later for any
  // other class, once the TCP fields have been cleared.
  frame_class_e frame_class, class_next;
  logic [10:0]  payload_length;
  logic [6:0]   payload_offset;
  logic         stage2;

  // The CLS_TCP test is a flat AND of the same conditions, shallower than
  // the priority chain, since it enables the class and the field clear.
  logic tcp_next;

  assign tcp_next = ipv4 && !malformed_ip && !options && ip_fold == 17'h0FFFF && !fragment &&
                    !not_tcp && !malformed_tcp && tcp_fold == 17'h0FFFF;

  always_comb begin
    if (!ipv4)                        class_next = CLS_EXCEPTION;
    else if (malformed_ip)            class_next = CLS_MALFORMED;
    else if (options)                 class_next = CLS_EXCEPTION;
    else if (ip_fold != 17'h0FFFF)    class_next = CLS_BAD_SUM;
    else if (fragment || not_tcp)     class_next = CLS_EXCEPTION;
    else if (malformed_tcp)           class_next = CLS_MALFORMED;
    else if (tcp_fold != 17'h0FFFF)   class_next = CLS_BAD_SUM;
    else                              class_next = CLS_TCP;
  end

  always_ff @(posedge clk) begin
    stage2 <= stage1 && !rst;

    if (frame_start || rst) begin
      class_valid <= 1'b0;
      blank       <= 1'b0;
    end else begin
      if (stage1 && tcp_next)  class_valid <= 1'b1;
      if (stage2 && blank)     class_valid <= 1'b1;
      if (stage1 && !tcp_next) blank       <= 1'b1;
    end

    if (stage1) begin
      frame_class    <= class_next;
      class_tcp      <= tcp_next;
      payload_length <= 11'(tcp_length - 16'(tcp_header_bytes));
      payload_offset <= (vlan ? 7'd38 : 7'd34) + 7'(tcp_header_bytes);
    end
  end

  // SUMMARY
  // Payload fields are zero for every class but CLS_TCP.
  always_comb begin
    summary                = '0;
    summary.src_mac        = src_mac;
    summary.vlan_tci       = vlan_tci;
    summary.src_ip         = src_ip;
    summary.dst_ip         = dst_ip;
    summary.src_port       = src_port;
    summary.dst_port       = dst_port;
    summary.seq            = seq;
    summary.ack            = ack;
    summary.window         = window;
    summary.tcp_flags      = tcp_flags;
    summary.data_offset    = data_offset;
    summary.frame_class    = frame_class;
    summary.vlan           = vlan;
    summary.frame_length   = frame_length;
    summary.payload_length = class_tcp ? payload_length : '0;
    summary.payload_offset = class_tcp ? payload_offset : '0;
    summary.hash0          = ~hash_crc[11:0];
    summary.hash1          = ~hash_crc[27:16];
  end

endmodule
