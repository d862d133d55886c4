// Record intake from the movers and the drain path, with the delivered-pointer tracker.
module link_intake
  import toe_pkg::*;
#(
  parameter int SLOTS = 8                        // tracker entries per group
) (
  input  logic                eng_clk,
  input  logic                eng_rst,
  input  logic                link_rst_eng,     // link state reset, eng_clk side
  input  logic [1:0]          record_valid,
  output logic [1:0]          record_ready,
  input  logic [STREAM_W-1:0] record_word [2],

  input  logic                host_clk,
  input  logic                host_rst,
  input  logic                link_rst,         // link state reset, host_clk side
  input  logic                drain_record_valid,
  output logic                drain_record_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [STREAM_W-1:0] drain_record_word, // bits 71:66 are zero
  /* verilator lint_on UNUSEDSIGNAL */

  // to the framer: [63:0] data, [64] first, [65] last, [66] abort
  output logic                out_valid,
  input  logic                out_ready,
  output logic [66:0]         out_word
);

  localparam int SOURCES = 3;                    // mover 0, mover 1, drain path
  localparam int DRAIN   = 2;
  localparam int SLOT_W  = $clog2(SLOTS);

  // MOVER SIDE
  // A record cut off by an eng_clk reset is closed with an abort word, so the
  // framer never holds a half record. The FIFO itself is reset only with the
  // link state. The abort word carries whatever data the mover presents, and
  // the framer clears it.
  logic [1:0]  fifo_in_valid, fifo_in_ready;
  logic [66:0] fifo_in_word [2];
  logic [1:0]  fifo_out_valid, fifo_out_ready;
  logic [66:0] fifo_out_word [2];

  for (genvar m = 0; m < 2; m++) begin : mover
    logic open_record;
    logic closing;

    always_ff @(posedge eng_clk) begin
      if (link_rst_eng) begin
        open_record <= 1'b0;
        closing     <= 1'b0;
      end else if (closing) begin
        if (fifo_in_ready[m]) begin
          closing     <= 1'b0;
          open_record <= 1'b0;
        end
      end else if (eng_rst) begin
        closing <= open_record;
      end else if (record_valid[m] && record_ready[m]) begin
        open_record <= !record_word[m][65];
      end
    end

    assign record_ready[m]  = !eng_rst && !closing && fifo_in_ready[m];
    assign fifo_in_valid[m] = closing || (record_valid[m] && !eng_rst);
    assign fifo_in_word[m]  = {closing, closing || record_word[m][65], !closing && record_word[m][64],
                               record_word[m][63:0]};

    // Each mover's crossing holds more than two whole records, so one mover
    // keeps writing while the other's record streams, and the framer then
    // reads the buffered record at host_clk rate.
    link_record_fifo crossing (
      .wr_clk(eng_clk), .wr_rst(link_rst_eng),
      .wr_valid(fifo_in_valid[m]), .wr_ready(fifo_in_ready[m]), .wr_data(fifo_in_word[m]),
      .rd_clk(host_clk), .rd_rst(link_rst),
      .rd_valid(fifo_out_valid[m]), .rd_ready(fifo_out_ready[m]), .rd_data(fifo_out_word[m])
    );
  end

  // SOURCES
  // Each source is presented from flops, so the header stages and the
  // selection start from them. The crossings end in an output register of
  // their own, and the drain path enters through a skid register.
  logic [SOURCES-1:0] source_valid, source_ready;
  logic [66:0]        source_word [SOURCES];
  logic               drain_ready;

  assign source_valid[1:0]  = fifo_out_valid;
  assign source_word[0]     = fifo_out_word[0];
  assign source_word[1]     = fifo_out_word[1];
  assign fifo_out_ready     = source_ready[1:0];
  assign drain_record_ready = drain_ready && !host_rst;

  skid_reg #(.WIDTH(67)) drain_stage (
    .clk(host_clk), .rst(link_rst),
    .in_valid(drain_record_valid && !host_rst), .in_ready(drain_ready),
    .in_data({1'b0, drain_record_word[65:0]}),
    .out_valid(source_valid[DRAIN]), .out_ready(source_ready[DRAIN]), .out_data(source_word[DRAIN])
  );

  // HEADER STAGES
  // Both header words of a record are held before it is chosen, because the
  // drain length in word 1 decides whether it needs a tracker entry.
  typedef enum logic [2:0] {
    EMIT_IDLE, EMIT_PREPARE, EMIT_HEADER0, EMIT_HEADER1, EMIT_BODY, EMIT_DELIVERED0, EMIT_DELIVERED1
  } emit_e;

  emit_e                    emit;
  logic [SOURCES-1:0]       body_source;        // one-hot while a body streams
  logic [SOURCES-1:0]       header_source;      // one-hot while header word 1 waits
  logic                     stage_valid;
  logic [66:0]              stage_word;
  logic                     stage_take;
  logic                     output_ready;
  logic [1:0]               selected;
  logic [1:0]               header_count [SOURCES];
  logic [63:0]              header_word0 [SOURCES];
  logic [63:0]              header_word1 [SOURCES];
  logic [SOURCES-1:0]       header_ends;       // word 1 was the last word
  logic [SOURCES-1:0]       header_take;
  logic                     stage_ready;

  for (genvar s = 0; s < SOURCES; s++) begin : stage
    logic streaming;

    assign streaming       = body_source[s];
    assign header_take[s]  = !host_rst && !streaming && header_count[s] != 2'd2 && source_valid[s];
    assign source_ready[s] = !host_rst && (streaming ? stage_ready : header_count[s] != 2'd2);

    // Words outside a record and records cut off in their header are dropped.
    logic [1:0] count_next;

    always_comb begin
      count_next = header_count[s];
      if (header_source[s] && stage_ready)
        count_next = '0;
      else if (header_take[s])
        count_next = source_word[s][66] ? 2'd0 :
                     header_count[s] == 2'd1 ? 2'd2 :
                     (source_word[s][64] && !source_word[s][65]) ? 2'd1 : 2'd0;
    end

    always_ff @(posedge host_clk) begin
      header_count[s] <= link_rst ? 2'd0 : count_next;
      if (header_take[s] && header_count[s] == 2'd1) header_ends[s] <= source_word[s][65];
    end

    // The words are loaded whenever their place is free. Body words that
    // pass meanwhile are overwritten before the stage fills.
    always_ff @(posedge host_clk) begin
      if (header_count[s] == 2'd0) header_word0[s] <= source_word[s][63:0];
      if (header_count[s] == 2'd1) header_word1[s] <= source_word[s][63:0];
    end
  end

  // TRACKER
  // One partition a group, so a group held for a free entry never waits on the
  // other group's drains.
  typedef struct packed {
    logic              valid;
    logic [10:0]       index;
    logic [5:0]        outstanding;
  } slot_t;

  slot_t slots [2][SLOTS];

  // The direct end of each entry is read only by the update, so it is kept in
  // distributed RAM next to the lookup registers.
  logic [31:0] direct_end_ram [2 * SLOTS];

  record_header_t     header [SOURCES];
  logic [SOURCES-1:0] hit;
  logic [SLOT_W-1:0]  hit_slot [SOURCES];
  logic [SOURCES-1:0] hit_full;             // outstanding count at its limit
  logic [1:0]         free_any;
  logic [SLOT_W-1:0]  free_slot [2];
  logic [SOURCES-1:0] eligible, eligible_held;

  // registered, and as current as the registered lookup
  logic [SLOTS-1:0] free_onehot [2];
  logic [SLOTS-1:0] full_entry [2];         // outstanding count at its limit

  always_ff @(posedge host_clk) begin
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < SLOTS; k++) full_entry[g][k] <= &slots[g][k].outstanding;
      free_any[g]    <= 1'b0;
      free_slot[g]   <= '0;
      free_onehot[g] <= '0;
      for (int k = SLOTS - 1; k >= 0; k--)
        if (!slots[g][k].valid) begin
          free_any[g]    <= 1'b1;
          free_slot[g]   <= SLOT_W'(k);
          free_onehot[g] <= SLOTS'(1) << k;
        end
    end
  end

  // Mover m carries the records of group m only, so its lookup needs no
  // partition select.
  logic               partition [SOURCES];
  logic [SLOTS-1:0]   match [SOURCES];      // registered per-entry compare

  always_ff @(posedge host_clk)
    for (int s = 0; s < SOURCES; s++)
      for (int k = 0; k < SLOTS; k++)
        match[s][k] <= slots[partition[s]][k].valid && slots[partition[s]][k].index == header[s].cid[10:0];

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      header[s]    = {header_word1[s], header_word0[s]};
      partition[s] = s == DRAIN ? header[s].cid[11] : 1'(s);
      hit[s]       = |match[s];
      hit_full[s]  = |(match[s] & full_entry[partition[s]]);
      hit_slot[s]  = '0;
      for (int k = 0; k < SLOTS; k++)
        if (match[s][k]) hit_slot[s] = SLOT_W'(k);
    end

    for (int s = 0; s < 2; s++)
      eligible[s] = !(header[s].kind == REC_DATA && header[s].info != 16'd0 &&
                      (hit[s] ? hit_full[s] : !free_any[s]));

    // a drain burst waits until the record that filled its hole has passed
    eligible[DRAIN] = header[DRAIN].kind != REC_DRAIN || hit[DRAIN];
  end

  // Everything the choice needs is registered per source, two cycles after
  // the entries it was found from. A waiting header therefore counts as
  // settled three cycles after it is complete, and a choice is followed by
  // five cycles without one, so that its entry change (made two cycles after
  // the choice) has been seen by the registered waiting flags.
  logic [SOURCES-1:0] source_data;          // mover REC_DATA
  logic [SOURCES-1:0] source_drain_last;    // last burst of a drain
  logic [SOURCES-1:0] source_drain;         // REC_DATA that queued a drain
  logic [SOURCES-1:0] source_hit;
  logic [SLOT_W-1:0]  source_slot [SOURCES];
  logic [2*SLOTS-1:0] source_select [SOURCES];   // entry of the record, one-hot
  logic [31:0]        source_end [SOURCES];      // sequence number after the payload
  logic [1:0]         header_age [SOURCES];

  always_ff @(posedge host_clk) begin
    eligible_held <= eligible;
    for (int s = 0; s < SOURCES; s++) begin
      header_age[s]        <= header_count[s] != 2'd2 ? 2'd0 : header_age[s] + (header_age[s] != 2'd3);
      source_data[s]       <= s != DRAIN && header[s].kind == REC_DATA;
      source_drain_last[s] <= s == DRAIN && header[s].kind == REC_DRAIN && header[s].info[0];
      source_drain[s]      <= header[s].info != 16'd0;
      source_end[s]        <= header[s].seq + 32'(header[s].length);
      source_hit[s]        <= hit[s];
      source_slot[s]       <= hit[s] ? hit_slot[s] : free_slot[partition[s]];
      source_select[s]     <= partition[s] ? {hit[s] ? match[s] : free_onehot[1], SLOTS'(0)}
                                           : {SLOTS'(0), hit[s] ? match[s] : free_onehot[0]};
    end
  end

  // SELECTION
  logic        undo_valid;
  logic [31:0] undo_direct_end;
  logic        undo;
  logic [3:0]  undo_hold;
  logic [1:0]  last_selected;
  logic [1:0]  choice;
  logic        choice_valid;
  logic        choose;

  // round robin, the source after the last one chosen first
  logic [SOURCES-1:0] waiting;

  // The flag drops with the header's last word and with a link reset, both of
  // which empty the stage in the same edge, so a source is never chosen again
  // on a header that has left.
  always_ff @(posedge host_clk)
    for (int s = 0; s < SOURCES; s++)
      waiting[s] <= eligible_held[s] && header_count[s] == 2'd2 && header_age[s] == 2'd3 &&
                    !link_rst && !(header_source[s] && stage_ready);

  always_comb begin
    choice_valid = |waiting;
    case (last_selected)
      2'd0:    choice = waiting[1] ? 2'd1 : waiting[2] ? 2'd2 : 2'd0;
      2'd1:    choice = waiting[2] ? 2'd2 : waiting[0] ? 2'd0 : 2'd1;
      default: choice = waiting[0] ? 2'd0 : waiting[1] ? 2'd1 : 2'd2;
    endcase
  end

  logic [4:0] chosen_recently;

  always_ff @(posedge host_clk) chosen_recently <= {chosen_recently[3:0], choose};

  assign choose = emit == EMIT_IDLE && choice_valid && !host_rst && !undo && undo_hold == '0 &&
                  chosen_recently == '0;

  // TRACKER UPDATE
  // The chosen record's lookup is taken when it is chosen, and its entry is
  // changed in the next cycle, while its first header word goes out.
  logic              delivered_bit;
  logic              update;
  logic              update_data;           // mover REC_DATA
  logic              update_drain_last;     // last burst of a drain
  logic              update_hit;
  logic              update_group;
  logic [SLOT_W-1:0] update_slot;
  logic [2*SLOTS-1:0] update_select;
  logic              update_increment;      // one more drain on an open entry
  logic              update_create;         // first drain of a connection
  logic              update_drain;          // REC_DATA that queued a drain
  logic [11:0]       delivered_cid;

  // The header of the chosen record stays in its stage until its second word
  // leaves, which is after the update.
  assign delivered_cid = header[selected].cid;
  logic [31:0]       delivered_seq;
  logic              delivered_due;

  always_ff @(posedge host_clk) begin
    update <= choose;
    if (choose) begin
      // the record moves the pointer itself when no drain of its connection is open
      delivered_bit     <= source_data[choice] && !source_hit[choice];
      update_data       <= source_data[choice];
      update_drain_last <= source_drain_last[choice];
      update_drain      <= source_drain[choice];
      update_hit        <= source_hit[choice];
      update_group      <= partition[choice];
      update_slot       <= source_slot[choice];
      update_select     <= source_select[choice];
      update_increment  <= source_data[choice] && source_hit[choice] && source_drain[choice];
      update_create     <= source_data[choice] && !source_hit[choice] && source_drain[choice];
    end
  end

  // UNDO
  // A mover record cut off by an eng_clk reset after its header has gone out
  // is dropped by the host, so its tracker update is taken back.
  // The undo is applied in the cycle after the abort word passes, and no
  // record is chosen until the lookups have seen it.

  always_ff @(posedge host_clk) begin
    undo      <= !link_rst && undo_valid && stage_take && stage_word[66];
    undo_hold <= {undo_hold[2:0], undo};
  end

  // ENTRY UPDATE
  // Each entry applies the change itself when it is the one selected, so no
  // entry is read through a wide multiplexer.
  logic [31:0]          direct_end;
  logic [31:0]          data_end;
  logic [2*SLOTS-1:0]   last_drain;        // one drain outstanding
  logic                 entry_last;

  assign direct_end = direct_end_ram[{update_group, update_slot}];
  assign data_end   = source_end[selected];
  assign entry_last = last_drain[{update_group, update_slot}];

  // The delivered pointer is found over three cycles. Its record follows a
  // drain burst of at least one payload word, so it is ready in time.
  logic        pointer_last;
  logic        pointer_later;
  logic [11:0] pointer_cid;
  logic [31:0] pointer_direct_end;
  logic [31:0] pointer_drain_end;

  always_ff @(posedge host_clk) begin
    if (update) begin
      pointer_last       <= entry_last;
      pointer_cid        <= delivered_cid;
      pointer_direct_end <= direct_end;
      pointer_drain_end  <= data_end;
    end
    pointer_later <= pointer_last && seq_lt(pointer_drain_end, pointer_direct_end);
    delivered_seq <= pointer_later ? pointer_direct_end : pointer_drain_end;
  end

  always_comb
    for (int g = 0; g < 2; g++)
      for (int k = 0; k < SLOTS; k++)
        last_drain[g * SLOTS + k] = slots[g][k].outstanding == 6'd1;

  // The change is decided for each entry in one cycle and made in the next.
  logic [2*SLOTS-1:0] entry_clear, entry_create, entry_increment, entry_decrement;
  logic [10:0]        create_index;

  always_ff @(posedge host_clk) begin
    for (int i = 0; i < 2 * SLOTS; i++) begin
      entry_clear[i]     <= update_select[i] && ((undo && update_create) ||
                                                 (update && update_drain_last && last_drain[i]));
      entry_create[i]    <= update_select[i] && update && update_create;
      entry_increment[i] <= update_select[i] && update && update_increment;
      entry_decrement[i] <= update_select[i] && ((undo && update_increment) ||
                                                 (update && update_drain_last && !last_drain[i]));
    end
    create_index <= delivered_cid[10:0];
  end

  always_ff @(posedge host_clk) begin
    for (int i = 0; i < 2 * SLOTS; i++) begin
      if (link_rst || entry_clear[i])
        slots[i / SLOTS][i % SLOTS] <= '0;
      else if (entry_create[i])
        slots[i / SLOTS][i % SLOTS] <= '{valid: 1'b1, index: create_index, outstanding: 6'd1};
      else if (entry_increment[i] || entry_decrement[i])
        slots[i / SLOTS][i % SLOTS].outstanding <= slots[i / SLOTS][i % SLOTS].outstanding +
                                                   {{5{!entry_increment[i]}}, 1'b1};
    end
  end

  // The write is registered and lands a cycle later, long before the next
  // record of any connection reads the entry.
  logic        end_write;
  logic [31:0] end_value;

  always_ff @(posedge host_clk) begin
    end_write <= undo || (update && update_data && (update_hit || update_drain));
    end_value <= undo ? undo_direct_end : data_end;
    if (end_write) direct_end_ram[{update_group, update_slot}] <= end_value;
  end

  always_ff @(posedge host_clk) begin
    if (link_rst) begin
      delivered_due <= 1'b0;
      undo_valid    <= 1'b0;
    end else begin
      if (choose) begin
        delivered_due <= 1'b0;
        undo_valid    <= 1'b0;
      end

      if (update) begin
        undo_valid      <= update_data;
        undo_direct_end <= direct_end;
        if (update_drain_last) delivered_due <= 1'b1;
      end

      if (undo) undo_valid <= 1'b0;
    end
  end

  // EMISSION
  record_header_t delivered_header;

  always_comb begin
    delivered_header      = '0;
    delivered_header.kind = REC_DELIVERED;
    delivered_header.cid  = pointer_cid;
    delivered_header.seq  = delivered_seq;
  end

  // The chosen header is copied in a preparing cycle and a body word is
  // picked by the one-hot source, so the output stage sees few inputs.
  logic [63:0] out_header0, out_header1;
  logic        out_ends;
  logic        body_valid;
  logic [66:0] body_word;

  always_ff @(posedge host_clk)
    if (emit == EMIT_PREPARE) begin
      out_header0 <= {header_word0[selected][63:32], delivered_bit, header_word0[selected][30:0]};
      out_header1 <= header_word1[selected];
      out_ends    <= header_ends[selected];
    end

  always_comb begin
    body_valid = 1'b0;
    body_word  = '0;
    for (int s = 0; s < SOURCES; s++) begin
      body_valid = body_valid | (body_source[s] && source_valid[s]);
      body_word  = body_word | ({67{body_source[s]}} & source_word[s]);
    end
  end

  always_comb begin
    stage_valid = 1'b0;
    stage_word  = '0;
    case (emit)
      EMIT_HEADER0: begin
        stage_valid = 1'b1;
        stage_word  = {3'b001, out_header0};
      end
      EMIT_HEADER1: begin
        stage_valid = 1'b1;
        stage_word  = {1'b0, out_ends, 1'b0, out_header1};
      end
      EMIT_BODY: begin
        stage_valid = body_valid;
        stage_word  = {body_word[66:65], 1'b0, body_word[63:0]};
      end
      EMIT_DELIVERED0: begin
        stage_valid = 1'b1;
        stage_word  = {3'b001, delivered_header[63:0]};
      end
      EMIT_DELIVERED1: begin
        stage_valid = 1'b1;
        stage_word  = {3'b010, delivered_header[127:64]};
      end
      default: ;
    endcase
  end

  always_ff @(posedge host_clk) begin
    if (link_rst) begin
      emit          <= EMIT_IDLE;
      body_source   <= '0;
      header_source <= '0;
      last_selected <= 2'd0;
      selected      <= 2'd0;
    end else if (host_rst) begin
      // hold the record in progress
    end else begin
      case (emit)
        EMIT_IDLE:
          if (choose) begin
            emit          <= EMIT_PREPARE;
            selected      <= choice;
            last_selected <= choice;
          end
        EMIT_PREPARE:
          emit <= EMIT_HEADER0;
        EMIT_HEADER0:
          if (stage_ready) begin
            emit          <= EMIT_HEADER1;
            header_source <= SOURCES'(1) << selected;
          end
        EMIT_HEADER1:
          if (stage_ready) begin
            header_source <= '0;
            emit <= out_ends ? (delivered_due ? EMIT_DELIVERED0 : EMIT_IDLE) : EMIT_BODY;
            if (!out_ends) body_source <= SOURCES'(1) << selected;
          end
        EMIT_BODY:
          if (stage_ready && body_valid && (body_word[65] || body_word[66])) begin
            emit        <= delivered_due ? EMIT_DELIVERED0 : EMIT_IDLE;
            body_source <= '0;
          end
        EMIT_DELIVERED0:
          if (stage_ready) emit <= EMIT_DELIVERED1;
        EMIT_DELIVERED1:
          if (stage_ready) emit <= EMIT_IDLE;
        default:
          emit <= EMIT_IDLE;
      endcase
    end
  end

  // OUTPUT REGISTER
  // A skid register keeps the framer's ready out of the selection logic.
  skid_reg #(.WIDTH(67)) output_stage (
    .clk(host_clk), .rst(link_rst),
    .in_valid(stage_valid && !host_rst), .in_ready(output_ready), .in_data(stage_word),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_word)
  );

  assign stage_ready = !host_rst && output_ready;
  assign stage_take  = stage_valid && stage_ready;

endmodule
