// AHB-Lite register slave

module tce_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_active,
  input  logic        active_echo,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [9:0]  ahb_index,
  input  logic        ahb_transfer,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        active,

  // Register handshake, AHB-Lite half
  output logic        req_toggle,
  output logic [9:0]  req_index,
  output logic        req_write,
  output logic [2:0]  req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic        start;
  logic        ack_seen;
  logic        req_q;
  logic [9:0]  index_q;
  logic        write_q;
  logic [2:0]  wdata_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        active_q;
  logic [5:0]  reset_age;
  logic        clear;
  logic        send;

  // Synchronize the acknowledge toggle
  tce_sync u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // Take an address phase
  assign start = ahb_hsel && ahb_transfer && ahb_hready && hreadyout_q;

  // Mark the slave out of reset
  // rst_n is hresetn itself, which AHB-Lite releases synchronously to hclk, so
  // an address phase is taken at the first edge at which it is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= 1'b1;
    end
  end

  assign active = active_q;

  // Count the edges of hresetn
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_age <= 6'd0;
    end else begin
      reset_age <= {reset_age[4:0], 1'b1};
    end
  end

  // Keep the request toggle and its data
  // These registers cross to the core half, so hresetn clears them only after
  // six edges, by when the core half has seen the slave's flag fall and takes
  // no request. While the core side is in reset the toggle follows the
  // acknowledge, so that no request is left open. A request is sent only once
  // the core half's view of the flag has come back high (active_echo), so that
  // the core half never meets a request before it knows the slave is out of
  // reset. hresetn may fall at any time, so it reaches none of these enables,
  // and a request always leaves with the data of its own edge.
  assign clear = !rst_n && reset_age[5];
  assign send  = (state == DATA) && core_active && active_echo;

  always_ff @(posedge clk) begin
    if (clear) begin
      req_q <= 1'b0;
    end else if (!core_active) begin
      req_q <= ack_seen;
    end else if (send) begin
      req_q <= !req_q;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      index_q <= 10'd0;
      write_q <= 1'b0;
      wdata_q <= 3'd0;
    end else begin
      if (state == IDLE && start) begin
        index_q <= ahb_index;
        write_q <= ahb_hwrite;
      end
      if (send) begin
        wdata_q <= write_q ? ahb_hwdata : 3'd0;
      end
    end
  end

  // Run the data phase
  // While the core side is in reset every transfer ends with the two-cycle
  // ERROR response.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      hrdata_q    <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          hreadyout_q <= !start;
          hresp_q     <= start && !core_active;
          if (start) begin
            state <= core_active ? DATA : ERROR;
          end
        end
        DATA: begin
          if (!core_active) begin
            hresp_q <= 1'b1;
            state   <= ERROR;
          end else if (active_echo) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_active) begin
            hresp_q <= 1'b1;
            state   <= ERROR;
          end else if (ack_seen == req_q) begin
            hrdata_q    <= write_q ? 32'd0 : ack_rdata;
            hreadyout_q <= 1'b1;
            state       <= IDLE;
          end
        end
        default: begin
          hreadyout_q <= 1'b1;
          state       <= IDLE;
        end
      endcase
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

  assign req_toggle = req_q;
  assign req_index  = index_q;
  assign req_write  = write_q;
  assign req_wdata  = wdata_q;

endmodule
