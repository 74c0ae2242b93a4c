// Lead-cycle results inside each slice, checked at the edge that brings the
// chunk's data into the stage. The names exist only in the RTL, so this file
// is built into the lead-cycle runs of the RTL alone.
module qps_lead_cycle_checks
  import qps_ref_pkg::*;
(
  input logic       clk,
  input logic       reset,
  input logic       up_valid,
  input logic [31:0] up_meta,
  input logic [7:0] dn_stall,
  input logic       free_result,
  input logic [7:0] stream_result,
  input logic       stall_result,
  input logic       arrive_live,
  input logic [7:0] arrive_stream,
  input logic [7:0] occupied,
  input logic [7:0] ready,
  input logic [7:0] leave
);

  // start after the first reset and once every history below is filled
  logic [3:0] warm = '0;
  logic       checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      warm <= 4'd1;
    end else if (warm != 4'd0 && warm != 4'd15) begin
      warm <= warm + 4'd1;
    end
  end

  assign checking = warm == 4'd15;

  // no reset in the last five cycles
  logic [4:0] reset_history = '1;
  logic       settled;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[3:0], reset};
  end

  assign settled = reset_history == 5'd0;

  // dn_stall of the last three cycles, as the output stage holds it
  logic [2:0][7:0] stall_history;
  logic [7:0]      blocked;

  always_ff @(posedge clk) begin
    stall_history <= {stall_history[1:0], dn_stall};
  end

  assign blocked = stall_history[0] | stall_history[1] | stall_history[2];

  logic live_in;
  logic lookup_hit;

  assign live_in = up_valid && !is_free(up_meta);
  assign lookup_hit = arrive_live && ((arrive_stream & (occupied | blocked)) != 8'd0 || (occupied & ~blocked) != 8'd0);

  // free test: metadata on up_meta in cycle m, data into input_data at edge m + 1
  lead_free_test: assert property (@(posedge clk) disable iff (!checking)
    settled |-> free_result == $past(live_in, 2))
    else $error("lead cycle: free test %b, metadata %08h two cycles before, valid %b",
                free_result, $past(up_meta, 2), $past(up_valid, 2));

  // stream decode: data into the aggregator at edge m + 8
  lead_stream_decode: assert property (@(posedge clk) disable iff (!checking)
    $past(up_valid, 9) |-> stream_result == 8'd1 << $past(up_meta[2:0], 9))
    else $error("lead cycle: stream decode %08b, metadata %08h nine cycles before",
                stream_result, $past(up_meta, 9));

  // stall lookup: data into the output stage at edge m + 9
  lead_stall_lookup: assert property (@(posedge clk) disable iff (!checking)
    settled |-> stall_result == $past(lookup_hit))
    else $error("lead cycle: stall lookup %b, live %b, stream %08b, occupied %08b, stalled %08b the cycle before",
                stall_result, $past(arrive_live), $past(arrive_stream), $past(occupied), $past(blocked));

  // store round robin: a ready stream leaves within 15 cycles in a row in
  // which it is ready
  logic [7:0][3:0] ready_wait = '0;
  longint          ready_waits = 0;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (reset || !ready[s] || leave[s]) begin
        ready_wait[s] <= 4'd0;
      end else if (ready_wait[s] != 4'd15) begin
        ready_wait[s] <= ready_wait[s] + 4'd1;
      end
    end
    if (checking && (ready & ~leave) != 8'd0) ready_waits <= ready_waits + 1;
  end

  for (genvar s = 0; s < 8; s++) begin : store_wait
    lead_store_wait: assert property (@(posedge clk) disable iff (!checking || reset) ready_wait[s] < 4'd15)
      else $error("store round robin: stream %0d ready for 15 cycles without leaving", s);
  end

  // transfers checked, printed so that a run which checks nothing shows
  longint free_tests = 0;
  longint stream_decodes = 0;
  longint lookups = 0;
  longint holds = 0;

  always_ff @(posedge clk) begin
    if (checking && settled) begin
      free_tests <= free_tests + longint'($past(up_valid, 2));
      lookups <= lookups + longint'($past(arrive_live));
      holds <= holds + longint'($past(lookup_hit));
    end
    if (checking) begin
      stream_decodes <= stream_decodes + longint'($past(up_valid, 9));
    end
  end

  final begin
    $display("LEAD %m: %0d free tests, %0d stream decodes, %0d stall lookups (%0d held), %0d ready waits",
             free_tests, stream_decodes, lookups, holds, ready_waits);
  end

endmodule

bind qps_slice qps_lead_cycle_checks lead_cycle_checks (
  .clk           (clk),
  .reset         (reset),
  .up_valid      (up_valid),
  .up_meta       (up_meta),
  .dn_stall      (dn_stall),
  .free_result   (decoder.lead_valid),
  .stream_result (aggregator.stream),
  .stall_result  (stall_buffer.capture_valid),
  .arrive_live   (stall_buffer.arrive_live),
  .arrive_stream (stall_buffer.arrive_stream),
  .occupied      (stall_buffer.occupied),
  .ready         (stall_buffer.ready),
  .leave         (stall_buffer.leave)
);

// dispatcher round robin: an eligible stream takes a slot within 15 cycles in
// a row in which it is eligible
module qps_dispatch_checks (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] eligible,
  input logic [7:0] chosen
);

  logic [7:0][3:0] eligible_wait = '0;
  logic            checking = 1'b0;
  longint          eligible_waits = 0;

  always_ff @(posedge clk) begin
    if (!rst_n) checking <= 1'b1;
    for (int s = 0; s < 8; s++) begin
      if (!rst_n || !eligible[s] || chosen[s]) begin
        eligible_wait[s] <= 4'd0;
      end else if (eligible_wait[s] != 4'd15) begin
        eligible_wait[s] <= eligible_wait[s] + 4'd1;
      end
    end
    if (checking && rst_n && (eligible & ~chosen) != 8'd0) eligible_waits <= eligible_waits + 1;
  end

  for (genvar s = 0; s < 8; s++) begin : dispatch_wait
    lead_dispatch_wait: assert property (@(posedge clk) disable iff (!checking || !rst_n) eligible_wait[s] < 4'd15)
      else $error("dispatcher round robin: stream %0d eligible for 15 cycles without a slot", s);
  end

  final begin
    $display("LEAD %m: %0d eligible waits", eligible_waits);
  end

endmodule

bind qps_dispatcher qps_dispatch_checks dispatch_checks (
  .clk      (clk),
  .rst_n    (rst_n),
  .eligible (eligible),
  .chosen   (chosen)
);
