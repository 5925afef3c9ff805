package fakeregfile_128x64_faults;

  string macros [$];

endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  // fault places
  localparam logic [6:0] STUCK_WORD = 7'd93;
  localparam int STUCK_BIT = 45;
  localparam logic [6:0] COUPLING_WORD = 7'd77;
  localparam int COUPLING_BIT = 12;
  localparam logic [6:0] DECODER_WORD = 7'd85;
  localparam logic [6:0] DECODER_ALIAS = 7'd69;

  typedef enum int {HEALTHY, STUCK0, STUCK1, COUPLING, DECODER} fault_t;

  fault_t fault = HEALTHY;
  string name;
  string list;
  string kinds [$];
  int rank;
  int pair;

  // +sram_fault=KIND[,KIND...] puts one fault into one macro of every pair
  initial begin
    if ($value$plusargs("sram_fault=%s", list)) begin
      name = $sformatf("%m");
      fakeregfile_128x64_faults::macros.push_back(name);

      // Every macro has registered once the clock runs. Ranked by instance
      // name, the two macros of one partition are neighbours.
      @(posedge wclk);
      rank = 0;
      foreach (fakeregfile_128x64_faults::macros[k]) begin
        if (fakeregfile_128x64_faults::macros[k] < name) begin
          rank++;
        end
      end
      pair = rank / 2;

      kinds.push_back("");
      foreach (list[k]) begin
        if (list[k] == ",") begin
          kinds.push_back("");
        end else begin
          kinds[$] = {kinds[$], list.substr(k, k)};
        end
      end

      // the faulty macro alternates from pair to pair, and swaps over in the upper four
      if (rank % 2 == (pair + pair / 4) % 2) begin
        case (kinds[pair % kinds.size()])
          "stuck0": fault = STUCK0;
          "stuck1": fault = STUCK1;
          "coupling": fault = COUPLING;
          "decoder": fault = DECODER;
          default: $error("%m: unknown SRAM fault '%s'", kinds[pair % kinds.size()]);
        endcase
        $display("%m: SRAM fault %s", fault.name());
      end
    end
  end

  // The decoder fault sends the one address to the word of another, so that
  // word has two addresses and its own is never reached.
  function automatic logic [6:0] decode(logic [6:0] address);
    return (fault == DECODER && address == DECODER_WORD) ? DECODER_ALIAS : address;
  endfunction

  function automatic logic [63:0] stuck(logic [63:0] word, logic [6:0] address);
    if (fault == STUCK0 && address == STUCK_WORD) begin
      word[STUCK_BIT] = 1'b0;
    end
    if (fault == STUCK1 && address == STUCK_WORD) begin
      word[STUCK_BIT] = 1'b1;
    end
    return word;
  endfunction

  // a read at the edge of a write to the same word returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= stuck(memory[decode(raddr_in)], raddr_in);
    end
  end

  // The coupling fault is a disturb fault. Every write of a 1 to its bit,
  // whatever the bit held, inverts the same bit of the next word.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[decode(waddr_in)] <= (memory[decode(waddr_in)] & ~wmask_in) | (wdata_in & wmask_in);
      if (fault == COUPLING && waddr_in == COUPLING_WORD && wmask_in[COUPLING_BIT] && wdata_in[COUPLING_BIT]) begin
        memory[COUPLING_WORD + 7'd1][COUPLING_BIT] <= ~memory[COUPLING_WORD + 7'd1][COUPLING_BIT];
      end
    end
  end

endmodule
