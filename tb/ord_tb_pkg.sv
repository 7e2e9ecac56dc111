// ============================================================================
// ord_tb_pkg.sv : testbench header builders, rules and models
// ============================================================================

package ord_tb_pkg;

  typedef logic [159:0] word_t;
  typedef logic [127:0] header_t;

  // ----------------------------------------------------------------------------
  // Sizes and codes
  // ----------------------------------------------------------------------------
  localparam int GROUPS      = 16;
  localparam int SEQ_SPAN    = 4096;
  localparam int SLOTS       = 8192;
  localparam int NEAR_FULL   = 1020;
  localparam int COUNT_LIMIT = 1023;

  localparam logic [31:0] ID_VALUE = 32'h4F52_0002;

  // header classes
  localparam int POSTED     = 0;
  localparam int NONPOSTED  = 1;
  localparam int COMPLETION = 2;

  // record states
  localparam int UNUSED   = 0;
  localparam int QUEUED   = 1;
  localparam int TAKEN    = 2;
  localparam int RELEASED = 3;
  localparam int KILLED   = 4;

  // checks on the data of a configuration read
  localparam int READ_NONE     = 0;
  localparam int READ_EXACT    = 1;
  localparam int READ_RANGE    = 2;
  localparam int READ_RELEASED = 3;

  // registers
  localparam int REG_ID          = 0;
  localparam int REG_WINDOW_LIM  = 1;
  localparam int REG_GROUP_MAP   = 2;
  localparam int REG_STATUS      = 3;
  localparam int REG_DROPPED     = 4;
  localparam int REG_HIGH_WATER  = 5;
  localparam int REG_RELEASED    = 6;
  localparam int REG_FLAG_WAITS  = 7;
  localparam int REG_UNDERFLOWS  = 8;
  localparam int REG_AHEAD_HOLDS = 9;
  localparam int REG_ORDER_CTRL  = 10;

  // ORDER_CTRL bits
  localparam int STRICT_RO  = 0;
  localparam int STRICT_IDO = 1;
  localparam int ORDER_LOCK = 31;

  // Fmt and Type
  localparam logic [2:0] FMT_3DW      = 3'b000;
  localparam logic [2:0] FMT_4DW      = 3'b001;
  localparam logic [2:0] FMT_3DW_DATA = 3'b010;
  localparam logic [2:0] FMT_4DW_DATA = 3'b011;

  localparam logic [4:0] TYPE_MEM     = 5'b00000;
  localparam logic [4:0] TYPE_IO      = 5'b00010;
  localparam logic [4:0] TYPE_CFG0    = 5'b00100;
  localparam logic [4:0] TYPE_CFG1    = 5'b00101;
  localparam logic [4:0] TYPE_FETCH   = 5'b01100;
  localparam logic [4:0] TYPE_SWAP    = 5'b01101;
  localparam logic [4:0] TYPE_CAS     = 5'b01110;
  localparam logic [4:0] TYPE_CPL     = 5'b01010;
  localparam logic [4:0] TYPE_CPL_LK  = 5'b01011;
  localparam logic [4:0] TYPE_MSG     = 5'b10000;

  // ----------------------------------------------------------------------------
  // Header builders
  // ----------------------------------------------------------------------------
  typedef struct packed {
    logic [2:0] tc;
    logic       ido;
    logic       ro;
    logic       ns;
  } attr_t;

  function automatic logic [31:0] dword0(logic [2:0] fmt, logic [4:0] kind, attr_t attr,
                                         logic [9:0] length);
    logic [31:0] dw;
    dw        = '0;
    dw[31:29] = fmt;
    dw[28:24] = kind;
    dw[22:20] = attr.tc;
    dw[18]    = attr.ido;
    dw[13]    = attr.ro;
    dw[12]    = attr.ns;
    dw[9:0]   = length;
    return dw;
  endfunction

  function automatic header_t request(logic [2:0] fmt, logic [4:0] kind, attr_t attr,
                                     logic [9:0] length, logic [15:0] requester,
                                     logic [7:0] tag, logic [7:0] byte_enables,
                                     logic [31:0] dword2, logic [31:0] dword3);
    return {dword3, dword2, requester, tag, byte_enables, dword0(fmt, kind, attr, length)};
  endfunction

  function automatic header_t mem_write(attr_t attr, logic [15:0] requester, logic [7:0] tag,
                                        logic [63:0] address, logic [9:0] length);
    return request(FMT_4DW_DATA, TYPE_MEM, attr, length, requester, tag, 8'hFF,
                   address[63:32], {address[31:2], 2'b00});
  endfunction

  function automatic header_t mem_read(attr_t attr, logic [15:0] requester, logic [7:0] tag,
                                       logic [63:0] address, logic [9:0] length);
    return request(FMT_4DW, TYPE_MEM, attr, length, requester, tag, 8'hFF,
                   address[63:32], {address[31:2], 2'b00});
  endfunction

  function automatic header_t atomic_op(attr_t attr, logic [4:0] kind, logic [15:0] requester,
                                        logic [7:0] tag, logic [63:0] address);
    return request(FMT_4DW_DATA, kind, attr, 10'd2, requester, tag, 8'h00,
                   address[63:32], {address[31:3], 3'b000});
  endfunction

  function automatic header_t io_read(attr_t attr, logic [15:0] requester, logic [7:0] tag,
                                      logic [31:0] address);
    return request(FMT_3DW, TYPE_IO, attr, 10'd1, requester, tag, 8'h0F,
                   {address[31:2], 2'b00}, 32'h0);
  endfunction

  function automatic header_t message(attr_t attr, bit with_data, logic [2:0] routing,
                                      logic [15:0] requester, logic [7:0] tag, logic [7:0] code,
                                      logic [31:0] detail);
    return request(with_data ? FMT_4DW_DATA : FMT_4DW, TYPE_MSG | {2'b00, routing}, attr,
                   with_data ? 10'd1 : 10'd0, requester, tag, code, detail, ~detail);
  endfunction

  function automatic header_t completion(attr_t attr, bit with_data, bit locked,
                                         logic [15:0] completer, logic [2:0] status,
                                         logic [11:0] byte_count, logic [15:0] requester,
                                         logic [7:0] tag, logic [6:0] lower_address,
                                         logic [31:0] dword3);
    logic [31:0] dw1;
    logic [31:0] dw2;
    dw1 = {completer, status, 1'b0, byte_count};
    dw2 = {requester, tag, 1'b0, lower_address};
    return {dword3, dw2, dw1,
            dword0(with_data ? FMT_3DW_DATA : FMT_3DW, locked ? TYPE_CPL_LK : TYPE_CPL, attr,
                   with_data ? 10'd1 : 10'd0)};
  endfunction

  function automatic header_t config_request(bit write, bit type1, attr_t attr,
                                             logic [15:0] requester, logic [7:0] tag,
                                             logic [3:0] byte_enables, logic [15:0] target,
                                             logic [9:0] register, logic [31:0] data);
    return request(write ? FMT_3DW_DATA : FMT_3DW, type1 ? TYPE_CFG1 : TYPE_CFG0, attr,
                   10'd1, requester, tag, {4'h0, byte_enables},
                   {target, 4'h0, register, 2'b00}, data);
  endfunction

  // ----------------------------------------------------------------------------
  // Header fields
  // ----------------------------------------------------------------------------
  function automatic logic [11:0] seq_of(word_t word);
    return word[139:128];
  endfunction

  function automatic logic [3:0] group_of(logic [15:0] id, logic [3:0] shift);
    logic [31:0] wide;
    wide = {16'h0, id} >> shift;
    return wide[3:0];
  endfunction

  function automatic string class_name(header_t header);
    logic [2:0] fmt;
    logic [4:0] kind;
    fmt  = header[31:29];
    kind = header[28:24];
    if (kind == TYPE_MEM && fmt[1])
      return "MWr";
    if (kind == TYPE_MEM)
      return "MRd";
    if (kind[4:3] == 2'b10)
      return fmt[1] ? "MsgD" : "Msg";
    if (kind[4:1] == 4'b0101)
      return fmt[1] ? "CplD" : "Cpl";
    if (kind == TYPE_CFG0)
      return fmt[1] ? "CfgWr0" : "CfgRd0";
    if (kind == TYPE_CFG1)
      return fmt[1] ? "CfgWr1" : "CfgRd1";
    if (kind == TYPE_IO)
      return "IO";
    if (kind == TYPE_FETCH || kind == TYPE_SWAP || kind == TYPE_CAS)
      return "AtomicOp";
    return "other";
  endfunction

  // ----------------------------------------------------------------------------
  // Ordering rule: may the new header not pass the older one
  // ----------------------------------------------------------------------------
  // A map commit waits for every older posted request, whatever its own bits.
  function automatic bit must_wait(int new_kind, bit new_ro, bit new_ido, logic [15:0] new_id,
                                   logic [23:0] new_txn, bit new_commit,
                                   int old_kind, logic [15:0] old_id, logic [23:0] old_txn);
    bit other_id;
    other_id = new_ido && (new_id != old_id);
    if (old_kind == POSTED) begin
      if (new_commit)
        return 1'b1;
      if (new_kind == NONPOSTED)
        return !other_id;
      return !(new_ro || other_id);
    end
    if (old_kind == COMPLETION && new_kind == COMPLETION)
      return new_txn == old_txn;
    return 1'b0;
  endfunction

  `include "ord_random.svh"
  `include "ord_root_port.svh"
  `include "ord_bridge.svh"
  `include "ord_checker.svh"

endpackage
