`timescale 1ns/1ps

module scan_tb;

  logic        clock = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;
  int          cycles;

  // Every clock runs from the one shift clock. Resets stay released, since
  // the scan flops have none and SE selects SI over the functional path.
  rcs u_dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .rxa_clk    (clock),
    .rxa_rst_n  (1'b1),
    .rxa_data   (32'd0),
    .rxa_valid  (1'b0),
    .rxa_tag    (2'd0),
    .rxb_clk    (clock),
    .rxb_rst_n  (1'b1),
    .rxb_data   (32'd0),
    .rxb_valid  (1'b0),
    .rxb_tag    (2'd0),
    .tx_clk     (),
    .tx_data    (),
    .tx_valid   (),
    .tx_tag     (),
    .rej_data   (),
    .rej_valid  (),
    .rej_ready  (1'b0),
    .hclk       (clock),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (),
    .hreadyout  (),
    .hresp      (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SHIFT CLOCK, 10 NS
  always #5 clock = ~clock;

  // STIMULUS
  // The input changes on the falling edge and the output is read on the
  // next falling edge, so each line holds the bits of one rising edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_tb needs +cycles=N");
    end
    @(negedge clock);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      scan_in = 11'($urandom);
      @(posedge clock);
      @(negedge clock);
      $display("SHIFT %0d %03h %03h", cycle, scan_in, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
