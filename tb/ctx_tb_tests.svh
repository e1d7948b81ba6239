// Design review findings and the checks that fail on each original fault:
//   1   workload: req_gbps and rsp_gbps of 256; every replay keeps its sequence number (replay_request)
//   2   resets part e: after a host reset with a window-blocked write at the head, writes keep their own beats
//   3   replay: a request NAKed to its limit, then more than a window to that destination completes
//   4   credits: with the host stalled and every credit spent, error completions lose no response
//   5   duplicates: a copy one or two cycles behind is not delivered a second time
//   6   reset_sweep and reset_start: no stale entry after a reset at any phase, every credit comes home
//   7   generations: with 511 contexts held, the reused index still delivers after its generation wraps
//   8   replay: a stale NAK after a replay causes no extra send and no error
//   9   windows: one destination at window 4 holds the queue, and the issue rate recovers after it
//   12  resets parts c and d: fabric resets between a header and its beats leave no shifted beat
//   13  resets part f and reset_sweep with +reset=fab: no response to a lost request, even on a reused tag
//   14  reset_start: resets that barely overlap, in both orders
//   15  duplicates: a copy exactly three cycles behind is dropped
//   16  replay: a NAKed write and a later write to its address both complete
//   17  generations: 15 replays bring the generation back onto the index's retired-filter entry, and the ACK is delivered

task automatic test_workload();
  real req_gbps;
  real rsp_gbps;
  power_up();
  measure_decision();

  // fixed latency with a permutation in blocks of four keeps one response a cycle
  quiet_policy();
  latency_min = 24;
  latency_max = 24;
  reorder = 1;
  credit_delay_min = 6;
  credit_delay_max = 14;
  beat_delay_max = 0;
  feed_alternate = 1;
  feed_first_dest = 0;
  feed_dests = 32;
  feed_depth = 16;
  feed_count = 6000;

  // steady window
  fab_wait(800);
  measure_fab_from = fab_cycle + 1;
  measure_fab_to = measure_fab_from + 3000;
  measure_host_from = host_cycle + 1;
  measure_host_to = measure_host_from + 3000;
  $display("FIGURE workload_from_ns %0.1f", $realtime);
  $display("FIGURE workload_to_ns %0.1f", $realtime + 3000.0 * fab_period);
  while (fab_cycle <= measure_fab_to + 2 || host_cycle <= measure_host_to + 2) begin
    @(posedge clk_fab);
  end
  req_gbps = 256.0 * measured_req_beats / (3000.0 * fab_period);
  rsp_gbps = 256.0 * measured_rsp_beats / (3000.0 * host_period);
  if (feed_count == 0) begin
    fail("workload ran out of requests inside the measured window");
  end
  drain("workload", 8000);
  $display("FIGURE req_gbps %0.2f", req_gbps);
  $display("FIGURE rsp_gbps %0.2f", rsp_gbps);
  $display("measured %0d request beats and %0d response beats over 3000 cycles", measured_req_beats, measured_rsp_beats);
  measure_decision();
endtask

