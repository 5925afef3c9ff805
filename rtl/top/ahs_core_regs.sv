module ahs_core_regs (
  input  logic                  clk,
  input  logic                  rst_n,

  // channel from the fabric; the command is held while the request is high
  input  logic                  chan_req,
  input  logic [1:0]            chan_kind,
  input  logic [4:0]            chan_index,
  input  logic [31:0]           chan_wdata,
  input  logic [7:0]            chan_wenable,
  output logic                  chan_ack,
  output logic [31:0]           chan_rdata,
  output logic [7:0]            chan_renable,
  output logic                  core_ready,
  output logic                  need_image,

  // register image
  output logic [31:0]           image_seed,
  output logic [7:0]            image_enable,
  output logic                  image_pending,
  output logic                  image_written,
  input  logic                  apply,

  // memory test and status
  output logic                  bist_request,
  input  logic                  bist_accept,
  input  logic                  bist_active,
  output logic                  clear_errors,
  output logic                  clear_bist,
  input  logic [7:0][31:0]      conflict_count,
  input  logic [7:0][31:0]      migrate_count,
  input  logic [7:0][31:0]      cpl_error_count,
  input  logic [7:0]            cpl_error_sticky,
  input  logic                  bist_done,
  input  logic [7:0]            bist_fail
);

  localparam logic [1:0] REG_WRITE = 2'd1;
  localparam logic [1:0] IMAGE_WRITE = 2'd2;
  localparam logic [1:0] IMAGE_READ = 2'd3;
  localparam logic [4:0] STATUS_INDEX = 5'd24;

  logic        request;
  logic        has_image;
  logic        serve;
  logic        control_write;
  logic        bist_begin;
  logic [31:0] status;
  logic [31:0] read_value;

  ahs_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (chan_req),
    .q     (request)
  );

  // register accesses wait for the first image after reset and are dropped until then
  assign serve = request & ~chan_ack & ((chan_kind == IMAGE_WRITE) | has_image);
  assign control_write = serve & (chan_kind == REG_WRITE);
  assign image_written = serve & (chan_kind == IMAGE_WRITE);
  assign bist_begin = control_write & chan_wdata[0] & ~bist_request & ~bist_active;
  assign clear_errors = control_write & chan_wdata[1];
  assign clear_bist = bist_begin | clear_errors;

  assign status = {8'd0, cpl_error_sticky, bist_fail, 4'd0, |bist_fail, bist_done, bist_request | bist_active, image_pending};

  always_comb begin
    read_value = '0;
    if (chan_kind == IMAGE_READ) begin
      read_value = image_seed;
    end else if (chan_index == STATUS_INDEX) begin
      read_value = status;
    end else if (chan_index[4:3] == 2'd0) begin
      read_value = conflict_count[chan_index[2:0]];
    end else if (chan_index[4:3] == 2'd1) begin
      read_value = migrate_count[chan_index[2:0]];
    end else if (chan_index[4:3] == 2'd2) begin
      read_value = cpl_error_count[chan_index[2:0]];
    end
  end

  // handshake: ack rises with the answer and falls after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_ack <= 1'b0;
    end else if (serve) begin
      chan_ack <= 1'b1;
    end else if (!request) begin
      chan_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      chan_rdata <= read_value;
      chan_renable <= image_enable;
    end
  end

  // ready rises before need falls, so the fabric never sees both low in between
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_image <= 1'b0;
      core_ready <= 1'b0;
      need_image <= 1'b0;
      image_seed <= '0;
      image_enable <= '1;
      image_pending <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      core_ready <= has_image;
      need_image <= ~core_ready;
      if (serve & (chan_kind == IMAGE_WRITE)) begin
        has_image <= 1'b1;
        image_seed <= chan_wdata;
        image_enable <= chan_wenable;
        image_pending <= 1'b1;
      end else if (apply) begin
        image_pending <= 1'b0;
      end
      if (bist_begin) begin
        bist_request <= 1'b1;
      end else if (bist_accept) begin
        bist_request <= 1'b0;
      end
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
      assert (!(serve & (chan_kind == IMAGE_WRITE) & (chan_wenable == '0)))
        else $error("image with no engine enabled");
    end
  end

endmodule
