// Ingress lane: pin capture, beat assembly and the elastic buffer into core_clk.
module rcs_ingress (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [31:0]  rx_data,
  input  logic         rx_valid,
  input  logic [1:0]   rx_tag,

  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_run,
  input  logic         lane_en,

  output logic         head_valid,
  output logic         head_kind,
  output logic [31:0]  head_ts,
  output logic [127:0] head_order,
  input  logic         head_pop,
  output logic         active,
  output logic [15:0]  framing,
  output logic [15:0]  dropped
);

  // GRAY CODES
  function automatic logic [6:0] slot_to_gray(input logic [6:0] slot);
    return slot ^ (slot >> 1);
  endfunction

  function automatic logic [6:0] gray_to_slot(input logic [6:0] gray);
    logic [6:0] slot;
    slot[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      slot[i] = slot[i + 1] ^ gray[i];
    end
    return slot;
  endfunction

  function automatic logic [15:0] gray_to_count(input logic [15:0] gray);
    logic [15:0] count;
    count[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      count[i] = count[i + 1] ^ gray[i];
    end
    return count;
  endfunction

  function automatic logic [15:0] gray_step(input logic [15:0] gray);
    logic [15:0] count;
    count = gray_to_count(gray) + 16'd1;
    return count ^ (count >> 1);
  endfunction

  // RX DOMAIN

  // RESET AND RUN FLAGS
  logic rx_rst;
  logic rx_run;          // low in reset and for one clock after it
  logic core_seen_run;

  rcs_reset_sync u_rx_rst_sync (
    .clk     (rx_clk),
    .rst_n_i (rx_rst_n),
    .rst_o   (rx_rst)
  );

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      rx_run <= 1'b0;
    end else begin
      rx_run <= 1'b1;
    end
  end

  rcs_sync2 u_core_run_sync (
    .clk (rx_clk),
    .d   (core_run),
    .q   (core_seen_run)
  );

  // PIN CAPTURE
  // These flops have no reset and no logic in front, because the layout places
  // them at the pins and balances their clock.
  logic [31:0] capture_data;
  logic        capture_valid;
  logic [1:0]  capture_tag;

  always_ff @(posedge rx_clk) begin
    capture_data  <= rx_data;
    capture_valid <= rx_valid;
    capture_tag   <= rx_tag;
  end

  // BUFFER OCCUPANCY
  logic [6:0] rptr;          // core domain, Gray
  logic [6:0] rx_rptr;
  logic [6:0] wslot;         // next slot to fill, binary
  logic [6:0] wptr;          // Gray copy of wslot one clock later
  logic [6:0] used;
  logic       full;
  logic       few;

  rcs_sync2 #(.W(7)) u_rptr_sync (
    .clk (rx_clk),
    .d   (rptr),
    .q   (rx_rptr)
  );

  assign used = wslot - gray_to_slot(rx_rptr);
  assign full = used[6];
  assign few  = used < 7'd8;

  // FRAMING
  typedef enum logic [1:0] {
    FRAME_IDLE   = 2'd0,
    FRAME_FIRST  = 2'd1,
    FRAME_SECOND = 2'd2,
    FRAME_THIRD  = 2'd3
  } frame_t;

  frame_t frame;
  logic   dropping;          // order in progress found the buffer full
  logic   beat;
  logic   tag_expected;
  logic   framing_error;
  logic   advance;
  logic   fresh;             // taken as if no order were in progress
  logic   start_order;
  logic   start_heartbeat;

  // Beats sampled in the two clocks after rx_rst_n rises still see rx_run low.
  assign beat            = capture_valid & rx_run & !rx_rst & core_seen_run;
  assign tag_expected    = (frame == FRAME_THIRD) ? (capture_tag == 2'b11) : (capture_tag == 2'b10);
  assign advance         = beat & (frame != FRAME_IDLE) & tag_expected;
  assign framing_error   = beat & ((frame != FRAME_IDLE) ? !tag_expected : capture_tag[1]);
  assign fresh           = beat & !advance;
  assign start_order     = fresh & (capture_tag == 2'b01);
  assign start_heartbeat = fresh & (capture_tag == 2'b00);

  always_ff @(posedge rx_clk) begin
    if (rx_rst || !core_seen_run) begin
      frame    <= FRAME_IDLE;
      dropping <= 1'b0;
    end else if (start_order) begin
      frame    <= FRAME_FIRST;
      dropping <= full;
    end else if (advance) begin
      frame    <= frame_t'(frame + 2'd1);   // FRAME_THIRD wraps to FRAME_IDLE
    end else if (fresh) begin
      frame    <= FRAME_IDLE;
    end
  end

  // COUNTERS
  logic [15:0] framing_gray;
  logic [15:0] dropped_gray;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      framing_gray <= '0;
    end else if (framing_error) begin
      framing_gray <= gray_step(framing_gray);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      dropped_gray <= '0;
    end else if (start_order && full) begin
      dropped_gray <= gray_step(dropped_gray);
    end
  end

  // BUFFER WRITE
  logic [31:0] low_word;     // beat one, then beat three
  logic        write_first;
  logic        write_last;
  logic        write_heartbeat;
  logic        buffer_we;
  logic [6:0]  buffer_waddr;
  logic [63:0] buffer_wdata;

  always_ff @(posedge rx_clk) begin
    if (capture_valid) begin
      low_word <= capture_data;
    end
  end

  assign write_first     = advance & (frame == FRAME_FIRST) & !dropping;
  assign write_last      = advance & (frame == FRAME_THIRD) & !dropping;
  assign write_heartbeat = start_heartbeat & few;

  // Word 0 holds order bits 63:0. Word 1 holds bits 127:64 with bit 19 (order
  // bit 83) replaced by the slot kind, or a heartbeat's timestamp in 63:32.
  assign buffer_we    = write_first | write_last | write_heartbeat;
  assign buffer_waddr = {wslot[5:0], !write_first};
  assign buffer_wdata = {capture_data,
                         low_word[31:20],
                         write_first ? low_word[19] : !capture_tag[0],
                         low_word[18:0]};

  // The joint-reset clear waits for four clocks of the lane's own reset, so
  // that the core's run flag seen here is not one from before a core reset
  // that has just ended.
  logic [3:0] reset_settle;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      reset_settle <= {reset_settle[2:0], 1'b1};
    end else begin
      reset_settle <= '0;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst && reset_settle[3] && !core_seen_run) begin
      wslot <= '0;
    end else if (write_last || write_heartbeat) begin
      wslot <= wslot + 7'd1;
    end
  end

  always_ff @(posedge rx_clk) begin
    wptr <= slot_to_gray(wslot);
  end

  // CORE DOMAIN

  // CROSSINGS
  logic        lane_seen_run;
  logic [6:0]  core_wptr;
  logic [15:0] framing_sync;
  logic [15:0] dropped_sync;

  rcs_sync2 u_rx_run_sync (
    .clk (core_clk),
    .d   (rx_run),
    .q   (lane_seen_run)
  );

  rcs_sync2 #(.W(7)) u_wptr_sync (
    .clk (core_clk),
    .d   (wptr),
    .q   (core_wptr)
  );

  rcs_sync2 #(.W(16)) u_framing_sync (
    .clk (core_clk),
    .d   (framing_gray),
    .q   (framing_sync)
  );

  rcs_sync2 #(.W(16)) u_dropped_sync (
    .clk (core_clk),
    .d   (dropped_gray),
    .q   (dropped_sync)
  );

  always_ff @(posedge core_clk) begin
    framing <= gray_to_count(framing_sync);
    dropped <= gray_to_count(dropped_sync);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      active <= 1'b0;
    end else begin
      active <= lane_en & lane_seen_run;
    end
  end

  // READ SEQUENCE
  // Word 1 is read first because it carries the kind. A heartbeat is complete
  // with it, an order needs word 0 in the next read. The word 0 read is issued
  // before the kind is known, so the SRAM inputs depend on flops only.
  typedef enum logic [2:0] {
    READ_IDLE      = 3'd0,
    UPPER_DATA     = 3'd1,
    LOWER_DATA     = 3'd2,
    HOLD_ORDER     = 3'd3,
    HOLD_HEARTBEAT = 3'd4
  } read_t;

  read_t       read_state;
  logic [6:0]  rslot;          // next slot to read, binary
  logic        normal;
  logic        pending;        // a slot is in the buffer
  logic        next_valid;
  logic        room;           // head or next entry free, without a pop
  logic        space;          // the same, counting a pop in this cycle
  logic        issue_upper;
  logic        issue_lower;
  logic        read_kind;
  logic        push;
  logic        step;
  logic [63:0] buffer_rdata;

  assign normal    = !core_rst & lane_en & lane_seen_run;
  assign pending   = core_wptr != rptr;
  assign room      = !(head_valid & next_valid);
  assign space     = room | head_pop;
  assign read_kind = buffer_rdata[19];

  always_comb begin
    issue_upper = 1'b0;
    issue_lower = 1'b0;
    push        = 1'b0;
    step        = 1'b0;
    case (read_state)
      READ_IDLE: begin
        issue_upper = pending;
      end
      UPPER_DATA: begin
        issue_lower = room;
        push        = read_kind & space;
        step        = read_kind | room;
      end
      LOWER_DATA: begin
        issue_upper = pending;
        push        = 1'b1;
      end
      HOLD_ORDER: begin
        issue_lower = room;
        step        = room;
      end
      // Entries free only by a pop, which ends this state at once, so room
      // stays 0 here and the next read waits for READ_IDLE.
      HOLD_HEARTBEAT: begin
        push = space;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!normal) begin
      read_state <= READ_IDLE;
    end else begin
      case (read_state)
        READ_IDLE, LOWER_DATA: begin
          if (issue_upper) begin
            read_state <= UPPER_DATA;
          end else begin
            read_state <= READ_IDLE;
          end
        end
        UPPER_DATA: begin
          if (read_kind && space) begin
            read_state <= READ_IDLE;
          end else if (read_kind) begin
            read_state <= HOLD_HEARTBEAT;
          end else if (room) begin
            read_state <= LOWER_DATA;
          end else begin
            read_state <= HOLD_ORDER;
          end
        end
        HOLD_ORDER: begin
          if (room) begin
            read_state <= LOWER_DATA;
          end
        end
        HOLD_HEARTBEAT: begin
          if (space) begin
            read_state <= READ_IDLE;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // READ POINTER
  // In joint reset the pointer takes the write pointer's value. Otherwise it
  // moves one slot at a time, so a flush steps it toward the write pointer.
  always_ff @(posedge core_clk) begin
    if (core_rst && !lane_seen_run) begin
      rslot <= gray_to_slot(core_wptr);
      rptr  <= core_wptr;
    end else if (normal ? step : pending) begin
      rslot <= rslot + 7'd1;
      rptr  <= slot_to_gray(rslot + 7'd1);
    end
  end

  rcs_regfile u_buffer (
    .wclk  (rx_clk),
    .we    (buffer_we),
    .waddr (buffer_waddr),
    .wdata (buffer_wdata),
    .rclk  (core_clk),
    .re    (normal & (issue_upper | issue_lower)),
    .raddr ({rslot[5:0], issue_upper}),
    .rdata (buffer_rdata)
  );

  // SLOT ASSEMBLY
  logic [62:0]  upper_word;     // word 1 without the kind bit
  logic         slot_kind;
  logic [127:0] slot_order;

  always_ff @(posedge core_clk) begin
    if (read_state == UPPER_DATA) begin
      upper_word <= {buffer_rdata[63:20], buffer_rdata[18:0]};
    end
  end

  // A heartbeat's timestamp goes to order bits 31:0, so head_ts needs no mux.
  assign slot_kind = read_state != LOWER_DATA;

  always_comb begin
    slot_order[127:84] = upper_word[62:19];
    slot_order[83]     = 1'b0;
    slot_order[82:64]  = upper_word[18:0];
    slot_order[63:32]  = buffer_rdata[63:32];
    case (read_state)
      UPPER_DATA:     slot_order[31:0] = buffer_rdata[63:32];
      HOLD_HEARTBEAT: slot_order[31:0] = upper_word[62:31];
      default:        slot_order[31:0] = buffer_rdata[31:0];
    endcase
  end

  // HEAD AND NEXT ENTRIES
  logic         next_kind;
  logic [127:0] next_order;
  logic         head_load;
  logic         next_load;

  assign head_load = (head_pop | !head_valid) & (next_valid | push);
  assign next_load = push & head_valid & (next_valid | !head_pop);

  always_ff @(posedge core_clk) begin
    if (!normal) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= next_valid | push | (head_valid & !head_pop);
      next_valid <= (next_valid & (push | !head_pop)) | (head_valid & !next_valid & !head_pop & push);
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head_kind  <= next_valid ? next_kind : slot_kind;
      head_order <= next_valid ? next_order : slot_order;
    end
  end

  always_ff @(posedge core_clk) begin
    if (next_load) begin
      next_kind  <= slot_kind;
      next_order <= slot_order;
    end
  end

  assign head_ts = head_order[31:0];

  // CHECKS
  // The checks start once their domain has been in reset for two cycles,
  // since the state before it is arbitrary and a random synchronizer state
  // can give a reset of one cycle at the start.
  logic rx_reset_q = 1'b0;  // assertions only
  logic rx_checks_on = 1'b0;  // assertions only

  always_ff @(posedge rx_clk) begin
    rx_reset_q <= rx_rst;
    if (rx_rst && rx_reset_q) begin
      rx_checks_on <= 1'b1;
    end
  end

  logic core_reset_q = 1'b0;  // assertions only
  logic core_checks_on = 1'b0;  // assertions only

  always_ff @(posedge core_clk) begin
    core_reset_q <= core_rst;
    if (core_rst && core_reset_q) begin
      core_checks_on <= 1'b1;
    end
  end

  // Each Gray pointer moves by at most one bit per clock of its own domain.
  // The write pointer crosses to the faster core clock, so its synchronized
  // copy also moves by at most one bit between samples. A flush steps the read
  // pointer on every core clock, so the rx side can see two steps between its
  // samples, each of them a value that the pointer held.
  assert property (@(posedge rx_clk) disable iff (core_rst !== 1'b0 || rx_rst !== 1'b0 || !rx_checks_on || !core_checks_on)
    $onehot0(wptr ^ $past(wptr)));

  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || rx_rst !== 1'b0 || !rx_checks_on || !core_checks_on)
    $onehot0(rptr ^ $past(rptr)));

  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || rx_rst !== 1'b0 || !rx_checks_on || !core_checks_on)
    $onehot0(core_wptr ^ $past(core_wptr)));

  assert property (@(posedge rx_clk) disable iff (rx_rst !== 1'b0 || !rx_checks_on)
    !(buffer_we && full));

  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !core_checks_on)
    !head_pop || head_valid);

  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !core_checks_on)
    !push || space);

endmodule
