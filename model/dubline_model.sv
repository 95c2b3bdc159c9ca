// =============================================================
// dubline_model.sv
// Reference model of the block at its ports
// =============================================================

`timescale 1ns / 1ps

package dubline_model;

  // =============================================================
  // Sizes and codes
  // =============================================================

  localparam int FLOWS             = 32;
  localparam int CELL_BYTES        = 32;
  localparam int BUFFER_CELLS      = 256;
  localparam int ROUND_CYCLES      = 32;
  localparam int FRACTION_BITS     = 20;
  localparam int INGRESS_SLOTS     = 2;
  localparam int EGRESS_FIFO_WORDS = 64;
  localparam int EGRESS_LEAD_WORDS = 32;
  localparam int ANSWER_QUEUE      = 4;
  localparam int BURST_ALLOWANCE   = 32;
  localparam int MIN_RAMP_TICK     = 256;
  localparam int RESET_EDGES       = 3;

  // Core cycles of the block's own return and judging paths, counted in
  // edges. A return taken in a slot is on fab_tx RETURN_LATENCY edges after
  // the slot's last edge. A data cell taken from fab_rx at an edge meets
  // the flow state of the slot that ends JUDGE_LATENCY edges later, so a
  // cell taken at the last edge of the slot of Fill entry is stored.
  // DRAIN_CYCLES must exceed the fabric round trip by their sum.
  localparam int RETURN_LATENCY    = 2;
  localparam int JUDGE_LATENCY     = 0;
  localparam int DRAIN_MARGIN      = RETURN_LATENCY + JUDGE_LATENCY;

  typedef logic [255:0] payload_t;
  typedef logic [319:0] cell_t;
  typedef logic [31:0]  rate_t;

  localparam logic [1:0] TYPE_DATA     = 2'd0;
  localparam logic [1:0] TYPE_CONFIG   = 2'd1;
  localparam logic [1:0] TYPE_CREDIT   = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  localparam int STATE_IDLE  = 0;
  localparam int STATE_FLUSH = 1;
  localparam int STATE_FILL  = 2;
  localparam int STATE_RUN   = 3;

  // =============================================================
  // Register map
  // =============================================================

  localparam logic [15:0] REG_RAMP_TICK             = 16'h0001;
  localparam logic [15:0] REG_DRAIN_CYCLES          = 16'h0002;
  localparam logic [15:0] REG_ENGINE_COUNT          = 16'h0003;
  localparam logic [15:0] REG_INGRESS_DROPS         = 16'h0010;
  localparam logic [15:0] REG_EGRESS_DISABLED_DROPS = 16'h0011;
  localparam logic [15:0] REG_EGRESS_OVERFLOW_DROPS = 16'h0012;
  localparam logic [15:0] REG_UNDERRUNS             = 16'h0013;
  localparam logic [15:0] REG_CONFIG_DROPS          = 16'h0014;

  localparam logic [15:0] FLOW_BASE   = 16'h0100;
  localparam logic [15:0] ENGINE_BASE = 16'h0400;

  localparam int FLOW_CONTROL = 0;
  localparam int IN_RATE      = 1;
  localparam int OUT_RATE     = 2;
  localparam int REGION       = 3;
  localparam int THRESHOLDS   = 4;
  localparam int FLOW_STATUS  = 5;

  localparam int ENGINE_CONTROL   = 0;
  localparam int IN_TARGET        = 1;
  localparam int IN_STEP          = 2;
  localparam int OUT_TARGET       = 3;
  localparam int OUT_STEP         = 4;
  localparam int THRESHOLD_TARGET = 5;
  localparam int IN_RATE_NOW      = 6;
  localparam int OUT_RATE_NOW     = 7;

  typedef enum int {ACCESS_NONE, ACCESS_RW, ACCESS_RO, ACCESS_CLEAR, ACCESS_WO} access_e;

  function automatic logic [15:0] flow_address(int flow, int offset);
    return FLOW_BASE + 16'(16 * flow + offset);
  endfunction

  function automatic logic [15:0] engine_address(int engine, int offset);
    return ENGINE_BASE + 16'(16 * engine + offset);
  endfunction

  // =============================================================
  // Fabric cells
  // =============================================================

  typedef struct packed {
    logic [1:0]  kind;
    logic [4:0]  flow;
    logic        credit_valid;
    logic        credit_absolute;
    logic [4:0]  credit_flow;
    logic [7:0]  credit_count;
    logic [41:0] reserved;
  } header_t;

  typedef struct packed {
    logic [191:0] unused;
    logic [31:0]  data;
    logic [7:0]   tag;
    logic [5:0]   spare;
    logic         error;
    logic         write;
    logic [15:0]  address;
  } config_t;

  function automatic header_t make_header(logic [1:0] kind, int flow);
    header_t header;
    header = '0;
    header.kind = kind;
    header.flow = 5'(flow);
    return header;
  endfunction

  function automatic header_t add_credit(header_t header, int flow, int count, bit absolute);
    header.credit_valid    = 1'b1;
    header.credit_absolute = absolute;
    header.credit_flow     = 5'(flow);
    header.credit_count    = 8'(count);
    return header;
  endfunction

  function automatic header_t cell_header(cell_t fabric_cell);
    return header_t'(fabric_cell[319:256]);
  endfunction

  function automatic payload_t cell_payload(cell_t fabric_cell);
    return fabric_cell[255:0];
  endfunction

  function automatic cell_t make_cell(header_t header, payload_t payload);
    return {header, payload};
  endfunction

  function automatic config_t make_request(logic [15:0] address, bit write, logic [31:0] data,
                                           logic [7:0] tag);
    config_t request;
    request = '0;
    request.address = address;
    request.write   = write;
    request.data    = data;
    request.tag     = tag;
    return request;
  endfunction

  // =============================================================
  // Test streams
  // =============================================================

  // Byte i of a stream is a function of its origin, flow and i. The first
  // four bytes of every 32 carry the origin, the flow and the cell number,
  // the number scrambled by a word of its stream, so that any cell can be
  // checked on its own and every data bit takes both values. Origin 0 is
  // the line receive stream, 1 the stream of an independent far end.
  function automatic logic [23:0] stream_scramble(bit origin, int flow);
    logic [31:0] mix;
    mix = (32'(flow) + (origin ? 32'd57 : 32'd13)) * 32'h9E3779B1;
    mix = mix ^ (mix >> 13);
    return mix[23:0];
  endfunction

  function automatic logic [7:0] stream_byte(bit origin, int flow, longint index);
    logic [23:0] numbered;
    logic [31:0] mix;
    int position;
    numbered = 24'(index >> 5) ^ stream_scramble(origin, flow);
    position = int'(index & 31);
    case (position)
      0: return {2'(index >> 5), origin, 5'(flow)};
      1: return numbered[7:0];
      2: return numbered[15:8];
      3: return numbered[23:16];
      default: begin
        mix = 32'(index) * 32'h9E3779B1;
        mix = mix ^ {8'(flow), 24'h5A5A5A} ^ (origin ? 32'h5BD1E995 : 32'h0);
        mix = mix ^ (mix >> 15);
        mix = mix * 32'h2C1B3C6D;
        return mix[23:16] ^ mix[7:0];
      end
    endcase
  endfunction

  function automatic payload_t stream_cell(bit origin, int flow, int cell_number);
    payload_t payload;
    longint first;
    first = longint'(cell_number) * CELL_BYTES;
    for (int b = 0; b < CELL_BYTES; b++)
      payload[8*b +: 8] = stream_byte(origin, flow, first + b);
    return payload;
  endfunction

  function automatic bit stream_decode(payload_t payload, output bit origin, output int flow,
                                       output int cell_number);
    origin = payload[5];
    flow = int'(payload[4:0]);
    cell_number = int'(payload[31:8] ^ stream_scramble(origin, flow));
    return payload == stream_cell(origin, flow, cell_number);
  endfunction

  // =============================================================
  // Rates
  // =============================================================

  function automatic rate_t rate_word(real units_per_round);
    longint scaled;
    scaled = longint'(units_per_round * 1048576.0);
    if (scaled < 0)
      scaled = 0;
    if (scaled > 64'hFFFF_FFFF)
      scaled = 64'hFFFF_FFFF;
    return rate_t'(scaled);
  endfunction

  function automatic real rate_value(rate_t rate);
    return real'(rate) / 1048576.0;
  endfunction

  function automatic int rate_ceiling(rate_t rate);
    return int'((longint'(rate) + 64'hFFFFF) >> FRACTION_BITS);
  endfunction

  function automatic int pacing_cap(rate_t rate);
    int cap;
    cap = rate_ceiling(rate) + 2;
    return (cap > 63) ? 63 : cap;
  endfunction

  // Rounds of Flush for a DRAIN_CYCLES value, 1 to 2048 over the register's
  // whole 16-bit range
  function automatic int flush_rounds(int drain_cycles);
    int rounds;
    rounds = (drain_cycles + ROUND_CYCLES - 1) / ROUND_CYCLES;
    return (rounds < 1) ? 1 : rounds;
  endfunction

  function automatic int flush_cycles(int drain_cycles);
    return flush_rounds(drain_cycles) * ROUND_CYCLES;
  endfunction

  // A data cell that arrives offset cycles after the flow's absolute 0 left
  // on fab_tx meets Flush, and is dropped, when it is judged before the
  // slot of Fill entry
  function automatic bit stale_cell_dropped(int drain_cycles, int offset);
    return offset < flush_cycles(drain_cycles) - DRAIN_MARGIN;
  endfunction

  // Playout allowance growth for one slot, corrected by the fill
  function automatic rate_t playout_increment(rate_t rate, int fill, int low, int start_level,
                                              int high);
    int mark;
    mark = (start_level + high) / 2;
    if (fill < low)
      return rate - (rate >> 12);
    if (fill > mark)
      return rate + (rate >> 12);
    return rate;
  endfunction

  function automatic rate_t saturating_add(rate_t value, rate_t increment);
    longint sum;
    sum = longint'(value) + longint'(increment);
    return (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : rate_t'(sum);
  endfunction

  // =============================================================
  // Rate tables
  // =============================================================

  // Active and shadow words of one rate table. A word that has not been
  // written since the last core reset reads 0, whatever the table's RAM
  // held, so a ramp or a flow started before the first rate write runs
  // from rate 0.
  class rate_table_model;
    rate_t word[FLOWS][2];
    bit    written[FLOWS][2];
    bit    bank[FLOWS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int f = 0; f < FLOWS; f++) begin
        written[f][0] = 1'b0;
        written[f][1] = 1'b0;
        bank[f] = 1'b0;
      end
    endfunction

    function void write(int flow, rate_t rate);
      word[flow][!bank[flow]] = rate;
      written[flow][!bank[flow]] = 1'b1;
    endfunction

    // Round boundary after a write or a ramp step
    function void flip(int flow);
      bank[flow] = !bank[flow];
    endfunction

    function rate_t active(int flow);
      return written[flow][bank[flow]] ? word[flow][bank[flow]] : 32'h0;
    endfunction
  endclass

  // =============================================================
  // Ingress packing
  // =============================================================

  class packer_model;
    logic [7:0] residue[FLOWS][$];

    function void clear();
      for (int f = 0; f < FLOWS; f++)
        residue[f].delete();
    endfunction

    // Takes one line word and returns the cells it completes
    function void push(int flow, logic [255:0] data, logic [31:0] keep, ref payload_t cells[$]);
      payload_t fabric_cell;
      for (int b = 0; b < CELL_BYTES; b++) begin
        if (!keep[b])
          break;
        residue[flow].push_back(data[8*b +: 8]);
        if (residue[flow].size() == CELL_BYTES) begin
          for (int i = 0; i < CELL_BYTES; i++)
            fabric_cell[8*i +: 8] = residue[flow][i];
          residue[flow].delete();
          cells.push_back(fabric_cell);
        end
      end
    endfunction

    static function bit keep_legal(logic [31:0] keep);
      return ((keep + 32'd1) & keep) == 32'd0;
    endfunction

    static function int keep_bytes(logic [31:0] keep);
      return $countones(keep);
    endfunction
  endclass

  // =============================================================
  // Pacing and fabric credit
  // =============================================================

  class pacer_model;
    logic [19:0] fraction;
    int credit;

    function void clear();
      fraction = '0;
      credit = 0;
    endfunction

    function void slot(rate_t rate, bit enabled);
      logic [32:0] sum;
      int carry;
      if (!enabled) begin
        clear();
        return;
      end
      sum = {13'd0, fraction} + {1'b0, rate};
      carry = int'(sum[32:20]);
      fraction = sum[19:0];
      credit = credit + carry;
      if (credit > pacing_cap(rate))
        credit = pacing_cap(rate);
    endfunction
  endclass

  class credit_account;
    int balance;

    function void clear();
      balance = 0;
    endfunction

    function void apply(bit absolute, int count);
      if (absolute)
        balance = count;
      else
        balance = (balance + count > 255) ? 255 : balance + count;
    endfunction

    function bit take();
      if (balance == 0)
        return 1'b0;
      balance--;
      return 1'b1;
    endfunction
  endclass

  // =============================================================
  // Egress regions and credit owed
  // =============================================================

  class region_model;
    int start;
    int size;
    int low;
    int start_level;
    int high;
    int fill;
    int state;
    int owed;
    int withheld;
    rate_t allowance;

    function void clear();
      start = 0;
      size = 0;
      low = 0;
      start_level = 0;
      high = 0;
      fill = 0;
      state = STATE_IDLE;
      owed = 0;
      withheld = 0;
      allowance = '0;
    endfunction

    function bit accepts();
      return (state == STATE_FILL || state == STATE_RUN) && fill < high;
    endfunction

    // Slot update of the allowance, in Run only
    function void slot(rate_t rate);
      if (state == STATE_RUN)
        allowance = saturating_add(allowance, playout_increment(rate, fill, low, start_level, high));
    endfunction

    function bit ready();
      return state == STATE_RUN && allowance >= (32 << FRACTION_BITS) && fill > 0;
    endfunction

    // One cell played out: credit is owed unless high is being lowered, and
    // taking the last cell with none stored in the cycle is an underrun
    function bit played(bit stored_now);
      allowance = allowance - (32 << FRACTION_BITS);
      fill--;
      if (withheld > 0) begin
        withheld--;
        high--;
      end else begin
        owed++;
      end
      if (fill == 0 && !stored_now) begin
        state = STATE_FILL;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function void raise_high();
      if (withheld > 0) begin
        withheld = 0;
      end else if (high < size) begin
        high++;
        owed++;
      end
    endfunction

    // At most one lowering waits, and a raise cancels it
    function void lower_high();
      if (owed > 0) begin
        owed--;
        high--;
      end else begin
        withheld = 1;
      end
    endfunction

    // Flush entry: the region is emptied and the absolute 0 is taken in
    // the same slot
    function int enter_flush();
      state = STATE_FLUSH;
      fill = 0;
      owed = 0;
      withheld = 0;
      return 0;
    endfunction

    // Fill entry, in the slot in which the flush ends. A threshold move of
    // that slot is applied first, and the absolute credit replaces any
    // credit that the move owes.
    function int enter_fill();
      state = STATE_FILL;
      owed = 0;
      return high - fill;
    endfunction

    // Far end credit that a correct block leaves outstanding at rest
    function int credit_at_rest();
      return high - fill;
    endfunction
  endclass

  // =============================================================
  // Ramp tick and engine completion
  // =============================================================

  function automatic int tick_period(int ramp_tick);
    return (ramp_tick < MIN_RAMP_TICK) ? MIN_RAMP_TICK : ramp_tick;
  endfunction

  // done after one core cycle. The fall of busy wins over a clearing write
  // in the same cycle. A start in that cycle still sees busy, so it is
  // never an accepted one.
  function automatic bit done_next(bit done, bit fall, bit accepted_start, bit clearing_write,
                                   bit core_reset);
    if (core_reset)
      return 1'b0;
    if (fall)
      return 1'b1;
    if (accepted_start || clearing_write)
      return 1'b0;
    return done;
  endfunction

  // hold after one core cycle. Every write to ENGINE_CONTROL sets it to
  // bit 3, whatever becomes of a start in the same write.
  function automatic bit hold_next(bit hold, bit control_write, bit written, bit core_reset);
    if (core_reset)
      return 1'b0;
    if (control_write)
      return written;
    return hold;
  endfunction

  // done of one engine, followed through the answers to its ENGINE_CONTROL
  // requests in the order in which the block handles them. A busy read
  // shows done 0, and the idle read after it shows what the fall left. A
  // start on an idle engine is told accepted or rejected by rejected in the
  // next read, unless another write comes first. A clearing write that may
  // meet the fall leaves done open until the next idle read.
  class engine_completion;
    bit ramping;
    bit start_open;
    bit known;
    bit done;

    function new();
      reset();
    endfunction

    function void reset();
      ramping = 1'b0;
      start_open = 1'b0;
      known = 1'b1;
      done = done_next(1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
    endfunction

    function void write(logic [31:0] data);
      if (start_open) begin
        start_open = 1'b0;
        known = 1'b0;
      end
      if (data[0] && !ramping) begin
        start_open = 1'b1;
        if (data[2])
          done = done_next(done, 1'b0, 1'b0, 1'b1, 1'b0);
      end else if (data[2] && ramping) begin
        known = 1'b0;
      end else if (data[2]) begin
        done = done_next(done, 1'b0, 1'b0, 1'b1, 1'b0);
      end
    endfunction

    // Returns 0 when the read contradicts the rules
    function bit read(logic [31:0] data, output bit expected);
      bit agrees;
      if (data[0]) begin
        expected = done_next(1'b1, 1'b0, 1'b1, 1'b0, 1'b0);
        agrees = data[2] == expected;
        ramping = 1'b1;
        start_open = 1'b0;
        known = 1'b1;
        done = done_next(expected, 1'b1, 1'b0, 1'b0, 1'b0);
        return agrees;
      end
      if (start_open && !data[1]) begin
        expected = done_next(done_next(done, 1'b0, 1'b1, 1'b0, 1'b0), 1'b1, 1'b0, 1'b0, 1'b0);
        known = 1'b1;
      end else begin
        expected = done;
      end
      agrees = !known || data[2] == expected;
      ramping = 1'b0;
      start_open = 1'b0;
      known = 1'b1;
      done = data[2];
      return agrees;
    endfunction
  endclass

  // =============================================================
  // Ramp step arithmetic
  // =============================================================

  class ramp_model;
    rate_t in_rate;
    rate_t out_rate;
    rate_t in_target;
    rate_t in_step;
    rate_t out_target;
    rate_t out_step;
    int low;
    int high;
    int low_target;
    int high_target;
    bit held;

    static function rate_t toward(rate_t now, rate_t target, rate_t step);
      if (now < target)
        return (target - now <= step) ? target : now + step;
      if (now > target)
        return (now - target <= step) ? target : now - step;
      return now;
    endfunction

    static function int cell_toward(int now, int target);
      if (now < target)
        return now + 1;
      if (now > target)
        return now - 1;
      return now;
    endfunction

    // True if value lies on the path of steps from start to target
    static function bit on_path(rate_t start, rate_t target, rate_t step, rate_t value);
      rate_t distance;
      if (value == target || value == start)
        return 1'b1;
      if (step == 0)
        return 1'b0;
      if (start < target) begin
        if (value < start || value > target)
          return 1'b0;
        distance = value - start;
      end else begin
        if (value > start || value < target)
          return 1'b0;
        distance = start - value;
      end
      return (distance % step) == 0;
    endfunction

    // A held engine drops the tick
    function void tick();
      if (held)
        return;
      in_rate = toward(in_rate, in_target, in_step);
      out_rate = toward(out_rate, out_target, out_step);
      low = cell_toward(low, low_target);
      high = cell_toward(high, high_target);
    endfunction

    function bit done();
      return in_rate == in_target && out_rate == out_target && low == low_target &&
             high == high_target;
    endfunction

    // Ticks until done when high never waits for withheld credit
    function int ticks_needed();
      ramp_model copy;
      int ticks;
      copy = new this;
      ticks = 0;
      while (!copy.done() && ticks < 100000) begin
        copy.tick();
        ticks++;
      end
      return ticks;
    endfunction
  endclass

  // =============================================================
  // Registers and configuration answers
  // =============================================================

  class register_map;
    int engines;
    logic [31:0] value[logic [15:0]];
    bit egress_enabled[FLOWS];
    bit flow_busy[FLOWS];
    bit flow_owner_known[FLOWS];
    bit thresholds_moving[FLOWS];
    bit hold[16];
    engine_completion completion[16];

    function new(int engines = 8);
      this.engines = engines;
      reset();
    endfunction

    function void reset();
      value.delete();
      foreach (egress_enabled[f]) begin
        egress_enabled[f] = 1'b0;
        flow_busy[f] = 1'b0;
        flow_owner_known[f] = 1'b1;
        thresholds_moving[f] = 1'b0;
      end
      foreach (completion[e]) begin
        if (completion[e] == null)
          completion[e] = new;
        completion[e].reset();
        hold[e] = hold_next(1'b1, 1'b0, 1'b0, 1'b1);
      end
    endfunction

    function bit is_flow(logic [15:0] address, output int flow, output int offset);
      flow = (int'(address) - int'(FLOW_BASE)) / 16;
      offset = int'(address) % 16;
      return address >= FLOW_BASE && address < FLOW_BASE + 16 * FLOWS;
    endfunction

    function bit is_engine(logic [15:0] address, output int engine, output int offset);
      engine = (int'(address) - int'(ENGINE_BASE)) / 16;
      offset = int'(address) % 16;
      return address >= ENGINE_BASE && address < ENGINE_BASE + 16 * engines;
    endfunction

    function access_e access(logic [15:0] address);
      int index;
      int offset;
      case (address)
        REG_RAMP_TICK, REG_DRAIN_CYCLES: return ACCESS_RW;
        REG_ENGINE_COUNT:                return ACCESS_RO;
        REG_INGRESS_DROPS, REG_EGRESS_DISABLED_DROPS, REG_EGRESS_OVERFLOW_DROPS,
        REG_UNDERRUNS, REG_CONFIG_DROPS: return ACCESS_CLEAR;
        default: ;
      endcase
      if (is_flow(address, index, offset)) begin
        case (offset)
          FLOW_CONTROL, REGION, THRESHOLDS: return ACCESS_RW;
          IN_RATE, OUT_RATE:                return ACCESS_WO;
          FLOW_STATUS:                      return ACCESS_RO;
          default:                          return ACCESS_NONE;
        endcase
      end
      if (is_engine(address, index, offset)) begin
        if (offset <= THRESHOLD_TARGET)
          return ACCESS_RW;
        if (offset <= OUT_RATE_NOW)
          return ACCESS_RO;
      end
      return ACCESS_NONE;
    endfunction

    function logic [31:0] read_mask(logic [15:0] address);
      int index;
      int offset;
      case (address)
        REG_RAMP_TICK, REG_DRAIN_CYCLES: return 32'h0000_FFFF;
        REG_ENGINE_COUNT:                return 32'h0000_000F;
        default: ;
      endcase
      if (access(address) == ACCESS_CLEAR)
        return 32'h0000_FFFF;
      if (is_flow(address, index, offset)) begin
        case (offset)
          FLOW_CONTROL: return 32'h0000_0003;
          REGION:       return 32'h0000_FFFF;
          THRESHOLDS:   return 32'h00FF_FFFF;
          FLOW_STATUS:  return 32'h000F_FFFF;
          default:      return 32'h0;
        endcase
      end
      if (is_engine(address, index, offset)) begin
        case (offset)
          ENGINE_CONTROL:   return 32'h0000_1F0F;
          THRESHOLD_TARGET: return 32'h00FF_00FF;
          default:          return 32'hFFFF_FFFF;
        endcase
      end
      return 32'h0;
    endfunction

    function logic [31:0] reset_value(logic [15:0] address);
      case (address)
        REG_RAMP_TICK, REG_DRAIN_CYCLES: return 32'd1024;
        REG_ENGINE_COUNT:                return 32'(engines);
        default:                         return 32'd0;
      endcase
    endfunction

    // Registers whose reads follow activity rather than the last write
    function bit volatile_read(logic [15:0] address);
      int index;
      int offset;
      if (access(address) == ACCESS_CLEAR)
        return 1'b1;
      if (is_flow(address, index, offset))
        return offset == FLOW_STATUS || (offset == THRESHOLDS && thresholds_moving[index]);
      if (is_engine(address, index, offset))
        return offset == ENGINE_CONTROL || offset == IN_RATE_NOW || offset == OUT_RATE_NOW;
      return 1'b0;
    endfunction

    function logic [31:0] stored(logic [15:0] address);
      if (value.exists(address))
        return value[address];
      return reset_value(address);
    endfunction

    // Expected answer to a request. data_mask selects the answer data bits
    // that are known, and error_known is clear where the outcome is not fixed.
    function config_t answer(config_t request, output logic [31:0] data_mask,
                             output bit error_known);
      config_t expected;
      access_e kind;
      int flow;
      int flow_offset;
      int engine;
      int engine_offset;
      bit flow_register;
      bit engine_register;
      expected = '0;
      expected.address = request.address;
      expected.write   = request.write;
      expected.tag     = request.tag;
      data_mask = 32'hFFFF_FFFF;
      error_known = 1'b1;
      kind = access(request.address);
      flow_register = is_flow(request.address, flow, flow_offset);
      engine_register = is_engine(request.address, engine, engine_offset);

      // Unmapped
      if (kind == ACCESS_NONE) begin
        expected.error = 1'b1;
        return expected;
      end

      // Reads
      if (!request.write) begin
        if (kind == ACCESS_WO)
          return expected;
        expected.data = stored(request.address) & read_mask(request.address);
        if (volatile_read(request.address))
          data_mask = 32'h0;

        // hold follows the writes alone, so it is known in every read
        if (engine_register && engine_offset == ENGINE_CONTROL) begin
          expected.data[3] = hold[engine];
          data_mask = 32'h0000_0008;
        end
        return expected;
      end

      // Writes
      case (kind)
        ACCESS_RO: expected.error = 1'b1;
        ACCESS_CLEAR: ;
        ACCESS_WO: begin
          if (flow_busy[flow])
            expected.error = 1'b1;
          if (!flow_owner_known[flow])
            error_known = 1'b0;
        end
        ACCESS_RW: begin
          if (flow_register && (flow_offset == REGION || flow_offset == THRESHOLDS)) begin
            if (egress_enabled[flow])
              expected.error = 1'b1;
          end
          if (!expected.error && !(engine_register && engine_offset == ENGINE_CONTROL))
            value[request.address] = request.data;
          if (engine_register && engine_offset == ENGINE_CONTROL)
            hold[engine] = hold_next(hold[engine], 1'b1, request.data[3], 1'b0);
          if (flow_register && flow_offset == FLOW_CONTROL) begin
            if (!request.data[1])
              thresholds_moving[flow] = 1'b0;
            egress_enabled[flow] = request.data[1];
          end
        end
        default: ;
      endcase
      return expected;
    endfunction

    // Follows done through an answer to ENGINE_CONTROL. Returns 0, with
    // the reason, when the answer breaks the rules of done.
    function bit engine_answer(config_t request, config_t answered, output string problem);
      int engine;
      int offset;
      bit expected;
      problem = "";
      if (!is_engine(request.address, engine, offset) || offset != ENGINE_CONTROL)
        return 1'b1;
      if (request.write) begin
        completion[engine].write(request.data);
        return 1'b1;
      end
      if (completion[engine].read(answered.data, expected))
        return 1'b1;
      problem = $sformatf("engine %0d reads ENGINE_CONTROL %h: busy %0d with done %0d, expected done %0d",
                          engine, answered.data, answered.data[0], answered.data[2], expected);
      return 1'b0;
    endfunction
  endclass

endpackage
