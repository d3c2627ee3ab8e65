// Sector tracker

module tce_trk #(
  parameter int TRACKER_DEPTH = 128,
  parameter int TAG_WIDTH     = $clog2(TRACKER_DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Allocation write
  input  logic                 wr_valid,
  input  logic [TAG_WIDTH-1:0] wr_tag,
  input  logic [29:0]          wr_ctx,

  // Release side
  input  logic [TAG_WIDTH-1:0] head,
  input  logic [TAG_WIDTH-1:0] head_next,
  input  logic                 release_now,
  output logic [29:0]          head_ctx
);

  logic [TRACKER_DEPTH-1:0][29:0] entries;
  logic [29:0]                    next_ctx;
  logic                           write_head;
  logic                           write_next;
  logic [29:0]                    head_ctx_q;

  // Store the context of each tag
  // The entries have no reset of their own. Their gates are open while the
  // core reset is asserted, and the write data is then zero, so every entry
  // is cleared before the reset ends.
  for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_entry
    logic        enable;
    logic        gclk;
    logic [29:0] ctx;

    assign enable = (wr_valid && (wr_tag == TAG_WIDTH'(i))) || !rst_n;

    tce_clkgate u_clkgate (
      .clk     (clk),
      .en      (enable),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      ctx <= wr_ctx;
    end

    assign entries[i] = ctx;
  end

  // Read the entry behind the head
  assign next_ctx   = entries[head_next];
  assign write_head = wr_valid && (wr_tag == head);
  assign write_next = wr_valid && (wr_tag == head_next);

  // Keep the head's context in a register
  // The register always equals the entry at the head. It takes the entry
  // behind the head when the head advances, and a write that lands on its
  // entry in the same cycle goes straight in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ctx_q <= '0;
    end else if (release_now) begin
      head_ctx_q <= write_next ? wr_ctx : next_ctx;
    end else if (write_head) begin
      head_ctx_q <= wr_ctx;
    end
  end

  assign head_ctx = head_ctx_q;

endmodule
