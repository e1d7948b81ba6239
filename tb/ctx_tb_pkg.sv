package ctx_tb_pkg;

  // host opcodes and statuses
  localparam bit [1:0] OP_READ = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_CONFIGURE = 2'd2;
  localparam bit [1:0] OP_RESERVED = 2'd3;

  localparam bit [1:0] HOST_DONE = 2'd0;
  localparam bit [1:0] HOST_DATA = 2'd1;
  localparam bit [1:0] HOST_ERROR = 2'd2;

  localparam bit [1:0] FAB_ACK = 2'd0;
  localparam bit [1:0] FAB_DATA = 2'd1;
  localparam bit [1:0] FAB_NAK = 2'd2;
  localparam bit [1:0] FAB_RESERVED = 2'd3;

  // credits and sizes
  localparam int RSP_HDR_CREDITS = 62;
  localparam int RSP_DAT_CREDITS = 64;
  localparam int REQ_CREDITS = 64;
  localparam int CONTEXTS = 512;
  localparam int DESTINATIONS = 128;
  localparam int DEFAULT_WINDOW = 32;
  localparam int DEFAULT_LIMIT = 4;

  // replay latency from the NAK's cycle on fab_rsp_hdr with nothing else in flight
  localparam int REPLAY_READ_CYCLES = 15;
  localparam int REPLAY_WRITE_CYCLES = 17;

  // longest wait from a NAK to its replay while credits flow, one round of every context at 16 cycles a replay
  localparam int REPLAY_BOUND_CYCLES = CONTEXTS * 16;

  typedef struct packed {
    bit [31:0]  serial;
    bit [1:0]   opcode;
    bit [15:0]  tag;
    bit [6:0]   dest;
    bit [45:0]  address;
    bit [7:0]   attributes;
    bit [5:0]   window;
    bit [3:0]   limit;
    bit [255:0] beat0;
    bit [255:0] beat1;
  } request_t;

  typedef struct packed {
    bit [31:0]  serial;
    bit         second;
    bit [255:0] data;
  } host_beat_t;

  typedef struct packed {
    bit         live;
    bit         marked;
    bit         orphan;
    bit [31:0]  serial;
    bit [3:0]   gen;
    bit [7:0]   seq;
    bit [6:0]   dest;
    bit [1:0]   opcode;
    bit [4:0]   retries;
    bit [45:0]  address;
    bit [7:0]   attributes;
    bit [255:0] beat0;
    bit [255:0] beat1;
  } context_t;

  typedef struct packed {
    bit [63:0]  due;
    bit         raw;
    bit [1:0]   status;
    bit [8:0]   index;
    bit [3:0]   gen;
    bit [6:0]   dest;
    bit [7:0]   seq;
    bit [7:0]   beat_delay;
    bit [255:0] beat0;
    bit [255:0] beat1;
  } response_t;

  typedef struct packed {
    bit [63:0]  earliest;
    bit [255:0] data;
  } link_beat_t;

  typedef struct packed {
    bit [31:0]  serial;
    bit [8:0]   index;
    bit         second;
    bit [255:0] data;
  } fabric_beat_t;

  typedef struct packed {
    bit [31:0]  serial;
    bit [1:0]   status;
    bit [15:0]  tag;
    bit [6:0]   dest;
    bit [255:0] beat0;
    bit [255:0] beat1;
  } expected_t;

  typedef struct packed {
    bit [31:0] serial;
    bit [6:0]  dest;
    bit [5:0]  window;
    bit [3:0]  limit;
  } setting_t;

  // header layouts
  function automatic bit [127:0] host_header(request_t request);
    bit [127:0] header = '0;
    header[1:0] = request.opcode;
    header[17:2] = request.tag;
    header[24:18] = request.dest;
    if (request.opcode == OP_CONFIGURE) begin
      header[30:25] = request.window;
      header[34:31] = request.limit;
    end else begin
      header[70:25] = request.address;
      header[78:71] = request.attributes;
    end
    return header;
  endfunction

  function automatic bit [63:0] fabric_response(response_t response);
    bit [63:0] header = '0;
    header[1:0] = response.status;
    header[10:2] = response.index;
    header[14:11] = response.gen;
    header[21:15] = response.dest;
    header[29:22] = response.seq;
    return header;
  endfunction

  function automatic int effective_window(bit [5:0] window);
    return window > 32 ? 32 : int'(window);
  endfunction

  function automatic bit [255:0] random_beat();
    bit [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[word * 32 +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic string opcode_name(bit [1:0] opcode);
    case (opcode)
      OP_READ: return "read";
      OP_WRITE: return "write";
      OP_CONFIGURE: return "configure";
      default: return "reserved";
    endcase
  endfunction

endpackage
