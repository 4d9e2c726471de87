// Codes and field widths shared by the core units.
package ct_pkg;

  // OPERATIONS
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_INSERT = 2'd1;
  localparam logic [1:0] OP_UPDATE = 2'd2;
  localparam logic [1:0] OP_AGE = 2'd3;

  // RESPONSE CODES
  localparam logic [3:0] RSP_HIT = 4'd0;
  localparam logic [3:0] RSP_MISS = 4'd1;
  localparam logic [3:0] RSP_INSERTED = 4'd2;
  localparam logic [3:0] RSP_INSERTED_EVICT = 4'd3;
  localparam logic [3:0] RSP_UPDATED = 4'd4;
  localparam logic [3:0] RSP_NOT_FOUND = 4'd5;
  localparam logic [3:0] RSP_REJECT_QUOTA = 4'd6;
  localparam logic [3:0] RSP_REJECT_FULL = 4'd7;
  localparam logic [3:0] RSP_AGED = 4'd8;
  localparam logic [3:0] RSP_RENEWED = 4'd9;
  localparam logic [3:0] RSP_AGE_NONE = 4'd10;

  // SLOW-PATH REASONS
  localparam logic [1:0] SLOW_MISS = 2'd0;
  localparam logic [1:0] SLOW_EVICTED = 2'd1;
  localparam logic [1:0] SLOW_AGED = 2'd2;

  // ENTRY LAYOUT
  // Key bits 127:0 live in the 256x128 macro, and the rest of the entry forms one 64-bit word.
  localparam int KEY_BITS = 144;
  localparam int KEY_LOW_BITS = 128;
  localparam int INFO_BITS = 64;
  localparam int INFO_KEY_HIGH = 48;    // key[143:128] at info[63:48]
  localparam int INFO_TENANT = 40;      // info[47:40]
  localparam int INFO_STATE = 36;       // info[39:36]
  localparam int INFO_TIMEOUT = 20;     // info[35:20]
  localparam int INFO_ACTION = 0;       // info[19:0]

  // RECORD WIDTHS
  localparam int RSP_BITS = 4 + 4 + 20;
  localparam int SLOW_BITS = 2 + 8 + 4 + 20 + KEY_BITS;

endpackage
