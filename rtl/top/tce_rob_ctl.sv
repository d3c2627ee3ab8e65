// Reorder control and release

module tce_rob_ctl #(
  parameter int TRACKER_DEPTH = 128,
  parameter int TAG_WIDTH     = $clog2(TRACKER_DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // L2 returns
  input  logic                 l2_ret_valid,
  input  logic [TAG_WIDTH-1:0] l2_ret_tag,
  input  logic [511:0]         l2_ret_data,
  input  logic                 l2_ret_error,

  // Requests taken by the L2
  input  logic                 xfer_valid,
  input  logic [TAG_WIDTH-1:0] xfer_tag,

  // Reorder-buffer write to the partitions
  output logic                 ret_valid,
  output logic [TAG_WIDTH-1:0] ret_tag,
  output logic [511:0]         ret_data,

  // Release to the partitions
  output logic                 rel_valid,
  output logic [TAG_WIDTH-1:0] rel_tag,
  output logic                 rel_err,
  output logic [29:0]          rel_ctx,

  // Tracker read
  output logic [TAG_WIDTH-1:0] head,
  output logic [TAG_WIDTH-1:0] head_next,
  output logic                 release_now,
  input  logic [29:0]          head_ctx,

  // Partition state and credit returns, clamped
  input  logic                 part_run,
  input  logic [3:0]           crd_valid,
  input  logic                 beat_counted,

  // Status
  output logic                 stray,
  output logic                 l2_error,
  output logic                 idle
);

  localparam int CREDITS = 64;

  logic                     capture_valid;
  logic [TAG_WIDTH-1:0]     capture_tag;
  logic                     capture_error;
  logic                     capture_enable;
  logic                     gclk_tag;
  logic                     tag_awaited;
  logic                     tag_awaited_next;
  logic                     accept;

  logic [TRACKER_DEPTH-1:0] requested;
  logic [TRACKER_DEPTH-1:0] answered;
  logic [TRACKER_DEPTH-1:0] released;
  logic [TRACKER_DEPTH-1:0] pending;
  logic [TRACKER_DEPTH-1:0] pending_next;
  logic [TRACKER_DEPTH-1:0] returned;
  logic [TRACKER_DEPTH-1:0] failed;

  logic [TAG_WIDTH-1:0]     head_q;
  logic [TAG_WIDTH-1:0]     head_next_q;
  logic                     head_returned;
  logic                     head_answered;
  logic                     next_answered;
  logic                     next_returned;
  logic [3:0]               credit_return;
  logic [3:0][6:0]          credit;
  logic [3:0][6:0]          credit_hold;
  logic [3:0][6:0]          credit_take;
  logic [3:0]               credit_hold_ok;
  logic [3:0]               credit_take_ok;
  logic                     credit_ok;
  logic                     credit_full;
  logic [7:0]               outstanding;

  logic                     stray_q;
  logic                     l2_error_q;

  // Capture the return (edge 1)
  assign capture_enable = l2_ret_valid || !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= l2_ret_valid;
    end
  end

  tce_clkgate u_clkgate_tag (
    .clk     (clk),
    .en      (capture_enable),
    .test_en (scan_en),
    .gclk    (gclk_tag)
  );

  always_ff @(posedge gclk_tag) begin
    if (!rst_n) begin
      capture_tag   <= '0;
      capture_error <= 1'b0;
    end else begin
      capture_tag   <= l2_ret_tag;
      capture_error <= l2_ret_error;
    end
  end

  // Each quarter of the data sits above its partition. Every 32 bits have a
  // gate of their own, so that each gate drives a small tree and is clocked
  // late enough to take the enable from the port within its budget.
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    for (genvar s = 0; s < 4; s++) begin : g_slice
      logic        gclk;
      logic [31:0] data;

      tce_clkgate u_clkgate (
        .clk     (clk),
        .en      (capture_enable),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          data <= '0;
        end else begin
          data <= l2_ret_data[128*q + 32*s +: 32];
        end
      end

      assign ret_data[128*q + 32*s +: 32] = data;
    end
  end

  // Drop a return whose tag awaits none
  // The tag is looked up a cycle ahead, at the port, in the value that the
  // pending bits take at the capturing edge, in which the request of this
  // cycle has set the bit and the accepted return of this cycle has cleared
  // it. The select comes from the port last, after the bits. The registered
  // result then equals pending[capture_tag] whenever capture_valid is set, so
  // the 96-way select no longer lies between the capture and the partitions'
  // ret_valid. A tag past the depth can only come from a faulty L2, and it is
  // dropped like any other stray return.
  // Select in two steps: within each group of eight tags by the tag's low
  // bits, then among the groups by its high bits. Each step is a decoded
  // AND-OR, which stays shallow, since the port's tag comes last.
  localparam int GROUPS = (TRACKER_DEPTH + 7) / 8;
  localparam int HIGH   = 1 << (TAG_WIDTH - 3);

  logic [7:0]          tag_low_hot;
  logic [HIGH-1:0]     tag_high_hot;
  logic [GROUPS-1:0]   group_awaited;
  logic [GROUPS*8-1:0] pending_groups;

  assign tag_low_hot    = 8'(1) << l2_ret_tag[2:0];
  assign tag_high_hot   = HIGH'(1) << l2_ret_tag[TAG_WIDTH-1:3];
  assign pending_groups = (GROUPS*8)'(pending_next);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_awaited[g] = |(pending_groups[8*g +: 8] & tag_low_hot);
    end
    tag_awaited_next = |(group_awaited & tag_high_hot[GROUPS-1:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_awaited <= 1'b0;
    end else begin
      tag_awaited <= tag_awaited_next;
    end
  end

  assign accept = capture_valid && tag_awaited;

  assign ret_valid = accept;
  assign ret_tag   = capture_tag;

  // Release the head (decision for edge 3)
  // The decision reads the head's valid bit from a register only. A return
  // sets that bit one edge after it is captured, so a return and a release
  // never meet on one tag in one cycle.
  assign release_now = head_returned && credit_ok && part_run;

  // Track each tag (edge 2)
  for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_tag
    assign requested[i] = xfer_valid && (xfer_tag == TAG_WIDTH'(i));
    assign answered[i]  = accept && (capture_tag == TAG_WIDTH'(i));
    assign released[i]  = release_now && (head_q == TAG_WIDTH'(i));
  end

  assign pending_next = requested | (pending & ~answered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= '0;
      returned <= '0;
      failed   <= '0;
    end else begin
      pending  <= pending_next;
      returned <= answered | (returned & ~released);
      failed   <= (answered & {TRACKER_DEPTH{capture_error}}) | (failed & ~answered);
    end
  end

  // Keep a copy of the head's valid bit
  // The copy takes the bit of the tag behind the head when the head advances,
  // and its own tag's bit otherwise, each with a return set at this edge, so
  // it always equals returned[head] and the decision needs no 128-way select.
  assign head_answered = accept && (capture_tag == head_q);
  assign next_answered = accept && (capture_tag == head_next_q);
  assign next_returned = returned[head_next_q] || next_answered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_returned <= 1'b0;
    end else if (release_now) begin
      head_returned <= next_returned;
    end else begin
      head_returned <= head_returned || head_answered;
    end
  end

  // Advance the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q      <= '0;
      head_next_q <= TAG_WIDTH'(1);
    end else if (release_now) begin
      head_q      <= head_next_q;
      head_next_q <= (int'(head_next_q) == TRACKER_DEPTH - 1) ? '0 : head_next_q + 1'b1;
    end
  end

  assign head      = head_q;
  assign head_next = head_next_q;

  // Register the release (edge 3)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_tag   <= '0;
      rel_err   <= 1'b0;
      rel_ctx   <= '0;
    end else begin
      rel_valid <= release_now;
      if (release_now) begin
        rel_tag <= head_q;
        rel_err <= failed[head_q];
        rel_ctx <= head_ctx;
      end
    end
  end

  // Count staging credits
  // Credit returns are registered once on their way from the partitions, and
  // every count goes back to the full 64 while the partitions are held in
  // reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= crd_valid;
    end
  end

  // Work out each count for either outcome of this cycle's release
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_hold[p]    = credit_return[p] ? credit[p] + 7'd1 : credit[p];
      credit_take[p]    = credit_return[p] ? credit[p] : credit[p] - 7'd1;
      credit_hold_ok[p] = credit_return[p] || (credit[p] != 7'd0);
      credit_take_ok[p] = credit_return[p] ? (credit[p] != 7'd0) : (credit[p] > 7'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !part_run) begin
      credit    <= {4{7'(CREDITS)}};
      credit_ok <= 1'b1;
    end else if (release_now) begin
      credit    <= credit_take;
      credit_ok <= &credit_take_ok;
    end else begin
      credit    <= credit_hold;
      credit_ok <= &credit_hold_ok;
    end
  end

  assign credit_full = (credit[0] == 7'(CREDITS)) && (credit[1] == 7'(CREDITS)) &&
                       (credit[2] == 7'(CREDITS)) && (credit[3] == 7'(CREDITS));

  // Count released sectors until the barrier unit has counted their commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 8'd0;
    end else begin
      outstanding <= outstanding + 8'(rel_valid) - 8'(beat_counted);
    end
  end

  // Report returns that set error bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_q    <= 1'b0;
      l2_error_q <= 1'b0;
    end else begin
      stray_q    <= capture_valid && !tag_awaited;
      l2_error_q <= accept && capture_error;
    end
  end

  assign stray    = stray_q;
  assign l2_error = l2_error_q;
  assign idle     = credit_full && (outstanding == 8'd0);

endmodule
