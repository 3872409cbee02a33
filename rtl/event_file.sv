// ============================================================================
// event_file.sv                   Event file macros, write queue and clearing
// ============================================================================

module event_file
  import kinsale_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        test_mode,
  output logic        clearing,

  // Broadcast register B0
  input  logic [1:0]  bcast_valid,
  input  logic [27:0] bcast_tag,
  output logic        wq_almost_full,
  output logic [3:0]  wq_level,

  // Reference read, address in one cycle and bytes in the next
  input  logic        read_enable,
  input  logic [9:0]  read_event,
  output logic [7:0]  read_declared,
  output logic [7:0]  read_provided,

  // Declaration update and forwarding
  input  logic        update_enable,
  input  logic        update_write,
  input  logic [9:0]  update_event,
  input  logic [7:0]  update_declared,
  input  logic        forward_load,
  input  logic [9:0]  forward_event,
  input  logic [7:0]  forward_in,
  output logic [7:0]  forward_out
);

  // The flag counts the entries and the tags on their way in. It rises on
  // the edge after that sum reaches four, and B0 of that cycle was granted
  // before, so the sum peaks at five, or at six if the arbiter registers the
  // flag before it withholds grants.
  localparam int WQ_DEPTH     = 6;
  localparam int WQ_THRESHOLD = 4;

  // --------------------------------------------------------------------------
  // Clearing
  // --------------------------------------------------------------------------

  logic [6:0] clear_row;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      clearing  <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 7'd1;
      if (&clear_row)
        clearing <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Declaration writes and forwarding
  // --------------------------------------------------------------------------

  // The last three completed references, newest in entry 0. The macro data of
  // a reference can miss the writes of the three references ahead of it,
  // because the oldest of them can be written on its read edge.
  logic [2:0] history_valid;
  logic [9:0] history_event [3];
  logic [7:0] history_byte  [3];
  logic       declared_write;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      history_valid  <= '0;
      declared_write <= 1'b0;
    end else begin
      declared_write <= update_enable & update_write;
      if (update_enable)
        history_valid <= {history_valid[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk_core) begin
    if (update_enable) begin
      history_event[0] <= update_event;
      history_byte[0]  <= update_declared;
      history_event[1] <= history_event[0];
      history_byte[1]  <= history_byte[0];
      history_event[2] <= history_event[1];
      history_byte[2]  <= history_byte[1];
    end
  end

  // Matches are found as a reference enters the rename stage, against the
  // history after that edge. They hold while it waits, because the history
  // moves only when it completes.
  logic [2:0] match_hold;
  logic [2:0] match_shift;
  logic [2:0] forward_match;

  always_comb begin
    for (int entry = 0; entry < 3; entry++)
      match_hold[entry] = history_valid[entry] && history_event[entry] == forward_event;
    match_shift = {match_hold[1:0], update_event == forward_event};
  end

  always_ff @(posedge clk_core) begin
    if (core_reset)
      forward_match <= '0;
    else if (forward_load)
      forward_match <= update_enable ? match_shift : match_hold;
  end

  assign forward_out = forward_match[0] ? history_byte[0]
                     : forward_match[1] ? history_byte[1]
                     : forward_match[2] ? history_byte[2]
                     :                    forward_in;

  // Declaration macro port
  logic        declared_enable;
  logic [6:0]  declared_address;
  logic [63:0] declared_data;
  logic [63:0] declared_mask;
  logic [63:0] declared_row;

  assign declared_enable  = clearing | declared_write;
  assign declared_address = clearing ? clear_row : history_event[0][9:3];
  assign declared_data    = clearing ? 64'd0 : {8{history_byte[0]}};
  assign declared_mask    = clearing ? '1 : 64'hFF << {history_event[0][2:0], 3'd0};

  ef_sram u_declared (
    .clk           (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_event[9:3]),
    .read_data     (declared_row),
    .write_enable  (declared_enable),
    .write_address (declared_address),
    .write_data    (declared_data),
    .write_mask    (declared_mask)
  );

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------

  // B0 is registered once more here, so that the entries are written from
  // a local copy. A read lays both over the queue.
  logic [1:0]          queued_valid;
  logic [27:0]         queued_tag;

  always_ff @(posedge clk_core) begin
    if (core_reset)
      queued_valid <= '0;
    else
      queued_valid <= bcast_valid;
  end

  always_ff @(posedge clk_core) begin
    queued_tag <= bcast_tag;
  end

  logic [WQ_DEPTH-1:0] queue_valid;
  logic [6:0]          queue_row   [WQ_DEPTH];
  logic [63:0]         queue_mask  [WQ_DEPTH];
  logic [63:0]         queue_value [WQ_DEPTH];
  logic [WQ_DEPTH-1:0] queue_head;
  logic [WQ_DEPTH-1:0] queue_tail;
  logic [3:0]          queue_level;
  logic [3:0]          queue_level_next;

  // Ports of the registered copy
  logic [6:0]          port_row   [2];
  logic [63:0]         port_bit   [2];
  logic [1:0]          port_phase;
  logic [WQ_DEPTH-1:0] port_hit   [2];
  logic [1:0]          port_merge;

  // Entry selection, pointers one-hot
  logic                drain;
  logic [WQ_DEPTH-1:0] draining;
  logic                new_first;
  logic                new_second;
  logic                second_joins;
  logic [WQ_DEPTH-1:0] tail_after;
  logic [WQ_DEPTH-1:0] second_slot;
  logic [WQ_DEPTH-1:0] allocate;
  logic [WQ_DEPTH-1:0] target     [2];

  // Drain and merge
  assign drain    = queue_level != 4'd0 && !clearing;
  assign draining = drain ? queue_head : '0;

  // The entry that drains on this edge takes no merge, so a provide to its
  // row opens a new entry and no row is ever held twice.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      port_row[port]   = queued_tag[14*port+3 +: 7];
      port_bit[port]   = 64'd1 << {queued_tag[14*port +: 3], queued_tag[14*port+10 +: 3]};
      port_phase[port] = ~queued_tag[14*port+13];
      for (int entry = 0; entry < WQ_DEPTH; entry++)
        port_hit[port][entry] = queue_valid[entry] && !draining[entry]
                                && queue_row[entry] == port_row[port];
      port_merge[port] = queued_valid[port] & (|port_hit[port]);
    end
  end

  // New entries
  assign new_first    = queued_valid[0] & ~port_merge[0];
  assign second_joins = queued_valid[1] & ~port_merge[1] & new_first & (port_row[0] == port_row[1]);
  assign new_second   = queued_valid[1] & ~port_merge[1] & ~second_joins;
  assign tail_after   = {queue_tail[WQ_DEPTH-2:0], queue_tail[WQ_DEPTH-1]};
  assign second_slot  = new_first ? tail_after : queue_tail;
  assign allocate     = (new_first ? queue_tail : '0) | (new_second ? second_slot : '0);
  assign target[0]    = port_merge[0] ? port_hit[0] : new_first ? queue_tail : '0;
  assign target[1]    = port_merge[1] ? port_hit[1]
                      : second_joins  ? queue_tail
                      : new_second    ? second_slot
                      :                 '0;

  // Pointers and level
  assign queue_level_next = queue_level - {3'd0, drain} + {3'd0, new_first} + {3'd0, new_second};

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      queue_valid    <= '0;
      queue_head     <= WQ_DEPTH'(1);
      queue_tail     <= WQ_DEPTH'(1);
      queue_level    <= '0;
      wq_almost_full <= 1'b0;
    end else begin
      queue_valid    <= (queue_valid & ~draining) | allocate;
      if (drain)
        queue_head   <= {queue_head[WQ_DEPTH-2:0], queue_head[WQ_DEPTH-1]};
      if (new_first && new_second)
        queue_tail   <= {tail_after[WQ_DEPTH-2:0], tail_after[WQ_DEPTH-1]};
      else if (new_first || new_second)
        queue_tail   <= tail_after;
      queue_level    <= queue_level_next;
      wq_almost_full <= queue_level_next + {3'd0, bcast_valid[0]} + {3'd0, bcast_valid[1]}
                        >= 4'(WQ_THRESHOLD);
    end
  end

  // Entry contents
  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < WQ_DEPTH; entry++) begin
      if (allocate[entry])
        queue_row[entry] <= (new_first && queue_tail[entry]) ? port_row[0] : port_row[1];
      for (int slot = 0; slot < 64; slot++) begin
        queue_mask[entry][slot] <= (target[0][entry] && port_bit[0][slot])
                                   || (target[1][entry] && port_bit[1][slot])
                                   || (queue_mask[entry][slot] && !allocate[entry]);
        if (target[1][entry] && port_bit[1][slot])
          queue_value[entry][slot] <= port_phase[1];
        else if (target[0][entry] && port_bit[0][slot])
          queue_value[entry][slot] <= port_phase[0];
      end
    end
  end

  assign wq_level = queue_level;

  // Provide macro port
  logic        provided_enable;
  logic [6:0]  provided_address;
  logic [63:0] provided_data;
  logic [63:0] provided_mask;
  logic [63:0] provided_row;

  logic [6:0]  head_row;
  logic [63:0] head_value;
  logic [63:0] head_mask;

  // Oldest entry
  always_comb begin
    head_row   = '0;
    head_value = '0;
    head_mask  = '0;
    for (int entry = 0; entry < WQ_DEPTH; entry++)
      if (queue_head[entry]) begin
        head_row   = head_row   | queue_row[entry];
        head_value = head_value | queue_value[entry];
        head_mask  = head_mask  | queue_mask[entry];
      end
  end

  assign provided_enable  = clearing | drain;
  assign provided_address = clearing ? clear_row : head_row;
  assign provided_data    = clearing ? 64'd0 : head_value;
  assign provided_mask    = clearing ? '1 : head_mask;

  ef_sram u_provided (
    .clk           (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_event[9:3]),
    .read_data     (provided_row),
    .write_enable  (provided_enable),
    .write_address (provided_address),
    .write_data    (provided_data),
    .write_mask    (provided_mask)
  );

  // --------------------------------------------------------------------------
  // Read merge
  // --------------------------------------------------------------------------

  // A read on the edge after cycle n sees every provide of B0 up to cycle n:
  // the macro holds the rows drained up to that edge, the queue holds the
  // rest up to cycle n-2, and B0 of cycles n-1 (the local copy) and n is
  // laid over them in that order. No row is held twice in the queue, so its
  // entries need no order.
  logic [WQ_DEPTH-1:0] read_hit;
  logic [7:0]          overlay_mask;
  logic [7:0]          overlay_value;
  logic [2:0]          read_byte_q;
  logic [7:0]          overlay_mask_q;
  logic [7:0]          overlay_value_q;
  logic [7:0]          provided_raw;

  always_comb begin
    overlay_mask  = '0;
    overlay_value = '0;
    for (int entry = 0; entry < WQ_DEPTH; entry++) begin
      read_hit[entry] = queue_valid[entry] && queue_row[entry] == read_event[9:3];
      if (read_hit[entry]) begin
        overlay_mask  = overlay_mask | queue_mask[entry][8*read_event[2:0] +: 8];
        overlay_value = overlay_value
                        | (queue_value[entry][8*read_event[2:0] +: 8]
                           & queue_mask[entry][8*read_event[2:0] +: 8]);
      end
    end
    for (int port = 0; port < 2; port++)
      if (queued_valid[port] && queued_tag[14*port +: 10] == read_event) begin
        overlay_mask[queued_tag[14*port+10 +: 3]]  = 1'b1;
        overlay_value[queued_tag[14*port+10 +: 3]] = ~queued_tag[14*port+13];
      end
    for (int port = 0; port < 2; port++)
      if (bcast_valid[port] && bcast_tag[14*port +: 10] == read_event) begin
        overlay_mask[bcast_tag[14*port+10 +: 3]]  = 1'b1;
        overlay_value[bcast_tag[14*port+10 +: 3]] = ~bcast_tag[14*port+13];
      end
  end

  always_ff @(posedge clk_core) begin
    if (read_enable) begin
      read_byte_q     <= read_event[2:0];
      overlay_mask_q  <= overlay_mask;
      overlay_value_q <= overlay_value;
    end
  end

  // Bytes of the read event
  assign read_declared = declared_row[8*read_byte_q +: 8];
  assign provided_raw  = provided_row[8*read_byte_q +: 8];
  assign read_provided = (provided_raw & ~overlay_mask_q) | overlay_value_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks start when a reset of two cycles or more ends, because
  // from an arbitrary power-up state the registers and the inputs hold
  // anything until then, and the registered reset itself can be high
  // for a single cycle. Scan shift leaves the registers arbitrary again,
  // so test mode stops the checks until the next such reset. Only the
  // checks read test_mode here.
  logic [1:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (test_mode) begin
      reset_cycles <= '0;
      checks_armed <= 1'b0;
    end else if (core_reset) begin
      reset_cycles <= (reset_cycles == 2'd2) ? 2'd2 : reset_cycles + 2'd1;
    end else begin
      checks_armed <= checks_armed | (reset_cycles == 2'd2);
      reset_cycles <= '0;
    end
  end

  wq_no_overflow: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    queue_level_next <= 4'(WQ_DEPTH))
    else $error("write queue overflow");

  wq_one_row_entry: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    !read_enable || (read_hit & (read_hit - 1'b1)) == '0)
    else $error("write queue holds a row twice");

  wq_port_one_entry: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    (port_hit[0] & (port_hit[0] - 1'b1)) == '0 && (port_hit[1] & (port_hit[1] - 1'b1)) == '0)
    else $error("provide matches two write queue entries");

  ef_no_write_in_clearing: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || test_mode !== 1'b0 || !checks_armed)
    !(clearing && (declared_write || read_enable)))
    else $error("event file used while clearing");

endmodule
