module qps_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axis_tvalid,
  input  logic [31:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic [255:0] s_axis_tdata,
  output logic [7:0]   dma_stall,
  output logic         m_axis_tvalid,
  output logic [31:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic [255:0] m_axis_tdata,
  input  logic [7:0]   wr_stall,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // reset
  logic sync_rst_n;

  qps_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  // ingress and queue
  logic         write_valid;
  logic [31:0]  write_meta;
  logic [255:0] write_data;
  logic         read_valid;
  logic [2:0]   read_stream;
  logic [31:0]  read_meta;
  logic [255:0] read_data;
  logic [7:0]   ready;
  logic         taken_valid;
  logic [2:0]   taken_stream;

  qps_ingress u_ingress (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdata  (s_axis_tdata),
    .dma_stall     (dma_stall),
    .taken_valid   (taken_valid),
    .taken_stream  (taken_stream),
    .write_valid   (write_valid),
    .write_meta    (write_meta),
    .write_data    (write_data)
  );

  qps_ingress_queue u_ingress_queue (
    .clk         (clk),
    .rst_n       (sync_rst_n),
    .write_valid (write_valid),
    .write_meta  (write_meta),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_stream (read_stream),
    .read_meta   (read_meta),
    .read_data   (read_data),
    .ready       (ready)
  );

  // chain links, link k feeds slice k and link 4 feeds the egress
  logic [4:0]        link_valid;
  logic [4:0][31:0]  link_meta;
  logic [4:0][255:0] link_data;
  logic [3:0][7:0]   link_stall;

  qps_dispatcher u_dispatcher (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .ready        (ready),
    .read_valid   (read_valid),
    .read_stream  (read_stream),
    .read_meta    (read_meta),
    .read_data    (read_data),
    .taken_valid  (taken_valid),
    .taken_stream (taken_stream),
    .up_stall     (link_stall[0]),
    .up_valid     (link_valid[0]),
    .up_meta      (link_meta[0]),
    .up_data      (link_data[0])
  );

  // slices
  logic [7:0] scan_link_low;
  logic [7:0] scan_link_high;

  qps_slice u_slice0 (
    .clk       (clk),
    .rst_n     (sync_rst_n),
    .module_id (2'd0),
    .up_valid  (link_valid[0]),
    .up_meta   (link_meta[0]),
    .up_data   (link_data[0]),
    .up_stall  (link_stall[0]),
    .dn_valid  (link_valid[1]),
    .dn_meta   (link_meta[1]),
    .dn_data   (link_data[1]),
    .dn_stall  (link_stall[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:0]),
    .scan_out  (scan_link_low)
  );

  qps_slice u_slice1 (
    .clk       (clk),
    .rst_n     (sync_rst_n),
    .module_id (2'd1),
    .up_valid  (link_valid[1]),
    .up_meta   (link_meta[1]),
    .up_data   (link_data[1]),
    .up_stall  (link_stall[1]),
    .dn_valid  (link_valid[2]),
    .dn_meta   (link_meta[2]),
    .dn_data   (link_data[2]),
    .dn_stall  (link_stall[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_link_low),
    .scan_out  (scan_out[7:0])
  );

  qps_slice u_slice2 (
    .clk       (clk),
    .rst_n     (sync_rst_n),
    .module_id (2'd2),
    .up_valid  (link_valid[2]),
    .up_meta   (link_meta[2]),
    .up_data   (link_data[2]),
    .up_stall  (link_stall[2]),
    .dn_valid  (link_valid[3]),
    .dn_meta   (link_meta[3]),
    .dn_data   (link_data[3]),
    .dn_stall  (link_stall[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:8]),
    .scan_out  (scan_link_high)
  );

  // wr_stall goes straight into the dn_stall register of the last slice
  qps_slice u_slice3 (
    .clk       (clk),
    .rst_n     (sync_rst_n),
    .module_id (2'd3),
    .up_valid  (link_valid[3]),
    .up_meta   (link_meta[3]),
    .up_data   (link_data[3]),
    .up_stall  (link_stall[3]),
    .dn_valid  (link_valid[4]),
    .dn_meta   (link_meta[4]),
    .dn_data   (link_data[4]),
    .dn_stall  (wr_stall),
    .scan_en   (scan_en),
    .scan_in   (scan_link_high),
    .scan_out  (scan_out[15:8])
  );

  // egress
  qps_egress u_egress (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .dn_valid      (link_valid[4]),
    .dn_meta       (link_meta[4]),
    .dn_data       (link_data[4]),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdata  (m_axis_tdata)
  );

endmodule
