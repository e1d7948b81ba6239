module ctx_core
  import ctx_pkg::*;
#(
  parameter int RETIRED_ENTRIES = 48
) (
  input  logic         clk_fab,
  input  logic         fab_reset,
  input  logic         host_down,
  output logic         core_ready,

  input  logic         ing_hdr_valid,
  input  logic [127:0] ing_hdr,
  output logic         ing_hdr_pop,
  input  logic [255:0] ing_dat,
  input  logic         ing_dat_pair,
  output logic         ing_dat_pop,

  output logic         ret_hdr_write,
  output logic [63:0]  ret_hdr,
  output logic         ret_hdr_error,
  output logic         ret_dat_write,
  output logic [255:0] ret_dat,
  input  logic         ret_err_room,
  output logic         drop_hdr_credit,
  output logic         drop_dat_credit,

  output logic         fab_req_hdr_valid,
  output logic [127:0] fab_req_hdr,
  input  logic         fab_req_hdr_credit,
  output logic         fab_req_dat_valid,
  output logic [255:0] fab_req_dat,
  input  logic         fab_req_dat_credit,

  input  logic         fab_rsp_hdr_valid,
  input  logic [63:0]  fab_rsp_hdr,
  input  logic         fab_rsp_dat_valid,
  input  logic [255:0] fab_rsp_dat
);

  // window table
  logic        next_write;
  logic [6:0]  next_write_destination;
  logic [63:0] next_write_data;
  logic [6:0]  next_a_address;
  logic [63:0] next_a_data;
  logic [6:0]  next_b_address;
  logic [63:0] next_b_data;
  logic        acknowledge_write;
  logic [6:0]  acknowledge_write_destination;
  logic [63:0] acknowledge_write_data;
  logic [6:0]  acknowledge_a_address;
  logic [63:0] acknowledge_a_data;
  logic [6:0]  acknowledge_b_address;
  logic [63:0] acknowledge_b_data;

  // allocation
  logic [1:0]      free_valid;
  logic [1:0][7:0] free_row;
  logic [1:0]      free_take;
  logic [1:0][3:0] free_generation;
  logic [1:0]      bank_free;
  logic            allocate;
  logic [8:0]      allocate_index;
  logic [3:0]      allocate_generation;
  logic [127:0]    allocate_context;
  logic            new_ready;
  logic            new_write;
  logic [127:0]    new_header;
  logic            new_grant;
  logic            beat_take;
  logic            beat_second;
  logic [8:0]      beat_index;
  logic            error_valid;
  logic [63:0]     error_header;
  logic            error_taken;

  // matcher
  logic                          lookup_valid;
  logic [8:0]                    lookup_index;
  logic [127:0]                  lookup_context;
  logic                          state_valid;
  logic                          state_orphan;
  logic                          state_pending;
  logic [3:0]                    state_generation;
  logic [12:0]                   filter_tag;
  logic                          filter_hit;
  logic                          credit_now;
  logic                          decision_retire;
  logic                          decision_mark;
  logic [8:0]                    decision_index;
  logic [3:0]                    decision_generation;
  logic [6:0]                    decision_destination;
  logic [7:0]                    decision_sequence;
  logic                          decision_host;
  logic [HOST_RESPONSE_BITS-1:0] decision_host_header;
  logic                          decision_data;
  logic                          decision_deliver_data;
  logic [2:0]                    busy_valid;
  logic [2:0][8:0]               busy_index;
  logic                          beat_valid;
  logic [255:0]                  beat_data;

  // retry
  logic [8:0]        pick_index;
  logic [3:0]        pick_generation;
  logic              send;
  logic [8:0]        send_index;
  logic [3:0]        send_generation;
  logic [511:0]      pending_bits;
  logic              context_request;
  logic              context_write;
  logic [8:0]        context_index;
  logic [127:0]      context_write_data;
  logic              context_grant;
  logic              context_done;
  logic [127:0]      context_data;
  logic [1:0]        replay_read_request;
  logic [1:0]        replay_read_grant;
  logic [1:0]        replay_read_done;
  logic [1:0][255:0] replay_beats;
  logic              replay_ready;
  logic              replay_write;
  logic [127:0]      replay_header;
  logic              replay_grant;

  // filter clears, a cycle after the generation moves
  logic [1:0]        clear;
  logic [1:0][12:0]  clear_tag;

  ctx_window_table u_window_table (
    .clk                           (clk_fab),
    .reset                         (fab_reset),
    .ready                         (core_ready),
    .next_write                    (next_write),
    .next_write_destination        (next_write_destination),
    .next_write_data               (next_write_data),
    .next_a_address                (next_a_address),
    .next_a_data                   (next_a_data),
    .next_b_address                (next_b_address),
    .next_b_data                   (next_b_data),
    .acknowledge_write             (acknowledge_write),
    .acknowledge_write_destination (acknowledge_write_destination),
    .acknowledge_write_data        (acknowledge_write_data),
    .acknowledge_a_address         (acknowledge_a_address),
    .acknowledge_a_data            (acknowledge_a_data),
    .acknowledge_b_address         (acknowledge_b_address),
    .acknowledge_b_data            (acknowledge_b_data)
  );

  ctx_issue u_issue (
    .clk                           (clk_fab),
    .reset                         (fab_reset),
    .ready                         (core_ready),
    .host_down                     (host_down),
    .ing_hdr_valid                 (ing_hdr_valid),
    .ing_hdr                       (ing_hdr),
    .ing_hdr_pop                   (ing_hdr_pop),
    .ing_dat_pair                  (ing_dat_pair),
    .ing_dat_pop                   (ing_dat_pop),
    .next_address                  (next_a_address),
    .next_data                     (next_a_data),
    .oldest_address                (acknowledge_b_address),
    .oldest_data                   (acknowledge_b_data),
    .next_write                    (next_write),
    .next_write_destination        (next_write_destination),
    .next_write_data               (next_write_data),
    .acknowledge_write             (acknowledge_write),
    .acknowledge_write_destination (acknowledge_write_destination),
    .acknowledge_write_data        (acknowledge_write_data),
    .free_valid                    (free_valid),
    .free_row                      (free_row),
    .free_take                     (free_take),
    .free_generation               (free_generation),
    .bank_free                     (bank_free),
    .allocate                      (allocate),
    .allocate_index                (allocate_index),
    .allocate_generation           (allocate_generation),
    .allocate_context              (allocate_context),
    .new_ready                     (new_ready),
    .new_write                     (new_write),
    .new_header                    (new_header),
    .new_grant                     (new_grant),
    .beat_take                     (beat_take),
    .beat_second                   (beat_second),
    .beat_index                    (beat_index),
    .error_valid                   (error_valid),
    .error_header                  (error_header),
    .error_taken                   (error_taken)
  );

  ctx_free_list u_free_list (
    .clk           (clk_fab),
    .reset         (fab_reset),
    .head_valid    (free_valid),
    .head_row      (free_row),
    .take          (free_take),
    .release_valid (decision_retire),
    .release_index (decision_index)
  );

  ctx_context_state u_context_state (
    .clk               (clk_fab),
    .reset             (fab_reset),
    .host_down         (host_down),
    .lookup_index      (lookup_index),
    .lookup_valid      (state_valid),
    .lookup_orphan     (state_orphan),
    .lookup_pending    (state_pending),
    .lookup_generation (state_generation),
    .head_row          (free_row),
    .head_generation   (free_generation),
    .allocate          (allocate),
    .allocate_index    (allocate_index),
    .retire            (decision_retire),
    .retire_index      (decision_index),
    .mark              (decision_mark),
    .mark_index        (decision_index),
    .pick_index        (pick_index),
    .pick_generation   (pick_generation),
    .send              (send),
    .send_index        (send_index),
    .pending_bits      (pending_bits)
  );

  ctx_context_store u_context_store (
    .clk              (clk_fab),
    .reset            (fab_reset),
    .lookup_valid     (lookup_valid),
    .lookup_index     (lookup_index),
    .lookup_context   (lookup_context),
    .retry_request    (context_request),
    .retry_write      (context_write),
    .retry_index      (context_index),
    .retry_write_data (context_write_data),
    .retry_grant      (context_grant),
    .retry_done       (context_done),
    .retry_context    (context_data),
    .bank_free        (bank_free),
    .allocate         (allocate),
    .allocate_index   (allocate_index),
    .allocate_context (allocate_context)
  );

  ctx_replay_store u_replay_store (
    .clk          (clk_fab),
    .reset        (fab_reset),
    .beat_take    (beat_take),
    .beat_second  (beat_second),
    .beat_index   (beat_index),
    .ing_dat      (ing_dat),
    .read_request (replay_read_request),
    .read_index   (context_index),
    .read_grant   (replay_read_grant),
    .read_done    (replay_read_done),
    .read_data    (replay_beats)
  );

  ctx_egress u_egress (
    .clk                (clk_fab),
    .reset              (fab_reset),
    .new_ready          (new_ready),
    .new_write          (new_write),
    .new_header         (new_header),
    .new_grant          (new_grant),
    .ing_dat            (ing_dat),
    .replay_ready       (replay_ready),
    .replay_write       (replay_write),
    .replay_header      (replay_header),
    .replay_grant       (replay_grant),
    .replay_first       (replay_beats[0]),
    .replay_second      (replay_beats[1]),
    .fab_req_hdr_valid  (fab_req_hdr_valid),
    .fab_req_hdr        (fab_req_hdr),
    .fab_req_hdr_credit (fab_req_hdr_credit),
    .fab_req_dat_valid  (fab_req_dat_valid),
    .fab_req_dat        (fab_req_dat),
    .fab_req_dat_credit (fab_req_dat_credit)
  );

  ctx_matcher u_matcher (
    .clk                   (clk_fab),
    .reset                 (fab_reset),
    .active                (core_ready),
    .host_down             (host_down),
    .fab_rsp_hdr_valid     (fab_rsp_hdr_valid),
    .fab_rsp_hdr           (fab_rsp_hdr),
    .fab_rsp_dat_valid     (fab_rsp_dat_valid),
    .fab_rsp_dat           (fab_rsp_dat),
    .lookup_valid          (lookup_valid),
    .lookup_index          (lookup_index),
    .state_valid           (state_valid),
    .state_orphan          (state_orphan),
    .state_pending         (state_pending),
    .state_generation      (state_generation),
    .filter_tag            (filter_tag),
    .filter_hit            (filter_hit),
    .limit_address         (next_b_address),
    .limit_data            (next_b_data),
    .lookup_context        (lookup_context),
    .credit_now            (credit_now),
    .decision_retire       (decision_retire),
    .decision_mark         (decision_mark),
    .decision_index        (decision_index),
    .decision_generation   (decision_generation),
    .decision_destination  (decision_destination),
    .decision_sequence     (decision_sequence),
    .decision_host         (decision_host),
    .decision_host_header  (decision_host_header),
    .decision_data         (decision_data),
    .decision_deliver_data (decision_deliver_data),
    .busy_valid            (busy_valid),
    .busy_index            (busy_index),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data)
  );

  ctx_retired_filter #(
    .ENTRIES (RETIRED_ENTRIES)
  ) u_retired_filter (
    .clk        (clk_fab),
    .reset      (fab_reset),
    .search_tag (filter_tag),
    .search_hit (filter_hit),
    .insert     (decision_retire),
    .insert_tag ({decision_generation, decision_index}),
    .clear      (clear),
    .clear_tag  (clear_tag)
  );

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      clear <= '0;
    end else begin
      clear <= {send, allocate};
    end
  end

  always_ff @(posedge clk_fab) begin
    clear_tag[0] <= {allocate_generation, allocate_index};
    clear_tag[1] <= {send_generation, send_index};
  end

  ctx_acknowledge u_acknowledge (
    .clk                (clk_fab),
    .reset              (fab_reset),
    .retire             (decision_retire),
    .retire_destination (decision_destination),
    .retire_sequence    (decision_sequence),
    .read_address       (acknowledge_a_address),
    .read_data          (acknowledge_a_data),
    .write              (acknowledge_write),
    .write_destination  (acknowledge_write_destination),
    .write_data         (acknowledge_write_data)
  );

  ctx_retry u_retry (
    .clk                  (clk_fab),
    .reset                (fab_reset),
    .pending_bits         (pending_bits),
    .retire               (decision_retire),
    .retire_index         (decision_index),
    .busy_valid           (busy_valid),
    .busy_index           (busy_index),
    .entering             (lookup_valid),
    .entering_index       (lookup_index),
    .pick_index           (pick_index),
    .pick_generation      (pick_generation),
    .send                 (send),
    .send_index           (send_index),
    .send_generation      (send_generation),
    .context_request      (context_request),
    .context_write        (context_write),
    .context_index        (context_index),
    .context_write_data   (context_write_data),
    .context_grant        (context_grant),
    .context_done         (context_done),
    .context_data         (context_data),
    .beat_request         (replay_read_request),
    .beat_grant           (replay_read_grant),
    .beat_done            (replay_read_done),
    .replay_ready         (replay_ready),
    .replay_write         (replay_write),
    .replay_header        (replay_header),
    .replay_grant         (replay_grant)
  );

  ctx_delivery u_delivery (
    .clk                   (clk_fab),
    .reset                 (fab_reset),
    .host_down             (host_down),
    .credit_now            (credit_now),
    .decision_host         (decision_host),
    .decision_host_header  (decision_host_header),
    .decision_data         (decision_data),
    .decision_deliver_data (decision_deliver_data),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .error_valid           (error_valid),
    .error_header          (error_header),
    .error_taken           (error_taken),
    .ret_hdr_write         (ret_hdr_write),
    .ret_hdr               (ret_hdr),
    .ret_hdr_error         (ret_hdr_error),
    .ret_dat_write         (ret_dat_write),
    .ret_dat               (ret_dat),
    .ret_err_room          (ret_err_room),
    .drop_hdr_credit       (drop_hdr_credit),
    .drop_dat_credit       (drop_dat_credit)
  );

endmodule
