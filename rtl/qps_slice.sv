module qps_slice #(
  parameter int SORT_KEYS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   module_id,
  input  logic         up_valid,
  input  logic [31:0]  up_meta,
  input  logic [255:0] up_data,
  output logic [7:0]   up_stall,
  output logic         dn_valid,
  output logic [31:0]  dn_meta,
  output logic [255:0] dn_data,
  input  logic [7:0]   dn_stall,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // boundary registers
  logic         reset_capture;
  logic         reset;
  logic [1:0]   module_capture;
  logic         input_valid;
  logic [31:0]  input_meta;
  logic [255:0] input_data;
  logic [7:0]   stall_capture;

  always_ff @(posedge clk) begin
    reset_capture <= rst_n;
    module_capture <= module_id;
    input_meta <= up_meta;
    input_data <= up_data;
    stall_capture <= dn_stall;
  end

  assign reset = !reset_capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= up_valid;
    end
  end

  // lead and setup stages
  logic         setup_valid;
  logic         setup_hit;
  logic         setup_ctrl;
  logic         setup_mask;
  logic         setup_low;
  logic         setup_high;
  logic [31:0]  setup_meta;
  logic [255:0] setup_data;

  qps_setup_decoder decoder (
    .clk            (clk),
    .reset          (reset),
    .module_id      (module_capture),
    .valid_in       (input_valid),
    .meta_in        (input_meta),
    .data_in        (input_data),
    .valid_out      (setup_valid),
    .setup_out      (setup_hit),
    .ctrl_write_out (setup_ctrl),
    .mask_write_out (setup_mask),
    .low_write_out  (setup_low),
    .high_write_out (setup_high),
    .meta_out       (setup_meta),
    .data_out       (setup_data)
  );

  // filter stages
  logic         filter_valid;
  logic         filter_setup;
  logic         filter_ctrl;
  logic [31:0]  filter_meta;
  logic [255:0] filter_data;

  qps_range_filter filter (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .valid_in       (setup_valid),
    .setup_in       (setup_hit),
    .ctrl_write_in  (setup_ctrl),
    .mask_write_in  (setup_mask),
    .low_write_in   (setup_low),
    .high_write_in  (setup_high),
    .meta_in        (setup_meta),
    .data_in        (setup_data),
    .valid_out      (filter_valid),
    .setup_out      (filter_setup),
    .ctrl_write_out (filter_ctrl),
    .meta_out       (filter_meta),
    .data_out       (filter_data)
  );

  // sort enables, read and written in the first sort cycle
  logic [7:0]   filter_stream;
  logic [7:0]   sort_enable;
  logic         sort_active;

  assign filter_stream = 8'd1 << filter_meta[2:0];
  assign sort_active = filter_valid && filter_meta[12:11] == 2'd1 && !filter_meta[16] && !filter_meta[13] && (filter_stream & sort_enable) != 8'd0;

  for (genvar s = 0; s < 8; s++) begin : sort_control
    logic enable_clock;
    logic enable_bit;

    qps_clock_gate enable_gate (
      .clk         (clk),
      .enable      (reset || (filter_valid && filter_setup && filter_ctrl && filter_stream[s])),
      .test_enable (scan_en),
      .gated_clk   (enable_clock)
    );

    always_ff @(posedge enable_clock) begin
      enable_bit <= !reset && filter_data[1];
    end

    assign sort_enable[s] = enable_bit;
  end

  // sort stages
  logic         first_valid;
  logic         first_setup;
  logic         first_ctrl;
  logic [31:0]  first_meta;
  logic         second_valid;
  logic         second_setup;
  logic         second_ctrl;
  logic [31:0]  second_meta;
  logic [255:0] sorted_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      first_setup <= 1'b0;
      second_valid <= 1'b0;
      second_setup <= 1'b0;
    end else begin
      first_valid <= filter_valid;
      first_setup <= filter_setup;
      second_valid <= first_valid;
      second_setup <= first_setup;
    end
  end

  always_ff @(posedge clk) begin
    first_ctrl <= filter_ctrl;
    first_meta <= filter_meta;
    second_ctrl <= first_ctrl;
    second_meta <= first_meta;
  end

  qps_sort_network #(
    .SORT_KEYS (SORT_KEYS)
  ) sorter (
    .clk      (clk),
    .enable   (sort_active),
    .data_in  (filter_data),
    .data_out (sorted_data)
  );

  // aggregate stage
  logic         aggregate_live;
  logic [7:0]   aggregate_stream;
  logic [31:0]  aggregate_meta;
  logic [255:0] aggregate_data;

  qps_aggregator aggregator (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .module_id     (module_capture),
    .valid_in      (second_valid),
    .setup_in      (second_setup),
    .ctrl_write_in (second_ctrl),
    .meta_in       (second_meta),
    .data_in       (sorted_data),
    .live_out      (aggregate_live),
    .stream_out    (aggregate_stream),
    .meta_out      (aggregate_meta),
    .data_out      (aggregate_data)
  );

  // output stage
  qps_stall_buffer stall_buffer (
    .clk           (clk),
    .reset         (reset),
    .arrive_live   (aggregate_live),
    .arrive_stream (aggregate_stream),
    .arrive_meta   (aggregate_meta),
    .arrive_data   (aggregate_data),
    .dn_stall      (stall_capture),
    .dn_valid      (dn_valid),
    .dn_meta       (dn_meta),
    .dn_data       (dn_data),
    .up_stall      (up_stall)
  );

  // chains are stitched in the flow
  assign scan_out = 8'd0;

`ifndef SYNTHESIS
  // upstream stop rule
  logic up_live;

  assign up_live = up_valid && !(up_meta[12:11] == 2'd0 && !up_meta[15] && !up_meta[14] && !up_meta[13]);

  // The stall history is arbitrary until the first reset, so the check
  // starts with it.
  logic checks_live = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_live <= 1'b1;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : stop_rule
    assert property (@(posedge clk) disable iff (reset || !checks_live)
      !(up_live && up_meta[2:0] == 3'(s) && $past(up_stall[s], 4)));
  end
`endif

endmodule
