// Order dispatch to the window, check lanes and reorder buffer, with table command hold-off.
module rcs_dispatch #(
  parameter int N_LANES = 4,
  localparam int LW = (N_LANES > 1) ? $clog2(N_LANES) : 1
) (
  input  logic               clk,
  input  logic               rst,

  // MERGE
  input  logic               m_valid,
  output logic               m_ready,
  input  logic [127:0]       m_order,
  input  logic               m_lane,
  input  logic [31:0]        m_seq,

  // WINDOW ALLOCATION
  input  logic [15:0]        win_free,
  output logic               alloc_valid,
  output logic [3:0]         alloc_idx,
  output logic [6:0]         alloc_rob_idx,
  output logic [9:0]         alloc_account,
  output logic [LW-1:0]      alloc_lane,

  // CHECK LANES
  input  logic [N_LANES-1:0] lane_idle,
  output logic [N_LANES-1:0] lane_start,
  output logic [15:0]        start_qty,
  output logic [23:0]        start_price,
  output logic [9:0]         start_account,
  output logic [4:0]         start_age,
  output logic [3:0]         start_win_idx,

  // REORDER BUFFER
  input  logic               rob_space,
  output logic               rob_wr_valid,
  output logic [6:0]         rob_wr_idx,
  output logic [127:0]       rob_wr_order,
  output logic               rob_wr_ingress,

  // TABLE COMMAND
  input  logic               tbl_req,
  input  logic               tbl_write,
  input  logic [9:0]         tbl_account,
  input  logic [4:0]         tbl_mask,
  input  logic [127:0]       tbl_wdata,
  input  logic               tbl_abort,
  output logic               tbl_done,
  output logic [127:0]       tbl_rdata,
  output logic               hold_valid,
  output logic [9:0]         hold_account,
  input  logic               hold_match,
  output logic               t_req,
  output logic               t_write,
  output logic [9:0]         t_account,
  output logic [127:0]       t_wdata,
  input  logic               t_gnt,
  input  logic [127:0]       t_rdata
);

  // TABLE COMMAND STATE
  typedef enum logic [2:0] {
    CMD_IDLE,
    CMD_SETTLE,    // hold_account is out, hold_match still reflects the old account
    CMD_DRAIN,     // wait for the window to hold no entry of the account
    CMD_READ,
    CMD_CAPTURE,
    CMD_MERGE,
    CMD_WRITE,
    CMD_REARM      // wait for tbl_req low before the next command
  } cmd_state_t;

  cmd_state_t state;
  logic       cmd_start;

  assign cmd_start = state == CMD_IDLE && tbl_req && !tbl_abort;

  // The command blocks its account from the first cycle tbl_req is seen,
  // one cycle before hold_account reaches the window. An order allocated up
  // to that cycle shows in hold_match two cycles after the start, which is
  // why CMD_SETTLE ignores hold_match.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CMD_IDLE;
      hold_valid <= 1'b0;
      t_req <= 1'b0;
      t_write <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      tbl_done <= 1'b0;
      case (state)
        CMD_IDLE: begin
          if (cmd_start) begin
            state <= CMD_SETTLE;
            hold_valid <= 1'b1;
          end
        end
        CMD_SETTLE: begin
          state <= CMD_DRAIN;
        end
        CMD_DRAIN: begin
          if (!hold_match) begin
            state <= CMD_READ;
            t_req <= 1'b1;
          end
        end
        CMD_READ: begin
          if (t_gnt) begin
            state <= CMD_CAPTURE;
            t_req <= 1'b0;
          end
        end
        CMD_CAPTURE: begin
          if (tbl_write) begin
            state <= CMD_MERGE;
          end else begin
            state <= CMD_REARM;
            hold_valid <= 1'b0;
            tbl_done <= 1'b1;
          end
        end
        CMD_MERGE: begin
          state <= CMD_WRITE;
          t_req <= 1'b1;
          t_write <= 1'b1;
        end
        CMD_WRITE: begin
          if (t_gnt) begin
            state <= CMD_REARM;
            t_req <= 1'b0;
            t_write <= 1'b0;
            hold_valid <= 1'b0;
            tbl_done <= 1'b1;
          end
        end
        default: begin
          if (!tbl_req) begin
            state <= CMD_IDLE;
          end
        end
      endcase
      if (tbl_abort && state != CMD_IDLE) begin
        state <= CMD_REARM;
        hold_valid <= 1'b0;
        t_req <= 1'b0;
        t_write <= 1'b0;
        tbl_done <= 1'b0;
      end
    end
  end

  // RECORD MERGE
  // One register holds the record read for TBL_CMD and then the merged
  // record to write. The bank read data enters it through one mux level.
  logic [127:0] field_mask;
  logic [127:0] merged;

  assign field_mask = {{8{tbl_mask[4]}}, {24{tbl_mask[3]}}, {16{tbl_mask[2]}}, {40{tbl_mask[1]}}, {40{tbl_mask[0]}}};
  assign merged = (tbl_wdata & field_mask) | (tbl_rdata & ~field_mask);

  always_ff @(posedge clk) begin
    if (cmd_start) begin
      hold_account <= tbl_account;
    end
    if (state == CMD_CAPTURE) begin
      tbl_rdata <= t_rdata;
    end else if (state == CMD_MERGE) begin
      tbl_rdata <= merged;
    end
  end

  assign t_account = hold_account;
  assign t_wdata = tbl_rdata;

  // ALLOCATION
  logic [N_LANES-1:0] lane_free;   // idle and not started in this cycle
  logic [N_LANES-1:0] lane_pick;
  logic [LW-1:0]      lane_pick_idx;
  logic [9:0]         order_account;
  logic               held;

  assign lane_free = lane_idle & ~lane_start;
  assign order_account = m_order[81:72];

  always_comb begin
    lane_pick = '0;
    lane_pick_idx = '0;
    for (int lane = N_LANES - 1; lane >= 0; lane--) begin
      if (lane_free[lane]) begin
        lane_pick = '0;
        lane_pick[lane] = 1'b1;
        lane_pick_idx = LW'(lane);
      end
    end
  end

  assign held = (cmd_start && order_account == tbl_account) || (hold_valid && order_account == hold_account);

  // m_ready is qualified with m_valid because m_seq has no reset and would
  // otherwise leave it unknown in simulation until the first order.
  assign m_ready = m_valid && win_free[m_seq[3:0]] && (|lane_free) && rob_space && !held;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid <= 1'b0;
      lane_start <= '0;
    end else begin
      alloc_valid <= m_ready;
      lane_start <= m_ready ? lane_pick : '0;
    end
  end

  // The order registers load on every cycle. Their readers look at them only
  // with alloc_valid, rob_wr_valid or lane_start.
  logic [6:0] seq_low;

  always_ff @(posedge clk) begin
    rob_wr_order <= m_order;
    rob_wr_ingress <= m_lane;
    seq_low <= m_seq[6:0];
    alloc_lane <= lane_pick_idx;
  end

  assign alloc_idx = seq_low[3:0];
  assign alloc_rob_idx = seq_low;
  assign alloc_account = rob_wr_order[81:72];
  assign start_qty = rob_wr_order[47:32];
  assign start_price = rob_wr_order[71:48];
  assign start_account = rob_wr_order[81:72];
  assign start_age = seq_low[4:0];
  assign start_win_idx = seq_low[3:0];
  assign rob_wr_valid = alloc_valid;
  assign rob_wr_idx = seq_low;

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

  a_start_onehot: assert property (@(posedge clk) disable iff (rst || !checks_on) (lane_start & (lane_start - 1'b1)) == '0)
    else $error("two lanes started at once");

  a_start_idle: assert property (@(posedge clk) disable iff (rst || !checks_on) (lane_start & ~lane_idle) == '0)
    else $error("busy lane started");

  a_hold_drained: assert property (@(posedge clk) disable iff (rst || !checks_on) !t_req || !hold_match)
    else $error("table access while the window holds the account");

  a_hold_order: assert property (@(posedge clk) disable iff (rst || !checks_on) !alloc_valid || !hold_valid || alloc_account != hold_account)
    else $error("order of a held account dispatched");

endmodule
