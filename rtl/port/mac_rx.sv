// Receive MAC: preamble and SFD strip, FCS and length check, FCS holdback.
module mac_rx import toe_pkg::*, port_pkg::*; (
  input  logic       clk,
  input  logic       rst,

  input  logic       rx_dv,
  input  logic       rx_er,
  input  logic [7:0] rx_data,

  input  logic       accept,         // the frame store can take a new frame
  output logic       frame_start,
  output logic       byte_valid,     // stored bytes, FCS held back
  output logic [7:0] byte_data,
  output logic       frame_end,      // one cycle after the last stored byte
  output logic       fcs_bad,        // FCS mismatch or RX_ER, valid with frame_end
  output logic       length_bad,     // outside 64 to 1522 bytes, valid with frame_end
  output logic       refused         // SFD seen while the store was still busy
);

  localparam int MIN_BYTES = 64;
  localparam int MAX_BYTES = MAX_FRAME + 4;

  typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, DISCARD} state_e;

  state_e      state;
  logic [31:0] crc;
  logic [31:0] holdback;           // last four bytes, the FCS at frame end
  logic [10:0] count;              // bytes after the SFD, saturating
  logic        receive_error;

  always_ff @(posedge clk) begin
    frame_start <= 1'b0;
    frame_end   <= 1'b0;
    refused     <= 1'b0;
    byte_valid  <= 1'b0;

    // A frame may be under way when the reset ends, and its payload can hold
    // 0xD5, so the MAC waits for the idle gap before it looks for an SFD.
    if (rst) begin
      state <= DISCARD;
    end else begin
      case (state)
        // PREAMBLE AND SFD
        // A PHY may shorten the preamble, so any run of 0x55 (also none)
        // followed by 0xD5 starts a frame.
        IDLE, PREAMBLE: begin
          crc           <= CRC_PRESET;
          count         <= '0;
          receive_error <= 1'b0;
          if (!rx_dv) begin
            state <= IDLE;
          end else if (rx_er) begin
            state <= DISCARD;
          end else if (rx_data == 8'h55) begin
            state <= PREAMBLE;
          end else if (rx_data == 8'hD5 && accept) begin
            state       <= FRAME;
            frame_start <= 1'b1;
          end else begin
            state   <= DISCARD;
            refused <= rx_data == 8'hD5;
          end
        end

        // FRAME BODY
        FRAME: begin
          if (rx_dv) begin
            crc      <= crc32_byte(crc, rx_data);
            holdback <= {holdback[23:0], rx_data};
            if (count != '1) count <= count + 1'b1;
            if (rx_er) receive_error <= 1'b1;
            byte_valid <= count >= 11'd4 && count < 11'(MAX_BYTES);
            byte_data  <= holdback[31:24];
          end else begin
            state      <= IDLE;
            frame_end  <= 1'b1;
            fcs_bad    <= receive_error || crc != CRC_RESIDUE;
            length_bad <= count < 11'(MIN_BYTES) || count > 11'(MAX_BYTES);
          end
        end

        DISCARD: begin
          if (!rx_dv) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
