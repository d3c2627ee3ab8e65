// Control and status registers

module tce_regs #(
  parameter int TRACKER_DEPTH = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_active,
  input  logic        core_active_echo,

  // Register handshake, core half
  input  logic        req_toggle,
  input  logic [9:0]  req_index,
  input  logic        req_write,
  input  logic [2:0]  req_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,

  // Status
  input  logic [2:0]  power_state,
  input  logic        idle,
  input  logic [7:0]  tags_in_use,
  input  logic [15:0] armed,
  input  logic        lost,
  input  logic        l2_error,
  input  logic        stray,
  input  logic        release_done,
  input  logic        clamp,

  // Power request
  output logic        vddx_on,
  output logic        vddx_on_next,

  // Memory test, results clamped
  output logic        bist_start,
  output logic        bist_run_next,
  output logic        bist_busy_next,
  input  logic [3:0]  bist_done,
  input  logic [3:0]  bist_fail
);

  localparam logic [9:0] ID_INDEX      = 10'h000;
  localparam logic [9:0] CTRL_INDEX    = 10'h001;
  localparam logic [9:0] STATUS_INDEX  = 10'h002;
  localparam logic [9:0] ERROR_INDEX   = 10'h003;
  localparam logic [9:0] L2ERR_INDEX   = 10'h004;
  localparam logic [9:0] BIST_INDEX    = 10'h005;
  localparam logic [9:0] ARMED_INDEX   = 10'h006;
  localparam logic [9:0] SECTORS_INDEX = 10'h007;

  localparam logic [2:0] POWER_ON = 3'd4;

  logic        req_seen;
  logic        ack_q;
  logic        request;
  logic        write;
  logic        write_ctrl;
  logic        write_error;
  logic        write_bist;
  logic [31:0] read_data;
  logic [31:0] rdata_q;

  logic        ctrl_vddx_on;
  logic [2:0]  error_bits;
  logic [2:0]  error_clear;
  logic        l2_error_seen;
  logic        release_seen;
  logic [7:0]  l2_error_low;
  logic [7:0]  l2_error_high;
  logic        l2_error_low_full;
  logic        l2_error_saturated;
  logic [3:0][7:0] sector_count;
  logic [2:0]      sector_full;

  logic        power_on;
  logic        start_write;
  logic        accept;
  logic        start_taken;
  logic        held_next;
  logic        held_q;
  logic        busy_q;
  logic        done_q;
  logic [3:0]  fail_q;
  logic [3:0]  seen_q;
  logic [3:0]  seen_d;
  logic [3:0]  done_prev;
  logic [3:0]  done_rise;
  logic        finish;
  logic        start_q;

  // Synchronize the request toggle
  tce_sync u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_seen)
  );

  // Answer a request in one cycle
  // The acknowledge toggle and the read data cross to the AHB-Lite half, so
  // the core reset clears them only once that half has seen the reset
  // (core_active_echo low) and no longer takes them. While the AHB-Lite half
  // is in reset the toggle follows the request toggle, so that no request is
  // left open. The index, write flag and write data are held by the AHB-Lite
  // half from the request toggle until this acknowledge returns.
  assign request     = rst_n && ahb_active && (req_seen != ack_q);
  assign write       = request && req_write;
  assign write_ctrl  = write && (req_index == CTRL_INDEX);
  assign write_error = write && (req_index == ERROR_INDEX);
  assign write_bist  = write && (req_index == BIST_INDEX);

  always_ff @(posedge clk) begin
    if (!rst_n && !core_active_echo) begin
      ack_q <= 1'b0;
    end else if (!ahb_active) begin
      ack_q <= req_seen;
    end else if (request) begin
      ack_q <= !ack_q;
    end
  end

  // Read a register
  always_comb begin
    case (req_index)
      ID_INDEX:      read_data = {16'h7CE0, 16'(TRACKER_DEPTH)};
      CTRL_INDEX:    read_data = {31'd0, ctrl_vddx_on};
      STATUS_INDEX:  read_data = {16'd0, tags_in_use, 4'd0, idle, power_state};
      ERROR_INDEX:   read_data = {29'd0, error_bits};
      L2ERR_INDEX:   read_data = {16'd0, l2_error_high, l2_error_low};
      BIST_INDEX:    read_data = {24'd0, fail_q | {4{clamp}}, 1'b0, done_q, busy_q || held_q, 1'b0};
      ARMED_INDEX:   read_data = {16'd0, armed};
      SECTORS_INDEX: read_data = sector_count;
      default:       read_data = 32'd0;
    endcase
  end

  // Hold the read data for the AHB-Lite half
  // The data stays in this register from the acknowledge toggle until the
  // next request, while the other side samples it.
  always_ff @(posedge clk) begin
    if (!rst_n && !core_active_echo) begin
      rdata_q <= 32'd0;
    end else if (request && !req_write) begin
      rdata_q <= read_data;
    end
  end

  assign ack_toggle = ack_q;
  assign ack_rdata  = rdata_q;

  // Write the power request
  assign vddx_on_next = write_ctrl ? req_wdata[0] : ctrl_vddx_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_vddx_on <= 1'b1;
    end else begin
      ctrl_vddx_on <= vddx_on_next;
    end
  end

  assign vddx_on = ctrl_vddx_on;

  // Set and clear error bits
  // A hardware set in the cycle of a write of 1 leaves the bit set.
  assign error_clear = write_error ? req_wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bits <= 3'd0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | {stray, l2_error, lost};
    end
  end

  // Register the events for the counters
  // They come from the release logic in the middle of the north band, so they
  // are registered here before any logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_error_seen <= 1'b0;
      release_seen  <= 1'b0;
    end else begin
      l2_error_seen <= l2_error;
      release_seen  <= release_done;
    end
  end

  // Count L2 errors and released sectors
  // The counts are kept in parts of 8 bits, each with a flag registered one
  // edge ahead that tells that it is all ones, so that no carry runs through
  // more than 8 bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_error_low       <= 8'd0;
      l2_error_high      <= 8'd0;
      l2_error_low_full  <= 1'b0;
      l2_error_saturated <= 1'b0;
    end else if (l2_error_seen && !l2_error_saturated) begin
      l2_error_low       <= l2_error_low + 8'd1;
      l2_error_low_full  <= (l2_error_low == 8'hFE);
      l2_error_saturated <= (l2_error_high == 8'hFF) && (l2_error_low == 8'hFE);
      if (l2_error_low_full) begin
        l2_error_high <= l2_error_high + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_count <= '0;
      sector_full  <= 3'd0;
    end else if (release_seen) begin
      sector_count[0] <= sector_count[0] + 8'd1;
      sector_full[0]  <= (sector_count[0] == 8'hFE);
      if (sector_full[0]) begin
        sector_count[1] <= sector_count[1] + 8'd1;
        sector_full[1]  <= (sector_count[1] == 8'hFE);
      end
      if (&sector_full[1:0]) begin
        sector_count[2] <= sector_count[2] + 8'd1;
        sector_full[2]  <= (sector_count[2] == 8'hFE);
      end
      if (&sector_full) begin
        sector_count[3] <= sector_count[3] + 8'd1;
      end
    end
  end

  // Run the memory test
  // Each partition's done is taken on its rising edge, so a level still high
  // from the last test is not counted. Clamping the partitions ends a test
  // and sets every fail bit, which then reads 1 until the next start.
  // A start written while the engine is busy is held until the first idle
  // cycle in ON, and dropped if the power state leaves ON first. The walk
  // stays open while a start is held, so that the accepted descriptors drain.
  assign power_on    = (power_state == POWER_ON);
  assign start_write = write_bist && req_wdata[0];
  assign accept      = start_write && power_on && !busy_q && !held_q;
  assign start_taken = power_on && idle && (accept || held_q);
  assign held_next   = power_on && !idle && (accept || held_q);
  assign done_rise   = bist_done & ~done_prev;
  assign seen_d      = seen_q | (busy_q ? done_rise : 4'd0);
  assign finish      = busy_q && ((&seen_d) || clamp);

  assign bist_run_next  = start_taken || (busy_q && !finish);
  assign bist_busy_next = bist_run_next || held_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_prev <= 4'd0;
      start_q   <= 1'b0;
      held_q    <= 1'b0;
      busy_q    <= 1'b0;
      done_q    <= 1'b0;
      fail_q    <= 4'd0;
      seen_q    <= 4'd0;
    end else begin
      done_prev <= bist_done;
      start_q   <= start_taken;
      held_q    <= held_next;
      busy_q    <= bist_run_next;
      if (accept) begin
        done_q <= 1'b0;
        fail_q <= 4'd0;
      end else if (busy_q) begin
        if (clamp) begin
          fail_q <= 4'hF;
        end else begin
          fail_q <= fail_q | (bist_fail & done_rise & ~seen_q);
        end
        if (finish) begin
          done_q <= 1'b1;
        end
      end
      if (start_taken) begin
        seen_q <= 4'd0;
      end else if (busy_q) begin
        seen_q <= seen_d;
      end
    end
  end

  assign bist_start = start_q;

endmodule
