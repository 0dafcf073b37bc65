// In-flight window: account match, forwarding, in-order commit and write-back.
module rcs_window #(
  parameter int   N_LANES = 4,
  localparam int  LW      = (N_LANES > 1) ? $clog2(N_LANES) : 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // ALLOCATION
  output logic [15:0]               win_free,
  input  logic                      alloc_valid,
  input  logic [3:0]                alloc_idx,
  input  logic [6:0]                alloc_rob_idx,
  input  logic [9:0]                alloc_account,
  input  logic [LW-1:0]             alloc_lane,

  // LANE RESULTS
  input  logic [N_LANES-1:0]        res_valid,
  input  logic [N_LANES-1:0][3:0]   res_win_idx,
  input  logic [N_LANES-1:0][2:0]   res_reason,
  input  logic [N_LANES-1:0][127:0] res_record,
  input  logic [N_LANES-1:0][39:0]  res_notional,
  input  logic [N_LANES-1:0][40:0]  res_sum,
  input  logic [N_LANES-1:0]        res_credit_ok,

  // TABLE COMMAND HOLD-OFF
  input  logic                      hold_valid,
  input  logic [9:0]                hold_account,
  output logic                      hold_match,

  // COMMIT
  output logic                      cm_valid,
  output logic [6:0]                cm_rob_idx,
  output logic                      cm_accept,
  output logic [2:0]                cm_reason,
  output logic [LW-1:0]             cm_lane,

  // WRITE-BACK
  output logic                      wb_valid,
  output logic [9:0]                wb_account,
  output logic [127:0]              wb_data
);

  localparam int ENTRIES = 16;

  // ENTRY STORAGE
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] done_q;                    // lane result stored
  logic [ENTRIES-1:0] committed_q;               // in its last cycle
  logic [9:0]         entry_account   [ENTRIES];
  logic [2:0]         entry_rob_high  [ENTRIES]; // rob_idx[6:4], bits 3:0 are the index
  logic [LW-1:0]      entry_lane      [ENTRIES];
  logic [87:0]        entry_upper     [ENTRIES]; // record bits 127:40
  logic [39:0]        entry_notional  [ENTRIES];
  logic [40:0]        entry_slack     [ENTRIES]; // limit - notional, two's complement
  logic [1:0]         entry_reason    [ENTRIES];
  logic [ENTRIES-1:0] entry_credit_ok;
  logic [39:0]        entry_base      [ENTRIES]; // forwarded exposure, else the one read
  logic [ENTRIES-1:0] entry_fwd_valid;

  // COMMIT STAGE
  logic [3:0]         head_q;
  logic [ENTRIES-1:0] head_sel_q;                // one-hot copy of head_q
  logic               ready_q;
  logic               bypass_q;
  logic [9:0]         cur_account_q;
  logic [39:0]        cur_notional_q;
  logic [40:0]        cur_slack_q;
  logic [1:0]         cur_reason_q;
  logic               cur_credit_ok_q;
  logic               cur_fwd_valid_q;
  logic [39:0]        cur_base_q;
  logic [39:0]        final_q;
  logic [87:0]        wb_upper_q;
  logic [ENTRIES-1:0] broadcast_q;

  // ACCOUNT COMPARES
  logic [ENTRIES-1:0] alloc_hit;
  logic [ENTRIES-1:0] match_cur;
  logic [ENTRIES-1:0] match_alloc;
  logic [ENTRIES-1:0] match_hold;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    assign alloc_hit[i]   = alloc_valid && (alloc_idx == 4'(i));
    assign match_cur[i]   = valid_q[i] && (entry_account[i] == cur_account_q);
    assign match_alloc[i] = valid_q[i] && (entry_account[i] == alloc_account);
    assign match_hold[i]  = valid_q[i] && (entry_account[i] == hold_account);
  end

  // ADDERS
  // Kogge-Stone carry networks, written out because a plain + or <= maps to a
  // slower network on the commit path. Synthesis must not extract full adders
  // here, since that turns any 40-bit carry network into a ripple chain.
  function automatic logic [39:0] prefix_carries(input logic [39:0] a, input logic [39:0] b,
                                                 input logic carry_in);
    logic [39:0] g;
    logic [39:0] p;
    g    = a & b;
    p    = a ^ b;
    g[0] = g[0] | (p[0] & carry_in);
    for (int distance = 1; distance < 40; distance = distance * 2) begin
      for (int i = 39; i >= distance; i--) begin
        g[i] = g[i] | (p[i] & g[i - distance]);
        p[i] = p[i] & p[i - distance];
      end
    end
    return g;
  endfunction

  function automatic logic [39:0] prefix_sum(input logic [39:0] a, input logic [39:0] b);
    logic [38:0] carries;
    carries = 39'(prefix_carries(a, b, 1'b0));
    return a ^ b ^ {carries, 1'b0};
  endfunction

  // a + b + 1 carries out exactly when a >= ~b
  function automatic logic carry_out(input logic [39:0] a, input logic [39:0] b);
    return 1'(prefix_carries(a, b, 1'b1) >> 39);
  endfunction

  // LANE RESULT ROUTING
  logic [N_LANES-1:0][40:0] lane_slack;
  logic [N_LANES-1:0][1:0]  lane_reason;
  logic [N_LANES-1:0][39:0] lane_exposure;
  logic [N_LANES-1:0]       result_sel [ENTRIES];
  logic [ENTRIES-1:0]       result_hit;
  logic [127:0]             result_record   [ENTRIES];
  logic [39:0]              result_notional [ENTRIES];
  logic [40:0]              result_slack    [ENTRIES];
  logic [1:0]               result_reason   [ENTRIES];
  logic [ENTRIES-1:0]       result_credit_ok;

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane_fields
    logic [39:0] carries;

    assign lane_reason[lane]   = res_reason[lane][1:0];
    assign lane_exposure[lane] = res_record[lane][39:0];

    // limit + ~notional + 1, negative when it does not carry out
    assign carries          = prefix_carries(res_record[lane][79:40], ~res_notional[lane], 1'b1);
    assign lane_slack[lane] = {!carries[39],
                               res_record[lane][79:40] ^ ~res_notional[lane] ^ {carries[38:0], 1'b1}};
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      result_record[i]    = '0;
      result_notional[i]  = '0;
      result_slack[i]     = '0;
      result_reason[i]    = '0;
      result_credit_ok[i] = 1'b0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        result_sel[i][lane] = res_valid[lane] && (res_win_idx[lane] == 4'(i));
        if (result_sel[i][lane]) begin
          result_record[i]    = result_record[i] | res_record[lane];
          result_notional[i]  = result_notional[i] | res_notional[lane];
          result_slack[i]     = result_slack[i] | lane_slack[lane];
          result_reason[i]    = result_reason[i] | lane_reason[lane];
          result_credit_ok[i] = result_credit_ok[i] | res_credit_ok[lane];
        end
      end
      result_hit[i] = |result_sel[i];
    end
  end

  // COMMIT
  // The commit works on registers only. Both candidates for the base exposure,
  // the head's own and the previous commit's final one, are compared and added
  // in parallel, and bypass_q picks between the results. The pick is written
  // as AND-OR because opt_share would turn a mux of the two sums back into one
  // adder behind the bypass select.
  logic         fire;
  logic         within_cur;
  logic         within_bypass;
  logic [39:0]  sum_cur;
  logic [39:0]  sum_bypass;
  logic [39:0]  base;
  logic [39:0]  sum;
  logic         credit_ok;
  logic         accept;
  logic [2:0]   reason;
  logic [39:0]  final_exposure;

  assign fire          = ready_q;
  assign within_cur    = !cur_slack_q[40] && carry_out(cur_slack_q[39:0], ~cur_base_q);
  assign within_bypass = !cur_slack_q[40] && carry_out(cur_slack_q[39:0], ~final_q);
  assign sum_cur       = prefix_sum(cur_base_q, cur_notional_q);  // no carry when accepted
  assign sum_bypass    = prefix_sum(final_q, cur_notional_q);

  assign base      = ({40{bypass_q}} & final_q) | ({40{!bypass_q}} & cur_base_q);
  assign sum       = ({40{bypass_q}} & sum_bypass) | ({40{!bypass_q}} & sum_cur);
  assign credit_ok = (bypass_q && within_bypass)
                     || (!bypass_q && cur_fwd_valid_q && within_cur)
                     || (!bypass_q && !cur_fwd_valid_q && cur_credit_ok_q);

  assign accept         = (cur_reason_q == 2'd0) && credit_ok;
  assign final_exposure = accept ? sum : base;

  always_comb begin
    if (cur_reason_q != 2'd0) begin
      reason = {1'b0, cur_reason_q};
    end else if (!credit_ok) begin
      reason = 3'd4;
    end else begin
      reason = 3'd0;
    end
  end

  // BROADCAST
  // The final exposure reaches younger entries of the account, including one
  // allocated in the commit cycle, one cycle late from final_q. The next head
  // sees it through bypass_q and the pre-select through broadcast_q.
  logic [ENTRIES-1:0] broadcast_d;

  always_comb begin
    broadcast_d = match_cur & ~committed_q & ~head_sel_q;
    if (alloc_valid && (alloc_account == cur_account_q)) begin
      broadcast_d = broadcast_d | alloc_hit;
    end
  end

  // ALLOCATION FORWARDING
  // Only the entry committed in the cycle before can be valid and committed,
  // and it is older than every uncommitted one. The youngest entry of the
  // account is therefore committed exactly when no uncommitted entry of the
  // account is valid, and its final exposure is then final_q.
  logic alloc_fwd_valid;

  assign alloc_fwd_valid = ~|(match_alloc & ~committed_q) && |(match_alloc & committed_q);

  // PRE-SELECT
  // The commit stage holds the head entry's fields and takes the updates that
  // reach that entry: its lane result, its allocation and a late broadcast.
  // After a commit it loads the next entry instead, selected by a registered
  // one-hot pointer, so that fire only picks between two finished candidates.
  // Only the fields of the commit compare pass through here. The fields for
  // the outputs are taken from the head entry in the commit cycle.
  logic [ENTRIES-1:0] plus_sel;

  assign plus_sel = {head_sel_q[ENTRIES-2:0], head_sel_q[ENTRIES-1]};

  // candidate after a commit: the entry behind the head
  logic [N_LANES-1:0] plus_lane_sel;
  logic               plus_result;
  logic               plus_alloc;
  logic               plus_broadcast;
  logic               plus_fwd_valid;
  logic               plus_ready;
  logic               plus_bypass;
  logic [9:0]         plus_account;
  logic [39:0]        plus_notional;
  logic [40:0]        plus_slack;
  logic [1:0]         plus_reason;
  logic               plus_credit_ok;
  logic [39:0]        plus_base;
  logic [39:0]        plus_exposure;

  always_comb begin
    plus_account   = '0;
    plus_notional  = '0;
    plus_slack     = '0;
    plus_reason    = '0;
    plus_credit_ok = 1'b0;
    plus_base      = '0;
    plus_fwd_valid = 1'b0;
    plus_lane_sel  = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (plus_sel[i]) begin
        plus_account   = plus_account | entry_account[i];
        plus_notional  = plus_notional | entry_notional[i];
        plus_slack     = plus_slack | entry_slack[i];
        plus_reason    = plus_reason | entry_reason[i];
        plus_credit_ok = plus_credit_ok | entry_credit_ok[i];
        plus_base      = plus_base | entry_base[i];
        plus_fwd_valid = plus_fwd_valid | entry_fwd_valid[i];
        plus_lane_sel  = plus_lane_sel | result_sel[i];
      end
    end

    plus_result   = |plus_lane_sel;
    plus_exposure = '0;
    if (plus_result) begin
      plus_notional  = '0;
      plus_slack     = '0;
      plus_reason    = '0;
      plus_credit_ok = 1'b0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (plus_lane_sel[lane]) begin
          plus_notional  = plus_notional | res_notional[lane];
          plus_slack     = plus_slack | lane_slack[lane];
          plus_reason    = plus_reason | lane_reason[lane];
          plus_credit_ok = plus_credit_ok | res_credit_ok[lane];
          plus_exposure  = plus_exposure | lane_exposure[lane];
        end
      end
    end

    plus_alloc     = |(plus_sel & alloc_hit);
    plus_broadcast = |(plus_sel & broadcast_q);
    if (plus_alloc) begin
      plus_account   = alloc_account;
      plus_fwd_valid = alloc_fwd_valid;
    end
    plus_fwd_valid = plus_fwd_valid || plus_broadcast;
    if (plus_alloc || plus_broadcast) begin
      plus_base = final_q;
    end else if (plus_result && !plus_fwd_valid) begin
      plus_base = plus_exposure;
    end
  end

  assign plus_ready  = |(plus_sel & valid_q & ~committed_q & (done_q | result_hit));
  assign plus_bypass = |(plus_sel & match_cur);

  // candidate without a commit: the head entry as held
  logic [N_LANES-1:0] hold_lane_sel;
  logic               hold_result;
  logic               hold_alloc;
  logic               hold_broadcast;
  logic               hold_fwd_valid;
  logic               hold_ready;
  logic [9:0]         hold_account_next;
  logic [39:0]        hold_notional;
  logic [40:0]        hold_slack;
  logic [1:0]         hold_reason;
  logic               hold_credit_ok;
  logic [39:0]        hold_base;
  logic [39:0]        hold_exposure;

  always_comb begin
    hold_lane_sel = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (head_sel_q[i]) begin
        hold_lane_sel = hold_lane_sel | result_sel[i];
      end
    end

    hold_result    = |hold_lane_sel;
    hold_notional  = cur_notional_q;
    hold_slack     = cur_slack_q;
    hold_reason    = cur_reason_q;
    hold_credit_ok = cur_credit_ok_q;
    hold_exposure  = '0;
    if (hold_result) begin
      hold_notional  = '0;
      hold_slack     = '0;
      hold_reason    = '0;
      hold_credit_ok = 1'b0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (hold_lane_sel[lane]) begin
          hold_notional  = hold_notional | res_notional[lane];
          hold_slack     = hold_slack | lane_slack[lane];
          hold_reason    = hold_reason | lane_reason[lane];
          hold_credit_ok = hold_credit_ok | res_credit_ok[lane];
          hold_exposure  = hold_exposure | lane_exposure[lane];
        end
      end
    end

    hold_alloc        = |(head_sel_q & alloc_hit);
    hold_broadcast    = |(head_sel_q & broadcast_q);
    hold_account_next = hold_alloc ? alloc_account : cur_account_q;
    hold_fwd_valid    = hold_broadcast || (hold_alloc ? alloc_fwd_valid : cur_fwd_valid_q);
    if (hold_alloc || hold_broadcast) begin
      hold_base = final_q;
    end else if (hold_result && !hold_fwd_valid) begin
      hold_base = hold_exposure;
    end else begin
      hold_base = cur_base_q;
    end
  end

  assign hold_ready = |(head_sel_q & valid_q & ~committed_q & (done_q | result_hit));

  // HEAD FIELDS FOR THE OUTPUTS
  logic [2:0]    head_rob_high;
  logic [LW-1:0] head_lane;
  logic [87:0]   head_upper;

  always_comb begin
    head_rob_high = '0;
    head_lane     = '0;
    head_upper    = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (head_sel_q[i]) begin
        head_rob_high = head_rob_high | entry_rob_high[i];
        head_lane     = head_lane | entry_lane[i];
        head_upper    = head_upper | entry_upper[i];
      end
    end
  end

  // CLOCK GATES
  // Every gate is forced open in reset so that the synchronous resets behind
  // it take effect.
  logic stage_clk;
  logic commit_clk;

  rcs_icg u_icg_stage (
    .clk     (clk),
    .en      (rst || alloc_valid || |valid_q),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  rcs_icg u_icg_commit (
    .clk     (clk),
    .en      (rst || fire),
    .test_en (scan_en),
    .gclk    (commit_clk)
  );

  // ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic          alloc_clk;
    logic          result_clk;
    logic          base_clk;
    logic [9:0]    account_q;
    logic [2:0]    rob_high_q;
    logic [LW-1:0] lane_q;
    logic [87:0]   upper_q;
    logic [39:0]   notional_q;
    logic [40:0]   slack_q;
    logic [1:0]    reason_q;
    logic          credit_ok_q;
    logic [39:0]   base_q;
    logic          fwd_valid_q;

    rcs_icg u_icg_alloc (
      .clk     (clk),
      .en      (rst || alloc_hit[i]),
      .test_en (scan_en),
      .gclk    (alloc_clk)
    );

    rcs_icg u_icg_result (
      .clk     (clk),
      .en      (rst || result_hit[i]),
      .test_en (scan_en),
      .gclk    (result_clk)
    );

    rcs_icg u_icg_base (
      .clk     (clk),
      .en      (rst || alloc_hit[i] || broadcast_q[i] || result_hit[i]),
      .test_en (scan_en),
      .gclk    (base_clk)
    );

    always_ff @(posedge alloc_clk) begin
      account_q  <= alloc_account;
      rob_high_q <= alloc_rob_idx[6:4];
      lane_q     <= alloc_lane;
    end

    always_ff @(posedge result_clk) begin
      upper_q     <= result_record[i][127:40];
      notional_q  <= result_notional[i];
      slack_q     <= result_slack[i];
      reason_q    <= result_reason[i];
      credit_ok_q <= result_credit_ok[i];
    end

    // A forwarded exposure is never overwritten by the one the lane read.
    always_ff @(posedge base_clk) begin
      if (alloc_hit[i] || broadcast_q[i]) begin
        base_q <= final_q;
      end else if (!fwd_valid_q) begin
        base_q <= result_record[i][39:0];
      end
      if (alloc_hit[i]) begin
        fwd_valid_q <= alloc_fwd_valid;
      end else if (broadcast_q[i]) begin
        fwd_valid_q <= 1'b1;
      end
    end

    assign entry_account[i]   = account_q;
    assign entry_rob_high[i]  = rob_high_q;
    assign entry_lane[i]      = lane_q;
    assign entry_upper[i]     = upper_q;
    assign entry_notional[i]  = notional_q;
    assign entry_slack[i]     = slack_q;
    assign entry_reason[i]    = reason_q;
    assign entry_credit_ok[i] = credit_ok_q;
    assign entry_base[i]      = base_q;
    assign entry_fwd_valid[i] = fwd_valid_q;
  end

  // ENTRY STATE
  // Every committed entry, accepted or rejected, leaves in the cycle after its
  // commit, while cm_rob_idx still names it.
  logic [ENTRIES-1:0] leave;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_leave
    assign leave[i] = cm_valid && (cm_rob_idx[3:0] == 4'(i));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q     <= '0;
      done_q      <= '0;
      committed_q <= '0;
    end else begin
      valid_q     <= (valid_q & ~leave) | alloc_hit;
      done_q      <= (done_q | result_hit) & ~alloc_hit;
      committed_q <= (committed_q | (fire ? head_sel_q : '0)) & ~leave & ~alloc_hit;
    end
  end

  // COMMIT STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      head_q      <= '0;
      head_sel_q  <= ENTRIES'(1);
      ready_q     <= 1'b0;
      broadcast_q <= '0;
      cm_valid    <= 1'b0;
      wb_valid    <= 1'b0;
      hold_match  <= 1'b1;
    end else begin
      head_q      <= fire ? head_q + 4'd1 : head_q;
      head_sel_q  <= fire ? plus_sel : head_sel_q;
      ready_q     <= fire ? plus_ready : hold_ready;
      broadcast_q <= fire ? broadcast_d : '0;
      cm_valid    <= fire;
      wb_valid    <= fire && accept;
      // Stays 1 in the first cycle of a hold: the compare of the cycle before
      // could not see an entry allocated in that cycle.
      hold_match  <= !hold_valid || |match_hold;
    end
  end

  always_ff @(posedge stage_clk) begin
    bypass_q        <= fire && plus_bypass;
    cur_account_q   <= fire ? plus_account : hold_account_next;
    cur_notional_q  <= fire ? plus_notional : hold_notional;
    cur_slack_q     <= fire ? plus_slack : hold_slack;
    cur_reason_q    <= fire ? plus_reason : hold_reason;
    cur_credit_ok_q <= fire ? plus_credit_ok : hold_credit_ok;
    cur_fwd_valid_q <= fire ? plus_fwd_valid : hold_fwd_valid;
    cur_base_q      <= fire ? plus_base : hold_base;
  end

  // cm_rob_idx resets to all ones so that the first commit, index 0, steps by
  // one from it.
  always_ff @(posedge commit_clk) begin
    if (rst) begin
      cm_rob_idx <= '1;
    end else begin
      cm_rob_idx <= {head_rob_high, head_q};
    end
  end

  always_ff @(posedge commit_clk) begin
    cm_accept  <= accept;
    cm_reason  <= reason;
    cm_lane    <= head_lane;
    wb_account <= cur_account_q;
    wb_upper_q <= head_upper;
    final_q    <= final_exposure;
  end

  assign wb_data  = {wb_upper_q, final_q};
  assign win_free = ~valid_q;

  // ASSERTIONS
`ifndef SYNTHESIS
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

  a_commit_order: assert property (@(posedge clk) disable iff (rst || !checks_on)
    fire |-> ({head_rob_high, head_q} == cm_rob_idx + 7'd1));

  a_commit_head: assert property (@(posedge clk) disable iff (rst || !checks_on)
    fire |-> (valid_q[head_q] && !committed_q[head_q] && done_q[head_q]
              && (head_sel_q == ENTRIES'(1) << head_q)));

  a_writeback_order: assert property (@(posedge clk) disable iff (rst || !checks_on)
    wb_valid |-> (cm_valid && cm_accept && valid_q[cm_rob_idx[3:0]]
                  && committed_q[cm_rob_idx[3:0]]
                  && (entry_account[cm_rob_idx[3:0]] == wb_account)));

  a_writeback_each_accept: assert property (@(posedge clk) disable iff (rst || !checks_on)
    (cm_valid && cm_accept) |-> wb_valid);

  a_alloc_free: assert property (@(posedge clk) disable iff (rst || !checks_on)
    alloc_valid |-> (!valid_q[alloc_idx] && (alloc_rob_idx[3:0] == alloc_idx)));

  a_result_once: assert property (@(posedge clk) disable iff (rst || !checks_on)
    |result_hit |-> (((result_hit & ~valid_q) == '0) && ((result_hit & done_q) == '0)));

  a_one_committed: assert property (@(posedge clk) disable iff (rst || !checks_on)
    $onehot0(valid_q & committed_q));

  // The commit recomputes the sum from the stored record, so res_sum is only
  // checked here.
  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane_check
    a_lane_result: assert property (@(posedge clk) disable iff (rst || !checks_on)
      res_valid[lane] |-> (!res_reason[lane][2]
                           && (res_sum[lane] == {1'b0, res_record[lane][39:0]} + {1'b0, res_notional[lane]})));
  end
`endif

endmodule
