// ============================================================================
// lcf_pkg.sv
// Shared sizes and field positions of the fabric
// ============================================================================

package lcf_pkg;

  // Sizing. ENTRIES are open to every lookup, and the RESERVED entries above
  // them only to a port that holds a credit for each of its waiters.
  localparam int ENTRIES      = 35;
  localparam int ENTRY_BITS   = 6;
  localparam int RESERVED     = 1;
  localparam int TABLE        = ENTRIES + RESERVED;
  localparam int PORTS        = 4;
  localparam int SLICES       = 8;
  localparam int NODES        = 64;
  localparam int NODE_BITS    = 6;
  localparam int CREDITS      = 8;

  // Field widths
  localparam int LINE_BITS    = 28;
  localparam int WORD_BITS    = 3;
  localparam int TAG_BITS     = 17;
  localparam int REQ_BITS     = TAG_BITS + WORD_BITS + LINE_BITS;
  localparam int BEAT_BITS    = 128;
  localparam int DATA_BITS    = 64;
  localparam int ID_BITS      = 9;
  localparam int NODE_WIDTH   = 28;

  // Engine request layout
  localparam int REQ_LINE_LSB = 0;
  localparam int REQ_WORD_LSB = LINE_BITS;
  localparam int REQ_TAG_LSB  = LINE_BITS + WORD_BITS;

  // Waiter node layout
  localparam int NODE_TAG_LSB  = 0;
  localparam int NODE_WORD_LSB = 17;
  localparam int NODE_NEXT_LSB = 20;
  localparam int NODE_LAST_BIT = 26;

  // Entry states
  typedef enum logic [1:0] {
    ENTRY_FREE     = 2'd0,
    ENTRY_PENDING  = 2'd1,
    ENTRY_ARRIVING = 2'd2
  } entry_state_t;

endpackage
