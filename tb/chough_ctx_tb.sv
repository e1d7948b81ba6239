`timescale 1ns / 1ps

module chough_ctx_tb;

  import ctx_tb_pkg::*;

  // design ports
  logic         clk_fab = 1'b0;
  logic         clk_host = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         rst_host_n = 1'b0;

  logic         host_req_hdr_valid = 1'b0;
  logic [127:0] host_req_hdr = '0;
  logic         host_req_hdr_ready;
  logic         host_req_dat_valid = 1'b0;
  logic [255:0] host_req_dat = '0;
  logic         host_req_dat_ready;

  logic         host_rsp_hdr_valid;
  logic [63:0]  host_rsp_hdr;
  logic         host_rsp_hdr_ready = 1'b0;
  logic         host_rsp_dat_valid;
  logic [255:0] host_rsp_dat;
  logic         host_rsp_dat_ready = 1'b0;

  logic         host_fabric_up;

  logic         fab_req_hdr_valid;
  logic [127:0] fab_req_hdr;
  logic         fab_req_hdr_credit = 1'b0;
  logic         fab_req_dat_valid;
  logic [255:0] fab_req_dat;
  logic         fab_req_dat_credit = 1'b0;

  logic         fab_rsp_hdr_valid = 1'b0;
  logic [63:0]  fab_rsp_hdr = '0;
  logic         fab_rsp_hdr_credit;
  logic         fab_rsp_dat_valid = 1'b0;
  logic [255:0] fab_rsp_dat = '0;
  logic         fab_rsp_dat_credit;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  chough_ctx dut (
    .clk_fab            (clk_fab),
    .clk_host           (clk_host),
    .rst_fab_n          (rst_fab_n),
    .rst_host_n         (rst_host_n),
    .host_req_hdr_valid (host_req_hdr_valid),
    .host_req_hdr       (host_req_hdr),
    .host_req_hdr_ready (host_req_hdr_ready),
    .host_req_dat_valid (host_req_dat_valid),
    .host_req_dat       (host_req_dat),
    .host_req_dat_ready (host_req_dat_ready),
    .host_rsp_hdr_valid (host_rsp_hdr_valid),
    .host_rsp_hdr       (host_rsp_hdr),
    .host_rsp_hdr_ready (host_rsp_hdr_ready),
    .host_rsp_dat_valid (host_rsp_dat_valid),
    .host_rsp_dat       (host_rsp_dat),
    .host_rsp_dat_ready (host_rsp_dat_ready),
    .host_fabric_up     (host_fabric_up),
    .fab_req_hdr_valid  (fab_req_hdr_valid),
    .fab_req_hdr        (fab_req_hdr),
    .fab_req_hdr_credit (fab_req_hdr_credit),
    .fab_req_dat_valid  (fab_req_dat_valid),
    .fab_req_dat        (fab_req_dat),
    .fab_req_dat_credit (fab_req_dat_credit),
    .fab_rsp_hdr_valid  (fab_rsp_hdr_valid),
    .fab_rsp_hdr        (fab_rsp_hdr),
    .fab_rsp_hdr_credit (fab_rsp_hdr_credit),
    .fab_rsp_dat_valid  (fab_rsp_dat_valid),
    .fab_rsp_dat        (fab_rsp_dat),
    .fab_rsp_dat_credit (fab_rsp_dat_credit),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // run settings
  string test_name;
  string reset_kind;
  int seed;
  int verbose;
  real fab_period;
  real host_period;
  int host_period_ps;
  int host_phase_ps;
  real watchdog_ns;

  // verdict
  event stop_requested;
  bit started;
  int error_count;
  bit checks_on;
  bit finished;
  bit random_inputs;
  bit junk_in_reset;
  bit ignored_junk;

  longint fab_cycle;
  longint host_cycle;

  // host model
  request_t host_headers[$];
  host_beat_t host_beats[$];
  bit header_shown;
  bit beat_shown;
  bit hold_headers;
  bit hold_beats;
  int request_gap;
  int rsp_hdr_stall;
  int rsp_dat_stall;
  bit rsp_hdr_block;
  bit rsp_dat_block;
  int next_serial;
  request_t live[int];
  int live_tag[int];
  int write_parts[int];
  int beats_done[int];
  realtime accept_time[int];
  bit answered_set[int];
  bit fabric_up_last;
  bit rsp_offer_open;
  bit beat_offer_open;
  bit [63:0] rsp_offer;
  bit [255:0] beat_offer;
  int accepted_count;
  int answered_count;
  int lost_count;

  // traffic generator
  int feed_count;
  int feed_first_dest;
  int feed_dests;
  int feed_write_pct;
  int feed_config_pct;
  int feed_reserved_pct;
  int feed_depth;
  bit feed_alternate;
  int feed_index;

  // destination settings, in host order and as applied on the fabric side
  bit [5:0] order_window[DESTINATIONS];
  bit uncertain[DESTINATIONS];
  bit [3:0] applied_limit[DESTINATIONS];
  setting_t settings_pending[$];
  int pending_per_dest[DESTINATIONS];

  // issue order
  int issue_order[$];
  int maybe_order[$];
  request_t waiting_issue[int];
  int window_of[int];

  // expected host responses
  expected_t deliveries[$];
  bit error_due[int];
  expected_t data_headers[$];
  bit [255:0] data_beats[$];
  int waiting_headers;
  int waiting_beats;

  // fabric-side model
  context_t contexts[CONTEXTS];
  bit [3:0] last_gen[CONTEXTS];
  longint decided_at[CONTEXTS * 16];
  int index_of[int];
  int sends_of[int];
  longint issued_at[int];
  int orphan_issues;
  bit [7:0] next_seq[DESTINATIONS];
  bit [7:0] oldest[DESTINATIONS];
  bit acked[DESTINATIONS][256];
  fabric_beat_t fabric_beats[$];
  int live_contexts;
  response_t retired_tags[$];

  // a replay timed from its NAK
  int timed_index;
  longint timed_due;
  longint timed_nak;
  int timed_replays;

  // wait from each mark to its replay
  longint marked_at[CONTEXTS];
  longint replay_wait[CONTEXTS];
  int replay_bound;
  longint replay_wait_max;
  bit answer_marked;

  // answers to marked contexts, decided once the next cycle shows whether the replay left
  response_t held_answers[$];
  longint held_cycles[$];
  bit held_home[$];
  longint answer_at[CONTEXTS];

  // link model
  int req_hdr_avail;
  int req_dat_avail;
  longint hdr_returns[$];
  longint dat_returns[$];
  bit hdr_credit_now;
  bit dat_credit_now;
  bit credit_hold;
  int credit_delay_min;
  int credit_delay_max;
  int data_delay_extra;
  int fill_delay;
  int rsp_hdr_held;
  int rsp_dat_held;
  response_t responses[$];
  link_beat_t link_beats[$];
  bit link_paused;
  int latency_min;
  int latency_max;
  int dest_latency[DESTINATIONS];
  bit reorder;
  int reorder_count;
  int nak_percent;
  int duplicate_percent;
  int stale_percent;
  int reserved_percent;
  int beat_delay_max;
  int plan_naks[int];
  bit plan_hold[int];
  realtime last_response_time;

  // reset tracking
  int fab_reset_edges;
  longint fab_release_cycle;
  int fab_reset_host_edges;
  int host_reset_edges;
  bit fabric_in_reset;
  bit host_in_reset;
  bit fab_low_at_host;
  realtime fab_reset_end;
  realtime host_reset_end;
  bit up_deadline_armed;
  realtime up_deadline;

  // figures
  bit probe_armed;
  longint probe_cycle;
  int decision_max;
  bit decision_seen;
  longint measure_fab_from;
  longint measure_fab_to;
  longint measure_host_from;
  longint measure_host_to;
  longint measured_req_beats;
  longint measured_rsp_beats;
  longint new_requests;
  longint replays;
  longint delivered;
  longint dropped;
  longint nak_errors;

  // reporting

  function automatic void note(string message);
    if (verbose > 0) begin
      $display("%0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void fail(string message);
    if (!checks_on || finished) begin
      return;
    end
    error_count++;
    $display("ERROR at %0.3f ns (fabric cycle %0d, host cycle %0d): %s", $realtime, fab_cycle, host_cycle, message);
    if (error_count >= 12) begin
      -> stop_requested;
    end
  endfunction

  function automatic void fatal(string message);
    checks_on = 1;
    fail(message);
    -> stop_requested;
  endfunction

  function automatic void stop_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (decision_seen) begin
      $display("FIGURE decision_cycles %0d", decision_max);
    end
    $display("longest wait from a NAK to its replay: %0d cycles", replay_wait_max);
    $display("requests accepted %0d, answered %0d, lost to resets %0d; fabric sends %0d new, %0d replays (%0d timed); responses delivered %0d, dropped %0d, retry-limit errors %0d",
             accepted_count, answered_count, lost_count, new_requests, replays, timed_replays, delivered, dropped, nak_errors);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in test %s)", error_count, test_name);
    end
    $finish;
  endfunction

  always @(stop_requested) begin
    stop_run();
  end

  // state set-up

  function automatic void clear_fabric_model();
    for (int index = 0; index < CONTEXTS; index++) begin
      contexts[index] = '0;
      last_gen[index] = '0;
    end
    for (int key = 0; key < CONTEXTS * 16; key++) begin
      decided_at[key] = -100;
    end
    for (int dest = 0; dest < DESTINATIONS; dest++) begin
      next_seq[dest] = '0;
      oldest[dest] = '0;
      for (int seq = 0; seq < 256; seq++) begin
        acked[dest][seq] = 1'b0;
      end
      applied_limit[dest] = DEFAULT_LIMIT;
      pending_per_dest[dest] = 0;
    end
    settings_pending.delete();
    fabric_beats.delete();
    retired_tags.delete();
    timed_index = -1;
    for (int index = 0; index < CONTEXTS; index++) begin
      marked_at[index] = 0;
      replay_wait[index] = 0;
      answer_at[index] = -1;
    end
    held_answers.delete();
    held_cycles.delete();
    held_home.delete();
    index_of.delete();
    live_contexts = 0;
    responses.delete();
    link_beats.delete();
    hdr_returns.delete();
    dat_returns.delete();
    req_hdr_avail = 0;
    req_dat_avail = 0;
    hdr_credit_now = 0;
    dat_credit_now = 0;
    rsp_hdr_held = 0;
    rsp_dat_held = 0;
    probe_armed = 0;
  endfunction

  function automatic void clear_host_order();
    for (int dest = 0; dest < DESTINATIONS; dest++) begin
      order_window[dest] = DEFAULT_WINDOW;
      uncertain[dest] = 0;
    end
    issue_order.delete();
    maybe_order.delete();
    waiting_issue.delete();
  endfunction

  function automatic void init_state();
    error_count = 0;
    started = 0;
    checks_on = 0;
    finished = 0;
    random_inputs = 0;
    junk_in_reset = 0;
    ignored_junk = 1;
    fab_cycle = 0;
    host_cycle = 0;
    header_shown = 0;
    beat_shown = 0;
    hold_headers = 0;
    hold_beats = 0;
    request_gap = 0;
    rsp_hdr_stall = 0;
    rsp_dat_stall = 0;
    rsp_hdr_block = 0;
    rsp_dat_block = 0;
    next_serial = 1;
    fabric_up_last = 0;
    rsp_offer_open = 0;
    beat_offer_open = 0;
    rsp_offer = '0;
    beat_offer = '0;
    accepted_count = 0;
    answered_count = 0;
    lost_count = 0;
    feed_count = 0;
    feed_first_dest = 0;
    feed_dests = 8;
    feed_write_pct = 50;
    feed_config_pct = 0;
    feed_reserved_pct = 0;
    feed_depth = 8;
    feed_alternate = 0;
    feed_index = 0;
    waiting_headers = 0;
    waiting_beats = 0;
    credit_hold = 0;
    credit_delay_min = 2;
    credit_delay_max = 12;
    data_delay_extra = 0;
    fill_delay = 0;
    link_paused = 0;
    latency_min = 8;
    latency_max = 30;
    reorder = 1;
    reorder_count = 0;
    nak_percent = 0;
    duplicate_percent = 0;
    stale_percent = 0;
    reserved_percent = 0;
    beat_delay_max = 2;
    last_response_time = 0;
    fab_reset_edges = 0;
    fab_release_cycle = 0;
    fab_reset_host_edges = 0;
    host_reset_edges = 0;
    fabric_in_reset = 1;
    host_in_reset = 1;
    fab_low_at_host = 1;
    fab_reset_end = 0;
    host_reset_end = 0;
    up_deadline_armed = 0;
    up_deadline = 0;
    decision_max = 0;
    decision_seen = 0;
    probe_cycle = 0;
    measure_fab_from = -1;
    measure_fab_to = -1;
    measure_host_from = -1;
    measure_host_to = -1;
    measured_req_beats = 0;
    measured_rsp_beats = 0;
    new_requests = 0;
    replays = 0;
    delivered = 0;
    dropped = 0;
    nak_errors = 0;
    timed_replays = 0;
    replay_bound = REPLAY_BOUND_CYCLES;
    replay_wait_max = 0;
    answer_marked = 0;
    orphan_issues = 0;
    for (int dest = 0; dest < DESTINATIONS; dest++) begin
      dest_latency[dest] = 0;
    end
    clear_fabric_model();
    clear_host_order();
  endfunction

  function automatic longint reset_length_ps();
    real longest = fab_period > host_period ? fab_period : host_period;
    return longint'(16.0 * longest * 1000.0) + 2;
  endfunction

  // host requests

  function automatic int send_tagged(bit [1:0] opcode, int dest, int tag);
    request_t request;
    request.serial = next_serial++;
    request.opcode = opcode;
    request.tag = tag[15:0];
    request.dest = dest[6:0];
    request.address = {$urandom, $urandom};
    request.attributes = $urandom;
    request.window = '0;
    request.limit = '0;
    request.beat0 = random_beat();
    request.beat1 = random_beat();
    host_headers.push_back(request);
    if (opcode == OP_WRITE) begin
      host_beats.push_back({request.serial, 1'b0, request.beat0});
      host_beats.push_back({request.serial, 1'b1, request.beat1});
    end
    return int'(request.serial);
  endfunction

  // tests that pick their own tags keep below 32768
  function automatic int send(bit [1:0] opcode, int dest);
    return send_tagged(opcode, dest, 32'h8000 | (next_serial & 32'h7fff));
  endfunction

  function automatic int send_config(int dest, int window, int limit);
    request_t request;
    request = '0;
    request.serial = next_serial++;
    request.opcode = OP_CONFIGURE;
    request.tag = request.serial[15:0];
    request.dest = dest[6:0];
    request.window = window[5:0];
    request.limit = limit[3:0];
    request.address = {$urandom, $urandom};
    host_headers.push_back(request);
    return int'(request.serial);
  endfunction

  function automatic bit [127:0] ignored_bits(bit [1:0] opcode);
    bit [127:0] junk = {$urandom, $urandom, $urandom, $urandom};
    if (!ignored_junk) begin
      return '0;
    end
    return opcode == OP_CONFIGURE ? {junk[127:35], 35'd0} : {junk[127:79], 79'd0};
  endfunction

  function automatic void feed_step();
    int dest;
    int roll;
    if (feed_count <= 0 || host_headers.size() >= feed_depth) begin
      return;
    end
    feed_count--;
    if (feed_alternate) begin
      dest = feed_first_dest + (feed_index / 2) % feed_dests;
      void'(send(feed_index % 2 == 0 ? OP_READ : OP_WRITE, dest));
      feed_index++;
      return;
    end
    dest = feed_first_dest + int'($urandom_range(feed_dests - 1));
    if (uncertain[dest]) begin
      void'(send_config(dest, $urandom_range(32, 4), $urandom_range(15)));
      return;
    end
    roll = $urandom_range(99);
    if (roll < feed_config_pct) begin
      void'(send_config(dest, $urandom_range(99) < 10 ? 0 : $urandom_range(40, 1), $urandom_range(15)));
    end else if (roll < feed_config_pct + feed_reserved_pct) begin
      void'(send(OP_RESERVED, dest));
    end else begin
      void'(send($urandom_range(99) < feed_write_pct ? OP_WRITE : OP_READ, dest));
    end
  endfunction

  // host side: accepted requests

  function automatic void confirm_settings(int serial);
    while (settings_pending.size() > 0 && int'(settings_pending[0].serial) < serial) begin
      setting_t setting = settings_pending.pop_front();
      applied_limit[setting.dest] = setting.limit;
      pending_per_dest[setting.dest]--;
      note($sformatf("configure of destination %0d applied", setting.dest));
    end
  endfunction

  function automatic void header_accepted(request_t request);
    int serial = int'(request.serial);
    accepted_count++;
    accept_time[serial] = $realtime;
    note($sformatf("host %s serial %0d tag %0d destination %0d accepted", opcode_name(request.opcode), serial, request.tag, request.dest));
    if (request.opcode == OP_CONFIGURE) begin
      order_window[request.dest] = effective_window(request.window);
      uncertain[request.dest] = 0;
      settings_pending.push_back({request.serial, request.dest, request.window, request.limit});
      pending_per_dest[request.dest]++;
      answered_set[serial] = 1;
      return;
    end
    if (request.opcode == OP_WRITE) begin
      write_parts[serial] = (write_parts.exists(serial) ? write_parts[serial] : 0) + 1;
    end
    if (live_tag.exists(request.tag)) begin
      fail($sformatf("bench reused live tag %0d", request.tag));
    end
    live[serial] = request;
    live_tag[request.tag] = serial;
    if (request.opcode == OP_RESERVED || order_window[request.dest] == 0) begin
      error_due[serial] = 1;
    end else begin
      issue_order.push_back(serial);
      waiting_issue[serial] = request;
      window_of[serial] = order_window[request.dest];
    end
  endfunction

  function automatic void beat_accepted(host_beat_t beat);
    int serial = int'(beat.serial);
    write_parts[serial] = (write_parts.exists(serial) ? write_parts[serial] : 0) + 1;
    beats_done[serial] = (beats_done.exists(serial) ? beats_done[serial] : 0) + 1;
  endfunction

  function automatic void answered(int serial);
    if (live.exists(serial)) begin
      live_tag.delete(live[serial].tag);
      live.delete(serial);
    end
    write_parts.delete(serial);
    beats_done.delete(serial);
    answered_set[serial] = 1;
    answered_count++;
  endfunction

  function automatic void lose_everything(string reason);
    if (live.num() > 0) begin
      note($sformatf("%0d requests lost to %s", live.num(), reason));
    end
    lost_count += live.num();
    live.delete();
    live_tag.delete();
    error_due.delete();
    deliveries.delete();
    data_headers.delete();
    data_beats.delete();
    waiting_headers = 0;
    waiting_beats = 0;
  endfunction

  function automatic void drop_from_host_queues(int serial);
    for (int position = host_headers.size() - 1; position >= 0; position--) begin
      if (int'(host_headers[position].serial) == serial) begin
        if (position == 0) begin
          header_shown = 0;
        end
        host_headers.delete(position);
      end
    end
    for (int position = host_beats.size() - 1; position >= 0; position--) begin
      if (int'(host_beats[position].serial) == serial) begin
        if (position == 0) begin
          beat_shown = 0;
        end
        host_beats.delete(position);
      end
    end
  endfunction

  // a host whose partial write is cut off by host_fabric_up falling sends no more of it
  function automatic void fabric_went_down();
    int partial[$];
    if (rst_fab_n) begin
      fail("host_fabric_up fell with no reset asserted");
    end
    lose_everything("host_fabric_up falling");
    foreach (write_parts[serial]) begin
      if (write_parts[serial] > 0 && write_parts[serial] < 3) begin
        partial.push_back(serial);
      end
    end
    foreach (partial[position]) begin
      note($sformatf("host abandons partial write serial %0d", partial[position]));
      drop_from_host_queues(partial[position]);
    end
    write_parts.delete();
    beats_done.delete();
    clear_host_order();
  endfunction

  function automatic void fabric_came_up();
    note("host_fabric_up rose");
    maybe_order.delete();
    up_deadline_armed = 0;
  endfunction

  // host side: responses

  function automatic void pair_beats();
    while (data_headers.size() > 0 && data_beats.size() >= 2) begin
      expected_t expected = data_headers.pop_front();
      bit [255:0] first = data_beats.pop_front();
      bit [255:0] second = data_beats.pop_front();
      if (first != expected.beat0 || second != expected.beat1) begin
        fail($sformatf("read data for tag %0d (serial %0d) differs from the fabric DATA beats (low words %h %h, expected %h %h)",
                       expected.tag, expected.serial, first[31:0], second[31:0], expected.beat0[31:0], expected.beat1[31:0]));
      end
    end
  endfunction

  function automatic void response_taken(bit [63:0] header);
    bit [1:0] status = header[1:0];
    int tag = int'(header[17:2]);
    int dest = int'(header[24:18]);
    int serial;
    int found = -1;
    note($sformatf("host response status %0d tag %0d destination %0d", status, tag, dest));
    if (header[63:25] != '0) begin
      fail($sformatf("host_rsp_hdr bits 63:25 are not zero (%h)", header));
    end
    if (!live_tag.exists(tag)) begin
      fail($sformatf("response with status %0d for tag %0d, which has no request waiting (answered, lost to a reset, or never sent)", status, tag));
      return;
    end
    serial = live_tag[tag];
    if (dest != int'(live[serial].dest)) begin
      fail($sformatf("response for tag %0d carries destination %0d, the request had %0d", tag, dest, live[serial].dest));
    end
    case (status)
      HOST_ERROR: begin
        if (error_due.exists(serial)) begin
          error_due.delete(serial);
          confirm_settings(serial);
        end else begin
          fail($sformatf("error response for tag %0d (serial %0d, %s to destination %0d), which should not fail", tag, serial, opcode_name(live[serial].opcode), dest));
        end
      end
      HOST_DONE, HOST_DATA: begin
        foreach (deliveries[position]) begin
          if (found < 0 && int'(deliveries[position].serial) == serial) begin
            found = position;
          end
        end
        if (found < 0) begin
          fail($sformatf("response with status %0d for tag %0d (serial %0d) delivered, but no fabric response to it should be delivered yet", status, tag, serial));
        end else begin
          expected_t expected = deliveries[found];
          if (found > 0) begin
            fail($sformatf("response for tag %0d overtook %0d responses decided before it (first: tag %0d)", tag, found, deliveries[0].tag));
          end
          deliveries.delete(found);
          waiting_headers--;
          if (expected.status != status) begin
            fail($sformatf("response for tag %0d has status %0d, expected %0d", tag, status, expected.status));
          end
          if (status == HOST_DATA) begin
            data_headers.push_back(expected);
            pair_beats();
          end
        end
      end
      default: begin
        fail($sformatf("response for tag %0d has the reserved status", tag));
      end
    endcase
    answered(serial);
  endfunction

  function automatic void response_beat_taken(bit [255:0] data);
    if (waiting_beats <= 0) begin
      fail("host_rsp_dat beat with no DATA response waiting for it");
      return;
    end
    waiting_beats--;
    note($sformatf("host response beat %h", data[31:0]));
    data_beats.push_back(data);
    pair_beats();
  endfunction

  // host clock process

  function automatic void host_outputs_closed(string why);
    if (host_req_hdr_ready || host_req_dat_ready || host_rsp_hdr_valid || host_rsp_dat_valid || host_fabric_up) begin
      fail($sformatf("host port open during %s (ready %b%b, valid %b%b, host_fabric_up %b)", why,
                     host_req_hdr_ready, host_req_dat_ready, host_rsp_hdr_valid, host_rsp_dat_valid, host_fabric_up));
    end
  endfunction

  function automatic void host_edge();
    bit header_go = host_req_hdr_valid && host_req_hdr_ready;
    bit beat_go = host_req_dat_valid && host_req_dat_ready;
    bit response_go = host_rsp_hdr_valid && host_rsp_hdr_ready;
    bit response_beat_go = host_rsp_dat_valid && host_rsp_dat_ready;
    bit up = host_fabric_up;
    if (random_inputs) begin
      host_req_hdr_valid <= $urandom;
      host_req_hdr <= {$urandom, $urandom, $urandom, $urandom};
      host_req_dat_valid <= $urandom;
      host_req_dat <= random_beat();
      host_rsp_hdr_ready <= $urandom;
      host_rsp_dat_ready <= $urandom;
      scan_en <= $urandom;
      scan_in <= $urandom;
      return;
    end
    // count edges from the reset's own level, since a reset can fall in this very time step
    if (!rst_fab_n) begin
      if (!fab_low_at_host) begin
        fab_low_at_host = 1;
        fab_reset_host_edges = 0;
      end
      fab_reset_host_edges++;
    end else begin
      fab_low_at_host = 0;
    end
    if (!rst_host_n) begin
      if (!host_in_reset) begin
        host_in_reset = 1;
        host_reset_edges = 0;
      end
      host_reset_edges++;
      if (checks_on && host_reset_edges >= 4) begin
        host_outputs_closed("rst_host_n");
      end
      header_shown = 0;
      beat_shown = 0;
      fabric_up_last = up;
      host_req_hdr_valid <= 1'b0;
      host_req_dat_valid <= 1'b0;
      host_rsp_hdr_ready <= 1'b0;
      host_rsp_dat_ready <= 1'b0;
      rsp_offer_open = 0;
      beat_offer_open = 0;
      return;
    end
    host_in_reset = 0;

    // port checks
    if (checks_on) begin
      if ((host_req_hdr_ready || host_req_dat_ready) && !up) begin
        fail("host request ready high while host_fabric_up is low");
      end
      if ((host_rsp_hdr_valid || host_rsp_dat_valid) && !up) begin
        fail("host response valid while host_fabric_up is low");
      end
      if (!rst_fab_n && fab_reset_host_edges >= 4) begin
        host_outputs_closed("rst_fab_n");
      end
      if (up_deadline_armed && !up && $realtime > up_deadline) begin
        fail("host side did not reopen within the time after its reset ended");
        up_deadline_armed = 0;
      end
    end

    // the block keeps a response offered, unchanged, until the host takes it
    if (checks_on && up && rsp_offer_open && !host_rsp_hdr_valid) begin
      fail("host_rsp_hdr_valid fell before the host took the header");
    end
    if (checks_on && up && rsp_offer_open && host_rsp_hdr_valid && host_rsp_hdr != rsp_offer) begin
      fail("host_rsp_hdr changed while offered");
    end
    if (checks_on && up && beat_offer_open && !host_rsp_dat_valid) begin
      fail("host_rsp_dat_valid fell before the host took the beat");
    end
    if (checks_on && up && beat_offer_open && host_rsp_dat_valid && host_rsp_dat != beat_offer) begin
      fail("host_rsp_dat changed while offered");
    end
    rsp_offer_open = host_rsp_hdr_valid && !host_rsp_hdr_ready && up;
    rsp_offer = host_rsp_hdr;
    beat_offer_open = host_rsp_dat_valid && !host_rsp_dat_ready && up;
    beat_offer = host_rsp_dat;

    // the window table takes 128 cycles to initialize after a fabric reset
    if (checks_on && !fabric_up_last && up && $realtime < fab_reset_end + 128.0 * fab_period) begin
      fail($sformatf("host_fabric_up rose %0.1f ns after rst_fab_n, before the window table can be initialized", $realtime - fab_reset_end));
    end

    // transfers at this edge
    if (header_go) begin
      if (host_headers.size() == 0) begin
        fail("bench lost track of the presented header");
      end else begin
        header_accepted(host_headers.pop_front());
      end
      header_shown = 0;
    end
    if (beat_go) begin
      if (host_beats.size() == 0) begin
        fail("bench lost track of the presented beat");
      end else begin
        beat_accepted(host_beats.pop_front());
      end
      beat_shown = 0;
    end
    if (response_go && checks_on) begin
      response_taken(host_rsp_hdr);
    end
    if (response_beat_go && checks_on) begin
      response_beat_taken(host_rsp_dat);
    end
    if (measure_host_from >= 0 && host_cycle > measure_host_from && host_cycle <= measure_host_to && response_beat_go) begin
      measured_rsp_beats++;
    end
    if (fabric_up_last && !up) begin
      fabric_went_down();
    end
    if (!fabric_up_last && up) begin
      fabric_came_up();
    end
    fabric_up_last = up;

    // next cycle
    feed_step();
    if (!header_shown && !hold_headers && host_headers.size() > 0 && $urandom_range(99) >= request_gap) begin
      header_shown = 1;
    end
    host_req_hdr_valid <= header_shown;
    if (header_shown) begin
      host_req_hdr <= host_header(host_headers[0]) | ignored_bits(host_headers[0].opcode);
    end
    if (!beat_shown && !hold_beats && host_beats.size() > 0 && $urandom_range(99) >= request_gap) begin
      beat_shown = 1;
    end
    host_req_dat_valid <= beat_shown;
    if (beat_shown) begin
      host_req_dat <= host_beats[0].data;
    end
    host_rsp_hdr_ready <= !rsp_hdr_block && $urandom_range(99) >= rsp_hdr_stall;
    host_rsp_dat_ready <= !rsp_dat_block && $urandom_range(99) >= rsp_dat_stall;
  endfunction

  always @(posedge clk_host) begin
    host_cycle++;
    host_edge();
  end

  // resets seen from the bench

  function automatic void arm_up_deadline();
    realtime fabric_ready = fab_reset_end + 200.0 * fab_period + 2.0 * host_period;
    realtime host_ready = host_reset_end + 81.0 * host_period;
    up_deadline = fabric_ready > host_ready ? fabric_ready : host_ready;
    up_deadline_armed = 1;
  endfunction

  always @(negedge rst_host_n) begin
    header_shown = 0;
    beat_shown = 0;
    host_req_hdr_valid <= 1'b0;
    host_req_dat_valid <= 1'b0;
    host_rsp_hdr_ready <= 1'b0;
    host_rsp_dat_ready <= 1'b0;
    host_headers.delete();
    host_beats.delete();
    write_parts.delete();
    beats_done.delete();
    feed_count = 0;
    lose_everything("rst_host_n");

    // an ingress entry already read on the fabric side may still leave, as an orphan
    foreach (issue_order[position]) begin
      maybe_order.push_back(issue_order[position]);
    end
    issue_order.delete();
    for (int index = 0; index < CONTEXTS; index++) begin
      if (contexts[index].live) begin
        contexts[index].orphan = 1;
      end
    end

    // a configure still in the ingress may or may not have been applied
    foreach (settings_pending[position]) begin
      uncertain[settings_pending[position].dest] = 1;
      pending_per_dest[settings_pending[position].dest] = 0;
    end
    settings_pending.delete();
    up_deadline_armed = 0;
    note("rst_host_n asserted");
  end

  always @(posedge rst_host_n) begin
    host_reset_end = $realtime;
    if (rst_fab_n) begin
      arm_up_deadline();
    end
  end

  always @(negedge rst_fab_n) begin
    fab_req_hdr_credit <= 1'b0;
    fab_req_dat_credit <= 1'b0;
    fab_rsp_hdr_valid <= 1'b0;
    fab_rsp_dat_valid <= 1'b0;
    clear_fabric_model();
    for (int dest = 0; dest < DESTINATIONS; dest++) begin
      order_window[dest] = DEFAULT_WINDOW;
      uncertain[dest] = 0;
    end
    issue_order.delete();
    maybe_order.delete();
    waiting_issue.delete();
    up_deadline_armed = 0;
    note("rst_fab_n asserted");
  end

  always @(posedge rst_fab_n) begin
    fab_reset_end = $realtime;
    if (rst_host_n) begin
      arm_up_deadline();
    end
  end

  // fabric requests

  function automatic void schedule_return(ref longint returns[$], input int extra);
    longint due = fab_cycle + $urandom_range(credit_delay_max, credit_delay_min) + extra;
    int position = returns.size();
    while (position > 0 && returns[position - 1] > due) begin
      position--;
    end
    returns.insert(position, due);
  endfunction

  function automatic void retire(int index);
    context_t entry = contexts[index];
    response_t tag;
    contexts[index].live = 0;
    contexts[index].marked = 0;
    live_contexts--;
    acked[entry.dest][entry.seq] = 1;
    while (acked[entry.dest][oldest[entry.dest]]) begin
      acked[entry.dest][oldest[entry.dest]] = 0;
      oldest[entry.dest]++;
    end
    tag = '0;
    tag.index = index[8:0];
    tag.gen = entry.gen;
    tag.dest = entry.dest;
    tag.seq = entry.seq;
    retired_tags.push_back(tag);
    if (retired_tags.size() > 96) begin
      void'(retired_tags.pop_front());
    end
  endfunction

  function automatic void new_request(bit [127:0] header);
    bit [1:0] opcode = header[1:0];
    int index = int'(header[11:3]);
    bit [3:0] gen = header[15:12];
    bit [6:0] dest = header[22:16];
    bit [7:0] seq = header[30:23];
    int serial;
    bit orphan = 0;
    request_t request;
    if (maybe_order.size() > 0) begin
      serial = maybe_order.pop_front();
      orphan = 1;
    end else if (issue_order.size() > 0) begin
      serial = issue_order.pop_front();
    end else begin
      fail($sformatf("fabric request (index %0d, destination %0d, sequence %0d) with no accepted host request waiting to issue", index, dest, seq));
      return;
    end
    request = waiting_issue[serial];
    waiting_issue.delete(serial);
    new_requests++;
    note($sformatf("fabric %s serial %0d index %0d generation %0d destination %0d sequence %0d%s", opcode_name(opcode), serial, index, gen, dest, seq, orphan ? " (orphan)" : ""));
    if (opcode != request.opcode || dest != request.dest || header[76:31] != request.address || header[84:77] != request.attributes) begin
      fail($sformatf("fabric request differs from host request serial %0d tag %0d (next in host order): opcode %0d/%0d destination %0d/%0d address %h/%h attributes %h/%h",
                     serial, request.tag, opcode, request.opcode, dest, request.dest, header[76:31], request.address, header[84:77], request.attributes));
    end
    if (seq != next_seq[dest]) begin
      fail($sformatf("destination %0d issued sequence %0d, expected %0d", dest, seq, next_seq[dest]));
    end
    next_seq[dest] = seq + 1;
    if (gen != last_gen[index] + 4'd1) begin
      fail($sformatf("index %0d allocated with generation %0d, expected %0d", index, gen, last_gen[index] + 4'd1));
    end
    last_gen[index] = gen;
    if (contexts[index].live) begin
      fail($sformatf("index %0d allocated while its context (serial %0d) is still outstanding", index, contexts[index].serial));
      live_contexts--;
    end
    if (8'(seq - oldest[dest]) >= window_of[serial]) begin
      fail($sformatf("destination %0d issued sequence %0d with oldest unacknowledged %0d and window %0d", dest, seq, oldest[dest], window_of[serial]));
    end
    if (opcode == OP_WRITE && !orphan && (!beats_done.exists(serial) || beats_done[serial] < 2)) begin
      fail($sformatf("write serial %0d issued before both of its beats were accepted", serial));
    end
    window_of.delete(serial);
    contexts[index] = {1'b1, 1'b0, orphan, 32'(serial), gen, seq, dest, opcode, 5'd0, request.address, request.attributes, request.beat0, request.beat1};
    live_contexts++;
    index_of[serial] = index;
    sends_of[serial] = 1;
    issued_at[serial] = fab_cycle;
    if (orphan) begin
      orphan_issues++;
    end
    if (opcode == OP_WRITE) begin
      fabric_beats.push_back({32'(serial), 9'(index), 1'b0, request.beat0});
      fabric_beats.push_back({32'(serial), 9'(index), 1'b1, request.beat1});
    end
    confirm_settings(serial);
    auto_response(index);
  endfunction

  // replay latency
  // Only the NAK of the one context waiting for a replay is timed, and only
  // while the block holds the replay's credits. Another header at either
  // fabric port before the replay ends the timing, since it can delay it.
  function automatic int marked_contexts();
    int count = 0;
    for (int index = 0; index < CONTEXTS; index++) begin
      count += int'(contexts[index].marked);
    end
    return count;
  endfunction

  function automatic void time_replay(int index, longint cycle);
    bit write = contexts[index].opcode == OP_WRITE;
    if (marked_contexts() != 1 || req_hdr_avail <= 0 || (write && req_dat_avail - fabric_beats.size() < 2)) begin
      return;
    end
    timed_index = index;
    timed_nak = cycle;
    timed_due = cycle + (write ? REPLAY_WRITE_CYCLES : REPLAY_READ_CYCLES);
  endfunction

  function automatic void replay_timed(longint cycle);
    if (cycle != timed_due) begin
      fail($sformatf("replay of index %0d (%s) left %0d cycles after its NAK with no other replay waiting, no other fabric header in between and its credits held, expected %0d",
                     timed_index, opcode_name(contexts[timed_index].opcode), cycle - timed_nak, timed_due - timed_nak));
    end
    timed_replays++;
    timed_index = -1;
  endfunction

  function automatic void replay_request(bit [127:0] header);
    bit [1:0] opcode = header[1:0];
    int index = int'(header[11:3]);
    bit [3:0] gen = header[15:12];
    bit [6:0] dest = header[22:16];
    bit [7:0] seq = header[30:23];
    context_t entry = contexts[index];
    replays++;
    note($sformatf("fabric replay index %0d generation %0d destination %0d sequence %0d", index, gen, dest, seq));
    if (!entry.live) begin
      fail($sformatf("replay of index %0d, which has no outstanding context", index));
      return;
    end
    if (!entry.marked) begin
      fail($sformatf("replay of index %0d (serial %0d) that no NAK asked for", index, entry.serial));
    end
    if (gen != entry.gen + 4'd1) begin
      fail($sformatf("replay of index %0d with generation %0d, expected %0d", index, gen, entry.gen + 4'd1));
    end
    if (seq != entry.seq || dest != entry.dest || opcode != entry.opcode || header[76:31] != entry.address || header[84:77] != entry.attributes) begin
      fail($sformatf("replay of index %0d (serial %0d) changed its request: sequence %0d/%0d destination %0d/%0d opcode %0d/%0d",
                     index, entry.serial, seq, entry.seq, dest, entry.dest, opcode, entry.opcode));
    end
    if (entry.marked) begin
      replay_wait[index] = fab_cycle - marked_at[index];
      if (replay_wait[index] > replay_wait_max) begin
        replay_wait_max = replay_wait[index];
      end
      if (replay_wait[index] > replay_bound) begin
        fail($sformatf("replay of index %0d (serial %0d) waited %0d cycles from its NAK, over the bound of %0d",
                       index, entry.serial, replay_wait[index], replay_bound));
      end
    end
    contexts[index].gen = gen;
    contexts[index].marked = 0;
    contexts[index].retries = entry.retries + 1;
    last_gen[index] = gen;
    sends_of[int'(entry.serial)]++;
    if (opcode == OP_WRITE) begin
      fabric_beats.push_back({entry.serial, 9'(index), 1'b0, entry.beat0});
      fabric_beats.push_back({entry.serial, 9'(index), 1'b1, entry.beat1});
    end
    auto_response(index);
  endfunction

  function automatic void fabric_request(bit [127:0] header);
    if (header[127:85] != '0) begin
      fail($sformatf("fab_req_hdr bits 127:85 are not zero (%h)", header));
    end
    if (header[1:0] > OP_WRITE) begin
      fail($sformatf("fabric request with opcode %0d", header[1:0]));
    end
    if (req_hdr_avail <= 0) begin
      fail("fabric request header sent with no header credit held");
    end else begin
      req_hdr_avail--;
    end
    schedule_return(hdr_returns, 0);
    if (header[1:0] == OP_WRITE && req_dat_avail - fabric_beats.size() < 2) begin
      fail($sformatf("write sent holding %0d data credits for %0d beats owed", req_dat_avail, fabric_beats.size() + 2));
    end
    if (timed_index >= 0 && header[2] && int'(header[11:3]) == timed_index) begin
      replay_timed(fab_cycle);
    end
    timed_index = -1;
    if (header[2]) begin
      replay_request(header);
    end else begin
      new_request(header);
    end
  endfunction

  function automatic void fabric_beat(bit [255:0] data);
    fabric_beat_t expected;
    if (req_dat_avail <= 0) begin
      fail("fabric write beat sent with no data credit held");
    end else begin
      req_dat_avail--;
    end
    schedule_return(dat_returns, data_delay_extra);
    if (fabric_beats.size() == 0) begin
      fail("fabric write beat with no write header before it");
      return;
    end
    expected = fabric_beats.pop_front();
    if (data != expected.data) begin
      fail($sformatf("fabric write beat %0d of index %0d (serial %0d) carries other data than its host write", expected.second, expected.index, expected.serial));
    end
  endfunction

  // link responses

  function automatic void queue_response(response_t item);
    int position = responses.size();
    while (position > 0 && responses[position - 1].due > item.due) begin
      position--;
    end
    responses.insert(position, item);
  endfunction

  function automatic response_t response_for(int index, bit [1:0] status, longint due);
    response_t item;
    context_t entry = contexts[index];
    item.due = due;
    item.raw = 0;
    item.status = status;
    item.index = index[8:0];
    item.gen = entry.gen;
    item.dest = entry.dest;
    item.seq = entry.seq;
    item.beat_delay = $urandom_range(beat_delay_max);
    item.beat0 = random_beat();
    item.beat1 = random_beat();
    return item;
  endfunction

  function automatic void auto_response(int index);
    context_t entry = contexts[index];
    int serial = int'(entry.serial);
    int latency;
    bit [1:0] status;
    response_t item;
    if (plan_hold.exists(serial) && plan_hold[serial]) begin
      return;
    end
    latency = dest_latency[entry.dest] > 0 ? dest_latency[entry.dest] : int'($urandom_range(latency_max, latency_min));
    if (reorder) begin
      case (reorder_count % 4)
        0: latency += 2;
        1: latency += 0;
        2: latency += 3;
        default: latency += 1;
      endcase
      reorder_count++;
    end
    if (plan_naks.exists(serial) && plan_naks[serial] > 0) begin
      status = FAB_NAK;
      plan_naks[serial]--;
    end else if ($urandom_range(99) < nak_percent) begin
      status = FAB_NAK;
    end else begin
      status = entry.opcode == OP_READ ? FAB_DATA : FAB_ACK;
    end
    item = response_for(index, status, fab_cycle + latency);
    queue_response(item);
    if ($urandom_range(99) < duplicate_percent) begin
      item.raw = 1;
      item.due += $urandom_range(10, 1);
      item.beat0 = random_beat();
      queue_response(item);
    end
    if ($urandom_range(99) < reserved_percent) begin
      item.raw = 1;
      item.status = FAB_RESERVED;
      item.due = fab_cycle + $urandom_range(latency);
      queue_response(item);
    end
    if (retired_tags.size() > 0 && $urandom_range(99) < stale_percent) begin
      item = retired_tags[$urandom_range(retired_tags.size() - 1)];
      item.raw = 1;
      item.status = $urandom_range(2);
      item.due = fab_cycle + $urandom_range(60, 1);
      item.beat_delay = $urandom_range(beat_delay_max);
      item.beat0 = random_beat();
      item.beat1 = random_beat();
      queue_response(item);
    end
  endfunction

  function automatic bit replay_blocked();
    return credit_hold && req_hdr_avail == 0 && !hdr_credit_now;
  endfunction

  function automatic bit tag_matches(response_t item, longint cycle);
    context_t entry = contexts[item.index];
    return entry.live && entry.gen == item.gen && entry.dest == item.dest && entry.seq == item.seq
           && cycle - decided_at[{item.index, item.gen}] > 3;
  endfunction

  // outcomes the bench cannot predict: an ACK racing a replay, and a NAK racing a change of retry limit
  function automatic bit ambiguous(response_t item, longint cycle);
    context_t entry = contexts[item.index];
    if (!tag_matches(item, cycle)) begin
      return 0;
    end

    // with every request credit spent and none coming back, the replay cannot have been sent,
    // and a test that times the answer ahead of the replay itself sets answer_marked
    if ((item.status == FAB_ACK || item.status == FAB_DATA) && entry.marked && !replay_blocked() && !answer_marked) begin
      return 1;
    end
    if (item.status == FAB_NAK && !entry.marked && (pending_per_dest[entry.dest] > 0 || uncertain[entry.dest])) begin
      return 1;
    end
    return 0;
  endfunction

  // A replay counts as sent from the cycle before its header appears, so an
  // ACK or DATA for a marked context whose replay can leave is decided only
  // after the bench has seen the request header of the next cycle.
  function automatic bit decide_late(response_t item, longint cycle);
    return (item.status == FAB_ACK || item.status == FAB_DATA) && tag_matches(item, cycle)
           && contexts[item.index].marked && !replay_blocked();
  endfunction

  function automatic void decide_held();
    while (held_cycles.size() > 0 && held_cycles[0] < fab_cycle) begin
      decide(held_answers.pop_front(), held_cycles.pop_front(), held_home.pop_front());
    end
  endfunction

  function automatic void decide(response_t item, longint cycle, bit all_home);
    context_t entry = contexts[item.index];
    bit match = tag_matches(item, cycle);
    int serial = int'(entry.serial);
    string outcome = "dropped";
    if (probe_armed) begin
      probe_armed = 0;
    end
    timed_index = -1;
    // only a decision that acts hides later copies of its tag
    if (match && (item.status == FAB_ACK || item.status == FAB_DATA)) begin
      decided_at[{item.index, item.gen}] = cycle;
      retire(item.index);
      delivered++;
      outcome = entry.orphan ? "retires an orphan" : "delivered";
      if (!entry.orphan && live.exists(serial)) begin
        deliveries.push_back({entry.serial, item.status == FAB_DATA ? HOST_DATA : HOST_DONE, live[serial].tag, entry.dest, item.beat0, item.beat1});
        waiting_headers++;
        if (item.status == FAB_DATA) begin
          waiting_beats += 2;
        end
      end
    end else if (match && item.status == FAB_NAK && !entry.marked) begin
      decided_at[{item.index, item.gen}] = cycle;
      if (entry.retries >= applied_limit[entry.dest]) begin
        retire(item.index);
        nak_errors++;
        outcome = "retires with an error";
        if (!entry.orphan && live.exists(serial)) begin
          error_due[serial] = 1;
        end
      end else begin
        contexts[item.index].marked = 1;
        marked_at[item.index] = cycle;
        outcome = "marks for replay";
        time_replay(int'(item.index), cycle);
      end
    end else begin
      dropped++;
      if (all_home) begin
        probe_armed = 1;
        probe_cycle = cycle;
      end
    end
    note($sformatf("fabric response status %0d index %0d generation %0d destination %0d sequence %0d%s: %s%s",
                   item.status, item.index, item.gen, item.dest, item.seq, item.raw ? " (injected)" : "", outcome,
                   item.status == FAB_DATA ? $sformatf(", beats %h %h", item.beat0[31:0], item.beat1[31:0]) : ""));
  endfunction

  function automatic void header_credit_returned();
    rsp_hdr_held++;
    if (rsp_hdr_held > RSP_HDR_CREDITS) begin
      fail($sformatf("block returned response header credits beyond the %0d it advertises", RSP_HDR_CREDITS));
    end
    if (probe_armed) begin
      int cycles = int'(fab_cycle - probe_cycle) - 2;
      probe_armed = 0;
      decision_seen = 1;
      if (cycles > decision_max) begin
        decision_max = cycles;
      end
      note($sformatf("decision probe: %0d cycles", cycles));
    end
  endfunction

  function automatic void link_drive();
    longint next = fab_cycle + 1;
    int chosen = -1;
    response_t item;

    // request credits
    hdr_credit_now = 0;
    dat_credit_now = 0;
    if (!credit_hold && hdr_returns.size() > 0 && hdr_returns[0] <= next) begin
      void'(hdr_returns.pop_front());
      hdr_credit_now = 1;
    end
    if (!credit_hold && dat_returns.size() > 0 && dat_returns[0] <= next) begin
      void'(dat_returns.pop_front());
      dat_credit_now = 1;
    end
    fab_req_hdr_credit <= hdr_credit_now;
    fab_req_dat_credit <= dat_credit_now;

    // response headers, earliest due first
    if (!link_paused && rsp_hdr_held > 0) begin
      for (int position = 0; position < responses.size(); position++) begin
        if (responses[position].due > next) begin
          break;
        end
        if (!responses[position].raw && next - decided_at[{responses[position].index, responses[position].gen}] <= 3) begin
          continue;
        end

        // a NAK that would meet a retry limit still in flight is answered instead, since a full window may wait on it
        if (ambiguous(responses[position], next)) begin
          if (responses[position].raw) begin
            responses.delete(position);
            position--;
            continue;
          end
          if (responses[position].status != FAB_NAK) begin
            continue;
          end
          responses[position].status = contexts[responses[position].index].opcode == OP_READ ? FAB_DATA : FAB_ACK;
        end
        if (responses[position].status == FAB_DATA && rsp_dat_held < 2) begin
          continue;
        end
        chosen = position;
        break;
      end
    end
    if (chosen >= 0) begin
      bit all_home = rsp_hdr_held == RSP_HDR_CREDITS;
      item = responses[chosen];
      responses.delete(chosen);
      rsp_hdr_held--;
      if (item.status == FAB_DATA) begin
        rsp_dat_held -= 2;
        link_beats.push_back({next + item.beat_delay, item.beat0});
        link_beats.push_back({next + item.beat_delay, item.beat1});
      end
      if (decide_late(item, next)) begin
        held_answers.push_back(item);
        held_cycles.push_back(next);
        held_home.push_back(all_home);
        answer_at[item.index] = next;
        timed_index = -1;
      end else begin
        decide(item, next, all_home);
      end
      last_response_time = $realtime;
      fab_rsp_hdr_valid <= 1'b1;
      fab_rsp_hdr <= fabric_response(item) | {{34{ignored_junk}} & {$urandom, $urandom}, 30'd0};
    end else begin
      fab_rsp_hdr_valid <= 1'b0;
    end

    // response beats
    if (link_beats.size() > 0 && link_beats[0].earliest <= next) begin
      link_beat_t beat = link_beats.pop_front();
      fab_rsp_dat_valid <= 1'b1;
      fab_rsp_dat <= beat.data;
    end else begin
      fab_rsp_dat_valid <= 1'b0;
    end
  endfunction

  // fabric clock process

  function automatic void fabric_edge();
    if (random_inputs) begin
      fab_req_hdr_credit <= $urandom;
      fab_req_dat_credit <= $urandom;
      fab_rsp_hdr_valid <= $urandom;
      fab_rsp_hdr <= {$urandom, $urandom};
      fab_rsp_dat_valid <= $urandom;
      fab_rsp_dat <= random_beat();
      return;
    end
    if (!rst_fab_n) begin
      if (!fabric_in_reset) begin
        fabric_in_reset = 1;
        fab_reset_edges = 0;
      end
      fab_reset_edges++;
      if (checks_on && fab_reset_edges >= 4 && (fab_req_hdr_valid || fab_req_dat_valid || fab_rsp_hdr_credit || fab_rsp_dat_credit)) begin
        fail($sformatf("fabric port active during rst_fab_n (request valid %b%b, response credit %b%b)",
                       fab_req_hdr_valid, fab_req_dat_valid, fab_rsp_hdr_credit, fab_rsp_dat_credit));
      end

      // the block ignores its fabric inputs during the reset, so junk there must not add credits
      if (junk_in_reset && fab_reset_edges >= 4) begin
        fab_req_hdr_credit <= $urandom;
        fab_req_dat_credit <= $urandom;
        fab_rsp_hdr_valid <= $urandom;
        fab_rsp_hdr <= {$urandom, $urandom};
        fab_rsp_dat_valid <= $urandom;
        fab_rsp_dat <= random_beat();
      end else begin
        fab_req_hdr_credit <= 1'b0;
        fab_req_dat_credit <= 1'b0;
        fab_rsp_hdr_valid <= 1'b0;
        fab_rsp_dat_valid <= 1'b0;
      end
      return;
    end

    // the link leaves reset with the block and grants its credits from the first cycle
    if (fabric_in_reset) begin
      fabric_in_reset = 0;
      fab_release_cycle = fab_cycle;
      for (int count = 0; count < REQ_CREDITS; count++) begin
        hdr_returns.push_back(fab_cycle + 1 + fill_delay);
        dat_returns.push_back(fab_cycle + 1 + fill_delay);
      end
    end
    if (!checks_on) begin
      link_drive();
      return;
    end

    if (fab_req_hdr_valid) begin
      fabric_request(fab_req_hdr);
    end
    decide_held();
    if (fab_req_dat_valid) begin
      fabric_beat(fab_req_dat);
      if (measure_fab_from >= 0 && fab_cycle > measure_fab_from && fab_cycle <= measure_fab_to) begin
        measured_req_beats++;
      end
    end
    if (timed_index >= 0 && fab_cycle >= timed_due) begin
      fail($sformatf("replay of index %0d (%s) not sent %0d cycles after its NAK with no other replay waiting, no other fabric header in between and its credits held",
                     timed_index, opcode_name(contexts[timed_index].opcode), timed_due - timed_nak));
      timed_index = -1;
    end
    if (hdr_credit_now) begin
      req_hdr_avail++;
    end
    if (dat_credit_now) begin
      req_dat_avail++;
    end
    if ((fab_rsp_hdr_credit || fab_rsp_dat_credit) && fab_cycle - fab_release_cycle < 128) begin
      fail($sformatf("response credit %0d cycles after rst_fab_n rose, before the window table can be initialized", fab_cycle - fab_release_cycle));
    end
    if (fab_rsp_hdr_credit) begin
      header_credit_returned();
    end
    if (fab_rsp_dat_credit) begin
      rsp_dat_held++;
      if (rsp_dat_held > RSP_DAT_CREDITS) begin
        fail($sformatf("block returned response data credits beyond the %0d it advertises", RSP_DAT_CREDITS));
      end
    end

    // credits held by the link never cover entries the host has not yet taken
    if (rsp_hdr_held + waiting_headers > RSP_HDR_CREDITS) begin
      fail($sformatf("link holds %0d response header credits while %0d delivered headers wait for the host", rsp_hdr_held, waiting_headers));
      waiting_headers = RSP_HDR_CREDITS - rsp_hdr_held;
    end
    if (rsp_dat_held + waiting_beats > RSP_DAT_CREDITS) begin
      fail($sformatf("link holds %0d response data credits while %0d delivered beats wait for the host", rsp_dat_held, waiting_beats));
      waiting_beats = RSP_DAT_CREDITS - rsp_dat_held;
    end
    link_drive();
  endfunction

  always @(posedge clk_fab) begin
    fab_cycle++;
    fabric_edge();
  end

  // waits used by the tests

  task automatic fab_wait(int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  task automatic host_wait(int cycles);
    repeat (cycles) @(posedge clk_host);
  endtask

  task automatic wait_up();
    int cycles = 0;
    while (!host_fabric_up && cycles < 700) begin
      @(posedge clk_host);
      cycles++;
    end
    if (!host_fabric_up) begin
      fatal("host_fabric_up did not rise after the reset");
    end
    @(posedge clk_host);
  endtask

  task automatic wait_credits_home(string when);
    int cycles = 0;
    while (cycles < 400 && (rsp_hdr_held != RSP_HDR_CREDITS || rsp_dat_held != RSP_DAT_CREDITS
                            || hdr_returns.size() > 0 || dat_returns.size() > 0 || hdr_credit_now || dat_credit_now)) begin
      @(posedge clk_fab);
      cycles++;
    end
    if (rsp_hdr_held != RSP_HDR_CREDITS || rsp_dat_held != RSP_DAT_CREDITS) begin
      fail($sformatf("%s: link holds %0d of %0d response header and %0d of %0d data credits",
                     when, rsp_hdr_held, RSP_HDR_CREDITS, rsp_dat_held, RSP_DAT_CREDITS));
    end
    if (req_hdr_avail != REQ_CREDITS || req_dat_avail != REQ_CREDITS) begin
      fail($sformatf("%s: block should hold %0d request credits, link counts %0d header and %0d data",
                     when, REQ_CREDITS, req_hdr_avail, req_dat_avail));
    end
  endtask

  task automatic wait_sends(int serial, int count, int limit = 600);
    int cycles = 0;
    while (cycles < limit && !(sends_of.exists(serial) && sends_of[serial] >= count)) begin
      @(posedge clk_fab);
      cycles++;
    end
    if (!(sends_of.exists(serial) && sends_of[serial] >= count)) begin
      fatal($sformatf("serial %0d was sent to the fabric %0d times, expected %0d", serial,
                      sends_of.exists(serial) ? sends_of[serial] : 0, count));
    end
  endtask

  task automatic wait_answer(int serial, int limit = 600);
    int cycles = 0;
    while (cycles < limit && !answered_set.exists(serial)) begin
      @(posedge clk_fab);
      cycles++;
    end
    if (!answered_set.exists(serial)) begin
      fatal($sformatf("serial %0d got no response", serial));
    end
  endtask

  task automatic wait_accepted(int serial, int parts, int limit = 600);
    int cycles = 0;
    while (cycles < limit && !(write_parts.exists(serial) && write_parts[serial] >= parts)) begin
      @(posedge clk_host);
      cycles++;
    end
    if (!(write_parts.exists(serial) && write_parts[serial] >= parts)) begin
      fatal($sformatf("host could not send %0d parts of write serial %0d", parts, serial));
    end
  endtask

  function automatic bit idle();
    return host_headers.size() == 0 && host_beats.size() == 0 && feed_count == 0 && live.num() == 0
           && live_contexts == 0 && responses.size() == 0 && link_beats.size() == 0
           && fabric_beats.size() == 0 && issue_order.size() == 0;
  endfunction

  function automatic string pending_text();
    return $sformatf("%0d queued headers, %0d queued beats, %0d requests unanswered, %0d contexts outstanding, %0d link responses queued, %0d fabric beats owed, %0d waiting to issue",
                     host_headers.size(), host_beats.size(), live.num(), live_contexts, responses.size(), fabric_beats.size(), issue_order.size());
  endfunction

  task automatic drain(string when, int limit = 4000);
    int cycles = 0;
    while (cycles < limit && !idle()) begin
      // a configure is confirmed only by a later request
      if (settings_pending.size() > 0 && host_headers.size() == 0 && issue_order.size() == 0 && cycles % 200 == 199) begin
        void'(send(OP_READ, DESTINATIONS - 1));
      end
      @(posedge clk_fab);
      cycles++;
    end
    if (!idle()) begin
      fail($sformatf("%s: not drained after %0d cycles: %s", when, limit, pending_text()));
      if (live.num() > 0) begin
        foreach (live[serial]) begin
          fail($sformatf("%s: serial %0d (%s tag %0d destination %0d) unanswered, sent %0d times",
                         when, serial, opcode_name(live[serial].opcode), live[serial].tag, live[serial].dest,
                         sends_of.exists(serial) ? sends_of[serial] : 0));
          break;
        end
      end
      -> stop_requested;
    end
    wait_credits_home(when);
    fab_wait(4);
  endtask

  // reset sequences

  // resets are placed off the clock edges so that the order of events in one time step does not matter
  task automatic fabric_reset(longint length_ps);
    #13ps;
    note("fabric reset");
    rst_fab_n = 1'b0;
    #(length_ps * 1ps);
    rst_fab_n = 1'b1;
  endtask

  task automatic host_reset(longint length_ps);
    #13ps;
    note("host reset");
    rst_host_n = 1'b0;
    #(length_ps * 1ps);
    rst_host_n = 1'b1;
  endtask

  task automatic both_resets(longint length_ps);
    #13ps;
    note("both resets");
    rst_fab_n = 1'b0;
    rst_host_n = 1'b0;
    #(length_ps * 1ps);
    rst_fab_n = 1'b1;
    rst_host_n = 1'b1;
  endtask

  task automatic power_up();
    rst_fab_n = 1'b0;
    rst_host_n = 1'b0;
    scan_en <= 1'b0;
    scan_in <= '0;
    #((reset_length_ps() + $urandom_range(900)) * 1ps);
    checks_on = 1;
    rst_fab_n = 1'b1;
    rst_host_n = 1'b1;
    wait_up();
    wait_credits_home("after power-up");
  endtask

  // a dropped response sent while every credit is home gives the decision time
  task automatic measure_decision();
    response_t item;
    wait_credits_home("before the decision probe");
    item = '0;
    item.due = fab_cycle + 2;
    item.raw = 1;
    item.status = FAB_RESERVED;
    item.index = $urandom;
    item.gen = $urandom;
    queue_response(item);
    fab_wait(20);
  endtask

  function automatic void respond(int serial, bit [1:0] status, int offset = 2, int beat_delay = 0);
    response_t item;
    if (!index_of.exists(serial) || !contexts[index_of[serial]].live || int'(contexts[index_of[serial]].serial) != serial) begin
      fail($sformatf("bench: serial %0d has no outstanding context to answer", serial));
      return;
    end
    item = response_for(index_of[serial], status, fab_cycle + offset);
    item.beat_delay = beat_delay[7:0];
    queue_response(item);
  endfunction

  function automatic response_t current_tag(int serial);
    return response_for(index_of[serial], FAB_ACK, fab_cycle);
  endfunction

  function automatic void inject(response_t item, int offset);
    item.raw = 1;
    item.due = fab_cycle + offset;
    item.beat0 = random_beat();
    item.beat1 = random_beat();
    queue_response(item);
  endfunction

  function automatic void random_policy();
    latency_min = $urandom_range(12, 2);
    latency_max = latency_min + $urandom_range(50);
    credit_delay_min = $urandom_range(4, 1);
    credit_delay_max = credit_delay_min + $urandom_range(36);
    beat_delay_max = $urandom_range(8);
    nak_percent = $urandom_range(15);
    duplicate_percent = $urandom_range(10);
    stale_percent = $urandom_range(6);
    reserved_percent = $urandom_range(3);
    rsp_hdr_stall = $urandom_range(40);
    rsp_dat_stall = $urandom_range(40);
    request_gap = $urandom_range(20);
  endfunction

  function automatic void quiet_policy();
    latency_min = 8;
    latency_max = 30;
    credit_delay_min = 2;
    credit_delay_max = 12;
    beat_delay_max = 2;
    nak_percent = 0;
    duplicate_percent = 0;
    stale_percent = 0;
    reserved_percent = 0;
    rsp_hdr_stall = 0;
    rsp_dat_stall = 0;
    request_gap = 0;
  endfunction

  `include "ctx_tb_tests.svh"

  // run control

  initial begin
    real half;
    init_state();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("reset=%s", reset_kind)) begin
      reset_kind = "host";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("verbose=%d", verbose)) begin
      verbose = 0;
    end
    if (!$value$plusargs("period_ns=%f", fab_period)) begin
      fab_period = 1.0;
    end
    if (!$value$plusargs("host_ps=%d", host_period_ps)) begin
      host_period_ps = 1000;
    end
    if (!$value$plusargs("phase_ps=%d", host_phase_ps)) begin
      host_phase_ps = 250;
    end
    void'($urandom(seed));
    host_period = host_period_ps / 1000.0;
    watchdog_ns = 150000.0 * fab_period;
    $display("test %s, seed %0d, clk_fab %0.3f ns, clk_host %0.3f ns from %0d ps", test_name, seed, fab_period, host_period, host_phase_ps);

    // clocks
    half = fab_period / 2.0;
    fork
      forever begin
        #(half) clk_fab = ~clk_fab;
      end
      begin
        #(host_phase_ps * 1ps);
        forever begin
          clk_host = 1'b1;
          #((host_period_ps / 2) * 1ps);
          clk_host = 1'b0;
          #((host_period_ps - host_period_ps / 2) * 1ps);
        end
      end
      begin
        #(watchdog_ns);
        fatal($sformatf("watchdog: test %s still running after %0.0f ns (%s)", test_name, watchdog_ns, pending_text()));
      end
    join_none

    started = 1;
  end

endmodule
