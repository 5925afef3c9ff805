module ahs_tb_ahb (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  // a core register answers within 32 cycles, and the reload after a fabric reset takes 32 more
  localparam int WAIT_LIMIT = 70;

  event address_taken;

  // one slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  task automatic idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  // outputs change at the falling edge and the slave's outputs are read there,
  // so a value read at a falling edge is the one sampled at the next rising edge
  task automatic transfer(input logic [11:0] address, input bit write, input logic [31:0] data, input logic [2:0] size,
                          input bit at_once, output logic [31:0] read_data, output bit error, output bit aborted);
    int count;
    bit first_error;
    read_data = '0;
    error = 0;
    aborted = 0;
    if (!at_once) begin
      @(negedge clk);
    end
    if (!rst_n) begin
      aborted = 1;
      return;
    end

    // address phase
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    hburst = 3'(($urandom & 1) ? 0 : 1);
    hprot = 4'($urandom);
    hwdata = 32'($urandom);
    count = 0;
    while (!hreadyout) begin
      @(negedge clk);
      count++;
      if (!rst_n) begin
        idle();
        aborted = 1;
        return;
      end
      if (count > WAIT_LIMIT) begin
        $error("AHB: address phase at %h never accepted", address);
        idle();
        aborted = 1;
        return;
      end
    end
    -> address_taken;

    // data phase
    @(negedge clk);
    idle();
    hwdata = write ? data : 32'($urandom);
    first_error = 0;
    count = 0;
    forever begin
      if (!rst_n) begin
        aborted = 1;
        return;
      end
      if (hreadyout) begin
        if (hresp) begin
          if (!first_error) begin
            $error("AHB: ERROR response at %h without its first, waiting cycle", address);
          end
          error = 1;
        end else if (first_error) begin
          $error("AHB: ERROR response at %h ended with OKAY", address);
        end
        read_data = hrdata;
        break;
      end
      if (hresp && first_error) begin
        $error("AHB: ERROR response at %h longer than two cycles", address);
      end else if (hresp) begin
        first_error = 1;
      end else if (first_error) begin
        $error("AHB: first ERROR cycle at %h followed by a wait without ERROR", address);
      end
      @(negedge clk);
      count++;
      if (count > WAIT_LIMIT) begin
        $error("AHB: transfer at %h never completed", address);
        aborted = 1;
        return;
      end
    end
  endtask

  // back-to-back transfers, each address phase over the data phase of the one before
  logic [31:0] burst_data [$];
  bit burst_error [$];

  task automatic pipeline(input logic [11:0] address [$], input bit write [$], input logic [31:0] data [$]);
    int next;
    int current;
    int count;
    bit first_error;
    burst_data.delete();
    burst_error.delete();
    foreach (address[k]) begin
      burst_data.push_back('0);
      burst_error.push_back(0);
    end
    next = 0;
    current = -1;
    count = 0;
    first_error = 0;
    @(negedge clk);
    while (next < address.size() || current >= 0) begin
      if (next < address.size()) begin
        hsel = 1'b1;
        haddr = address[next];
        htrans = 2'b10;
        hwrite = write[next];
        hsize = 3'd2;
      end else begin
        idle();
      end
      if (current >= 0 && hreadyout) begin
        burst_data[current] = hrdata;
        burst_error[current] = hresp;
        if (hresp && !first_error) begin
          $error("AHB: ERROR response at %h without its first, waiting cycle", address[current]);
        end
        first_error = 0;
        current = -1;
      end else if (current >= 0) begin
        if (hresp) begin
          first_error = 1;
        end
      end
      if (hreadyout && next < address.size()) begin
        current = next;
        next++;
      end
      @(negedge clk);
      if (current >= 0) begin
        hwdata = write[current] ? data[current] : 32'($urandom);
      end
      count++;
      if (count > WAIT_LIMIT * (address.size() + 1)) begin
        $error("AHB: back-to-back transfers never completed");
        idle();
        return;
      end
    end
    idle();
  endtask

endmodule
