// =============================================================
// reassembly.sv
// Per-flow regions, fill loop and credit returns
// =============================================================

module reassembly
  import dubline_pkg::*;
(
  input  logic         clk_core,
  input  logic         reset_core,
  input  logic         scan_enable,

  // Fabric data cells
  input  logic         cell_valid,
  input  logic [31:0]  cell_hot,
  input  logic [255:0] cell_payload,

  // Configuration
  input  logic [31:0]  egress_enable,
  input  logic [15:0]  drain_cycles,
  input  logic         region_write,
  input  logic         threshold_write,
  input  logic [4:0]   config_flow,
  input  logic [23:0]  config_data,
  output logic         config_ready,

  // Status reads
  input  logic         status_request,
  input  logic [4:0]   status_flow,
  output logic         status_valid,
  output logic [7:0]   status_start,
  output logic [7:0]   status_size,
  output logic [7:0]   status_low,
  output logic [7:0]   status_start_level,
  output logic [7:0]   status_high,
  output logic [7:0]   status_fill,
  output logic [1:0]   status_state,

  // Flow round
  input  logic [4:0]   round_slot,
  input  logic [31:0]  slot_hot,
  input  logic [31:0]  next_hot,
  input  logic [31:0]  next_limit_hot,
  input  logic [31:0]  next_region_hot,

  // Threshold moves, for the flow of the next slot
  input  logic         move_valid,
  input  logic [7:0]   move_low,
  input  logic [7:0]   move_high,
  output logic         move_done,
  output logic         move_at_target,

  // Playout
  output logic         serve_block,
  input  logic         serve_valid,
  input  logic [31:0]  serve_hot,
  input  logic [31:0]  served_hot,
  output logic [31:0]  flow_run,
  output logic [31:0]  flow_idle,
  output logic [31:0]  fill_nonzero,
  output logic [31:0]  fill_over_one,
  output logic [1:0]   rate_class,
  output logic [255:0] read_data,

  // Credit returns
  output logic         return_valid,
  output logic         return_absolute,
  output logic [4:0]   return_flow,
  output logic [7:0]   return_count,
  input  logic         return_ready,

  // Counter events
  output logic         disabled_drop,
  output logic         overflow_drop,
  output logic         underrun
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] FLUSH = 2'd1;
  localparam logic [1:0] FILL  = 2'd2;
  localparam logic [1:0] RUN   = 2'd3;

  localparam logic [1:0] CLASS_NORMAL = 2'd0;
  localparam logic [1:0] CLASS_SLOW   = 2'd1;
  localparam logic [1:0] CLASS_FAST   = 2'd2;

  localparam logic [8:0] OWED_MAX = 9'd255;

  // Whether x + y equals k, modulo 256, tested bit by bit without
  // propagating a carry: each bit needs a carry in that the bit below
  // must produce.
  function automatic logic sum_equals(input logic [7:0] x, input logic [7:0] y, input logic [7:0] k);
    logic [7:0] carry_needed;
    logic [7:0] carry_made;
    carry_needed = x ^ y ^ k;
    carry_made   = {(x[6:0] & y[6:0]) | ((x[6:0] | y[6:0]) & carry_needed[6:0]), 1'b0};
    return (carry_needed == carry_made);
  endfunction

  // ===========================================================
  // Per-flow state
  // ===========================================================

  // Owed credit is signed. A value of -1 marks a lowering of high that
  // waits for the next played cell, and the visible high is then high + 1.
  // The headroom is high minus fill, kept as its own counter so that the
  // room test needs no subtraction. It is loaded when the flow leaves
  // Idle and is meaningful in every other state.
  logic [7:0]  region_start  [FLOWS];
  logic [7:0]  region_size   [FLOWS];
  logic [7:0]  start_level   [FLOWS];
  logic [7:0]  low           [FLOWS];
  logic [7:0]  high          [FLOWS];
  logic [7:0]  fill          [FLOWS];
  logic [8:0]  headroom      [FLOWS];
  logic [7:0]  write_pointer [FLOWS];
  logic [7:0]  read_address  [FLOWS];
  logic [8:0]  owed          [FLOWS];
  logic [10:0] drain_rounds  [FLOWS];
  logic [1:0]  state         [FLOWS];
  logic [31:0] absolute_pending;
  logic [31:0] accepting;
  logic [31:0] room_for_cell;
  logic [31:0] entry_waiting;
  logic [31:0] underrun_hot;

  // The gated banks clear one cycle into a core reset. Their clock gate
  // enables take this local copy and not the far end of the reset tree.
  logic reset_delayed;

  always_ff @(posedge clk_core) begin
    reset_delayed <= reset_core;
  end

  // ===========================================================
  // Events on the second port: serve, flow entry, status read
  // ===========================================================

  // The event's flow is kept one-hot. The read addresses of a serve or
  // entry and the fields that only a status read needs are selected by
  // copies of their own.
  logic        event_serve;
  logic        event_entry;
  logic        event_status;
  logic [31:0] event_hot;
  logic [31:0] address_hot;
  logic [31:0] status_hot;
  logic [31:0] status_decoded;
  logic        status_busy;
  logic        status_issue;
  logic        ahead_entry;

  assign status_issue = status_request & !status_busy;

  // A serve is refused while a data cell is in the fill loop, because
  // that cell takes the buffer port in the cycle the serve would read.
  assign serve_block = cell_valid | ahead_entry | status_issue;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      event_serve  <= 1'b0;
      event_entry  <= 1'b0;
      event_status <= 1'b0;
      event_hot    <= 32'd0;
      address_hot  <= 32'd0;
    end else begin
      event_entry  <= ahead_entry;
      event_status <= !ahead_entry & status_issue;
      event_serve  <= !ahead_entry & !status_issue & serve_valid;
      if (ahead_entry) begin
        event_hot   <= next_hot;
        address_hot <= next_hot;
      end else if (status_issue) begin
        event_hot   <= status_decoded;
        address_hot <= 32'd0;
      end else begin
        event_hot   <= serve_hot;
        address_hot <= serve_hot;
      end
    end
  end

  assign status_decoded = 32'd1 << status_flow;

  always_ff @(posedge clk_core) begin
    status_hot <= status_decoded;
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      status_busy <= 1'b0;
    end else if (!status_request) begin
      status_busy <= 1'b0;
    end else if (status_issue & !ahead_entry) begin
      status_busy <= 1'b1;
    end
  end

  // ===========================================================
  // Fill loop
  // ===========================================================

  logic [7:0]  cell_pointer;
  logic [7:0]  cell_size;
  logic [7:0]  cell_start;
  logic        cell_accepted;
  logic        store;
  logic [7:0]  pointer_increment;
  logic        pointer_wrap;
  logic [7:0]  pointer_next;
  logic        slot_move;
  logic [31:0] move_hot;
  logic        slot_visible_up;
  logic        slot_visible_down;
  logic        slot_raise;
  logic        slot_lower;

  always_comb begin
    cell_pointer = '0;
    cell_size    = '0;
    cell_start   = '0;
    for (int i = 0; i < FLOWS; i++) begin
      cell_pointer = cell_pointer | (write_pointer[i] & {8{cell_hot[i]}});
      cell_size    = cell_size    | (region_size[i]   & {8{cell_hot[i]}});
      cell_start   = cell_start   | (region_start[i]  & {8{cell_hot[i]}});
    end
  end

  // The room test runs per flow beside the counters, so the store
  // decision is a one-bit select and not a compare after the mux.
  assign cell_accepted = ((cell_hot & accepting) != 32'd0);
  assign store = ((cell_hot & room_for_cell) != 32'd0);

  assign pointer_increment = cell_pointer + 8'd1;
  assign pointer_wrap = sum_equals(cell_pointer, 8'd1, cell_size);
  assign pointer_next = pointer_wrap ? 8'd0 : pointer_increment;

  // Drop counts
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      disabled_drop <= 1'b0;
      overflow_drop <= 1'b0;
    end else begin
      disabled_drop <= cell_valid & !cell_accepted;
      overflow_drop <= cell_valid & cell_accepted & !store;
    end
  end

  // ===========================================================
  // Buffer write stage
  // ===========================================================

  logic         write_cell;
  logic [7:0]   write_start;
  logic [7:0]   write_offset;
  logic [255:0] write_payload;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      write_cell <= 1'b0;
    end else begin
      write_cell <= store;
    end
  end

  always_ff @(posedge clk_core) begin
    write_start   <= cell_start;
    write_offset  <= cell_pointer;
    write_payload <= cell_payload;
  end

  // ===========================================================
  // Second port: serve, entry and status
  // ===========================================================

  logic [7:0] event_read_address;
  logic [7:0] event_size;
  logic [7:0] event_start;
  logic [7:0] read_increment;
  logic [7:0] read_sum;
  logic [6:0] read_carry;
  logic       read_wrap;
  logic [7:0] serve_address_bus;

  always_comb begin
    event_read_address = '0;
    event_size         = '0;
    event_start        = '0;
    for (int i = 0; i < FLOWS; i++) begin
      event_read_address = event_read_address | (read_address[i] & {8{address_hot[i]}});
      event_size         = event_size         | (region_size[i]  & {8{event_hot[i]}});
      event_start        = event_start        | (region_start[i] & {8{event_hot[i]}});
    end
  end

  // Read addresses are kept absolute, so a read needs no add. The read
  // wraps when address + 1 equals start + size, that is when address +
  // ~start + ~size + 3 is zero. The three operands are reduced to two
  // first.
  assign read_increment = event_read_address + 8'd1;
  assign read_sum   = event_read_address ^ ~event_start ^ ~event_size;
  assign read_carry = (event_read_address[6:0] & ~event_start[6:0]) |
                      (event_read_address[6:0] & ~event_size[6:0]) |
                      (~event_start[6:0] & ~event_size[6:0]);
  assign read_wrap  = sum_equals(read_sum, {read_carry, 1'b0}, 8'd253);

  always_comb begin
    if (event_entry | read_wrap) begin
      serve_address_bus = event_start;
    end else begin
      serve_address_bus = read_increment;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      underrun <= 1'b0;
    end else begin
      underrun <= (underrun_hot != 32'd0);
    end
  end

  // Status
  logic [7:0] status_read_fill;
  logic       status_read_owed_sign;
  logic [7:0] status_read_low;
  logic [7:0] status_read_start_level;
  logic [7:0] status_read_high;
  logic [1:0] status_read_state;
  logic       status_read_negative;

  always_comb begin
    status_read_fill        = '0;
    status_read_owed_sign   = '0;
    status_read_low         = '0;
    status_read_start_level = '0;
    status_read_high        = '0;
    status_read_state       = '0;
    for (int i = 0; i < FLOWS; i++) begin
      status_read_fill        = status_read_fill        | (fill[i]         & {8{status_hot[i]}});
      status_read_owed_sign   = status_read_owed_sign   | (owed[i][8]      & status_hot[i]);
      status_read_low         = status_read_low         | (low[i]          & {8{status_hot[i]}});
      status_read_start_level = status_read_start_level | (start_level[i]  & {8{status_hot[i]}});
      status_read_high        = status_read_high        | (high[i]         & {8{status_hot[i]}});
      status_read_state       = status_read_state       | (state[i]        & {2{status_hot[i]}});
    end
  end

  assign status_read_negative = status_read_owed_sign & (status_read_state != IDLE);

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= event_status;
    end
  end

  always_ff @(posedge clk_core) begin
    if (event_status) begin
      status_start       <= event_start;
      status_size        <= event_size;
      status_low         <= status_read_low;
      status_start_level <= status_read_start_level;
      status_high        <= status_read_high + {7'd0, status_read_negative};
      status_fill        <= (status_read_state == IDLE) ? 8'd0 : status_read_fill;
      status_state       <= status_read_state;
    end
  end

  // ===========================================================
  // Buffer, bytes 0 to 15 and 16 to 31 at one address
  // ===========================================================

  logic       buffer_enable;
  logic [7:0] buffer_address;

  assign buffer_enable  = write_cell | event_serve;
  assign buffer_address = write_cell ? write_start + write_offset : event_read_address;

  sram_256x128 u_buffer_low (
    .clk          (clk_core),
    .enable       (buffer_enable),
    .write_enable (write_cell),
    .address      (buffer_address),
    .write_data   (write_payload[127:0]),
    .read_data    (read_data[127:0])
  );

  sram_256x128 u_buffer_high (
    .clk          (clk_core),
    .enable       (buffer_enable),
    .write_enable (write_cell),
    .address      (buffer_address),
    .write_data   (write_payload[255:128]),
    .read_data    (read_data[255:128])
  );

  // ===========================================================
  // Slot stage, one cycle ahead of the flow's slot
  // ===========================================================

  logic [7:0]  ahead_fill;
  logic [7:0]  ahead_low;
  logic [7:0]  ahead_start_level;
  logic [7:0]  ahead_high;
  logic [7:0]  ahead_size;
  logic [8:0]  ahead_owed;
  logic [1:0]  ahead_state;
  logic [10:0] ahead_drain;
  logic        ahead_absolute;
  logic        ahead_negative;
  logic        ahead_positive;
  logic        ahead_fresh;
  logic [8:0]  ahead_level;
  logic [7:0]  ahead_visible;
  logic [8:0]  ahead_middle_twice;
  logic        high_below_target;
  logic        high_above_target;
  logic        high_below_size;
  logic        high_next_target;
  logic        high_next_size;
  logic        visible_below_target;
  logic        visible_above_target;
  logic        visible_below_size;
  logic [1:0]  ahead_class;
  logic        ahead_drain_end;
  logic        ahead_flush_done;
  logic        ahead_fill_to_run;
  logic        ahead_zero;
  logic        ahead_take_absolute;
  logic [10:0] drain_initial;
  logic        low_up;
  logic        low_down;
  logic [7:0]  low_moved;
  logic [7:0]  high_moved;
  logic        raise;
  logic        lower;
  logic        visible_up;
  logic        visible_down;
  logic        owed_up;
  logic        owed_down;
  logic        owed_taken;
  logic        ahead_owed_one;
  logic [7:0]  ahead_owed_less;
  logic [7:0]  relative_count;
  logic [7:0]  visible_moved;
  logic        ahead_take;
  logic        carry_serve;

  always_comb begin
    ahead_fill        = '0;
    ahead_owed        = '0;
    ahead_state       = '0;
    ahead_low         = '0;
    ahead_high        = '0;
    ahead_start_level = '0;
    ahead_size        = '0;
    ahead_drain       = '0;
    for (int i = 0; i < FLOWS; i++) begin
      ahead_fill        = ahead_fill        | (fill[i]         & {8{next_hot[i]}});
      ahead_owed        = ahead_owed        | (owed[i]         & {9{next_hot[i]}});
      ahead_state       = ahead_state       | (state[i]        & {2{next_hot[i]}});
      ahead_low         = ahead_low         | (low[i]          & {8{next_limit_hot[i]}});
      ahead_high        = ahead_high        | (high[i]         & {8{next_limit_hot[i]}});
      ahead_start_level = ahead_start_level | (start_level[i]  & {8{next_region_hot[i]}});
      ahead_size        = ahead_size        | (region_size[i]  & {8{next_region_hot[i]}});
      ahead_drain       = ahead_drain       | (drain_rounds[i] & {11{next_region_hot[i]}});
    end
  end

  assign ahead_absolute = ((absolute_pending & next_hot) != 32'd0);

  assign ahead_negative = ahead_owed[8] & (ahead_state != IDLE);
  assign ahead_positive = !ahead_owed[8] & (ahead_owed != 9'd0);
  assign ahead_fresh    = !ahead_state[1] | ahead_absolute;
  assign ahead_visible  = ahead_high + {7'd0, ahead_negative};

  // Fill correction class. The fill is above the middle mark,
  // (start_level + visible) / 2 rounded down, when twice the fill
  // exceeds the sum of the two. High stays below 255 while a lowering
  // waits, so the visible high never wraps.
  assign ahead_level = {ahead_fill, 1'b0};
  assign ahead_middle_twice = {1'b0, ahead_start_level} + {1'b0, ahead_high} + {8'd0, ahead_negative};

  always_comb begin
    if (ahead_fill < ahead_low) begin
      ahead_class = CLASS_SLOW;
    end else if (ahead_level > ahead_middle_twice) begin
      ahead_class = CLASS_FAST;
    end else begin
      ahead_class = CLASS_NORMAL;
    end
  end

  // Flow state steps
  assign ahead_entry       = ((entry_waiting & next_hot) != 32'd0);
  assign ahead_drain_end   = (ahead_drain == 11'd0);
  assign ahead_flush_done  = (ahead_state == FLUSH) & ahead_drain_end & !ahead_absolute;
  assign ahead_fill_to_run = (ahead_state == FILL) & (ahead_fill >= ahead_start_level);

  // The flush lasts whole rounds, at least one. The drain register holds
  // the rounds left after the current one, so it fits 11 bits for every
  // value of DRAIN_CYCLES (65535 gives 2047, 2048 rounds in all).
  assign drain_initial = (drain_cycles == 16'd0) ? 11'd0 : 11'((drain_cycles - 16'd1) >> 5);

  // The visible high is compared as high, corrected by one where high + 1
  // meets the other side, so that no add comes before the compares.
  assign high_below_target = (ahead_high < move_high);
  assign high_above_target = (ahead_high > move_high);
  assign high_below_size   = (ahead_high < ahead_size);
  assign high_next_target  = sum_equals(ahead_high, 8'd1, move_high);
  assign high_next_size    = sum_equals(ahead_high, 8'd1, ahead_size);

  assign visible_below_target = high_below_target & !(ahead_negative & high_next_target);
  assign visible_above_target = ahead_negative ? !high_below_target : high_above_target;
  assign visible_below_size   = high_below_size & !(ahead_negative & high_next_size);

  // Threshold move. Lowering high with credit held by the far end takes
  // one owed cell, or marks the next played cell to go unreturned (owed
  // of -1). The steps are decided here and applied in the slot.
  assign low_up   = move_valid & (ahead_low < move_low);
  assign low_down = move_valid & (ahead_low > move_low);
  assign raise    = move_valid & visible_below_target & visible_below_size;
  assign lower    = move_valid & visible_above_target & (ahead_fresh | !ahead_negative);

  // Both moved limits are formed beside the compares that choose them
  always_comb begin
    if (low_up) begin
      low_moved = ahead_low + 8'd1;
    end else if (low_down) begin
      low_moved = ahead_low - 8'd1;
    end else begin
      low_moved = ahead_low;
    end
  end

  always_comb begin
    if (raise) begin
      high_moved = ahead_high + 8'd1;
    end else if (lower) begin
      high_moved = ahead_high - 8'd1;
    end else begin
      high_moved = ahead_high;
    end
  end

  assign visible_up   = raise & (ahead_fresh | !ahead_negative);
  assign visible_down = lower & (ahead_fresh | ahead_positive);
  assign owed_up      = raise & !ahead_fresh;
  assign owed_down    = lower & !ahead_fresh;

  assign visible_moved = ahead_visible + {{7{visible_down}}, visible_up | visible_down};

  // Credit return, taken in the slot whatever the move. The absolute 0 is
  // taken on entry to Flush, and the absolute of Fill in the slot in
  // which the flush ends. A pending absolute 0 holds the flush for a
  // round, so that no absolute return replaces another.
  assign ahead_take_absolute = ahead_entry | ahead_flush_done | ahead_absolute;
  assign ahead_zero = ahead_entry | ((ahead_state == FLUSH) & !ahead_flush_done);

  // A lowering in the slot of an owed return takes its cell from the
  // return, which is then not taken if nothing is left
  assign owed_taken      = owed_down & ahead_positive;
  assign ahead_owed_one  = (ahead_owed == 9'd1);
  assign ahead_owed_less = ahead_owed[7:0] - 8'd1;
  assign relative_count  = owed_taken ? ahead_owed_less : ahead_owed[7:0];

  assign ahead_take = ahead_entry | ahead_flush_done |
                      ((ahead_state != IDLE) & (ahead_absolute | (ahead_positive & !(owed_taken & ahead_owed_one))));

  // A serve of this flow in the current cycle is added on again in the
  // slot, because the slot writes owed from the value read here.
  assign carry_serve = ((served_hot & next_hot) != 32'd0);

  // ===========================================================
  // Slot stage, in the flow's slot
  // ===========================================================

  logic        slot_entry;
  logic        slot_zero;
  logic        slot_flush_done;
  logic        slot_fill_to_run;
  logic        slot_drain_write;
  logic [10:0] slot_drain_next;
  logic [7:0]  slot_fill;
  logic [7:0]  slot_visible;
  logic [8:0]  slot_owed;
  logic [7:0]  slot_relative;
  logic [7:0]  slot_target_low;
  logic [7:0]  slot_target_high;
  logic        slot_owed_up;
  logic        slot_owed_down;
  logic [7:0]  slot_low_next;
  logic [7:0]  slot_high_next;
  logic        slot_take;
  logic        slot_take_absolute;
  logic [7:0]  absolute_count;
  logic [7:0]  slot_count;
  logic        slot_carry;
  logic        take_now;
  logic        serve_same_slot;
  logic [2:0]  slot_owed_step;
  logic [2:0]  slot_owed_step_served;
  logic [1:0]  slot_owed_kept;
  logic [9:0]  slot_owed_sum;
  logic [9:0]  slot_owed_sum_served;
  logic [8:0]  slot_owed_held;
  logic [8:0]  slot_owed_served;
  logic [8:0]  slot_owed_cleared;
  logic [8:0]  slot_owed_cleared_served;
  logic        slot_owed_clear;
  logic        slot_owed_serve;
  logic [8:0]  slot_owed_bus;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      slot_entry       <= 1'b0;
      slot_flush_done  <= 1'b0;
      slot_fill_to_run <= 1'b0;
      slot_drain_write <= 1'b0;
      slot_move        <= 1'b0;
      move_hot         <= 32'd0;
      slot_take        <= 1'b0;
      slot_carry       <= 1'b0;
    end else begin
      slot_entry       <= ahead_entry;
      slot_flush_done  <= ahead_flush_done;
      slot_fill_to_run <= ahead_fill_to_run;
      slot_drain_write <= ahead_entry | ((ahead_state == FLUSH) & !ahead_drain_end);
      slot_move        <= move_valid;
      move_hot         <= move_valid ? next_hot : 32'd0;
      slot_take        <= ahead_take;
      slot_carry       <= carry_serve;
    end
  end

  always_ff @(posedge clk_core) begin
    slot_drain_next    <= ahead_entry ? drain_initial : ahead_drain - 11'd1;
    slot_zero          <= ahead_zero;
    slot_fill          <= ahead_fill;
    slot_visible       <= visible_moved;
    slot_low_next      <= low_moved;
    slot_high_next     <= high_moved;
    slot_owed          <= ahead_owed;
    slot_relative      <= relative_count;
    slot_target_low    <= move_low;
    slot_target_high   <= move_high;
    slot_raise         <= raise;
    slot_lower         <= lower;
    slot_owed_up       <= owed_up;
    slot_owed_down     <= owed_down;
    slot_visible_up    <= visible_up;
    slot_visible_down  <= visible_down;
    slot_take_absolute <= ahead_take_absolute;
    rate_class         <= ahead_class;
  end

  // The return register is free or is taken in this cycle
  assign take_now = slot_take & (!return_valid | return_ready);
  assign serve_same_slot = ((served_hot & slot_hot) != 32'd0);

  // Targets reached after the move
  assign move_done = slot_move;
  assign move_at_target = (slot_low_next == slot_target_low) & (slot_visible == slot_target_high);

  // Absolute credit: the visible high after the move minus the fill
  always_comb begin
    if (slot_zero | (slot_visible <= slot_fill)) begin
      absolute_count = 8'd0;
    end else begin
      absolute_count = slot_visible - slot_fill;
    end
  end

  assign slot_count = slot_take_absolute ? absolute_count : slot_relative;

  // Owed credit written in the slot: the value read ahead, or zero when
  // a return is taken or the flow enters Flush, moved by the step, plus
  // the serves of this flow in the two cycles since the read. The four
  // results are formed before the return and the serve of this cycle
  // are known. A taken return carries any lowering's cell, so only a
  // raise and the serves stay owed.
  assign slot_owed_step = 3'(slot_carry & !slot_entry) + 3'(slot_owed_up) - 3'(slot_owed_down);
  assign slot_owed_step_served = slot_owed_step + 3'd1;
  assign slot_owed_kept = 2'(slot_carry & !slot_entry) + 2'(slot_owed_up);
  assign slot_owed_sum = {slot_owed[8], slot_owed} + {{7{slot_owed_step[2]}}, slot_owed_step};
  assign slot_owed_sum_served = {slot_owed[8], slot_owed} + {{7{slot_owed_step_served[2]}}, slot_owed_step_served};
  assign slot_owed_cleared = 9'(slot_owed_kept);
  assign slot_owed_cleared_served = 9'(slot_owed_kept) + 9'd1;

  always_comb begin
    if (!slot_owed_sum[9] & (slot_owed_sum[8:0] > OWED_MAX)) begin
      slot_owed_held = OWED_MAX;
    end else begin
      slot_owed_held = slot_owed_sum[8:0];
    end
  end

  always_comb begin
    if (!slot_owed_sum_served[9] & (slot_owed_sum_served[8:0] > OWED_MAX)) begin
      slot_owed_served = OWED_MAX;
    end else begin
      slot_owed_served = slot_owed_sum_served[8:0];
    end
  end

  assign slot_owed_clear = slot_entry | take_now;
  assign slot_owed_serve = serve_same_slot & !slot_entry;

  always_comb begin
    case ({slot_owed_clear, slot_owed_serve})
      2'b00:   slot_owed_bus = slot_owed_held;
      2'b01:   slot_owed_bus = slot_owed_served;
      2'b10:   slot_owed_bus = slot_owed_cleared;
      default: slot_owed_bus = slot_owed_cleared_served;
    endcase
  end

  // Return register
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      return_valid    <= 1'b0;
      return_absolute <= 1'b0;
      return_flow     <= 5'd0;
      return_count    <= 8'd0;
    end else if (take_now) begin
      return_valid    <= 1'b1;
      return_absolute <= slot_take_absolute;
      return_flow     <= round_slot;
      return_count    <= slot_count;
    end else if (return_ready) begin
      return_valid    <= 1'b0;
    end
  end

  // ===========================================================
  // Threshold and region writes
  // ===========================================================

  logic        config_write;
  logic [31:0] config_hot;
  logic [15:0] limit_bus;
  logic [15:0] region_bus;
  logic [7:0]  start_level_bus;

  // A configuration write waits while a move owns the threshold bus
  assign config_ready = !slot_move;
  assign config_write = (region_write | threshold_write) & config_ready;
  assign config_hot = 32'd1 << config_flow;

  always_comb begin
    if (reset_delayed) begin
      limit_bus = 16'd0;
    end else if (slot_move) begin
      limit_bus = {slot_high_next, slot_low_next};
    end else begin
      limit_bus = {config_data[23:16], config_data[7:0]};
    end
  end

  assign region_bus      = reset_delayed ? 16'd0 : config_data[15:0];
  assign start_level_bus = reset_delayed ? 8'd0 : config_data[15:8];

  // ===========================================================
  // Per-flow registers
  // ===========================================================

  for (genvar f = 0; f < FLOWS; f++) begin : flow

    logic        slot_here;
    logic        store_here;
    logic        serve_here;
    logic        entry_here;
    logic        address_here;
    logic        move_here;
    logic        region_enable;
    logic        start_level_enable;
    logic        limit_enable;
    logic        drain_enable;
    logic        region_clock;
    logic        start_level_clock;
    logic        limit_clock;
    logic        drain_clock;
    logic [7:0]  start_register;
    logic [7:0]  size_register;
    logic [7:0]  start_level_register;
    logic [7:0]  low_register;
    logic [7:0]  high_register;
    logic [10:0] drain_register;
    logic [7:0]  fill_up;
    logic [7:0]  fill_down;
    logic [7:0]  high_next;
    logic [2:0]  headroom_step;
    logic [8:0]  headroom_kept;
    logic [8:0]  headroom_stored;
    logic [8:0]  owed_served;
    logic        negative_here;
    logic        room_now;
    logic        room_up;
    logic        room_down;
    logic        room_here;

    assign slot_here    = slot_hot[f];
    assign serve_here   = served_hot[f];
    assign entry_here   = event_entry & event_hot[f];
    assign address_here = (event_serve | event_entry) & address_hot[f];
    assign move_here    = move_hot[f];

    // A cell stored and a cell served in one cycle leave the fill as it
    // is. Each counter forms its next values beside the store decision,
    // which only picks one.
    assign store_here = cell_hot[f] & room_for_cell[f];
    assign fill_up    = fill[f] + 8'd1;
    assign fill_down  = fill[f] - 8'd1;

    // The playout's fill flags are kept as registers beside the fill
    always_ff @(posedge clk_core) begin
      if (entry_here) begin
        fill[f]          <= 8'd0;
        fill_nonzero[f]  <= 1'b0;
        fill_over_one[f] <= 1'b0;
      end else if (store_here & !serve_here) begin
        fill[f]          <= fill_up;
        fill_nonzero[f]  <= (fill_up != 8'd0);
        fill_over_one[f] <= (fill_up[7:1] != 7'd0);
      end else if (serve_here & !store_here) begin
        fill[f]          <= fill_down;
        fill_nonzero[f]  <= (fill_down != 8'd0);
        fill_over_one[f] <= (fill_down[7:1] != 7'd0);
      end
    end

    // Headroom follows every change of the fill and of high
    assign high_next       = limit_enable ? limit_bus[15:8] : high[f];
    assign headroom_step   = 3'(serve_here) + 3'(move_here & slot_raise) - 3'(move_here & slot_lower);
    assign headroom_kept   = headroom[f] + {{6{headroom_step[2]}}, headroom_step};
    assign headroom_stored = headroom_kept - 9'd1;

    always_ff @(posedge clk_core) begin
      if (entry_here) begin
        headroom[f] <= {1'b0, high_next};
      end else if (store_here) begin
        headroom[f] <= headroom_stored;
      end else begin
        headroom[f] <= headroom_kept;
      end
    end

    always_ff @(posedge clk_core) begin
      if (entry_here) begin
        write_pointer[f] <= 8'd0;
      end else if (store_here) begin
        write_pointer[f] <= pointer_next;
      end
    end

    always_ff @(posedge clk_core) begin
      if (address_here) begin
        read_address[f] <= serve_address_bus;
      end
    end

    assign owed_served = (owed[f] == OWED_MAX) ? OWED_MAX : owed[f] + 9'd1;

    always_ff @(posedge clk_core) begin
      if (slot_here) begin
        owed[f] <= slot_owed_bus;
      end else if (serve_here) begin
        owed[f] <= owed_served;
      end
    end

    // A serve in Run that takes the last cell, with none stored in the
    // same cycle, returns the flow to Fill
    assign underrun_hot[f] = serve_here & (state[f] == RUN) & fill_nonzero[f] & !fill_over_one[f] & !store_here;

    // Egress state
    always_ff @(posedge clk_core) begin
      if (reset_core | !egress_enable[f]) begin
        state[f] <= IDLE;
      end else if (slot_here & slot_entry) begin
        state[f] <= FLUSH;
      end else if (slot_here & slot_flush_done) begin
        state[f] <= FILL;
      end else if (slot_here & slot_fill_to_run) begin
        state[f] <= RUN;
      end else if (underrun_hot[f]) begin
        state[f] <= FILL;
      end
    end

    always_ff @(posedge clk_core) begin
      if (reset_core | !egress_enable[f]) begin
        absolute_pending[f] <= 1'b0;
      end else if (slot_here) begin
        absolute_pending[f] <= (absolute_pending[f] | slot_entry | slot_flush_done) & !(take_now & slot_take_absolute);
      end
    end

    // Rarely written registers, on gated clocks
    assign region_enable      = reset_delayed | (config_write & region_write & config_hot[f]);
    assign start_level_enable = reset_delayed | (config_write & threshold_write & config_hot[f]);
    assign limit_enable       = start_level_enable | move_here;
    assign drain_enable       = slot_drain_write & slot_here;

    clock_gate u_region_gate (
      .clk         (clk_core),
      .enable      (region_enable),
      .test_enable (scan_enable),
      .gated_clk   (region_clock)
    );

    clock_gate u_start_level_gate (
      .clk         (clk_core),
      .enable      (start_level_enable),
      .test_enable (scan_enable),
      .gated_clk   (start_level_clock)
    );

    clock_gate u_limit_gate (
      .clk         (clk_core),
      .enable      (limit_enable),
      .test_enable (scan_enable),
      .gated_clk   (limit_clock)
    );

    clock_gate u_drain_gate (
      .clk         (clk_core),
      .enable      (drain_enable),
      .test_enable (scan_enable),
      .gated_clk   (drain_clock)
    );

    always_ff @(posedge region_clock) begin
      start_register <= region_bus[7:0];
      size_register  <= region_bus[15:8];
    end

    always_ff @(posedge start_level_clock) begin
      start_level_register <= start_level_bus;
    end

    always_ff @(posedge limit_clock) begin
      low_register  <= limit_bus[7:0];
      high_register <= limit_bus[15:8];
    end

    always_ff @(posedge drain_clock) begin
      drain_register <= slot_drain_next;
    end

    assign region_start[f] = start_register;
    assign region_size[f]  = size_register;
    assign start_level[f]  = start_level_register;
    assign low[f]          = low_register;
    assign high[f]         = high_register;
    assign drain_rounds[f] = drain_register;

    // Room for a cell against the visible high, as moved in this cycle
    assign negative_here = owed[f][8] & (state[f] != IDLE);
    assign room_now      = !headroom[f][8] & (negative_here | (headroom[f] != 9'd0));
    assign room_up       = !headroom[f][8] | (negative_here & (headroom[f] == 9'h1FF));
    assign room_down     = !headroom[f][8] & ((headroom[f][7:1] != 7'd0) |
                                              (negative_here & headroom[f][0]));

    always_comb begin
      if (move_here & slot_visible_up) begin
        room_here = room_up;
      end else if (move_here & slot_visible_down) begin
        room_here = room_down;
      end else begin
        room_here = room_now;
      end
    end

    assign accepting[f]     = state[f][1];
    assign room_for_cell[f] = state[f][1] & room_here;
    assign entry_waiting[f] = (state[f] == IDLE) & egress_enable[f];

    // Flags for the playout
    assign flow_run[f]  = (state[f] == RUN);
    assign flow_idle[f] = (state[f] == IDLE);

  end

endmodule
