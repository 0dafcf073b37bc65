`timescale 1ns/1ps

module xprop_tb;

  // CLOCKS
  localparam real CORE_PERIOD = 1.06667;
  localparam real RX_PERIOD   = 1.28;
  localparam real HCLK_PERIOD = 3.2;
  localparam real RXA_PHASE   = 0.23;   // first rising edges, apart from core_clk's
  localparam real RXB_PHASE   = 0.61;
  localparam real HCLK_PHASE  = 1.1;

  // RESETS
  // Minimum low times of the interface specification, in cycles of each
  // reset's own clock, and the synchronizer's two clocks after the pin rises.
  localparam int CORE_RESET_CYCLES = 80;
  localparam int RX_RESET_CYCLES   = 64;
  localparam int AHB_RESET_CYCLES  = 8;
  localparam int RESET_LAG         = 2;

  // ORDERS
  localparam logic [9:0]   ACCOUNT = 10'd5;
  localparam logic [127:0] RECORD  = {8'h01, 24'd100000, 16'd1000, 40'hFF_FFFF_FFFF, 40'd0};

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rxa_clk = 1'b0;
  logic        rxa_rst_n = 1'b0;
  logic [31:0] rxa_data = '0;
  logic        rxa_valid = 1'b0;
  logic [1:0]  rxa_tag = '0;
  logic        rxb_clk = 1'b0;
  logic        rxb_rst_n = 1'b0;
  logic [31:0] rxb_data = '0;
  logic        rxb_valid = 1'b0;
  logic [1:0]  rxb_tag = '0;
  logic        tx_clk;
  logic [63:0] tx_data;
  logic        tx_valid;
  logic [1:0]  tx_tag;
  logic [63:0] rej_data;
  logic        rej_valid;
  logic        rej_ready = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [10:0] scan_out;

  rcs dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rxa_clk    (rxa_clk),
    .rxa_rst_n  (rxa_rst_n),
    .rxa_data   (rxa_data),
    .rxa_valid  (rxa_valid),
    .rxa_tag    (rxa_tag),
    .rxb_clk    (rxb_clk),
    .rxb_rst_n  (rxb_rst_n),
    .rxb_data   (rxb_data),
    .rxb_valid  (rxb_valid),
    .rxb_tag    (rxb_tag),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_tag     (tx_tag),
    .rej_data   (rej_data),
    .rej_valid  (rej_valid),
    .rej_ready  (rej_ready),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .scan_in    (11'd0),
    .scan_out   (scan_out)
  );

  initial begin
    #(CORE_PERIOD / 2);
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    #(RXA_PHASE);
    forever #(RX_PERIOD / 2) rxa_clk = !rxa_clk;
  end

  initial begin
    #(RXB_PHASE);
    forever #(RX_PERIOD / 2) rxb_clk = !rxb_clk;
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  // RESET RELEASE
  // All four pins are low from time 0, which the power-up rule asks for, and
  // each rises after exactly its minimum low time.
  realtime core_free_at;
  realtime ahb_free_at;

  initial begin
    core_free_at = CORE_RESET_CYCLES * CORE_PERIOD + RESET_LAG * CORE_PERIOD;
    ahb_free_at  = AHB_RESET_CYCLES * HCLK_PERIOD + RESET_LAG * HCLK_PERIOD;
  end

  initial begin
    #(CORE_RESET_CYCLES * CORE_PERIOD) core_rst_n = 1'b1;
  end

  initial begin
    #(RX_RESET_CYCLES * RX_PERIOD) rxa_rst_n = 1'b1;
  end

  initial begin
    #(RX_RESET_CYCLES * RX_PERIOD) rxb_rst_n = 1'b1;
  end

  initial begin
    #(AHB_RESET_CYCLES * HCLK_PERIOD) hresetn = 1'b1;
  end

  // OUTPUT CHECKS
  int core_samples;
  int ahb_samples;
  int reset_samples;
  int unknowns;
  int faults;
  int core_edges;
  int tx_beats;
  int reject_records;
  bit traffic;

  // The first 20 messages are printed and the rest only counted.
  int messages;

  function automatic void note(string message);
    messages++;
    if (messages <= 20) begin
      $display("%s", message);
    end
  endfunction

  function automatic void report_unknown(string name, logic [1:0] value);
    unknowns++;
    note($sformatf("XPROP UNKNOWN %0t %s=%b", $realtime, name, value));
  endfunction

  // tx_valid and rej_valid must be 0 from the first core edge after the
  // synchronized reset asserts, that is the third edge with the pin low.
  always @(negedge core_clk) begin
    if ($realtime >= core_free_at) begin
      core_samples++;
      if ($isunknown(tx_valid)) report_unknown("tx_valid", {1'b0, tx_valid});
      if ($isunknown(tx_tag)) report_unknown("tx_tag", tx_tag);
      if ($isunknown(rej_valid)) report_unknown("rej_valid", {1'b0, rej_valid});
      if (!traffic && (tx_valid !== 1'b0 || rej_valid !== 1'b0)) begin
        faults++;
        note($sformatf("XPROP PHANTOM %0t tx_valid=%b rej_valid=%b before any order", $realtime, tx_valid, rej_valid));
      end
    end else if (core_edges >= 3) begin
      reset_samples++;
      if (tx_valid !== 1'b0 || rej_valid !== 1'b0) begin
        faults++;
        note($sformatf("XPROP IN_RESET %0t tx_valid=%b rej_valid=%b", $realtime, tx_valid, rej_valid));
      end
    end
  end

  always @(negedge hclk) begin
    if ($realtime >= ahb_free_at) begin
      ahb_samples++;
      if ($isunknown(hreadyout)) report_unknown("hreadyout", {1'b0, hreadyout});
      if ($isunknown(hresp)) report_unknown("hresp", {1'b0, hresp});
    end
  end

  always @(posedge core_clk) begin
    core_edges++;
    if (tx_valid === 1'b1) tx_beats++;
    if (rej_valid === 1'b1 && rej_ready) reject_records++;
  end

  // AHB MASTER
  task automatic ahb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge hclk);
    #0.2;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    #0.2;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits  = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waits < 2000) begin
      waits++;
      @(posedge hclk);
    end
    read_data = hrdata;
    error     = hresp;
    if (waits >= 2000) begin
      faults++;
      $display("XPROP STALL %0t AHB transfer to 0x%03h got no response", $realtime, address);
    end
  endtask

  task automatic ahb_expect(input logic write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    ahb(write, address, data, read_data, error);
    if (error !== 1'b0) begin
      faults++;
      $display("XPROP AHB %0t transfer to 0x%03h answered hresp=%b", $realtime, address, error);
    end
  endtask

  // LANES
  // Data changes 450 ps after the forwarded edge, inside the 320 to 640 ps
  // window. Lane B and, between its orders, lane A send heartbeats.
  logic [31:0] timestamp = '0;

  always @(posedge rxa_clk) begin
    timestamp <= timestamp + 32'd1;
  end

  always @(posedge rxb_clk) begin
    #0.45;
    rxb_valid = traffic;
    rxb_tag   = 2'b00;
    rxb_data  = timestamp;
  end

  task automatic send_order(input logic [15:0] quantity, input logic [23:0] price);
    logic [127:0] order;
    order = {32'h1234_5678, 12'd7, 1'b0, 1'b0, ACCOUNT, price, quantity, timestamp};
    for (int beat = 0; beat < 4; beat++) begin
      @(posedge rxa_clk);
      #0.45;
      rxa_valid = 1'b1;
      rxa_tag   = (beat == 0) ? 2'b01 : (beat == 3) ? 2'b11 : 2'b10;
      rxa_data  = order[32 * beat +: 32];
    end
  endtask

  task automatic heartbeats_a(input int count);
    repeat (count) begin
      @(posedge rxa_clk);
      #0.45;
      rxa_valid = 1'b1;
      rxa_tag   = 2'b00;
      rxa_data  = timestamp;
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] read_data;
    logic        error;

    #(core_free_at + 20 * CORE_PERIOD);

    ahb(1'b0, 12'h000, '0, read_data, error);
    if (read_data !== 32'h5243_5301 || error !== 1'b0) begin
      faults++;
      $display("XPROP AHB ID read gave %h, hresp=%b", read_data, error);
    end

    ahb_expect(1'b1, 12'h040, {22'd0, ACCOUNT});
    ahb_expect(1'b1, 12'h044, 32'h1F);
    for (int word = 0; word < 4; word++) begin
      ahb_expect(1'b1, 12'h050 + 12'(4 * word), RECORD[32 * word +: 32]);
    end
    ahb_expect(1'b1, 12'h048, 32'd2);
    ahb_expect(1'b1, 12'h004, 32'd3);

    traffic = 1'b1;
    heartbeats_a(8);
    send_order(16'd10, 24'd500);
    heartbeats_a(4);
    send_order(16'd2000, 24'd500);
    heartbeats_a(150);

    $display("XPROP SUMMARY core_samples=%0d ahb_samples=%0d reset_samples=%0d unknown=%0d faults=%0d tx_beats=%0d reject_records=%0d",
             core_samples, ahb_samples, reset_samples, unknowns, faults, tx_beats, reject_records);
    if (unknowns == 0 && faults == 0 && tx_beats == 2 && reject_records == 1) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("XPROP FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
