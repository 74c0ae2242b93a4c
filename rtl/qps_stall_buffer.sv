module qps_stall_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         arrive_live,
  input  logic [7:0]   arrive_stream,
  input  logic [31:0]  arrive_meta,
  input  logic [255:0] arrive_data,
  input  logic [7:0]   dn_stall,
  output logic         dn_valid,
  output logic [31:0]  dn_meta,
  output logic [255:0] dn_data,
  output logic [7:0]   up_stall
);

  // per-stream store state
  logic [7:0][4:0]  backlog;
  logic [7:0][3:0]  read_slot;
  logic [7:0][3:0]  write_slot;
  logic [7:0][31:0] head;
  logic [7:0]       round_mask;

  // capture registers
  logic             capture_valid;
  logic [6:0]       capture_address;
  logic [31:0]      capture_meta;
  logic [255:0]     capture_data;
  logic [7:0]       last_capture;

  // reads in flight
  logic [7:0]       pending_stream;
  logic             send_memory;
  logic             send_bypass;
  logic [255:0]     read_data;
  logic [63:0]      read_word;
  logic [31:0]      read_meta;

  // slot decision
  logic [7:0]       stall_last;
  logic [7:0]       stall_before;
  logic [7:0]       blocked;
  logic [7:0]       occupied;
  logic [7:0]       single;
  logic [7:0]       double;
  logic [7:0]       hold;
  logic [7:0]       ready;
  logic [7:0]       passed;
  logic [7:0]       claim;
  logic [7:0]       claim_upper;
  logic [7:0]       ready_upper;
  logic             claimed;
  logic [7:0]       pick;
  logic [7:0]       scanned;
  logic [7:0]       leave;
  logic             capture;
  logic             swap;
  logic             read;
  logic             pass;
  logic             bypass;
  logic             from_arrival;
  logic             from_capture;
  logic             from_memory;
  logic             empty_capture;
  logic [2:0]       arrive_index;
  logic [2:0]       leave_index;
  logic [3:0]       arrive_slot;
  logic [3:0]       leave_slot;
  logic [3:0]       next_slot;
  logic [31:0]      head_select;
  logic [31:0]      leave_meta;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      occupied[s] = backlog[s] != 5'd0;
      single[s] = backlog[s] == 5'd1;
      double[s] = backlog[s] == 5'd2;
    end
  end

  // a chunk may leave only if its stall was low four cycles before it reaches
  // the port, so a stall seen in any of the last three captures blocks the stream
  always_ff @(posedge clk) begin
    if (reset) begin
      stall_last <= '1;
      stall_before <= '1;
    end else begin
      stall_last <= dn_stall;
      stall_before <= stall_last;
    end
  end

  assign blocked = dn_stall | stall_last | stall_before;
  assign hold = blocked | occupied;
  assign ready = occupied & ~blocked;

  // While any stream is ready, every slot carries a stored chunk and the
  // arriving chunk is stored in its place, so a stream that is free to leave
  // for only a few cycles at a time needs no free slot in exactly those cycles.
  assign read = ready != 8'd0;
  assign capture = arrive_live && ((arrive_stream & hold) != 8'd0 || read);
  assign pass = arrive_live && !capture;

  // round robin with claims
  // A stream that the pointer passes while it is blocked with chunks stored
  // claims the next cycle in which it is ready. A claimed pick leaves the
  // pointer where it was, so claims cannot starve the streams without one.
  assign claim = ready & passed;
  assign claim_upper = claim & round_mask;
  assign ready_upper = ready & round_mask;
  assign claimed = claim != 8'd0;
  assign pick = (claim_upper != 8'd0) ? claim_upper & (~claim_upper + 8'd1) :
                claimed ? claim & (~claim + 8'd1) :
                (ready_upper != 8'd0) ? ready_upper & (~ready_upper + 8'd1) :
                ready & (~ready + 8'd1);
  assign scanned = ((pick & round_mask) != 8'd0) ? (round_mask & (pick - 8'd1)) : (round_mask | (pick - 8'd1));

  assign leave = pick;
  assign swap = capture && (arrive_stream & leave) != 8'd0;

  always_comb begin
    arrive_index = 3'd0;
    leave_index = 3'd0;
    arrive_slot = 4'd0;
    leave_slot = 4'd0;
    head_select = 32'd0;
    for (int s = 0; s < 8; s++) begin
      if (arrive_stream[s]) begin
        arrive_index = arrive_index | 3'(s);
        arrive_slot = arrive_slot | write_slot[s];
      end
      if (leave[s]) begin
        leave_index = leave_index | 3'(s);
        leave_slot = leave_slot | read_slot[s];
        head_select = head_select | head[s];
      end
    end
  end

  assign next_slot = leave_slot + 4'd1;
  assign leave_meta = ((leave & pending_stream) != 8'd0) ? read_meta : head_select;

  // where the next head comes from
  assign bypass = (leave & single & last_capture) != 8'd0;
  assign from_arrival = swap && (leave & single) != 8'd0;
  assign from_capture = (leave & double & last_capture) != 8'd0;
  assign from_memory = read && (leave & ~single & ~(double & last_capture)) != 8'd0;
  assign empty_capture = capture && (arrive_stream & occupied) == 8'd0;

  // counters and pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      backlog <= '0;
      read_slot <= '0;
      write_slot <= '0;
      round_mask <= '1;
      passed <= '0;
      pending_stream <= '0;
      last_capture <= '0;
      capture_valid <= 1'b0;
      send_memory <= 1'b0;
      send_bypass <= 1'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (capture && arrive_stream[s] && !leave[s]) begin
          backlog[s] <= backlog[s] + 5'd1;
        end
        if (leave[s] && !(capture && arrive_stream[s])) begin
          backlog[s] <= backlog[s] - 5'd1;
        end
        if (capture && arrive_stream[s]) begin
          write_slot[s] <= write_slot[s] + 4'd1;
        end
        if (leave[s]) begin
          read_slot[s] <= read_slot[s] + 4'd1;
        end
      end
      if (claimed) begin
        passed <= passed & ~pick;
      end else if (read) begin
        round_mask <= ~(pick | (pick - 8'd1));
        passed <= passed | (scanned & occupied & blocked);
      end
      pending_stream <= from_memory ? leave : 8'd0;
      last_capture <= capture ? arrive_stream : 8'd0;
      capture_valid <= capture;
      send_memory <= read && !bypass;
      send_bypass <= read && bypass;
    end
  end

  always_ff @(posedge clk) begin
    capture_address <= {arrive_index, arrive_slot};
    capture_meta <= arrive_meta;
    capture_data <= arrive_data;
  end

  // head registers
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (leave[s] && from_arrival) begin
        head[s] <= arrive_meta;
      end else if (leave[s] && from_capture) begin
        head[s] <= capture_meta;
      end else if (arrive_stream[s] && empty_capture) begin
        head[s] <= arrive_meta;
      end else if (pending_stream[s]) begin
        head[s] <= read_meta;
      end
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      dn_valid <= 1'b0;
      dn_meta <= 32'd0;
      up_stall <= '1;
    end else begin
      dn_valid <= pass || read;
      if (pass) begin
        dn_meta <= arrive_meta;
      end else if (read) begin
        dn_meta <= leave_meta;
      end else begin
        dn_meta <= 32'd0;
      end
      up_stall <= dn_stall | (occupied & ~single);
    end
  end

  always_ff @(posedge clk) begin
    if (send_memory) begin
      dn_data <= read_data;
    end else if (send_bypass) begin
      dn_data <= capture_data;
    end else begin
      dn_data <= arrive_data;
    end
  end

  // store macros
  for (genvar m = 0; m < 4; m++) begin : data_store
    qps_tpram store (
      .clk   (clk),
      .ren   (read && !bypass),
      .raddr ({leave_index, leave_slot}),
      .rdata (read_data[64*m +: 64]),
      .wen   (capture_valid),
      .waddr (capture_address),
      .wdata (arrive_data[64*m +: 64])
    );
  end

  qps_tpram meta_store (
    .clk   (clk),
    .ren   (from_memory),
    .raddr ({leave_index, next_slot}),
    .rdata (read_word),
    .wen   (capture_valid),
    .waddr (capture_address),
    .wdata ({32'd0, capture_meta})
  );

  assign read_meta = read_word[31:0];

`ifndef SYNTHESIS
  // Store state is arbitrary until the first reset, so the check starts
  // with it.
  logic checks_live = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_live <= 1'b1;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : depth_check
    assert property (@(posedge clk) disable iff (reset || !checks_live) backlog[s] <= 5'd16);
  end
`endif

endmodule
