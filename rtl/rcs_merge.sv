// Timestamp merge of the two ingress lanes, with sequence numbering.
module rcs_merge (
  input  logic         clk,
  input  logic         rst,

  input  logic         a_head_valid,
  input  logic         a_head_kind,
  input  logic [31:0]  a_head_ts,
  input  logic [127:0] a_head_order,
  output logic         a_head_pop,
  input  logic         a_active,

  input  logic         b_head_valid,
  input  logic         b_head_kind,
  input  logic [31:0]  b_head_ts,
  input  logic [127:0] b_head_order,
  output logic         b_head_pop,
  input  logic         b_active,

  output logic         m_valid,
  input  logic         m_ready,
  output logic [127:0] m_order,
  output logic         m_lane,
  output logic [31:0]  m_seq,
  output logic [31:0]  seq_next
);

  // TIMESTAMP ORDER
  logic [31:0] distance;
  logic        b_first;

  // B goes first only when it is older and A is not; at exactly 2**31 apart
  // each counts as older than the other, which is a tie.
  assign distance = b_head_ts - a_head_ts;
  assign b_first  = distance[31] & (|distance[30:0]);

  // LANE SELECTION
  logic a_wins;
  logic b_wins;
  logic take_b;
  logic out_free;
  logic load;

  assign a_wins   = a_active & a_head_valid & (!b_active | (b_head_valid & !b_first));
  assign b_wins   = b_active & b_head_valid & (!a_active | (a_head_valid & b_first));
  assign take_b   = b_active & (!a_active | b_first);
  assign out_free = !m_valid | m_ready;
  assign load     = out_free & ((a_wins & !a_head_kind) | (b_wins & !b_head_kind));

  assign a_head_pop = a_wins & (a_head_kind | out_free);
  assign b_head_pop = b_wins & (b_head_kind | out_free);

  // OUTPUT REGISTER
  logic [31:0] seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
    end else if (out_free) begin
      m_valid <= load;
    end
  end

  // The data follow the selection whenever the register is free, and are
  // only meaningful with m_valid.
  always_ff @(posedge clk) begin
    if (out_free) begin
      m_order <= take_b ? b_head_order : a_head_order;
      m_lane  <= take_b;
      m_seq   <= seq;
    end
  end

  // The next number is kept ready in seq_plus, so that the timestamp compare
  // drives only the load enable and no adder follows it.
  logic [31:0] seq_plus;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq <= '0;
      seq_plus <= 32'd1;
    end else if (load) begin
      seq <= seq_plus;
      seq_plus <= seq_plus + 32'd1;
    end
  end

  assign seq_next = seq;

  // CHECKS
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

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    !($past(m_valid) && !$past(m_ready))
    || (m_valid && m_order == $past(m_order) && m_seq == $past(m_seq) && m_lane == $past(m_lane)));

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    !(a_head_pop && b_head_pop));

endmodule
