// AHB-Lite control port

module hpp_ahb (
  // AHB side
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        core_rst_n,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;

  // The state is the pair {ahb_hresp, ahb_hreadyout}, so both outputs come
  // straight from flops
  localparam logic [1:0] STATE_WAIT        = 2'b00;
  localparam logic [1:0] STATE_IDLE        = 2'b01;
  localparam logic [1:0] STATE_ERROR_FIRST = 2'b10;
  localparam logic [1:0] STATE_ERROR_LAST  = 2'b11;

  // Core reset into hclk
  logic core_rst_n_hclk;

  hpp_reset_sync u_core_reset_sync (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_hclk)
  );

  // AHB reset into core_clk
  logic ahb_rst_n_core;
  logic bridge_rst_n;

  hpp_reset_sync u_ahb_reset_sync (
    .clk       (clk),
    .rst_n_in  (ahb_hresetn),
    .rst_n_out (ahb_rst_n_core)
  );

  assign bridge_rst_n = rst_n & ahb_rst_n_core;

  // Handshake synchronizers
  logic        request_hclk;
  logic        request_core;
  logic        ack_core;
  logic        ack_hclk;
  logic [31:0] read_data_core;

  hpp_sync u_request_sync (
    .clk   (clk),
    .rst_n (bridge_rst_n),
    .d     (request_hclk),
    .q     (request_core)
  );

  hpp_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (ahb_hresetn),
    .d     (ack_core),
    .q     (ack_hclk)
  );

  // Address phase decode
  logic [1:0]  state;
  logic        accept;
  logic        word_access;
  logic        error_now;
  logic        raise_request;
  logic        complete;
  logic [9:0]  addr_hclk;
  logic        write_hclk;
  logic [31:0] wdata_hclk;

  assign accept = ahb_hsel & ahb_hready & ahb_hreadyout
                & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));
  assign word_access = (ahb_hsize == HSIZE_WORD) & (ahb_haddr[1:0] == 2'b00);
  assign error_now = !word_access | !core_rst_n_hclk;

  // Data phase. A new request waits for the acknowledge of the last one to
  // fall, which closes the four-phase handshake.
  assign raise_request = (state == STATE_WAIT) & core_rst_n_hclk & !request_hclk & !ack_hclk;
  assign complete = (state == STATE_WAIT) & core_rst_n_hclk & request_hclk & ack_hclk;

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      state <= STATE_IDLE;
      request_hclk <= 1'b0;
    end else begin
      case (state)
        STATE_WAIT: begin
          if (!core_rst_n_hclk) begin
            state <= STATE_ERROR_FIRST;
            request_hclk <= 1'b0;
          end else if (complete) begin
            state <= STATE_IDLE;
            request_hclk <= 1'b0;
          end else if (raise_request) begin
            request_hclk <= 1'b1;
          end
        end
        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_LAST;
        end
        default: begin
          if (accept & error_now) begin
            state <= STATE_ERROR_FIRST;
          end else if (accept) begin
            state <= STATE_WAIT;
          end else begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign ahb_hreadyout = state[0];
  assign ahb_hresp = state[1];

  // Hold the request payload
  always_ff @(posedge hclk) begin
    if (accept) begin
      addr_hclk <= ahb_haddr[11:2];
      write_hclk <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (raise_request) begin
      wdata_hclk <= ahb_hwdata;
    end
  end

  // Return read data
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= '0;
    end else if (complete) begin
      ahb_hrdata <= read_data_core;
    end
  end

  // Core side. The access flag is cleared by the core reset alone. After an
  // AHB reset the register block still answers an access it has started, and
  // that answer must be dropped rather than taken for the next request.
  logic access_busy;
  logic access_owned;
  logic issue;

  assign issue = bridge_rst_n & request_core & !ack_core & !access_owned & !access_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
    end else if (issue) begin
      access_busy <= 1'b1;
    end else if (reg_ack) begin
      access_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!bridge_rst_n) begin
      access_owned <= 1'b0;
      ack_core <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      reg_req <= issue;

      if (issue) begin
        access_owned <= 1'b1;
      end else if (reg_ack) begin
        access_owned <= 1'b0;
      end

      if (reg_ack & access_owned & request_core) begin
        ack_core <= 1'b1;
      end else if (!request_core) begin
        ack_core <= 1'b0;
      end
    end
  end

  // Register the payload at issue
  always_ff @(posedge clk) begin
    if (issue) begin
      reg_write <= write_hclk;
      reg_addr <= addr_hclk;
      reg_wdata <= wdata_hclk;
    end
  end

  // Hold the answer until the AHB side has taken it
  always_ff @(posedge clk) begin
    if (reg_ack & access_owned) begin
      read_data_core <= reg_rdata;
    end
  end

endmodule
