// Barrier counters

module tce_bar (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Descriptor bytes, one bit of add_hit for the barrier that takes them
  input  logic [15:0]     add_hit,
  input  logic [17:0]     add_bytes,
  input  logic            add_last,

  // Commit reports, clamped
  // The partitions commit in lockstep, so the barrier of partitions 1 to 3
  // is not read.
  input  logic [3:0]      cmt_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][3:0] cmt_bar,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0][5:0] cmt_bytes,
  input  logic [3:0]      cmt_err,

  // Completions
  output logic            bar_valid,
  output logic [3:0]      bar_id,
  output logic            bar_error,

  output logic [15:0]     armed,
  output logic            beat_counted
);

  logic [3:0][5:0]   port_bytes;
  logic [7:0]        port_total;
  logic [15:0]       cmt_hit;
  logic              beat_valid;
  logic [3:0]        beat_bar;
  logic [15:0]       beat_hit;
  logic [7:0]        beat_total;
  logic              beat_err;

  logic [15:0][19:0] expected;
  logic [15:0][19:0] committed;
  logic [15:0]       failed;
  logic [19:0]       beat_expected;
  logic [19:0]       beat_committed;
  logic [19:0]       beat_sum;
  logic              complete;
  logic [19:0]       add_expected;
  logic [19:0]       add_sum;
  logic              clear_valid;
  logic [15:0]       clear_hit;

  // Sum the commit reports and register them
  // Partition 0 gives the valid and barrier of the beat for all four. The
  // barrier is registered as one bit per barrier, so that no decode stands
  // in front of the barrier updates.
  for (genvar p = 0; p < 4; p++) begin : g_port
    assign port_bytes[p] = cmt_valid[p] ? cmt_bytes[p] : 6'd0;
  end

  assign port_total = 8'(port_bytes[0]) + 8'(port_bytes[1]) +
                      8'(port_bytes[2]) + 8'(port_bytes[3]);

  for (genvar b = 0; b < 16; b++) begin : g_decode
    assign cmt_hit[b] = cmt_valid[0] && (cmt_bar[0] == 4'(b));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_bar   <= 4'd0;
      beat_hit   <= 16'd0;
      beat_total <= 8'd0;
      beat_err   <= 1'b0;
    end else begin
      beat_valid <= cmt_valid[0];
      beat_bar   <= cmt_bar[0];
      beat_hit   <= cmt_hit;
      beat_total <= port_total;
      beat_err   <= |(cmt_valid & cmt_err);
    end
  end

  // Select the counts of the beat's and the addition's barriers
  always_comb begin
    beat_expected  = 20'd0;
    beat_committed = 20'd0;
    add_expected   = 20'd0;
    for (int b = 0; b < 16; b++) begin
      beat_expected  = beat_expected | (beat_hit[b] ? expected[b] : 20'd0);
      beat_committed = beat_committed | (beat_hit[b] ? committed[b] : 20'd0);
      add_expected   = add_expected | (add_hit[b] ? expected[b] : 20'd0);
    end
  end

  // Add the beat and compare
  assign beat_sum = beat_committed + 20'(beat_total);
  assign complete = beat_valid && |(beat_hit & armed) && (beat_sum == beat_expected);

  // Add a descriptor's bytes
  assign add_sum = add_expected + 20'(add_bytes);

  // Update each barrier
  // The counts are modulo 2^20. The armed and error bits and both counts are
  // cleared one edge after the completion, which no addition can meet,
  // because the barrier's next descriptor is held while it is armed and adds
  // three edges after it leaves the queue.
  for (genvar b = 0; b < 16; b++) begin : g_barrier
    logic        enable;
    logic        gclk;
    logic [19:0] expected_count;
    logic [19:0] committed_count;
    logic        is_armed;
    logic        is_failed;

    assign enable = add_hit[b] || beat_hit[b] || clear_hit[b] || !rst_n;

    tce_clkgate u_clkgate (
      .clk     (clk),
      .en      (enable),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n || clear_hit[b]) begin
        expected_count  <= 20'd0;
        committed_count <= 20'd0;
        is_armed        <= 1'b0;
        is_failed       <= 1'b0;
      end else begin
        if (add_hit[b]) begin
          expected_count <= add_sum;
          is_armed       <= is_armed || add_last;
        end
        if (beat_hit[b]) begin
          committed_count <= beat_sum;
          is_failed       <= is_failed || beat_err;
        end
      end
    end

    assign expected[b]  = expected_count;
    assign committed[b] = committed_count;
    assign armed[b]     = is_armed;
    assign failed[b]    = is_failed;
  end

  // Report the completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bar_valid   <= 1'b0;
      bar_id      <= 4'd0;
      bar_error   <= 1'b0;
      clear_valid <= 1'b0;
      clear_hit   <= 16'd0;
    end else begin
      bar_valid   <= complete;
      clear_valid <= complete;
      if (complete) begin
        bar_id    <= beat_bar;
        bar_error <= |(beat_hit & failed) || beat_err;
        clear_hit <= beat_hit;
      end else if (clear_valid) begin
        clear_hit <= 16'd0;
      end
    end
  end

  assign beat_counted = beat_valid;

endmodule
