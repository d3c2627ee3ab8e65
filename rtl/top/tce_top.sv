// Tile copy engine top

module tce_top #(
  parameter int TRACKER_DEPTH = 96,
  localparam int TAG_WIDTH    = $clog2(TRACKER_DEPTH)
) (
  // Clocks and resets
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,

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

  // L2 requests
  output logic                 l2_req_valid,
  input  logic                 l2_req_ready,
  output logic [33:0]          l2_req_addr,
  output logic [TAG_WIDTH-1:0] l2_req_tag,

  // L2 returns
  input  logic                 l2_ret_valid,
  input  logic [TAG_WIDTH-1:0] l2_ret_tag,
  input  logic [511:0]         l2_ret_data,
  input  logic                 l2_ret_error,

  // Shared-memory port 0
  output logic [7:0]           smem0_valid,
  output logic [1:0]           smem0_group,
  output logic [79:0]          smem0_row,
  output logic [255:0]         smem0_data,
  output logic [31:0]          smem0_strb,

  // Shared-memory port 1
  output logic [7:0]           smem1_valid,
  output logic [1:0]           smem1_group,
  output logic [79:0]          smem1_row,
  output logic [255:0]         smem1_data,
  output logic [31:0]          smem1_strb,

  // Shared-memory port 2
  output logic [7:0]           smem2_valid,
  output logic [1:0]           smem2_group,
  output logic [79:0]          smem2_row,
  output logic [255:0]         smem2_data,
  output logic [31:0]          smem2_strb,

  // Shared-memory port 3
  output logic [7:0]           smem3_valid,
  output logic [1:0]           smem3_group,
  output logic [79:0]          smem3_row,
  output logic [255:0]         smem3_data,
  output logic [31:0]          smem3_strb,
  input  logic                 smem_ready,

  // Barrier completions
  output logic                 bar_valid,
  output logic [3:0]           bar_id,
  output logic                 bar_error,

  // Passing bus
  input  logic                 pass_in_valid,
  input  logic [255:0]         pass_in_data,
  output logic                 pass_out_valid,
  output logic [255:0]         pass_out_data,

  // AHB-Lite
  // Only haddr[11:2], htrans[1] and the low three write bits are read. The
  // other inputs are part of the bus and have no use in this slave.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 ahb_hsel,
  input  logic [31:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [2:0]           ahb_hburst,
  input  logic [3:0]           ahb_hprot,
  input  logic                 ahb_hmastlock,
  input  logic [31:0]          ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hresp,

  // Power
  output logic                 pwr_vddx_en,
  input  logic                 pwr_vddx_good,

  // Test
  // Chains 24 to 31 are stitched after synthesis, so scan_in[31:24] has no
  // reader in the RTL.
  input  logic                 scan_en,
  input  logic                 scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]          scan_out
);

  localparam int PART_TAG_WIDTH = 7;

  // Resets
  logic                      core_rst_sync_n;
  logic                      core_active;
  logic                      core_active_echo;
  logic                      ahb_active_echo;
  logic                      ahb_slave_active;
  logic                      ahb_active;

  // Request side
  logic                      desc_open;
  logic                      walk_open;
  logic                      xfer_valid;
  logic [TAG_WIDTH-1:0]      xfer_tag;
  logic                      trk_wr_valid;
  logic [TAG_WIDTH-1:0]      trk_wr_tag;
  logic [29:0]               trk_wr_ctx;
  logic [15:0]               add_hit;
  logic [17:0]               add_bytes;
  logic                      add_last;
  logic [TAG_WIDTH:0]        tags_in_use;
  logic                      req_idle;

  // Release side
  logic [TAG_WIDTH-1:0]      head;
  logic [TAG_WIDTH-1:0]      head_next;
  logic                      release_now;
  logic [29:0]               head_ctx;
  logic                      ret_valid;
  logic [TAG_WIDTH-1:0]      ret_tag;
  logic [511:0]              ret_data;
  logic                      rel_valid;
  logic [TAG_WIDTH-1:0]      rel_tag;
  logic                      rel_err;
  logic [29:0]               rel_ctx;
  logic                      stray;
  logic                      l2_error;
  logic                      rob_idle;
  logic                      engine_idle;

  // Barriers
  logic [15:0]               armed;
  logic                      beat_counted;

  // Register handshake
  logic                      req_toggle;
  logic [9:0]                req_index;
  logic                      req_write;
  logic [2:0]                req_wdata;
  logic                      ack_toggle;
  logic [31:0]               ack_rdata;

  // Power and test control
  logic                      vddx_on;
  logic                      vddx_on_next;
  logic                      bist_start;
  logic                      bist_run_next;
  logic                      bist_busy_next;
  logic                      clamp;
  logic                      clamp_n;
  logic [3:0]                port_clamp_n;
  logic                      part_rst_n;
  logic                      part_run;
  logic [2:0]                power_state;
  logic                      power_on_next;
  logic                      power_run_next;
  logic                      lost;

  // Partition outputs, before and after the clamps
  logic [3:0][7:0]           part_smem_valid;
  logic [3:0][1:0]           part_smem_group;
  logic [3:0][79:0]          part_smem_row;
  logic [3:0][255:0]         part_smem_data;
  logic [3:0][31:0]          part_smem_strb;
  logic [3:0]                part_cmt_valid;
  logic [3:0][3:0]           part_cmt_bar;
  logic [3:0][5:0]           part_cmt_bytes;
  logic [3:0]                part_cmt_err;
  logic [3:0]                part_crd_valid;
  logic [3:0]                part_bist_done;
  logic [3:0]                part_bist_fail;
  logic [3:0][5:0]           part_scan_out;

  logic [3:0][7:0]           smem_valid;
  logic [3:0][1:0]           smem_group;
  logic [3:0][79:0]          smem_row;
  logic [3:0][255:0]         smem_data;
  logic [3:0][31:0]          smem_strb;
  logic [3:0]                cmt_valid;
  logic [3:0][3:0]           cmt_bar;
  logic [3:0][5:0]           cmt_bytes;
  logic [3:0]                cmt_err;
  logic [3:0]                crd_valid;
  logic [3:0]                bist_done;
  logic [3:0]                bist_fail;
  logic [3:0][5:0]           iso_scan_out;

  logic [PART_TAG_WIDTH-1:0] part_ret_tag;
  logic [PART_TAG_WIDTH-1:0] part_rel_tag;

  // Synchronize the resets
  // core_rst_n is synchronized in core_clk, and into hclk for the register
  // handshake. hresetn is released synchronously to hclk by AHB-Lite, so the
  // slave takes it directly, and its state out of reset crosses to core_clk.
  // Each side's view of the other's reset is also brought back, so that a
  // side clears its half of the handshake only once the other has seen the
  // reset.
  tce_sync u_sync_core_rst (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_sync_n)
  );

  tce_sync u_sync_core_active (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_active)
  );

  tce_sync u_sync_core_active_echo (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_active),
    .q     (core_active_echo)
  );

  tce_sync u_sync_ahb_active (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ahb_slave_active),
    .q     (ahb_active)
  );

  tce_sync u_sync_ahb_active_echo (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ahb_active),
    .q     (ahb_active_echo)
  );

  // Gate descriptors and the walk by power state and memory test
  assign desc_open   = power_on_next && vddx_on_next && !bist_busy_next;
  assign walk_open   = power_run_next && !bist_run_next;

  // Request unit
  tce_req #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_req (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_src      (desc_src),
    .desc_meta     (desc_meta),
    .desc_len      (desc_len),
    .desc_mode     (desc_mode),
    .desc_fmt      (desc_fmt),
    .desc_swz      (desc_swz),
    .desc_row      (desc_row),
    .desc_meta_row (desc_meta_row),
    .desc_bar      (desc_bar),
    .desc_bar_last (desc_bar_last),
    .desc_open     (desc_open),
    .walk_open     (walk_open),
    .armed         (armed),
    .release_done  (rel_valid),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_req_tag    (l2_req_tag),
    .xfer_valid    (xfer_valid),
    .xfer_tag      (xfer_tag),
    .trk_wr_valid  (trk_wr_valid),
    .trk_wr_tag    (trk_wr_tag),
    .trk_wr_ctx    (trk_wr_ctx),
    .add_hit       (add_hit),
    .add_bytes     (add_bytes),
    .add_last      (add_last),
    .tags_in_use   (tags_in_use),
    .idle          (req_idle)
  );

  // Tracker
  tce_trk #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_trk (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .wr_valid    (trk_wr_valid),
    .wr_tag      (trk_wr_tag),
    .wr_ctx      (trk_wr_ctx),
    .head        (head),
    .head_next   (head_next),
    .release_now (release_now),
    .head_ctx    (head_ctx)
  );

  // Reorder control
  tce_rob_ctl #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_rob (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .l2_ret_valid (l2_ret_valid),
    .l2_ret_tag   (l2_ret_tag),
    .l2_ret_data  (l2_ret_data),
    .l2_ret_error (l2_ret_error),
    .xfer_valid   (xfer_valid),
    .xfer_tag     (xfer_tag),
    .ret_valid    (ret_valid),
    .ret_tag      (ret_tag),
    .ret_data     (ret_data),
    .rel_valid    (rel_valid),
    .rel_tag      (rel_tag),
    .rel_err      (rel_err),
    .rel_ctx      (rel_ctx),
    .head         (head),
    .head_next    (head_next),
    .release_now  (release_now),
    .head_ctx     (head_ctx),
    .part_run     (part_run),
    .crd_valid    (crd_valid),
    .beat_counted (beat_counted),
    .stray        (stray),
    .l2_error     (l2_error),
    .idle         (rob_idle)
  );

  // Barriers
  tce_bar u_bar (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .add_hit      (add_hit),
    .add_bytes    (add_bytes),
    .add_last     (add_last),
    .cmt_valid    (cmt_valid),
    .cmt_bar      (cmt_bar),
    .cmt_bytes    (cmt_bytes),
    .cmt_err      (cmt_err),
    .bar_valid    (bar_valid),
    .bar_id       (bar_id),
    .bar_error    (bar_error),
    .armed        (armed),
    .beat_counted (beat_counted)
  );

  // AHB-Lite slave
  tce_ahb u_ahb (
    .clk           (hclk),
    .rst_n         (hresetn),
    .core_active   (core_active),
    .active_echo   (ahb_active_echo),
    .ahb_hsel      (ahb_hsel),
    .ahb_index     (ahb_haddr[11:2]),
    .ahb_transfer  (ahb_htrans[1]),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata[2:0]),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .active        (ahb_slave_active),
    .req_toggle    (req_toggle),
    .req_index     (req_index),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata)
  );

  // Registers
  tce_regs #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .ahb_active       (ahb_active),
    .core_active_echo (core_active_echo),
    .req_toggle       (req_toggle),
    .req_index        (req_index),
    .req_write        (req_write),
    .req_wdata        (req_wdata),
    .ack_toggle       (ack_toggle),
    .ack_rdata        (ack_rdata),
    .power_state      (power_state),
    .idle             (engine_idle),
    .tags_in_use      (8'(tags_in_use)),
    .armed            (armed),
    .lost             (lost),
    .l2_error         (l2_error),
    .stray            (stray),
    .release_done     (rel_valid),
    .clamp            (clamp),
    .vddx_on          (vddx_on),
    .vddx_on_next     (vddx_on_next),
    .bist_start       (bist_start),
    .bist_run_next    (bist_run_next),
    .bist_busy_next   (bist_busy_next),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // Power sequencer
  tce_pwr u_pwr (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_mode     (scan_mode),
    .pwr_vddx_en   (pwr_vddx_en),
    .pwr_vddx_good (pwr_vddx_good),
    .vddx_on       (vddx_on),
    .walk_idle     (req_idle),
    .release_idle  (rob_idle),
    .idle          (engine_idle),
    .clamp         (clamp),
    .clamp_n       (clamp_n),
    .port_clamp_n  (port_clamp_n),
    .part_rst_n    (part_rst_n),
    .part_run      (part_run),
    .state         (power_state),
    .on_next       (power_on_next),
    .run_next      (power_run_next),
    .lost          (lost)
  );

  // Partitions
  assign part_ret_tag = PART_TAG_WIDTH'(ret_tag);
  assign part_rel_tag = PART_TAG_WIDTH'(rel_tag);

  tce_part u_part0 (
    .core_clk   (core_clk),
    .rst_n      (part_rst_n),
    .part_id    (2'd0),
    .ret_valid  (ret_valid),
    .ret_tag    (part_ret_tag),
    .ret_data   (ret_data[127:0]),
    .rel_valid  (rel_valid),
    .rel_tag    (part_rel_tag),
    .rel_err    (rel_err),
    .rel_ctx    (rel_ctx),
    .smem_ready (smem_ready),
    .smem_valid (part_smem_valid[0]),
    .smem_group (part_smem_group[0]),
    .smem_row   (part_smem_row[0]),
    .smem_data  (part_smem_data[0]),
    .smem_strb  (part_smem_strb[0]),
    .cmt_valid  (part_cmt_valid[0]),
    .cmt_bar    (part_cmt_bar[0]),
    .cmt_bytes  (part_cmt_bytes[0]),
    .cmt_err    (part_cmt_err[0]),
    .crd_valid  (part_crd_valid[0]),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[0]),
    .bist_fail  (part_bist_fail[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[5:0]),
    .scan_out   (part_scan_out[0])
  );

  tce_part u_part1 (
    .core_clk   (core_clk),
    .rst_n      (part_rst_n),
    .part_id    (2'd1),
    .ret_valid  (ret_valid),
    .ret_tag    (part_ret_tag),
    .ret_data   (ret_data[255:128]),
    .rel_valid  (rel_valid),
    .rel_tag    (part_rel_tag),
    .rel_err    (rel_err),
    .rel_ctx    (rel_ctx),
    .smem_ready (smem_ready),
    .smem_valid (part_smem_valid[1]),
    .smem_group (part_smem_group[1]),
    .smem_row   (part_smem_row[1]),
    .smem_data  (part_smem_data[1]),
    .smem_strb  (part_smem_strb[1]),
    .cmt_valid  (part_cmt_valid[1]),
    .cmt_bar    (part_cmt_bar[1]),
    .cmt_bytes  (part_cmt_bytes[1]),
    .cmt_err    (part_cmt_err[1]),
    .crd_valid  (part_crd_valid[1]),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[1]),
    .bist_fail  (part_bist_fail[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:6]),
    .scan_out   (part_scan_out[1])
  );

  tce_part u_part2 (
    .core_clk   (core_clk),
    .rst_n      (part_rst_n),
    .part_id    (2'd2),
    .ret_valid  (ret_valid),
    .ret_tag    (part_ret_tag),
    .ret_data   (ret_data[383:256]),
    .rel_valid  (rel_valid),
    .rel_tag    (part_rel_tag),
    .rel_err    (rel_err),
    .rel_ctx    (rel_ctx),
    .smem_ready (smem_ready),
    .smem_valid (part_smem_valid[2]),
    .smem_group (part_smem_group[2]),
    .smem_row   (part_smem_row[2]),
    .smem_data  (part_smem_data[2]),
    .smem_strb  (part_smem_strb[2]),
    .cmt_valid  (part_cmt_valid[2]),
    .cmt_bar    (part_cmt_bar[2]),
    .cmt_bytes  (part_cmt_bytes[2]),
    .cmt_err    (part_cmt_err[2]),
    .crd_valid  (part_crd_valid[2]),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[2]),
    .bist_fail  (part_bist_fail[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[17:12]),
    .scan_out   (part_scan_out[2])
  );

  tce_part u_part3 (
    .core_clk   (core_clk),
    .rst_n      (part_rst_n),
    .part_id    (2'd3),
    .ret_valid  (ret_valid),
    .ret_tag    (part_ret_tag),
    .ret_data   (ret_data[511:384]),
    .rel_valid  (rel_valid),
    .rel_tag    (part_rel_tag),
    .rel_err    (rel_err),
    .rel_ctx    (rel_ctx),
    .smem_ready (smem_ready),
    .smem_valid (part_smem_valid[3]),
    .smem_group (part_smem_group[3]),
    .smem_row   (part_smem_row[3]),
    .smem_data  (part_smem_data[3]),
    .smem_strb  (part_smem_strb[3]),
    .cmt_valid  (part_cmt_valid[3]),
    .cmt_bar    (part_cmt_bar[3]),
    .cmt_bytes  (part_cmt_bytes[3]),
    .cmt_err    (part_cmt_err[3]),
    .crd_valid  (part_crd_valid[3]),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[3]),
    .bist_fail  (part_bist_fail[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:18]),
    .scan_out   (part_scan_out[3])
  );

  // Check the commit reports at each partition
  // The fields of a commit read 0 while cmt_valid is low. The check runs only
  // while pwr_vddx_good is high, since the board keeps VDDX on then, and
  // outside OFF, UP_WAIT and LOST, where VDDX can still be off or the
  // partition reset has not yet acted on a powered partition. In scan mode
  // the partition reset follows core_rst_n alone, so the check is off.
  localparam logic [2:0] POWER_OFF     = 3'd1;
  localparam logic [2:0] POWER_UP_WAIT = 3'd2;
  localparam logic [2:0] POWER_LOST    = 3'd7;

  always @(posedge core_clk) begin
    if (pwr_vddx_good && !scan_mode && (power_state != POWER_OFF) && (power_state != POWER_UP_WAIT) &&
        (power_state != POWER_LOST)) begin
      for (int p = 0; p < 4; p++) begin
        assert (part_cmt_valid[p] || ((part_cmt_bar[p] == 4'd0) && (part_cmt_bytes[p] == 6'd0) && !part_cmt_err[p]));
      end
    end
  end

  // Clamps
  tce_iso u_iso (
    .clamp           (clamp),
    .clamp_n         (clamp_n),
    .port_clamp_n    (port_clamp_n),
    .part_smem_valid (part_smem_valid),
    .part_smem_group (part_smem_group),
    .part_smem_row   (part_smem_row),
    .part_smem_data  (part_smem_data),
    .part_smem_strb  (part_smem_strb),
    .part_cmt_valid  (part_cmt_valid),
    .part_cmt_bar    (part_cmt_bar),
    .part_cmt_bytes  (part_cmt_bytes),
    .part_cmt_err    (part_cmt_err),
    .part_crd_valid  (part_crd_valid),
    .part_bist_done  (part_bist_done),
    .part_bist_fail  (part_bist_fail),
    .part_scan_out   (part_scan_out),
    .smem_valid      (smem_valid),
    .smem_group      (smem_group),
    .smem_row        (smem_row),
    .smem_data       (smem_data),
    .smem_strb       (smem_strb),
    .cmt_valid       (cmt_valid),
    .cmt_bar         (cmt_bar),
    .cmt_bytes       (cmt_bytes),
    .cmt_err         (cmt_err),
    .crd_valid       (crd_valid),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .scan_out        (iso_scan_out)
  );

  assign smem0_valid = smem_valid[0];
  assign smem0_group = smem_group[0];
  assign smem0_row   = smem_row[0];
  assign smem0_data  = smem_data[0];
  assign smem0_strb  = smem_strb[0];

  assign smem1_valid = smem_valid[1];
  assign smem1_group = smem_group[1];
  assign smem1_row   = smem_row[1];
  assign smem1_data  = smem_data[1];
  assign smem1_strb  = smem_strb[1];

  assign smem2_valid = smem_valid[2];
  assign smem2_group = smem_group[2];
  assign smem2_row   = smem_row[2];
  assign smem2_data  = smem_data[2];
  assign smem2_strb  = smem_strb[2];

  assign smem3_valid = smem_valid[3];
  assign smem3_group = smem_group[3];
  assign smem3_row   = smem_row[3];
  assign smem3_data  = smem_data[3];
  assign smem3_strb  = smem_strb[3];

  // Gate the scan outputs
  // Chains 24 to 31 are the top's own and are stitched after synthesis, so
  // their outputs are tied off here.
  assign scan_out[23:0]  = iso_scan_out & {24{scan_mode}};
  assign scan_out[31:24] = 8'd0;

  // Passing bus
  tce_pass u_pass (
    .clk       (core_clk),
    .in_valid  (pass_in_valid),
    .in_data   (pass_in_data),
    .out_valid (pass_out_valid),
    .out_data  (pass_out_data)
  );

endmodule
