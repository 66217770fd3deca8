// AHB-Lite master model

module hpp_ahb_master
  import hpp_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int unsigned timeout_cycles = 400;
  int unsigned last_wait      = 0;
  longint unsigned transfers  = 0;

  initial begin
    hsel   = 1'b0;
    haddr  = 12'd0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = 32'd0;
  end

  // park the bus
  task automatic park();
    hsel   <= 1'b0;
    htrans <= IDLE;
    hwrite <= 1'b0;
  endtask

  // posted request
  bit          request_pending = 1'b0;
  bit          request_write   = 1'b0;
  logic [11:0] request_addr    = 12'd0;
  logic [31:0] request_wdata   = 32'd0;
  logic [2:0]  request_size    = 3'd2;
  bit          request_select  = 1'b1;
  logic [1:0]  request_trans   = NONSEQ;
  logic [31:0] result_data     = 32'd0;
  int          result_status   = AHB_OKAY;
  realtime     result_start    = 0;
  realtime     result_stop     = 0;

  // The transfer runs in this one process, so that every caller shares one
  // copy of it instead of an inlined copy per call.
  always begin
    bit          error_first;
    int          waits;
    string       name;
    @(posedge hclk);
    if (request_pending) begin
      name          = $sformatf("AHB %0s %03h", request_write ? "write" : "read", request_addr);
      result_data   = 32'd0;
      result_status = AHB_OKAY;
      result_start  = $realtime;

      // address phase
      hsel   <= request_select;
      htrans <= request_trans;
      haddr  <= request_addr;
      hwrite <= request_write;
      hsize  <= request_size;
      @(posedge hclk);
      park();
      hwdata <= request_write ? request_wdata : 32'hDEAD_BEEF;
      if (!hresetn) begin
        result_status = AHB_ABORTED;
      end else if (request_trans != NONSEQ) begin
        @(posedge hclk);
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("AHB %0s transfer: hreadyout %b hresp %b, expected a zero-wait OKAY",
                         request_trans == IDLE ? "IDLE" : "BUSY", hreadyout, hresp));
      end else begin

        // data phase
        error_first = 1'b0;
        waits       = 0;
        forever begin
          @(posedge hclk);
          if (!hresetn) begin
            result_status = AHB_ABORTED;
            break;
          end
          if (hreadyout === 1'b1) begin
            if (hresp === 1'b1 && request_select) begin
              if (!error_first)
                fail({name, ": ERROR without its first cycle"});
              result_status = AHB_ERROR;
            end else begin
              if (error_first)
                fail({name, ": first ERROR cycle followed by OKAY"});
              result_data = hrdata;
            end
            last_wait = waits;
            transfers++;
            break;
          end
          if (hresp === 1'b1) begin
            if (error_first)
              fail({name, ": ERROR response longer than two cycles"});
            error_first = 1'b1;
          end else if (error_first) begin
            fail({name, ": ERROR response dropped after its first cycle"});
            error_first = 1'b0;
          end
          waits++;
          if (waits > int'(timeout_cycles)) begin
            fail($sformatf("%0s: no response in %0d hclk cycles", name, timeout_cycles));
            result_status = AHB_TIMEOUT;
            break;
          end
        end
      end
      result_stop     = $realtime;
      request_pending = 1'b0;
    end
  end

  // post a transfer between edges and wait for its end
  task automatic request(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                         input logic [2:0] size, input bit select, input logic [1:0] trans,
                         output logic [31:0] rdata, output int status);
    @(negedge hclk);
    request_write   = write;
    request_addr    = addr;
    request_wdata   = wdata;
    request_size    = size;
    request_select  = select;
    request_trans   = trans;
    request_pending = 1'b1;
    wait (!request_pending);
    rdata  = result_data;
    status = result_status;
  endtask

  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output int status);
    while (!hresetn)
      @(posedge hclk);
    request(write, addr, wdata, size, 1'b1, NONSEQ, rdata, status);
  endtask

endmodule
