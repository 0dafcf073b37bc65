`timescale 1ns/1ps

module rcs_tb;
  import rcs_tb_pkg::*;

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        lane_clk [2];
  logic        lane_rst_n [2];
  logic [31:0] lane_data [2];
  logic        lane_valid [2];
  logic [1:0]  lane_tag [2];
  logic        tx_clk;
  logic [63:0] tx_data;
  logic        tx_valid;
  logic [1:0]  tx_tag;
  logic [63:0] rej_data;
  logic        rej_valid;
  logic        rej_ready;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  rcs dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rxa_clk    (lane_clk[0]),
    .rxa_rst_n  (lane_rst_n[0]),
    .rxa_data   (lane_data[0]),
    .rxa_valid  (lane_valid[0]),
    .rxa_tag    (lane_tag[0]),
    .rxb_clk    (lane_clk[1]),
    .rxb_rst_n  (lane_rst_n[1]),
    .rxb_data   (lane_data[1]),
    .rxb_valid  (lane_valid[1]),
    .rxb_tag    (lane_tag[1]),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_tag     (tx_tag),
    .rej_data   (rej_data),
    .rej_valid  (rej_valid),
    .rej_ready  (rej_ready),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // RUN SETTINGS
  string       test_name;
  int unsigned seed;
  real         core_period_ns;
  real         hclk_period_ns;
  real         lane_period_ns [2];
  real         core_phase_ns;
  real         hclk_phase_ns;
  real         lane_phase_ns [2];
  logic [31:0] ts_base;
  longint      tick_ps;
  logic        settings_ready = 1'b0;
  int          n_lanes;

  // RANDOM STREAMS
  // Own generator, so that every simulator and every start state sees the same stimulus.
  logic [63:0] random_state [4];

  function automatic logic [31:0] rnd(int stream);
    logic [63:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[stream] = x;
    return x[63:32] ^ x[31:0];
  endfunction

  function automatic int urange(int stream, int low, int high);
    return low + int'(rnd(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    return (rnd(stream) % 100) < percent;
  endfunction

  // TIME
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic logic [31:0] current_ts();
    return ts_base + 32'(now_ps() / tick_ps);
  endfunction

  // CLOCKS
  initial begin : core_clock
    real edge_time;
    core_clk = 1'b0;
    wait (settings_ready);
    edge_time = core_phase_ns;
    forever begin
      #(edge_time - $realtime);
      core_clk = ~core_clk;
      edge_time += core_period_ns / 2.0;
    end
  end

  initial begin : ahb_clock
    real edge_time;
    hclk = 1'b0;
    wait (settings_ready);
    edge_time = hclk_phase_ns;
    forever begin
      #(edge_time - $realtime);
      hclk = ~hclk;
      edge_time += hclk_period_ns / 2.0;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_lane_clock
    initial begin
      real edge_time;
      lane_clk[g] = 1'b0;
      wait (settings_ready);
      edge_time = lane_phase_ns[g];
      forever begin
        #(edge_time - $realtime);
        lane_clk[g] = ~lane_clk[g];
        edge_time += lane_period_ns[g] / 2.0;
      end
    end
  end

  // Moves an asynchronous event at least 40 ps away from every clock edge.
  function automatic real edge_distance(real time_ns, real phase_ns, real period_ns);
    real offset;
    real half;
    half = period_ns / 2.0;
    offset = time_ns - phase_ns;
    offset = offset - half * $floor(offset / half);
    return (offset < half - offset) ? offset : half - offset;
  endfunction

  function automatic real clear_of_edges(real time_ns);
    real moved;
    moved = time_ns;
    for (int attempt = 0; attempt < 20; attempt++) begin
      if (edge_distance(moved, core_phase_ns, core_period_ns) > 0.04 &&
          edge_distance(moved, hclk_phase_ns, hclk_period_ns) > 0.04 &&
          edge_distance(moved, lane_phase_ns[0], lane_period_ns[0]) > 0.04 &&
          edge_distance(moved, lane_phase_ns[1], lane_period_ns[1]) > 0.04) begin
        return moved;
      end
      moved += 0.047;
    end
    return moved;
  endfunction

  task automatic wait_until_ns(real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  // Time of the next rising edge of a clock after a given time, or after now.
  function automatic real next_edge_after(real time_ns, real phase_ns, real period_ns);
    real cycles;
    cycles = $floor((time_ns - phase_ns) / period_ns) + 1.0;
    return phase_ns + cycles * period_ns;
  endfunction

  function automatic real next_edge_ns(real phase_ns, real period_ns);
    return next_edge_after($realtime, phase_ns, period_ns);
  endfunction

  // RESULTS
  int  error_count;
  bit  run_finished;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // =========================================================================
  // INGRESS DRIVERS
  // =========================================================================
  beat_t   beat_queue [2][$];
  beat_t   pin_beat [2];
  logic    in_item [2];
  int      since_start [2];
  int      heartbeat_interval [2];    // rx clocks between item starts when idle, 0 for none
  logic    order_hold [2];            // orders wait, heartbeats go on
  int      lane_low_edges [2];
  int      lane_high_edges [2];
  logic    lane_reset_seen [2];

  localparam int CLASS_TAKE       = 0;
  localparam int CLASS_TAKE_LOSE  = 1;    // taken, but a reset that follows may discard it
  localparam int CLASS_MAYBE_FALL = 2;    // taken or ignored, ignoring only discards
  localparam int CLASS_MAYBE_RISE = 3;    // taken or ignored, counts may differ
  localparam int CLASS_IGNORE     = 4;

  longint core_fall_ps;
  longint core_rise_ps;

  function automatic int core_class(longint edge_ps);
    if (!core_rst_n) return (edge_ps - core_fall_ps < 12000) ? CLASS_MAYBE_FALL : CLASS_IGNORE;
    if (edge_ps - core_rise_ps < 2000) return CLASS_IGNORE;
    if (edge_ps - core_rise_ps < 20000) return CLASS_MAYBE_RISE;
    return CLASS_TAKE;
  endfunction

  function automatic int beat_class(int lane, longint edge_ps);
    int own;
    int core;
    own = CLASS_TAKE;
    if (!lane_rst_n[lane]) begin
      own = (lane_low_edges[lane] >= 3) ? CLASS_IGNORE : CLASS_TAKE_LOSE;
    end else if (lane_reset_seen[lane] && lane_high_edges[lane] == 1) begin
      own = CLASS_IGNORE;
    end else if (lane_reset_seen[lane] && lane_high_edges[lane] == 2) begin
      own = CLASS_MAYBE_RISE;
    end
    core = core_class(edge_ps);
    return (core > own) ? core : own;
  endfunction

  function automatic beat_t idle_beat(int lane);
    beat_t beat;
    beat = '0;
    beat.tag = rnd(lane + 1) % 4;
    beat.data = rnd(lane + 1);
    return beat;
  endfunction

  function automatic beat_t choose_beat(int lane);
    beat_t beat;
    int    since;
    // The beat taken at the second edge after a lane reset may or may not count, so the pins stay idle there.
    if (lane_rst_n[lane] && lane_reset_seen[lane] && lane_high_edges[lane] == 1) begin
      since_start[lane]++;
      return idle_beat(lane);
    end
    if (in_item[lane]) begin
      if (beat_queue[lane].size() > 0 && !beat_queue[lane][0].start) begin
        beat = beat_queue[lane].pop_front();
        since_start[lane]++;
        if (beat.stamp) beat.data = current_ts();
        if (!beat.valid) begin
          beat.tag = rnd(lane + 1) % 4;
          beat.data = rnd(lane + 1);
        end
        return beat;
      end
      in_item[lane] = 1'b0;
    end
    since = since_start[lane] + 1;
    if (beat_queue[lane].size() > 0 && beat_queue[lane][0].start &&
        beat_queue[lane][0].not_before_ps <= now_ps() &&
        !(beat_queue[lane][0].is_order && order_hold[lane])) begin
      beat = beat_queue[lane].pop_front();
      in_item[lane] = 1'b1;
      since_start[lane] = 0;
      if (beat.stamp) beat.data = current_ts();
      return beat;
    end
    if (heartbeat_interval[lane] > 0 && since >= heartbeat_interval[lane]) begin
      beat = '0;
      beat.valid = 1'b1;
      beat.tag = TAG_HEARTBEAT;
      beat.data = current_ts();
      beat.start = 1'b1;
      since_start[lane] = 0;
      return beat;
    end
    since_start[lane] = since;
    return idle_beat(lane);
  endfunction

  for (genvar g = 0; g < 2; g++) begin : g_lane_driver
    always @(posedge lane_clk[g]) if (settings_ready) lane_edge(g);
  end

  task automatic lane_edge(int lane);
    longint edge_ps;
    beat_t  beat;
    real    delay_ns;
    edge_ps = now_ps();
    if (!lane_rst_n[lane]) begin
      lane_low_edges[lane]++;
      lane_high_edges[lane] = 0;
      lane_reset_seen[lane] = 1'b1;
    end else begin
      lane_high_edges[lane]++;
      lane_low_edges[lane] = 0;
    end
    decode_beat(lane, pin_beat[lane], beat_class(lane, edge_ps), edge_ps);

    // Data changes 320 to 640 ps after the forwarded edge.
    delay_ns = 0.32 + 0.32 * real'(rnd(lane + 1) % 1001) / 1000.0;
    #(delay_ns);
    beat = choose_beat(lane);
    pin_beat[lane] = beat;
    lane_valid[lane] = beat.valid;
    lane_tag[lane] = beat.tag;
    lane_data[lane] = beat.data;
  endtask

  // =========================================================================
  // INGRESS DECODER, as the interface specification frames beats
  // =========================================================================
  int           frame_state [2];            // 0 idle, 1 to 3 beats of an order taken
  logic [127:0] frame_bits [2];
  longint       frame_first_ps [2];
  logic         frame_lose [2];
  logic [15:0]  framing_model [2];
  logic         framing_exact [2];
  longint       lane_clear_ps [2];           // counters last cleared by the lane's reset
  int           decoded_orders [2];
  int           decoded_forbidden [2];
  window_t      windows [2][$];
  order_t       candidates [2][$];
  int           account_outstanding [1024];
  int           order_serial;
  bit           isolated_orders [logic [31:0]];  // by instrument, sent to an idle block

  function automatic void add_window(int lane, longint from_ps, longint to_ps, int kind);
    window_t window;
    window.from_ps = from_ps;
    window.to_ps = to_ps;
    window.kind = kind;
    windows[lane].push_back(window);
  endfunction

  // Ends every open window of a kind at the given time.
  function automatic void close_windows(int lane, int kind, longint to_ps);
    foreach (windows[lane][index]) begin
      if (windows[lane][index].kind == kind && windows[lane][index].to_ps > to_ps &&
          windows[lane][index].from_ps <= to_ps) begin
        windows[lane][index].to_ps = to_ps;
      end
    end
  endfunction

  function automatic void framing_error(int lane, int beat_class_value);
    framing_model[lane]++;
    if (beat_class_value == CLASS_MAYBE_FALL) framing_exact[lane] = 1'b0;
  endfunction

  function automatic void complete_order(int lane, longint edge_ps);
    order_t order;
    bit     forbid;
    order = '0;
    order.bits = frame_bits[lane];
    order.lane = lane[0];
    order.first_ps = frame_first_ps[lane];
    order.last_ps = edge_ps;
    order.may_lose = frame_lose[lane];
    order.id = order_serial++;
    forbid = 1'b0;
    foreach (windows[lane][index]) begin
      case (windows[lane][index].kind)
        WINDOW_FORBID: begin
          if (edge_ps >= windows[lane][index].from_ps && edge_ps <= windows[lane][index].to_ps) forbid = 1'b1;
        end
        WINDOW_LOSE: begin
          if (edge_ps >= windows[lane][index].from_ps && order.first_ps <= windows[lane][index].to_ps) order.may_lose = 1'b1;
        end
        WINDOW_DROP: begin
          if (order.first_ps >= windows[lane][index].from_ps && order.first_ps <= windows[lane][index].to_ps) order.may_drop = 1'b1;
        end
        WINDOW_PROBE: begin
          if (order.first_ps >= windows[lane][index].from_ps && order.first_ps <= windows[lane][index].to_ps) order.probe = 1'b1;
        end
        default: ;
      endcase
    end
    decoded_orders[lane]++;
    if (forbid) begin
      decoded_forbidden[lane]++;
      return;
    end
    account_outstanding[order_account(order.bits)]++;
    candidates[lane].push_back(order);
  endfunction

  function automatic void idle_tag(int lane, beat_t beat, int beat_class_value, longint edge_ps);
    case (beat.tag)
      TAG_HEARTBEAT: ;
      TAG_FIRST: begin
        frame_state[lane] = 1;
        frame_bits[lane] = '0;
        frame_bits[lane][31:0] = beat.data;
        frame_first_ps[lane] = edge_ps;
        frame_lose[lane] = (beat_class_value != CLASS_TAKE);
      end
      default: framing_error(lane, beat_class_value);
    endcase
  endfunction

  function automatic void decode_beat(int lane, beat_t beat, int beat_class_value, longint edge_ps);
    if (beat_class_value == CLASS_IGNORE) begin
      frame_state[lane] = 0;
      if (!lane_rst_n[lane] && lane_low_edges[lane] >= 3) begin
        framing_model[lane] = '0;
        framing_exact[lane] = 1'b1;
        lane_clear_ps[lane] = edge_ps;
      end
      return;
    end
    if (!beat.valid) return;
    if (beat_class_value == CLASS_MAYBE_RISE && !(beat.tag == TAG_HEARTBEAT && frame_state[lane] == 0)) begin
      framing_exact[lane] = 1'b0;
    end
    if (frame_state[lane] != 0 && beat_class_value != CLASS_TAKE) frame_lose[lane] = 1'b1;
    case (frame_state[lane])
      0: idle_tag(lane, beat, beat_class_value, edge_ps);
      1, 2: begin
        if (beat.tag == TAG_MIDDLE) begin
          if (frame_state[lane] == 1) frame_bits[lane][63:32] = beat.data;
          else frame_bits[lane][95:64] = beat.data;
          frame_state[lane]++;
        end else begin
          framing_error(lane, beat_class_value);
          frame_state[lane] = 0;
          if (beat.tag == TAG_FIRST || beat.tag == TAG_HEARTBEAT) idle_tag(lane, beat, beat_class_value, edge_ps);
        end
      end
      default: begin
        if (beat.tag == TAG_LAST) begin
          frame_bits[lane][127:96] = beat.data;
          frame_state[lane] = 0;
          complete_order(lane, edge_ps);
        end else begin
          framing_error(lane, beat_class_value);
          frame_state[lane] = 0;
          if (beat.tag == TAG_FIRST || beat.tag == TAG_HEARTBEAT) idle_tag(lane, beat, beat_class_value, edge_ps);
        end
      end
    endcase
  endfunction

  // =========================================================================
  // REJECT SINK AND OUTPUT MONITORS
  // =========================================================================
  localparam int SINK_READY    = 0;
  localparam int SINK_MOSTLY   = 1;
  localparam int SINK_HALF     = 2;
  localparam int SINK_PATTERN  = 3;
  localparam int SINK_STALLED  = 4;

  int          sink_mode;
  logic [15:0] sink_pattern;
  int          sink_low_run;
  int          sink_position;

  logic        sample_rej_valid;
  logic [63:0] sample_rej_data;
  logic        sample_rej_ready;
  logic        sample_tx_valid;
  logic [1:0]  sample_tx_tag;
  logic [63:0] sample_tx_data;

  longint      core_cycle;
  int          core_low_edges;
  int          core_high_edges;
  logic        reset_acted;
  logic        rej_holding;
  logic [63:0] rej_held_data;
  longint      rej_present_ps;
  logic        egress_second_due;
  logic [63:0] egress_beat1;
  longint      egress_beat1_ps;

  egress_t     egress_queue [$];
  reject_t     reject_queue [$];
  longint      output_ps [$];
  longint      last_output_cycle;

  function automatic logic sink_next();
    logic ready;
    case (sink_mode)
      SINK_READY: ready = 1'b1;
      SINK_MOSTLY: begin
        if (sink_low_run > 0) begin
          sink_low_run--;
          ready = 1'b0;
        end else if (chance(3, 3)) begin
          sink_low_run = urange(3, 0, 3);
          ready = 1'b0;
        end else begin
          ready = 1'b1;
        end
      end
      SINK_HALF: ready = rnd(3) % 2;
      SINK_PATTERN: begin
        ready = sink_pattern[sink_position % 16];
        sink_position++;
      end
      default: ready = 1'b0;
    endcase
    return ready;
  endfunction

  // The outputs are quiet from the fourth core edge after the pin falls to the third after it rises.
  function automatic bit core_outputs_quiet();
    return (core_low_edges >= 4) || (core_low_edges == 0 && core_high_edges >= 1 && core_high_edges <= 3);
  endfunction

  always @(posedge core_clk) if (settings_ready) core_edge();

  task automatic core_edge();
    longint edge_ps;
    reject_t record;
    edge_ps = now_ps();
    core_cycle++;
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (core_low_edges >= 4) reset_acted = 1'b1;

    if (reset_acted) begin
      if (core_outputs_quiet() && sample_rej_valid) fail("rej_valid is 1 while the core is in reset");
      if (core_low_edges > 0) rej_holding = 1'b0;
      if (sample_rej_valid) begin
        if (!rej_holding) begin
          rej_present_ps = edge_ps;
          rej_held_data = sample_rej_data;
        end else if (sample_rej_data != rej_held_data) begin
          fail($sformatf("rej_data changed from %h to %h while held", rej_held_data, sample_rej_data));
        end
        if (sample_rej_ready) begin
          record.bits = sample_rej_data;
          record.present_ps = rej_present_ps;
          record.transfer_ps = edge_ps;
          reject_queue.push_back(record);
          output_ps.push_back(edge_ps);
          last_output_cycle = core_cycle;
          account_outstanding[sample_rej_data[41:32]]--;
          rej_holding = 1'b0;
          model_advance(1'b0);
        end else begin
          rej_holding = 1'b1;
        end
      end else begin
        if (rej_holding && core_low_edges == 0) fail("rej_valid fell before its record was taken");
        rej_holding = 1'b0;
      end
    end

    #(core_period_ns * 0.2);
    rej_ready = sink_next();
    #(core_period_ns * 0.65);
    sample_rej_valid = rej_valid;
    sample_rej_data = rej_data;
    sample_rej_ready = rej_ready;
  endtask

  // tx_clk comes from the DUT, so its random start state can give an edge before the bench is set up.
  always @(posedge tx_clk) if (settings_ready) egress_edge();

  task automatic egress_edge();
    longint  edge_ps;
    egress_t item;
    edge_ps = now_ps();
    if (reset_acted) begin
      if (core_outputs_quiet() && sample_tx_valid) fail("tx_valid is 1 while the core is in reset");
      if (sample_tx_valid) begin
        if (sample_tx_tag == TAG_FIRST) begin
          if (egress_second_due) fail("egress beat one came where beat two was due");
          egress_beat1 = sample_tx_data;
          egress_beat1_ps = edge_ps;
          egress_second_due = 1'b1;
        end else if (sample_tx_tag == TAG_LAST) begin
          if (!egress_second_due) begin
            fail("egress beat two without beat one");
          end else begin
            item.bits = {sample_tx_data, egress_beat1};
            item.beat1_ps = egress_beat1_ps;
            item.beat2_ps = edge_ps;
            egress_queue.push_back(item);
            output_ps.push_back(edge_ps);
            last_output_cycle = core_cycle;
            account_outstanding[sample_tx_data[17:8]]--;
          end
          egress_second_due = 1'b0;
          model_advance(1'b0);
        end else begin
          fail($sformatf("tx_tag %b with tx_valid", sample_tx_tag));
          egress_second_due = 1'b0;
        end
      end else begin
        if (sample_tx_tag != TAG_HEARTBEAT) fail($sformatf("tx_tag %b while tx_valid is 0", sample_tx_tag));
        if (egress_second_due && core_low_edges == 0) fail("egress beat two missing");
        egress_second_due = 1'b0;
      end
    end
    #(core_period_ns * 0.85);
    sample_tx_valid = tx_valid;
    sample_tx_tag = tx_tag;
    sample_tx_data = tx_data;
  endtask

  // =========================================================================
  // TRANSACTION MODEL
  // =========================================================================
  logic [127:0] model_record [1024];     // exposure, and fields with every settled write applied
  logic         model_known [1024];
  int           pending_writes [1024][$]; // command ids, oldest first
  logic [8:0]   hypotheses [1024];       // bit j: the first j pending writes have taken effect
  logic [127:0] fields_latest [1024];    // fields that a read must return
  step_t        history [1024][$];
  int           table_reads [$];
  command_t     commands [int];
  logic [31:0]  model_seq;
  longint       last_accept_beat1_ps;
  int           dropped_model [2];
  logic         drop_exact [2];
  int           matched_orders;
  int           matched_rejects;
  int           lost_orders;
  real          worst_latency;
  int           probes_measured;
  int           reason_count [5];
  int           ambiguous_orders;
  int           reads_checked;

  function automatic logic [127:0] hypothesis_record(int account, int applied);
    logic [127:0] record;
    record = model_record[account];
    for (int index = 0; index < applied; index++) begin
      record = merge_record(record, commands[pending_writes[account][index]].data,
                            commands[pending_writes[account][index]].mask & 5'b11110);
    end
    return record;
  endfunction

  function automatic void apply_write(int account, int id);
    command_t command;
    step_t    step;
    command = commands[id];
    if (command.error || !command.completed) return;
    model_record[account] = merge_record(model_record[account], command.data, command.mask);
    if (command.mask == 5'h1F) model_known[account] = 1'b1;
    if (command.mask[0]) begin
      step = '0;
      step.is_order = 1'b0;
      step.exposure = model_record[account][39:0];
      step.first_ps = command.issue_ps;
      step.last_ps = command.done_ps;
      history[account].push_back(step);
    end
  endfunction

  // Applies every pending write that an order with this last beat follows for certain.
  function automatic void settle_writes(int account, longint last_ps);
    int         last_index;
    logic [8:0] old_set;
    last_index = -1;
    foreach (pending_writes[account][index]) begin
      if (commands[pending_writes[account][index]].completed &&
          last_ps > commands[pending_writes[account][index]].done_ps) begin
        last_index = index;
      end
    end
    if (last_index < 0) return;
    old_set = hypotheses[account];
    for (int index = 0; index <= last_index; index++) apply_write(account, pending_writes[account].pop_front());
    hypotheses[account] = old_set >> (last_index + 1);
    hypotheses[account][0] = |(old_set & ((9'd1 << (last_index + 2)) - 9'd1));
  endfunction

  function automatic void settle_all_writes(int account);
    while (pending_writes[account].size() > 0) apply_write(account, pending_writes[account].pop_front());
    hypotheses[account] = 9'd1;
  endfunction

  function automatic string order_text(order_t order);
    return $sformatf("order %0d (lane %s, account %0d, session %0d, instrument %h)", order.id,
                     order.lane ? "B" : "A", order_account(order.bits), order_session(order.bits),
                     order_instrument(order.bits));
  endfunction

  // One step of the model, in sequence order. Returns 0 when it must wait for outputs.
  function automatic bit model_step(bit final_mode);
    int           lane;
    order_t       order;
    int           account;
    int           pending;
    logic [8:0]   possible;
    logic [8:0]   consistent;
    logic [2:0]   reason [9];
    bit           reach;
    bit           may_accept;
    bit           may_reject;
    bit           egress_match;
    bit           reject_match;
    logic [2:0]   observed;
    egress_t      egress;
    reject_t      record;
    longint       out_ps;
    logic [127:0] expected_bits;
    logic [31:0]  bound [2];
    step_t        step;

    // Next order: the older head, lane A on a tie. A lane with no head bounds what it may still send.
    for (int index = 0; index < 2; index++) begin
      bound[index] = (frame_state[index] != 0) ? frame_bits[index][31:0] : current_ts();
    end
    if (candidates[0].size() > 0 && candidates[1].size() > 0) begin
      lane = ts_older(candidates[1][0].bits[31:0], candidates[0][0].bits[31:0]) ? 1 : 0;
    end else if (candidates[0].size() > 0) begin
      if (!final_mode && ts_older(bound[1], candidates[0][0].bits[31:0])) return 1'b0;
      lane = 0;
    end else if (candidates[1].size() > 0) begin
      if (!final_mode && !ts_older(candidates[1][0].bits[31:0], bound[0])) return 1'b0;
      lane = 1;
    end else begin
      return 1'b0;
    end
    order = candidates[lane][0];
    account = order_account(order.bits);

    settle_writes(account, order.last_ps);
    if (!model_known[account]) begin
      fail($sformatf("%s uses an account the bench has not written since the core reset", order_text(order)));
      void'(candidates[lane].pop_front());
      return 1'b1;
    end

    // Verdicts under each number of pending writes that may have taken effect.
    pending = pending_writes[account].size();
    if (pending > 8) begin
      fail($sformatf("more than 8 table writes pending on account %0d", account));
      settle_all_writes(account);
      pending = 0;
    end
    possible = '0;
    reason = '{default: 3'd0};
    reach = 1'b0;
    may_accept = 1'b0;
    may_reject = 1'b0;
    for (int applied = 0; applied <= pending; applied++) begin
      reach = reach | hypotheses[account][applied];
      if (reach) begin
        possible[applied] = 1'b1;
        reason[applied] = order_reason(hypothesis_record(account, applied), order.bits);
        if (reason[applied] == 0) may_accept = 1'b1;
        else may_reject = 1'b1;
      end
    end

    // Find the order at the heads of the two ports.
    egress_match = egress_queue.size() > 0 &&
                   order_instrument(egress_queue[0].bits) == order_instrument(order.bits) &&
                   order_session(egress_queue[0].bits) == order_session(order.bits);
    reject_match = reject_queue.size() > 0 &&
                   reject_queue[0].bits[48] == order.lane &&
                   reject_queue[0].bits[60:49] == order_session(order.bits) &&
                   reject_queue[0].bits[41:32] == account &&
                   reject_queue[0].bits[31:0] == model_seq;
    if (!egress_match && !reject_match) begin
      if (!final_mode && ((may_accept && egress_queue.size() == 0) || (may_reject && reject_queue.size() == 0))) begin
        return 1'b0;
      end
      if (order.may_lose || order.may_drop) begin
        if (order.may_drop && !order.may_lose) begin
          if (order.first_ps > lane_clear_ps[lane]) dropped_model[lane]++;
        end else if (order.may_drop) begin
          drop_exact[lane] = 1'b0;
        end
        lost_orders++;
        account_outstanding[account]--;
      end else begin
        fail($sformatf("%s missing: expected %s, heads are %s and %s", order_text(order),
                       may_accept ? (may_reject ? "accept or reject" : "accept") : $sformatf("reject %0d", reason[0]),
                       egress_queue.size() > 0 ? $sformatf("egress instrument %h", order_instrument(egress_queue[0].bits)) : "no egress",
                       reject_queue.size() > 0 ? $sformatf("reject seq %0d account %0d", reject_queue[0].bits[31:0], reject_queue[0].bits[41:32]) : "no reject"));
      end
      void'(candidates[lane].pop_front());
      return 1'b1;
    end

    // Check what came out.
    expected_bits = order.bits;
    expected_bits[83] = 1'b0;
    if (egress_match) begin
      egress = egress_queue.pop_front();
      out_ps = egress.beat1_ps;
      observed = 3'd0;
      if (egress.bits != expected_bits) begin
        fail($sformatf("%s left egress as %h, expected %h", order_text(order), egress.bits, expected_bits));
      end
      if (order.probe) begin
        // From the rx edge that took the last beat to the tx_clk edge that launched beat two.
        real latency;
        latency = real'(egress.beat2_ps - order.last_ps) / (core_period_ns * 1000.0) - 1.0;
        probes_measured++;
        if (latency > worst_latency) worst_latency = latency;
      end
      last_accept_beat1_ps = egress.beat1_ps;
      matched_orders++;
    end else begin
      record = reject_queue.pop_front();
      out_ps = record.present_ps;
      observed = record.bits[44:42];
      if (observed < 1 || observed > 4) fail($sformatf("%s: reject reason %0d", order_text(order), observed));
      if (record.bits[47:45] >= n_lanes) fail($sformatf("%s: check lane %0d in its reject record", order_text(order), record.bits[47:45]));
      if (isolated_orders.exists(order_instrument(order.bits)) && record.bits[47:45] != 3'd0) begin
        fail($sformatf("%s found every lane free but its reject record gives check lane %0d", order_text(order), record.bits[47:45]));
      end
      if (record.bits[63:61] != 0) fail($sformatf("%s: reject record bits 63:61 are %b", order_text(order), record.bits[63:61]));
      if (record.present_ps < last_accept_beat1_ps) begin
        fail($sformatf("%s: reject record seq %0d came out before the egress of an older order", order_text(order), model_seq));
      end
      matched_rejects++;
    end
    reason_count[observed]++;

    // Keep the hypotheses that give the observed verdict and fit the command times.
    consistent = '0;
    for (int applied = 0; applied <= pending; applied++) begin
      if (possible[applied] && reason[applied] == observed) begin
        bit fits;
        bit exposure_written;
        fits = 1'b1;
        exposure_written = 1'b0;
        for (int index = 0; index < applied; index++) begin
          if (out_ps < commands[pending_writes[account][index]].issue_ps) fits = 1'b0;
          if (commands[pending_writes[account][index]].mask[0]) exposure_written = 1'b1;
        end
        if (fits && exposure_written) begin
          fail($sformatf("bench: a table write with exposure on account %0d may fall among its orders", account));
        end
        if (fits) consistent[applied] = 1'b1;
      end
    end
    if (consistent == 0) begin
      fail($sformatf("%s seq %0d: block gives %s, model gives %s", order_text(order), model_seq,
                     observed == 0 ? "accept" : $sformatf("reject %0d", observed),
                     may_accept && !may_reject ? "accept" : $sformatf("reason %0d", reason[0])));
      consistent = possible;
    end
    if (may_accept && may_reject) ambiguous_orders++;
    hypotheses[account] = consistent;
    if (observed == 0) model_record[account][39:0] = exposure_after(model_record[account], order.bits);
    step = '0;
    step.is_order = 1'b1;
    step.exposure = model_record[account][39:0];
    step.first_ps = out_ps;
    step.last_ps = order.last_ps;
    history[account].push_back(step);
    model_seq++;
    void'(candidates[lane].pop_front());
    return 1'b1;
  endfunction

  function automatic void model_advance(bit final_mode);
    int steps;
    steps = 0;
    while (model_step(final_mode)) begin
      steps++;
      if (steps > 100000) begin
        fail("model does not settle");
        return;
      end
    end
  endfunction

  // A read returns the exposure at some point between the orders it may fall between.
  function automatic void check_read(int id);
    command_t command;
    int       account;
    int       low;
    int       high;
    bit       found;
    command = commands[id];
    account = command.account;
    if (!command.completed || command.error || command.uncertain) return;
    if (command.data[127:40] != command.fields[127:40]) begin
      fail($sformatf("table read of account %0d returned fields %h, expected %h", account,
                     command.data[127:40], command.fields[127:40]));
    end
    low = 0;
    high = history[account].size();
    foreach (history[account][index]) begin
      step_t step;
      bit    earlier;
      bit    later;
      step = history[account][index];
      earlier = step.is_order ? (step.first_ps < command.issue_ps) : (step.last_ps <= command.issue_ps);
      later = step.is_order ? (step.last_ps > command.done_ps) : (step.first_ps >= command.done_ps);
      if (earlier) low = index + 1;
      if (later && index < high) high = index;
    end
    found = 1'b0;
    for (int position = (low > 1 ? low : 1); position <= high; position++) begin
      if (position <= history[account].size() && history[account][position - 1].exposure == command.data[39:0]) found = 1'b1;
    end
    reads_checked++;
    if (!found) begin
      fail($sformatf("table read of account %0d returned exposure %h, not one the orders around it leave", account,
                     command.data[39:0]));
    end
  endfunction

  // Ends the model's view of a core-reset period, or of the run.
  function automatic void close_epoch(bit core_reset);
    if (core_reset) begin
      for (int lane = 0; lane < 2; lane++) begin
        foreach (candidates[lane][index]) candidates[lane][index].may_lose = 1'b1;
      end
    end
    model_advance(1'b1);
    foreach (egress_queue[index]) begin
      fail($sformatf("unexpected egress order, instrument %h account %0d", order_instrument(egress_queue[index].bits),
                     order_account(egress_queue[index].bits)));
    end
    foreach (reject_queue[index]) begin
      fail($sformatf("unexpected reject record %h", reject_queue[index].bits));
    end
    egress_queue.delete();
    reject_queue.delete();
    for (int account = 0; account < 1024; account++) settle_all_writes(account);
    foreach (table_reads[index]) check_read(table_reads[index]);
    table_reads.delete();
    if (core_reset) begin
      for (int account = 0; account < 1024; account++) begin
        model_known[account] = 1'b0;
        history[account].delete();
        account_outstanding[account] = 0;
      end
      model_seq = '0;
      last_accept_beat1_ps = 0;
    end
  endfunction

  // =========================================================================
  // AHB-LITE MASTER
  // =========================================================================
  ahb_request_t  ahb_queue [$];
  ahb_response_t ahb_responses [int];
  int            ahb_next_id;
  event          ahb_done_event;
  logic          address_valid;
  ahb_request_t  address_phase;
  logic          data_valid;
  ahb_request_t  data_phase;
  int            data_waits;
  longint        data_accept_ps;
  logic          error_first;
  int            foreign_left;
  logic          foreign_ready;
  logic          foreign_selected;
  int            idle_left;
  logic          sample_hready;
  logic          sample_hresp;
  logic [31:0]   sample_hrdata;
  int            ahb_low_edges;
  int            ahb_high_edges;
  logic          idle_select;
  longint        ahb_accept_ps [int];

  assign hready = foreign_selected ? foreign_ready : hreadyout;

  function automatic int ahb_post(ahb_request_t request);
    request.id = ahb_next_id++;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  // The entry is read only once it exists. Verilator evaluates both operands of an && on it and
  // creates a missing entry when it reads one, with the array's default, which a random start fills.
  function automatic bit ahb_complete(int id);
    if (!ahb_responses.exists(id)) return 1'b0;
    return ahb_responses[id].done;
  endfunction

  task automatic ahb_wait(int id, output ahb_response_t response);
    while (!ahb_complete(id)) @(ahb_done_event);
    response = ahb_responses[id];
  endtask

  function automatic void ahb_finish(ahb_request_t request, logic error, logic aborted, logic [31:0] rdata,
                                     int waits, longint accept_ps, longint done_ps);
    ahb_response_t response;
    response.done = 1'b1;
    response.aborted = aborted;
    response.error = error;
    response.rdata = rdata;
    response.waits = waits;
    response.accept_ps = accept_ps;
    response.done_ps = done_ps;
    ahb_responses[request.id] = response;
    if (request.sel && request.write && request.addr == REG_TBL_CMD) command_done(request.id, error, aborted, done_ps);
    ->ahb_done_event;
  endfunction

  initial begin : ahb_master
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    foreign_ready = 1'b1;
    foreign_selected = 1'b0;
    wait (settings_ready);
    forever begin
      @(posedge hclk);
      ahb_edge();
    end
  end

  task automatic ahb_edge();
    longint edge_ps;
    edge_ps = now_ps();
    if (!hresetn) begin
      ahb_low_edges++;
      ahb_high_edges = 0;
    end else begin
      ahb_high_edges++;
      ahb_low_edges = 0;
    end

    if (!hresetn) begin
      if (data_valid) ahb_finish(data_phase, 1'b0, 1'b1, '0, data_waits, data_accept_ps, edge_ps);
      if (address_valid) ahb_finish(address_phase, 1'b0, 1'b1, '0, 0, 0, edge_ps);
      data_valid = 1'b0;
      address_valid = 1'b0;
      error_first = 1'b0;
      foreign_left = 0;
    end else begin
      // Data phase
      if (data_valid) begin
        if (data_phase.sel) begin
          if (sample_hready && sample_hresp && !error_first) fail($sformatf("ERROR response to %h without its first cycle", data_phase.addr));
          if (error_first && !(sample_hready && sample_hresp)) fail($sformatf("ERROR response to %h not completed in its second cycle", data_phase.addr));
          error_first = !sample_hready && sample_hresp;
        end else if (!sample_hready) begin
          foreign_left--;
        end
        if (sample_hready) begin
          ahb_finish(data_phase, data_phase.sel && sample_hresp, 1'b0, sample_hrdata, data_waits, data_accept_ps, edge_ps);
          data_valid = 1'b0;
        end else begin
          data_waits++;
          if (data_waits == 4000) begin
            fail($sformatf("AHB transfer to %h hangs", data_phase.addr));
            ahb_finish(data_phase, 1'b1, 1'b1, '0, data_waits, data_accept_ps, edge_ps);
            data_valid = 1'b0;
          end
          // The master drops the next transfer in the first cycle of an ERROR response.
          if (data_phase.sel && sample_hresp && address_valid) begin
            ahb_queue.push_front(address_phase);
            address_valid = 1'b0;
          end
        end
      end else if (sample_hresp && ahb_high_edges > 3) begin
        fail("hresp is 1 outside a data phase");
      end

      // Address phase
      if (sample_hready && address_valid) begin
        data_phase = address_phase;
        data_valid = 1'b1;
        data_waits = 0;
        data_accept_ps = edge_ps;
        ahb_accept_ps[address_phase.id] = edge_ps;
        error_first = 1'b0;
        foreign_left = address_phase.sel ? 0 : address_phase.foreign_waits;
        if (address_phase.sel && address_phase.write && address_phase.addr == REG_TBL_CMD &&
            (address_phase.wdata == 1 || address_phase.wdata == 2)) begin
          command_issue(address_phase.id, address_phase.wdata == 2, edge_ps);
        end
        address_valid = 1'b0;
      end
    end

    #(hclk_period_ns * 0.35);
    if (!hresetn) begin
      address_valid = 1'b0;
      idle_left = 0;
    end else if (!address_valid && ahb_queue.size() > 0) begin
      if (idle_left > 0) begin
        idle_left--;
      end else if (ahb_queue[0].idle_before > 0) begin
        idle_left = ahb_queue[0].idle_before - 1;
        ahb_queue[0].idle_before = 0;
      end else begin
        address_phase = ahb_queue.pop_front();
        address_valid = 1'b1;
      end
    end
    if (address_valid) begin
      hsel = address_phase.sel;
      haddr = address_phase.addr;
      htrans = address_phase.trans;
      hwrite = address_phase.write;
      hsize = address_phase.size;
    end else begin
      hsel = idle_select;
      haddr = rnd(3) % 4096;
      htrans = TRANS_IDLE;
      hwrite = rnd(3) % 2;
      hsize = 3'd2;
    end
    hwdata = (data_valid && data_phase.write) ? data_phase.wdata : rnd(3);
    foreign_selected = data_valid && !data_phase.sel;
    foreign_ready = !(data_valid && !data_phase.sel && foreign_left > 0);
    #(hclk_period_ns * 0.5);
    sample_hready = hready;
    sample_hresp = hresp;
    sample_hrdata = hrdata;
  endtask

  // REGISTER ACCESS
  function automatic ahb_request_t ahb_request(logic write, logic [11:0] addr, logic [31:0] wdata);
    ahb_request_t request;
    request = '0;
    request.sel = 1'b1;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.size = 3'd2;
    request.trans = TRANS_NONSEQ;
    return request;
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, output ahb_response_t response);
    int id;
    id = ahb_post(ahb_request(1'b1, addr, data));
    ahb_wait(id, response);
  endtask

  task automatic reg_read(logic [11:0] addr, output ahb_response_t response);
    int id;
    id = ahb_post(ahb_request(1'b0, addr, '0));
    ahb_wait(id, response);
  endtask

  task automatic expect_write(logic [11:0] addr, logic [31:0] data);
    ahb_response_t response;
    reg_write(addr, data, response);
    if (response.aborted || response.error) fail($sformatf("write of %h to %h: %s", data, addr, response.aborted ? "cut" : "ERROR"));
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    ahb_response_t response;
    reg_read(addr, response);
    if (response.aborted || response.error) begin
      fail($sformatf("read of %s: %s", what, response.aborted ? "cut" : "ERROR"));
    end else if ((response.rdata & mask) != (expected & mask)) begin
      fail($sformatf("read of %s gives %h, expected %h", what, response.rdata & mask, expected & mask));
    end
  endtask

  task automatic expect_error(logic write, logic [11:0] addr, logic [2:0] size, string what);
    ahb_request_t  request;
    ahb_response_t response;
    int            id;
    request = ahb_request(write, addr, rnd(0));
    request.size = size;
    id = ahb_post(request);
    ahb_wait(id, response);
    if (!response.error) fail($sformatf("%s: OKAY where ERROR is due", what));
  endtask

  // TABLE COMMANDS
  logic [127:0] shadow_data;
  logic [3:0]   shadow_data_valid;
  logic [9:0]   shadow_account;
  logic         shadow_account_valid;
  logic [4:0]   shadow_mask;
  logic         shadow_mask_valid;

  function automatic void command_issue(int id, logic write, longint issue_ps);
    command_t command;
    int       account;
    command = '0;
    command.write = write;
    command.account = shadow_account;
    command.mask = shadow_mask;
    command.data = shadow_data;
    command.issue_ps = issue_ps;
    command.done_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    command.id = id;
    account = shadow_account;
    if (write) begin
      fields_latest[account] = merge_record(fields_latest[account], shadow_data, shadow_mask);
      pending_writes[account].push_back(id);
    end else begin
      command.fields = fields_latest[account];
      // The answer lands in TBL_DATA, or may have landed if the transfer is cut.
      shadow_data_valid = '0;
    end
    commands[id] = command;
  endfunction

  function automatic void command_done(int id, logic error, logic aborted, longint done_ps);
    if (!commands.exists(id)) return;
    commands[id].completed = !aborted;
    commands[id].error = error;
    commands[id].uncertain = aborted;
    commands[id].done_ps = done_ps;
    if (aborted && commands[id].write) begin
      note($sformatf("table write of account %0d cut by hresetn", commands[id].account));
    end
  endfunction

  // Posts the register writes that a command needs, pipelined, and leaves the command itself to the caller.
  task automatic table_setup(int account, logic [127:0] data, logic [4:0] mask, bit write);
    ahb_request_t request;
    int           count;
    count = 0;
    if (!shadow_account_valid || shadow_account != account) begin
      void'(ahb_post(ahb_request(1'b1, REG_TBL_ACCOUNT, 32'(account))));
      shadow_account = account;
      shadow_account_valid = 1'b1;
    end
    if (write) begin
      for (int word = 0; word < 4; word++) begin
        if (!shadow_data_valid[word] || shadow_data[word * 32 +: 32] != data[word * 32 +: 32]) begin
          request = ahb_request(1'b1, REG_TBL_DATA0 + 12'(4 * word), data[word * 32 +: 32]);
          if (burst_writes && count > 0) request.trans = TRANS_SEQ;
          void'(ahb_post(request));
          shadow_data[word * 32 +: 32] = data[word * 32 +: 32];
          shadow_data_valid[word] = 1'b1;
          count++;
        end else begin
          count = 0;
        end
      end
      if (!shadow_mask_valid || shadow_mask != mask) begin
        void'(ahb_post(ahb_request(1'b1, REG_TBL_MASK, 32'(mask))));
        shadow_mask = mask;
        shadow_mask_valid = 1'b1;
      end
    end
  endtask

  logic burst_writes;

  task automatic table_command(logic write, output ahb_response_t response);
    int id;
    id = ahb_post(ahb_request(1'b1, REG_TBL_CMD, write ? 32'd2 : 32'd1));
    ahb_wait(id, response);
  endtask

  task automatic table_write(int account, logic [127:0] data, logic [4:0] mask, output ahb_response_t response);
    table_setup(account, data, mask, 1'b1);
    table_command(1'b1, response);
    if (response.error || response.aborted) note($sformatf("table write of account %0d: %s", account, response.error ? "ERROR" : "cut"));
  endtask

  // Reads a record and leaves the snapshot to the model's check at the end of the epoch.
  task automatic table_read(int account, output logic [127:0] data, output ahb_response_t response, input bit checked = 1'b1);
    ahb_response_t word_response;
    int            id;
    table_setup(account, '0, '0, 1'b0);
    id = ahb_post(ahb_request(1'b1, REG_TBL_CMD, 32'd1));
    ahb_wait(id, response);
    data = '0;
    if (response.error || response.aborted) return;
    for (int word = 0; word < 4; word++) begin
      reg_read(REG_TBL_DATA0 + 12'(4 * word), word_response);
      if (word_response.error || word_response.aborted) begin
        fail($sformatf("read of TBL_DATA%0d: %s", word, word_response.error ? "ERROR" : "cut"));
      end
      data[word * 32 +: 32] = word_response.rdata;
    end
    shadow_data = data;
    shadow_data_valid = 4'hF;
    if (commands.exists(id)) begin
      commands[id].data = data;
      if (checked) table_reads.push_back(id);
    end
  endtask

  // Settles a write that hresetn cut, by reading the quiet account back.
  task automatic table_resolve(int account);
    logic [127:0]  data;
    ahb_response_t response;
    int            last;
    logic [127:0]  without_write;
    logic [127:0]  with_write;
    if (pending_writes[account].size() == 0) return;
    last = pending_writes[account][$];
    if (!commands[last].uncertain) return;
    void'(pending_writes[account].pop_back());
    settle_all_writes(account);
    table_read(account, data, response, 1'b0);
    if (response.error || response.aborted) begin
      fail($sformatf("read-back of account %0d: %s", account, response.error ? "ERROR" : "cut"));
      return;
    end
    without_write = model_record[account];
    with_write = merge_record(model_record[account], commands[last].data, commands[last].mask);
    if (data == with_write) begin
      model_record[account] = with_write;
      note($sformatf("cut table write of account %0d had taken effect", account));
    end else if (data == without_write) begin
      note($sformatf("cut table write of account %0d had not taken effect", account));
    end else begin
      fail($sformatf("account %0d reads %h after a cut write, expected %h or %h", account, data, without_write, with_write));
      model_record[account] = data;
    end
    fields_latest[account] = model_record[account];
  endtask

  // =========================================================================
  // RESETS AND LANE CONTROL
  // =========================================================================
  logic [1:0] ctrl_model;

  // Orders a lane holds when it closes may be discarded, so each becomes optional.
  function automatic void lose_pending(int lane);
    foreach (candidates[lane][index]) candidates[lane][index].may_lose = 1'b1;
    if (frame_state[lane] != 0) frame_lose[lane] = 1'b1;
  endfunction

  task automatic set_ctrl(logic [1:0] value, output ahb_response_t response);
    longint issue_ps;
    issue_ps = now_ps();
    for (int lane = 0; lane < 2; lane++) begin
      if (!value[lane] && ctrl_model[lane]) lose_pending(lane);
    end
    reg_write(REG_CTRL, 32'(value), response);
    if (response.error || response.aborted) return;
    for (int lane = 0; lane < 2; lane++) begin
      if (value[lane] && !ctrl_model[lane]) begin
        close_windows(lane, WINDOW_FORBID, issue_ps - 40000);
        add_window(lane, issue_ps - 40000, response.done_ps + 40000, WINDOW_LOSE);
      end else if (!value[lane] && ctrl_model[lane]) begin
        add_window(lane, issue_ps, response.done_ps + 40000, WINDOW_LOSE);
        add_window(lane, response.done_ps + 40000, 64'h7FFF_FFFF_FFFF_FFFF, WINDOW_FORBID);
      end
    end
    ctrl_model = value;
  endtask

  task automatic enable_lanes(logic [1:0] value);
    ahb_response_t response;
    set_ctrl(value, response);
    if (response.error || response.aborted) fail($sformatf("CTRL write of %b: %s", value, response.error ? "ERROR" : "cut"));
  endtask

  // Closes the model's epoch once the core is certainly in reset.
  task automatic core_reset_watch();
    int count;
    count = 0;
    while (count < 4) begin
      @(posedge core_clk);
      if (!core_rst_n) count++;
      else count = 0;
    end
    close_epoch(1'b1);
  endtask

  function automatic void core_fall();
    core_fall_ps = now_ps();
    for (int lane = 0; lane < 2; lane++) begin
      if (ctrl_model[lane]) add_window(lane, core_fall_ps, 64'h7FFF_FFFF_FFFF_FFFF, WINDOW_FORBID);
      lose_pending(lane);
    end
    ctrl_model = 2'b00;
  endfunction

  function automatic void ahb_fall();
    shadow_account_valid = 1'b0;
    shadow_mask_valid = 1'b0;
  endfunction

  // Asserts the chosen resets together, each for its own number of its own clock's cycles.
  // Set bits: 0 core, 1 lane A, 2 lane B, 3 AHB.
  task automatic reset_pulse(logic [3:0] which, int core_cycles, int lane_cycles, int ahb_cycles);
    real start_ns;
    real length_ns [4];
    start_ns = clear_of_edges($realtime + 0.05);
    wait_until_ns(start_ns);
    length_ns[0] = core_cycles * core_period_ns;
    length_ns[1] = lane_cycles * lane_period_ns[0];
    length_ns[2] = lane_cycles * lane_period_ns[1];
    length_ns[3] = ahb_cycles * hclk_period_ns;
    if (which[0]) begin
      core_rst_n = 1'b0;
      core_fall();
      fork core_reset_watch(); join_none
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (which[lane + 1]) begin
        lane_rst_n[lane] = 1'b0;
        lose_pending(lane);
      end
    end
    if (which[3]) begin
      hresetn = 1'b0;
      ahb_fall();
    end
    fork
      if (which[0]) begin wait_until_ns(start_ns + length_ns[0]); core_rst_n = 1'b1; core_rise_ps = now_ps(); end
      if (which[1]) begin wait_until_ns(start_ns + length_ns[1]); lane_rst_n[0] = 1'b1; end
      if (which[2]) begin wait_until_ns(start_ns + length_ns[2]); lane_rst_n[1] = 1'b1; end
      if (which[3]) begin wait_until_ns(start_ns + length_ns[3]); hresetn = 1'b1; end
    join
  endtask

  // Waits until the core is out of reset as seen from hclk.
  task automatic wait_core_running();
    ahb_response_t response;
    for (int attempt = 0; attempt < 200; attempt++) begin
      reg_read(REG_STATUS, response);
      if (!response.error && !response.aborted && response.rdata[0]) return;
    end
    fail("STATUS never shows the core out of reset");
  endtask

  // =========================================================================
  // STIMULUS
  // =========================================================================
  int           accounts [$];
  logic [127:0] account_setup [1024];
  logic [11:0]  session_next [2];
  int           instrument_next [2];

  function automatic logic [127:0] new_order(int lane, int account, logic [15:0] quantity, logic [23:0] price);
    logic [127:0] bits;
    bits = make_order(32'd0, quantity, price, 10'(account), rnd(0) % 2, rnd(0) % 2, session_next[lane],
                      {lane[0], 31'(instrument_next[lane])});
    session_next[lane]++;
    instrument_next[lane]++;
    return bits;
  endfunction

  // Queues an order's four beats, with idle cycles inside it when asked.
  function automatic void push_order(int lane, logic [127:0] bits, longint not_before_ps, int gap_percent);
    beat_t beat;
    for (int index = 0; index < 4; index++) begin
      if (index > 0) begin
        while (chance(lane + 1, gap_percent)) begin
          beat = '0;
          beat_queue[lane].push_back(beat);
        end
      end
      beat = '0;
      beat.valid = 1'b1;
      beat.tag = (index == 0) ? TAG_FIRST : ((index == 3) ? TAG_LAST : TAG_MIDDLE);
      beat.data = bits[index * 32 +: 32];
      beat.start = (index == 0);
      beat.stamp = (index == 0);
      beat.is_order = 1'b1;
      beat.not_before_ps = not_before_ps;
      beat_queue[lane].push_back(beat);
    end
  endfunction

  // Queues a raw sequence of tags as one item.
  function automatic void push_raw(int lane, logic [1:0] tags [$], logic [31:0] words [$], longint not_before_ps,
                                   bit held);
    beat_t beat;
    foreach (tags[index]) begin
      beat = '0;
      beat.valid = 1'b1;
      beat.tag = tags[index];
      beat.data = words[index];
      beat.start = (index == 0);
      beat.stamp = (tags[index] == TAG_FIRST || tags[index] == TAG_HEARTBEAT);
      beat.is_order = held;
      beat.not_before_ps = not_before_ps;
      beat_queue[lane].push_back(beat);
    end
  endfunction

  function automatic bit lanes_idle();
    return beat_queue[0].size() == 0 && beat_queue[1].size() == 0 && !in_item[0] && !in_item[1];
  endfunction

  task automatic wait_lanes_idle_lane(int lane);
    while (beat_queue[lane].size() > 0 || in_item[lane]) @(posedge core_clk);
  endtask

  task automatic wait_lanes_idle();
    while (!lanes_idle()) @(posedge core_clk);
  endtask

  // Waits until no output has appeared for the given number of core cycles.
  task automatic wait_quiet(int cycles);
    wait_lanes_idle();
    repeat (cycles) @(posedge core_clk);
    while (core_cycle - last_output_cycle < cycles) @(posedge core_clk);
  endtask

  task automatic wait_account_quiet(int account);
    int count;
    count = 0;
    while (account_outstanding[account] > 0 && count < 20000) begin
      @(posedge core_clk);
      count++;
    end
    if (count == 20000) fail($sformatf("orders of account %0d never leave", account));
  endtask

  function automatic int orders_in_flight();
    int count;
    count = 0;
    foreach (account_outstanding[account]) count += account_outstanding[account];
    return count;
  endfunction

  // Sends an order once every earlier one has left, so that dispatch finds every check lane free.
  task automatic push_isolated(int lane, logic [127:0] bits);
    int count;
    wait_lanes_idle();
    count = 0;
    while (orders_in_flight() > 0 && count < 20000) begin
      @(posedge core_clk);
      count++;
    end
    if (count == 20000) fail("orders never leave before an isolated order");
    repeat (4) @(posedge core_clk);
    isolated_orders[order_instrument(bits)] = 1'b1;
    push_order(lane, bits, 0, 0);
  endtask

  function automatic logic [127:0] plain_record();
    return make_record(40'd0, 40'hFF_FFFF_FFFF, 16'hFFFF, 24'hFF_FFFF, 8'h01);
  endfunction

  // A record that real accounts might hold: most enabled, limits in a normal spread.
  function automatic logic [127:0] typical_record(int stream);
    logic [39:0] credit;
    logic [7:0]  flags;
    credit = 40'd60_000_000_000 + 40'(rnd(stream) % 32'd2_000_000_000) * 40'd100;
    flags = 8'(rnd(stream)) | 8'h01;
    if (chance(stream, 4)) flags = 8'h00;
    return make_record(40'(rnd(stream) % 32'd1_000_000), credit, 16'd10_000, 24'd4_000_000, flags);
  endfunction

  function automatic logic [127:0] typical_order(int lane, int account);
    logic [15:0] quantity;
    logic [23:0] price;
    quantity = chance(0, 3) ? 16'(urange(0, 10_001, 10_500)) : 16'(urange(0, 1, 5_000));
    price = chance(0, 2) ? 24'(urange(0, 4_000_001, 4_100_000)) : 24'(urange(0, 100, 2_000_000));
    return new_order(lane, account, quantity, price);
  endfunction

  task automatic program_accounts();
    ahb_response_t response;
    foreach (accounts[index]) begin
      table_write(accounts[index], account_setup[accounts[index]], 5'h1F, response);
      if (response.error || response.aborted) fail($sformatf("table write of account %0d failed", accounts[index]));
    end
  endtask

  function automatic void choose_accounts(int count, int stride, int stream);
    int account;
    bit used [1024];
    used = '{default: 1'b0};
    accounts.delete();
    while (accounts.size() < count) begin
      account = (rnd(stream) % (1024 / stride)) * stride;
      if (!used[account]) begin
        used[account] = 1'b1;
        accounts.push_back(account);
      end
    end
  endfunction

  // Picks an account, sharing one with the 15 orders before it at the given percentage.
  int recent_accounts [$];

  function automatic int pick_account(int conflict_percent);
    int  account;
    bit  clash;
    if (recent_accounts.size() > 0 && chance(0, conflict_percent)) begin
      account = recent_accounts[rnd(0) % recent_accounts.size()];
    end else begin
      for (int attempt = 0; attempt < 40; attempt++) begin
        account = accounts[rnd(0) % accounts.size()];
        clash = 1'b0;
        foreach (recent_accounts[index]) if (recent_accounts[index] == account) clash = 1'b1;
        if (!clash) break;
      end
    end
    recent_accounts.push_back(account);
    if (recent_accounts.size() > 15) void'(recent_accounts.pop_front());
    return account;
  endfunction

  // =========================================================================
  // RUN START AND END
  // =========================================================================
  task automatic power_up(bit minimum);
    core_rst_n = 1'b0;
    lane_rst_n[0] = 1'b0;
    lane_rst_n[1] = 1'b0;
    hresetn = 1'b0;
    core_fall_ps = 0;
    fork core_reset_watch(); join_none
    fork
      begin wait_until_ns(clear_of_edges((minimum ? CORE_RESET_CYCLES : 100) * core_period_ns)); core_rst_n = 1'b1; core_rise_ps = now_ps(); end
      begin wait_until_ns(clear_of_edges((minimum ? LANE_RESET_CYCLES : 80) * lane_period_ns[0])); lane_rst_n[0] = 1'b1; end
      begin wait_until_ns(clear_of_edges((minimum ? LANE_RESET_CYCLES : 80) * lane_period_ns[1])); lane_rst_n[1] = 1'b1; end
      begin wait_until_ns(clear_of_edges((minimum ? AHB_RESET_CYCLES : 12) * hclk_period_ns)); hresetn = 1'b1; end
    join
    repeat (4) @(posedge hclk);
  endtask

  task automatic start_run(bit minimum);
    ahb_response_t response;
    power_up(minimum);
    expect_read(REG_ID, ID_VALUE, '1, "ID");
    reg_read(REG_CONFIG, response);
    n_lanes = response.rdata[3:0];
    if (response.error || n_lanes < 3 || n_lanes > 6) fail($sformatf("CONFIG gives N_LANES %0d", n_lanes));
    if (n_lanes == 0) n_lanes = 4;
    wait_core_running();
    expect_read(REG_CTRL, 32'd0, 32'h3, "CTRL after reset");
    expect_read(REG_SEQ, 32'd0, '1, "SEQ after reset");
    program_accounts();
  endtask

  task automatic check_counters();
    expect_read(REG_A_FRAMING, 32'(framing_model[0]), framing_exact[0] ? 32'hFFFF : 32'h0, "A_FRAMING");
    expect_read(REG_B_FRAMING, 32'(framing_model[1]), framing_exact[1] ? 32'hFFFF : 32'h0, "B_FRAMING");
    expect_read(REG_A_DROPPED, 32'(dropped_model[0]), drop_exact[0] ? 32'hFFFF : 32'h0, "A_DROPPED");
    expect_read(REG_B_DROPPED, 32'(dropped_model[1]), drop_exact[1] ? 32'hFFFF : 32'h0, "B_DROPPED");
  endtask

  task automatic end_run(int readback_count);
    logic [127:0]  data;
    ahb_response_t response;
    order_hold[0] = 1'b0;
    order_hold[1] = 1'b0;
    sink_mode = SINK_READY;
    wait_quiet(600);
    model_advance(1'b0);
    for (int index = 0; index < accounts.size() && index < readback_count; index++) begin
      table_read(accounts[index], data, response);
      if (response.error || response.aborted) fail($sformatf("read-back of account %0d failed", accounts[index]));
    end
    close_epoch(1'b0);
    check_counters();
    expect_read(REG_SEQ, model_seq, '1, "SEQ at the end");
    for (int lane = 0; lane < 2; lane++) begin
      if (frame_state[lane] != 0) note($sformatf("lane %0d ends inside an order", lane));
    end
    note($sformatf("%0d orders decoded, %0d accepted, %0d rejected (reasons %0d %0d %0d %0d), %0d lost or dropped",
                   decoded_orders[0] + decoded_orders[1] - decoded_forbidden[0] - decoded_forbidden[1],
                   matched_orders, matched_rejects, reason_count[1], reason_count[2], reason_count[3],
                   reason_count[4], lost_orders));
    note($sformatf("%0d table reads checked, %0d orders checked under a table write of unsettled position",
                   reads_checked, ambiguous_orders));
  endtask

  task automatic finish();
    run_finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // Orders leaving per 1,000 core cycles, over outputs 10% to 90% of the run.
  function automatic real steady_rate(output longint from_ps, output longint to_ps);
    int first;
    int last;
    from_ps = 0;
    to_ps = 0;
    if (output_ps.size() < 2) return 0.0;
    output_ps.sort();
    first = output_ps.size() / 10;
    last = (output_ps.size() * 9) / 10;
    from_ps = output_ps[first];
    to_ps = output_ps[last];
    return 1000.0 * real'(last - first) / (real'(to_ps - from_ps) / (core_period_ns * 1000.0));
  endfunction

  // =========================================================================
  // BACKGROUND TRAFFIC AND BUS ACTIVITY
  // =========================================================================
  int  traffic_accounts [$];
  bit  traffic_on;
  bit  traffic_pause [2];
  int  traffic_gap_low [2];         // rx clocks from one order's start to the next
  int  traffic_gap_high [2];
  int  traffic_gap_percent;
  int  traffic_conflict;
  int  excluded_account;
  bit  traffic_small;               // small notionals, so that limits last
  longint traffic_next_ps [2];

  function automatic logic [127:0] traffic_order(int lane, int account);
    if (traffic_small) begin
      return new_order(lane, account, 16'(urange(lane + 1, 1, 200)), 24'(urange(lane + 1, 100, 100_000)));
    end
    return typical_order(lane, account);
  endfunction

  function automatic int pick_traffic_account();
    int account;
    for (int attempt = 0; attempt < 40; attempt++) begin
      account = traffic_accounts[rnd(0) % traffic_accounts.size()];
      if (account != excluded_account) return account;
    end
    return account;
  endfunction

  task automatic traffic_lane(int lane);
    longint spacing_ps;
    int     account;
    traffic_next_ps[lane] = now_ps();
    while (traffic_on) begin
      if (!traffic_pause[lane] && beat_queue[lane].size() < 8) begin
        if (traffic_conflict > 0) begin
          account = pick_account(traffic_conflict);
          if (account == excluded_account) account = pick_traffic_account();
        end else begin
          account = pick_traffic_account();
        end
        if (traffic_next_ps[lane] < now_ps()) traffic_next_ps[lane] = now_ps();
        push_order(lane, traffic_order(lane, account), traffic_next_ps[lane], traffic_gap_percent);
        spacing_ps = longint'(urange(lane + 1, traffic_gap_low[lane], traffic_gap_high[lane]) * lane_period_ns[lane] * 1000.0);
        traffic_next_ps[lane] += spacing_ps;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    fork
      traffic_lane(0);
      traffic_lane(1);
    join_none
  endtask

  // Random register reads and bus traffic for other slaves while orders flow.
  task automatic bus_noise(int count);
    ahb_request_t  request;
    ahb_response_t response;
    logic [11:0]   readable [8];
    int            id;
    readable = '{REG_ID, REG_STATUS, REG_CONFIG, REG_CTRL, REG_A_FRAMING, REG_B_FRAMING, REG_SEQ, REG_TBL_ACCOUNT};
    for (int index = 0; index < count; index++) begin
      idle_select = rnd(3) % 2;
      if (chance(3, 30)) begin
        request = ahb_request(rnd(3) % 2, 12'(rnd(3)), rnd(3));
        request.sel = 1'b0;
        request.foreign_waits = urange(3, 0, 3);
        id = ahb_post(request);
      end
      request = ahb_request(1'b0, readable[rnd(3) % 8], '0);
      request.idle_before = urange(3, 0, 2);
      id = ahb_post(request);
      ahb_wait(id, response);
      if (response.error || response.aborted) fail($sformatf("read of %h: %s", request.addr, response.error ? "ERROR" : "cut"));
      case (request.addr)
        REG_ID: if (response.rdata != ID_VALUE) fail($sformatf("ID reads %h", response.rdata));
        REG_STATUS: if (!response.rdata[0]) fail("STATUS shows the core in reset");
        REG_CONFIG: if (response.rdata[3:0] != n_lanes) fail($sformatf("CONFIG reads %h", response.rdata));
        REG_CTRL: if (response.rdata[1:0] != ctrl_model) fail($sformatf("CTRL reads %b, expected %b", response.rdata[1:0], ctrl_model));
        default: ;
      endcase
    end
    idle_select = 1'b0;
  endtask

  function automatic real first_hclk_edge_after(real time_ns);
    real cycles;
    cycles = $floor((time_ns - hclk_phase_ns) / hclk_period_ns) + 1.0;
    return hclk_phase_ns + cycles * hclk_period_ns;
  endfunction

  // Posts a request so that its address phase lands on the given hclk edge.
  task automatic post_on_edge(real edge_ns, ahb_request_t request, output int id);
    wait_until_ns(edge_ns - 0.8 * hclk_period_ns);
    id = ahb_post(request);
  endtask

  // =========================================================================
  // WORKLOAD
  // =========================================================================
  task automatic test_workload();
    longint from_ps;
    longint to_ps;
    real    rate;
    longint start_ps;
    choose_accounts(128, 1, 0);
    foreach (accounts[index]) account_setup[accounts[index]] = typical_record(0);
    start_run(1'b0);
    enable_lanes(2'b11);
    sink_mode = SINK_MOSTLY;
    start_ps = now_ps() + 60000;
    for (int count = 0; count < 2000; count++) begin
      for (int lane = 0; lane < 2; lane++) push_order(lane, typical_order(lane, pick_account(5)), start_ps, 0);
    end
    wait_lanes_idle();
    end_run(16);
    rate = steady_rate(from_ps, to_ps);
    $display("FIGURE orders_per_kcycle %0.2f", rate);
    $display("FIGURE workload_window_start_ns %0.1f", real'(from_ps) / 1000.0);
    $display("FIGURE workload_window_end_ns %0.1f", real'(to_ps) / 1000.0);
  endtask

  // =========================================================================
  // LATENCY, one lane at a time, the other on heartbeats or closed
  // =========================================================================
  task automatic test_latency();
    longint at_ps;
    int     lane;
    choose_accounts(40, 1, 0);
    start_run(1'b0);
    enable_lanes(2'b11);
    heartbeat_interval[0] = 4;
    heartbeat_interval[1] = 4;
    for (int phase = 0; phase < 4; phase++) begin
      lane = phase % 2;
      if (phase >= 2) enable_lanes(lane == 0 ? 2'b01 : 2'b10);
      at_ps = now_ps() + 80000;
      add_window(lane, at_ps, 64'h7FFF_FFFF_FFFF_FFFF, WINDOW_PROBE);
      for (int count = 0; count < 20; count++) begin
        push_order(lane, new_order(lane, pick_account(0), 16'(urange(0, 1, 1000)), 24'(urange(0, 1, 100_000))), at_ps, 0);
        at_ps += longint'(urange(0, 36, 48) * lane_period_ns[lane] * 1000.0);
      end
      wait_quiet(60);
      close_windows(lane, WINDOW_PROBE, now_ps());
      if (phase >= 2) begin
        enable_lanes(2'b11);
        repeat (60) @(posedge core_clk);
      end
    end
    end_run(40);
    if (probes_measured < 80) fail($sformatf("only %0d latency probes measured", probes_measured));
    $display("FIGURE latency_cycles %0.2f", worst_latency);
  endtask

  // =========================================================================
  // SAME ACCOUNT, orders of one account a few cycles apart with table commands among them
  // =========================================================================
  int hot_accounts [$];

  task automatic landing_command(int account, real at_ns, int kind, logic [127:0] current);
    logic [127:0]  data;
    ahb_request_t  request;
    ahb_response_t response;
    int            id;
    logic [4:0]    mask;
    data = {rnd(2), rnd(2), rnd(2), rnd(2)};
    case (kind)
      0: mask = 5'b00000;
      1: begin
        mask = 5'b00010;
        data[79:40] = current[79:40] + 40'(rnd(2) % 32'd2_000_000) - 40'd1_000_000;
      end
      2: begin
        mask = 5'b00100;
        data[95:80] = 16'(urange(2, 100, 2000));
      end
      3: begin
        mask = 5'b10000;
        data[127:120] = chance(2, 50) ? 8'h00 : 8'h01;
      end
      default: begin
        mask = 5'b01010;
        data[79:40] = current[79:40] + 40'(rnd(2) % 32'd2_000_000) - 40'd1_000_000;
        data[119:96] = 24'(urange(2, 100, 3000));
      end
    endcase
    table_setup(account, data, mask, kind != 0);
    request = ahb_request(1'b1, REG_TBL_CMD, kind == 0 ? 32'd1 : 32'd2);
    // The command waits in idle cycles for its landing time, behind the setup writes.
    if (at_ns > $realtime + real'(ahb_queue.size() + 1) * hclk_period_ns) begin
      request.idle_before = 8'(int'((at_ns - $realtime) / hclk_period_ns) - ahb_queue.size());
    end
    id = ahb_post(request);
    ahb_wait(id, response);
    if (kind == 0 && !response.error && !response.aborted) begin
      for (int word = 0; word < 4; word++) begin
        ahb_response_t word_response;
        reg_read(REG_TBL_DATA0 + 12'(4 * word), word_response);
        data[word * 32 +: 32] = word_response.rdata;
      end
      shadow_data = data;
      shadow_data_valid = 4'hF;
      if (commands.exists(id)) begin
        commands[id].data = data;
        table_reads.push_back(id);
      end
    end
    if (response.error || response.aborted) fail($sformatf("table command on account %0d: %s", account, response.error ? "ERROR" : "cut"));
  endtask

  task automatic test_same_account();
    ahb_response_t response;
    logic [127:0]  record;
    logic [39:0]   notional [3];
    logic [39:0]   sum;
    logic [127:0]  bits [3];
    int            account;
    int            count;
    int            lane;
    longint        at_ps;
    real           first_ns;
    notional = '{default: '0};
    bits = '{default: '0};
    choose_accounts(64, 1, 0);
    hot_accounts.delete();
    for (int index = 0; index < 16; index++) hot_accounts.push_back(accounts[index]);
    for (int index = 16; index < 64; index++) traffic_accounts.push_back(accounts[index]);
    start_run(1'b0);
    enable_lanes(2'b11);
    traffic_gap_low = '{10, 10};
    traffic_gap_high = '{18, 18};
    traffic_small = 1'b1;
    start_traffic();
    for (int trial = 0; trial < 110; trial++) begin
      account = hot_accounts[trial % 16];
      wait_account_quiet(account);
      count = chance(0, 50) ? 3 : 2;
      for (int index = 0; index < count; index++) begin
        lane = rnd(0) % 2;
        bits[index] = new_order(lane, account, 16'(urange(0, 1, 1000)), 24'(urange(0, 1000, 1_000_000)));
        notional[index] = order_notional(bits[index]);
      end
      record = make_record(40'(rnd(0)) << 4, 40'd0, 16'hFFFF, 24'hFF_FFFF, 8'h01);
      sum = record[39:0];
      case (rnd(0) % 6)
        0: sum = sum + notional[0] - 40'd1;
        1: sum = sum + notional[0];
        2: sum = sum + notional[0] + notional[1] / 2;
        3: sum = sum + notional[0] + notional[1];
        4: sum = sum + notional[0] + notional[1] + notional[2] / 2;
        default: sum = sum + notional[0] + notional[1] + notional[2];
      endcase
      record[79:40] = sum;
      table_write(account, record, 5'h1F, response);
      at_ps = now_ps() + 6000;
      first_ns = real'(at_ps) / 1000.0;
      for (int index = 0; index < count; index++) begin
        lane = bits[index][127];
        push_order(lane, bits[index], at_ps, 0);
        at_ps += longint'(urange(0, 0, 7) * 1280);
      end
      if (chance(0, 75)) begin
        landing_command(account, first_ns + real'(urange(0, -8000, 30000)) / 1000.0, rnd(0) % 5, record);
      end
    end
    traffic_on = 1'b0;
    end_run(64);
  endtask

  // =========================================================================
  // SINGLE BANK, every account in bank 0
  // =========================================================================
  task automatic test_single_bank();
    longint from_ps;
    longint to_ps;
    real    rate;
    longint start_ps;
    choose_accounts(64, 4, 0);
    foreach (accounts[index]) account_setup[accounts[index]] = typical_record(0);
    start_run(1'b0);
    enable_lanes(2'b11);
    sink_mode = SINK_MOSTLY;
    start_ps = now_ps() + 60000;
    add_window(0, start_ps, 64'h7FFF_FFFF_FFFF_FFFF, WINDOW_DROP);
    add_window(1, start_ps, 64'h7FFF_FFFF_FFFF_FFFF, WINDOW_DROP);
    for (int count = 0; count < 1200; count++) begin
      for (int lane = 0; lane < 2; lane++) push_order(lane, typical_order(lane, pick_account(5)), start_ps, 0);
    end
    wait_lanes_idle();
    end_run(64);
    rate = steady_rate(from_ps, to_ps);
    $display("FIGURE single_bank_orders_per_kcycle %0.2f", rate);
    note($sformatf("single bank: %0d and %0d orders dropped at the lanes", dropped_model[0], dropped_model[1]));
  endtask

  // =========================================================================
  // TABLE, registers, bus errors and table commands while orders flow
  // =========================================================================
  task automatic register_checks();
    ahb_request_t  request;
    ahb_response_t response;
    int            id;
    logic [11:0]   unmapped [8];
    expect_read(REG_ID, ID_VALUE, '1, "ID");
    expect_read(REG_CONFIG, 32'(n_lanes), 32'hF, "CONFIG");
    expect_read(REG_STATUS, 32'd1, 32'h1, "STATUS");
    expect_read(REG_TBL_ACCOUNT, 32'd0, 32'h3FF, "TBL_ACCOUNT after reset");
    expect_read(REG_TBL_MASK, 32'd0, 32'h1F, "TBL_MASK after reset");

    // Read and write registers
    expect_write(REG_TBL_ACCOUNT, 32'hFFFF_FFFF);
    expect_read(REG_TBL_ACCOUNT, 32'h3FF, 32'h3FF, "TBL_ACCOUNT");
    expect_write(REG_TBL_MASK, 32'hFFFF_FFEA);
    expect_read(REG_TBL_MASK, 32'h0A, 32'h1F, "TBL_MASK");
    shadow_account_valid = 1'b0;
    shadow_mask_valid = 1'b0;
    for (int word = 0; word < 4; word++) begin
      expect_write(REG_TBL_DATA0 + 12'(4 * word), 32'hA5A5_0000 + 32'(word));
    end
    for (int word = 0; word < 4; word++) begin
      expect_read(REG_TBL_DATA0 + 12'(4 * word), 32'hA5A5_0000 + 32'(word), '1, $sformatf("TBL_DATA%0d", word));
    end
    shadow_data_valid = '0;
    expect_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_read(REG_CTRL, 32'h2, 32'h3, "CTRL");
    expect_write(REG_CTRL, 32'h0);
    expect_read(REG_CTRL, 32'h0, 32'h3, "CTRL");

    // Writes to read-only registers are ignored
    expect_write(REG_ID, 32'h0);
    expect_write(REG_STATUS, 32'h0);
    expect_write(REG_CONFIG, 32'h0);
    expect_write(REG_A_FRAMING, 32'hFFFF);
    expect_write(REG_B_DROPPED, 32'hFFFF);
    expect_write(REG_SEQ, 32'h1234);
    expect_read(REG_ID, ID_VALUE, '1, "ID after a write");
    expect_read(REG_CONFIG, 32'(n_lanes), 32'hF, "CONFIG after a write");
    expect_read(REG_A_FRAMING, 32'd0, 32'hFFFF, "A_FRAMING after a write");
    expect_read(REG_B_DROPPED, 32'd0, 32'hFFFF, "B_DROPPED after a write");
    expect_read(REG_SEQ, 32'd0, '1, "SEQ after a write");

    // Commands other than 1 and 2 are ignored
    expect_write(REG_TBL_CMD, 32'd0);
    expect_write(REG_TBL_CMD, 32'd3);
    expect_write(REG_TBL_CMD, 32'hFFFF_FF02);

    // ERROR responses
    expect_error(1'b0, REG_ID, 3'd0, "byte read of ID");
    expect_error(1'b0, REG_ID, 3'd1, "halfword read of ID");
    expect_error(1'b1, REG_CTRL, 3'd3, "doubleword write of CTRL");
    expect_error(1'b0, REG_CTRL + 12'd2, 3'd2, "unaligned read of CTRL");
    expect_error(1'b1, REG_TBL_DATA0 + 12'd1, 3'd2, "unaligned write of TBL_DATA0");
    unmapped = '{12'h024, 12'h03C, 12'h04C, 12'h060, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      expect_error(index % 2, unmapped[index], 3'd2, $sformatf("access to %h", unmapped[index]));
    end
    expect_read(REG_CTRL, 32'h0, 32'h3, "CTRL after ERROR responses");

    // Pipelined transfers with other slaves and their wait states in between
    for (int index = 0; index < 24; index++) begin
      request = ahb_request(rnd(0) % 2, 12'(rnd(0)), rnd(0));
      request.sel = 1'b0;
      request.foreign_waits = urange(0, 0, 4);
      id = ahb_post(request);
      request = ahb_request(1'b0, chance(0, 50) ? REG_ID : REG_CTRL, '0);
      id = ahb_post(request);
      request = ahb_request(1'b1, REG_TBL_DATA0 + 12'(4 * (index % 4)), 32'(index) * 32'h0101_0101);
      id = ahb_post(request);
      request = ahb_request(1'b0, REG_TBL_DATA0 + 12'(4 * (index % 4)), '0);
      id = ahb_post(request);
      ahb_wait(id, response);
      if (response.error || response.rdata != 32'(index) * 32'h0101_0101) fail($sformatf("TBL_DATA read after other slaves' transfers gives %h", response.rdata));
    end
    shadow_data_valid = '0;
  endtask

  task automatic test_table();
    logic [127:0]  data;
    logic [127:0]  record;
    ahb_response_t response;
    int            account;
    int            kind;
    logic [4:0]    mask;
    choose_accounts(8, 1, 0);
    foreach (accounts[index]) begin
      account_setup[accounts[index]] = make_record(40'(rnd(0) % 1000), 40'd500_000_000_000, 16'd10_000, 24'd4_000_000, 8'h01);
    end
    power_up(1'b0);
    reg_read(REG_CONFIG, response);
    n_lanes = response.rdata[3:0];
    wait_core_running();
    register_checks();
    burst_writes = 1'b1;
    program_accounts();
    enable_lanes(2'b11);
    traffic_accounts = accounts;
    traffic_gap_low = '{5, 5};
    traffic_gap_high = '{9, 9};
    traffic_small = 1'b1;
    excluded_account = -1;
    start_traffic();
    idle_select = 1'b1;
    for (int index = 0; index < 140; index++) begin
      account = accounts[rnd(2) % accounts.size()];
      kind = rnd(2) % 10;
      if (kind < 4) begin
        table_read(account, data, response);
        if (response.error || response.aborted) fail($sformatf("table read of account %0d failed", account));
      end else if (kind < 9) begin
        // Limits change under the account's orders; the exposure words carry junk.
        mask = 5'(rnd(2)) & 5'b11110;
        if (mask == 0) mask = 5'b00010;
        data = {rnd(2), rnd(2), rnd(2), rnd(2)};
        data[79:40] = model_record[account][39:0] + 40'(rnd(2) % 32'd2_000_000_000);
        data[95:80] = 16'(urange(2, 150, 400));
        data[119:96] = 24'(urange(2, 90_000, 400_000));
        data[127:120] = chance(2, 85) ? 8'h01 : 8'h00;
        table_write(account, data, mask, response);
        if (response.error || response.aborted) fail($sformatf("table write of account %0d failed", account));
      end else begin
        // A whole record, exposure included, needs the account to be quiet.
        // Orders already queued at the drivers go out first.
        excluded_account = account;
        repeat (60) @(posedge core_clk);
        wait_account_quiet(account);
        record = make_record(40'(rnd(2) % 100_000), 40'd500_000_000_000, 16'd10_000, 24'd4_000_000, 8'h01);
        table_write(account, record, 5'h1F, response);
        if (response.error || response.aborted) fail($sformatf("table write of account %0d failed", account));
        excluded_account = -1;
      end
      repeat (urange(2, 0, 30)) @(posedge hclk);
    end
    idle_select = 1'b0;
    traffic_on = 1'b0;
    end_run(8);
  endtask

  // =========================================================================
  // EXPOSURE NEAR THE TOP OF THE 41-BIT RANGE
  // =========================================================================
  logic [175:0] exposure_cases [64];

  task automatic test_exposure_top();
    ahb_response_t response;
    logic [127:0]  record;
    logic [127:0]  bits;
    logic [127:0]  data;
    logic [2:0]    expected;
    int            account;
    int            lane;
    int            case_count;
    for (int index = 0; index < 64; index++) exposure_cases[index] = '1;
    $readmemh("tests/cases/exposure_top.hex", exposure_cases);
    case_count = 0;
    while (case_count < 64 && exposure_cases[case_count] != '1) case_count++;
    if (case_count == 0) fail("tests/cases/exposure_top.hex holds no case");
    choose_accounts(8, 1, 0);
    start_run(1'b0);
    enable_lanes(2'b11);
    for (int index = 0; index < case_count; index++) begin
      account = accounts[index % 8];
      wait_account_quiet(account);
      record = make_record(exposure_cases[index][175:136], exposure_cases[index][135:96], exposure_cases[index][95:80],
                           exposure_cases[index][79:56], exposure_cases[index][55:48]);
      table_write(account, record, 5'h1F, response);
      lane = index % 2;
      bits = new_order(lane, account, exposure_cases[index][47:32], exposure_cases[index][31:8]);
      expected = exposure_cases[index][2:0];
      if (order_reason(record, bits) != expected) begin
        fail($sformatf("case %0d: the bench's check gives reason %0d, the case file %0d", index, order_reason(record, bits), expected));
      end
      push_order(lane, bits, now_ps() + 4000, 0);
      wait_account_quiet(account);
      repeat (30) @(posedge core_clk);
      table_read(account, data, response);
    end
    replay_top();
    replay_burst();
    stored_replay();
    end_run(8);
  endtask

  // Replays in bursts. Rejects held at the reject report fill the reorder
  // buffer, and orders of eight accounts then queue in both ingress buffers.
  // Once the report takes records again they are dispatched as fast as the
  // check lanes turn over, with write-backs competing for every bank. The even
  // accounts sit above 2**39 with room for every order, and the odd ones have
  // less than 2**39 of credit left and reject every order.
  task automatic replay_burst();
    ahb_response_t response;
    logic [127:0]  record;
    logic [127:0]  data;
    int            account;
    localparam int BLOCKED = 1020;
    localparam int FIRST_ACCOUNT = 600;
    note("replays in bursts");
    for (int round = 0; round < 4; round++) begin
      wait_quiet(40);
      table_write(BLOCKED, make_record(40'd0, 40'hFF_FFFF_FFFF, 16'hFFFF, 24'hFF_FFFF, 8'h00), 5'h1F, response);
      for (int index = 0; index < 8; index++) begin
        if (index % 2 == 0) begin
          record = make_record(40'h80_0000_0000 + 40'(rnd(0)) * 40'd32, 40'hFF_FFFF_FFFF, 16'hFFFF, 24'hFF_FFFF, 8'h01);
        end else begin
          record = make_record(40'h80_0000_0000, 40'hB0_0000_0000, 16'hFFFF, 24'hFF_FFFF, 8'h01);
        end
        table_write(FIRST_ACCOUNT + index, record, 5'h1F, response);
      end
      sink_mode = SINK_STALLED;
      for (int count = 0; count < 75; count++) begin
        for (int lane = 0; lane < 2; lane++) push_order(lane, new_order(lane, BLOCKED, 16'd1, 24'd1), 0, 0);
      end
      for (int count = 0; count < 40; count++) begin
        for (int lane = 0; lane < 2; lane++) begin
          account = FIRST_ACCOUNT + rnd(0) % 8;
          if (account % 2 == 0) begin
            push_order(lane, new_order(lane, account, 16'(urange(0, 1, 100)), 24'(urange(0, 1, 1000))), 0, 0);
          end else begin
            push_order(lane, new_order(lane, account, 16'd16384, 24'hFF_FFFF), 0, 0);
          end
        end
      end
      wait_lanes_idle();
      repeat (60) @(posedge core_clk);
      sink_mode = SINK_READY;
      wait_quiet(100);
      for (int index = 0; index < 8; index++) begin
        table_read(FIRST_ACCOUNT + index, data, response);
        if (response.error || response.aborted) fail($sformatf("read-back of account %0d failed", FIRST_ACCOUNT + index));
      end
    end
  endtask

  // Queues an order with a timestamp of its own rather than the one at its first beat.
  function automatic void push_timed(int lane, logic [127:0] bits, logic [31:0] timestamp);
    bits[31:0] = timestamp;
    push_order(lane, bits, 0, 0);
    beat_queue[lane][beat_queue[lane].size() - 4].stamp = 1'b0;
  endfunction

  // Replays from stored lane results. A stalled reject report fills the
  // reorder buffer with rejects, and pulses of rej_ready then let one burst
  // of nine orders at a time into idle check lanes. The first six are writers
  // in bank 0. The write-backs of the first four hold off the read of the
  // sixth, so the replay orders behind it, in bank 1, finish first and commit
  // later from the results stored in their window entries. They are credit
  // rejects by one unit on an exposure with bit 26 set. Bursts start nine
  // sequence numbers apart, and the two rounds start one apart, so the stored
  // results fall on nearly every window entry. Both lanes carry the bursts
  // with shared timestamps, so that the merge takes them in the order sent.
  task automatic stored_replay();
    ahb_response_t response;
    logic [127:0]  data;
    logic [39:0]   limit;
    logic [31:0]   timestamp;
    int            first;
    int            filler;
    int            pending;
    int            wanted;
    int            aligned;
    int            account;
    localparam int BLOCKED = 1020;
    localparam int WRITER = 700;
    localparam int REPLAY = 701;
    localparam int BURST = 9;
    localparam int BURSTS = 8;
    note("replays from stored lane results");
    table_write(BLOCKED, make_record(40'd0, 40'hFF_FFFF_FFFF, 16'hFFFF, 24'hFF_FFFF, 8'h00), 5'h1F, response);
    for (int index = 0; index < 4; index++) begin
      table_write(WRITER + 4 * index, make_record(40'h400_0000 + 40'(rnd(0) % 4096), 40'hFF_FFFF_FFFF, 16'hFFFF,
                                                  24'hFF_FFFF, 8'h01), 5'h1F, response);
    end
    for (int round = 0; round < 2; round++) begin
      wait_quiet(40);
      limit = 40'h40_0400_0000 + 40'(rnd(0) % 4096);
      table_write(REPLAY, make_record(limit + 40'd1, limit, 16'hFFFF, 24'hFF_FFFF, 8'h01), 5'h1F, response);

      // Rejects that fill the reorder buffer, as many as put the first burst on window entry 0 or 1
      reg_read(REG_SEQ, response);
      filler = 150 + ((round - int'(response.rdata) - 150) & 15);
      first = response.rdata + filler;
      sink_mode = SINK_STALLED;
      for (int index = 0; index < filler; index++) push_order(index % 2, new_order(index % 2, BLOCKED, 16'd1, 24'd1), 0, 0);
      wait_lanes_idle();

      // The bursts, two orders of one timestamp at a time, lane A first on the tie
      timestamp = current_ts() + 32'd8;
      for (int index = 0; index < (BURSTS + 2) * BURST; index++) begin
        if (index % BURST < 6) begin
          account = WRITER + 4 * (rnd(0) % 4);
          push_timed(index % 2, new_order(index % 2, account, 16'(urange(0, 1, 10)), 24'(urange(0, 1, 1000))), timestamp);
        end else begin
          push_timed(index % 2, new_order(index % 2, REPLAY, 16'(urange(0, 1, 100)), 24'(urange(0, 1, 1000))), timestamp);
        end
        if (index % 2 == 1) timestamp += 32'd32;
      end
      wait_lanes_idle();
      repeat (60) @(posedge core_clk);

      // A pulse of rej_ready frees reorder buffer entries and lets as many
      // orders through, give or take one. SEQ shows where a pulse stopped,
      // and a burst that would not start on its first order is let through
      // with the rest of the one before it.
      aligned = 0;
      for (int step = 0; step < 3 * BURSTS && aligned < BURSTS; step++) begin
        reg_read(REG_SEQ, response);
        pending = response.rdata - 1;
        if (pending + BURST > first + BURST * (BURSTS + 2)) break;
        if (pending < first) begin
          wanted = first - pending;
        end else if ((pending - first) % BURST != 0) begin
          wanted = 2 * BURST - (pending - first) % BURST;
        end else begin
          wanted = BURST;
          aligned++;
        end
        @(posedge core_clk);
        sink_mode = SINK_READY;
        repeat (wanted) @(posedge core_clk);
        sink_mode = SINK_STALLED;
        repeat (40) @(posedge core_clk);
      end
      if (aligned < BURSTS / 2) fail($sformatf("only %0d of %0d bursts of stored replays started on their first order", aligned, BURSTS));
      sink_mode = SINK_READY;
      wait_quiet(100);
      for (int index = 0; index < 4; index++) begin
        table_read(WRITER + 4 * index, data, response);
        if (response.error || response.aborted) fail($sformatf("read-back of account %0d failed", WRITER + 4 * index));
      end
      table_read(REPLAY, data, response);
    end
  endtask

  // Replays near the top of the range. Each trial sends two pairs of orders,
  // one on each lane. The replay account gets a rejected order and then the
  // order under test, which is checked again at commit on the forwarded
  // exposure. The other lane's orders use an account in bank 0, whose
  // write-back may hold up the next read there. The gap between the pairs
  // moves that write-back against the read.
  logic [127:0] replay_cases [32];

  task automatic replay_top();
    ahb_response_t response;
    logic [127:0]  record;
    logic [127:0]  first;
    logic [127:0]  second;
    logic [2:0]    expected;
    int            case_count;
    int            quick_account;
    int            replay_account;
    int            quick_lane;
    int            replay_lane;
    int            gap;
    longint        at_ps;
    for (int index = 0; index < 32; index++) replay_cases[index] = '1;
    $readmemh("tests/cases/replay_top.hex", replay_cases);
    case_count = 0;
    while (case_count < 32 && replay_cases[case_count] != '1) case_count++;
    if (case_count == 0) fail("tests/cases/replay_top.hex holds no case");
    note("replays near the top of the range");
    for (int index = 0; index < 16; index++) begin
      wait_account_quiet(512 + 4 * index);
      table_write(512 + 4 * index, plain_record(), 5'h1F, response);
    end
    for (int trial = 0; trial < case_count * 6; trial++) begin
      gap = trial / case_count;
      quick_account = 512 + 4 * (trial % 16);
      replay_account = quick_account + 1 + trial % 3;
      quick_lane = trial % 2;
      replay_lane = 1 - quick_lane;
      record = make_record(replay_cases[trial % case_count][127:88], replay_cases[trial % case_count][87:48],
                           replay_cases[trial % case_count][47:32], 24'hFF_FFFF, 8'h01);
      first = new_order(replay_lane, replay_account, replay_cases[trial % case_count][47:32] + 16'd1, 24'd1);
      second = new_order(replay_lane, replay_account, replay_cases[trial % case_count][47:32],
                         replay_cases[trial % case_count][31:8]);
      expected = replay_cases[trial % case_count][2:0];
      if (order_reason(record, first) != 3'd2 || order_reason(record, second) != expected) begin
        fail($sformatf("replay case %0d: the bench's check gives reasons %0d and %0d, the case file 2 and %0d",
                       trial % case_count, order_reason(record, first), order_reason(record, second), expected));
      end
      wait_account_quiet(replay_account);
      table_write(replay_account, record, 5'h1F, response);
      at_ps = now_ps() + 4000;
      push_order(quick_lane, new_order(quick_lane, quick_account, 16'd1, 24'd1), at_ps, 0);
      push_order(replay_lane, first, at_ps, 0);
      at_ps += longint'(real'(4 + gap) * lane_period_ns[0] * 1000.0);
      push_order(quick_lane, new_order(quick_lane, quick_account, 16'd1, 24'd1), at_ps, 0);
      push_order(replay_lane, second, at_ps, 0);
      wait_account_quiet(replay_account);
    end
  endtask

  // =========================================================================
  // IDLE LANE, back-pressure and lane enables
  // =========================================================================
  // Each step sends two orders together and then an isolated reject, three
  // sequence numbers a step, so the isolated rejects fall on every reorder
  // buffer entry. The reject is held at the port for a few cycles so that its
  // record is read again from the entry, after a commit from another lane.
  task automatic reject_lane_sweep(int rejected, int accepted);
    longint at_ps;
    int     count;
    note("isolated rejects on every reorder buffer entry");
    for (int step = 0; step < 130; step++) begin
      at_ps = now_ps() + 2000;
      push_order(0, new_order(0, accepted, 16'd3, 24'd3), at_ps, 0);
      push_order(1, new_order(1, accepted, 16'd3, 24'd3), at_ps, 0);
      push_isolated(step % 2, new_order(step % 2, rejected, 16'd1, 24'd1));
      sink_mode = SINK_STALLED;
      count = 0;
      while (!rej_holding && count < 2000) begin
        @(posedge core_clk);
        count++;
      end
      if (count == 2000) fail("isolated reject never reached the reject report");
      repeat (3) @(posedge core_clk);
      sink_mode = SINK_READY;
      while (rej_holding) @(posedge core_clk);
    end
    wait_quiet(40);
  endtask

  // The silent lane sends nothing, so the merge waits and the busy lane's
  // orders collect in its buffer. A heartbeat on the silent lane then lets
  // them through at the buffer read rate of one slot per 2 core cycles, which
  // the reject report and the check lanes both exceed.
  task automatic backlog_drain(int silent_lane, int account);
    int     busy_lane;
    int     sent_before;
    int     first;
    real    span_cycles;
    localparam int BACKLOG = 40;
    busy_lane = 1 - silent_lane;
    note($sformatf("backlog on lane %0d", busy_lane));
    heartbeat_interval[silent_lane] = 0;
    repeat (40) @(posedge core_clk);
    sent_before = output_ps.size();
    for (int count = 0; count < BACKLOG; count++) begin
      push_order(busy_lane, new_order(busy_lane, account, 16'd2, 24'd2), 0, 0);
    end
    wait_lanes_idle_lane(busy_lane);
    repeat (20) @(posedge core_clk);
    if (output_ps.size() != sent_before) fail("orders left while an active lane was silent");
    first = output_ps.size();
    push_raw(silent_lane, '{TAG_HEARTBEAT}, '{32'd0}, 0, 1'b0);
    heartbeat_interval[silent_lane] = 4;
    wait_quiet(100);
    if (output_ps.size() - first != BACKLOG) begin
      fail($sformatf("%0d of %0d backlogged orders left", output_ps.size() - first, BACKLOG));
    end else begin
      span_cycles = real'(output_ps[first + BACKLOG - 1] - output_ps[first]) / (core_period_ns * 1000.0);
      note($sformatf("backlog of %0d orders left in %0.1f core cycles", BACKLOG, span_cycles));
      if (span_cycles > real'(2 * (BACKLOG - 1) + 4)) begin
        fail($sformatf("backlog of %0d orders on lane %0d took %0.1f core cycles, more than 2 per order",
                       BACKLOG, busy_lane, span_cycles));
      end
    end
  endtask

  task automatic test_idle_lane();
    int            rejected;
    longint        start_ps;
    choose_accounts(16, 1, 0);
    rejected = accounts[0];
    account_setup[rejected] = make_record(40'd0, 40'hFF_FFFF_FFFF, 16'hFFFF, 24'hFF_FFFF, 8'h00);
    account_setup[accounts[1]] = make_record(40'd0, 40'hFF_FFFF_FFFF, 16'hFFFF, 24'hFF_FFFF, 8'h00);
    start_run(1'b0);
    enable_lanes(2'b11);
    reject_lane_sweep(rejected, accounts[2]);
    backlog_drain(0, rejected);
    backlog_drain(1, rejected);

    // A stalled lane fills everything behind the reject report while the other lane idles on heartbeats.
    sink_mode = SINK_STALLED;
    heartbeat_interval[1] = 1;
    start_ps = now_ps() + 50000;
    add_window(0, start_ps, 64'h7FFF_FFFF_FFFF_FFFF, WINDOW_DROP);
    for (int count = 0; count < 260; count++) begin
      push_order(0, new_order(0, rejected, 16'd10, 24'd10), start_ps, 0);
    end
    wait_lanes_idle();
    close_windows(0, WINDOW_DROP, now_ps());
    repeat (300) @(posedge core_clk);
    push_order(1, new_order(1, accounts[2], 16'd5, 24'd5), 0, 0);
    wait_lanes_idle();
    repeat (200) @(posedge core_clk);
    sink_mode = SINK_READY;
    wait_quiet(300);
    // Lanes idle and outputs quiet: whatever has not come out never will.
    model_advance(1'b1);
    if (dropped_model[0] == 0) fail("the stalled lane dropped nothing, so the buffers never filled");
    check_counters();
    heartbeat_interval[1] = 4;

    // Reject back-pressure in several patterns, half the orders rejected.
    note("back-pressure patterns");
    traffic_accounts = accounts;
    traffic_gap_low = '{7, 7};
    traffic_gap_high = '{9, 9};
    excluded_account = -1;
    start_traffic();
    for (int phase = 0; phase < 8; phase++) begin
      case (phase % 4)
        0: sink_mode = SINK_HALF;
        1: begin sink_mode = SINK_PATTERN; sink_pattern = 16'b0100_1001_0010_0100; end
        2: begin sink_mode = SINK_PATTERN; sink_pattern = 16'h00FF; end
        default: sink_mode = SINK_MOSTLY;
      endcase
      repeat (400) @(posedge core_clk);
    end
    sink_mode = SINK_READY;

    // Lane B closed: its orders are discarded and lane A goes on alone.
    note("lane B closed");
    traffic_pause[1] = 1'b1;
    wait_lanes_idle_lane(1);
    repeat (40) @(posedge core_clk);
    enable_lanes(2'b01);
    repeat (80) @(posedge core_clk);
    for (int count = 0; count < 10; count++) push_order(1, new_order(1, accounts[3], 16'd7, 24'd7), now_ps() + count * 9000, 0);
    repeat (300) @(posedge core_clk);
    wait_lanes_idle_lane(1);
    repeat (40) @(posedge core_clk);
    note("lane B open again");
    enable_lanes(2'b11);
    repeat (60) @(posedge core_clk);
    traffic_pause[1] = 1'b0;
    repeat (600) @(posedge core_clk);
    traffic_on = 1'b0;
    end_run(16);
    if (decoded_forbidden[1] < 10) fail($sformatf("only %0d orders sent to the closed lane", decoded_forbidden[1]));
  endtask

  // =========================================================================
  // FRAMING, malformed beat sequences and the counters
  // =========================================================================
  logic [47:0] framing_cases [64];

  // A middle beat that makes a valid order in either middle position, with a known account.
  function automatic logic [31:0] raw_word(int lane, logic [1:0] tag);
    logic [31:0] word;
    case (tag)
      TAG_MIDDLE: begin
        word = rnd(lane + 1);
        word[17:8] = 10'(accounts[rnd(lane + 1) % accounts.size()]);
        return word;
      end
      TAG_LAST: begin
        instrument_next[lane]++;
        return {lane[0], 31'(instrument_next[lane])};
      end
      default: return '0;
    endcase
  endfunction

  task automatic test_framing();
    logic [1:0]  tags [$];
    logic [31:0] words [$];
    int          case_count;
    int          lane;
    int          errors_before;
    int          orders_before;
    int          length;
    for (int index = 0; index < 64; index++) framing_cases[index] = '0;
    $readmemh("tests/cases/framing.hex", framing_cases);
    case_count = 0;
    while (case_count < 64 && framing_cases[case_count][47:40] != 0) case_count++;
    if (case_count == 0) fail("tests/cases/framing.hex holds no case");
    choose_accounts(16, 1, 0);
    start_run(1'b0);
    enable_lanes(2'b11);
    repeat (60) @(posedge core_clk);

    // Each case alone, and the decoder checked against the count the case file gives.
    for (int index = 0; index < case_count; index++) begin
      lane = index % 2;
      tags.delete();
      words.delete();
      length = framing_cases[index][47:40];
      for (int beat = 0; beat < length; beat++) begin
        tags.push_back(framing_cases[index][2 * beat +: 2]);
        words.push_back(raw_word(lane, framing_cases[index][2 * beat +: 2]));
      end
      errors_before = framing_model[lane];
      orders_before = decoded_orders[lane];
      push_raw(lane, tags, words, 0, 1'b1);
      wait_lanes_idle();
      repeat (4) @(posedge lane_clk[0]);
      repeat (4) @(posedge lane_clk[1]);
      if (framing_model[lane] - errors_before != framing_cases[index][39:32] ||
          decoded_orders[lane] - orders_before != framing_cases[index][31:24]) begin
        fail($sformatf("framing case %0d: the bench counts %0d errors and %0d orders, the case file %0d and %0d", index,
                       framing_model[lane] - errors_before, decoded_orders[lane] - orders_before,
                       framing_cases[index][39:32], framing_cases[index][31:24]));
      end
      repeat (12) @(posedge core_clk);
      expect_read(lane == 0 ? REG_A_FRAMING : REG_B_FRAMING, 32'(framing_model[lane]), 32'hFFFF,
                  $sformatf("lane %0d framing counter after case %0d", lane, index));
    end
    wait_quiet(100);
    check_counters();

    // Random mix of orders with gaps, heartbeats at every interval and random tag sequences.
    for (int count = 0; count < 500; count++) begin
      lane = rnd(0) % 2;
      if (count % 50 == 0) begin
        heartbeat_interval[0] = urange(0, 1, 4);
        heartbeat_interval[1] = urange(0, 1, 4);
      end
      if (chance(0, 12)) begin
        tags.delete();
        words.delete();
        length = urange(0, 1, 6);
        for (int beat = 0; beat < length; beat++) begin
          tags.push_back(2'(rnd(0)));
          words.push_back(raw_word(lane, tags[beat]));
        end
        push_raw(lane, tags, words, 0, 1'b1);
      end else begin
        push_order(lane, typical_order(lane, accounts[rnd(0) % accounts.size()]), 0, chance(0, 50) ? 25 : 0);
      end
    end
    wait_lanes_idle();
    heartbeat_interval[0] = 4;
    heartbeat_interval[1] = 4;
    end_run(16);
  endtask

  // =========================================================================
  // RESETS ALONE, in mid-traffic, and transfers right after each
  // =========================================================================
  int quiet_account;

  // A lane reset, then an order's first beat on the first edge after it ends, which must be ignored.
  task automatic lane_reset_alone(int lane);
    logic [1:0]    tags [$];
    logic [31:0]   words [$];
    real           release_ns;
    real           edge_ns;
    int            id;
    ahb_response_t response;
    logic [11:0]   counter;
    int            cycles;
    cycles = urange(0, 64, 90);
    counter = (lane == 0) ? REG_A_FRAMING : REG_B_FRAMING;
    wait_until_ns(clear_of_edges($realtime + 0.1));
    lane_rst_n[lane] = 1'b0;
    lose_pending(lane);
    note($sformatf("lane %0d reset for %0d cycles", lane, cycles));
    wait_until_ns($realtime + (cycles - 8) * lane_period_ns[lane]);

    // Release just after an rx edge, so that the probe is driven for the first edge after it.
    traffic_pause[lane] = 1'b1;
    heartbeat_interval[lane] = 0;
    while (in_item[lane]) @(posedge core_clk);
    beat_queue[lane].delete();
    tags = '{TAG_FIRST, TAG_MIDDLE, TAG_HEARTBEAT, TAG_MIDDLE, TAG_MIDDLE, TAG_MIDDLE, TAG_HEARTBEAT, TAG_MIDDLE,
             TAG_MIDDLE, TAG_MIDDLE, TAG_LAST};
    words = '{32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, raw_word(lane, TAG_MIDDLE),
              raw_word(lane, TAG_MIDDLE), raw_word(lane, TAG_LAST)};
    release_ns = $realtime + 5.0;
    release_ns = next_edge_after(release_ns, lane_phase_ns[lane], lane_period_ns[lane]) + 0.1;
    edge_ns = first_hclk_edge_after(release_ns);
    fork
      begin
        ahb_request_t request;
        request = ahb_request(1'b0, counter, '0);
        post_on_edge(edge_ns, request, id);
      end
    join_none
    wait_until_ns(release_ns);
    lane_rst_n[lane] = 1'b1;
    push_raw(lane, tags, words, 0, 1'b0);
    // Valid 0 on beats 2, 4, 5, 6 and 8 of the probe: only the heartbeats and the last three beats are real.
    for (int index = 0; index < beat_queue[lane].size(); index++) begin
      if (index == 1 || index == 3 || index == 4 || index == 5 || index == 7) beat_queue[lane][index].valid = 1'b0;
    end
    wait_lanes_idle_lane(lane);
    wait_until_ns($realtime + 20.0);
    while (!ahb_complete(id)) @(posedge hclk);
    response = ahb_responses[id];
    if (response.error || response.aborted || response.rdata[15:0] != 0) begin
      fail($sformatf("read of lane %0d's framing counter on the first hclk edge after its reset: %s %h", lane,
                     response.error ? "ERROR" : "OKAY", response.rdata));
    end
    heartbeat_interval[lane] = 4;
    traffic_pause[lane] = 1'b0;
    repeat (40) @(posedge core_clk);
    expect_read(counter, 32'(framing_model[lane]), 32'hFFFF, $sformatf("lane %0d framing counter after the probe", lane));
    if (framing_model[lane] != 3) fail($sformatf("bench: the probe after lane %0d's reset gave %0d framing errors", lane, framing_model[lane]));
  endtask


  // An AHB reset while a table write is in flight, then a transfer on the first edge after it ends.
  task automatic ahb_reset_alone();
    string         outcome;
    logic [127:0]  data;
    ahb_request_t  request;
    ahb_response_t response;
    int            id;
    int            cycles;
    real           release_ns;
    real           first_edge_ns;
    cycles = urange(0, 8, 20);
    data = model_record[quiet_account];
    data[79:40] = data[79:40] + 40'd12345;
    table_setup(quiet_account, data, 5'b00010, 1'b1);
    id = ahb_post(ahb_request(1'b1, REG_TBL_CMD, 32'd2));
    while (!ahb_accept_ps.exists(id)) @(posedge hclk);
    repeat (urange(0, 0, 2)) @(posedge hclk);
    wait_until_ns(clear_of_edges($realtime + 0.5));
    hresetn = 1'b0;
    ahb_fall();
    note($sformatf("AHB reset for %0d cycles", cycles));
    wait_until_ns($realtime + (cycles - 1) * hclk_period_ns);
    release_ns = next_edge_ns(hclk_phase_ns, hclk_period_ns) + 0.1;
    first_edge_ns = release_ns - 0.1 + hclk_period_ns;
    wait_until_ns(release_ns);
    hresetn = 1'b1;
    request = ahb_request(1'b1, REG_TBL_ACCOUNT, 32'h2A5);
    id = ahb_post(request);
    ahb_wait(id, response);
    if (response.accept_ps <= longint'((first_edge_ns + hclk_period_ns) * 1000.0) + 5) begin
      if (!response.error) fail("a transfer taken while the AHB slave is still in reset was not answered with ERROR");
      expect_read(REG_TBL_ACCOUNT, 32'd0, 32'h3FF, "TBL_ACCOUNT after an ERROR in the reset's last cycles");
    end else begin
      if (response.error) fail("a transfer after the AHB reset's two cycles got ERROR");
      expect_read(REG_TBL_ACCOUNT, 32'h2A5, 32'h3FF, "TBL_ACCOUNT after the first write");
    end
    outcome = response.error ? "ERROR" : "OKAY";
    note($sformatf("first transfer after the AHB reset taken %0.1f ns after the release: %s",
                   real'(response.accept_ps) / 1000.0 - release_ns, outcome));
    shadow_account_valid = 1'b0;
    expect_read(REG_CTRL, 32'(ctrl_model), 32'h3, "CTRL after an AHB reset");
    expect_read(REG_TBL_MASK, 32'd0, 32'h1F, "TBL_MASK after an AHB reset");
    table_resolve(quiet_account);
  endtask

  // Programs every account again and opens the lanes, as software must after a core reset.
  task automatic reopen_lanes();
    shadow_data_valid = '0;
    program_accounts();
    enable_lanes(2'b11);
    repeat (50) @(posedge core_clk);
    order_hold[0] = 1'b0;
    order_hold[1] = 1'b0;
  endtask

  task automatic hold_orders_after(real delay_ns);
    fork
      begin
        #(delay_ns);
        order_hold[0] = 1'b1;
        order_hold[1] = 1'b1;
      end
    join_none
  endtask

  // A core reset in mid-traffic, then a CTRL write whose address phase lands in the core's reset cycles.
  task automatic core_reset_alone();
    string         outcome;
    ahb_request_t  request;
    ahb_response_t response;
    int            id;
    int            cycles;
    real           release_ns;
    real           edge_ns;
    real           core_end_ns;
    logic [1:0]    heartbeat [$];
    logic [31:0]   word [$];
    cycles = urange(0, 80, 110);
    wait_until_ns(clear_of_edges($realtime + 0.1));
    core_rst_n = 1'b0;
    core_fall();
    fork core_reset_watch(); join_none
    hold_orders_after(20.0);
    note($sformatf("core reset for %0d cycles", cycles));

    // While the core is in reset, its registers answer ERROR and STATUS shows it.
    wait_until_ns($realtime + 20.0);
    reg_read(REG_CTRL, response);
    if (!response.error) fail("CTRL read while the core is in reset: OKAY");
    expect_read(REG_STATUS, 32'd0, 32'd1, "STATUS while the core is in reset");
    reg_read(REG_TBL_CMD, response);
    wait_until_ns(real'(core_fall_ps) / 1000.0 + (cycles - 1) * core_period_ns);

    // Release half a nanosecond before an hclk edge, so that edge falls in the core's reset cycles.
    edge_ns = first_hclk_edge_after($realtime + 2.0 * core_period_ns);
    release_ns = edge_ns - 0.5;
    request = ahb_request(1'b1, REG_CTRL, 32'h3);
    fork post_on_edge(edge_ns, request, id); join_none
    heartbeat = '{TAG_HEARTBEAT};
    word = '{32'd0};
    for (int lane = 0; lane < 2; lane++) begin
      push_raw(lane, heartbeat, word, longint'((next_edge_ns(lane_phase_ns[lane], lane_period_ns[lane]) +
               lane_period_ns[lane] * $floor((release_ns - $realtime) / lane_period_ns[lane])) * 1000.0), 1'b0);
    end
    if (clear_of_edges(release_ns) < edge_ns - 0.1) release_ns = clear_of_edges(release_ns);
    wait_until_ns(release_ns);
    core_rst_n = 1'b1;
    core_rise_ps = now_ps();
    core_end_ns = next_edge_ns(core_phase_ns, core_period_ns) + core_period_ns;
    while (!ahb_complete(id)) @(posedge hclk);
    response = ahb_responses[id];
    if (response.accept_ps <= longint'(core_end_ns * 1000.0)) begin
      if (!response.error) fail("a CTRL write in the core's reset cycles was answered OKAY");
    end
    outcome = response.error ? "ERROR" : "OKAY";
    note($sformatf("CTRL write taken %0.2f ns after the core reset's release: %s", real'(response.accept_ps) / 1000.0 - release_ns,
                   outcome));
    wait_core_running();
    expect_read(REG_CTRL, response.error ? 32'd0 : 32'd3, 32'h3, "CTRL after the core reset");
    if (!response.error) begin
      expect_write(REG_CTRL, 32'd0);
    end
    expect_read(REG_SEQ, 32'd0, '1, "SEQ after the core reset");
    check_counters();
    reopen_lanes();
  endtask

  task automatic test_reset_alone();
    choose_accounts(17, 1, 0);
    quiet_account = accounts.pop_back();
    foreach (accounts[index]) account_setup[accounts[index]] = typical_record(0);
    traffic_accounts = accounts;
    accounts.push_back(quiet_account);
    start_run(1'b0);
    enable_lanes(2'b11);
    traffic_gap_low = '{5, 5};
    traffic_gap_high = '{9, 9};
    excluded_account = -1;
    start_traffic();
    repeat (300) @(posedge core_clk);
    lane_reset_alone(0);
    repeat (300) @(posedge core_clk);
    lane_reset_alone(1);
    repeat (300) @(posedge core_clk);
    ahb_reset_alone();
    repeat (300) @(posedge core_clk);
    core_reset_alone();
    repeat (400) @(posedge core_clk);
    traffic_on = 1'b0;
    end_run(17);
  endtask

  // =========================================================================
  // RESETS AT THEIR MINIMUM LENGTHS, in each cycle of a transfer between clocks
  // =========================================================================
  task automatic cut_transfer(logic [3:0] which, int offset, int kind);
    string         what;
    string         outcome;
    logic [127:0]  data;
    ahb_response_t response;
    int            id;
    int            account;
    account = traffic_accounts[rnd(0) % traffic_accounts.size()];
    case (kind)
      0: id = ahb_post(ahb_request(1'b0, REG_CTRL, '0));
      1: begin
        // Orders of the account just ahead, so that the command may have to wait for them.
        push_order(0, traffic_order(0, account), 0, 0);
        push_order(1, traffic_order(1, account), 0, 0);
        repeat (urange(0, 6, 14)) @(posedge core_clk);
        table_setup(account, '0, '0, 1'b0);
        id = ahb_post(ahb_request(1'b1, REG_TBL_CMD, 32'd1));
      end
      2: begin
        data = model_record[quiet_account];
        data[79:40] = data[79:40] + 40'(rnd(0) % 1000);
        table_setup(quiet_account, data, 5'b00010, 1'b1);
        id = ahb_post(ahb_request(1'b1, REG_TBL_CMD, 32'd2));
      end
      default: id = ahb_post(ahb_request(1'b0, REG_SEQ, '0));
    endcase
    while (!ahb_accept_ps.exists(id)) @(posedge hclk);
    repeat (offset) @(posedge hclk);
    wait_until_ns($realtime + hclk_period_ns * real'(urange(0, 5, 95)) / 100.0);
    if (which[0]) hold_orders_after(20.0);
    reset_pulse(which, CORE_RESET_CYCLES, LANE_RESET_CYCLES, AHB_RESET_CYCLES);
    repeat (3) @(posedge hclk);
    while (!ahb_complete(id)) @(posedge hclk);
    response = ahb_responses[id];
    case (kind)
      0: what = "CTRL read";
      1: what = "table read";
      2: what = "table write";
      default: what = "SEQ read";
    endcase
    outcome = response.aborted ? "cut" : (response.error ? "ERROR" : "OKAY");
    note($sformatf("reset %b at hclk cycle %0d of a %s: %s", which, offset, what, outcome));
    if (kind == 0 && !response.error && !response.aborted && response.rdata[1:0] != 2'b11 && response.rdata[1:0] != 2'b00) begin
      fail($sformatf("CTRL read cut by a reset returned %h", response.rdata));
    end

    // The next transfers must get their own answers.
    if (which[0]) begin
      wait_core_running();
      expect_read(REG_CTRL, 32'd0, 32'h3, "CTRL after a core reset");
      expect_read(REG_SEQ, 32'd0, '1, "SEQ after a core reset");
      check_counters();
      reopen_lanes();
    end else begin
      expect_read(REG_CTRL, 32'(ctrl_model), 32'h3, "CTRL after an AHB reset");
      expect_read(REG_TBL_ACCOUNT, 32'd0, 32'h3FF, "TBL_ACCOUNT after an AHB reset");
      expect_read(REG_TBL_MASK, 32'd0, 32'h1F, "TBL_MASK after an AHB reset");
      shadow_account_valid = 1'b0;
      shadow_mask_valid = 1'b0;
      if (kind == 2) table_resolve(quiet_account);
    end
  endtask

  // An AHB reset whose pin falls within a cycle of a table write's address
  // phase, given in hclk periods from that edge. The slave's own reset comes
  // two clocks after the pin, so it may still take the write and raise its
  // request, and the core then aborts the command it has begun. The write
  // has a mask of 0, so whether it took effect does not matter.
  // A table read follows on the first edge after the slave leaves reset,
  // while the core may still be dropping the cut write. It reads account 0,
  // since TBL_ACCOUNT is 0 after the reset, and its data is not checked.
  task automatic abort_table_write(real offset);
    string         outcome;
    string         read_outcome;
    ahb_request_t  request;
    ahb_response_t response;
    real           edge_ns;
    real           release_ns;
    real           first_ns;
    int            id;
    int            read_id;
    table_setup(quiet_account, {rnd(0), rnd(0), rnd(0), rnd(0)}, 5'b00000, 1'b1);
    while (ahb_queue.size() > 0 || address_valid || data_valid) @(posedge hclk);
    edge_ns = first_hclk_edge_after($realtime + 2.0 * hclk_period_ns);
    request = ahb_request(1'b1, REG_TBL_CMD, 32'd2);
    fork post_on_edge(edge_ns, request, id); join_none
    wait_until_ns(edge_ns + offset * hclk_period_ns);
    reset_pulse(4'b1000, CORE_RESET_CYCLES, LANE_RESET_CYCLES, AHB_RESET_CYCLES);

    // Edges 1 and 2 after the pin rises are still in the slave's reset
    release_ns = $realtime;
    first_ns = first_hclk_edge_after(release_ns) + 2.0 * hclk_period_ns;
    post_on_edge(first_ns, ahb_request(1'b1, REG_TBL_CMD, 32'd1), read_id);
    repeat (3) @(posedge hclk);
    while (!ahb_complete(id)) @(posedge hclk);
    response = ahb_responses[id];
    outcome = response.aborted ? "cut" : (response.error ? "ERROR" : "OKAY");
    while (!ahb_complete(read_id)) @(posedge hclk);
    read_outcome = ahb_responses[read_id].aborted ? "cut" : (ahb_responses[read_id].error ? "ERROR" : "OKAY");
    if (ahb_responses[read_id].error || ahb_responses[read_id].aborted) begin
      fail($sformatf("table read on the first hclk edge after an AHB reset: %s", read_outcome));
    end
    note($sformatf("AHB reset %0.1f hclk periods from a table write's address phase: %s, table read taken %0.1f ns after the release: %s",
                   offset, outcome, real'(ahb_responses[read_id].accept_ps) / 1000.0 - release_ns, read_outcome));
    expect_read(REG_CTRL, 32'(ctrl_model), 32'h3, "CTRL after an AHB reset");
    expect_read(REG_TBL_ACCOUNT, 32'd0, 32'h3FF, "TBL_ACCOUNT after an AHB reset");
    expect_read(REG_TBL_MASK, 32'd0, 32'h1F, "TBL_MASK after an AHB reset");
    shadow_account_valid = 1'b0;
    shadow_mask_valid = 1'b0;
    table_resolve(quiet_account);
  endtask

  // A lane reset at its minimum length, starting the given number of edges into an order.
  task automatic cut_order(logic [3:0] which, int offset);
    int lane;
    lane = which[1] ? 0 : 1;
    while (!(in_item[lane] && beat_queue[lane].size() > 0)) @(posedge core_clk);
    repeat (offset) @(posedge core_clk);
    reset_pulse(which, CORE_RESET_CYCLES, LANE_RESET_CYCLES, AHB_RESET_CYCLES);
    repeat (200) @(posedge core_clk);
  endtask

  task automatic test_reset_min();
    ahb_response_t response;
    logic [3:0]    kinds [3];
    int            span;
    choose_accounts(9, 1, 0);
    foreach (accounts[index]) account_setup[accounts[index]] = typical_record(0);
    quiet_account = accounts.pop_back();
    traffic_accounts = accounts;
    accounts.push_back(quiet_account);
    start_run(1'b1);
    enable_lanes(2'b11);
    traffic_gap_low = '{8, 8};
    traffic_gap_high = '{14, 14};
    excluded_account = -1;
    start_traffic();
    repeat (100) @(posedge core_clk);

    // Length of a transfer that crosses into the core
    reg_read(REG_CTRL, response);
    span = response.waits + 1;
    note($sformatf("a CTRL read takes %0d wait states", response.waits));
    if (span > 12) span = 12;

    kinds = '{4'b0001, 4'b1000, 4'b1111};
    foreach (kinds[index]) begin
      for (int offset = 0; offset <= span + 1; offset++) begin
        cut_transfer(kinds[index], offset, (offset + index) % 4);
        repeat (60) @(posedge core_clk);
      end
    end

    // AHB resets around a table write's address phase
    for (int step = 0; step < 8; step++) begin
      abort_table_write(-0.7 + 0.2 * real'(step));
      repeat (60) @(posedge core_clk);
    end
    for (int offset = 0; offset < 5; offset++) begin
      cut_order(4'b0010, offset);
      cut_order(4'b0100, offset);
      cut_order(4'b0110, offset);
    end
    traffic_on = 1'b0;
    end_run(9);
  endtask

  // =========================================================================
  // RANDOM MIX
  // =========================================================================
  task automatic test_random();
    logic [127:0]  data;
    ahb_response_t response;
    int            account;
    longint        end_ps;
    choose_accounts(48, 1, 0);
    foreach (accounts[index]) account_setup[accounts[index]] = typical_record(0);
    traffic_accounts = accounts;
    start_run(1'b0);
    enable_lanes(2'b11);
    traffic_gap_low = '{4, 4};
    traffic_gap_high = '{10, 10};
    traffic_gap_percent = 8;
    traffic_conflict = 8;
    excluded_account = -1;
    start_traffic();
    end_ps = now_ps() + 12_000_000;
    while (now_ps() < end_ps) begin
      case (rnd(0) % 5)
        0: sink_mode = SINK_MOSTLY;
        1: sink_mode = SINK_HALF;
        2: begin sink_mode = SINK_PATTERN; sink_pattern = 16'(rnd(0)) | 16'h0101; end
        default: sink_mode = SINK_READY;
      endcase
      heartbeat_interval[0] = urange(0, 1, 4);
      heartbeat_interval[1] = urange(0, 1, 4);
      bus_noise(urange(0, 2, 6));
      account = accounts[rnd(2) % accounts.size()];
      if (chance(0, 50)) begin
        table_read(account, data, response);
      end else begin
        data = {rnd(2), rnd(2), rnd(2), rnd(2)};
        data[79:40] = 40'd20_000_000_000 + 40'(rnd(2));
        data[95:80] = 16'(urange(2, 4000, 12_000));
        data[119:96] = 24'(urange(2, 1_000_000, 5_000_000));
        data[127:120] = chance(2, 90) ? 8'h01 : 8'h00;
        table_write(account, data, 5'(rnd(2)) & 5'b11110, response);
      end
      repeat (urange(0, 50, 300)) @(posedge core_clk);
    end
    traffic_on = 1'b0;
    end_run(48);
  endtask

  function automatic void configure_test(inout real watchdog_ns);
    case (test_name)
      "workload": watchdog_ns = 30000.0;
      "latency": begin
        ts_base = 32'hFFFF_FFFF - 32'd30000;
        watchdog_ns = 20000.0;
      end
      "same_account": begin
        tick_ps = 1280;
        lane_period_ns[0] = 1.281;
        lane_period_ns[1] = 1.279;
        watchdog_ns = 40000.0;
      end
      "single_bank": watchdog_ns = 30000.0;
      "table": watchdog_ns = 40000.0;
      "exposure_top": watchdog_ns = 40000.0;
      "idle_lane": watchdog_ns = 45000.0;
      "framing": watchdog_ns = 30000.0;
      "reset_alone": begin
        lane_period_ns[0] = 1.279;
        lane_period_ns[1] = 1.281;
        watchdog_ns = 30000.0;
      end
      "reset_min": begin
        lane_period_ns[0] = 1.281;
        lane_period_ns[1] = 1.279;
        watchdog_ns = 60000.0;
      end
      "random": begin
        tick_ps = 640;
        ts_base = 32'h7FFF_FFFF - 32'd8000;
        lane_period_ns[0] = 1.279;
        lane_period_ns[1] = 1.281;
        watchdog_ns = 40000.0;
      end
      default: ;
    endcase
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "same_account": test_same_account();
      "single_bank": test_single_bank();
      "table": test_table();
      "exposure_top": test_exposure_top();
      "idle_lane": test_idle_lane();
      "framing": test_framing();
      "reset_alone": test_reset_alone();
      "reset_min": test_reset_min();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Every variable gets its start value here, because gate-level runs fill uninitialised ones at random.
  function automatic void initialize_bench();
    // Missing entries of an associative array read as its default, so each gets one.
    isolated_orders = '{default: 1'b0};
    commands = '{default: '0};
    ahb_responses = '{default: '0};
    ahb_accept_ps = '{default: 0};
    egress_queue.delete();
    reject_queue.delete();
    output_ps.delete();
    table_reads.delete();
    ahb_queue.delete();
    accounts.delete();
    recent_accounts.delete();
    traffic_accounts.delete();
    hot_accounts.delete();
    error_count = 0;
    run_finished = 1'b0;
    n_lanes = 4;
    core_fall_ps = 0;
    core_rise_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    order_serial = 0;
    sink_mode = SINK_MOSTLY;
    sink_pattern = 16'hFFFF;
    sink_low_run = 0;
    sink_position = 0;
    sample_rej_valid = 1'b0;
    sample_rej_data = '0;
    sample_rej_ready = 1'b0;
    sample_tx_valid = 1'b0;
    sample_tx_tag = '0;
    sample_tx_data = '0;
    core_cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    reset_acted = 1'b0;
    rej_holding = 1'b0;
    rej_held_data = '0;
    rej_present_ps = 0;
    egress_second_due = 1'b0;
    egress_beat1 = '0;
    egress_beat1_ps = 0;
    last_output_cycle = 0;
    model_seq = '0;
    last_accept_beat1_ps = 0;
    matched_orders = 0;
    matched_rejects = 0;
    lost_orders = 0;
    worst_latency = 0.0;
    probes_measured = 0;
    ambiguous_orders = 0;
    reads_checked = 0;
    for (int reason = 0; reason < 5; reason++) reason_count[reason] = 0;
    ahb_next_id = 0;
    address_valid = 1'b0;
    address_phase = '0;
    data_valid = 1'b0;
    data_phase = '0;
    data_waits = 0;
    data_accept_ps = 0;
    error_first = 1'b0;
    foreign_left = 0;
    idle_left = 0;
    sample_hready = 1'b1;
    sample_hresp = 1'b0;
    sample_hrdata = '0;
    ahb_low_edges = 0;
    ahb_high_edges = 0;
    idle_select = 1'b0;
    shadow_data = '0;
    shadow_data_valid = '0;
    shadow_account = '0;
    shadow_account_valid = 1'b0;
    shadow_mask = '0;
    shadow_mask_valid = 1'b0;
    burst_writes = 1'b0;
    ctrl_model = 2'b00;
    traffic_on = 1'b0;
    traffic_gap_percent = 0;
    traffic_conflict = 0;
    traffic_small = 1'b0;
    excluded_account = -1;
    quiet_account = 0;
    for (int lane = 0; lane < 2; lane++) begin
      beat_queue[lane].delete();
      windows[lane].delete();
      candidates[lane].delete();
      pin_beat[lane] = '0;
      lane_valid[lane] = 1'b0;
      lane_tag[lane] = '0;
      lane_data[lane] = '0;
      in_item[lane] = 1'b0;
      since_start[lane] = 0;
      heartbeat_interval[lane] = 4;
      order_hold[lane] = 1'b0;
      lane_low_edges[lane] = 0;
      lane_high_edges[lane] = 0;
      lane_reset_seen[lane] = 1'b0;
      frame_state[lane] = 0;
      frame_bits[lane] = '0;
      frame_first_ps[lane] = 0;
      frame_lose[lane] = 1'b0;
      framing_model[lane] = '0;
      framing_exact[lane] = 1'b1;
      lane_clear_ps[lane] = 0;
      decoded_orders[lane] = 0;
      decoded_forbidden[lane] = 0;
      dropped_model[lane] = 0;
      drop_exact[lane] = 1'b1;
      session_next[lane] = '0;
      instrument_next[lane] = 0;
      traffic_pause[lane] = 1'b0;
      traffic_gap_low[lane] = 4;
      traffic_gap_high[lane] = 8;
      traffic_next_ps[lane] = 0;
      add_window(lane, 0, 64'h7FFF_FFFF_FFFF_FFFF, WINDOW_FORBID);
    end
    for (int account = 0; account < 1024; account++) begin
      pending_writes[account].delete();
      history[account].delete();
      model_record[account] = '0;
      model_known[account] = 1'b0;
      hypotheses[account] = 9'd1;
      fields_latest[account] = '0;
      account_outstanding[account] = 0;
      account_setup[account] = plain_record();
    end
  endfunction

  // =========================================================================
  // MAIN
  // =========================================================================
  initial begin : main
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.06667;
    hclk_period_ns = 3.2;
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = {32'h9E37_79B9 ^ seed, 32'h7F4A_7C15 + 32'(stream) * 32'h1234_5678 + seed};
      void'(rnd(stream));
      void'(rnd(stream));
    end
    lane_period_ns[0] = 1.28;
    lane_period_ns[1] = 1.28;
    core_phase_ns = 0.1 + real'(rnd(0) % 900) / 1000.0;
    hclk_phase_ns = 0.1 + real'(rnd(0) % 3000) / 1000.0;
    lane_phase_ns[0] = 0.1 + real'(rnd(0) % 1200) / 1000.0;
    lane_phase_ns[1] = 0.1 + real'(rnd(0) % 1200) / 1000.0;
    tick_ps = 160;
    ts_base = rnd(0);
    watchdog_ns = 40000.0;
    configure_test(watchdog_ns);
    note($sformatf("test %s seed %0d: core %0.5f ns, rx phases %0.3f and %0.3f ns, periods %0.3f and %0.3f ns",
                   test_name, seed, core_period_ns, lane_phase_ns[0], lane_phase_ns[1], lane_period_ns[0],
                   lane_period_ns[1]));

    core_rst_n = 1'b0;
    lane_rst_n[0] = 1'b0;
    lane_rst_n[1] = 1'b0;
    hresetn = 1'b0;
    rej_ready = 1'b0;
    initialize_bench();
    settings_ready = 1'b1;

    fork
      begin
        #(watchdog_ns);
        if (!run_finished) begin
          fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
          finish();
        end
      end
    join_none

    run_test();
    finish();
  end

endmodule
