// Reorder buffer: order store, verdicts and in-order drain.
module rcs_rob #(
  parameter int N_LANES = 4,
  localparam int LW = (N_LANES > 1) ? $clog2(N_LANES) : 1
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // DISPATCH
  output logic          rob_space,
  input  logic          rob_wr_valid,
  input  logic [6:0]    rob_wr_idx,
  input  logic [127:0]  rob_wr_order,
  input  logic          rob_wr_ingress,

  // COMMIT
  input  logic          cm_valid,
  input  logic [6:0]    cm_rob_idx,
  input  logic          cm_accept,
  input  logic [2:0]    cm_reason,
  input  logic [LW-1:0] cm_lane,

  // EGRESS
  output logic          eg_valid,
  input  logic          eg_ready,
  output logic [127:0]  eg_order,

  // REJECT REPORT
  output logic          rj_valid,
  input  logic          rj_ready,
  output logic [63:0]   rj_record
);

  // DRAIN POINTERS
  logic [6:0]  head;        // oldest entry not yet handed on
  logic [7:0]  count;       // entries written and not yet handed on
  logic [31:0] drain_seq;   // sequence number of the head
  logic        handoff;
  logic [6:0]  head_next;
  logic [7:0]  count_next;

  assign handoff = (eg_valid && eg_ready) || (rj_valid && rj_ready);
  assign head_next = handoff ? head + 7'd1 : head;
  assign count_next = count + 8'(rob_wr_valid) - 8'(handoff);

  // VERDICTS
  // Eight groups of 16 entries, each behind its own clock gate, so that a
  // cycle clocks only the groups that dispatch, commit or the drain touch.
  // An accepted order has reason 0, so no accept bit is kept.
  logic [127:0]          verdict_done;
  logic [127:0][2:0]     verdict_reason;
  logic [127:0][LW-1:0]  verdict_lane;
  logic [127:0]          verdict_ingress;

  for (genvar group = 0; group < 8; group++) begin : g_group
    logic group_en;
    logic group_clk;

    assign group_en = rst
                   || (rob_wr_valid && rob_wr_idx[6:4] == 3'(group))
                   || (cm_valid && cm_rob_idx[6:4] == 3'(group))
                   || (handoff && head[6:4] == 3'(group));

    rcs_icg u_icg (
      .clk     (clk),
      .en      (group_en),
      .test_en (scan_en),
      .gclk    (group_clk)
    );

    for (genvar slot = 0; slot < 16; slot++) begin : g_entry
      localparam logic [6:0] INDEX = 7'(group * 16 + slot);

      logic          done;
      logic [2:0]    reason;
      logic [LW-1:0] lane;
      logic          ingress;

      always_ff @(posedge group_clk) begin
        if (rst) begin
          done <= 1'b0;
        end else if (cm_valid && cm_rob_idx == INDEX) begin
          done <= 1'b1;
        end else if (handoff && head == INDEX) begin
          done <= 1'b0;
        end
      end

      always_ff @(posedge group_clk) begin
        if (cm_valid && cm_rob_idx == INDEX) begin
          reason <= cm_reason;
          lane <= cm_lane;
        end
        if (rob_wr_valid && rob_wr_idx == INDEX) begin
          ingress <= rob_wr_ingress;
        end
      end

      assign verdict_done[INDEX] = done;
      assign verdict_reason[INDEX] = reason;
      assign verdict_lane[INDEX] = lane;
      assign verdict_ingress[INDEX] = ingress;
    end
  end

  // DRAIN
  // The head is read from the register files in the cycle before it is
  // offered, and read again in every cycle that it is refused, because the
  // register file output is unknown after a cycle without a read. A verdict
  // that commits in this cycle is taken straight from the commit port.
  logic          ready_here;    // head can be read in this cycle
  logic          ready_after;   // the entry behind the head can
  logic          read_go;
  logic          bypass;
  logic [2:0]    next_reason;
  logic          next_accept;
  logic          read_low;
  logic          read_high;
  logic [2:0]    shown_reason;
  logic [LW-1:0] shown_lane;
  logic          shown_ingress;

  assign ready_here = verdict_done[head] || (cm_valid && cm_rob_idx == head);
  assign ready_after = verdict_done[head + 7'd1] || (cm_valid && cm_rob_idx == head + 7'd1);
  assign read_go = handoff ? ready_after : ready_here;
  assign bypass = cm_valid && cm_rob_idx == head_next;
  assign next_reason = bypass ? cm_reason : verdict_reason[head_next];
  assign next_accept = next_reason == 3'd0;
  assign read_high = read_go;
  assign read_low = read_go && next_accept;

  // Dispatch samples rob_space one cycle before its write shows here, so one
  // entry is kept in reserve for the order that may be in between.
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      count <= '0;
      drain_seq <= '0;
      rob_space <= 1'b0;
      eg_valid <= 1'b0;
      rj_valid <= 1'b0;
    end else begin
      head <= head_next;
      count <= count_next;
      if (handoff) begin
        drain_seq <= drain_seq + 32'd1;
      end
      rob_space <= count_next < 8'd127;
      eg_valid <= read_go && next_accept;
      rj_valid <= read_go && !next_accept;
    end
  end

  always_ff @(posedge clk) begin
    shown_reason <= next_reason;
    shown_lane <= bypass ? cm_lane : verdict_lane[head_next];
    shown_ingress <= verdict_ingress[head_next];
  end

  // ORDER STORE
  logic [63:0] order_high;

  rcs_regfile u_rob_lo (
    .wclk  (clk),
    .we    (rob_wr_valid),
    .waddr (rob_wr_idx),
    .wdata (rob_wr_order[63:0]),
    .rclk  (clk),
    .re    (read_low),
    .raddr (head_next),
    .rdata (eg_order[63:0])
  );

  rcs_regfile u_rob_hi (
    .wclk  (clk),
    .we    (rob_wr_valid),
    .waddr (rob_wr_idx),
    .wdata (rob_wr_order[127:64]),
    .rclk  (clk),
    .re    (read_high),
    .raddr (head_next),
    .rdata (order_high)
  );

  assign eg_order[127:64] = order_high;

  // REJECT RECORD
  // Session is order bits 95:84 and account 81:72, both in the high word.
  assign rj_record = {3'd0, order_high[31:20], shown_ingress, 3'(shown_lane), shown_reason, order_high[17:8], drain_seq};

  // PROTOCOL CHECKS
  // The checks start once their domain has been in reset for two cycles,
  // since the state before it is arbitrary and a random synchronizer state
  // can give a reset of one cycle at the start.
  logic reset_q = 1'b0;  // assertions only
  logic checks_on = 1'b0;  // assertions only

  always_ff @(posedge clk) begin
    reset_q <= rst;
    if (rst && reset_q) begin
      checks_on <= 1'b1;
    end
  end

  a_no_overwrite: assert property (@(posedge clk) disable iff (rst || !checks_on)
    !rob_wr_valid || (count < 8'd128 && !verdict_done[rob_wr_idx] && rob_wr_idx == head + count[6:0]))
    else $error("entry %0d written before it drained", rob_wr_idx);

  a_commit_live: assert property (@(posedge clk) disable iff (rst || !checks_on)
    !cm_valid || ({1'b0, 7'(cm_rob_idx - head)} < count && !verdict_done[cm_rob_idx]))
    else $error("commit to entry %0d that holds no order", cm_rob_idx);

  a_commit_reason: assert property (@(posedge clk) disable iff (rst || !checks_on)
    !cm_valid || cm_accept == (cm_reason == 3'd0))
    else $error("commit accept and reason disagree");

  a_drain_order: assert property (@(posedge clk) disable iff (rst || !checks_on)
    !(eg_valid || rj_valid) || (verdict_done[head] && drain_seq[6:0] == head && count != '0))
    else $error("drain offered entry %0d out of order", head);

  a_read_write: assert property (@(posedge clk) disable iff (rst || !checks_on)
    !(read_high && rob_wr_valid && head_next == rob_wr_idx))
    else $error("read of the entry being written");

endmodule
