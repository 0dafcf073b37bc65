// AHB-Lite slave with the block's registers and the request handshake into the core.
module rcs_ahb #(
  parameter int N_LANES = 4
) (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic         scan_en,

  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_run,
  output logic [1:0]   lane_en,
  input  logic [15:0]  a_framing,
  input  logic [15:0]  a_dropped,
  input  logic [15:0]  b_framing,
  input  logic [15:0]  b_dropped,
  input  logic [31:0]  seq_next,
  output logic         tbl_req,
  output logic         tbl_write,
  output logic [9:0]   tbl_account,
  output logic [4:0]   tbl_mask,
  output logic [127:0] tbl_wdata,
  output logic         tbl_abort,
  input  logic         tbl_done,
  input  logic [127:0] tbl_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5243_5301;

  // Core operations, as held for the handshake
  localparam logic [2:0] OP_CTRL_READ  = 3'd0;
  localparam logic [2:0] OP_CTRL_WRITE = 3'd1;
  localparam logic [2:0] OP_A_FRAMING  = 3'd2;
  localparam logic [2:0] OP_A_DROPPED  = 3'd3;
  localparam logic [2:0] OP_B_FRAMING  = 3'd4;
  localparam logic [2:0] OP_B_DROPPED  = 3'd5;
  localparam logic [2:0] OP_SEQ        = 3'd6;
  localparam logic [2:0] OP_TABLE      = 3'd7;

  // HCLK DOMAIN

  // RESET AND RUN FLAGS
  logic hrst;
  logic hclk_run;
  logic core_seen_run;
  logic ack;                 // core domain
  logic ack_seen;

  rcs_reset_sync u_hclk_rst_sync (
    .clk     (hclk),
    .rst_n_i (hresetn),
    .rst_o   (hrst)
  );

  always_ff @(posedge hclk) begin
    if (hrst) begin
      hclk_run <= 1'b0;
    end else begin
      hclk_run <= 1'b1;
    end
  end

  rcs_sync2 u_core_run_sync (
    .clk (hclk),
    .d   (core_run),
    .q   (core_seen_run)
  );

  rcs_sync2 u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_seen)
  );

  // ADDRESS DECODE
  logic       start;
  logic [4:0] word;
  logic       mapped;
  logic       core_register;   // needs the core out of reset
  logic       core_access;     // goes through the handshake
  logic       local_write;
  logic       bad;
  logic [2:0] access_op;

  assign start = hsel & htrans[1] & hready;
  assign word  = haddr[6:2];

  always_comb begin
    mapped        = 1'b0;
    core_register = 1'b0;
    core_access   = 1'b0;
    local_write   = 1'b0;
    access_op     = OP_TABLE;
    case (word)
      5'd0, 5'd2, 5'd3: begin
        mapped = 1'b1;
      end
      5'd1: begin
        mapped        = 1'b1;
        core_register = 1'b1;
        core_access   = 1'b1;
        access_op     = hwrite ? OP_CTRL_WRITE : OP_CTRL_READ;
      end
      5'd4: begin
        mapped        = 1'b1;
        core_register = 1'b1;
        core_access   = !hwrite;
        access_op     = OP_A_FRAMING;
      end
      5'd5: begin
        mapped        = 1'b1;
        core_register = 1'b1;
        core_access   = !hwrite;
        access_op     = OP_A_DROPPED;
      end
      5'd6: begin
        mapped        = 1'b1;
        core_register = 1'b1;
        core_access   = !hwrite;
        access_op     = OP_B_FRAMING;
      end
      5'd7: begin
        mapped        = 1'b1;
        core_register = 1'b1;
        core_access   = !hwrite;
        access_op     = OP_B_DROPPED;
      end
      5'd8: begin
        mapped        = 1'b1;
        core_register = 1'b1;
        core_access   = !hwrite;
        access_op     = OP_SEQ;
      end
      5'd16, 5'd17, 5'd20, 5'd21, 5'd22, 5'd23: begin
        mapped      = 1'b1;
        local_write = hwrite;
      end
      5'd18: begin
        mapped        = 1'b1;
        core_register = 1'b1;
        core_access   = hwrite;
      end
      default: begin
      end
    endcase
  end

  // A transfer sampled while the slave is still in reset ends in ERROR.
  assign bad = hrst
             | (hsize != 3'b010)
             | (haddr[1:0] != 2'b00)
             | (haddr[11:7] != 5'd0)
             | !mapped
             | (core_register & !core_seen_run);

  // DATA PHASE TRACKING
  // These flops follow the bus alone and have no reset, so that a transfer
  // sampled in reset still gets its ERROR response.
  logic       first;           // first data-phase cycle of a core access
  logic       write_pending;   // local register write in this data phase
  logic [2:0] write_select;
  logic [2:0] cmd_op;

  always_ff @(posedge hclk) begin
    first         <= start & !bad & core_access;
    write_pending <= start & !bad & local_write;
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      write_select <= haddr[4:2];
      cmd_op       <= access_op;
    end
  end

  // HCLK REGISTERS
  logic         account_clk;
  logic         mask_clk;
  logic [9:0]   account;
  logic [4:0]   mask;
  logic [9:0]   account_next;
  logic [4:0]   mask_next;
  logic [127:0] data;          // TBL_DATA3 to TBL_DATA0
  logic [127:0] data_next;
  logic         answer_load;
  logic [127:0] answer;        // core domain

  rcs_icg u_account_gate (
    .clk     (hclk),
    .en      (hrst | (write_pending & (write_select == 3'd0))),
    .test_en (scan_en),
    .gclk    (account_clk)
  );

  rcs_icg u_mask_gate (
    .clk     (hclk),
    .en      (hrst | (write_pending & (write_select == 3'd1))),
    .test_en (scan_en),
    .gclk    (mask_clk)
  );

  always_ff @(posedge account_clk) begin
    if (hrst) begin
      account <= '0;
    end else begin
      account <= hwdata[9:0];
    end
  end

  always_ff @(posedge mask_clk) begin
    if (hrst) begin
      mask <= '0;
    end else begin
      mask <= hwdata[4:0];
    end
  end

  assign account_next = (write_pending && write_select == 3'd0) ? hwdata[9:0] : account;
  assign mask_next    = (write_pending && write_select == 3'd1) ? hwdata[4:0] : mask;

  // TBL_DATA has no reset, so its gates are not forced on in reset and the
  // words keep their content through an hclk reset.
  for (genvar k = 0; k < 4; k++) begin : g_data
    logic        written;
    logic        word_clk;
    logic [31:0] value;

    assign written                = write_pending & (write_select == 3'(k + 4));
    assign data[32 * k +: 32]      = value;
    assign data_next[32 * k +: 32] = written ? hwdata : value;

    rcs_icg u_data_gate (
      .clk     (hclk),
      .en      (written | answer_load),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= answer_load ? answer[32 * k +: 32] : hwdata;
    end
  end

  // HANDSHAKE, HCLK SIDE
  logic       waiting;         // core access in its data phase
  logic       req;
  logic [1:0] cmd_bits;        // CTRL value, or table read (01) and write (10)
  logic [9:0] cmd_account;
  logic [4:0] cmd_mask;
  logic       ignored;
  logic       answered;
  logic       done;
  logic       raise;

  // A TBL_CMD value other than 1 or 2 completes without the core.
  assign ignored  = waiting & first & (cmd_op == OP_TABLE) & (hwdata != 32'd1) & (hwdata != 32'd2);
  assign answered = waiting & req & ack_seen;
  assign done     = answered | ignored;
  assign raise    = waiting & !req & !ack_seen & core_seen_run & !hrst & !ignored;

  assign answer_load = answered & (cmd_op == OP_TABLE) & cmd_bits[0];

  always_ff @(posedge hclk) begin
    if (first) begin
      cmd_bits    <= (cmd_op == OP_TABLE) ? {hwdata == 32'd2, hwdata == 32'd1} : hwdata[1:0];
      cmd_account <= account;
      cmd_mask    <= mask;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      req <= 1'b0;
    end else if (req) begin
      req <= !ack_seen & core_seen_run;
    end else begin
      req <= raise;
    end
  end

  // RESPONSE
  logic waiting_next;
  logic error_first;           // first cycle of an ERROR response
  logic error_first_next;

  assign waiting_next     = !hrst & (start ? (!bad & core_access) : (waiting & !done & core_seen_run));
  assign error_first_next = (start & bad) | (waiting & !done & (hrst | !core_seen_run));

  always_ff @(posedge hclk) begin
    if (hrst) begin
      waiting <= 1'b0;
    end else begin
      waiting <= waiting_next;
    end
  end

  always_ff @(posedge hclk) begin
    error_first <= error_first_next;
    hreadyout   <= !(waiting_next | error_first_next);
    hresp       <= error_first_next | error_first;
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (word)
      5'd0:    read_value = ID_VALUE;
      5'd2:    read_value = {31'd0, core_seen_run};
      5'd3:    read_value = 32'(N_LANES);
      5'd16:   read_value = {22'd0, account_next};
      5'd17:   read_value = {27'd0, mask_next};
      5'd20:   read_value = data_next[31:0];
      5'd21:   read_value = data_next[63:32];
      5'd22:   read_value = data_next[95:64];
      5'd23:   read_value = data_next[127:96];
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      hrdata <= read_value;
    end else if (answered) begin
      hrdata <= answer[31:0];
    end
  end

  // CORE DOMAIN

  // CROSSINGS
  logic req_seen;
  logic hclk_seen_run;

  rcs_sync2 u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_seen)
  );

  rcs_sync2 u_hclk_run_sync (
    .clk (core_clk),
    .d   (hclk_run),
    .q   (hclk_seen_run)
  );

  // HANDSHAKE, CORE SIDE
  // A request counts only after it has been seen low, so a request left over
  // from before a reset of either side is never acted on.
  logic armed;
  logic accept;
  logic execute;               // captured command acts in this cycle

  assign accept = armed & req_seen & hclk_seen_run & !execute & !ack & !tbl_req;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      armed <= 1'b0;
    end else if (accept) begin
      armed <= 1'b0;
    end else if (!req_seen) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      execute <= 1'b0;
    end else begin
      execute <= accept;
    end
  end

  // COMMAND CAPTURE
  // The command and answer registers have no reset, so their gates are not
  // forced on in reset. Their enables come from the synchronized request.
  logic       command_clk;
  logic [2:0] core_op;
  logic [1:0] core_bits;

  rcs_icg u_command_gate (
    .clk     (core_clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    core_op     <= cmd_op;
    core_bits   <= cmd_bits;
    tbl_account <= cmd_account;
    tbl_mask    <= cmd_mask;
    tbl_wdata   <= data;
  end

  assign tbl_write = core_bits[1];

  // OPERATION
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lane_en <= 2'b00;
    end else if (execute && core_op == OP_CTRL_WRITE) begin
      lane_en <= core_bits;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tbl_req <= 1'b0;
    end else if (tbl_req) begin
      tbl_req <= !tbl_done & hclk_seen_run;
    end else begin
      tbl_req <= execute & (core_op == OP_TABLE) & hclk_seen_run;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tbl_abort <= 1'b0;
    end else begin
      tbl_abort <= tbl_req & !tbl_done & !hclk_seen_run;
    end
  end

  // The answer of a command that took effect while hclk was in reset is
  // dropped here.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ack <= 1'b0;
    end else if (ack) begin
      ack <= req_seen & hclk_seen_run;
    end else begin
      ack <= (execute & (core_op != OP_TABLE)) | (tbl_req & tbl_done & hclk_seen_run);
    end
  end

  // ANSWER
  logic        answer_clk;
  logic [31:0] register_value;

  always_comb begin
    case (core_op)
      OP_CTRL_READ: register_value = {30'd0, lane_en};
      OP_A_FRAMING: register_value = {16'd0, a_framing};
      OP_A_DROPPED: register_value = {16'd0, a_dropped};
      OP_B_FRAMING: register_value = {16'd0, b_framing};
      OP_B_DROPPED: register_value = {16'd0, b_dropped};
      OP_SEQ:       register_value = seq_next;
      default:      register_value = '0;
    endcase
  end

  rcs_icg u_answer_gate (
    .clk     (core_clk),
    .en      ((execute & (core_op != OP_TABLE)) | (tbl_req & tbl_done)),
    .test_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer[127:32] <= tbl_rdata[127:32];
    answer[31:0]   <= tbl_req ? tbl_rdata[31:0] : register_value;
  end

  // CHECKS
  // The checks start once their domain has been in reset for two cycles,
  // since the state before it is arbitrary and a random synchronizer state
  // can give a reset of one cycle at the start.
  logic hclk_reset_q = 1'b0;  // assertions only
  logic hclk_checks_on = 1'b0;  // assertions only

  always_ff @(posedge hclk) begin
    hclk_reset_q <= hrst;
    if (hrst && hclk_reset_q) begin
      hclk_checks_on <= 1'b1;
    end
  end

  logic core_reset_q = 1'b0;  // assertions only
  logic core_checks_on = 1'b0;  // assertions only

  always_ff @(posedge core_clk) begin
    core_reset_q <= core_rst;
    if (core_rst && core_reset_q) begin
      core_checks_on <= 1'b1;
    end
  end

  assert property (@(posedge hclk) disable iff (hrst !== 1'b0 || !hclk_checks_on)
    !$rose(req) || !$past(ack_seen));

  assert property (@(posedge hclk) disable iff (hrst !== 1'b0 || !hclk_checks_on)
    !$past(error_first) || (hresp && hreadyout));

  assert property (@(posedge hclk) disable iff (!hclk_checks_on)
    !($past(start) === 1'b1 && $past(hrst) === 1'b1) || (hresp && !hreadyout));

  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !core_checks_on)
    !$rose(tbl_req) || !$past(ack));

  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !core_checks_on)
    !(tbl_abort && tbl_req));

endmodule
