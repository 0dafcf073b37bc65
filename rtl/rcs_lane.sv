// Check lane: account read, notional and limit checks for one order at a time.
module rcs_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // ORDER IN
  input  logic         start,
  input  logic [15:0]  start_qty,
  input  logic [23:0]  start_price,
  input  logic [9:0]   start_account,
  input  logic [4:0]   start_age,
  input  logic [3:0]   start_win_idx,
  output logic         idle,

  // TABLE READ
  output logic         rd_req,
  output logic [9:0]   rd_account,
  output logic [4:0]   rd_age,
  input  logic         rd_gnt,
  input  logic [127:0] rd_data,

  // RESULT
  output logic         res_valid,
  output logic [3:0]   res_win_idx,
  output logic [2:0]   res_reason,
  output logic [127:0] res_record,
  output logic [39:0]  res_notional,
  output logic [40:0]  res_sum,
  output logic         res_credit_ok
);

  // CONTROL
  // step[0] is the cycle after the grant, in which the record arrives. The
  // sum and the credit compare follow, and res_valid comes one cycle after
  // step[3], 6 cycles after start with an immediate grant.
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
      rd_req <= 1'b0;
      step <= '0;
      res_valid <= 1'b0;
    end else begin
      // Idle rises two cycles before the result leaves, so that the next
      // order starts as res_valid goes out and a lane turns over in 6 cycles.
      if (start) begin
        idle <= 1'b0;
      end else if (step[2]) begin
        idle <= 1'b1;
      end
      if (start) begin
        rd_req <= 1'b1;
      end else if (rd_gnt) begin
        rd_req <= 1'b0;
      end
      step <= {step[2:0], rd_req && rd_gnt};
      res_valid <= step[3];
    end
  end

  // CLOCK GATES
  logic operand_en;
  logic pipe_en;
  logic record_en;
  logic operand_clk;
  logic pipe_clk;
  logic record_clk;

  assign operand_en = start || rst;
  assign pipe_en = !idle || step[3] || rst;
  assign record_en = step[0] || rst;

  rcs_icg u_operand_icg (
    .clk     (clk),
    .en      (operand_en),
    .test_en (scan_en),
    .gclk    (operand_clk)
  );

  rcs_icg u_pipe_icg (
    .clk     (clk),
    .en      (pipe_en),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  rcs_icg u_record_icg (
    .clk     (clk),
    .en      (record_en),
    .test_en (scan_en),
    .gclk    (record_clk)
  );

  // OPERANDS
  logic [15:0] qty;
  logic [23:0] price;

  always_ff @(posedge operand_clk) begin
    qty <= start_qty;
    price <= start_price;
    rd_account <= start_account;
    rd_age <= start_age;
    res_win_idx <= start_win_idx;
  end

  // RECORD
  always_ff @(posedge record_clk) begin
    res_record <= rd_data;
  end

  // CHECKS AND NOTIONAL
  // These stages run on every clock while the lane is busy and settle before
  // res_valid, so they need no load enables.
  logic [27:0] product_0;      // qty[3:0] x price
  logic [27:0] product_1;      // qty[7:4] x price
  logic [27:0] product_2;      // qty[11:8] x price
  logic [27:0] product_3;      // qty[15:12] x price
  logic [31:0] partial_low;    // qty[7:0] x price
  logic [31:0] partial_high;   // qty[15:8] x price
  logic [2:0]  reason;

  always_comb begin
    if (!res_record[120]) begin
      reason = 3'd1;
    end else if (qty > res_record[95:80]) begin
      reason = 3'd2;
    end else if (price > res_record[119:96]) begin
      reason = 3'd3;
    end else begin
      reason = 3'd0;
    end
  end

  always_ff @(posedge pipe_clk) begin
    product_0 <= 28'(qty[3:0]) * 28'(price);
    product_1 <= 28'(qty[7:4]) * 28'(price);
    product_2 <= 28'(qty[11:8]) * 28'(price);
    product_3 <= 28'(qty[15:12]) * 28'(price);
    partial_low <= 32'(product_0) + {product_1, 4'd0};
    partial_high <= 32'(product_2) + {product_3, 4'd0};
    res_notional <= 40'(partial_low) + {partial_high, 8'd0};
    res_sum <= 41'(res_record[39:0]) + 41'(res_notional);
    res_reason <= reason;
    res_credit_ok <= !res_sum[40] && res_sum[39:0] <= res_record[79:40];
  end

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

  a_start_idle: assert property (@(posedge clk) disable iff (rst || !checks_on) !start || idle)
    else $error("lane started while busy");

  a_grant_request: assert property (@(posedge clk) disable iff (rst || !checks_on) !rd_gnt || rd_req)
    else $error("lane granted without a request");

  a_single_result: assert property (@(posedge clk) disable iff (rst || !checks_on) !res_valid || (!rd_req && step == '0))
    else $error("lane result out of its schedule");

endmodule
