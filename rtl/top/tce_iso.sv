// Partition output clamps

module tce_iso (
  input  logic              clamp,
  input  logic              clamp_n,
  input  logic [3:0]        port_clamp_n,

  // Partition outputs
  input  logic [3:0][7:0]   part_smem_valid,
  input  logic [3:0][1:0]   part_smem_group,
  input  logic [3:0][79:0]  part_smem_row,
  input  logic [3:0][255:0] part_smem_data,
  input  logic [3:0][31:0]  part_smem_strb,
  input  logic [3:0]        part_cmt_valid,
  input  logic [3:0][3:0]   part_cmt_bar,
  input  logic [3:0][5:0]   part_cmt_bytes,
  input  logic [3:0]        part_cmt_err,
  input  logic [3:0]        part_crd_valid,
  input  logic [3:0]        part_bist_done,
  input  logic [3:0]        part_bist_fail,
  input  logic [3:0][5:0]   part_scan_out,

  // Clamped copies
  output logic [3:0][7:0]   smem_valid,
  output logic [3:0][1:0]   smem_group,
  output logic [3:0][79:0]  smem_row,
  output logic [3:0][255:0] smem_data,
  output logic [3:0][31:0]  smem_strb,
  output logic [3:0]        cmt_valid,
  output logic [3:0][3:0]   cmt_bar,
  output logic [3:0][5:0]   cmt_bytes,
  output logic [3:0]        cmt_err,
  output logic [3:0]        crd_valid,
  output logic [3:0]        bist_done,
  output logic [3:0]        bist_fail,
  output logic [3:0][5:0]   scan_out
);

  localparam int PORT_BITS   = 8 + 2 + 80 + 256 + 32;
  localparam int REPORT_BITS = 1 + 4 + 6 + 1 + 1 + 1 + 6;

  for (genvar p = 0; p < 4; p++) begin : g_part
    logic [PORT_BITS-1:0]   port_in;
    logic [PORT_BITS-1:0]   port_out;
    logic [REPORT_BITS-1:0] report_in;
    logic [REPORT_BITS-1:0] report_out;

    assign port_in = {
      part_smem_strb[p],
      part_smem_data[p],
      part_smem_row[p],
      part_smem_group[p],
      part_smem_valid[p]
    };

    assign report_in = {
      part_scan_out[p],
      part_bist_done[p],
      part_crd_valid[p],
      part_cmt_err[p],
      part_cmt_bytes[p],
      part_cmt_bar[p],
      part_cmt_valid[p]
    };

    // Clamp the shared-memory port to 0
    for (genvar i = 0; i < PORT_BITS; i++) begin : g_port
      tce_iso_and u_clamp (
        .in    (port_in[i]),
        .iso_n (port_clamp_n[p]),
        .out   (port_out[i])
      );
    end

    // Clamp the reports to 0
    for (genvar i = 0; i < REPORT_BITS; i++) begin : g_report
      tce_iso_and u_clamp (
        .in    (report_in[i]),
        .iso_n (clamp_n),
        .out   (report_out[i])
      );
    end

    // Clamp the test result to fail
    tce_iso_or u_fail (
      .in  (part_bist_fail[p]),
      .iso (clamp),
      .out (bist_fail[p])
    );

    assign {
      smem_strb[p],
      smem_data[p],
      smem_row[p],
      smem_group[p],
      smem_valid[p]
    } = port_out;

    assign {
      scan_out[p],
      bist_done[p],
      crd_valid[p],
      cmt_err[p],
      cmt_bytes[p],
      cmt_bar[p],
      cmt_valid[p]
    } = report_out;
  end

endmodule
