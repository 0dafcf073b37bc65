// Original and mutant reorder buffer side by side on one shared order store.
module rob_read_low_miter #(
  parameter logic STUCK = 1'b1           // value of the mutant's read enable
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          rob_wr_valid,
  input  logic [6:0]    rob_wr_idx,
  input  logic [127:0]  rob_wr_order,
  input  logic          rob_wr_ingress,
  input  logic          cm_valid,
  input  logic [6:0]    cm_rob_idx,
  input  logic          cm_accept,
  input  logic [2:0]    cm_reason,
  input  logic [1:0]    cm_lane,
  input  logic          rj_ready,
  input  logic [63:0]   low_word,       // stored word at the read address
  input  logic [63:0]   high_word,
  input  logic [63:0]   gold_low_junk,  // read data after a cycle without a clean read
  input  logic [63:0]   gold_high_junk,
  input  logic [63:0]   gate_low_junk,
  input  logic [63:0]   gate_high_junk
);

  // COPIES
  logic         gold_rob_space, gate_rob_space;
  logic         gold_eg_valid, gate_eg_valid;
  logic         gold_rj_valid, gate_rj_valid;
  logic [63:0]  gold_rj_record, gate_rj_record;
  logic [63:0]  gold_tx_data, gate_tx_data;
  logic         gold_tx_valid, gate_tx_valid;
  logic [1:0]   gold_tx_tag, gate_tx_tag;
  logic         gold_low_re, gate_low_re, gold_high_re, gate_high_re;
  logic         gold_low_we, gate_low_we, gold_high_we, gate_high_we;
  logic [6:0]   gold_low_raddr, gate_low_raddr, gold_high_raddr, gate_high_raddr;
  logic [6:0]   gold_low_waddr, gate_low_waddr, gold_high_waddr, gate_high_waddr;
  logic [63:0]  gold_low_wdata, gate_low_wdata, gold_high_wdata, gate_high_wdata;
  logic [63:0]  gold_low_rdata, gate_low_rdata, gold_high_rdata, gate_high_rdata;

  gold u_gold (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .eg_valid (gold_eg_valid), .rob_space (gold_rob_space), .rob_wr_valid (rob_wr_valid), .rob_wr_idx (rob_wr_idx),
    .rob_wr_order (rob_wr_order), .rob_wr_ingress (rob_wr_ingress),
    .cm_valid (cm_valid), .cm_rob_idx (cm_rob_idx), .cm_accept (cm_accept),
    .cm_reason (cm_reason), .cm_lane (cm_lane),
    .rj_valid (gold_rj_valid), .rj_ready (rj_ready), .rj_record (gold_rj_record),
    .tx_data (gold_tx_data), .tx_valid (gold_tx_valid), .tx_tag (gold_tx_tag),
    .low_re (gold_low_re), .low_raddr (gold_low_raddr), .low_we (gold_low_we),
    .low_waddr (gold_low_waddr), .low_wdata (gold_low_wdata), .low_rdata (gold_low_rdata),
    .high_re (gold_high_re), .high_raddr (gold_high_raddr), .high_we (gold_high_we),
    .high_waddr (gold_high_waddr), .high_wdata (gold_high_wdata), .high_rdata (gold_high_rdata)
  );

  gate u_gate (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .eg_valid (gate_eg_valid), .rob_space (gate_rob_space), .rob_wr_valid (rob_wr_valid), .rob_wr_idx (rob_wr_idx),
    .rob_wr_order (rob_wr_order), .rob_wr_ingress (rob_wr_ingress),
    .cm_valid (cm_valid), .cm_rob_idx (cm_rob_idx), .cm_accept (cm_accept),
    .cm_reason (cm_reason), .cm_lane (cm_lane),
    .rj_valid (gate_rj_valid), .rj_ready (rj_ready), .rj_record (gate_rj_record),
    .tx_data (gate_tx_data), .tx_valid (gate_tx_valid), .tx_tag (gate_tx_tag),
    .low_re (gate_low_re), .low_raddr (gate_low_raddr), .low_we (gate_low_we),
    .low_waddr (gate_low_waddr), .low_wdata (gate_low_wdata), .low_rdata (gate_low_rdata),
    .high_re (gate_high_re), .high_raddr (gate_high_raddr), .high_we (gate_high_we),
    .high_waddr (gate_high_waddr), .high_wdata (gate_high_wdata), .high_rdata (gate_high_rdata)
  );

  // READ PORTS
  // A read gives the stored word in the next cycle unless the same word is
  // written at that edge, as the register file model does. The stored word
  // is one free value for both copies, so the proof holds for every content
  // of the array. Any other cycle gives a free value that stands for the
  // unknown output. The copies share it when their pins were alike in the
  // cycle before, since a register file gives the same output for the same
  // pins, and the mutant copy gets a free value of its own otherwise.
  logic        gold_low_clean, gate_low_clean, gold_high_clean, gate_high_clean;
  logic        low_alike = 1'b1;    // no pins seen yet
  logic        high_alike = 1'b1;
  logic [63:0] low_word_q, high_word_q;

  always_ff @(posedge clk) begin
    gold_low_clean  <= gold_low_re && !(gold_low_we && gold_low_waddr == gold_low_raddr);
    gate_low_clean  <= gate_low_re && !(gate_low_we && gate_low_waddr == gate_low_raddr);
    gold_high_clean <= gold_high_re && !(gold_high_we && gold_high_waddr == gold_high_raddr);
    gate_high_clean <= gate_high_re && !(gate_high_we && gate_high_waddr == gate_high_raddr);
    low_alike       <= gold_low_re == gate_low_re && gold_low_raddr == gate_low_raddr;
    high_alike      <= gold_high_re == gate_high_re && gold_high_raddr == gate_high_raddr;
    low_word_q      <= low_word;
    high_word_q     <= high_word;
  end

  assign gold_low_rdata  = gold_low_clean ? low_word_q : gold_low_junk;
  assign gate_low_rdata  = gate_low_clean ? low_word_q : low_alike ? gold_low_junk : gate_low_junk;
  assign gold_high_rdata = gold_high_clean ? high_word_q : gold_high_junk;
  assign gate_high_rdata = gate_high_clean ? high_word_q : high_alike ? gold_high_junk : gate_high_junk;

  // SHARED STORE
  // One stored word serves both copies only while they write alike and read
  // the same address.
  always_comb begin
    a_low_write: assert (gold_low_we == gate_low_we && (!gold_low_we || (gold_low_waddr == gate_low_waddr && gold_low_wdata == gate_low_wdata)));
    a_high_write: assert (gold_high_we == gate_high_we && (!gold_high_we || (gold_high_waddr == gate_high_waddr && gold_high_wdata == gate_high_wdata)));
    a_low_address: assert (!(gold_low_re && gate_low_re) || gold_low_raddr == gate_low_raddr);
    a_high_address: assert (!(gold_high_re && gate_high_re) || gold_high_raddr == gate_high_raddr);
  end

  // READS BEHIND AN OFFER
  // An entry offered to egress was read in the cycle before, by both copies
  // on the same pins, so both see the same word.
  always_comb begin
    a_low_offer: assert (!gold_eg_valid || (low_alike && gold_low_clean == gate_low_clean));
    a_high_alike: assert (high_alike && gold_high_clean == gate_high_clean);
  end

  // OUTPUTS
  always_comb begin
    a_rob_space: assert (gold_rob_space == gate_rob_space);
    a_rj_valid: assert (gold_rj_valid == gate_rj_valid);
    a_rj_record: assert (gold_rj_record == gate_rj_record);
    a_tx_data: assert (gold_tx_data == gate_tx_data);
    a_tx_valid: assert (gold_tx_valid == gate_tx_valid);
    a_tx_tag: assert (gold_tx_tag == gate_tx_tag);
  end

  // MUTANT IN PLACE
  always_comb begin
    a_mutant_on: assert (gate_low_re == STUCK);
  end

endmodule
