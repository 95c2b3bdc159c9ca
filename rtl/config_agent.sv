// =============================================================
// config_agent.sv
// Configuration requests, register file and answer queue
// =============================================================

module config_agent
  import dubline_pkg::*;
#(
  parameter int RAMP_ENGINES = 8
) (
  input  logic        clk_core,
  input  logic        reset_core,

  // Requests from fabric_rx
  input  logic        request_valid,
  input  logic [63:0] request_payload,

  // Counter events
  input  logic        ingress_drop,
  input  logic        disabled_drop,
  input  logic        overflow_drop,
  input  logic        underrun,

  // Flow controls and settings
  output logic [31:0] ingress_enable,
  output logic [31:0] egress_enable,
  output logic [15:0] ramp_tick,
  output logic [15:0] drain_cycles,

  // Status reads
  output logic [4:0]  status_flow,
  output logic        status_request,
  input  logic        status_valid,
  input  logic [7:0]  status_start,
  input  logic [7:0]  status_size,
  input  logic [7:0]  status_low,
  input  logic [7:0]  status_start_level,
  input  logic [7:0]  status_high,
  input  logic [7:0]  status_fill,
  input  logic [1:0]  status_state,
  input  logic [7:0]  status_fabric_credit,
  input  logic [1:0]  status_stored_cells,

  // Region and threshold writes
  output logic        region_write,
  output logic        threshold_write,
  output logic [4:0]  config_flow,
  output logic [23:0] config_data,
  input  logic        config_ready,

  // Ramp
  output logic [4:0]  query_flow,
  input  logic        query_owned,
  output logic        rate_request,
  output logic        rate_table,
  output logic [4:0]  rate_flow,
  output logic [31:0] rate_data,
  input  logic        rate_grant,
  output logic        engine_write,
  output logic [3:0]  engine_index,
  output logic [2:0]  engine_offset,
  output logic [31:0] engine_data,
  output logic [RAMP_ENGINES-1:0] engine_read_hot,
  output logic [7:0]  engine_read_field,
  input  logic [31:0] engine_read_data,

  // Answers to fabric_tx
  output logic        answer_valid,
  output logic [63:0] answer_payload,
  input  logic        answer_ready
);

  localparam int ENTRIES = 4;

  localparam logic [15:0] ADDRESS_RAMP_TICK    = 16'h0001;
  localparam logic [15:0] ADDRESS_DRAIN_CYCLES = 16'h0002;
  localparam logic [15:0] ADDRESS_ENGINE_COUNT = 16'h0003;

  localparam logic [3:0] FLOW_CONTROL = 4'd0;
  localparam logic [3:0] IN_RATE      = 4'd1;
  localparam logic [3:0] OUT_RATE     = 4'd2;
  localparam logic [3:0] REGION       = 4'd3;
  localparam logic [3:0] THRESHOLDS   = 4'd4;
  localparam logic [3:0] FLOW_STATUS  = 4'd5;

  localparam logic [2:0] IN_RATE_NOW  = 3'd6;

  // Address classes, decoded as a request is queued
  localparam int CLASSES       = 6;
  localparam int CLASS_TICK    = 0;
  localparam int CLASS_DRAIN   = 1;
  localparam int CLASS_COUNT   = 2;
  localparam int CLASS_COUNTER = 3;
  localparam int CLASS_FLOW    = 4;
  localparam int CLASS_ENGINE  = 5;

  localparam logic [2:0] WAIT_NONE   = 3'd0;
  localparam logic [2:0] WAIT_STATUS = 3'd1;
  localparam logic [2:0] WAIT_RATE   = 3'd2;
  localparam logic [2:0] WAIT_REGION = 3'd3;
  localparam logic [2:0] WAIT_ENGINE = 3'd4;

  // Flow f at 0x0100 + 16f, engine e at 0x0400 + 16e
  function automatic logic [CLASSES-1:0] address_class(input logic [15:0] address);
    logic [CLASSES-1:0] class_bits;
    class_bits[CLASS_TICK]    = (address == ADDRESS_RAMP_TICK);
    class_bits[CLASS_DRAIN]   = (address == ADDRESS_DRAIN_CYCLES);
    class_bits[CLASS_COUNT]   = (address == ADDRESS_ENGINE_COUNT);
    class_bits[CLASS_COUNTER] = (address[15:3] == 13'h0002) & (address[2:0] <= 3'd4);
    class_bits[CLASS_FLOW]    = (address[15:10] == 6'd0) & ((address[9:8] == 2'd1) | (address[9:8] == 2'd2)) &
                                (address[3:0] <= FLOW_STATUS);
    class_bits[CLASS_ENGINE]  = (address[15:8] == 8'h04) & (address[7:4] < 4'(RAMP_ENGINES)) & !address[3];
    return class_bits;
  endfunction

  // ===========================================================
  // Request queue
  // ===========================================================

  // An entry holds a request until it is processed and then its answer
  // until the answer moves to the output register. The request's data is
  // taken when it is decoded, so the answer is written into the entry in
  // every cycle until the request completes.
  logic [15:0] entry_address [ENTRIES];
  logic [CLASSES-1:0] entry_class [ENTRIES];
  logic        entry_write   [ENTRIES];
  logic [7:0]  entry_tag     [ENTRIES];
  logic [31:0] entry_data    [ENTRIES];
  logic        entry_error   [ENTRIES];
  logic [ENTRIES-1:0] entry_used;
  logic [ENTRIES-1:0] entry_done;

  logic [1:0]  tail;
  logic [1:0]  head;
  logic [ENTRIES-1:0] current_hot;
  logic [2:0]  waiting;
  logic        accept;
  logic        config_drop;
  logic        answer_load;
  logic        pending;
  logic        complete;
  logic        complete_error;
  logic [31:0] complete_data;

  // Answers waiting, counting the one in the output register
  assign waiting = 3'(entry_used[0]) + 3'(entry_used[1]) + 3'(entry_used[2]) +
                   3'(entry_used[3]) + 3'(answer_valid);
  assign accept = request_valid & (waiting < 3'(ENTRIES));
  assign config_drop = request_valid & !accept;
  assign answer_load = (!answer_valid | answer_ready) & entry_done[head];

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      tail        <= 2'd0;
      head        <= 2'd0;
      current_hot <= ENTRIES'(1);
      entry_used  <= '0;
      entry_done  <= '0;
    end else begin
      if (accept) begin
        tail <= tail + 2'd1;
      end
      if (answer_load) begin
        head <= head + 2'd1;
      end
      if (complete) begin
        current_hot <= {current_hot[ENTRIES-2:0], current_hot[ENTRIES-1]};
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (accept & (tail == 2'(i))) begin
          entry_used[i] <= 1'b1;
          entry_done[i] <= 1'b0;
        end else if (answer_load & (head == 2'(i))) begin
          entry_used[i] <= 1'b0;
          entry_done[i] <= 1'b0;
        end else if (complete & current_hot[i]) begin
          entry_done[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (accept & (tail == 2'(i))) begin
        entry_address[i] <= request_payload[15:0];
        entry_class[i]   <= address_class(request_payload[15:0]);
        entry_write[i]   <= request_payload[16];
        entry_tag[i]     <= request_payload[31:24];
        entry_data[i]    <= request_payload[63:32];
        entry_error[i]   <= 1'b0;
      end else if (pending & current_hot[i]) begin
        entry_data[i]  <= complete_data;
        entry_error[i] <= complete_error;
      end
    end
  end

  // Output register
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      answer_valid   <= 1'b0;
      answer_payload <= 64'd0;
    end else if (answer_load) begin
      answer_valid   <= 1'b1;
      answer_payload <= {entry_data[head], entry_tag[head], 6'd0, entry_error[head],
                         entry_write[head], entry_address[head]};
    end else if (answer_ready) begin
      answer_valid   <= 1'b0;
    end
  end

  // ===========================================================
  // Address decode of the current request
  // ===========================================================

  logic [15:0] address;
  logic [CLASSES-1:0] address_classes;
  logic        write;
  logic [31:0] data;
  logic        is_global;
  logic        is_counter;
  logic        is_flow;
  logic        is_engine;
  logic [4:0]  flow;
  logic [3:0]  flow_offset;
  logic [3:0]  engine;
  logic [2:0]  counter;
  logic [RAMP_ENGINES-1:0] engine_hot;

  always_comb begin
    address         = '0;
    address_classes = '0;
    write           = 1'b0;
    data            = '0;
    pending         = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      address         = address         | (entry_address[i] & {16{current_hot[i]}});
      address_classes = address_classes | (entry_class[i]   & {CLASSES{current_hot[i]}});
      write           = write           | (entry_write[i]   & current_hot[i]);
      data            = data            | (entry_data[i]    & {32{current_hot[i]}});
      pending         = pending         | (entry_used[i] & !entry_done[i] & current_hot[i]);
    end
  end

  assign is_global   = address_classes[CLASS_TICK] | address_classes[CLASS_DRAIN] |
                       address_classes[CLASS_COUNT];
  assign is_counter  = address_classes[CLASS_COUNTER];
  assign is_flow     = address_classes[CLASS_FLOW];
  assign is_engine   = address_classes[CLASS_ENGINE];
  assign flow        = {address[9], address[7:4]};
  assign flow_offset = address[3:0];
  assign engine      = address[7:4];
  assign counter     = address[2:0];

  always_comb begin
    for (int e = 0; e < RAMP_ENGINES; e++) begin
      engine_hot[e] = (engine == 4'(e));
    end
  end

  assign query_flow = flow;

  // ===========================================================
  // Counters
  // ===========================================================

  logic [15:0] counters [5];
  logic [4:0]  counter_event;
  logic [4:0]  counter_clear;
  logic        clear_counter;
  logic        ingress_dropped;

  // The cell store decides a drop late in its cycle, so the drop is
  // registered here and counted one cycle later, as the egress drops are.
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      ingress_dropped <= 1'b0;
    end else begin
      ingress_dropped <= ingress_drop;
    end
  end

  assign counter_event = {config_drop, underrun, overflow_drop, disabled_drop, ingress_dropped};

  // A write clears the counter, and an event in the same cycle is counted
  for (genvar i = 0; i < 5; i++) begin : count
    assign counter_clear[i] = clear_counter & (counter == 3'(i));

    always_ff @(posedge clk_core) begin
      if (reset_core) begin
        counters[i] <= 16'd0;
      end else if (counter_clear[i]) begin
        counters[i] <= 16'(counter_event[i]);
      end else if (counter_event[i] & (counters[i] != 16'hFFFF)) begin
        counters[i] <= counters[i] + 16'd1;
      end
    end
  end

  // ===========================================================
  // Processing
  // ===========================================================

  logic [2:0] wait_state;
  logic [3:0] wait_offset;
  logic       wait_read;
  logic [31:0] status_word;

  always_comb begin
    case (wait_offset)
      REGION:     status_word = {16'd0, status_size, status_start};
      THRESHOLDS: status_word = {8'd0, status_high, status_start_level, status_low};
      default:    status_word = {12'd0, status_state, status_stored_cells, status_fabric_credit,
                                 status_fill};
    endcase
  end

  // Requests that finish in the cycle they are decoded, and the answers
  // of those that waited
  always_comb begin
    complete = 1'b0;
    complete_error = 1'b0;
    complete_data = 32'd0;
    clear_counter = 1'b0;
    case (wait_state)
      WAIT_STATUS: begin
        complete = status_valid;
        complete_data = status_word;
      end
      WAIT_RATE: begin
        complete = rate_grant;
      end
      WAIT_REGION: begin
        complete = config_ready;
      end
      WAIT_ENGINE: begin
        complete = 1'b1;
        complete_data = wait_read ? engine_read_data : 32'd0;
      end
      default: begin
        if (pending) begin
          if (is_global) begin
            complete = 1'b1;
            if (write) begin
              complete_error = address_classes[CLASS_COUNT];
            end else if (address_classes[CLASS_TICK]) begin
              complete_data = {16'd0, ramp_tick};
            end else if (address_classes[CLASS_DRAIN]) begin
              complete_data = {16'd0, drain_cycles};
            end else begin
              complete_data = 32'(RAMP_ENGINES);
            end
          end else if (is_counter) begin
            complete = 1'b1;
            clear_counter = write;
            complete_data = write ? 32'd0 : {16'd0, counters[counter]};
          end else if (is_flow) begin
            case (flow_offset)
              FLOW_CONTROL: begin
                complete = 1'b1;
                complete_data = write ? 32'd0 : {30'd0, egress_enable[flow], ingress_enable[flow]};
              end
              IN_RATE, OUT_RATE: begin
                complete = !write | query_owned;
                complete_error = write & query_owned;
              end
              REGION: begin
                complete = write & egress_enable[flow];
                complete_error = write & egress_enable[flow];
              end
              THRESHOLDS: begin
                complete = write & (egress_enable[flow] | query_owned);
                complete_error = write & (egress_enable[flow] | query_owned);
              end
              default: begin
                complete = write;
                complete_error = write;
              end
            endcase
          end else if (is_engine) begin
            complete = write & (address[2:0] >= IN_RATE_NOW);
            complete_error = write & (address[2:0] >= IN_RATE_NOW);
          end else begin
            complete = 1'b1;
            complete_error = 1'b1;
          end
        end
      end
    endcase
  end

  // Requests that wait
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      wait_state      <= WAIT_NONE;
      status_request  <= 1'b0;
      rate_request    <= 1'b0;
      region_write    <= 1'b0;
      threshold_write <= 1'b0;
      engine_write    <= 1'b0;
    end else begin
      engine_write <= 1'b0;
      if (wait_state != WAIT_NONE) begin
        if (complete) begin
          wait_state      <= WAIT_NONE;
          status_request  <= 1'b0;
          rate_request    <= 1'b0;
          region_write    <= 1'b0;
          threshold_write <= 1'b0;
        end
      end else if (pending & !complete) begin
        if (is_engine) begin
          wait_state   <= WAIT_ENGINE;
          engine_write <= write;
        end else if (write & ((flow_offset == IN_RATE) | (flow_offset == OUT_RATE))) begin
          wait_state   <= WAIT_RATE;
          rate_request <= 1'b1;
        end else if (write) begin
          wait_state      <= WAIT_REGION;
          region_write    <= (flow_offset == REGION);
          threshold_write <= (flow_offset == THRESHOLDS);
        end else begin
          wait_state     <= WAIT_STATUS;
          status_request <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      status_flow <= 5'd0;
    end else if ((wait_state == WAIT_NONE) & pending & !complete) begin
      status_flow <= flow;
    end
  end

  always_ff @(posedge clk_core) begin
    if ((wait_state == WAIT_NONE) & pending) begin
      wait_offset        <= flow_offset;
      wait_read          <= !write;
      rate_table         <= (flow_offset == OUT_RATE);
      rate_flow          <= flow;
      rate_data          <= data;
      config_flow        <= flow;
      config_data        <= data[23:0];
      engine_index       <= engine;
      engine_offset      <= address[2:0];
      engine_data        <= data;
      engine_read_hot    <= engine_hot;
      engine_read_field  <= 8'd1 << address[2:0];
    end
  end

  // ===========================================================
  // Registers
  // ===========================================================

  logic register_write;

  assign register_write = (wait_state == WAIT_NONE) & pending & write;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      ramp_tick      <= 16'd1024;
      drain_cycles   <= 16'd1024;
      ingress_enable <= 32'd0;
      egress_enable  <= 32'd0;
    end else if (register_write) begin
      if (address_classes[CLASS_TICK]) begin
        ramp_tick <= data[15:0];
      end
      if (address_classes[CLASS_DRAIN]) begin
        drain_cycles <= data[15:0];
      end
      if (is_flow & (flow_offset == FLOW_CONTROL)) begin
        ingress_enable[flow] <= data[0];
        egress_enable[flow]  <= data[1];
      end
    end
  end

endmodule
