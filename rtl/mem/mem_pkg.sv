// Ring-write entry format shared by the movers and the SDRAM unit.
package mem_pkg;

  // WRITE ENTRY
  // An entry is a header word and then 1 to WRITE_WORDS_MAX data words of ring
  // bytes, byte k of a word in bits 8k+7:8k. Stream bit 64 marks the header and
  // bit 65 the last data word. An entry never crosses a 256-byte block of the
  // ring, so it stays inside one SDRAM row and never wraps the ring. Only the
  // first and last data words can be partial, and their byte enables travel in
  // the header.
  localparam int WRITE_WORDS_MAX = 32;

  typedef struct packed {
    logic [9:0]  spare;
    logic [7:0]  drains_ahead;   // drains queued before the entry, filled by sdram_unit
    logic [7:0]  last_enable;    // byte enables of the last data word
    logic [7:0]  first_enable;   // byte enables of the first data word
    logic [5:0]  words;          // data words, 1 to WRITE_WORDS_MAX
    logic [23:0] address;        // SDRAM word address of the first data word, even
  } ring_write_t;

endpackage
