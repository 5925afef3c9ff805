package ahs_tb_pkg;

  localparam int ENGINES = 8;
  localparam int CHANNELS = 2;
  localparam int MESH_DEPTH = 8;
  localparam int QUEUE = 128;
  localparam int ENTRIES = 24;
  localparam int SLOTS = 16;
  localparam int QUEUE_LATENCY = 8;
  localparam int QUEUE_LATENCY_LIMIT = 9;

  // port-level timing bounds used by the checks, in core edges
  localparam int LOOKUP_TO_ISSUE = 7;
  localparam int RELEASE_AFTER_CPL = 6;
  localparam int FREE_OWNER_WAIT = 40;
  localparam int QUEUE_REFILL = 7;

  // register offsets
  localparam logic [11:0] REG_SEED = 12'h000;
  localparam logic [11:0] REG_ENABLE = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CONTROL = 12'h00C;
  localparam logic [11:0] REG_CONFLICT = 12'h100;
  localparam logic [11:0] REG_MIGRATE = 12'h120;
  localparam logic [11:0] REG_CPL_ERROR = 12'h140;

  // payload numbering, so that an issued message names its own record
  localparam logic [31:0] PAYLOAD_KEY = 32'h9E37_79B1;

  function automatic logic [2:0] fold3(input logic [41:0] value);
    logic [2:0] result;
    result = '0;
    for (int k = 0; k < 14; k++) begin
      result ^= value[3*k +: 3];
    end
    return result;
  endfunction

  function automatic logic [2:0] bank_of(input logic [39:0] line, input logic [31:0] seed);
    return fold3({2'b00, line ^ {seed[7:0], seed}});
  endfunction

  function automatic logic [2:0] raw_home_of(input logic [95:0] msg, input logic [31:0] seed);
    return fold3({22'd0, {msg[59:48], msg[47:40]} ^ seed[31:12]});
  endfunction

  function automatic logic [2:0] remap(input logic [2:0] raw, input logic [7:0] mask);
    for (int k = 0; k < ENGINES; k++) begin
      if (mask[(raw + k) % ENGINES]) begin
        return 3'((raw + k) % ENGINES);
      end
    end
    return raw;
  endfunction

  function automatic logic [2:0] home_of(input logic [95:0] msg, input logic [31:0] seed, input logic [7:0] mask);
    return remap(raw_home_of(msg, seed), mask);
  endfunction

  function automatic logic [31:0] payload_key_inverse();
    logic [31:0] inverse;
    inverse = PAYLOAD_KEY;
    for (int k = 0; k < 5; k++) begin
      inverse = inverse * (32'd2 - PAYLOAD_KEY * inverse);
    end
    return inverse;
  endfunction

  function automatic logic [31:0] payload_of(input int id);
    return 32'(id) * PAYLOAD_KEY;
  endfunction

  function automatic int id_of(input logic [95:0] msg);
    return int'(msg[95:64] * payload_key_inverse());
  endfunction

  function automatic logic [39:0] line_of(input logic [95:0] msg);
    return msg[39:0];
  endfunction

endpackage
