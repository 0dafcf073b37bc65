// Reject report FIFO toward the drop-copy logger.
module rcs_reject (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rj_valid,
  output logic        rj_ready,
  input  logic [63:0] rj_record,
  output logic [63:0] rej_data,
  output logic        rej_valid,
  input  logic        rej_ready
);

  // The output register holds the eighth record, so the store has seven.
  localparam int DEPTH = 7;

  // FILL CONTROL
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [2:0] fill;        // records in the store, not counting the output
  logic [2:0] fill_next;
  logic       push;
  logic       pop;
  logic       take_direct;
  logic       take_stored;
  logic       store;

  assign push = rj_valid && rj_ready;
  assign pop = rej_valid && rej_ready;
  assign take_direct = push && fill == '0 && (!rej_valid || pop);
  assign take_stored = pop && fill != '0;
  assign store = push && !take_direct;
  assign fill_next = fill + 3'(store) - 3'(take_stored);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
      rj_ready <= 1'b0;
      rej_valid <= 1'b0;
    end else begin
      if (store) begin
        write_ptr <= (write_ptr == 3'(DEPTH - 1)) ? '0 : write_ptr + 3'd1;
      end
      if (take_stored) begin
        read_ptr <= (read_ptr == 3'(DEPTH - 1)) ? '0 : read_ptr + 3'd1;
      end
      fill <= fill_next;
      rj_ready <= fill_next != 3'(DEPTH);
      rej_valid <= take_direct || take_stored || (rej_valid && !pop);
    end
  end

  // STORE
  logic [DEPTH-1:0][63:0] entry;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        slot_en;
    logic        slot_clk;
    logic [63:0] record;

    assign slot_en = rst || (store && write_ptr == 3'(slot));

    rcs_icg u_icg (
      .clk     (clk),
      .en      (slot_en),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      record <= rj_record;
    end

    assign entry[slot] = record;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (take_direct) begin
      rej_data <= rj_record;
    end else if (take_stored) begin
      rej_data <= entry[read_ptr];
    end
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

  a_capacity: assert property (@(posedge clk) disable iff (rst || !checks_on)
    fill <= 3'(DEPTH) && (fill == '0 || rej_valid))
    else $error("reject store out of step with its output");

  a_hold: assert property (@(posedge clk) disable iff (rst || !checks_on)
    !$past(rej_valid && !rej_ready) || (rej_valid && rej_data == $past(rej_data)))
    else $error("reject record changed while refused");

endmodule
