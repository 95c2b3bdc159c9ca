// =============================================================
// fabric_model.sv
// Fabric loop, far end and configuration transport
// =============================================================

`timescale 1ns / 1ps

module fabric_model
  import dubline_model::*;
  import dubline_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_valid,
  input  logic [319:0] tx_cell,
  output logic         rx_valid,
  output logic [319:0] rx_cell
);

  random_source  random;
  timed_cell_t   loop_queue[$];
  timed_cell_t   held_queue[$];
  cell_t         control_queue[$];
  credit_event_t far_events[$];
  int            edges_since_reset;
  int            far_last_flow;
  bit            sending_burst;

  initial begin
    random = new(longint'(env::seed) * 17 + 9);
    edges_since_reset = 0;
    far_last_flow = 0;
    sending_burst = 0;
    rx_valid = 1'b0;
    rx_cell = '0;
  end

  // =============================================================
  // Configuration answers
  // =============================================================

  function automatic void take_answer(cell_t fabric_cell);
    config_t answer;
    pending_t head;
    header_t header;
    string problem;
    header = cell_header(fabric_cell);
    answer = config_t'(cell_payload(fabric_cell));
    env::answers_seen++;
    if (header.flow != 0)
      report::fail($sformatf("answer with flow field %0d", header.flow));
    if (answer.unused != 0 || answer.spare != 0)
      report::fail($sformatf("answer to tag %0d has unlisted payload bits set", answer.tag));

    // Answers come in request order, and a missing one was dropped
    while (env::outstanding.size() > 0 && env::outstanding[0].request.tag != answer.tag) begin
      head = env::outstanding.pop_front();
      if (!env::drops_expected)
        report::fail($sformatf("answer with tag %0d while tag %0d (address %h) is the oldest request",
                               answer.tag, head.request.tag, head.request.address));
      env::results[head.id] = '{done: 1, dropped: 1, answer: '0, cycle: env::core_cycle};
    end
    if (env::outstanding.size() == 0) begin
      report::fail($sformatf("answer with tag %0d and no request waiting", answer.tag));
      return;
    end
    head = env::outstanding.pop_front();

    if (head.check) begin
      if (answer.address != head.expected.address || answer.write != head.expected.write)
        report::fail($sformatf("answer tag %0d: address %h write %0d, request was %h write %0d",
                               answer.tag, answer.address, answer.write,
                               head.expected.address, head.expected.write));
      if (head.error_known && answer.error != head.expected.error)
        report::fail($sformatf("answer to %s %h: error %0d, expected %0d",
                               head.request.write ? "write" : "read", answer.address,
                               answer.error, head.expected.error));
      if (((answer.data ^ head.expected.data) & head.data_mask) != 0)
        report::fail($sformatf("read %h: %h, expected %h (mask %h)", answer.address,
                               answer.data, head.expected.data, head.data_mask));
      if (head.request.write && answer.data != 0)
        report::fail($sformatf("answer to write %h carries data %h", answer.address, answer.data));
    end
    if (!env::registers.engine_answer(head.request, answer, problem))
      report::fail(problem);
    env::results[head.id] = '{done: 1, dropped: 0, answer: answer, cycle: env::core_cycle};
  endfunction

  // Fields that the block must ignore carry random values on fab_rx: the
  // reserved header bits, the credit fields without credit_valid, the
  // unlisted bits of a request and the payload of a credit-only cell.
  function automatic cell_t with_noise(cell_t fabric_cell);
    header_t header;
    payload_t payload;
    config_t request;
    header = cell_header(fabric_cell);
    payload = cell_payload(fabric_cell);
    header.reserved = 42'(random.next());
    if (!header.credit_valid) begin
      header.credit_absolute = random.next() & 1;
      header.credit_flow = 5'(random.next());
      header.credit_count = 8'(random.next());
    end
    case (header.kind)
      TYPE_CONFIG: begin
        request = config_t'(payload);
        request.unused = {random.next(), random.next(), random.next()};
        request.spare = 6'(random.next());
        request.error = random.next() & 1;
        payload = payload_t'(request);
      end
      TYPE_CREDIT, TYPE_RESERVED:
        payload = {random.next(), random.next(), random.next(), random.next()};
      default: ;
    endcase
    return make_cell(header, payload);
  endfunction

  // =============================================================
  // Block transmit
  // =============================================================

  function automatic void take_tx(cell_t fabric_cell);
    header_t header;
    header_t looped;
    bit origin;
    int flow;
    int cell_number;
    bit carry_credit;
    timed_cell_t entry;
    longint span;

    header = cell_header(fabric_cell);
    carry_credit = header.credit_valid;
    if (header.reserved != 0)
      report::fail($sformatf("fab_tx header reserved bits %h", header.reserved));
    if (header.kind != TYPE_DATA && header.flow != 0)
      report::fail($sformatf("fab_tx cell of type %0d with flow field %0d", header.kind, header.flow));

    case (header.kind)
      TYPE_DATA: begin
        flow = int'(header.flow);
        env::fab_tx_data_cells++;
        if (!stream_decode(cell_payload(fabric_cell), origin, flow, cell_number) || origin != 0 ||
            flow != int'(header.flow)) begin
          report::fail($sformatf("fab_tx data cell for flow %0d is not a cell of its line stream",
                                 header.flow));
          flow = int'(header.flow);
        end else begin
          env::ingress_order.accept(0, flow, cell_number);
        end

        // Fabric credit
        if (!env::ingress_credit[flow].take() &&
            env::core_cycle - env::last_absolute_cycle[flow] > 8)
          report::fail($sformatf("flow %0d data cell %0d left without fabric credit", flow,
                                 cell_number));

        if (env::loop_mode[flow]) begin
          looped = make_header(TYPE_DATA, flow);
          if (carry_credit && env::loop_mode[header.credit_flow] && !env::hold_data &&
              held_queue.size() == 0) begin
            looped = add_credit(looped, header.credit_flow, header.credit_count,
                                header.credit_absolute);
            carry_credit = 0;
          end
          entry.ready = env::core_cycle + env::fabric_delay;
          entry.fabric_cell = make_cell(looped, cell_payload(fabric_cell));
          if (env::hold_data || held_queue.size() > 0)
            held_queue.push_back(entry);
          else
            loop_queue.push_back(entry);
        end else begin
          env::far_rx_cells[flow]++;
        end
      end
      TYPE_CONFIG: take_answer(fabric_cell);
      TYPE_CREDIT: begin
        if (!header.credit_valid)
          report::fail("fab_tx credit-only cell without a credit return");
      end
      default: report::fail("fab_tx cell of the reserved type");
    endcase

    // Credit returned by the block's egress, and the Flush between the
    // absolute credits of its entry and of Fill
    if (header.credit_valid) begin
      flow = int'(header.credit_flow);
      if (header.credit_absolute && env::flush_start[flow] >= 0) begin
        span = env::core_cycle - env::flush_start[flow];
        if (span < flush_cycles(env::drain_cycles) - 8 || span > flush_cycles(env::drain_cycles) + 40)
          report::fail($sformatf("flow %0d Flush lasted %0d cycles with DRAIN_CYCLES %0d", flow, span,
                                 env::drain_cycles));
        env::flush_start[flow] = -1;
      end else if (header.credit_absolute && header.credit_count == 0) begin
        env::flush_start[flow] = env::core_cycle;
      end
      if (header.credit_absolute) begin
        env::far_absolute_cycle[flow] = env::core_cycle;
        env::far_absolute_count[flow] = int'(header.credit_count);
        env::far_absolute_seen[flow]++;
        env::absolute_log_cycle.push_back(env::core_cycle);
        env::absolute_log_flow.push_back(flow);
        env::absolute_log_count.push_back(int'(header.credit_count));
      end else begin
        env::relative_cycle[flow] = env::core_cycle;
        env::relative_seen[flow]++;
      end
      if (header.credit_absolute && header.credit_count == 0 && flow == env::stale_flow &&
          env::stale_due < 0) begin
        env::stale_due = env::core_cycle + env::stale_offset;
        env::stale_arrival = -1;
      end
    end
    if (carry_credit) begin
      flow = int'(header.credit_flow);
      if (env::loop_mode[flow]) begin
        looped = add_credit(make_header(TYPE_CREDIT, 0), flow, header.credit_count,
                            header.credit_absolute);
        entry.ready = env::core_cycle + env::fabric_delay;
        entry.fabric_cell = make_cell(looped, '0);
        loop_queue.push_back(entry);
      end else begin
        far_events.push_back('{due: env::core_cycle + env::fabric_delay, flow: flow,
                               absolute: header.credit_absolute, count: int'(header.credit_count)});
      end
    end
  endfunction

  // =============================================================
  // Cell taken by the block
  // =============================================================

  function automatic void taken_by_block(cell_t fabric_cell);
    header_t header;
    int flow;
    config_t request;
    header = cell_header(fabric_cell);
    if (header.kind == TYPE_CONFIG) begin
      request = config_t'(cell_payload(fabric_cell));
      if (request.write && request.address >= FLOW_BASE && request.address < FLOW_BASE + 16 * FLOWS &&
          request.address[3:0] == 4'(FLOW_CONTROL))
        env::control_arrival[(int'(request.address) - int'(FLOW_BASE)) / 16] = env::core_cycle;
    end
    if (header.credit_valid) begin
      flow = int'(header.credit_flow);
      env::ingress_credit[flow].apply(header.credit_absolute, int'(header.credit_count));
      if (header.credit_absolute)
        env::last_absolute_cycle[flow] = env::core_cycle;
    end
  endfunction

  // =============================================================
  // Far end
  // =============================================================

  // A flow bound to a phase sends in that cycle of every 16, and a cell
  // that it missed there half a period later
  function automatic bit far_eligible(int flow);
    int phase;
    if (!env::far_mode[flow] || !env::far_send[flow] || env::far_hold[flow])
      return 0;
    if (env::far_quota[flow] == 0)
      return 0;
    if (env::far_phase[flow] >= 0) begin
      phase = int'(env::core_cycle % 16);
      if (phase != env::far_phase[flow] &&
          !(phase == (env::far_phase[flow] + 8) % 16 && env::far_accumulated[flow] >= 1.5))
        return 0;
    end
    if (env::far_credit[flow].balance == 0 && !env::far_ignore_credit[flow])
      return 0;
    return env::far_burst[flow] || env::far_accumulated[flow] >= 1.0;
  endfunction

  function automatic bit far_data(output cell_t fabric_cell);
    int flow;
    for (int i = 1; i <= FLOWS; i++) begin
      flow = (far_last_flow + i) % FLOWS;
      if (far_eligible(flow)) begin
        far_last_flow = flow;
        fabric_cell = make_cell(make_header(TYPE_DATA, flow), stream_cell(1, flow, env::far_next_cell[flow]));
        env::far_next_cell[flow]++;
        env::far_accumulated[flow] = (env::far_accumulated[flow] >= 1.0) ?
                                     env::far_accumulated[flow] - 1.0 : 0.0;
        void'(env::far_credit[flow].take());
        if (env::far_quota[flow] > 0)
          env::far_quota[flow]--;
        if (env::far_credit[flow].balance == 0)
          env::far_burst[flow] = 0;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void far_tick();
    for (int f = 0; f < FLOWS; f++) begin
      if (!env::far_mode[f] || !env::far_send[f])
        continue;
      env::far_accumulated[f] += env::far_rate[f] * (1.0 + env::far_ppm[f] * 1.0e-6);
      if (env::far_accumulated[f] > 64.0)
        env::far_accumulated[f] = 64.0;
      if (env::far_accumulated[f] >= 1.0 && env::far_credit[f].balance == 0 && !env::far_hold[f])
        env::far_waiting_cycles[f]++;
    end
    while (far_events.size() > 0 && far_events[0].due <= env::core_cycle) begin
      credit_event_t event_now;
      event_now = far_events.pop_front();
      env::far_credit[event_now.flow].apply(event_now.absolute, event_now.count);
      if (event_now.absolute)
        env::far_cells_at_absolute[event_now.flow] = env::far_next_cell[event_now.flow];
    end
  endfunction

  // =============================================================
  // Configuration requests into the control queue
  // =============================================================

  function automatic void inject_requests();
    pending_t item;
    header_t header;
    credit_event_t grant;
    while (env::grants.size() > 0) begin
      grant = env::grants.pop_front();
      header = add_credit(make_header(TYPE_CREDIT, 0), grant.flow, grant.count, grant.absolute);
      control_queue.push_back(make_cell(header, '0));
    end
    while (env::raw_cells.size() > 0)
      control_queue.push_back(env::raw_cells.pop_front());
    while (env::to_send.size() > 0 && env::outstanding.size() < env::outstanding_limit) begin
      item = env::to_send.pop_front();
      header = make_header(TYPE_CONFIG, 0);
      if (item.carries_credit)
        header = add_credit(header, item.credit_flow, item.credit_count, item.credit_absolute);
      control_queue.push_back(make_cell(header, payload_t'(item.request)));
      env::outstanding.push_back(item);
    end
  endfunction

  // =============================================================
  // Cycle
  // =============================================================

  always @(posedge clk) begin
    bit accepted_now;
    bit data_allowed;
    bit sent;
    cell_t next_cell;
    header_t next_header;

    env::core_cycle++;

    // Reset edges
    if (!rst_n) begin
      edges_since_reset = 0;
      env::drain_cycles = 1024;
      for (int f = 0; f < FLOWS; f++) begin
        env::ingress_credit[f].clear();
        env::flush_start[f] = -1;
      end
      while (env::outstanding.size() > 0) begin
        pending_t lost;
        lost = env::outstanding.pop_front();
        env::results[lost.id] = '{done: 1, dropped: 1, answer: '0, cycle: env::core_cycle};
      end
    end else if (edges_since_reset < env::reset_edges) begin
      edges_since_reset++;
      if (edges_since_reset == env::reset_edges)
        env::round_origin = env::core_cycle;
    end
    accepted_now = rst_n && edges_since_reset >= env::reset_edges;
    env::core_ready = rst_n && edges_since_reset >= env::reset_edges - 1;

    // Block transmit, then the cell the block takes at this edge
    if (rst_n && tx_valid)
      take_tx(tx_cell);
    if (rx_valid && accepted_now)
      taken_by_block(rx_cell);
    far_tick();

    // Next cell on fab_rx: a released burst, control cells, the loop, far end data
    data_allowed = !env::shaper_on || env::bucket < 2 * BURST_ALLOWANCE;
    sent = 0;
    next_cell = '0;
    if (env::stale_due == env::core_cycle + 1) begin
      next_cell = make_cell(make_header(TYPE_DATA, env::stale_flow),
                            stream_cell(1, env::stale_flow, env::far_next_cell[env::stale_flow]));
      env::far_next_cell[env::stale_flow]++;
      env::stale_arrival = env::stale_due;
      env::stale_due = -1;
      env::stale_flow = -1;
      sent = 1;
    end
    if (!sent && !env::hold_all) begin
      if (env::illegal_idle_after == 0) begin
        env::illegal_idle_after = -1;
      end else if (!env::hold_data && held_queue.size() > 0 && held_queue[0].ready <= env::core_cycle &&
                   data_allowed) begin
        if (env::illegal_idle_after > 0)
          env::illegal_idle_after--;
        next_cell = held_queue.pop_front().fabric_cell;
        sent = 1;
        if (env::burst_tag_remaining > 0) begin
          bit origin;
          int flow;
          int cell_number;
          void'(stream_decode(cell_payload(next_cell), origin, flow, cell_number));
          env::burst_cell_marks[origin][flow][cell_number] = 1;
          env::burst_tag_remaining--;
          env::burst_cells++;
          if (env::burst_first_cycle < 0)
            env::burst_first_cycle = env::core_cycle + 1;
          env::burst_last_cycle = env::core_cycle + 1;
        end
      end
    end
    if (env::core_ready || env::inject_in_reset)
      inject_requests();
    if (!sent && (env::core_ready || env::inject_in_reset) && control_queue.size() > 0) begin
      next_cell = control_queue.pop_front();
      sent = 1;
    end
    if (!sent && !env::hold_all && loop_queue.size() > 0 && loop_queue[0].ready <= env::core_cycle &&
        (cell_header(loop_queue[0].fabric_cell).kind != TYPE_DATA || data_allowed)) begin
      next_cell = loop_queue.pop_front().fabric_cell;
      sent = 1;
    end
    if (!sent && data_allowed)
      sent = far_data(next_cell);

    next_header = cell_header(next_cell);
    if (sent && next_header.kind == TYPE_DATA)
      env::bucket++;
    else if (env::bucket > 0)
      env::bucket--;
    if (sent && next_header.kind == TYPE_DATA)
      env::fab_rx_data_cells++;
    rx_valid <= sent;
    rx_cell <= sent ? with_noise(next_cell) : {random.next(), random.next(), random.next(), random.next(),
                                               random.next()};
    env::held_count = held_queue.size();
    env::queued_count = loop_queue.size() + held_queue.size() + control_queue.size() +
                        far_events.size() + env::to_send.size();
  end

endmodule
