module ctx_retry
  import ctx_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  input  logic [511:0]      pending_bits,
  input  logic              retire,
  input  logic [8:0]        retire_index,
  input  logic [2:0]        busy_valid,
  input  logic [2:0][8:0]   busy_index,
  input  logic              entering,
  input  logic [8:0]        entering_index,
  output logic [8:0]        pick_index,
  input  logic [3:0]        pick_generation,
  output logic              send,
  output logic [8:0]        send_index,
  output logic [3:0]        send_generation,

  output logic              context_request,
  output logic              context_write,
  output logic [8:0]        context_index,
  output logic [127:0]      context_write_data,
  input  logic              context_grant,
  input  logic              context_done,
  input  logic [127:0]      context_data,

  output logic [1:0]        beat_request,
  input  logic [1:0]        beat_grant,
  input  logic [1:0]        beat_done,

  output logic              replay_ready,
  output logic              replay_write,
  output logic [127:0]      replay_header,
  input  logic              replay_grant
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    WAIT,
    WORK,
    SEND
  } state_t;

  state_t        state;
  logic [31:0]   group_pending;
  logic [31:0]   group_seen;
  logic [31:0]   group_ahead;
  logic          ahead_found;
  logic [4:0]    ahead_group;
  logic          any_found;
  logic [4:0]    any_group;
  logic [4:0]    group_choice;
  logic [4:0]    group_pointer;
  logic          search_valid;
  logic [4:0]    search_group;
  logic [15:0]   search_word;
  logic          search_found;
  logic [3:0]    search_bit;
  logic [31:0][3:0] bit_pointer;
  logic [3:0]    search_pointer;
  logic [15:0]   search_ahead;
  logic          bit_ahead_found;
  logic [3:0]    bit_ahead;
  logic [3:0]    bit_any;
  logic          candidate_valid;
  logic [8:0]    candidate;
  logic [8:0]    found_index;
  logic          pick;
  logic          send_behind;
  logic          send_busy;
  logic          cancelled;

  logic [8:0]    index;
  logic [3:0]    generation;
  logic [127:0]  context_word;
  logic          write_back;
  logic [1:0]    beats_needed;
  logic [1:0]    beats_reading;

  // pending search, a group of 16 and then a bit, from a rotating pointer
  for (genvar group = 0; group < 32; group++) begin : g_group
    assign group_pending[group] = |pending_bits[16*group +: 16];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_seen <= '0;
    end else begin
      group_seen <= group_pending;
    end
  end

  assign group_ahead = group_seen & ~((32'd1 << group_pointer) - 32'd1);

  ctx_lowest_one #(
    .WIDTH (32)
  ) u_group_ahead (
    .bits  (group_ahead),
    .found (ahead_found),
    .index (ahead_group)
  );

  ctx_lowest_one #(
    .WIDTH (32)
  ) u_group_any (
    .bits  (group_seen),
    .found (any_found),
    .index (any_group)
  );

  assign group_choice = ahead_found ? ahead_group : any_group;

  // The group pointer and each group's bit pointer move past a context when
  // it is picked, so every marked context is taken once a round.
  always_ff @(posedge clk) begin
    if (reset) begin
      search_valid <= 1'b0;
      search_group <= '0;
      group_pointer <= '0;
      bit_pointer <= '0;
    end else begin
      search_valid <= any_found;
      search_group <= group_choice;
      if (pick) begin
        group_pointer <= candidate[8:4] + 5'd1;
        bit_pointer[candidate[8:4]] <= candidate[3:0] + 4'd1;
      end
    end
  end

  assign search_word = pending_bits[16*search_group +: 16];
  assign search_pointer = bit_pointer[search_group];
  assign search_ahead = search_word & ~((16'd1 << search_pointer) - 16'd1);

  ctx_lowest_one #(
    .WIDTH (16)
  ) u_search_ahead (
    .bits  (search_ahead),
    .found (bit_ahead_found),
    .index (bit_ahead)
  );

  ctx_lowest_one #(
    .WIDTH (16)
  ) u_search (
    .bits  (search_word),
    .found (search_found),
    .index (bit_any)
  );

  assign search_bit = bit_ahead_found ? bit_ahead : bit_any;

  // A candidate whose context retires, or whose replay is sent, at the edge
  // that loads it is not kept.
  assign found_index = {search_group, search_bit};

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= search_valid & search_found & ~(retire & (retire_index == found_index)) & ~(send & (index == found_index));
    end
  end

  always_ff @(posedge clk) begin
    candidate <= found_index;
  end

  assign pick = (state == IDLE) & candidate_valid;
  assign pick_index = candidate;

  // A replay is not sent while a response to its context is in the matcher,
  // since the matcher read the context's generation and pending bit before
  // the send. The stages that will be one further on are compared a cycle
  // ahead, and the response entering stage 1 in the cycle of the send.
  always_comb begin
    send_behind = 1'b0;
    for (int slot = 0; slot < 3; slot++) begin
      if (busy_valid[slot] && busy_index[slot] == index) begin
        send_behind = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    send_busy <= send_behind;
  end

  // A context that retires after its pick, on an ACK or DATA or as an
  // orphan, cancels its replay and its write-back, since the index can be
  // allocated again at once.
  always_ff @(posedge clk) begin
    if (reset) begin
      cancelled <= 1'b0;
    end else if (pick) begin
      cancelled <= retire & (retire_index == candidate);
    end else if (state != IDLE) begin
      cancelled <= cancelled | (retire & (retire_index == index));
    end
  end

  // replay of one context at a time
  // The retry count is written back before the replay is sent, so that a
  // NAK of the replay reads the new count. The context stays marked until
  // the replay is sent, and takes its new generation then.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      write_back <= 1'b0;
      beats_needed <= '0;
      beats_reading <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (pick) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (context_grant) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (context_done) begin
            state <= WORK;
            write_back <= 1'b1;
            beats_needed <= {2{context_data[CONTEXT_WRITE]}};
          end
        end
        WORK: begin
          if (context_grant || cancelled) begin
            write_back <= 1'b0;
          end
          beats_reading <= (beats_reading | beat_grant) & ~beat_done;
          if (cancelled) begin
            beats_needed <= beats_needed & beats_reading & ~beat_done;
          end else begin
            beats_needed <= beats_needed & ~beat_done;
          end
          if (cancelled && beats_needed == 2'b00) begin
            state <= IDLE;
          end else if (!write_back && beats_needed == 2'b00) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (replay_grant || cancelled) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      index <= candidate;
      generation <= pick_generation + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT && context_done) begin
      context_word <= context_data;
      context_word[CONTEXT_RETRIES +: 4] <= context_data[CONTEXT_RETRIES +: 4] + 4'd1;
    end
  end

  assign context_request = (state == FETCH) | ((state == WORK) & write_back & ~cancelled);
  assign context_write = state == WORK;
  assign context_index = index;
  assign context_write_data = context_word;
  assign beat_request = ((state == WORK) & ~cancelled) ? (beats_needed & ~beats_reading) : 2'b00;

  assign replay_ready = (state == SEND) & ~cancelled & ~send_busy & ~(entering & (entering_index == index));
  assign send = replay_grant;
  assign send_index = index;
  assign send_generation = generation;
  assign replay_write = context_word[CONTEXT_WRITE];
  assign replay_header = fabric_header(context_word, index, generation, 1'b1);

endmodule
