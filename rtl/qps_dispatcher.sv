module qps_dispatcher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   ready,
  output logic         read_valid,
  output logic [2:0]   read_stream,
  input  logic [31:0]  read_meta,
  input  logic [255:0] read_data,
  output logic         taken_valid,
  output logic [2:0]   taken_stream,
  input  logic [7:0]   up_stall,
  output logic         up_valid,
  output logic [31:0]  up_meta,
  output logic [255:0] up_data
);

  // stall registers
  logic [7:0] slice_stall;
  logic [7:0] slice_stall_late;
  logic [7:0] held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_stall <= '0;
      slice_stall_late <= '0;
    end else begin
      slice_stall <= up_stall;
      slice_stall_late <= slice_stall;
    end
  end

  // a chunk reaches slice 0 two cycles after its choice, so the two latest
  // samples of up_stall cover cycles m-3 and m-4 of its metadata cycle m.
  assign held = slice_stall | slice_stall_late;

  // round robin
  logic [7:0] eligible;
  logic [7:0] passed;
  logic [7:0] claim;
  logic [7:0] priority_mask;
  logic [7:0] claim_upper;
  logic [7:0] eligible_upper;
  logic [7:0] chosen;
  logic [7:0] below;
  logic [7:0] scanned;
  logic [7:0] priority_next;

  // A stream whose turn came while slice 0 held it claims the next slot it can
  // take. Without the claim, a stream held in a fixed phase of the rotation can
  // miss its turn every time. A claimed slot leaves the pointer where it was,
  // so a stream regains a claim only when the pointer passes it again, and
  // streams with no claim still get their turns however often others are held.
  // The four candidate sets are searched side by side and the first that is
  // not empty wins, which keeps the choice off a chain of muxes into the
  // queue's read address.
  logic claimed;

  assign eligible = ready & ~held;
  assign claim = eligible & passed;
  assign claim_upper = claim & priority_mask;
  assign eligible_upper = eligible & priority_mask;
  assign claimed = claim != 8'd0;
  assign chosen = (claim_upper != 8'd0) ? claim_upper & (~claim_upper + 8'd1) :
                  claimed ? claim & (~claim + 8'd1) :
                  (eligible_upper != 8'd0) ? eligible_upper & (~eligible_upper + 8'd1) :
                  eligible & (~eligible + 8'd1);
  assign below = chosen - 8'd1;
  assign scanned = ((chosen & priority_mask) != 8'd0) ? (priority_mask & below) : (priority_mask | below);

  assign read_valid = chosen != 8'd0;
  assign read_stream[0] = chosen[1] | chosen[3] | chosen[5] | chosen[7];
  assign read_stream[1] = chosen[2] | chosen[3] | chosen[6] | chosen[7];
  assign read_stream[2] = chosen[4] | chosen[5] | chosen[6] | chosen[7];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      priority_next[s] = (chosen & ((8'd1 << s) - 8'd1)) != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
      passed <= '0;
    end else if (claimed) begin
      passed <= passed & ~chosen;
    end else if (read_valid) begin
      priority_mask <= priority_next;
      passed <= passed | (scanned & ready & held);
    end
  end

  // read pipeline
  logic [255:0] data_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      up_valid <= 1'b0;
    end else begin
      taken_valid <= read_valid;
      up_valid <= taken_valid;
    end
  end

  always_ff @(posedge clk) begin
    taken_stream <= read_stream;
    up_meta <= taken_valid ? read_meta : 32'd0;
    data_stage <= read_data;
    up_data <= data_stage;
  end

endmodule
