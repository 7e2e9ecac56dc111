// ============================================================================
// ord_rob.sv : reorder buffer, sweep and in-order drain
// ============================================================================

module ord_rob
  import ord_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // write lanes from the arbiter
  input  logic [LANES-1:0]                 lane_valid,
  input  logic [LANES-1:0][BANKS-1:0]      lane_bank,
  input  logic [LANES-1:0][WORD_BITS-1:0]  lane_word,
  output logic [BANKS-1:0]                 bank_busy,
  output logic [BANKS-1:0]                 read_soon,

  // ingress state
  output logic [SEQ_BITS-1:0]              head_seq,
  output logic                             sweep,

  // configuration
  input  logic [3:0]                       group_shift,
  input  logic                             map_pending,
  input  logic [LANES-1:0][1:0]            order_strict,
  output logic [LANES-1:0]                 cfg_execute,
  output logic [LANES-1:0][WORD_BITS-1:0]  cfg_request,
  output logic [LANES-1:0]                 cfg_map_write,
  input  logic [LANES-1:0][WORD_BITS-1:0]  cfg_completion,

  // window
  input  logic [5:0]                       win_free,
  output logic [LANES-1:0]                 xfer_valid,
  output logic [LANES-1:0][WORD_BITS-1:0]  xfer_word,
  output attr_t [LANES-1:0]                xfer_attr,
  output logic [LANES-1:0][3:0]            xfer_group,
  output logic [LANES-1:0]                 xfer_map_commit
);

  // ----------------------------------------------------------------------------
  // Initialisation sweep
  // ----------------------------------------------------------------------------
  logic [7:0] sweep_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep     <= 1'b1;
      sweep_row <= '0;
    end else if (sweep) begin
      sweep_row <= sweep_row + 8'd1;
      if (&sweep_row) begin
        sweep <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Drain state
  // ----------------------------------------------------------------------------
  logic [SEQ_BITS-1:0] commit_seq;
  logic [SEQ_BITS-1:0] launch_seq;
  logic                waiting;
  logic [63:0]         written;

  logic [LANES-1:0]    read_valid;
  logic [SEQ_BITS-1:0] read_seq [LANES];

  logic [LANES-1:0]                data_valid;
  logic [SEQ_BITS-1:0]             data_seq;
  logic [LANES-1:0]                data_hit;
  logic [LANES-1:0]                data_map_write;
  logic [LANES-1:0][WORD_BITS-1:0] data_word;

  assign head_seq = commit_seq;

  // ----------------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------------
  logic [BANKS-1:0]                        near_written;
  logic [BANKS-1:0]                        request_read;
  logic [BANKS-1:0][2:0]                   near_slot;
  logic [BANKS-1:0][LANES-1:0]             read_lane;
  logic [BANKS-1:0]                        read_window;
  logic [BANKS:0][LANES-1:0][WORD_BITS-1:0] bus;

  assign bus[0] = '0;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ord_rob_bank #(
      .BANK (b)
    ) u_bank (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .lane_hit         ({lane_bank[1][b], lane_bank[0][b]}),
      .lane_word        (lane_word),
      .request_valid    (bank_busy[b]),
      .request_read     (request_read[b]),
      .head_seq         (commit_seq),
      .near_written     (near_written[b]),
      .near_slot        (near_slot[b]),
      .launch_tag       (launch_seq[11:3]),
      .launch_tag_next  (launch_seq[11:3] + 9'd1),
      .launch_bank      (launch_seq[2:0]),
      .read_lane        (read_lane[b]),
      .read_window      (read_window[b]),
      .sweep            (sweep),
      .sweep_row        (sweep_row),
      .bus_in           (bus[b]),
      .bus_out          (bus[b+1])
    );
  end

  // ----------------------------------------------------------------------------
  // Read launch
  // ----------------------------------------------------------------------------
  logic [SEQ_BITS-1:0] lane_seq [LANES];
  logic [2:0]          read_bank [LANES];
  logic [LANES-1:0]    known;
  logic [LANES-1:0]    arriving;
  logic [LANES-1:0]    free;
  logic [2:0]          inflight;
  logic [LANES-1:0]    room;
  logic                go;
  logic [LANES-1:0]    launch;

  assign lane_seq[0] = launch_seq;
  assign lane_seq[1] = launch_seq + 12'd1;

  // A speculative read of a word that is still in a lane register or in the
  // bank's request flop would miss, and the retry would add to its latency,
  // so the read waits for the write. A request flop that holds another word
  // is written in the cycle after the read.
  // A bank whose request flop is full while a lane register holds its next
  // word must write in this cycle, so no read is launched to it then.
  logic [BANKS-1:0] write_due;
  logic [LANES-1:0] forced;

  assign write_due = bank_busy & (lane_bank[0] | lane_bank[1]);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      read_bank[l] = lane_seq[l][2:0];
      known[l]     = written[lane_seq[l][5:0]];
      forced[l]    = write_due[read_bank[l]];
      arriving[l]  = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (lane_valid[k] && lane_word[k][SEQ_MSB:SEQ_LSB] == lane_seq[l]) begin
          arriving[l] = 1'b1;
        end
      end
      free[l] = ~forced[l] & (known[l] | (~request_read[read_bank[l]] & ~arriving[l]));
    end
  end

  // window credit
  always_comb begin
    inflight = '0;
    for (int l = 0; l < LANES; l++) begin
      inflight = inflight + {2'd0, read_valid[l]} + {2'd0, data_valid[l]} + {2'd0, xfer_valid[l]};
    end
  end

  assign room[0] = win_free > {3'd0, inflight};
  assign room[1] = win_free > {3'd0, inflight} + 6'd1;
  assign go      = ~sweep & ~map_pending;

  assign launch[0] = go & (~waiting | known[0]) & free[0] & room[0];
  assign launch[1] = launch[0] & free[1] & room[1];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        read_lane[b][l] = launch[l] & (read_bank[l] == b[2:0]);
      end
    end
  end

  // Banks that a read of a stored word can take in the next cycle, when the
  // drain reads from launch_seq + 0 to + 3. The arbiter gives such a bank no
  // second write, so that its request flop need not be written ahead of the
  // read and the drain keeps its rate.
  logic [SEQ_BITS-1:0] soon_seq;

  always_comb begin
    read_soon = '0;
    for (int k = 0; k < 4; k++) begin
      soon_seq = launch_seq + SEQ_BITS'(k);
      if (written[soon_seq[5:0]]) begin
        read_soon[soon_seq[2:0]] = go;
      end
    end
  end

  // Banks that a read can reach this cycle, from registers alone, so that
  // the macro clock gates see their enables early. Each read lane is a
  // subset.
  logic read_possible;

  assign read_possible = go & (~waiting | known[0]);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_window[b] = read_possible & ((read_bank[0] == b[2:0]) | (read_bank[1] == b[2:0]));
    end
  end

  // ----------------------------------------------------------------------------
  // Read data and lap check
  // ----------------------------------------------------------------------------
  function automatic logic local_write(input logic [WORD_BITS-1:0] word);
    attr_t attr;
    attr = decode(word);
    return word[LOCAL_BIT] & attr.cfg_write;
  endfunction

  // A group-map write is a claimed CfgWr0 to GROUP_MAP with its data inline.
  function automatic logic map_write(input logic [WORD_BITS-1:0] word);
    return local_write(word) & word[INLINE_BIT] & (word[75:66] == 10'(REG_GROUP_MAP));
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      data_valid <= '0;
    end else begin
      read_valid <= launch;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_seq[0] <= lane_seq[0];
    read_seq[1] <= lane_seq[1];
    data_seq    <= read_seq[0];
    data_word   <= bus[BANKS];
    for (int l = 0; l < LANES; l++) begin
      data_hit[l]       <= bus[BANKS][l][SEQ_MSB:SEQ_LSB] == read_seq[l];
      data_map_write[l] <= map_write(bus[BANKS][l]);
    end
  end

  // ----------------------------------------------------------------------------
  // Commit in sequence order
  // ----------------------------------------------------------------------------
  // Reads carry their sequence number and only the one equal to the commit
  // pointer is taken. Others were launched before a retry and are dropped. Lane 1
  // is read again behind a group-map write.
  logic [LANES-1:0]    is_local;
  logic                in_order;
  logic [LANES-1:0]    accept;
  logic                retry;
  logic                retry_miss;
  logic [SEQ_BITS-1:0] commit_plus;
  logic [SEQ_BITS-1:0] commit_next;

  assign is_local[0] = data_word[0][LOCAL_BIT];
  assign is_local[1] = data_word[1][LOCAL_BIT];
  assign in_order    = data_valid[0] & (data_seq == commit_seq);

  assign accept[0] = in_order & data_hit[0] & ~map_pending;
  assign accept[1] = accept[0] & data_valid[1] & data_hit[1] & ~data_map_write[0];

  assign retry      = (in_order & ~accept[0]) | (accept[0] & data_valid[1] & ~accept[1]);
  assign retry_miss = accept[0] ? ~data_hit[1] : ~data_hit[0];

  assign commit_plus = commit_seq + 12'd1;
  assign commit_next = commit_seq + {11'd0, accept[0]} + {11'd0, accept[1]};

  assign cfg_request   = data_word;
  assign cfg_map_write = data_map_write;
  assign cfg_execute   = accept & is_local;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_seq <= '0;
      launch_seq <= '0;
      waiting    <= 1'b1;
    end else begin
      commit_seq <= commit_next;
      if (retry) begin
        launch_seq <= commit_next;
        waiting    <= retry_miss;
      end else begin
        launch_seq <= launch_seq + {11'd0, launch[0]} + {11'd0, launch[1]};
        if (launch[0]) begin
          waiting <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Entries known to be written
  // ----------------------------------------------------------------------------
  // One bit for each of the 64 sequence numbers from the head on, indexed by
  // seq[5:0]. A write further ahead sets nothing, and its read is speculative.
  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if ((accept[0] && commit_seq[5:0] == i[5:0]) || (accept[1] && commit_plus[5:0] == i[5:0])) begin
          written[i] <= 1'b0;
        end else if (near_written[i % BANKS] && near_slot[i % BANKS] == i[5:3]) begin
          written[i] <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Transfer to the window
  // ----------------------------------------------------------------------------
  // ORDER_CTRL clears the RO and IDO that the window orders by. The word keeps
  // its own bits.
  logic [LANES-1:0][WORD_BITS-1:0] out_word;
  attr_t [LANES-1:0]               out_attr;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      out_word[l]                      = is_local[l] ? cfg_completion[l] : data_word[l];
      out_attr[l]                      = decode(out_word[l]);
      out_attr[l].ro                   = out_attr[l].ro & ~order_strict[l][0];
      out_attr[l].ido                  = out_attr[l].ido & ~order_strict[l][1];
      out_word[l][GROUP_MSB:GROUP_LSB] = group_of(out_attr[l].order_id, group_shift);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xfer_valid      <= '0;
      xfer_map_commit <= '0;
    end else begin
      xfer_valid      <= accept;
      xfer_map_commit <= accept & data_map_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      xfer_word[l] <= out_word[l];
      xfer_attr[l] <= out_attr[l];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      xfer_group[l] = xfer_word[l][GROUP_MSB:GROUP_LSB];
    end
  end

endmodule
