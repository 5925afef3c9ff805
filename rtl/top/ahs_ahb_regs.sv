module ahs_ahb_regs (
  input  logic                  clk,
  input  logic                  rst_n,

  // AHB-Lite slave
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic                  ahb_transfer,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,

  // channel to the core
  output logic                  chan_req,
  output logic [1:0]            chan_kind,
  output logic [4:0]            chan_index,
  output logic [31:0]           chan_wdata,
  output logic [7:0]            chan_wenable,
  input  logic                  chan_ack,
  input  logic [31:0]           chan_rdata,
  input  logic [7:0]            chan_renable,
  input  logic                  core_ready,
  input  logic                  need_image
);

  localparam logic [1:0] REG_READ = 2'd0;
  localparam logic [1:0] REG_WRITE = 2'd1;
  localparam logic [1:0] IMAGE_WRITE = 2'd2;
  localparam logic [1:0] IMAGE_READ = 2'd3;

  localparam logic [1:0] T_SEED = 2'd0;
  localparam logic [1:0] T_ENABLE = 2'd1;
  localparam logic [1:0] T_CORE = 2'd2;
  localparam logic [1:0] T_ERROR = 2'd3;

  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_HOLD = 3'd1;
  localparam logic [2:0] S_WRITE = 3'd2;
  localparam logic [2:0] S_CORE = 3'd3;
  localparam logic [2:0] S_ERROR = 3'd4;
  localparam logic [2:0] S_EARLY = 3'd5;

  localparam logic [1:0] C_IDLE = 2'd0;
  localparam logic [1:0] C_REQ = 2'd1;
  localparam logic [1:0] C_DROP = 2'd2;

  localparam logic [1:0] U_IMAGE = 2'd0;
  localparam logic [1:0] U_RELOAD = 2'd1;
  localparam logic [1:0] U_ACCESS = 2'd2;

  logic        ack;
  logic        ready;
  logic        need;

  logic [31:0] seed;
  logic [7:0]  enable;
  logic        dirty;
  logic        reloading;
  logic [2:0]  settle;

  logic [2:0]  state;
  logic [1:0]  held_target;
  logic        held_write;
  logic [4:0]  held_index;
  logic        seed_write;

  logic [1:0]  chan_state;
  logic [1:0]  chan_user;
  logic        drop_aged;

  ahs_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({need_image, core_ready, chan_ack}),
    .q     ({need, ready, ack})
  );

  // address phase decode
  logic        accept;
  logic        word;
  logic        hit_seed;
  logic        hit_enable;
  logic        hit_status;
  logic        hit_control;
  logic        hit_counter;
  logic [1:0]  live_target;
  logic [4:0]  live_index;

  assign accept = ahb_hsel & ahb_transfer & ahb_hready;
  assign word = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  assign hit_seed = ahb_haddr[11:2] == 10'h000;
  assign hit_enable = ahb_haddr[11:2] == 10'h001;
  assign hit_status = ahb_haddr[11:2] == 10'h002;
  assign hit_control = ahb_haddr[11:2] == 10'h003;
  assign hit_counter = (ahb_haddr[11:7] == 5'b00010) & (ahb_haddr[6:5] != 2'b11);

  always_comb begin
    if (~word | (ahb_hwrite & (hit_status | hit_counter))) begin
      live_target = T_ERROR;
    end else if (hit_seed) begin
      live_target = T_SEED;
    end else if (hit_enable) begin
      live_target = T_ENABLE;
    end else if (hit_status | hit_control | hit_counter) begin
      live_target = T_CORE;
    end else begin
      live_target = T_ERROR;
    end
  end

  assign live_index = hit_status ? 5'd24 : (hit_control ? 5'd25 : ahb_haddr[6:2]);

  // a transfer is taken at once, or from the hold once the reload is over
  logic        take_live;
  logic        take_held;
  logic [1:0]  target;
  logic        write;

  assign take_live = accept & ~reloading;
  assign take_held = ((state == S_HOLD) | (state == S_EARLY)) & ~reloading;
  assign target = take_held ? held_target : live_target;
  assign write = take_held ? held_write : ahb_hwrite;

  // channel users
  logic        chan_free;
  logic        send_image;
  logic        reload_read;
  logic        reload_skip;
  logic        issue_access;
  logic        chan_done;
  logic        chan_abort;

  assign chan_free = (chan_state == C_IDLE) & (&settle) & ~ack;
  // after a fabric reset the core is the source whenever it holds an image
  assign send_image = chan_free & (reloading ? (need & ~ready) : (dirty | need));
  assign reload_read = chan_free & reloading & ready;
  assign reload_skip = chan_free & reloading & ~need & ~ready;
  assign issue_access = chan_free & ~reloading & ~dirty & ~need & (state == S_CORE) & ready;
  assign chan_done = (chan_state == C_REQ) & ack;
  assign chan_abort = (chan_state == C_REQ) & ~ack & ~ready & (chan_user != U_IMAGE);

  // bus side
  logic        seed_update;
  logic        enable_update;
  logic        write_bad;

  assign write_bad = (held_target == T_ENABLE) & (ahb_hwdata[7:0] == 8'd0);
  assign seed_update = seed_write | ((state == S_WRITE) & (held_target == T_SEED));
  assign enable_update = (state == S_WRITE) & (held_target == T_ENABLE) & ~write_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // the synchronizer keeps the reset two cycles past the pin, so a transfer in that
      // time is held until the reload is over; a hold taken in reset lasts one more cycle at most
      if (accept) begin
        state <= S_EARLY;
        ahb_hreadyout <= 1'b0;
      end else if (state == S_EARLY) begin
        state <= S_HOLD;
        ahb_hreadyout <= 1'b0;
      end else begin
        state <= S_IDLE;
        ahb_hreadyout <= 1'b1;
      end
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      seed_write <= 1'b0;
    end else begin
      seed_write <= take_live & (live_target == T_SEED) & ahb_hwrite;
      case (state)
        S_IDLE: begin
          ahb_hresp <= 1'b0;
          ahb_hreadyout <= 1'b1;
          if (accept & reloading) begin
            state <= S_HOLD;
            ahb_hreadyout <= 1'b0;
          end
        end
        S_WRITE: begin
          state <= write_bad ? S_ERROR : S_IDLE;
          ahb_hresp <= write_bad;
          ahb_hreadyout <= ~write_bad;
        end
        S_CORE: begin
          if (chan_done & (chan_user == U_ACCESS)) begin
            state <= S_IDLE;
            ahb_hrdata <= chan_rdata;
            ahb_hreadyout <= 1'b1;
          end else if (~ready) begin
            state <= S_ERROR;
            ahb_hresp <= 1'b1;
          end
        end
        S_ERROR: begin
          state <= S_IDLE;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
        end
      endcase

      if (take_live | take_held) begin
        if (target == T_ERROR) begin
          state <= S_ERROR;
          ahb_hresp <= 1'b1;
          ahb_hreadyout <= 1'b0;
        end else if (target == T_CORE) begin
          state <= ready ? S_CORE : S_ERROR;
          ahb_hresp <= ~ready;
          ahb_hreadyout <= 1'b0;
        end else if (write & ((target == T_ENABLE) | take_held)) begin
          state <= S_WRITE;
          ahb_hreadyout <= 1'b0;
        end else if (write) begin
          state <= S_IDLE;
        end else begin
          state <= S_IDLE;
          ahb_hreadyout <= 1'b1;
        end
      end

      // the copies are read on every transfer, because the full decode is too late for the data;
      // a core read overwrites the data before its response
      if (accept | take_held) begin
        if (take_held ? (held_target == T_ENABLE) : ahb_haddr[2]) begin
          ahb_hrdata <= {24'd0, enable};
        end else begin
          ahb_hrdata <= seed_write ? ahb_hwdata : seed;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_target <= live_target;
      held_write <= ahb_hwrite;
      held_index <= live_index;
    end
  end

  // fabric copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed <= '0;
      enable <= 8'hff;
      dirty <= 1'b0;
    end else begin
      if (seed_update) begin
        seed <= ahb_hwdata;
      end else if (chan_done & (chan_user == U_RELOAD)) begin
        seed <= chan_rdata;
      end
      if (enable_update) begin
        enable <= ahb_hwdata[7:0];
      end else if (chan_done & (chan_user == U_RELOAD)) begin
        enable <= chan_renable;
      end
      dirty <= (dirty & ~send_image) | seed_update | enable_update;
    end
  end

  // after a reset the acknowledge of an older request may still be on its way, so the
  // channel waits seven cycles before it looks at the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
      reloading <= 1'b1;
    end else begin
      if (~&settle) begin
        settle <= settle + 1'b1;
      end
      if (reload_skip | (send_image & reloading) | (chan_done & (chan_user == U_RELOAD)) | (chan_abort & (chan_user == U_RELOAD))) begin
        reloading <= 1'b0;
      end
    end
  end

  // channel: four-phase, with the request kept low for at least three cycles in between
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_state <= C_IDLE;
      chan_req <= 1'b0;
      drop_aged <= 1'b0;
    end else begin
      case (chan_state)
        C_IDLE: begin
          if (send_image | reload_read | issue_access) begin
            chan_state <= C_REQ;
            chan_req <= 1'b1;
          end
        end
        C_REQ: begin
          if (chan_done | chan_abort) begin
            chan_state <= C_DROP;
            chan_req <= 1'b0;
            drop_aged <= 1'b0;
          end
        end
        default: begin
          drop_aged <= 1'b1;
          if (drop_aged & ~ack) begin
            chan_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (send_image) begin
      chan_user <= U_IMAGE;
      chan_kind <= IMAGE_WRITE;
      chan_wdata <= seed;
      chan_wenable <= enable;
    end else if (reload_read) begin
      chan_user <= U_RELOAD;
      chan_kind <= IMAGE_READ;
    end else if (issue_access) begin
      chan_user <= U_ACCESS;
      chan_kind <= held_write ? REG_WRITE : REG_READ;
      chan_index <= held_index;
      chan_wdata <= ahb_hwdata;
    end
  end

  // The checks start once the reset has been held for seven edges in a row.
  // Registers power up unknown, and the reset pipeline can pass a glitch to
  // this block in its first edges.
  logic [2:0] reset_edges = 3'd0;

  always_ff @(posedge clk) begin
    if (reset_edges != 3'd7) begin
      reset_edges <= rst_n ? 3'd0 : reset_edges + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_edges == 3'd7) begin
      assert (!(accept & (state != S_IDLE)))
        else $error("address phase taken during a data phase");
      assert (!(chan_abort & (chan_user == U_ACCESS) & (state != S_CORE)))
        else $error("channel access without a waiting transfer");
    end
  end

endmodule
