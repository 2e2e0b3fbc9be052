// Register file on clk_core, reached through the synchronized register port request.
module chan_regs #(
  parameter int N_LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic         ack_level,
  output logic [31:0]  rdata_hold,
  output logic [127:0] coef,            // COEFi at [16i+15:16i]
  output logic         ctrl_enable,
  input  logic         smp_drop,
  input  logic         rpt_bad_op,
  input  logic         trk_ready,
  input  logic [3:0]   status_block,
  output logic         trk_rd_req,
  output logic [9:0]   trk_rd_id,
  input  logic         trk_rd_done,
  input  logic [31:0]  trk_rd_data
);

  // ADDRESS MAP
  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_CTRL      = 8'h01;
  localparam logic [7:0]  ADDR_STATUS    = 8'h02;
  localparam logic [7:0]  ADDR_ERRORS    = 8'h03;
  localparam logic [7:0]  ADDR_TRK_ID    = 8'h04;
  localparam logic [7:0]  ADDR_TRK_ENTRY = 8'h05;
  localparam logic [4:0]  COEF_PAGE      = 5'b00001;    // COEF0 to COEF7 at 0x08 to 0x0F
  localparam logic [15:0] COEF_RESET     = 16'h7fff;
  localparam logic [31:0] ID_VALUE       = {16'h4743, 8'h01, 8'(N_LANES)};

  logic        req_sync;
  logic        req_taken;                 // access done for the request now held
  logic        access;
  logic        write_en;
  logic        read_entry;
  logic        entry_done;
  logic        errors_clear;
  logic [15:0] drop_count;
  logic [15:0] bad_op_count;
  logic [9:0]  trk_id;
  logic [31:0] read_value;

  // REQUEST SYNCHRONIZER
  chan_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (req_sync)
  );

  // ACCESS CONTROL
  // cfg_we, cfg_addr and cfg_wdata are clk_cfg registers of chan_cfg, stable while the synchronized request is high.
  // The request stays high until ack_level is seen on clk_cfg, so an access and its tracker read always finish.
  assign access = req_sync & ~req_taken & ~trk_rd_req;
  assign write_en = access & cfg_we;
  assign read_entry = ~cfg_we & (cfg_addr == ADDR_TRK_ENTRY);
  assign entry_done = trk_rd_req & trk_rd_done;

  // req_taken resets to its taken state, so the reset's arrival can only lower access and never loads rdata_hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      req_taken <= 1'b1;
    else
      req_taken <= req_sync & (req_taken | access);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ack_level <= 1'b0;
    else if (!req_sync)
      ack_level <= 1'b0;
    else if (access & ~read_entry)
      ack_level <= 1'b1;
    else if (entry_done & req_taken)
      ack_level <= 1'b1;
  end

  // INDIRECT TRACKER READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      trk_rd_req <= 1'b0;
    else if (access & read_entry)
      trk_rd_req <= 1'b1;
    else if (trk_rd_done)
      trk_rd_req <= 1'b0;
  end

  assign trk_rd_id = trk_id;

  // READ DATA
  logic [7:0][15:0] coef_word;    // COEF0 in [0]

  always_comb begin
    read_value = 32'h0;
    case (cfg_addr)
      ADDR_ID:     read_value = ID_VALUE;
      ADDR_CTRL:   read_value = {31'h0, ctrl_enable};
      ADDR_STATUS: read_value = {24'h0, status_block, 3'h0, trk_ready};
      ADDR_ERRORS: read_value = {bad_op_count, drop_count};
      ADDR_TRK_ID: read_value = {22'h0, trk_id};
      default:     read_value = 32'h0;
    endcase
    if (cfg_addr[7:3] == COEF_PAGE)
      read_value = {16'h0, coef_word[cfg_addr[2:0]]};
  end

  // Read data has no reset because the clk_cfg side takes it only after ack_level rises
  always_ff @(posedge clk) begin
    if (access)
      rdata_hold <= read_value;
    else if (entry_done)
      rdata_hold <= trk_rd_data;
  end

  // WRITABLE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ctrl_enable <= 1'b1;
    else if (write_en & (cfg_addr == ADDR_CTRL))
      ctrl_enable <= cfg_wdata[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      trk_id <= 10'h0;
    else if (write_en & (cfg_addr == ADDR_TRK_ID))
      trk_id <= cfg_wdata[9:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_word <= {8{COEF_RESET}};
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (write_en & (cfg_addr == {COEF_PAGE, 3'(index)}))
          coef_word[index] <= cfg_wdata[15:0];
      end
    end
  end

  assign coef = coef_word;

  // ERROR COUNTERS
  // A write clears both counts. An event in the clock of the write counts after the clear.
  assign errors_clear = write_en & (cfg_addr == ADDR_ERRORS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drop_count <= 16'h0;
    else if (errors_clear)
      drop_count <= {15'h0, smp_drop};
    else if (smp_drop & (drop_count != 16'hffff))
      drop_count <= drop_count + 16'h1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bad_op_count <= 16'h0;
    else if (errors_clear)
      bad_op_count <= {15'h0, rpt_bad_op};
    else if (rpt_bad_op & (bad_op_count != 16'hffff))
      bad_op_count <= bad_op_count + 16'h1;
  end

endmodule