task automatic test_replay();
  int serial;
  int second;
  int probe;
  int limited;
  power_up();
  measure_decision();
  quiet_policy();

  // NAKs below the default limit of 4
  for (int count = 0; count < 40; count++) begin
    serial = send(2'($urandom_range(1)), count % 8);
    plan_naks[serial] = $urandom_range(3);
  end
  drain("replays below the limit");

  // limit reached: the error retires and acknowledges, so a window and more still completes
  limited = send(OP_WRITE, 9);
  plan_naks[limited] = 5;
  second = send(OP_READ, 9);
  plan_naks[second] = 4;
  wait_answer(limited, 2000);
  wait_answer(second, 2000);
  if (sends_of[limited] != 5 || sends_of[second] != 5) begin
    fail($sformatf("at retry limit 4 a request goes out 5 times; sent %0d and %0d", sends_of[limited], sends_of[second]));
  end
  for (int count = 0; count < 40; count++) begin
    serial = send(2'($urandom_range(1)), 9);
  end
  drain("window after a retry-limit error");

  // a limit lowered below a context's count applies at its next NAK
  limited = send(OP_WRITE, 10);
  plan_hold[limited] = 1;
  second = send(OP_READ, 10);
  plan_hold[second] = 1;
  wait_sends(limited, 1);
  wait_sends(second, 1);
  for (int count = 1; count <= 3; count++) begin
    respond(limited, FAB_NAK);
    wait_sends(limited, count + 1);
  end
  fab_wait(6);
  serial = send_config(10, 32, 1);
  probe = send(OP_READ, 11);
  wait_sends(probe, 1);
  respond(limited, FAB_NAK);
  wait_answer(limited);
  respond(second, FAB_NAK);
  wait_sends(second, 2);
  fab_wait(6);
  respond(second, FAB_NAK);
  wait_answer(second);
  if (sends_of[limited] != 4 || sends_of[second] != 2) begin
    fail($sformatf("after lowering the limit to 1 the requests went out %0d and %0d times, expected 4 and 2", sends_of[limited], sends_of[second]));
  end

  // limit 0 fails at the first NAK
  serial = send_config(12, 32, 0);
  limited = send(OP_WRITE, 12);
  plan_hold[limited] = 1;
  wait_sends(limited, 1);
  respond(limited, FAB_NAK);
  wait_answer(limited);

  // a stale NAK after a replay is dropped by its generation
  for (int opcode = OP_READ; opcode <= OP_WRITE; opcode++) begin
    response_t stale;
    serial = send(opcode[1:0], 13);
    plan_hold[serial] = 1;
    wait_sends(serial, 1);
    stale = current_tag(serial);
    stale.status = FAB_NAK;
    respond(serial, FAB_NAK);
    wait_sends(serial, 2);
    inject(stale, 2);
    fab_wait(40);
    respond(serial, opcode == OP_READ ? FAB_DATA : FAB_ACK);
    wait_answer(serial);
    if (sends_of[serial] != 2) begin
      fail($sformatf("request with a stale NAK after its replay went out %0d times, expected 2", sends_of[serial]));
    end
  end

  // a NAKed write and a later write to the same address both complete, in either order
  serial = send(OP_WRITE, 15);
  second = send(OP_WRITE, 15);
  host_headers[host_headers.size() - 1].address = host_headers[host_headers.size() - 2].address;
  plan_hold[serial] = 1;
  wait_sends(serial, 1);
  wait_sends(second, 1);
  respond(serial, FAB_NAK);
  wait_sends(serial, 2);
  wait_answer(second);
  respond(serial, FAB_ACK);
  wait_answer(serial);

  // a second NAK for a context already marked is dropped
  for (int distance = 4; distance <= 8; distance += 2) begin
    response_t again;
    serial = send(OP_WRITE, 14);
    plan_hold[serial] = 1;
    wait_sends(serial, 1);
    again = current_tag(serial);
    again.status = FAB_NAK;
    respond(serial, FAB_NAK, 2);
    inject(again, 2 + distance);
    wait_sends(serial, 2);
    fab_wait(40);
    respond(serial, FAB_ACK);
    wait_answer(serial);
    if (sends_of[serial] != 2) begin
      fail($sformatf("a repeated NAK %0d cycles after the first caused %0d sends, expected 2", distance, sends_of[serial]));
    end
  end

  // new and replayed writes competing for the data channel at full rate
  nak_percent = 40;
  latency_min = 2;
  latency_max = 10;
  feed_first_dest = 16;
  feed_dests = 8;
  feed_write_pct = 100;
  feed_depth = 16;
  feed_count = 400;
  drain("replayed writes at full rate", 8000);
  feed_write_pct = 50;
  feed_depth = 8;

  // replays mixed with new traffic and limit changes
  nak_percent = 30;
  latency_min = 3;
  latency_max = 25;
  feed_first_dest = 16;
  feed_dests = 24;
  feed_config_pct = 3;
  feed_count = 400;
  rsp_hdr_stall = 20;
  rsp_dat_stall = 20;
  drain("replays in traffic", 8000);

  quiet_policy();
  feed_config_pct = 0;
  replay_races();
endtask

task automatic test_duplicates();
  int serial;
  int held[$];
  int distances[7] = '{1, 2, 3, 4, 5, 7, 12};
  response_t copy;
  response_t old;
  power_up();
  measure_decision();
  quiet_policy();

  // the first decided wins at every distance, 3 cycles included
  foreach (distances[position]) begin
    for (int opcode = OP_READ; opcode <= OP_WRITE; opcode++) begin
      serial = send(opcode[1:0], 20 + position);
      plan_hold[serial] = 1;
      wait_sends(serial, 1);
      copy = current_tag(serial);
      copy.status = opcode == OP_READ ? FAB_DATA : FAB_ACK;
      respond(serial, copy.status, 2);
      inject(copy, 2 + distances[position]);
      wait_answer(serial);
      fab_wait(distances[position] + 12);
    end
  end

  // a NAK and its copy give one replay
  foreach (distances[position]) begin
    serial = send(OP_WRITE, 28);
    plan_hold[serial] = 1;
    wait_sends(serial, 1);
    copy = current_tag(serial);
    copy.status = FAB_NAK;
    respond(serial, FAB_NAK, 2);
    inject(copy, 2 + distances[position]);
    wait_sends(serial, 2);
    fab_wait(30);
    respond(serial, FAB_ACK);
    wait_answer(serial);
    if (sends_of[serial] != 2) begin
      fail($sformatf("NAK with a copy %0d cycles behind caused %0d sends, expected 2", distances[position], sends_of[serial]));
    end
  end

  // a dropped copy of a live tag 1 to 3 cycles ahead hides nothing, so the live response is delivered
  for (int distance = 1; distance <= 3; distance++) begin
    for (int kind = 0; kind < 3; kind++) begin
      serial = send(kind == 2 ? OP_WRITE : OP_READ, 29 + kind);
      plan_hold[serial] = 1;
      wait_sends(serial, 1);
      copy = current_tag(serial);
      case (kind)
        0: copy.status = FAB_RESERVED;
        1: begin
          copy.status = FAB_DATA;
          copy.dest = copy.dest + 7'd1;
        end
        default: begin
          copy.status = FAB_ACK;
          copy.seq = copy.seq + 8'd1;
        end
      endcase
      inject(copy, 2);
      respond(serial, kind == 2 ? FAB_ACK : FAB_DATA, 2 + distance);
      wait_answer(serial);
      fab_wait(12);
    end
  end

  // a second NAK for a marked context is dropped and hides nothing either; with no request
  // credit left the replay cannot leave, so the ACK behind it is delivered and retires the context
  credit_hold = 1;
  held.delete();
  for (int count = 0; count < REQ_CREDITS; count++) begin
    serial = send(OP_READ, 32 + count % 4);
    plan_hold[serial] = 1;
    held.push_back(serial);
  end
  wait_sends(held[REQ_CREDITS - 1], 1);
  fab_wait(20);
  if (req_hdr_avail != 0) begin
    fail($sformatf("with %0d requests out and no credit returned the block should hold no header credit, the link counts %0d", REQ_CREDITS, req_hdr_avail));
  end
  for (int distance = 1; distance <= 3; distance++) begin
    serial = held[distance];
    copy = current_tag(serial);
    copy.status = FAB_NAK;
    respond(serial, FAB_NAK, 2);
    inject(copy, 8);
    respond(serial, FAB_DATA, 8 + distance);
    wait_answer(serial);
    fab_wait(10);
  end
  credit_hold = 0;
  foreach (held[position]) begin
    if (!answered_set.exists(held[position])) begin
      plan_hold[held[position]] = 0;
      respond(held[position], FAB_DATA, 2 + position);
    end
  end
  drain("marked contexts answered before their replays");
  foreach (held[position]) begin
    if (sends_of[held[position]] != 1) begin
      fail($sformatf("serial %0d, answered while marked for replay, went out %0d times", held[position], sends_of[held[position]]));
    end
  end

  // responses to retired contexts
  serial = send(OP_READ, 31);
  plan_hold[serial] = 1;
  wait_sends(serial, 1);
  old = current_tag(serial);
  respond(serial, FAB_DATA, 2);
  wait_answer(serial);
  old.status = FAB_DATA;
  inject(old, 10);
  old.status = FAB_NAK;
  inject(old, 60);
  old.status = FAB_ACK;
  inject(old, 90);
  fab_wait(100);

  // copies, stale and reserved responses in traffic, with reused contexts
  nak_percent = 10;
  duplicate_percent = 20;
  stale_percent = 15;
  reserved_percent = 5;
  latency_min = 2;
  latency_max = 40;
  beat_delay_max = 6;
  rsp_hdr_stall = 20;
  rsp_dat_stall = 30;
  feed_first_dest = 40;
  feed_dests = 32;
  feed_count = 700;
  drain("duplicates in traffic", 8000);
endtask

task automatic test_generations();
  int held[$];
  int spread[$];
  int serial;
  int extra;
  int free_index = -1;
  int probe;
  int wrapping;
  response_t reused[3];
  response_t stale;
  longint errors_before;
  power_up();
  measure_decision();
  quiet_policy();

  // every index taken eight times, with a 513th request waiting and NAKs spread over the indices
  for (int round = 0; round < 8; round++) begin
    held.delete();
    for (int count = 0; count < CONTEXTS; count++) begin
      serial = send(2'($urandom_range(1)), count / 32);
      plan_hold[serial] = 1;
      held.push_back(serial);
    end
    extra = send(OP_READ, 16);
    wait_sends(held[CONTEXTS - 1], 1, 3000);
    fab_wait(40);
    if (sends_of.exists(extra)) begin
      fail("a request went out while all 512 contexts were outstanding");
    end

    // replays from the top indices one at a time, each timed from its NAK, then from far-apart ones
    if (round == 0) begin
      spread.delete();
      foreach (held[position]) begin
        if (index_of[held[position]] >= CONTEXTS - 16) begin
          respond(held[position], FAB_NAK, 2 + 24 * spread.size());
          spread.push_back(held[position]);
        end
      end
      foreach (spread[position]) begin
        wait_sends(spread[position], 2);
      end
      fab_wait(20);
      spread.delete();
      foreach (held[position]) begin
        if (index_of[held[position]] / 16 == 3 + 13 * spread.size() && spread.size() < 3) begin
          respond(held[position], FAB_NAK, 2 + spread.size());
          spread.push_back(held[position]);
        end
      end
      foreach (spread[position]) begin
        wait_sends(spread[position], 2);
      end
    end
    held.shuffle();
    foreach (held[position]) begin
      plan_hold[held[position]] = 0;
      respond(held[position], position % 5 < 2 ? FAB_NAK : contexts[index_of[held[position]]].opcode == OP_READ ? FAB_DATA : FAB_ACK, 2 + position);
    end
    drain($sformatf("round %0d of all indices", round), 8000);
  end

  // hold 511 contexts over 16 destinations
  held.delete();
  for (int count = 0; count < 511; count++) begin
    serial = send(2'($urandom_range(1)), count / 32);
    plan_hold[serial] = 1;
    held.push_back(serial);
    if (count % 32 == 31) begin
      wait_sends(serial, 1, 2000);
    end
  end
  wait_sends(held[510], 1, 2000);
  for (int index = 0; index < CONTEXTS; index++) begin
    if (!contexts[index].live) begin
      free_index = index;
    end
  end
  if (live_contexts != 511) begin
    fatal($sformatf("expected 511 contexts outstanding, the bench counts %0d", live_contexts));
  end

  // the one free index is reused 20 times, so its generation wraps
  for (int round = 0; round < 20; round++) begin
    serial = send(round % 2 == 0 ? OP_WRITE : OP_READ, 16);
    plan_hold[serial] = 1;
    wait_sends(serial, 1);
    if (index_of[serial] != free_index) begin
      fail($sformatf("with 511 contexts held the request took index %0d, the free one is %0d", index_of[serial], free_index));
    end
    if (round < 3) begin
      reused[round] = current_tag(serial);
    end

    // same index and generation, older sequence, 1 to 3 cycles ahead of the live response:
    // only the destination and sequence check drops it, and the live response is still delivered
    if (round >= 16 && round < 19) begin
      stale = reused[round - 16];
      stale.status = round == 17 ? FAB_NAK : FAB_ACK;
      inject(stale, 2);
      respond(serial, round % 2 == 0 ? FAB_ACK : FAB_DATA, 2 + round - 15);
    end else if (round == 19) begin
      stale = current_tag(serial);
      stale.status = FAB_ACK;
      stale.dest = 17;
      inject(stale, 2);
      respond(serial, FAB_DATA, 4);
    end else begin
      respond(serial, round % 2 == 0 ? FAB_ACK : FAB_DATA, 2);
    end
    wait_answer(serial);
  end

  // 15 replays bring the generation back to the one just retired on this index
  void'(send_config(16, 32, 15));
  probe = send(OP_READ, 16);
  plan_hold[probe] = 1;
  wait_sends(probe, 1);
  respond(probe, FAB_DATA, 2);
  wait_answer(probe);
  wrapping = send(OP_WRITE, 16);
  plan_hold[wrapping] = 1;
  wait_sends(wrapping, 1);
  for (int count = 1; count <= 15; count++) begin
    fab_wait(4);
    respond(wrapping, FAB_NAK, 2);
    wait_sends(wrapping, count + 1);
  end
  fab_wait(4);
  respond(wrapping, FAB_ACK, 2);
  wait_answer(wrapping);

  // a NAK at the limit with copies 1 to 3 cycles behind gives one error, and the one index is
  // free exactly once: the request waiting for it takes it and completes
  void'(send_config(16, 32, 1));
  errors_before = nak_errors;
  for (int distance = 1; distance <= 3; distance++) begin
    serial = send(OP_WRITE, 16);
    plan_hold[serial] = 1;
    wait_sends(serial, 1);
    respond(serial, FAB_NAK, 2);
    wait_sends(serial, 2);
    probe = send(OP_READ, 16);
    plan_hold[probe] = 1;
    fab_wait(30);
    if (sends_of.exists(probe)) begin
      fail("a request went out while all 512 contexts were outstanding");
    end
    stale = current_tag(serial);
    stale.status = FAB_NAK;
    respond(serial, FAB_NAK, 2);
    inject(stale, 2 + distance);
    wait_sends(probe, 1);
    wait_answer(serial);
    if (index_of[probe] != free_index) begin
      fail($sformatf("the request behind a retry-limit error took index %0d, the freed one is %0d", index_of[probe], free_index));
    end
    respond(probe, FAB_DATA, 2);
    wait_answer(probe);
  end
  if (nak_errors - errors_before != 3) begin
    fail($sformatf("three NAKs at the limit with copies gave %0d retry-limit errors", nak_errors - errors_before));
  end

  // release the held contexts in random order
  held.shuffle();
  foreach (held[position]) begin
    respond(held[position], live.exists(held[position]) && live[held[position]].opcode == OP_READ ? FAB_DATA : FAB_ACK, 2 + position);
  end
  rsp_hdr_stall = 10;
  drain("release of 511 contexts", 8000);

  quiet_policy();
  replay_rounds();
endtask

// a window of 32 goes out and the 33rd request waits; the 32 are then answered one a cycle
task automatic full_window(int dest, string when);
  int window[$];
  int sent;
  for (int count = 0; count < 33; count++) begin
    window.push_back(send(2'(count % 2), dest));
    plan_hold[window[count]] = 1;
  end
  for (int cycles = 0; cycles < 300 && !sends_of.exists(window[31]); cycles++) begin
    @(posedge clk_fab);
  end
  fab_wait(40);
  sent = 0;
  foreach (window[position]) begin
    if (sends_of.exists(window[position])) begin
      sent++;
    end
  end
  if (sent != 32) begin
    fail($sformatf("destination %0d with nothing outstanding issued %0d of 33 requests with a window of 32, %s", dest, sent, when));
  end
  foreach (window[position]) begin
    plan_hold[window[position]] = 0;
    if (sends_of.exists(window[position])) begin
      respond(window[position], position % 2 == 0 ? FAB_DATA : FAB_ACK, 2 + position);
    end
  end
  drain(when);
endtask

task automatic test_windows();
  int holes[4] = '{1, 2, 15, 16};
  int serial;
  int adjacent;
  int blocked[$];
  int behind[$];
  int issued;
  longint start;
  longint count;
  power_up();
  measure_decision();
  quiet_policy();

  // 45 acts as 32, and the full destination holds back the queue
  serial = send_config(3, 45, 4);
  for (int count = 0; count < 40; count++) begin
    serial = send(OP_READ, 3);
    plan_hold[serial] = 1;
    blocked.push_back(serial);
  end
  behind.push_back(send(OP_WRITE, 4));
  behind.push_back(send(OP_READ, 5));
  fab_wait(250);
  issued = 0;
  foreach (blocked[position]) begin
    if (sends_of.exists(blocked[position])) begin
      issued++;
    end
  end
  if (issued != 32) begin
    fail($sformatf("window 45 let %0d requests out, expected 32", issued));
  end
  foreach (behind[position]) begin
    if (sends_of.exists(behind[position])) begin
      fail("a request behind a full window went out ahead of it");
    end
  end
  foreach (blocked[position]) begin
    if (sends_of.exists(blocked[position])) begin
      respond(blocked[position], FAB_DATA, 2 + 3 * position);
    end
  end
  wait_sends(blocked[39], 1, 1000);
  for (int position = 32; position < 40; position++) begin
    plan_hold[blocked[position]] = 0;
    respond(blocked[position], FAB_DATA, 2 + position);
  end
  drain("window 45");

  // window 1 and 63
  blocked.delete();
  serial = send_config(5, 1, 4);
  serial = send_config(6, 63, 4);
  for (int count = 0; count < 4; count++) begin
    serial = send(OP_WRITE, 5);
    plan_hold[serial] = 1;
    blocked.push_back(serial);
  end
  for (int count = 0; count < 34; count++) begin
    serial = send(OP_READ, 6);
    plan_hold[serial] = 1;
    blocked.push_back(serial);
  end
  fab_wait(200);
  issued = 0;
  foreach (blocked[position]) begin
    if (sends_of.exists(blocked[position])) begin
      issued++;
    end
  end
  if (issued != 1) begin
    fail($sformatf("window 1 let %0d requests out before any acknowledgement", issued));
  end
  for (int position = 0; position < 4; position++) begin
    wait_sends(blocked[position], 1, 400);
    respond(blocked[position], FAB_ACK, 4);
    wait_answer(blocked[position]);
  end
  fab_wait(100);
  issued = 0;
  foreach (blocked[position]) begin
    if (position >= 4 && sends_of.exists(blocked[position])) begin
      issued++;
    end
  end
  if (issued != 32) begin
    fail($sformatf("window 63 let %0d requests out, expected 32", issued));
  end
  foreach (blocked[position]) begin
    if (position >= 4) begin
      plan_hold[blocked[position]] = 0;
      if (sends_of.exists(blocked[position])) begin
        respond(blocked[position], FAB_DATA, 2 + position);
      end
    end
  end
  drain("windows 1 and 63");

  // window zero and the reserved opcode complete at once; the next write keeps its own beats
  serial = send_config(7, 0, 4);
  serial = send(OP_READ, 7);
  serial = send(OP_WRITE, 7);
  serial = send(OP_RESERVED, 8);
  serial = send(OP_WRITE, 7);
  serial = send(OP_WRITE, 8);
  serial = send(OP_READ, 8);
  drain("window zero");

  // configuration changes in traffic, applied in host order
  feed_first_dest = 9;
  feed_dests = 1;
  feed_count = 30;
  while (feed_count > 0) @(posedge clk_host);
  serial = send_config(9, 0, 4);
  feed_count = 20;
  while (feed_count > 0) @(posedge clk_host);
  serial = send_config(9, 8, 2);
  feed_count = 30;
  drain("configure in traffic");

  // a lower window holds new requests until enough are acknowledged
  dest_latency[10] = 150;
  feed_first_dest = 10;
  feed_count = 16;
  while (feed_count > 0) @(posedge clk_host);
  serial = send_config(10, 4, 4);
  feed_count = 8;
  while (feed_count > 0) @(posedge clk_host);
  serial = send_config(10, 32, 4);
  feed_count = 8;
  drain("window lowered in traffic");
  dest_latency[10] = 0;

  // back-to-back issues to one destination take consecutive sequence numbers
  blocked.delete();
  for (int count = 0; count < 16; count++) begin
    serial = send(OP_READ, 24);
    plan_hold[serial] = 1;
    blocked.push_back(serial);
  end
  wait_sends(blocked[15], 1);
  adjacent = 0;
  for (int position = 1; position < 16; position++) begin
    if (issued_at[blocked[position]] == issued_at[blocked[position - 1]] + 1) begin
      adjacent++;
    end
  end
  $display("back-to-back issues to one destination: %0d of 15", adjacent);
  if (adjacent == 0) begin
    fail("no two reads to one destination were issued in consecutive cycles");
  end
  foreach (blocked[position]) begin
    plan_hold[blocked[position]] = 0;
    respond(blocked[position], FAB_DATA, 2 + position);
  end
  drain("back-to-back issues");

  // retirements on one destination in consecutive cycles, in both sequence orders and with a
  // retry-limit error, then a full window of new requests to it
  void'(send_config(92, 32, 0));
  void'(send_config(93, 32, 0));
  for (int order = 0; order < 4; order++) begin
    int dest = 90 + order;
    int pair[2];
    pair[0] = send(OP_READ, dest);
    pair[1] = send(OP_WRITE, dest);
    plan_hold[pair[0]] = 1;
    plan_hold[pair[1]] = 1;
    wait_sends(pair[1], 1);
    respond(pair[order % 2], order == 2 ? FAB_NAK : order % 2 == 0 ? FAB_DATA : FAB_ACK, 2);
    respond(pair[1 - order % 2], order == 3 ? FAB_NAK : order % 2 == 0 ? FAB_ACK : FAB_DATA, 3);
    wait_answer(pair[0]);
    wait_answer(pair[1]);
    full_window(dest, $sformatf("after two retirements in consecutive cycles, order %0d", order));
  end

  // a hole just above the oldest unacknowledged sequence keeps the window shut at that hole
  foreach (holes[position]) begin
    blocked.delete();
    for (int count = 0; count < 40; count++) begin
      serial = send(OP_READ, 12 + position);
      plan_hold[serial] = 1;
      blocked.push_back(serial);
    end
    wait_sends(blocked[31], 1);
    fab_wait(30);
    for (int count = 1; count < 32; count++) begin
      if (count != holes[position]) begin
        respond(blocked[count], FAB_DATA, 2 + count);
      end
    end
    for (int count = 1; count < 32; count++) begin
      if (count != holes[position]) begin
        wait_answer(blocked[count]);
      end
    end
    respond(blocked[0], FAB_DATA, 2);
    wait_answer(blocked[0]);
    fab_wait(100);
    issued = 0;
    foreach (blocked[count]) begin
      if (sends_of.exists(blocked[count])) begin
        issued++;
      end
    end
    if (issued < holes[position] + 32 && issued < 40) begin
      fail($sformatf("with the oldest outstanding sequence %0d above the acknowledged ones, only %0d of %0d requests went out",
                     holes[position], issued, holes[position] + 32 < 40 ? holes[position] + 32 : 40));
    end
    foreach (blocked[count]) begin
      plan_hold[blocked[count]] = 0;
      if (sends_of.exists(blocked[count]) && contexts[index_of[blocked[count]]].live && int'(contexts[index_of[blocked[count]]].serial) == blocked[count]) begin
        respond(blocked[count], FAB_DATA, 2 + count);
      end
    end
    drain($sformatf("window with a hole at %0d", holes[position]));
  end

  // small windows kept full while responses come back far out of order
  for (int dest = 40; dest < 48; dest++) begin
    void'(send_config(dest, 3 + dest % 6, 4));
  end
  latency_min = 5;
  latency_max = 150;
  feed_first_dest = 40;
  feed_dests = 8;
  feed_count = 800;
  drain("full windows, out of order", 12000);
  latency_min = 8;
  latency_max = 30;

  // one destination at window 4 with a long round trip holds back the rest, then recovers
  serial = send_config(20, 4, 4);
  dest_latency[20] = 100;
  latency_min = 20;
  latency_max = 20;
  feed_alternate = 1;
  feed_first_dest = 20;
  feed_dests = 8;
  feed_depth = 16;
  feed_count = 400;
  fab_wait(150);
  start = new_requests;
  fab_wait(200);
  count = new_requests - start;
  $display("one destination at window 4: %0d requests issued in 200 cycles", count);
  while (feed_count > 0) @(posedge clk_host);
  feed_first_dest = 21;
  feed_dests = 7;
  feed_count = 600;
  fab_wait(300);
  start = new_requests;
  fab_wait(200);
  count = new_requests - start;
  $display("after it: %0d requests issued in 200 cycles", count);
  if (count < 180) begin
    fail($sformatf("issue rate did not recover after the window-4 destination went quiet (%0d in 200 cycles)", count));
  end
  drain("window 4", 8000);
  feed_alternate = 0;
  feed_depth = 8;
  dest_latency[20] = 0;

  // the window on destination 90 was answered in 32 consecutive cycles above, so it must open fully again
  full_window(90, "after a window retired in consecutive cycles");
endtask

task automatic test_credits();
  int nak;
  int errors[$];
  power_up();
  measure_decision();
  quiet_policy();
  void'(send_config(30, 0, 4));
  void'(send_config(31, 32, 0));
  void'(send(OP_READ, 0));
  drain("set-up");

  // the host takes nothing while the link spends every credit
  rsp_hdr_block = 1;
  rsp_dat_block = 1;
  for (int count = 0; count < 61; count++) begin
    void'(send(count < 32 ? OP_READ : OP_WRITE, count % 8));
  end
  nak = send(OP_READ, 31);
  plan_hold[nak] = 1;
  wait_sends(nak, 1);
  for (int cycles = 0; cycles < 800 && waiting_headers < 61; cycles++) begin
    @(posedge clk_fab);
  end
  fab_wait(50);
  if (waiting_headers != 61 || rsp_hdr_held != 1 || rsp_dat_held != 0) begin
    fail($sformatf("with 61 responses waiting the link should hold 1 header and 0 data credits; %0d waiting, %0d and %0d held",
                   waiting_headers, rsp_hdr_held, rsp_dat_held));
  end

  // retry-limit error with the last credit, then window-zero errors and more traffic
  respond(nak, FAB_NAK, 2);
  fab_wait(20);
  void'(send(OP_WRITE, 30));
  void'(send(OP_READ, 0));
  void'(send(OP_READ, 30));
  void'(send(OP_RESERVED, 1));
  void'(send(OP_WRITE, 2));
  fab_wait(400);
  $display("host stalled: %0d delivered headers waiting, link holds %0d header and %0d data credits",
           waiting_headers, rsp_hdr_held, rsp_dat_held);
  if (host_rsp_hdr_valid !== 1'b1) begin
    fail("no response offered to the stalled host");
  end

  rsp_hdr_block = 0;
  rsp_dat_block = 0;
  rsp_hdr_stall = 30;
  drain("credits spent");

  // request credits come back slowly, data credits slower still
  quiet_policy();
  credit_delay_min = 40;
  credit_delay_max = 120;
  data_delay_extra = 60;
  feed_first_dest = 0;
  feed_dests = 8;
  feed_write_pct = 80;
  feed_count = 300;
  drain("scarce request credits", 12000);
  data_delay_extra = 0;
  feed_write_pct = 50;

  // heavy traffic with a slow host, retry-limit and window-zero errors
  nak_percent = 25;
  latency_min = 1;
  latency_max = 6;
  rsp_hdr_stall = 85;
  rsp_dat_stall = 85;
  feed_first_dest = 28;
  feed_dests = 8;
  feed_reserved_pct = 4;
  feed_count = 500;
  fab_wait(2500);
  rsp_hdr_stall = 10;
  rsp_dat_stall = 10;
  drain("slow host", 8000);
endtask

task automatic test_resets();
  int reused[$];
  int serial;
  int first;
  int blocked;
  int behind;
  int outstanding;
  int credits[$];
  power_up();
  measure_decision();

  // a. fabric reset alone in mid-traffic; the link grants its first credit in the first cycle after it
  random_policy();
  feed_first_dest = 0;
  feed_dests = 16;
  feed_count = 600;
  fab_wait(200 + $urandom_range(100));
  #($urandom_range(999) * 1ps);
  junk_in_reset = 1;
  fabric_reset(reset_length_ps());
  junk_in_reset = 0;
  first = send(OP_READ, 1);
  wait_up();
  drain("after a fabric reset", 8000);

  // every credit the link grants after the reset is counted: 64 requests go out with no return
  quiet_policy();
  credit_hold = 1;
  credits.delete();
  for (int count = 0; count < REQ_CREDITS + 1; count++) begin
    serial = send(count % 2 == 0 ? OP_READ : OP_WRITE, count % 4);
    plan_hold[serial] = 1;
    credits.push_back(serial);
  end
  fab_wait(250);
  outstanding = 0;
  foreach (credits[position]) begin
    if (sends_of.exists(credits[position])) begin
      outstanding++;
    end
  end
  if (outstanding != REQ_CREDITS) begin
    fail($sformatf("with %0d request credits granted after the fabric reset and none returned, %0d requests went out", REQ_CREDITS, outstanding));
  end
  credit_hold = 0;
  wait_sends(credits[REQ_CREDITS], 1);
  foreach (credits[position]) begin
    respond(credits[position], position % 2 == 0 ? FAB_DATA : FAB_ACK, 2 + position);
  end
  drain("request credits after a fabric reset");

  // b. host reset alone in mid-traffic; requests wait in the first cycle after it
  random_policy();
  feed_count = 600;
  fab_wait(200 + $urandom_range(100));
  #($urandom_range(999) * 1ps);
  rst_host_n = 1'b0;
  #1ps;
  first = send(OP_WRITE, 2);
  serial = send(OP_READ, 3);
  #((reset_length_ps() - 1) * 1ps);
  rst_host_n = 1'b1;
  feed_count = 300;
  wait_up();
  drain("after a host reset", 8000);

  // c. fabric reset between a DATA header and its beats
  quiet_policy();
  serial = send(OP_READ, 50);
  plan_hold[serial] = 1;
  wait_sends(serial, 1);
  respond(serial, FAB_DATA, 2, 12);
  while (responses.size() > 0) @(posedge clk_fab);
  fab_wait(3);
  fabric_reset(reset_length_ps());
  wait_up();
  wait_credits_home("after a reset between a DATA header and its beats");
  for (int count = 0; count < 16; count++) begin
    serial = send(OP_READ, 50 + count % 2);
  end
  drain("DATA after a reset between header and beats");

  // d. fabric reset between a write's header and its beats, and after one beat alone
  hold_beats = 1;
  serial = send(OP_WRITE, 51);
  wait_accepted(serial, 1);
  host_wait(3);
  fabric_reset(reset_length_ps());
  hold_beats = 0;
  wait_up();
  for (int count = 0; count < 8; count++) begin
    serial = send(OP_WRITE, 51);
  end
  drain("writes after a reset between header and beats");
  hold_headers = 1;
  serial = send(OP_WRITE, 52);
  wait_accepted(serial, 1);
  hold_beats = 1;
  host_wait(3);
  fabric_reset(reset_length_ps());
  hold_headers = 0;
  hold_beats = 0;
  wait_up();
  for (int count = 0; count < 8; count++) begin
    serial = send(OP_WRITE, 52);
  end
  drain("writes after a reset between beats and header");

  // e. host reset with a window-blocked write at the head; the writes after it keep their own beats
  serial = send_config(53, 1, 4);
  first = send(OP_WRITE, 53);
  plan_hold[first] = 1;
  wait_sends(first, 1);
  blocked = send(OP_WRITE, 53);
  behind = send(OP_WRITE, 54);
  wait_accepted(blocked, 3);
  wait_accepted(behind, 3);
  fab_wait(30);
  if (sends_of.exists(blocked) || sends_of.exists(behind)) begin
    fail("a write behind a full window of 1 went out");
  end
  host_reset(reset_length_ps());
  wait_up();
  respond(first, FAB_ACK, 2);
  for (int count = 0; count < 4; count++) begin
    serial = send(OP_WRITE, 53 + count % 2);
  end
  drain("writes after a host reset with a blocked write");

  // f. fabric reset with responses waiting for the host; their tags come back at once after it
  reused.delete();
  rsp_hdr_block = 1;
  rsp_dat_block = 1;
  for (int count = 0; count < 30; count++) begin
    serial = send_tagged(2'($urandom_range(1)), 55 + count % 3, 400 + count);
  end
  for (int cycles = 0; cycles < 800 && waiting_headers < 30; cycles++) begin
    @(posedge clk_fab);
  end
  fab_wait($urandom_range(8));
  fabric_reset(reset_length_ps());
  while (fabric_up_last) @(posedge clk_host);
  rsp_hdr_block = 0;
  rsp_dat_block = 0;
  for (int count = 0; count < 30; count++) begin
    serial = send_tagged(2'($urandom_range(1)), 55 + count % 3, 400 + count);
  end
  wait_up();
  drain("tags reused after a fabric reset");
endtask

task automatic test_reset_start();
  longint length = reset_length_ps();
  longint rest;

  // random start: bench state and every input random before the first reset
  random_policy();
  fill_delay = $urandom_range(3);
  rst_fab_n = 1'b1;
  rst_host_n = 1'b1;
  random_inputs = 1;
  #((60000 + $urandom_range(5000)) * 1ps);
  rst_fab_n = 1'b0;
  rst_host_n = 1'b0;
  random_inputs = 0;
  host_req_hdr_valid <= 1'b0;
  host_req_dat_valid <= 1'b0;
  host_rsp_hdr_ready <= 1'b0;
  host_rsp_dat_ready <= 1'b0;
  fab_req_hdr_credit <= 1'b0;
  fab_req_dat_credit <= 1'b0;
  fab_rsp_hdr_valid <= 1'b0;
  fab_rsp_dat_valid <= 1'b0;
  scan_en <= 1'b0;
  scan_in <= '0;
  #(6.0 * host_period);
  checks_on = 1;
  void'(send(OP_WRITE, 1));
  void'(send(OP_READ, 1));
  rest = length - longint'(6000.0 * host_period);
  #(rest * 1ps);
  rst_fab_n = 1'b1;
  rst_host_n = 1'b1;
  wait_up();
  measure_decision();
  feed_first_dest = 0;
  feed_dests = 8;
  feed_count = 200;
  drain("after the random start", 8000);

  // both together at minimum length in mid-traffic
  feed_count = 400;
  fab_wait(150);
  #13ps;
  rst_fab_n = 1'b0;
  rst_host_n = 1'b0;
  #(length * 1ps);
  rst_fab_n = 1'b1;
  rst_host_n = 1'b1;
  feed_count = 200;
  wait_up();
  drain("after both resets", 8000);

  // resets that barely overlap: rst_fab_n falls at cycle 0, rst_host_n rises at cycle 1
  feed_count = 400;
  fab_wait(150);
  #13ps;
  rst_host_n = 1'b0;
  host_wait(40);
  @(posedge clk_fab);
  #(fab_period * 0.3);
  rst_fab_n = 1'b0;
  @(posedge clk_fab);
  #(fab_period * 0.3);
  rst_host_n = 1'b1;
  #(length * 1ps);
  rst_fab_n = 1'b1;
  feed_count = 200;
  wait_up();
  drain("after overlapping resets, fabric last", 8000);

  // and the other way round
  feed_count = 400;
  fab_wait(150);
  #13ps;
  rst_fab_n = 1'b0;
  fab_wait(40);
  @(posedge clk_host);
  #(host_period * 0.3);
  rst_host_n = 1'b0;
  @(posedge clk_host);
  #(host_period * 0.3);
  rst_fab_n = 1'b1;
  #(length * 1ps);
  rst_host_n = 1'b1;
  feed_count = 200;
  wait_up();
  drain("after overlapping resets, host last", 8000);

  // repeated host resets with responses waiting in the response FIFO; the drain counts every credit
  for (int round = 0; round < 6; round++) begin
    rsp_hdr_stall = 90;
    rsp_dat_stall = 90;
    feed_count = 80;
    fab_wait($urandom_range(120, 40));
    host_reset(length);
    rsp_hdr_stall = 20;
    rsp_dat_stall = 20;
    wait_up();
  end
  feed_count = 100;
  drain("after repeated host resets", 8000);
endtask

task automatic reset_of(string kind, longint length);
  case (kind)
    "fab": fabric_reset(length);
    "both": both_resets(length);
    default: host_reset(length);
  endcase
endtask

// the reset starts at every half cycle across a request's crossing, then across a response's
task automatic sweep_resets(string kind);
  int serial;
  realtime start;
  real delay;
  longint length = reset_length_ps();
  for (int step = 0; step < 40; step++) begin
    serial = send_tagged(step % 2 == 0 ? OP_WRITE : OP_READ, 60 + step % 4, 1000 + step);
    plan_hold[serial] = 1;
    while (!accept_time.exists(serial)) #50ps;
    start = accept_time[serial];
    delay = start + step * host_period / 2.0 + $urandom_range(200) / 1000.0 - $realtime;
    #(delay > 0.001 ? delay : 0.001);
    reset_of(kind, length);
    wait_up();
    if (kind == "host" && index_of.exists(serial) && contexts[index_of[serial]].live) begin
      respond(serial, FAB_ACK, 2);
    end

    // the lost request's tag is reused at once, so a late answer to it would be caught
    void'(send_tagged(2'($urandom_range(1)), 60 + step % 4, 1000 + step));
    for (int count = 0; count < 2; count++) begin
      void'(send(2'($urandom_range(1)), 60 + count));
    end
    drain($sformatf("%s reset %0d half host cycles after a request", kind, step));
  end
  for (int step = 0; step < 40; step++) begin
    serial = send(OP_READ, 64 + step % 4);
    plan_hold[serial] = 1;
    wait_sends(serial, 1);
    respond(serial, FAB_DATA, 2, step % 3);
    while (responses.size() > 0) #50ps;
    start = last_response_time;
    delay = start + step * fab_period / 2.0 + $urandom_range(200) / 1000.0 - $realtime;
    #(delay > 0.001 ? delay : 0.001);
    reset_of(kind, length);
    wait_up();
    for (int count = 0; count < 3; count++) begin
      void'(send(2'($urandom_range(1)), 64 + count));
    end
    drain($sformatf("%s reset %0d half fabric cycles after a response", kind, step));
  end
endtask

// +reset=fab also sweeps both resets asserted together
task automatic test_reset_sweep();
  power_up();
  measure_decision();
  quiet_policy();
  latency_min = 2;
  latency_max = 6;
  if (reset_kind == "fab") begin
    sweep_resets("fab");
    sweep_resets("both");
  end else begin
    sweep_resets("host");
    $display("requests issued after the host reset that lost them: %0d", orphan_issues);
    if (orphan_issues == 0) begin
      fail("no step of the sweep put the host reset in the cycle where its request issues");
    end
  end
endtask

// orphans and host tags reused as soon as the host side reopens
task automatic test_orphans();
  int old[$];
  int serial;
  int reused[$];
  longint length = reset_length_ps();
  power_up();
  measure_decision();
  quiet_policy();
  latency_min = 30;
  latency_max = 40;
  for (int count = 0; count < 24; count++) begin
    serial = send_tagged(2'($urandom_range(1)), 70 + count % 4, 100 + count);
    plan_hold[serial] = 1;
    old.push_back(serial);
  end
  wait_sends(old[23], 1);

  // the same tags wait at the port through the reset
  #13ps;
  rst_host_n = 1'b0;
  #1ps;
  for (int count = 0; count < 24; count++) begin
    reused.push_back(send_tagged(2'($urandom_range(1)), 70 + count % 4, 100 + count));
  end
  #((length - 1) * 1ps);
  rst_host_n = 1'b1;
  while (!host_fabric_up) @(posedge clk_fab);

  // orphans answered while the reused tags arrive: some retire, some are NAKed and replayed
  foreach (old[position]) begin
    plan_hold[old[position]] = position % 3 != 0;
    if (position % 3 == 1) begin
      respond(old[position], FAB_ACK, 1 + position);
    end else if (position % 3 == 2) begin
      respond(old[position], FAB_NAK, 1 + position);
    end
  end
  fab_wait(60);
  foreach (old[position]) begin
    if (position % 3 == 2) begin
      wait_sends(old[position], 2);
      respond(old[position], FAB_ACK, 2 + position);
    end
    if (position % 3 == 0) begin
      wait_sends(old[position], 1);
    end
  end
  foreach (old[position]) begin
    if (position % 3 == 0) begin
      if (contexts[index_of[old[position]]].live) begin
        respond(old[position], FAB_NAK, 2 + position);
      end
    end
  end
  drain("orphans and reused tags", 8000);

  // an orphan NAKed up to its limit retires without a response
  old.delete();
  for (int count = 0; count < 4; count++) begin
    serial = send_tagged(OP_WRITE, 74, 200 + count);
    plan_naks[serial] = 6;
    plan_hold[serial] = 1;
    old.push_back(serial);
  end
  wait_sends(old[3], 1);
  host_reset(length);
  foreach (old[position]) begin
    plan_hold[old[position]] = 0;
    if (contexts[index_of[old[position]]].live) begin
      respond(old[position], FAB_NAK, 2 + position * 3);
    end
  end
  for (int count = 0; count < 4; count++) begin
    serial = send_tagged(OP_READ, 74, 200 + count);
  end
  wait_up();
  drain("orphans at their retry limit", 8000);

  // responses waiting in the response FIFO at a host reset return their credits
  for (int round = 0; round < 3; round++) begin
    rsp_hdr_block = 1;
    rsp_dat_block = 1;
    old.delete();
    for (int count = 0; count < 30; count++) begin
      old.push_back(send_tagged(2'($urandom_range(1)), 75 + count % 3, 300 + count));
    end
    for (int cycles = 0; cycles < 600 && waiting_headers < 30; cycles++) begin
      @(posedge clk_fab);
    end
    host_reset(length);
    rsp_hdr_block = 0;
    rsp_dat_block = 0;
    for (int count = 0; count < 30; count++) begin
      serial = send_tagged(2'($urandom_range(1)), 75 + count % 3, 300 + count);
    end
    wait_up();
    drain("host reset with responses waiting", 8000);
  end
endtask

task automatic test_random();
  power_up();
  measure_decision();
  random_policy();
  feed_first_dest = 0;
  feed_dests = 12;
  feed_config_pct = 3;
  feed_reserved_pct = 1;
  feed_count = 2500;
  while (feed_count > 0) @(posedge clk_host);
  random_policy();
  feed_count = 2500;
  drain("random traffic", 12000);
  measure_decision();
endtask

task automatic wait_delivery(int serial, string what);
  for (int cycles = 0; cycles < 300 && !answered_set.exists(serial); cycles++) begin
    @(posedge clk_fab);
  end
  if (!answered_set.exists(serial)) begin
    fatal($sformatf("%s: serial %0d (index %0d) got no response", what, serial, index_of[serial]));
  end
endtask

// an ACK or DATA that meets a marked context before its replay is sent retires it, and the replay never leaves
task automatic replay_races();
  int held[$];
  int raced[$];
  int spacings[6] = '{41, 4, 8, 9, 16, 120};
  int first;
  int serial;
  response_t stale;

  // no request header credit, so the replay cannot leave and the DATA is delivered at any spacing
  credit_hold = 1;
  for (int count = 0; count < REQ_CREDITS; count++) begin
    serial = send(OP_READ, 100 + count % 4);
    plan_hold[serial] = 1;
    held.push_back(serial);
  end
  wait_sends(held[REQ_CREDITS - 1], 1);
  fab_wait(20);
  if (req_hdr_avail != 0) begin
    fail($sformatf("with %0d requests out and no credit returned the block should hold no header credit, the link counts %0d", REQ_CREDITS, req_hdr_avail));
  end
  first = 0;
  foreach (held[position]) begin
    if (index_of[held[position]] == 0) begin
      first = position;
    end
  end
  raced.push_back(held[first]);
  foreach (held[position]) begin
    if (position != first && raced.size() < 6) begin
      raced.push_back(held[position]);
    end
  end
  foreach (raced[position]) begin
    respond(raced[position], FAB_NAK, 2);
    respond(raced[position], FAB_DATA, 2 + spacings[position], 1);
    wait_delivery(raced[position], $sformatf("DATA %0d cycles after the NAK with no request header credit", spacings[position]));
    fab_wait(10);
  end
  credit_hold = 0;
  foreach (held[position]) begin
    if (!answered_set.exists(held[position])) begin
      plan_hold[held[position]] = 0;
      respond(held[position], FAB_DATA, 2 + position);
    end
  end
  drain("answers to marked contexts with no request credit");
  foreach (raced[position]) begin
    if (sends_of[raced[position]] != 1) begin
      fail($sformatf("serial %0d, answered %0d cycles after its NAK while no credit was held, went out %0d times",
                     raced[position], spacings[position], sends_of[raced[position]]));
    end
  end

  // credits held: an answer two cycles ahead of the replay's fixed time is captured before the replay
  // is granted, so it still retires the context
  answer_marked = 1;
  for (int opcode = OP_READ; opcode <= OP_WRITE; opcode++) begin
    for (int spacing = 4; spacing <= (opcode == OP_READ ? REPLAY_READ_CYCLES : REPLAY_WRITE_CYCLES) - 2; spacing++) begin
      serial = send(opcode[1:0], 104 + spacing % 4);
      plan_hold[serial] = 1;
      wait_sends(serial, 1);
      fab_wait(20);
      respond(serial, FAB_NAK, 2);
      respond(serial, opcode == OP_READ ? FAB_DATA : FAB_ACK, 2 + spacing);
      wait_delivery(serial, $sformatf("%s answered %0d cycles after its NAK with credits held", opcode_name(opcode[1:0]), spacing));
      fab_wait(30);
      if (sends_of[serial] != 1) begin
        fail($sformatf("%s serial %0d, answered %0d cycles after its NAK, went out %0d times",
                       opcode_name(opcode[1:0]), serial, spacing, sends_of[serial]));
      end
    end
  end

  // An answer in the cycle before the replay appears is one to the earlier
  // send, so it is dropped and the replay's own answer is delivered. The
  // answer is placed from a replay of the same opcode measured just before.
  for (int opcode = OP_READ; opcode <= OP_WRITE; opcode++) begin
    int lead;
    int index;
    serial = send(opcode[1:0], 108);
    plan_hold[serial] = 1;
    wait_sends(serial, 1);
    fab_wait(20);
    respond(serial, FAB_NAK, 2);
    wait_sends(serial, 2);
    lead = int'(replay_wait[index_of[serial]]);
    respond(serial, opcode == OP_READ ? FAB_DATA : FAB_ACK, 2);
    wait_answer(serial);
    fab_wait(30);

    for (int status = FAB_ACK; status <= FAB_DATA; status++) begin
      string answer = status == FAB_ACK ? "ACK" : "DATA";
      string what;
      serial = send(opcode[1:0], 108 + status);
      plan_hold[serial] = 1;
      wait_sends(serial, 1);
      fab_wait(20);
      index = index_of[serial];
      what = $sformatf("%s serial %0d (index %0d) with %s in the cycle before its replay", opcode_name(opcode[1:0]), serial, index, answer);
      answer_at[index] = -1;
      respond(serial, FAB_NAK, 2);
      respond(serial, status[1:0], 1 + lead);
      wait_sends(serial, 2);
      fab_wait(40);
      if (answer_at[index] < 0) begin
        fail($sformatf("%s: the answer did not meet the context while it was marked", what));
      end else if (answer_at[index] != marked_at[index] + replay_wait[index] - 1) begin
        fail($sformatf("%s: the answer was on fab_rsp_hdr %0d cycles after the NAK and the replay %0d, expected one cycle apart",
                       what, answer_at[index] - marked_at[index], replay_wait[index]));
      end
      if (answered_set.exists(serial)) begin
        fail($sformatf("%s: the answer to the earlier send was delivered to the host", what));
      end
      wait_credits_home(what);
      respond(serial, status[1:0], 2);
      wait_answer(serial);
      fab_wait(10);
      if (sends_of[serial] != 2) begin
        fail($sformatf("%s: went out %0d times, expected 2", what, sends_of[serial]));
      end
    end
  end
  answer_marked = 0;

  // once the replay is sent, an answer to the old generation is dropped and the replay's own answer delivered
  for (int opcode = OP_READ; opcode <= OP_WRITE; opcode++) begin
    for (int distance = 1; distance <= 3; distance++) begin
      serial = send(opcode[1:0], 108);
      plan_hold[serial] = 1;
      wait_sends(serial, 1);
      stale = current_tag(serial);
      stale.status = opcode == OP_READ ? FAB_DATA : FAB_ACK;
      respond(serial, FAB_NAK, 2);
      wait_sends(serial, 2);
      inject(stale, distance);
      respond(serial, stale.status, distance + 1);
      wait_answer(serial);
      if (sends_of[serial] != 2) begin
        fail($sformatf("%s serial %0d, NAKed once, went out %0d times", opcode_name(opcode[1:0]), serial, sends_of[serial]));
      end
    end
  end
  drain("answers around a replay");
endtask

// lower indices of a group of 16 that are marked again at once must not hold back its top index
task automatic replay_rounds();
  int groups[3] = '{22, 0, 31};
  int held[$];
  int lower[$];
  int top;
  int serial;
  for (int dest = 0; dest < 16; dest++) begin
    void'(send_config(dest, 32, 15));
  end
  for (int count = 0; count < CONTEXTS; count++) begin
    serial = send(2'($urandom_range(1)), count / 32);
    plan_hold[serial] = 1;
    held.push_back(serial);
  end
  wait_sends(held[CONTEXTS - 1], 1, 3000);
  fab_wait(40);

  // every replay of the lower 15 is NAKed in the cycle after it appears
  latency_min = 1;
  latency_max = 1;
  reorder = 0;
  foreach (groups[round]) begin
    lower.delete();
    top = -1;
    foreach (held[position]) begin
      if (index_of[held[position]] / 16 == groups[round] && contexts[index_of[held[position]]].live) begin
        if (index_of[held[position]] % 16 == 15) begin
          top = held[position];
        end else begin
          lower.push_back(held[position]);
        end
      end
    end
    if (top < 0 || lower.size() != 15) begin
      fatal($sformatf("group %0d of indices is not fully allocated", groups[round]));
    end

    // one round of the 16 marked contexts, each within a write's replay time: 16 x 17 = 272 cycles
    replay_bound = 16 * REPLAY_WRITE_CYCLES;
    foreach (lower[position]) begin
      plan_hold[lower[position]] = 0;
      plan_naks[lower[position]] = 15;
      respond(lower[position], FAB_NAK, 2 + position);
    end
    respond(top, FAB_NAK, 2 + lower.size());
    wait_sends(top, 2, 2000);
    $display("index %0d replayed %0d cycles after its NAK, while the rest of its group was NAKed again at each replay",
             index_of[top], replay_wait[index_of[top]]);
    respond(top, contexts[index_of[top]].opcode == OP_READ ? FAB_DATA : FAB_ACK, 2);
    foreach (lower[position]) begin
      wait_answer(lower[position], 6000);
    end
    replay_bound = REPLAY_BOUND_CYCLES;
  end
  latency_min = 8;
  latency_max = 30;
  reorder = 1;

  foreach (held[position]) begin
    if (live.exists(held[position]) && sends_of[held[position]] == 1) begin
      plan_hold[held[position]] = 0;
      respond(held[position], contexts[index_of[held[position]]].opcode == OP_READ ? FAB_DATA : FAB_ACK, 2 + position);
    end
  end
  drain("groups marked again and again", 8000);
endtask

task automatic test_replay_race();
  power_up();
  measure_decision();
  quiet_policy();
  replay_races();
endtask

task automatic test_replay_rounds();
  power_up();
  measure_decision();
  quiet_policy();
  replay_rounds();
endtask

// one process a test keeps each compiled coroutine small
initial begin
  wait (started);
  case (test_name)
    "workload", "replay", "duplicates", "generations", "windows", "credits", "resets", "reset_start", "reset_sweep", "orphans", "random",
    "replay_race", "replay_rounds": ;
    default: fatal($sformatf("unknown test %s", test_name));
  endcase
end

initial begin
  wait (started);
  if (test_name == "workload") begin
    test_workload();
    -> stop_requested;
  end
end

initial begin
  wait (started);
  if (test_name == "replay") begin
    test_replay();
    -> stop_requested;
  end
end

initial begin
  wait (started);
  if (test_name == "duplicates") begin
    test_duplicates();
    -> stop_requested;
  end
end

initial begin
  wait (started);
  if (test_name == "generations") begin
    test_generations();
    -> stop_requested;
  end
end

initial begin
  wait (started);
  if (test_name == "windows") begin
    test_windows();
    -> stop_requested;
  end
end

initial begin
  wait (started);
  if (test_name == "credits") begin
    test_credits();
    -> stop_requested;
  end
end

initial begin
  wait (started);
  if (test_name == "resets") begin
    test_resets();
    -> stop_requested;
  end
end

initial begin
  wait (started);
  if (test_name == "reset_start") begin
    test_reset_start();
    -> stop_requested;
  end
end

initial begin
  wait (started);
  if (test_name == "reset_sweep") begin
    test_reset_sweep();
    -> stop_requested;
  end
end

initial begin
  wait (started);
  if (test_name == "orphans") begin
    test_orphans();
    -> stop_requested;
  end
end

initial begin
  wait (started);
  if (test_name == "random") begin
    test_random();
    -> stop_requested;
  end
end

initial begin
  wait (started);
  if (test_name == "replay_race") begin
    test_replay_race();
    -> stop_requested;
  end
end

initial begin
  wait (started);
  if (test_name == "replay_rounds") begin
    test_replay_rounds();
    -> stop_requested;
  end
end
