module ctx_context_state (
  input  logic            clk,
  input  logic            reset,
  input  logic            host_down,

  input  logic [8:0]      lookup_index,
  output logic            lookup_valid,
  output logic            lookup_orphan,
  output logic            lookup_pending,
  output logic [3:0]      lookup_generation,

  input  logic [1:0][7:0] head_row,
  output logic [1:0][3:0] head_generation,

  input  logic            allocate,
  input  logic [8:0]      allocate_index,
  input  logic            retire,
  input  logic [8:0]      retire_index,
  input  logic            mark,
  input  logic [8:0]      mark_index,
  input  logic [8:0]      pick_index,
  output logic [3:0]      pick_generation,
  input  logic            send,
  input  logic [8:0]      send_index,

  output logic [511:0]    pending_bits
);

  logic [511:0]      valid_bits;
  logic [511:0]      orphan_bits;
  logic [511:0][3:0] generation;
  logic              allocated;
  logic [8:0]        allocated_index;
  logic [511:0]      allocate_hit;
  logic [511:0]      retire_hit;
  logic [511:0]      mark_hit;
  logic [511:0]      send_hit;

  // An allocation is recorded a cycle late, which is safe because no
  // response to it can reach stage 1 before its request has left. The new
  // generation is taken from the free list's head, not from here.
  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= 1'b0;
    end else begin
      allocated <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    allocated_index <= allocate_index;
  end

  assign allocate_hit = {511'd0, allocated} << allocated_index;
  assign retire_hit = {511'd0, retire} << retire_index;
  assign mark_hit = {511'd0, mark} << mark_index;
  assign send_hit = {511'd0, send} << send_index;

  // Allocation only takes free indices, and the retry engine never sends a
  // replay for an index that is in the matcher's pipeline, so no two of
  // these ever hit one index in the same cycle. A marked context stays
  // marked until its replay is sent.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_bits <= '0;
      orphan_bits <= '0;
      pending_bits <= '0;
    end else begin
      valid_bits <= (valid_bits | allocate_hit) & ~retire_hit;
      orphan_bits <= (orphan_bits | (valid_bits & {512{host_down}})) & ~allocate_hit & ~retire_hit;
      pending_bits <= (pending_bits | mark_hit) & ~send_hit & ~retire_hit & ~allocate_hit;
    end
  end

  // generations
  always_ff @(posedge clk) begin
    if (reset) begin
      generation <= '0;
    end else begin
      for (int index = 0; index < 512; index++) begin
        if (allocate_hit[index] | send_hit[index]) begin
          generation[index] <= generation[index] + 4'd1;
        end
      end
    end
  end

  // reads
  assign lookup_valid = valid_bits[lookup_index];
  assign lookup_orphan = orphan_bits[lookup_index];
  assign lookup_pending = pending_bits[lookup_index];
  assign lookup_generation = generation[lookup_index];
  assign head_generation[0] = generation[{head_row[0], 1'b0}];
  assign head_generation[1] = generation[{head_row[1], 1'b1}];
  assign pick_generation = generation[pick_index];

endmodule
