// Descriptor queue and sector walk

module tce_req #(
  parameter int TRACKER_DEPTH = 128,
  parameter int TAG_WIDTH     = $clog2(TRACKER_DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Descriptors
  input  logic                 desc_valid,
  output logic                 desc_ready,
  input  logic [33:0]          desc_src,
  input  logic [33:0]          desc_meta,
  input  logic [15:0]          desc_len,
  input  logic [1:0]           desc_mode,
  input  logic                 desc_fmt,
  input  logic [1:0]           desc_swz,
  input  logic [9:0]           desc_row,
  input  logic [9:0]           desc_meta_row,
  input  logic [3:0]           desc_bar,
  input  logic                 desc_bar_last,

  // Engine state
  input  logic                 desc_open,
  input  logic                 walk_open,
  input  logic [15:0]          armed,
  input  logic                 release_done,

  // L2 requests
  output logic                 l2_req_valid,
  input  logic                 l2_req_ready,
  output logic [33:0]          l2_req_addr,
  output logic [TAG_WIDTH-1:0] l2_req_tag,

  // Requests taken, one edge late
  output logic                 xfer_valid,
  output logic [TAG_WIDTH-1:0] xfer_tag,

  // Tracker write, one edge after allocation
  output logic                 trk_wr_valid,
  output logic [TAG_WIDTH-1:0] trk_wr_tag,
  output logic [29:0]          trk_wr_ctx,

  // Barrier addition
  output logic [15:0]          add_hit,
  output logic [17:0]          add_bytes,
  output logic                 add_last,

  // Status
  output logic [TAG_WIDTH:0]   tags_in_use,
  output logic                 idle
);

  typedef struct packed {
    logic [33:0] src;
    logic [33:0] meta;
    logic [9:0]  last_sector;
    logic [5:0]  tail;
    logic [1:0]  mode;
    logic        fmt;
    logic [1:0]  swz;
    logic [9:0]  row;
    logic [9:0]  meta_row;
    logic [3:0]  bar;
    logic        bar_last;
  } descriptor_t;

  // Queue
  descriptor_t              incoming;
  logic [3:0][$bits(descriptor_t)-1:0] queue;
  logic [3:0]               slot_held;
  descriptor_t              head;
  logic                     head_valid;
  logic [2:0]               count;
  logic [2:0]               count_d;
  logic [1:0]               write_slot;
  logic [1:0]               read_slot;
  logic                     accept;
  logic                     take;
  logic                     held;
  logic                     ready_q;

  // Barrier addition
  logic                     taken_valid;
  logic [3:0]               taken_bar;
  logic                     taken_last;
  logic [1:0]               taken_mode;
  logic                     taken_fmt;
  logic [9:0]               taken_last_sector;
  logic [5:0]               taken_tail;
  logic [10:0]              value_units;
  logic [7:0]               group_count;
  logic                     sized_valid;
  logic [3:0]               sized_bar;
  logic                     sized_last;
  logic [1:0]               sized_mode;
  logic [9:0]               sized_last_sector;
  logic [6:0]               sized_tail;
  logic [11:0]              sized_units;
  logic [17:0]              sized_bytes;
  logic                     add_valid_q;
  logic [3:0]               add_bar_q;
  logic [15:0]              add_hit_q;
  logic [17:0]              add_bytes_q;
  logic                     add_last_q;

  // Walk
  logic                     walk_valid;
  logic [1:0]               walk_mode;
  logic                     walk_fmt;
  logic [1:0]               walk_swz;
  logic [3:0]               walk_bar;
  logic [5:0]               walk_tail;
  logic [9:0]               value_left;
  logic                     value_last;
  logic                     walk_enable;
  logic [9:0]               value_low;
  logic [2:0][7:0]          value_upper;
  logic                     value_low_full;
  logic [1:0]               value_upper_full;
  logic [9:0]               meta_low;
  logic [2:0][7:0]          meta_upper;
  logic                     meta_low_full;
  logic [1:0]               meta_upper_full;
  logic [9:0]               value_row;
  logic [9:0]               meta_row;
  logic [9:0]               value_index;
  logic [7:0]               meta_index;
  logic                     meta_next;

  logic                     emit;
  logic [2:0]               group_mask;
  logic [2:0]               sector_slot;
  logic                     group_end;
  logic                     sector_last;
  logic [33:0]              sector_addr;
  logic [9:0]               sector_row;
  logic                     sector_half;
  logic [2:0]               ctx_slot;
  logic [5:0]               ctx_last;
  logic [29:0]              sector_ctx;

  // Tags and request stages
  logic [TAG_WIDTH-1:0]     alloc_tag;
  logic [TAG_WIDTH:0]       in_use;
  logic [TAG_WIDTH:0]       in_use_d;
  logic                     tag_free;
  logic                     out_valid;
  logic [33:0]              out_addr;
  logic [TAG_WIDTH-1:0]     out_tag;
  logic                     out_load;
  logic                     skid_valid;
  logic [33:0]              skid_addr;
  logic [TAG_WIDTH-1:0]     skid_tag;

  // Prepare an incoming descriptor
  always_comb begin
    incoming.src         = desc_src;
    incoming.meta        = desc_meta;
    incoming.last_sector = desc_len[15:6];
    incoming.tail        = desc_len[5:0];
    incoming.mode        = (desc_mode == 2'd3) ? 2'd0 : desc_mode;
    incoming.fmt         = desc_fmt;
    incoming.swz         = desc_swz;
    incoming.row         = desc_row;
    incoming.meta_row    = desc_meta_row;
    incoming.bar         = desc_bar;
    incoming.bar_last    = desc_bar_last;
  end

  // Store descriptors in four gated slots
  assign accept = desc_valid && ready_q;

  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic        enable;
    logic        gclk;
    descriptor_t stored;

    assign enable = (accept && (write_slot == 2'(i))) || !rst_n;

    tce_clkgate u_clkgate (
      .clk     (clk),
      .en      (enable),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= incoming;
      end
    end

    assign queue[i] = stored;

    // Look up the slot's barrier ahead of the head select
    assign slot_held[i] = armed[stored.bar] ||
                          (taken_valid && taken_last && (taken_bar == stored.bar)) ||
                          (sized_valid && sized_last && (sized_bar == stored.bar)) ||
                          (add_valid_q && add_last_q && (add_bar_q == stored.bar));
  end

  assign head       = queue[read_slot];
  assign head_valid = (count != 3'd0);
  assign held       = slot_held[read_slot];

  // Take the head when the walk is free or ends this cycle
  // The next descriptor is loaded at the edge that issues the last sector of
  // the current one, so the walk loses no cycle between descriptors. A
  // descriptor whose barrier is armed waits here until the barrier completes,
  // and so does one whose barrier is being armed by an addition in flight.
  assign take = head_valid && !held && walk_enable &&
                (!walk_valid || (emit && sector_last));

  assign count_d = count + 3'(accept) - 3'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= 3'd0;
      write_slot <= 2'd0;
      read_slot  <= 2'd0;
      ready_q    <= 1'b0;
    end else begin
      count      <= count_d;
      write_slot <= write_slot + 2'(accept);
      read_slot  <= read_slot + 2'(take);
      ready_q    <= desc_open && (count_d != 3'd4);
    end
  end

  assign desc_ready = ready_q;

  // Keep the fields of the descriptor taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid       <= 1'b0;
      taken_bar         <= 4'd0;
      taken_last        <= 1'b0;
      taken_mode        <= 2'd0;
      taken_fmt         <= 1'b0;
      taken_last_sector <= 10'd0;
      taken_tail        <= 6'd0;
    end else begin
      taken_valid <= take;
      if (take) begin
        taken_bar         <= head.bar;
        taken_last        <= head.bar_last;
        taken_mode        <= head.mode;
        taken_fmt         <= head.fmt;
        taken_last_sector <= head.last_sector;
        taken_tail        <= head.tail;
      end
    end
  end

  // Count its shared-memory bytes, in two steps
  // With n = desc_len[15:6], ceil(S / K) is floor(n / K) + 1, so the byte
  // count is desc_len + 1 in mode 0, 64 (n + floor(n / K) + 2) in mode 2 and
  // 64 (2n + floor(n / K) + 3) in mode 1.
  assign group_count = taken_fmt ? {1'b0, taken_last_sector[9:3]} : taken_last_sector[9:2];
  assign value_units = (taken_mode == 2'd1) ? {taken_last_sector, 1'b0} : {1'b0, taken_last_sector};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sized_valid       <= 1'b0;
      sized_bar         <= 4'd0;
      sized_last        <= 1'b0;
      sized_mode        <= 2'd0;
      sized_last_sector <= 10'd0;
      sized_tail        <= 7'd0;
      sized_units       <= 12'd0;
    end else begin
      sized_valid <= taken_valid;
      if (taken_valid) begin
        sized_bar         <= taken_bar;
        sized_last        <= taken_last;
        sized_mode        <= taken_mode;
        sized_last_sector <= taken_last_sector;
        sized_tail        <= 7'(taken_tail) + 7'd1;
        sized_units       <= 12'(value_units) + 12'(group_count);
      end
    end
  end

  always_comb begin
    if (sized_mode == 2'd0) begin
      sized_bytes = {1'b0, {1'b0, sized_last_sector} + 11'(sized_tail[6]), sized_tail[5:0]};
    end else if (sized_mode == 2'd1) begin
      sized_bytes = {sized_units + 12'd3, 6'd0};
    end else begin
      sized_bytes = {sized_units + 12'd2, 6'd0};
    end
  end

  // Register the barrier addition
  // The barrier unit adds the bytes three edges after the descriptor leaves
  // the queue, well ahead of the first commit of its sectors. The barrier
  // goes to it as one bit per barrier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid_q <= 1'b0;
      add_bar_q   <= 4'd0;
      add_hit_q   <= 16'd0;
      add_bytes_q <= 18'd0;
      add_last_q  <= 1'b0;
    end else begin
      add_valid_q <= sized_valid;
      add_hit_q   <= sized_valid ? (16'd1 << sized_bar) : 16'd0;
      if (sized_valid) begin
        add_bar_q   <= sized_bar;
        add_bytes_q <= sized_bytes;
        add_last_q  <= sized_last;
      end
    end
  end

  assign add_hit   = add_hit_q;
  assign add_bytes = add_bytes_q;
  assign add_last  = add_last_q;

  // Build the next sector
  // In modes 1 and 2 a metadata sector comes ahead of each group of K value
  // sectors, with K = 8 for BF16 and 4 for FP8.
  assign emit        = walk_valid && walk_enable && tag_free && !skid_valid;
  assign group_mask  = walk_fmt ? 3'd7 : 3'd3;
  assign sector_slot = value_index[2:0] & group_mask;
  assign group_end   = (sector_slot == group_mask);
  assign sector_last = !meta_next && value_last;
  assign sector_addr = meta_next ? {meta_upper, meta_low} : {value_upper, value_low};

  always_comb begin
    if (meta_next) begin
      sector_row  = meta_row;
      sector_half = meta_index[0];
      ctx_slot    = 3'd0;
    end else if (walk_mode == 2'd1) begin
      sector_row  = value_row;
      sector_half = 1'b0;
      ctx_slot    = sector_slot;
    end else begin
      sector_row  = value_row;
      sector_half = value_index[0];
      ctx_slot    = 3'd0;
    end
    if (walk_mode == 2'd0 && sector_last) begin
      ctx_last = walk_tail;
    end else begin
      ctx_last = 6'd63;
    end
  end

  assign sector_ctx = {ctx_last, walk_bar, ctx_slot, sector_half, sector_row,
                       walk_swz, walk_mode, walk_fmt, meta_next};

  // Register the walk enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_enable <= 1'b0;
    end else begin
      walk_enable <= walk_open;
    end
  end

  // Walk the descriptor
  // Each address is kept as a low part of 10 bits and three upper parts of
  // 8 bits, so that no carry runs through more than 10 bits. A flag
  // registered one edge ahead tells that the low part is all ones. A walk has
  // at most 1,024 value and 256 metadata sectors, so it carries out of the
  // low part at most once, and the flags of the upper parts are only needed
  // as loaded. The rows advance by one for each value sector in mode 1, for
  // every second value sector in modes 0 and 2, and for every second metadata
  // sector.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid       <= 1'b0;
      walk_mode        <= 2'd0;
      walk_fmt         <= 1'b0;
      walk_swz         <= 2'd0;
      walk_bar         <= 4'd0;
      walk_tail        <= 6'd0;
      value_left       <= 10'd0;
      value_last       <= 1'b0;
      value_low        <= 10'd0;
      value_upper      <= '0;
      value_low_full   <= 1'b0;
      value_upper_full <= 2'd0;
      meta_low         <= 10'd0;
      meta_upper       <= '0;
      meta_low_full    <= 1'b0;
      meta_upper_full  <= 2'd0;
      value_row        <= 10'd0;
      meta_row         <= 10'd0;
      value_index      <= 10'd0;
      meta_index       <= 8'd0;
      meta_next        <= 1'b0;
    end else if (take) begin
      walk_valid       <= 1'b1;
      walk_mode        <= head.mode;
      walk_fmt         <= head.fmt;
      walk_swz         <= head.swz;
      walk_bar         <= head.bar;
      walk_tail        <= head.tail;
      value_left       <= head.last_sector;
      value_last       <= (head.last_sector == 10'd0);
      value_low        <= head.src[9:0];
      value_upper      <= head.src[33:10];
      value_low_full   <= &head.src[9:0];
      value_upper_full <= {&head.src[25:18], &head.src[17:10]};
      meta_low         <= head.meta[9:0];
      meta_upper       <= head.meta[33:10];
      meta_low_full    <= &head.meta[9:0];
      meta_upper_full  <= {&head.meta[25:18], &head.meta[17:10]};
      value_row        <= head.row;
      meta_row         <= head.meta_row;
      value_index      <= 10'd0;
      meta_index       <= 8'd0;
      meta_next        <= (head.mode != 2'd0);
    end else if (emit) begin
      if (sector_last) begin
        walk_valid <= 1'b0;
      end
      if (meta_next) begin
        meta_low      <= meta_low + 10'd1;
        meta_low_full <= (meta_low == 10'h3FE);
        meta_index    <= meta_index + 8'd1;
        meta_next     <= 1'b0;
        if (meta_low_full) begin
          meta_upper[0] <= meta_upper[0] + 8'd1;
        end
        if (meta_low_full && meta_upper_full[0]) begin
          meta_upper[1] <= meta_upper[1] + 8'd1;
        end
        if (meta_low_full && (&meta_upper_full)) begin
          meta_upper[2] <= meta_upper[2] + 8'd1;
        end
        if (meta_index[0]) begin
          meta_row <= meta_row + 10'd1;
        end
      end else begin
        value_low      <= value_low + 10'd1;
        value_low_full <= (value_low == 10'h3FE);
        value_index    <= value_index + 10'd1;
        value_left     <= value_left - 10'd1;
        value_last     <= (value_left == 10'd1);
        meta_next      <= (walk_mode != 2'd0) && group_end;
        if (value_low_full) begin
          value_upper[0] <= value_upper[0] + 8'd1;
        end
        if (value_low_full && value_upper_full[0]) begin
          value_upper[1] <= value_upper[1] + 8'd1;
        end
        if (value_low_full && (&value_upper_full)) begin
          value_upper[2] <= value_upper[2] + 8'd1;
        end
        if (walk_mode == 2'd1 || value_index[0]) begin
          value_row <= value_row + 10'd1;
        end
      end
    end
  end

  // Allocate tags in order
  // A tag counts as in use from its allocation until the edge after its
  // release flop is set. The walk waits while every tag is in use.
  assign in_use_d = in_use + (TAG_WIDTH+1)'(emit) - (TAG_WIDTH+1)'(release_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_tag <= '0;
      in_use    <= '0;
      tag_free  <= 1'b1;
    end else begin
      in_use   <= in_use_d;
      tag_free <= (int'(in_use_d) < TRACKER_DEPTH);
      if (emit) begin
        alloc_tag <= (int'(alloc_tag) == TRACKER_DEPTH - 1) ? '0 : alloc_tag + 1'b1;
      end
    end
  end

  assign tags_in_use = in_use;

  // Register the tracker write
  // The write data is zero during reset, and the tracker relies on that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_wr_valid <= 1'b0;
      trk_wr_tag   <= '0;
      trk_wr_ctx   <= '0;
    end else begin
      trk_wr_valid <= emit;
      if (emit) begin
        trk_wr_tag <= alloc_tag;
        trk_wr_ctx <= sector_ctx;
      end
    end
  end

  // Offer the request, with a skid stage
  // The walk only looks at the registered skid state, and the skid data loads
  // with every new sector, so l2_req_ready reaches no more than the output
  // stage and the skid valid. The outputs come straight from registers. A
  // closed walk also keeps the skid's request off the port, so that LOST
  // offers nothing new.
  assign out_load = !out_valid || l2_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_addr   <= 34'd0;
      out_tag    <= '0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid  <= (skid_valid && walk_enable) || emit;
      skid_valid <= skid_valid && !walk_enable;
      if (skid_valid) begin
        out_addr <= skid_addr;
        out_tag  <= skid_tag;
      end else if (emit) begin
        out_addr <= sector_addr;
        out_tag  <= alloc_tag;
      end
    end else if (emit) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_addr <= 34'd0;
      skid_tag  <= '0;
    end else if (emit) begin
      skid_addr <= sector_addr;
      skid_tag  <= alloc_tag;
    end
  end

  assign l2_req_valid = out_valid;
  assign l2_req_addr  = out_addr;
  assign l2_req_tag   = out_tag;

  // Register each transfer for the stray check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfer_valid <= 1'b0;
      xfer_tag   <= '0;
    end else begin
      xfer_valid <= out_valid && l2_req_ready;
      xfer_tag   <= out_tag;
    end
  end

  assign idle = !head_valid && !walk_valid && (in_use == '0);

endmodule
