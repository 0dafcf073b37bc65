// Original and mutant table command path side by side on the same inputs.
module table_abort_miter (
  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  input  logic scan_en,
  input  logic core_clk,
  input  logic core_rst,
  input  logic core_run,
  input  logic [15:0] a_framing,
  input  logic [15:0] a_dropped,
  input  logic [15:0] b_framing,
  input  logic [15:0] b_dropped,
  input  logic [31:0] seq_next,
  input  logic m_valid,
  input  logic [127:0] m_order,
  input  logic m_lane,
  input  logic [31:0] m_seq,
  input  logic [15:0] win_free,
  input  logic [3:0] lane_idle,
  input  logic rob_space,
  input  logic hold_match,
  input  logic t_gnt,
  input  logic [127:0] t_rdata
);

  // COPIES
  logic [31:0] gold_hrdata, gate_hrdata;
  logic gold_hreadyout, gate_hreadyout;
  logic gold_hresp, gate_hresp;
  logic [1:0] gold_lane_en, gate_lane_en;
  logic gold_m_ready, gate_m_ready;
  logic gold_alloc_valid, gate_alloc_valid;
  logic [3:0] gold_alloc_idx, gate_alloc_idx;
  logic [6:0] gold_alloc_rob_idx, gate_alloc_rob_idx;
  logic [9:0] gold_alloc_account, gate_alloc_account;
  logic [1:0] gold_alloc_lane, gate_alloc_lane;
  logic [3:0] gold_lane_start, gate_lane_start;
  logic [15:0] gold_start_qty, gate_start_qty;
  logic [23:0] gold_start_price, gate_start_price;
  logic [9:0] gold_start_account, gate_start_account;
  logic [4:0] gold_start_age, gate_start_age;
  logic [3:0] gold_start_win_idx, gate_start_win_idx;
  logic gold_rob_wr_valid, gate_rob_wr_valid;
  logic [6:0] gold_rob_wr_idx, gate_rob_wr_idx;
  logic [127:0] gold_rob_wr_order, gate_rob_wr_order;
  logic gold_rob_wr_ingress, gate_rob_wr_ingress;
  logic gold_hold_valid, gate_hold_valid;
  logic [9:0] gold_hold_account, gate_hold_account;
  logic gold_t_req, gate_t_req;
  logic gold_t_write, gate_t_write;
  logic [9:0] gold_t_account, gate_t_account;
  logic [127:0] gold_t_wdata, gate_t_wdata;

  gold u_gold (
    .hclk (hclk),
    .hresetn (hresetn),
    .hsel (hsel),
    .haddr (haddr),
    .htrans (htrans),
    .hwrite (hwrite),
    .hsize (hsize),
    .hwdata (hwdata),
    .hready (hready),
    .scan_en (scan_en),
    .core_clk (core_clk),
    .core_rst (core_rst),
    .core_run (core_run),
    .a_framing (a_framing),
    .a_dropped (a_dropped),
    .b_framing (b_framing),
    .b_dropped (b_dropped),
    .seq_next (seq_next),
    .m_valid (m_valid),
    .m_order (m_order),
    .m_lane (m_lane),
    .m_seq (m_seq),
    .win_free (win_free),
    .lane_idle (lane_idle),
    .rob_space (rob_space),
    .hold_match (hold_match),
    .t_gnt (t_gnt),
    .t_rdata (t_rdata),
    .hrdata (gold_hrdata),
    .hreadyout (gold_hreadyout),
    .hresp (gold_hresp),
    .lane_en (gold_lane_en),
    .m_ready (gold_m_ready),
    .alloc_valid (gold_alloc_valid),
    .alloc_idx (gold_alloc_idx),
    .alloc_rob_idx (gold_alloc_rob_idx),
    .alloc_account (gold_alloc_account),
    .alloc_lane (gold_alloc_lane),
    .lane_start (gold_lane_start),
    .start_qty (gold_start_qty),
    .start_price (gold_start_price),
    .start_account (gold_start_account),
    .start_age (gold_start_age),
    .start_win_idx (gold_start_win_idx),
    .rob_wr_valid (gold_rob_wr_valid),
    .rob_wr_idx (gold_rob_wr_idx),
    .rob_wr_order (gold_rob_wr_order),
    .rob_wr_ingress (gold_rob_wr_ingress),
    .hold_valid (gold_hold_valid),
    .hold_account (gold_hold_account),
    .t_req (gold_t_req),
    .t_write (gold_t_write),
    .t_account (gold_t_account),
    .t_wdata (gold_t_wdata)
  );

  gate u_gate (
    .hclk (hclk),
    .hresetn (hresetn),
    .hsel (hsel),
    .haddr (haddr),
    .htrans (htrans),
    .hwrite (hwrite),
    .hsize (hsize),
    .hwdata (hwdata),
    .hready (hready),
    .scan_en (scan_en),
    .core_clk (core_clk),
    .core_rst (core_rst),
    .core_run (core_run),
    .a_framing (a_framing),
    .a_dropped (a_dropped),
    .b_framing (b_framing),
    .b_dropped (b_dropped),
    .seq_next (seq_next),
    .m_valid (m_valid),
    .m_order (m_order),
    .m_lane (m_lane),
    .m_seq (m_seq),
    .win_free (win_free),
    .lane_idle (lane_idle),
    .rob_space (rob_space),
    .hold_match (hold_match),
    .t_gnt (t_gnt),
    .t_rdata (t_rdata),
    .hrdata (gate_hrdata),
    .hreadyout (gate_hreadyout),
    .hresp (gate_hresp),
    .lane_en (gate_lane_en),
    .m_ready (gate_m_ready),
    .alloc_valid (gate_alloc_valid),
    .alloc_idx (gate_alloc_idx),
    .alloc_rob_idx (gate_alloc_rob_idx),
    .alloc_account (gate_alloc_account),
    .alloc_lane (gate_alloc_lane),
    .lane_start (gate_lane_start),
    .start_qty (gate_start_qty),
    .start_price (gate_start_price),
    .start_account (gate_start_account),
    .start_age (gate_start_age),
    .start_win_idx (gate_start_win_idx),
    .rob_wr_valid (gate_rob_wr_valid),
    .rob_wr_idx (gate_rob_wr_idx),
    .rob_wr_order (gate_rob_wr_order),
    .rob_wr_ingress (gate_rob_wr_ingress),
    .hold_valid (gate_hold_valid),
    .hold_account (gate_hold_account),
    .t_req (gate_t_req),
    .t_write (gate_t_write),
    .t_account (gate_t_account),
    .t_wdata (gate_t_wdata)
  );

  // OUTPUTS
  always_comb begin
    a_hrdata: assert (gold_hrdata == gate_hrdata);
    a_hreadyout: assert (gold_hreadyout == gate_hreadyout);
    a_hresp: assert (gold_hresp == gate_hresp);
    a_lane_en: assert (gold_lane_en == gate_lane_en);
    a_m_ready: assert (gold_m_ready == gate_m_ready);
    a_alloc_valid: assert (gold_alloc_valid == gate_alloc_valid);
    a_alloc_idx: assert (gold_alloc_idx == gate_alloc_idx);
    a_alloc_rob_idx: assert (gold_alloc_rob_idx == gate_alloc_rob_idx);
    a_alloc_account: assert (gold_alloc_account == gate_alloc_account);
    a_alloc_lane: assert (gold_alloc_lane == gate_alloc_lane);
    a_lane_start: assert (gold_lane_start == gate_lane_start);
    a_start_qty: assert (gold_start_qty == gate_start_qty);
    a_start_price: assert (gold_start_price == gate_start_price);
    a_start_account: assert (gold_start_account == gate_start_account);
    a_start_age: assert (gold_start_age == gate_start_age);
    a_start_win_idx: assert (gold_start_win_idx == gate_start_win_idx);
    a_rob_wr_valid: assert (gold_rob_wr_valid == gate_rob_wr_valid);
    a_rob_wr_idx: assert (gold_rob_wr_idx == gate_rob_wr_idx);
    a_rob_wr_order: assert (gold_rob_wr_order == gate_rob_wr_order);
    a_rob_wr_ingress: assert (gold_rob_wr_ingress == gate_rob_wr_ingress);
    a_hold_valid: assert (gold_hold_valid == gate_hold_valid);
    a_hold_account: assert (gold_hold_account == gate_hold_account);
    a_t_req: assert (gold_t_req == gate_t_req);
    a_t_write: assert (gold_t_write == gate_t_write);
    a_t_account: assert (gold_t_account == gate_t_account);
    a_t_wdata: assert (gold_t_wdata == gate_t_wdata);
  end

endmodule
