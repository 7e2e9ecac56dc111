// ============================================================================
// ord_pkg.sv : widths, word fields and header decode
// ============================================================================

package ord_pkg;

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------
  localparam int PORTS       = 4;
  localparam int LANES       = 2;
  localparam int WORD_BITS   = 160;
  localparam int SEQ_BITS    = 12;
  localparam int BANKS       = 8;
  localparam int ROWS        = 256;
  localparam int ROB_ENTRIES = 2048;
  localparam int GROUPS      = 16;
  localparam int COUNT_BITS  = 10;
  localparam int ACK_BITS    = 12;
  localparam int ID_BITS     = 16;
  localparam int TXN_BITS    = 24;
  localparam int SCAN_CHAINS = 32;
  localparam int CFG_REGS    = 16;

  localparam int MIN_WINDOW_DEPTH = 32;
  localparam int MAX_WINDOW_DEPTH = 44;

  // visibility count at which a group's memory writes are held
  localparam int NEAR_FULL   = 1020;

  // ----------------------------------------------------------------------------
  // Word fields, ingress and release
  // ----------------------------------------------------------------------------
  // Header dword n occupies bits 32n+31:32n, drawn as the PCIe specification
  // draws it (byte 0 in bits 31:24).
  localparam int HDR_LSB     = 0;
  localparam int HDR_MSB     = 127;
  localparam int DW3_LSB     = 96;
  localparam int SEQ_LSB     = 128;
  localparam int SEQ_MSB     = 139;
  localparam int INLINE_BIT  = 140;
  localparam int LOCAL_BIT   = 141;   // internal: config request for this block
  localparam int GROUP_LSB   = 142;
  localparam int GROUP_MSB   = 145;
  localparam int HANDLE_LSB  = 146;
  localparam int HANDLE_MSB  = 159;

  localparam int ACK_GROUP_LSB = 0;
  localparam int ACK_COUNT_LSB = 4;

  // ----------------------------------------------------------------------------
  // Header dword 0 fields (bit positions within dword 0)
  // ----------------------------------------------------------------------------
  localparam int FMT_LSB   = 29;
  localparam int TYPE_LSB  = 24;
  localparam int IDO_BIT   = 18;
  localparam int RO_BIT    = 13;

  typedef enum logic [1:0] {
    KIND_POSTED     = 2'd0,
    KIND_NONPOSTED  = 2'd1,
    KIND_COMPLETION = 2'd2
  } kind_t;

  // ----------------------------------------------------------------------------
  // Configuration registers (dword index)
  // ----------------------------------------------------------------------------
  localparam logic [3:0] REG_ID          = 4'd0;
  localparam logic [3:0] REG_WINDOW_LIM  = 4'd1;
  localparam logic [3:0] REG_GROUP_MAP   = 4'd2;
  localparam logic [3:0] REG_STATUS      = 4'd3;
  localparam logic [3:0] REG_DROPPED     = 4'd4;
  localparam logic [3:0] REG_HIGH_WATER  = 4'd5;
  localparam logic [3:0] REG_RELEASED    = 4'd6;
  localparam logic [3:0] REG_FLAG_WAITS  = 4'd7;
  localparam logic [3:0] REG_UNDERFLOWS  = 4'd8;
  localparam logic [3:0] REG_AHEAD_HOLDS = 4'd9;
  localparam logic [3:0] REG_ORDER_CTRL  = 4'd10;
  localparam int         ORDER_LOCK_BIT  = 31;

  // ID: block code, reserved, metal revision, base revision. METAL_REV
  // only selects the tie of each revision cell, which a metal step moves.
  localparam logic [15:0] ID_BLOCK_CODE    = 16'h4F52;
  localparam logic [7:0]  ID_BASE_REVISION = 8'h02;
  localparam logic [3:0]  METAL_REV        = 4'h0;
  localparam logic [3:0]  GROUP_SHIFT_RESET = 4'd8;

  // ----------------------------------------------------------------------------
  // Decoded attributes of one header
  // ----------------------------------------------------------------------------
  typedef struct packed {
    kind_t                kind;
    logic                 counted;    // memory write, acknowledged by the bridge
    logic                 ro;
    logic                 ido;
    logic [ID_BITS-1:0]   order_id;   // requester ID, or completer ID of a completion
    logic [TXN_BITS-1:0]  txn_id;     // requester ID and tag of a completion
    logic                 cfg_read;
    logic                 cfg_write;
  } attr_t;

  function automatic attr_t decode(input logic [WORD_BITS-1:0] word);
    attr_t      attr;
    logic [2:0] fmt;
    logic [4:0] kind_field;
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;

    dw0        = word[31:0];
    dw1        = word[63:32];
    dw2        = word[95:64];
    fmt        = dw0[FMT_LSB +: 3];
    kind_field = dw0[TYPE_LSB +: 5];

    attr           = '0;
    attr.ro        = dw0[RO_BIT];
    attr.ido       = dw0[IDO_BIT];
    attr.cfg_read  = (fmt == 3'b000) && (kind_field == 5'b00100);
    attr.cfg_write = (fmt == 3'b010) && (kind_field == 5'b00100);

    // posted: memory writes and messages
    if ((fmt[1] && kind_field == 5'b00000) || kind_field[4:3] == 2'b10) begin
      attr.kind    = KIND_POSTED;
      attr.counted = (kind_field == 5'b00000);
    end else if (kind_field[4:1] == 4'b0101) begin
      attr.kind    = KIND_COMPLETION;
    end else begin
      attr.kind    = KIND_NONPOSTED;
    end

    // completer ID for completions, requester ID otherwise
    if (attr.kind == KIND_COMPLETION) begin
      attr.order_id = dw1[31:16];
      attr.txn_id   = dw2[31:8];
    end else begin
      attr.order_id = dw1[31:16];
      attr.txn_id   = dw1[31:8];
    end

    return attr;
  endfunction

  function automatic logic [3:0] group_of(input logic [ID_BITS-1:0] id, input logic [3:0] shift);
    logic [ID_BITS-1:0] shifted;
    shifted = id >> shift;
    return shifted[3:0];
  endfunction

endpackage
