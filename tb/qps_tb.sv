module qps_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import qps_ref_pkg::*;

  localparam longint NEVER = 64'h4000_0000_0000_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic [31:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [7:0] dma_stall;
  logic m_axis_tvalid;
  logic [31:0] m_axis_tuser;
  logic m_axis_tlast;
  logic [255:0] m_axis_tdata;
  logic [7:0] wr_stall = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  qps_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdata(s_axis_tdata),
    .dma_stall(dma_stall),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .wr_stall(wr_stall),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct {
    logic [31:0] tuser;
    logic tlast;
    logic [255:0] data;
  } item_t;

  typedef struct {
    chunk_t chunk;
    longint sent;
  } expect_t;

  typedef struct {
    item_t item;
    longint cycle;
    bit feed;
  } inject_t;

  real period_ns = 1.0;

  class traffic_bench;

    string test_name;
    int seed;
    longint cycle_limit = 20000;

    qps_ref_model model;
    item_t dma_queue [STREAMS][$];
    expect_t expected [STREAMS][$];
    bit leaves [STREAMS][$];
    inject_t injections [$];
    logic [7:0] chunk_counter [STREAMS];
    bit round_robin = 0;
    int noise_percent = 0;
    logic [31:0] special_values [$];

    // clocked state of the engine
    longint cycle = 0;
    logic [7:0] dma_history [16];
    logic [7:0] wr_history [16];
    bit data_pending = 0;
    logic [255:0] data_next;
    int pointer = 0;
    bit outputs_known = 0;

    // reset edges, each the first rising edge after rst_n changed
    longint reset_fall = 1;
    longint reset_rise = NEVER;

    // statistics
    int errors = 0;
    longint sent_count = 0;
    longint out_count = 0;
    longint dma_idle = 0;
    longint stream_out [STREAMS];
    longint last_out_cycle [STREAMS];
    longint last_progress = 0;
    logic [7:0] dma_stall_seen = '0;
    bit watch_waits = 0;
    longint wait_run [STREAMS];
    longint wait_longest [STREAMS];
    longint latency_min = NEVER;
    longint latency_max = 0;
    int first_accepted_seen = 0;

    // classes of chunk seen at m_axis
    int seen_headers = 0;
    int seen_payloads = 0;
    int seen_filtered = 0;
    int seen_closings = 0;
    int seen_footers [SLICES];
    int seen_flushes [8];

    function void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      if (errors >= 20) begin
        $display("BENCH FAIL stopped after %0d errors", errors);
        $finish;
      end
    endfunction

    // a run must show the cases it is named for
    function void require(bit condition, string message);
      if (!condition) fail($sformatf("run did not reach its case: %s", message));
    endfunction

    function void finish_run();
      $display("FIGURE cycles %0d", cycle);
      $display("%s: %0d chunks sent, %0d received, latency %0d to %0d cycles", test_name, sent_count,
               out_count, latency_min, latency_max);
      $display("seen: %0d headers, %0d payload, %0d filtered last, %0d closing, footers %0d %0d %0d %0d, flushes %0d %0d %0d %0d %0d",
               seen_headers, seen_payloads, seen_filtered, seen_closings, seen_footers[0], seen_footers[1],
               seen_footers[2], seen_footers[3], seen_flushes[0], seen_flushes[1], seen_flushes[2],
               seen_flushes[3], seen_flushes[4]);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    endfunction

    function string show(chunk_t chunk);
      return $sformatf("meta %08h data %064h", chunk.meta, chunk.data);
    endfunction

    // outputs sampled at a rising edge
    function void sample();
      expect_t front;
      int s;

      cycle++;
      dma_history[cycle % 16] = dma_stall;
      wr_history[cycle % 16] = wr_stall;
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
        finish_run();
      end
      if (cycle - last_progress > 3000) begin
        fail("watchdog: no chunk sent or received for 3000 cycles");
        finish_run();
      end

      if (cycle == reset_fall + 3) begin
        for (int t = 0; t < STREAMS; t++) begin
          expected[t].delete();
          leaves[t].delete();
        end
        model.reset();
        outputs_known = 1;
      end

      // the top is in reset from its third edge after rst_n falls to the third after it rises
      if (cycle >= reset_fall + 3 && cycle <= reset_rise + 2) begin
        if (dma_stall !== 8'hFF) fail($sformatf("dma_stall %02h in reset", dma_stall));
        if (m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0 || m_axis_tuser !== '0)
          fail($sformatf("m_axis in reset: tvalid %b tlast %b tuser %08h", m_axis_tvalid, m_axis_tlast, m_axis_tuser));
        return;
      end
      if (!outputs_known) return;

      dma_stall_seen |= dma_stall;
      check_dma_stall();
      if (watch_waits) count_waits();
      if (m_axis_tvalid !== 1'b1) return;

      s = m_axis_tuser[2:0];
      out_count++;
      stream_out[s]++;
      last_out_cycle[s] = cycle;
      last_progress = cycle;

      if (m_axis_tlast !== m_axis_tuser[15]) fail($sformatf("m_axis_tlast %b against tuser %08h", m_axis_tlast, m_axis_tuser));
      if (is_free(m_axis_tuser)) fail($sformatf("free chunk at m_axis, tuser %08h", m_axis_tuser));
      if (wr_history[(cycle - 4) % 16][s]) fail($sformatf("stream %0d at m_axis 4 cycles after wr_stall", s));

      if (expected[s].size() == 0) begin
        fail($sformatf("stream %0d: unexpected chunk, meta %08h data %064h", s, m_axis_tuser, m_axis_tdata));
        return;
      end
      front = expected[s].pop_front();
      retire(s);
      if (m_axis_tuser !== front.chunk.meta || m_axis_tdata !== front.chunk.data) begin
        fail($sformatf("stream %0d: expected %s", s, show(front.chunk)));
        $display("  seen     meta %08h data %064h", m_axis_tuser, m_axis_tdata);
      end
      if (is_header(front.chunk.meta)) seen_headers++;
      else if (is_payload(front.chunk.meta)) seen_payloads++;
      else if (is_filtered_last(front.chunk.meta)) seen_filtered++;
      else if (is_closing(front.chunk.meta)) seen_closings++;
      else if (is_flush(front.chunk.meta)) seen_flushes[front.chunk.meta[19:17]]++;
      else seen_footers[front.chunk.data[181:180]]++;
      if (front.sent == reset_rise + 2) first_accepted_seen++;
      if (cycle - front.sent < latency_min) latency_min = cycle - front.sent;
      if (cycle - front.sent > latency_max) latency_max = cycle - front.sent;
    endfunction

    // A chunk counts as outstanding from its metadata cycle until it, or a younger chunk of its stream,
    // leaves at m_axis. That is never less than the ingress count, which drops a chunk once the
    // dispatcher has read it, so dma_stall may only be high after 10 or more were outstanding.
    function void check_dma_stall();
      for (int t = 0; t < STREAMS; t++) begin
        if (dma_stall[t] !== 1'b0 && leaves[t].size() < 10)
          fail($sformatf("dma_stall[%0d] high with %0d chunks of the stream outstanding", t, leaves[t].size()));
      end
    endfunction

    // cycles in a row in which a stream has chunks outstanding and none of them leaves
    function void count_waits();
      for (int t = 0; t < STREAMS; t++) begin
        if (expected[t].size() == 0 || (m_axis_tvalid === 1'b1 && m_axis_tuser[2:0] == 3'(t))) wait_run[t] = 0;
        else wait_run[t]++;
        if (wait_run[t] > wait_longest[t]) wait_longest[t] = wait_run[t];
      end
    endfunction

    function void retire(int s);
      bit output_chunk;
      output_chunk = 0;
      while (leaves[s].size() > 0 && !output_chunk) output_chunk = leaves[s].pop_front();
    endfunction

    function logic [255:0] random_data();
      for (int w = 0; w < 8; w++) random_data[32*w +: 32] = $urandom;
    endfunction

    // the DMA engine's next metadata, and the data of the chunk now on the pins
    function void drive(output logic valid, output logic [31:0] tuser, output logic tlast, output logic [255:0] data);
      longint meta_cycle;
      logic [7:0] allowed;
      int candidates [$];
      int s;
      item_t item;
      bit feed;
      bit found;

      data = data_pending ? data_next : random_data();
      data_pending = 0;

      meta_cycle = cycle + 1;
      feed = meta_cycle < reset_fall || meta_cycle > reset_rise + 1;
      found = 0;

      if (injections.size() > 0 && injections[0].cycle == meta_cycle) begin
        inject_t injection;
        injection = injections.pop_front();
        item = injection.item;
        feed = feed && injection.feed;
        found = 1;
      end else begin
        // every queue is empty after reset, so the stall bits seen in reset do not count
        if (meta_cycle >= reset_rise + 2 && meta_cycle - 4 <= reset_rise + 2) allowed = 8'hFF;
        else allowed = meta_cycle > 4 ? ~dma_history[(meta_cycle - 4) % 16] : 8'h00;
        for (int t = 0; t < STREAMS; t++) begin
          if (dma_queue[t].size() > 0 && allowed[t]) candidates.push_back(t);
        end
        if (candidates.size() > 0) begin
          if (round_robin) begin
            s = -1;
            for (int i = 0; i < STREAMS && s < 0; i++) begin
              if (dma_queue[(pointer + i) % STREAMS].size() > 0 && allowed[(pointer + i) % STREAMS])
                s = (pointer + i) % STREAMS;
            end
            pointer = (s + 1) % STREAMS;
          end else begin
            s = candidates[$urandom_range(candidates.size() - 1)];
          end
          item = dma_queue[s].pop_front();
          found = 1;
        end
      end

      if (!found) begin
        valid = 1'b0;
        tuser = $urandom;
        tlast = 1'($urandom);
        dma_idle++;
        return;
      end

      valid = 1'b1;
      tuser = item.tuser;
      tlast = item.tlast;
      data_next = item.data;
      data_pending = 1;
      sent_count++;
      last_progress = cycle;

      if (feed) begin
        chunk_t result;
        bit output_chunk;
        output_chunk = model.push(item.tuser, item.tlast, item.data, result);
        leaves[item.tuser[2:0]].push_back(output_chunk);
        if (output_chunk) begin
          expect_t entry;
          entry.chunk = result;
          entry.sent = meta_cycle;
          expected[item.tuser[2:0]].push_back(entry);
        end
      end
    endfunction

    // stimulus

    function logic [31:0] random_field();
      int pick;
      pick = $urandom_range(7);
      if (pick < 5 || special_values.size() == 0) return $urandom;
      return special_values[$urandom_range(special_values.size() - 1)];
    endfunction

    // keys that share their upper bits, some of them equal, so that the compares turn on the low bits
    function logic [255:0] clustered_payload();
      logic [31:0] prefix;
      int spread;
      prefix = $urandom;
      spread = $urandom_range(2) == 0 ? 3 : $urandom_range(2) == 0 ? 8 : 16;
      for (int f = 0; f < FIELDS; f++) begin
        logic [31:0] low;
        low = $urandom;
        clustered_payload[32*f +: 32] = (prefix & ~((32'd1 << spread) - 1)) | (low & ((32'd1 << spread) - 1));
        if (f > 0 && $urandom_range(4) == 0) clustered_payload[32*f +: 32] = clustered_payload[32*$urandom_range(f - 1) +: 32];
      end
    endfunction

    function logic [255:0] random_payload();
      if ($urandom_range(3) == 0) return clustered_payload();
      for (int f = 0; f < FIELDS; f++) random_payload[32*f +: 32] = random_field();
    endfunction

    function logic [255:0] with_field(logic [255:0] data, int f, logic [31:0] value);
      data[32*f +: 32] = value;
      return data;
    endfunction

    function item_t make_item(int s, logic [7:0] chunk_id, logic [1:0] kind, bit closes, bit flush, bit tlast,
                              logic [255:0] data);
      item_t item;
      item.tuser = $urandom;
      item.tuser[14:0] = {flush, closes, kind, chunk_id, 3'(s)};
      item.tlast = tlast;
      item.data = data;
      return item;
    endfunction

    function logic [7:0] next_chunk(int s);
      chunk_counter[s]++;
      return chunk_counter[s];
    endfunction

    // port noise: chunks the ingress must drop
    function void push_noise(int s);
      if ($urandom_range(1)) dma_queue[s].push_back(make_item(s, $urandom, TYPE_ILLEGAL, $urandom, $urandom, $urandom, random_data()));
      else dma_queue[s].push_back(make_item(s, $urandom, TYPE_EMPTY, 0, 0, $urandom, random_data()));
    endfunction

    function bit rarely();
      return $urandom_range(99) < noise_percent;
    endfunction

    function void push(int s, item_t item);
      if (rarely()) push_noise(s);
      dma_queue[s].push_back(item);
    endfunction

    function void write_register(int s, int module_id, int index, logic [31:0] value);
      logic [255:0] data;
      data = random_data();
      data[31:0] = value;
      push(s, make_item(s, {2'(module_id), 6'(index)}, TYPE_SETUP, rarely(), 0, $urandom, data));
    endfunction

    function void set_ctrl(int s, int module_id, bit filter, bit sort, bit agg, int field);
      logic [31:0] value;
      value = rarely() ? $urandom : 0;
      value[6:0] = {3'(field), value[3], agg, sort, filter};
      write_register(s, module_id, REG_CTRL, value);
    endfunction

    function void set_filter(int s, int module_id, logic [7:0] mask, logic [31:0] low, logic [31:0] high);
      write_register(s, module_id, REG_FILTER_MASK, {24'd0, mask});
      for (int f = 0; f < FIELDS; f++) begin
        if (mask[f]) begin
          write_register(s, module_id, REG_FILTER_LOW + f, low);
          write_register(s, module_id, REG_FILTER_HIGH + f, high);
        end
      end
    endfunction

    function void header(int s, int length, logic [15:0] txid, bit tlast = 1);
      logic [255:0] data;
      data = random_data();
      data[15:0] = 16'(length);
      data[31:16] = txid;
      push(s, make_item(s, next_chunk(s), TYPE_DATA, rarely(), 0, tlast, data));
    endfunction

    function void payload(int s, bit tlast);
      push(s, make_item(s, next_chunk(s), TYPE_DATA, rarely(), 0, tlast, random_payload()));
    endfunction

    function void closing(int s, bit tlast = 0);
      push(s, make_item(s, next_chunk(s), TYPE_EMPTY, 1, 0, tlast, random_data()));
    endfunction

    // the ingress passes any flush as an empty chunk, whatever its type, end and TLAST
    function void dma_flush(int s);
      push(s, make_item(s, next_chunk(s), 2'($urandom_range(2)), $urandom, 1, $urandom, random_data()));
    endfunction

    function void command(int s, int length, int closings = 1);
      header(s, length, $urandom);
      for (int i = 0; i < length; i++) payload(s, i == length - 1);
      for (int i = 0; i < closings; i++) closing(s);
    endfunction

    // with a gap the header leaves alone, so the ingress stores its length before the first payload chunk comes
    task command_after_gap(int s, int length, int tlast_at = 0, bit gap = 1);
      header(s, length, $urandom);
      if (gap) begin
        while (dma_queue[s].size() > 0) step();
        step(3);
      end
      if (tlast_at == 0) tlast_at = length;
      for (int i = 1; i <= tlast_at; i++) payload(s, i == tlast_at);
      closing(s);
    endtask

    function int queued();
      queued = 0;
      for (int s = 0; s < STREAMS; s++) queued += dma_queue[s].size();
    endfunction

    function int outstanding();
      outstanding = 0;
      for (int s = 0; s < STREAMS; s++) outstanding += expected[s].size();
    endfunction

    // test helpers, acting between rising edges

    task step(int cycles = 1);
      repeat (cycles) @(negedge clk);
    endtask

    task drain(int limit = 5000);
      longint start;
      start = cycle;
      while (queued() > 0 || outstanding() > 0) begin
        step();
        if (cycle - start > limit) begin
          for (int s = 0; s < STREAMS; s++) begin
            if (dma_queue[s].size() > 0 || expected[s].size() > 0)
              fail($sformatf("stream %0d: %0d chunks unsent and %0d missing after %0d cycles", s,
                             dma_queue[s].size(), expected[s].size(), limit));
            if (expected[s].size() > 0) $display("  next expected %s", show(expected[s][0].chunk));
          end
          finish_run();
        end
      end
    endtask

    task settle();
      drain();
      step(64);
      if (dma_stall !== 8'h00) fail($sformatf("dma_stall %02h with every queue empty", dma_stall));
    endtask

    task power_on();
      rst_n = 1'b0;
      reset_fall = 1;
      reset_rise = NEVER;
      step(10);
      rst_n = 1'b1;
      reset_rise = cycle + 1;
      step(8);
    endtask

    task pulse(int s, int cycles);
      wr_stall[s] = 1'b1;
      step(cycles);
      wr_stall[s] = 1'b0;
    endtask

    // tests

    task test_basic();
      special_values = '{32'h2000_0000, 32'h1FFF_FFFF, 32'hDFFF_FFFF, 32'hE000_0000, 32'h0, 32'hFFFF_FFFF};
      noise_percent = 5;
      for (int s = 0; s < STREAMS; s++) begin
        for (int k = 0; k < SLICES; k++) begin
          bit filter;
          bit sort;
          bit agg;
          filter = s < 6 && (s + k) % 4 == 0;
          sort = s != 5 && s != 7 && (s + 1) % 4 == k;
          agg = s != 6 && (s + 2) % 4 == k;
          if (filter) set_filter(s, k, 8'(1 << (s % 8)) | 8'(1 << ((s + 3) % 8)), 32'h2000_0000, 32'hDFFF_FFFF);
          set_ctrl(s, k, filter, sort, agg, (s * 3 + k) % 8);
        end
        write_register(s, s % 4, 2 + s % 6, $urandom);
        write_register(s, (s + 1) % 4, 40 + s, $urandom);
      end
      for (int round = 0; round < 8; round++) begin
        for (int s = 0; s < STREAMS; s++) command(s, $urandom_range(8), 1);
      end
      command(3, 300, 1);
      command(2, 600, 1);
      command_after_gap(5, 1100);
      settle();

      // second configuration, units moved between slices
      for (int s = 0; s < STREAMS; s++) begin
        for (int k = 0; k < SLICES; k++) set_ctrl(s, k, 0, 0, 0, 0);
        set_filter(s, (s + 2) % 4, 8'hFF, 32'h0800_0000, 32'hF7FF_FFFF);
        set_ctrl(s, (s + 2) % 4, 1, s % 2, 0, 0);
        set_ctrl(s, (s + 3) % 4, 0, s % 2 == 0, 1, s);
      end
      for (int round = 0; round < 6; round++) begin
        for (int s = 0; s < STREAMS; s++) command(s, $urandom_range(12), 1);
      end
      settle();
      for (int k = 0; k < SLICES; k++) require(seen_footers[k] > 0, $sformatf("footer of slice %0d", k));
      require(seen_filtered > 0, "filtered last chunk");
    endtask

    task test_setup_midtraffic();
      special_values = '{32'h4000_0000, 32'h3FFF_FFFF, 32'hC000_0000, 32'hC000_0001};

      // one stream alone, so each setup chunk sits right behind the command before it
      set_ctrl(3, 1, 0, 1, 1, 2);
      command(3, 7, 1);
      set_ctrl(3, 1, 0, 0, 1, 5);
      set_filter(3, 0, 8'h21, 32'h4000_0000, 32'hC000_0000);
      set_ctrl(3, 0, 1, 0, 0, 0);
      command(3, 6, 1);
      set_ctrl(3, 2, 0, 1, 0, 0);
      set_ctrl(3, 1, 0, 0, 1, 7);
      set_ctrl(3, 0, 0, 0, 0, 0);
      command(3, 5, 1);

      // filter and sort changed inside a command
      header(3, 6, $urandom);
      payload(3, 0);
      write_register(3, 0, REG_FILTER_LOW + 0, 32'h1000_0000);
      set_ctrl(3, 0, 1, 0, 0, 0);
      payload(3, 0);
      set_ctrl(3, 2, 0, 0, 0, 0);
      payload(3, 0);
      write_register(3, 0, REG_FILTER_HIGH + 5, 32'hFFFF_FFFF);
      payload(3, 0);
      set_ctrl(3, 2, 0, 1, 0, 0);
      payload(3, 0);
      payload(3, 1);
      closing(3);
      settle();

      // every stream reconfigured between back-to-back commands
      for (int round = 0; round < 10; round++) begin
        for (int s = 0; s < STREAMS; s++) begin
          int k;
          bit filter;
          k = $urandom_range(3);
          filter = $urandom_range(1);
          if (filter) set_filter(s, k, 8'($urandom), 32'h4000_0000, 32'hC000_0000);
          for (int j = 0; j < SLICES; j++) set_ctrl(s, j, filter && j == k, $urandom_range(1), j == (k + 1) % 4, $urandom_range(7));
          command(s, $urandom_range(10), 1);
        end
      end
      settle();
    endtask

    task test_filter_last();
      int start_payloads;

      special_values = '{32'h4000_0000, 32'h3FFF_FFFF, 32'hC000_0000, 32'hC000_0001};

      // stream 2 aggregated before and after the filter
      set_filter(2, 1, 8'h21, 32'h4000_0000, 32'hC000_0000);
      set_ctrl(2, 1, 1, 0, 0, 0);
      set_ctrl(2, 0, 0, 0, 1, 0);
      set_ctrl(2, 2, 0, 0, 1, 5);
      header(2, 3, 16'h0203);
      push(2, make_item(2, next_chunk(2), TYPE_DATA, 0, 0, 0, {32'h1, 32'h2, 32'h5000_0000, 32'h3, 32'h4, 32'h5, 32'h6, 32'h4000_0000}));
      push(2, make_item(2, next_chunk(2), TYPE_DATA, 0, 0, 0, {32'h1, 32'h2, 32'h5000_0000, 32'h3, 32'h4, 32'h5, 32'h6, 32'h3FFF_FFFF}));
      push(2, make_item(2, next_chunk(2), TYPE_DATA, 0, 0, 1, {32'h1, 32'h2, 32'hC000_0001, 32'h3, 32'h4, 32'h5, 32'h6, 32'h5000_0000}));
      closing(2);
      closing(2);
      header(2, 1, 16'h0204);
      push(2, make_item(2, next_chunk(2), TYPE_DATA, 0, 0, 1, {32'h1, 32'h2, 32'h0, 32'h3, 32'h4, 32'h5, 32'h6, 32'h0}));
      closing(2);
      closing(2);

      // stream 6 filtered in slice 0 and sorted in slice 2, so a filtered last chunk stays unsorted
      set_filter(6, 0, 8'h01, 32'h4000_0000, 32'hC000_0000);
      set_ctrl(6, 0, 1, 0, 0, 0);
      set_ctrl(6, 2, 0, 1, 0, 0);
      set_filter(6, 3, 8'h80, 32'h4000_0000, 32'hC000_0000);
      set_ctrl(6, 3, 1, 0, 1, 7);
      for (int i = 0; i < 6; i++) begin
        header(6, 2, $urandom);
        payload(6, 0);
        push(6, make_item(6, next_chunk(6), TYPE_DATA, 0, 0, 1, with_field(random_payload(), 0, 32'h0000_0010)));
        closing(6);
      end

      // random pass rates on the other streams
      for (int s = 0; s < STREAMS; s++) begin
        if (s == 2 || s == 6) continue;
        set_filter(s, s % 4, 8'(1 << s), 32'h4000_0000, 32'hC000_0000);
        set_ctrl(s, s % 4, 1, s % 2, s % 4 != 3, s);
        set_ctrl(s, 3, s % 4 == 3, 0, 1, 7 - s);
      end
      for (int round = 0; round < 12; round++) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (s == 2 || s == 6) continue;
          command(s, $urandom_range(1, 5), s % 4 == 3 ? 1 : 2);
        end
      end
      settle();
      require(seen_filtered >= 8, "eight filtered last chunks");

      start_payloads = seen_payloads;
      filter_bounds();
      settle();
      require(seen_payloads - start_payloads == 12 * STREAMS * 4, "four passing chunks per stream and round");
    endtask

    function logic [31:0] fresh_value(logic [31:0] low, logic [31:0] high, ref bit used [logic [31:0]]);
      logic [31:0] value;
      do value = $urandom_range(high, low); while (used.exists(value));
      used[value] = 1;
      return value;
    endfunction

    // Every slice filters every stream on all eight fields. In each round one slice holds the innermost
    // low bound of a stream's field and one the innermost high bound, and the chunks sit at and beside
    // those two, so any wrong bit in either register flips a verdict. Each register is innermost in
    // three rounds: with a random value, with its complement, and with another random value.
    task filter_bounds();
      logic [31:0] first_low [SLICES][STREAMS][FIELDS];
      logic [31:0] first_high [SLICES][STREAMS][FIELDS];

      for (int s = 0; s < STREAMS; s++) begin
        for (int k = 0; k < SLICES; k++) begin
          set_ctrl(s, k, 1, 0, 0, 0);
          write_register(s, k, REG_FILTER_MASK, 32'hFF);
        end
      end

      for (int round = 0; round < 12; round++) begin
        bit used [logic [31:0]];
        for (int s = 0; s < STREAMS; s++) begin
          logic [31:0] low [FIELDS];
          logic [31:0] high [FIELDS];
          logic [255:0] chunks [$];
          logic [255:0] middle;

          for (int f = 0; f < FIELDS; f++) begin
            int low_slice;
            int high_slice;
            low_slice = (s + f + round) % SLICES;
            high_slice = (s + 2 * f + round + 1) % SLICES;

            // innermost bounds
            if (round < 4) begin
              do begin
                low[f] = $urandom_range(32'hFFFF_FEFF, 32'h100);
                high[f] = $urandom_range(32'hFFFF_FEFF, 32'h100);
                if (low[f] > high[f]) {low[f], high[f]} = {high[f], low[f]};
              end while (high[f] - low[f] < 2 || used.exists(low[f]) || used.exists(high[f]));
              first_low[low_slice][s][f] = low[f];
              first_high[high_slice][s][f] = high[f];
              used[low[f]] = 1;
              used[high[f]] = 1;
            end else if (round < 8) begin
              low[f] = ~first_low[low_slice][s][f];
              used[low[f]] = 1;
              high[f] = fresh_value(low[f] + 2, 32'hFFFF_FFEF, used);
            end else begin
              high[f] = ~first_high[high_slice][s][f];
              used[high[f]] = 1;
              low[f] = fresh_value(32'h10, high[f] - 2, used);
            end

            // the other slices sit outside them
            for (int k = 0; k < SLICES; k++) begin
              write_register(s, k, REG_FILTER_LOW + f, k == low_slice ? low[f] : fresh_value(0, low[f] - 1, used));
              write_register(s, k, REG_FILTER_HIGH + f, k == high_slice ? high[f] : fresh_value(high[f] + 1, 32'hFFFF_FFFF, used));
            end
          end

          // at and inside both bounds, then each field alone just outside one
          for (int f = 0; f < FIELDS; f++) middle[32*f +: 32] = $urandom_range(high[f], low[f]);
          for (int side = 0; side < 4; side++) begin
            logic [255:0] data;
            for (int f = 0; f < FIELDS; f++) begin
              data[32*f +: 32] = side == 0 ? low[f] : side == 1 ? low[f] + 1 : side == 2 ? high[f] - 1 : high[f];
            end
            chunks.push_back(data);
          end
          for (int f = 0; f < FIELDS; f++) begin
            chunks.push_back(with_field(middle, f, low[f] - 1));
            chunks.push_back(with_field(middle, f, high[f] + 1));
          end
          chunks.shuffle();

          header(s, chunks.size(), $urandom);
          foreach (chunks[i]) push(s, make_item(s, next_chunk(s), TYPE_DATA, 0, 0, i == chunks.size() - 1, chunks[i]));
          closing(s);
        end
        if (round % 4 == 3) drain();
      end
    endtask

    task test_two_agg();
      // stream 4 aggregated in slice 0 before the sort and in slice 2 after it
      set_ctrl(4, 0, 0, 0, 1, 1);
      set_ctrl(4, 1, 0, 1, 0, 0);
      set_ctrl(4, 2, 0, 0, 1, 6);
      command(4, 5, 2);
      command(4, 0, 2);
      command(4, 3, 1);
      command(4, 4, 2);
      command(4, 2, 3);
      command(4, 0, 1);
      command(4, 6, 2);

      // three aggregators on stream 1, four on stream 7
      set_ctrl(1, 1, 0, 0, 1, 0);
      set_ctrl(1, 2, 0, 1, 1, 0);
      set_ctrl(1, 3, 0, 0, 1, 7);
      for (int k = 0; k < SLICES; k++) set_ctrl(7, k, 0, k == 1, 1, k + 2);
      for (int round = 0; round < 25; round++) begin
        command(1, $urandom_range(6), $urandom_range(1, 3));
        command(7, $urandom_range(6), $urandom_range(2, 5));
        command(4, $urandom_range(6), $urandom_range(1, 2));
      end
      settle();
      require(seen_footers[0] > 0 && seen_footers[2] > 0, "footers of slices 0 and 2");

      // slice 0 counting past 256 on every stream
      for (int s = 0; s < STREAMS; s++) set_ctrl(s, 0, 0, 0, 1, s);
      for (int s = 0; s < STREAMS; s++) command(s, 260 + 3 * s, SLICES);
      settle();
      require(seen_closings > 0, "a closing chunk left unchanged");
    endtask

    task test_wr_stall_short();
      longint stop_cycle;
      int streams [STREAMS] = '{0, 5, 7, 3, 1, 6, 2, 4};

      // one stream alone at line rate, single and double pulses
      foreach (streams[i]) begin
        int s;
        s = streams[i];
        set_ctrl(s, 0, 0, 1, 0, 0);
        set_ctrl(s, 3, 0, 0, 1, i);
        for (int j = 0; j < 12; j++) command(s, $urandom_range(10, 30), 1);
        step(40);
        for (int j = 0; j < 30 && dma_queue[s].size() > 0; j++) begin
          step($urandom_range(j % 3 == 0 ? 40 : 10));
          pulse(s, $urandom_range(3) == 0 ? 2 : 1);
        end
        settle();
      end

      // every stream, pulses on random streams
      for (int s = 0; s < STREAMS; s++) begin
        set_ctrl(s, s % 4, 0, 1, 1, s);
        for (int j = 0; j < 6; j++) command(s, $urandom_range(4, 16), 1);
      end
      stop_cycle = cycle + 600;
      while (cycle < stop_cycle && queued() > 0) begin
        step($urandom_range(1, 4));
        wr_stall = 8'(1 << $urandom_range(7));
        step();
        wr_stall = '0;
      end
      settle();
    endtask

    task test_wr_stall_long();
      longint release_cycle;
      longint deadline;

      // stream 6 alone, held for 100 cycles
      set_ctrl(6, 1, 0, 1, 1, 3);
      for (int j = 0; j < 12; j++) command(6, 20, 1);
      step(60);
      wr_stall[6] = 1'b1;
      step(100);
      wr_stall[6] = 1'b0;
      if (!dma_stall_seen[6]) fail("dma_stall[6] never rose during the 100-cycle wr_stall");
      settle();

      // every stream at line rate, an 8-cycle stall just before the last footer of streams 5 and 2
      round_robin = 1;
      for (int s = 0; s < STREAMS; s++) begin
        set_ctrl(s, 3, 0, 1, 1, s);
        for (int j = 0; j < (s == 5 ? 6 : s == 2 ? 12 : 30); j++) command(s, 12, 1);
      end
      for (int i = 0; i < 2; i++) begin
        int target;
        target = i == 0 ? 5 : 2;
        while (dma_queue[target].size() > 0 || expected[target].size() > 1) step();
        pulse(target, 8);
        release_cycle = cycle;
        deadline = release_cycle + 200;
        while (expected[target].size() > 0 && cycle < deadline) step();
        if (expected[target].size() > 0)
          fail($sformatf("stream %0d: footer still held %0d cycles after wr_stall fell", target, deadline - release_cycle));
        else
          $display("stream %0d: last footer out %0d cycles after wr_stall fell, %0d chunks still queued on other streams",
                   target, last_out_cycle[target] - release_cycle, queued());
        if (queued() < 100) fail("other streams ran dry before the footer was checked");
      end
      settle();
      round_robin = 0;
      drain_through_freed_slots();
    endtask

    // Stream 6 is held in every slice while slice 0 frees most slots of the other streams: stream 1 is
    // filtered away there and stream 2 carries only setup chunks that slice 0 consumes. Stream 3 keeps
    // the rest of the slots busy. No wait is stated for a held chunk, so the bound is a generous one.
    task drain_through_freed_slots();
      int wait_limit = 300;

      for (int s = 0; s < STREAMS; s++) begin
        for (int k = 0; k < SLICES; k++) set_ctrl(s, k, 0, 0, 0, 0);
      end
      set_filter(1, 0, 8'h01, 32'd1, 32'd0);
      set_ctrl(1, 0, 1, 0, 0, 0);
      set_ctrl(3, 2, 0, 1, 0, 0);
      set_ctrl(6, 3, 0, 1, 1, 2);
      drain();

      for (int round = 0; round < 3; round++) begin
        longint release_cycle;
        longint start_out;
        int held;

        for (int j = 0; j < 6; j++) command(6, 10, 1);
        for (int j = 0; j < 12; j++) command(1, 30, 1);
        for (int j = 0; j < 300; j++) write_register(2, 0, 40 + j % 8, $urandom);
        for (int j = 0; j < 6; j++) command(3, 20, 1);
        step(20 + 7 * round);
        wr_stall[6] = 1'b1;
        step(150);
        wr_stall[6] = 1'b0;
        release_cycle = cycle;
        start_out = stream_out[6];
        held = expected[6].size();
        while (stream_out[6] - start_out < held && cycle - release_cycle < wait_limit) step();
        if (stream_out[6] - start_out < held)
          fail($sformatf("stream 6: %0d of %0d held chunks still missing %0d cycles after wr_stall fell",
                         held - (stream_out[6] - start_out), held, wait_limit));
        else
          $display("stream 6: %0d held chunks out %0d cycles after wr_stall fell, %0d chunks queued on streams 1 to 3",
                   held, cycle - release_cycle, queued() - dma_queue[6].size());
        require(queued() - dma_queue[6].size() > 50, "other streams still sending when the held chunks left");
        drain();
      end
      settle();
    endtask

    task test_dma_backpressure();
      longint other_start;

      // nine chunks of one stream at a time, so dma_stall must stay low
      for (int s = 0; s < STREAMS; s++) begin
        command(s, 7, 1);
        drain();
        step(20);
      end
      require(dma_stall_seen == 8'h00, "dma_stall low through single short bursts");

      for (int s = 0; s < STREAMS; s++) begin
        set_ctrl(s, s % 4, 0, 1, 1, s);
        for (int j = 0; j < 16; j++) command(s, $urandom_range(4, 12), 1);
      end
      step(100);

      // stream 1 held back to slice 0 while the DMA keeps sending
      wr_stall[1] = 1'b1;
      other_start = out_count - stream_out[1];
      step(400);
      if (!dma_stall_seen[1]) fail("dma_stall[1] never rose");
      if (out_count - stream_out[1] - other_start < 300) fail("other streams starved while stream 1 was held");
      wr_stall[1] = 1'b0;
      step(100);

      // two streams held at once, released apart
      dma_stall_seen = '0;
      wr_stall[3] = 1'b1;
      step(50);
      wr_stall[6] = 1'b1;
      step(200);
      wr_stall[3] = 1'b0;
      step(50);
      wr_stall[6] = 1'b0;
      if (!dma_stall_seen[3] || !dma_stall_seen[6]) fail("dma_stall[3] or dma_stall[6] never rose");
      settle();

      // every stream held back to slice 0 at once, then all released together
      for (int s = 0; s < STREAMS; s++) begin
        for (int j = 0; j < 6; j++) command(s, $urandom_range(4, 12), 1);
      end
      step(30);
      wr_stall = '1;
      step(150);
      wr_stall = '0;
      settle();
    endtask

    task test_length_errors();
      for (int s = 0; s < STREAMS; s++) set_ctrl(s, s % 4, 0, s % 2, 1, s);
      set_ctrl(5, 2, 0, 0, 1, 3);
      noise_percent = 5;

      // TLAST early past an 8-bit count, and past bit 9
      header(0, 257, $urandom);
      for (int i = 1; i <= 256; i++) payload(0, i == 256);
      closing(0);
      command_after_gap(4, 900, 700);

      // footers counting past bits 8 to 11 in slice 0
      command_after_gap(0, 2100);
      command(4, 520, 1);

      // one high length bit on every stream, TLAST early on the fourth payload chunk
      for (int bit_index = 9; bit_index < 16; bit_index++) begin
        for (int s = 0; s < STREAMS; s++) begin
          command_after_gap(s, (1 << bit_index) + 3, 4, 1);
          command_after_gap(s, (1 << bit_index) + 3, 4, 0);
        end
      end

      // a flush raised on every stream, each txid once as drawn and once inverted
      for (int s = 0; s < STREAMS; s++) begin
        for (int pair = 0; pair < 2; pair++) begin
          logic [15:0] txid;
          txid = $urandom;
          for (int polarity = 0; polarity < 2; polarity++) begin
            case ((2 * pair + polarity + s) % 3)
              0: begin
                header(s, 3, txid);
                payload(s, 1);
              end
              1: begin
                header(s, 2, txid);
                payload(s, 0);
                closing(s);
              end
              default: begin
                header(s, 1, txid);
                payload(s, 1);
                payload(s, 0);
              end
            endcase
            closing(s);
            command(s, 1, 1);
            txid = ~txid;
          end
        end
      end
      settle();
      require(seen_flushes[ERROR_TLAST_EARLY] + seen_flushes[ERROR_NO_TLAST] + seen_flushes[ERROR_NO_CLOSE] >= 4 * STREAMS,
              "four raised flushes on every stream");

      for (int round = 0; round < 6; round++) begin
        // TLAST early
        command(0, 3, 1);
        header(0, 4, $urandom);
        payload(0, 0);
        payload(0, 1);
        payload(0, 0);
        payload(0, 1);
        closing(0);
        command(0, 2, 1);
        command(0, 0, 1);

        // TLAST missing on the last payload chunk
        command(1, 1, 1);
        header(1, 2, $urandom);
        payload(1, 0);
        payload(1, 0);
        payload(1, 1);
        closing(1);
        command(1, 3, 1);

        // TLAST missing, closing chunk in the body
        command(2, 2, 1);
        header(2, 5, $urandom);
        payload(2, 0);
        payload(2, 0);
        closing(2);
        command(2, 2, 1);

        // header without TLAST
        command(3, 2, 1);
        header(3, 2, $urandom, 0);
        payload(3, 0);
        payload(3, 1);
        closing(3);
        command(3, 1, 1);

        // missing closing chunk, so the next header becomes the flush and its command is dropped
        command(4, 2, 1);
        header(4, 3, $urandom);
        payload(4, 0);
        payload(4, 0);
        payload(4, 1);
        command(4, 2, 1);
        command(4, 4, 1);

        // two aggregators and one closing chunk short, then no closing chunk at all
        command(5, 3, 2);
        command(5, 2, 1);
        command(5, 1, 2);
        header(5, 2, $urandom);
        payload(5, 0);
        payload(5, 1);
        command(5, 1, 2);
        command(5, 3, 2);

        // flush from the DMA in the body, in the tail and after an error
        command(6, 2, 1);
        header(6, 4, $urandom);
        payload(6, 0);
        dma_flush(6);
        command(6, 2, 1);
        header(6, 1, $urandom);
        payload(6, 1);
        dma_flush(6);
        closing(6);
        command(6, 0, 1);
        header(6, 3, $urandom);
        payload(6, 1);
        payload(6, 0);
        dma_flush(6);
        command(6, 1, 1);

        // extra closing chunks and stray ones before a header, one with TLAST
        closing(7);
        closing(7, 1);
        command(7, 2, 3);
        command(7, 0, 2);
        command(7, 3, 1);
      end
      settle();
      for (int code = 0; code <= 4; code++) require(seen_flushes[code] > 0, $sformatf("flush with error %0d", code));
    endtask

    task test_flush_held();
      for (int s = 0; s < STREAMS; s++) set_ctrl(s, 0, 0, 1, 0, 0);
      set_ctrl(2, 1, 0, 0, 1, 4);
      set_ctrl(6, 2, 0, 0, 1, 1);
      for (int s = 0; s < STREAMS; s++) begin
        if (s == 2 || s == 6) continue;
        for (int j = 0; j < 10; j++) command(s, $urandom_range(2, 8), 1);
      end
      step(40);

      // a footer, setup chunks and a header held ahead of a flush
      wr_stall[2] = 1'b1;
      wr_stall[6] = 1'b1;
      command(2, 4, 1);
      set_filter(2, 3, 8'h08, 32'h1000_0000, 32'hF000_0000);
      set_ctrl(2, 3, 1, 0, 0, 0);
      write_register(2, 2, 33, $urandom);
      header(2, 5, $urandom);
      payload(2, 0);
      payload(2, 0);
      dma_flush(2);
      command(2, 3, 1);
      set_ctrl(2, 1, 0, 0, 1, 0);
      command(2, 2, 1);

      // the same with a flush raised by the ingress
      command(6, 3, 1);
      set_ctrl(6, 3, 0, 0, 1, 2);
      header(6, 4, $urandom);
      payload(6, 0);
      payload(6, 1);
      closing(6);
      command(6, 2, 1);
      command(6, 2, 1);

      step(120);
      if (stream_out[2] > 0 || stream_out[6] > 0) fail("held streams left while wr_stall was high");
      wr_stall[2] = 1'b0;
      step(10);
      wr_stall[6] = 1'b0;
      settle();

      // flush while the chain is held at several places
      for (int round = 0; round < 4; round++) begin
        int s;
        s = $urandom_range(7);
        command(s, 6, 1);
        step(30);
        wr_stall[s] = 1'b1;
        header(s, 8, $urandom);
        for (int j = 0; j < 5; j++) payload(s, 0);
        dma_flush(s);
        command(s, 2, 1);
        step($urandom_range(20, 60));
        wr_stall[s] = 1'b0;
        drain();
      end
      settle();
      require(seen_flushes[0] > 0 && seen_flushes[1] > 0, "flushes from the DMA engine and from the ingress");
    endtask

    task reset_midrun(int low_cycles);
      int probe;
      logic [255:0] data;

      rst_n = 1'b0;
      reset_fall = cycle + 1;
      reset_rise = NEVER;
      step(low_cycles);
      for (int s = 0; s < STREAMS; s++) dma_queue[s].delete();
      rst_n = 1'b1;
      reset_rise = cycle + 1;

      // sampled at the second edge after rst_n rises, still in reset, so it must be dropped
      probe = $urandom_range(7);
      data = random_data();
      data[15:0] = 16'd1;
      injections.push_back('{make_item(probe, next_chunk(probe), TYPE_DATA, 0, 0, 1, data), reset_rise + 1, 0});

      // first accepted metadata, at the third edge
      data[15:0] = 16'd2;
      data[31:16] = $urandom;
      injections.push_back('{make_item(probe, next_chunk(probe), TYPE_DATA, 0, 0, 1, data), reset_rise + 2, 1});
      payload(probe, 0);
      payload(probe, 1);
      closing(probe);
      step(4);
    endtask

    task test_reset_midtraffic();
      for (int round = 0; round < 2; round++) begin
        for (int s = 0; s < STREAMS; s++) begin
          set_filter(s, s % 4, 8'h01, 32'h4000_0000, 32'hFFFF_FFFF);
          set_ctrl(s, s % 4, 1, 1, 1, s);
          set_ctrl(s, (s + 1) % 4, 0, 1, 0, 0);
          for (int j = 0; j < 10; j++) command(s, $urandom_range(3, 10), 1);
        end
        step(150);
        wr_stall[1:0] = 2'b11;
        wr_stall[5] = 1'b1;
        step(60);

        // setup chunks still in flight when reset comes must leave no trace
        for (int s = 0; s < STREAMS; s++) begin
          dma_queue[s].delete();
          set_ctrl(s, $urandom_range(3), 1, 1, 1, 7);
        end
        step(8);
        reset_midrun(round == 0 ? 8 : 20);
        wr_stall = '0;

        // configuration back at reset values, with the default filter bounds
        for (int s = 0; s < STREAMS; s++) begin
          if (s % 3 == 0) begin
            write_register(s, s % 4, REG_FILTER_MASK, 32'hFF);
            set_ctrl(s, s % 4, 1, 0, 0, 0);
          end
          for (int j = 0; j < 4; j++) command(s, $urandom_range(4), 1);
        end
        settle();
        require(first_accepted_seen == 1, "the chunk sent in the first accepted cycle left at m_axis");
        first_accepted_seen = 0;
      end
    endtask

    task test_stall_fairness();
      longint start;
      longint count;
      longint idle;
      int window = 2000;

      for (int s = 0; s < STREAMS; s++) begin
        set_ctrl(s, s % 4, 0, 1, 1, s);
        set_ctrl(s, (s + 2) % 4, 0, 1, 0, 0);
      end
      drain();
      for (int s = 0; s < 4; s++) begin
        for (int j = 0; j < 10; j++) command(s, $urandom_range(4, 12), 1);
      end
      for (int s = 4; s < STREAMS; s++) begin
        for (int j = 0; j < 90; j++) command(s, $urandom_range(4, 12), 1);
      end
      step(30);
      wr_stall[3:0] = 4'hF;
      step(400);
      start = out_count;
      idle = dma_idle;
      step(window);
      count = out_count - start;
      $display("egress %0d chunks in %0d cycles with streams 0 to 3 held, DMA idle %0d cycles", count, window,
               dma_idle - idle);
      if (count < window) fail($sformatf("streams 4 to 7 gave %0d chunks in %0d cycles", count, window));
      step(500);
      wr_stall[3:0] = 4'h0;
      settle();
    endtask

    task test_workload();
      longint start;
      longint count;
      longint idle;
      int window = 2000;
      realtime peak_start;

      special_values = '{32'h0, 32'hFFFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF};
      round_robin = 1;
      for (int s = 0; s < STREAMS; s++) begin
        for (int k = 0; k < SLICES; k++) set_ctrl(s, k, k == (s + 1) % 4, 1, k == s % 4 || k == (s + 2) % 4, (s + k) % 8);
        write_register(s, (s + 1) % 4, REG_FILTER_MASK, 32'hFF);
      end
      drain();
      for (int s = 0; s < STREAMS; s++) begin
        for (int j = 0; j < 30; j++) command(s, $urandom_range(8, 24), 2);
      end

      // steady window with the DMA engine sending every cycle and no wr_stall
      step(300);
      start = out_count;
      idle = dma_idle;
      step(window);
      count = out_count - start;
      if (dma_idle != idle) $display("DMA engine idle %0d cycles in the window", dma_idle - idle);
      $display("FIGURE chunks_per_kcycle %0d", count * 1000 / window);

      // stall stores filling and draining at once
      peak_start = $realtime;
      start = cycle;
      while (cycle < start + 2000) begin
        for (int s = 0; s < STREAMS; s++) wr_stall[s] = ((cycle - start + 24 * s) % 192) < 48;
        step();
      end
      wr_stall = '0;
      $display("FIGURE peak_start_ns %0d", longint'(peak_start));
      $display("FIGURE peak_end_ns %0d", longint'($realtime));
      settle();
    endtask

    // short commands on every stream in the mask, so the DMA engine always has a chunk to send
    function void keep_busy(logic [7:0] streams);
      for (int s = 0; s < STREAMS; s++) begin
        if (streams[s] && dma_queue[s].size() < 16) command(s, $urandom_range(8), 1);
      end
    endfunction

    task periodic_step(int period);
      keep_busy(8'hFF);
      wr_stall = '0;
      wr_stall[2] = (cycle + 1) % period == 0;
      step();
    endtask

    // The window loops collect cycles in queues and count them afterwards. Verilator 5.046 can
    // lose a variable written in a loop that also calls a task, and read the value from before it.
    task test_wr_stall_periodic();
      // A fair share is an eighth of the window (750 chunks). The wait limit is
      // about 1.7 times the longest wait seen over all periods (75 cycles).
      localparam int WAIT_BOUND = 128;
      localparam int MIN_COUNT = 600;
      int lead_in = 1000;
      int window = 6000;
      int long_waits [$];
      int low_counts [$];
      string periods;

      cycle_limit = 200000;
      for (int period = 4; period <= 24; period++) begin
        longint chunk_cycles [$];
        longint first_cycle;
        longint previous;
        longint longest;
        longint out_before;

        repeat (lead_in) periodic_step(period);

        // window
        chunk_cycles.delete();
        first_cycle = cycle + 1;
        out_before = out_count;
        repeat (window) begin
          longint seen;
          seen = stream_out[2];
          periodic_step(period);
          if (stream_out[2] != seen) chunk_cycles.push_back(cycle);
        end
        wr_stall = '0;

        // longest wait, with the window's ends counted as chunks
        previous = first_cycle - 1;
        longest = 0;
        foreach (chunk_cycles[i]) begin
          if (chunk_cycles[i] - previous - 1 > longest) longest = chunk_cycles[i] - previous - 1;
          previous = chunk_cycles[i];
        end
        if (first_cycle + window - 1 - previous > longest) longest = first_cycle + window - 1 - previous;

        $display("period %0d: stream 2 sent %0d chunks, longest wait %0d cycles, m_axis idle %0d cycles", period,
                 chunk_cycles.size(), longest, window - (out_count - out_before));
        if (longest > WAIT_BOUND) long_waits.push_back(period);
        if (chunk_cycles.size() < MIN_COUNT) low_counts.push_back(period);
        drain();
      end

      if (long_waits.size() > 0) begin
        periods = "";
        foreach (long_waits[i]) periods = {periods, $sformatf(" %0d", long_waits[i])};
        fail($sformatf("stream 2 waited over %0d cycles with periods%s", WAIT_BOUND, periods));
      end
      if (low_counts.size() > 0) begin
        periods = "";
        foreach (low_counts[i]) periods = {periods, $sformatf(" %0d", low_counts[i])};
        fail($sformatf("stream 2 sent under %0d chunks with periods%s", MIN_COUNT, periods));
      end
      settle();
    endtask

    task test_stall_release();
      int s = 5;
      int window = 2000;
      int period = 100;
      longint fall;
      longint start;
      longint first;
      longint idle_cycles [$];
      int idle_after [];
      string places;

      // held at the writer before any chunk of the stream is sent
      wr_stall[s] = 1'b1;
      step(40);
      start = stream_out[s];
      command(s, 5, 1);
      step(60);
      require(dma_queue[s].size() == 0, "command of the held stream sent to s_axis");
      if (stream_out[s] != start) fail($sformatf("stream %0d left at m_axis while wr_stall was high", s));

      // up_stall follows dn_stall_r and the store alone, so the release climbs the chain two
      // cycles per slice. up_stall of slice 0 is low from n + 8, the dispatcher's first slot
      // is n + 12, and a chunk takes 42 cycles from there to m_axis.
      wr_stall[s] = 1'b0;
      fall = cycle + 1;
      start = stream_out[s];
      while (stream_out[s] == start && cycle < fall + 300) step();
      if (stream_out[s] == start) begin
        fail($sformatf("stream %0d: nothing at m_axis 300 cycles after wr_stall fell in cycle %0d", s, fall));
      end else begin
        first = last_out_cycle[s];
        $display("stream %0d: wr_stall fell in cycle %0d, first chunk at m_axis in cycle %0d (n + %0d)", s, fall,
                 first, first - fall);
        if (first - fall != 54) fail($sformatf("stream %0d: first chunk at n + %0d, not n + 54", s, first - fall));
      end
      drain();

      // seven streams at full rate, a one-cycle stall on the idle stream every 100 cycles
      repeat (300) begin
        keep_busy(~(8'd1 << s));
        step();
      end
      idle_cycles.delete();
      start = cycle + 1;
      for (int i = 0; i < window; i++) begin
        longint total;
        keep_busy(~(8'd1 << s));
        wr_stall[s] = i % period == 0;
        total = out_count;
        step();
        if (out_count == total) idle_cycles.push_back(cycle);
      end
      wr_stall[s] = 1'b0;

      idle_after = new[period];
      foreach (idle_cycles[i]) idle_after[(idle_cycles[i] - start) % period]++;
      places = "";
      foreach (idle_after[k]) begin
        if (idle_after[k] > 0) places = {places, $sformatf(" n+%0d:%0d", k, idle_after[k])};
      end
      $display("stream %0d stalled one cycle in %0d from cycle %0d: m_axis idle %0d of %0d cycles, at%s", s, period,
               start, idle_cycles.size(), window, places == "" ? " none" : places);
      if (idle_cycles.size() != 0) fail($sformatf("stream %0d: m_axis idle in %0d cycles while seven streams had chunks",
                                                 s, idle_cycles.size()));
      settle();
    endtask

    // A slice stops a stream one cycle after up_stall of the slice below rises, and the dispatcher
    // two cycles after up_stall of slice 0 rises, so 12 chunks (13 in slice 0) can still reach a store
    // from the cycle in which its up_stall is loaded high. The store is fullest, two chunks above that,
    // when a second stored chunk loads up_stall in the first cycle in which wr_stall blocks the stream.
    //
    // Each round stops the other stream in the target slice and releases it while the pushed stream
    // arrives there in every cycle, so each of its stored chunks leaves in the slot of a pushed chunk.
    // wr_stall of the pushed stream rises at each offset from that release in turn. Released in its
    // turn, the pushed stream drains each store as one run of consecutive chunks at m_axis, slice 3
    // first, since a slice sends it again only once the store below holds one chunk of it or none.
    task test_store_bound();
      int pushed = 1;
      int other = 6;
      int latency;
      longint start;
      longint first_sent;
      int depths [$];
      int largest [SLICES];
      string figures;

      noise_percent = 0;
      cycle_limit = cycle + 30000;
      for (int s = 0; s < STREAMS; s++) begin
        for (int k = 0; k < SLICES; k++) set_ctrl(s, k, 0, 0, 0, 0);
      end
      drain();

      // latency of an idle chain
      start = stream_out[other];
      command(other, 0, 1);
      while (expected[other].size() == 0) step();
      first_sent = expected[other][0].sent;
      while (stream_out[other] == start) step();
      latency = last_out_cycle[other] - first_sent;
      drain();
      $display("store_bound: s_axis to m_axis %0d cycles on an idle chain", latency);

      for (int target = 0; target < SLICES; target++) begin
        for (int offset = 0; offset < 12; offset++) begin
          longint stop;
          longint fall;
          longint release_cycle;
          longint out_cycles [$];
          int runs [$];

          // A stall climbs a slice in two cycles and a chunk descends one in ten, so the other
          // stream is blocked in the target slice one cycle before its first chunk gets there.
          command(other, 4, 1);
          while (expected[other].size() == 0) step();
          first_sent = expected[other][0].sent;
          stop = first_sent + latency - 5 - 12 * (3 - target);
          require(stop > cycle + 1, $sformatf("wr_stall in time to stop stream %0d in slice %0d", other, target));
          while (cycle + 1 < stop) begin
            if (dma_queue[other].size() == 0) keep_busy(8'(1 << pushed));
            step();
          end
          wr_stall[other] = 1'b1;

          // pushed stream at line rate through every slice
          fall = first_sent + latency + 16;
          while (cycle + 1 < fall) begin
            keep_busy(8'(1 << pushed));
            step();
          end
          wr_stall[other] = 1'b0;
          repeat (offset) begin
            keep_busy(8'(1 << pushed));
            step();
          end
          wr_stall[pushed] = 1'b1;
          repeat (40) begin
            keep_busy(8'(1 << pushed));
            step();
          end
          step(60);
          while (expected[other].size() > 0 && cycle < fall + 400) step();
          if (expected[other].size() > 0) fail($sformatf("stream %0d held with wr_stall low", other));

          // release, then one run per store and one for the queue
          wr_stall[pushed] = 1'b0;
          release_cycle = cycle + 1;
          while (cycle < release_cycle + 160) begin
            longint seen;
            seen = stream_out[pushed];
            step();
            if (stream_out[pushed] != seen) out_cycles.push_back(cycle);
          end
          foreach (out_cycles[i]) begin
            if (i == 0 || out_cycles[i] != out_cycles[i - 1] + 1) runs.push_back(1);
            else runs[runs.size() - 1]++;
          end
          drain();

          if (runs.size() <= SLICES) begin
            fail($sformatf("stream %0d left in %0d runs after its release, not one per store and the queue", pushed,
                           runs.size()));
            runs = '{0, 0, 0, 0};
          end
          for (int k = 0; k < SLICES; k++) depths.push_back(runs[3 - k]);
        end
      end
      settle();

      // depths hold slices 0 to 3 for each offset of each target slice
      for (int k = 0; k < SLICES; k++) largest[k] = 0;
      foreach (depths[i]) begin
        if (depths[i] > 16)
          fail($sformatf("store of slice %0d held %0d chunks of stream %0d", i % SLICES, depths[i], pushed));
        if (depths[i] > largest[i % SLICES]) largest[i % SLICES] = depths[i];
      end
      for (int target = 0; target < SLICES; target++) begin
        figures = "";
        for (int offset = 0; offset < 12; offset++) begin
          figures = {figures, $sformatf(" %0d", depths[(12 * target + offset) * SLICES + target])};
        end
        $display("store_bound: chunks of stream %0d stored in slice %0d, offsets 0 to 11:%s", pushed, target, figures);
      end
      $display("store_bound: largest store of stream %0d in slices 0 to 3: %0d %0d %0d %0d", pushed, largest[0],
               largest[1], largest[2], largest[3]);
      for (int k = 0; k < SLICES; k++) begin
        require(largest[k] >= (k == 0 ? 15 : 14), $sformatf("two stored chunks and all that follow in slice %0d", k));
      end
    endtask

    // every stream stalled in the same cycle of every four
    function logic [7:0] four_cycle_stall();
      return (cycle + 1) % 4 == 0 ? 8'hFF : 8'h00;
    endfunction

    // Under this stall a slice sends one chunk in every four cycles, so a stream that always has a
    // chunk stored in slice 3 leaves once in 32 cycles with all eight sending. The longest wait seen
    // over seeds 1 to 50 was 114 cycles, by a stream whose chunks had to cross every slice while
    // other streams had chunks stored in all of them. The bound leaves about 40% above that.
    task test_fair_writer();
      localparam int WAIT_BOUND = 160;
      int window = 1000;
      longint out_before [STREAMS];
      longint drain_start;
      int longest;
      string figures;

      noise_percent = 0;
      cycle_limit = cycle + 20000;
      for (int s = 0; s < STREAMS; s++) begin
        for (int k = 0; k < SLICES; k++) set_ctrl(s, k, 0, k == (s + 1) % 4, k == s % 4, s);
      end
      drain();

      for (int fill = 0; fill < 2; fill++) begin
        if (fill == 0) begin
          // Streams 0 to 5 in turn run alone at line rate and are then held, so the stores of every
          // slice fill with them. Holding a stream with the others sending stores few of its chunks.
          for (int s = 0; s < 6; s++) begin
            repeat (60) begin
              keep_busy(8'(1 << s));
              step();
            end
            wr_stall[s] = 1'b1;
          end
          step(40);
        end else begin
          // held from an idle chain, so their chunks wait in the ingress queues
          wr_stall = 8'h3F;
          repeat (300) begin
            keep_busy(8'hFF);
            step();
          end
        end
        figures = "";
        for (int s = 0; s < 6; s++) figures = {figures, $sformatf(" %0d", expected[s].size())};
        $display("fair_writer fill %0d: outstanding chunks of streams 0 to 5:%s", fill, figures);
        if (fill == 0) begin
          for (int s = 0; s < 6; s++) begin
            require(expected[s].size() > 32, $sformatf("stream %0d stored in more than one slice", s));
          end
        end

        // streams 0 to 5 kept busy, streams 6 and 7 one command at a time
        for (int s = 0; s < STREAMS; s++) begin
          wait_run[s] = 0;
          wait_longest[s] = 0;
          out_before[s] = stream_out[s];
        end
        watch_waits = 1;
        repeat (window) begin
          keep_busy(8'h3F);
          for (int s = 6; s < STREAMS; s++) begin
            if (expected[s].size() == 0 && dma_queue[s].size() == 0) command(s, $urandom_range(2, 8), 1);
          end
          wr_stall = four_cycle_stall();
          step();
        end
        figures = "";
        for (int s = 0; s < STREAMS; s++) begin
          figures = {figures, $sformatf(" %0d/%0d", stream_out[s] - out_before[s], wait_longest[s])};
        end
        $display("fair_writer fill %0d: %0d cycles, chunks/longest wait per stream:%s", fill, window, figures);

        // the same stall until the chain is empty
        drain_start = cycle;
        while ((queued() > 0 || outstanding() > 0) && cycle < drain_start + 4000) begin
          wr_stall = four_cycle_stall();
          step();
        end
        watch_waits = 0;
        wr_stall = '0;
        figures = "";
        longest = 0;
        for (int s = 0; s < STREAMS; s++) begin
          figures = {figures, $sformatf(" %0d", wait_longest[s])};
          if (wait_longest[s] > longest) longest = wait_longest[s];
        end
        $display("fair_writer fill %0d: empty after %0d more cycles, longest wait per stream since the stall began:%s",
                 fill, cycle - drain_start, figures);
        if (queued() > 0 || outstanding() > 0)
          fail($sformatf("%0d chunks outstanding after 4000 cycles of the periodic stall", queued() + outstanding()));
        if (longest > WAIT_BOUND) fail($sformatf("a stream waited %0d cycles under the periodic stall", longest));
        settle();
      end
    endtask

    // writer pattern: a period and phase for each periodically stalled stream, 0 for the others
    int pattern_period [STREAMS];
    int pattern_phase [STREAMS];

    // stall bits of cycle c, with the other streams high while they are held
    function logic [7:0] pattern_stall(longint c, bit hold);
      for (int s = 0; s < STREAMS; s++) begin
        if (pattern_period[s] > 0) pattern_stall[s] = (c + pattern_phase[s]) % pattern_period[s] == 0;
        else pattern_stall[s] = hold;
      end
    endfunction

    function void fixed_pattern();
      for (int s = 0; s < STREAMS; s++) begin
        pattern_period[s] = s >= 2 && s <= 5 ? 4 : 0;
        pattern_phase[s] = s - 2;
      end
    endfunction

    // four streams stalled one cycle in four, one in each phase
    function void random_pattern();
      int streams [STREAMS] = '{0, 1, 2, 3, 4, 5, 6, 7};
      int phases [4] = '{0, 1, 2, 3};
      streams.shuffle();
      phases.shuffle();
      for (int s = 0; s < STREAMS; s++) pattern_period[s] = 0;
      for (int i = 0; i < 4; i++) begin
        pattern_period[streams[i]] = 4;
        pattern_phase[streams[i]] = phases[i];
      end
    endfunction

    // four to seven streams, each with a phase of its own, so phases can coincide
    function void moving_pattern();
      int streams [STREAMS] = '{0, 1, 2, 3, 4, 5, 6, 7};
      int periods [4] = '{4, 5, 7, 4};
      int count;
      streams.shuffle();
      count = $urandom_range(4, 7);
      for (int s = 0; s < STREAMS; s++) pattern_period[s] = 0;
      for (int i = 0; i < count; i++) begin
        pattern_period[streams[i]] = periods[i % 4];
        pattern_phase[streams[i]] = $urandom_range(periods[i % 4] - 1);
      end
    endfunction

    // The hold and the window each run in this task. With both loops in one task, Verilator 5.046
    // lost the write of watch_waits between them and no wait was counted.
    task pattern_steps(int cycles, bit hold);
      repeat (cycles) begin
        keep_busy(8'hFF);
        wr_stall = pattern_stall(cycle + 1, hold);
        step();
      end
    endtask

    // A fair share is an eighth of the window (750 chunks in 6,000 cycles). Over seeds 1 to 40 every
    // stream sent at least 85% of that in the fixed and random patterns, and the longest wait was 64
    // cycles, by a stream just after its release. A round robin that lets the stalled streams claim
    // every slot leaves three released streams with 0 to 8 chunks. The minimum is half a share and
    // the wait bound twice the longest seen.
    //
    // Phases coincide in the moving patterns, and a stream stalled one cycle in four then shares its
    // one free cycle in four with the others stalled in that phase. Over 13 seeds such a stream sent
    // 107 chunks in 3,000 cycles and waited 107 cycles at worst. A stalled stream there must get an
    // eighth of a quarter of the window and wait at most 192 cycles. A free stream is held to the
    // first rule.
    localparam int RELEASED_WAIT_BOUND = 128;
    localparam int CROWDED_WAIT_BOUND = 192;

    // Every stream is kept busy and the DMA engine sends in every cycle. The streams outside the
    // pattern are held for the first hold cycles and then released for the window.
    task released_window(string label, int hold, int window, bit crowded = 0);
      longint out_before [STREAMS];
      string role;
      longint count;
      int minimum;
      int bound;

      pattern_steps(hold, 1);
      for (int s = 0; s < STREAMS; s++) begin
        wait_run[s] = 0;
        wait_longest[s] = 0;
        out_before[s] = stream_out[s];
      end
      watch_waits = 1;
      pattern_steps(window, 0);
      watch_waits = 0;

      for (int s = 0; s < STREAMS; s++) begin
        count = stream_out[s] - out_before[s];
        if (pattern_period[s] > 0) role = $sformatf("stalled 1 in %0d, phase %0d", pattern_period[s], pattern_phase[s]);
        else role = hold > 0 ? "released" : "free";
        $display("released_streams %s: stream %0d %s, %0d chunks, longest wait %0d cycles", label, s, role, count,
                 wait_longest[s]);
        minimum = crowded && pattern_period[s] > 0 ? window / 32 : window / 16;
        bound = crowded && pattern_period[s] > 0 ? CROWDED_WAIT_BOUND : RELEASED_WAIT_BOUND;
        if (count < minimum) fail($sformatf("%s: stream %0d sent %0d chunks in %0d cycles, under %0d", label, s, count,
                                            window, minimum));
        if (wait_longest[s] > bound) fail($sformatf("%s: stream %0d waited %0d cycles, over %0d", label, s,
                                                    wait_longest[s], bound));
      end
    endtask

    task test_released_streams();
      cycle_limit = cycle + 40000;
      fixed_pattern();
      released_window("fixed", 1000, 6000);
      for (int i = 0; i < 3; i++) begin
        random_pattern();
        released_window($sformatf("pattern %0d", i), 500, 2500);
      end
      wr_stall = '0;
      settle();
    endtask

    task test_released_streams_long();
      cycle_limit = cycle + 120000;
      fixed_pattern();
      released_window("fixed", 1000, 6000);
      for (int i = 0; i < 16; i++) begin
        random_pattern();
        released_window($sformatf("pattern %0d", i), 500, 2500);
      end
      for (int i = 0; i < 16; i++) begin
        moving_pattern();
        released_window($sformatf("moving %0d", i), 0, 3000, 1);
      end
      wr_stall = '0;
      settle();
    endtask

    function int seed_of(string name);
      case (name)
        "basic": return 11;
        "setup_midtraffic": return 12;
        "filter_last": return 13;
        "two_agg": return 14;
        "wr_stall_short": return 15;
        "wr_stall_long": return 16;
        "dma_backpressure": return 17;
        "length_errors": return 18;
        "flush_held": return 19;
        "reset_midtraffic": return 20;
        "stall_fairness": return 21;
        "workload": return 22;
        "wr_stall_periodic": return 23;
        "stall_release": return 24;
        "store_bound": return 25;
        "fair_writer": return 26;
        "released_streams": return 27;
        "released_streams_long": return 28;
        default: return 0;
      endcase
    endfunction

    task run_test(string name);
      case (name)
        "basic": test_basic();
        "setup_midtraffic": test_setup_midtraffic();
        "filter_last": test_filter_last();
        "two_agg": test_two_agg();
        "wr_stall_short": test_wr_stall_short();
        "wr_stall_long": test_wr_stall_long();
        "dma_backpressure": test_dma_backpressure();
        "length_errors": test_length_errors();
        "flush_held": test_flush_held();
        "reset_midtraffic": test_reset_midtraffic();
        "stall_fairness": test_stall_fairness();
        "workload": test_workload();
        "wr_stall_periodic": test_wr_stall_periodic();
        "stall_release": test_stall_release();
        "store_bound": test_store_bound();
        "fair_writer": test_fair_writer();
        "released_streams": test_released_streams();
        "released_streams_long": test_released_streams_long();
        default: ;
      endcase
    endtask

    // +test= takes one name or several joined by +, run in order after one reset
    task run();
      int self_errors;
      string names [$];
      int start;

      if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == "+") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
      foreach (names[i]) begin
        if (seed_of(names[i]) == 0) begin
          $display("BENCH FAIL unknown test %s", names[i]);
          $finish;
        end
      end
      seed = seed_of(names[0]);
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));

      self_errors = self_check();
      if (self_errors != 0) fail($sformatf("reference model failed %0d of its own checks", self_errors));

      model = new();
      for (int s = 0; s < STREAMS; s++) begin
        chunk_counter[s] = $urandom;
        stream_out[s] = 0;
        last_out_cycle[s] = 0;
      end
      for (int k = 0; k < SLICES; k++) seen_footers[k] = 0;
      for (int code = 0; code < 8; code++) seen_flushes[code] = 0;
      for (int c = 0; c < 16; c++) wr_history[c] = '0;

      power_on();
      foreach (names[i]) run_test(names[i]);
      finish_run();
    endtask

  endclass

  traffic_bench bench;

  // sampling and DMA engine, at every rising edge
  always @(posedge clk) begin
    logic valid;
    logic [31:0] tuser;
    logic tlast;
    logic [255:0] data;
    bench.sample();
    bench.drive(valid, tuser, tlast, data);
    s_axis_tvalid <= valid;
    s_axis_tuser <= tuser;
    s_axis_tlast <= tlast;
    s_axis_tdata <= data;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    bench = new();
    bench.run();
  end

endmodule
