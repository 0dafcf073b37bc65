// Reorder buffer with the egress serializer behind it.
module rob_egress (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  output logic          rob_space,
  input  logic          rob_wr_valid,
  input  logic [6:0]    rob_wr_idx,
  input  logic [127:0]  rob_wr_order,
  input  logic          rob_wr_ingress,
  input  logic          cm_valid,
  input  logic [6:0]    cm_rob_idx,
  input  logic          cm_accept,
  input  logic [2:0]    cm_reason,
  input  logic [1:0]    cm_lane,
  output logic          rj_valid,
  input  logic          rj_ready,
  output logic [63:0]   rj_record,
  output logic          tx_clk,
  output logic [63:0]   tx_data,
  output logic          tx_valid,
  output logic [1:0]    tx_tag
);

  logic         eg_valid;
  logic         eg_ready;
  logic [127:0] eg_order;

  rcs_rob #(.N_LANES(4)) u_rob (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rob_space      (rob_space),
    .rob_wr_valid   (rob_wr_valid),
    .rob_wr_idx     (rob_wr_idx),
    .rob_wr_order   (rob_wr_order),
    .rob_wr_ingress (rob_wr_ingress),
    .cm_valid       (cm_valid),
    .cm_rob_idx     (cm_rob_idx),
    .cm_accept      (cm_accept),
    .cm_reason      (cm_reason),
    .cm_lane        (cm_lane),
    .eg_valid       (eg_valid),
    .eg_ready       (eg_ready),
    .eg_order       (eg_order),
    .rj_valid       (rj_valid),
    .rj_ready       (rj_ready),
    .rj_record      (rj_record)
  );

  rcs_egress u_egress (
    .clk      (clk),
    .rst      (rst),
    .eg_valid (eg_valid),
    .eg_ready (eg_ready),
    .eg_order (eg_order),
    .tx_clk   (tx_clk),
    .tx_data  (tx_data),
    .tx_valid (tx_valid),
    .tx_tag   (tx_tag)
  );

endmodule
