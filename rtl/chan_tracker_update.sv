// Update pipeline of one tracker memory, from the port-1 face to the port-0 face.
module chan_tracker_update (
  input  logic        clk,
  input  logic        rst_n,

  // E0 requests
  input  logic        clearing,
  input  logic [8:0]  clear_addr,
  input  logic        sweep_go,
  input  logic [8:0]  sweep_addr,
  input  logic        read_go,
  input  logic [8:0]  read_addr,
  input  logic        report_go,        // report accepted at this edge, straight from the pins
  input  logic [1:0]  report_op,
  input  logic [8:0]  report_addr,
  input  logic [15:0] report_arg,

  // SRAM faces
  output logic        p1_en,
  output logic [8:0]  p1_addr,
  input  logic [31:0] p1_rdata,
  output logic        p0_en,
  output logic [8:0]  p0_addr,
  output logic [31:0] p0_wdata,

  // E3 state, held in the port-0 face registers
  output logic        e3_sweep,
  output logic        e3_report,
  output logic        e3_read,
  output logic        e3_was_open,      // the entry's open bit before the operation in E3
  output logic        spill             // a spilled report takes this clock's slot
);

  // Operation flags, one-hot or all zero
  typedef struct packed {
    logic sweep;
    logic open;
    logic update;
    logic close;
    logic read;
  } op_t;

  op_t         op0;
  op_t         op1;
  op_t         op2;
  op_t         op3;
  logic [15:0] arg0;
  logic [15:0] arg1;
  logic [15:0] arg2;
  logic [8:0]  addr1;
  logic [8:0]  addr2;

  // SPILLED REPORT
  // A report that meets the sweep on its memory waits here for one clock.
  logic        spill_valid;
  op_t         spill_op;
  logic [8:0]  spill_addr;
  logic [15:0] spill_arg;
  op_t         report_flags;

  always_comb begin
    report_flags = '0;
    report_flags.open = (report_op == 2'd0);
    report_flags.update = (report_op == 2'd1);
    report_flags.close = (report_op == 2'd2);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
    end else begin
      spill_valid <= report_go & sweep_go;
    end
  end

  // Loaded whenever the sweep holds the slot, so the enable comes from a register and not from the pins
  always_ff @(posedge clk) begin
    if (sweep_go) begin
      spill_op <= report_flags;
      spill_addr <= report_addr;
      spill_arg <= report_arg;
    end
  end

  // E0: PORT-1 FACE
  op_t         e0_op;
  logic [8:0]  e0_addr;
  logic [15:0] e0_arg;

  always_comb begin
    e0_op = '0;
    e0_addr = report_addr;
    e0_arg = report_arg;
    if (sweep_go) begin
      e0_op.sweep = 1'b1;
      e0_addr = sweep_addr;
    end else if (spill_valid) begin
      e0_op = spill_op;
      e0_addr = spill_addr;
      e0_arg = spill_arg;
    end else if (read_go) begin
      e0_op.read = 1'b1;
      e0_addr = read_addr;
    end else if (report_go) begin
      e0_op = report_flags;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op0 <= '0;
      p1_en <= 1'b0;
    end else begin
      op0 <= e0_op;
      p1_en <= |e0_op;
    end
  end

  always_ff @(posedge clk) begin
    p1_addr <= e0_addr;
    arg0 <= e0_arg;
  end

  // E1 AND E2
  logic        writes2;
  logic        w4;
  logic [8:0]  addr4;
  logic [31:0] res4;
  logic [31:0] res5;
  logic        hit3;
  logic        hit4;
  logic        hit5;
  logic        sel_res3;
  logic        sel_res4;
  logic        sel_res5;
  logic        sel_read;

  assign writes2 = op2.sweep | op2.open | op2.update | op2.close;

  // Forward matches one clock early, from the registered addresses
  assign hit3 = writes2 & (addr2 == addr1);
  assign hit4 = p0_en & (p0_addr == addr1);
  assign hit5 = w4 & (addr4 == addr1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op1 <= '0;
      op2 <= '0;
    end else begin
      op1 <= op0;
      op2 <= op1;
    end
  end

  always_ff @(posedge clk) begin
    addr1 <= p1_addr;
    arg1 <= arg0;
    addr2 <= addr1;
    arg2 <= arg1;
    sel_res3 <= hit3;
    sel_res4 <= ~hit3 & hit4;
    sel_res5 <= ~hit3 & ~hit4 & hit5;
    sel_read <= ~hit3 & ~hit4 & ~hit5;
  end

  // E3: FORWARD SELECT AND UPDATE
  logic [31:0] entry;
  logic        entry_open;
  logic [7:0]  entry_slew;
  logic [12:0] entry_offset;
  logic [9:0]  entry_center;
  logic [12:0] addend;
  logic [13:0] sum;
  logic        overflow_up;
  logic        overflow_down;
  logic        step_up;
  logic        step_down;
  logic [11:0] offset_low;
  logic [12:0] offset_next;
  logic [9:0]  center_next;
  logic [7:0]  slew_next;
  logic [31:0] stepped;
  logic        apply_step;
  logic        kill;
  logic [31:0] result;

  assign entry = ({32{sel_read}} & p1_rdata)
               | ({32{sel_res3}} & p0_wdata)
               | ({32{sel_res4}} & res4)
               | ({32{sel_res5}} & res5);

  assign entry_open = entry[31];
  assign entry_slew = entry[30:23];
  assign entry_offset = entry[22:10];
  assign entry_center = entry[9:0];

  // Update reports add 16 x arg[7:0], and the sweep adds the slew
  assign addend = op2.update ? {arg2[7], arg2[7:0], 4'b0000} : {{5{entry_slew[7]}}, entry_slew};
  assign sum = {entry_offset[12], entry_offset} + {addend[12], addend};

  // Step rule on the 14-bit sum: sat13 first, then the compare at +2048 and -2048
  assign overflow_up = ~sum[13] & sum[12];
  assign overflow_down = sum[13] & ~sum[12];
  assign step_up = ~sum[13] & (sum[12] | sum[11]);
  assign step_down = sum[13] & ~(sum[12] & sum[11]);

  // After a step the offset is t -/+ 4096, which is t[11:0] sign-extended, as it is without a step
  always_comb begin
    if (overflow_up)
      offset_low = 12'hfff;
    else if (overflow_down)
      offset_low = 12'h000;
    else
      offset_low = sum[11:0];
  end

  assign offset_next = {offset_low[11], offset_low};

  always_comb begin
    if (step_up)
      center_next = entry_center + 10'd1;
    else if (step_down)
      center_next = entry_center - 10'd1;
    else
      center_next = entry_center;
  end

  assign slew_next = op2.update ? arg2[15:8] : entry_slew;
  assign stepped = {entry_open, slew_next, offset_next, center_next};
  assign apply_step = op2.update | (op2.sweep & entry_open);
  assign kill = op2.close | clearing;

  always_comb begin
    if (kill)
      result = 32'd0;
    else if (op2.open)
      result = {1'b1, 21'd0, arg2[9:0]};
    else if (apply_step)
      result = stepped;
    else
      result = entry;
  end

  // PORT-0 FACE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op3 <= '0;
      p0_en <= 1'b0;
    end else begin
      op3 <= clearing ? '0 : op2;
      p0_en <= clearing | writes2;
    end
  end

  always_ff @(posedge clk) begin
    p0_addr <= clearing ? clear_addr : addr2;
    p0_wdata <= result;
    e3_was_open <= entry_open;
  end

  assign e3_sweep = op3.sweep;
  assign e3_report = op3.open | op3.update | op3.close;
  assign e3_read = op3.read;
  assign spill = spill_valid;

  // E4 AND E5 COPIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      w4 <= 1'b0;
    else
      w4 <= p0_en;
  end

  always_ff @(posedge clk) begin
    addr4 <= p0_addr;
    res4 <= p0_wdata;
    res5 <= res4;
  end

  // CHECKS
  // The sweep yields the slot of a spilled report or an indirect read.
  assert property (@(posedge clk) disable iff (!rst_n) !(spill_valid & sweep_go));
  assert property (@(posedge clk) disable iff (!rst_n) !(spill_valid & (read_go | report_go)));
  assert property (@(posedge clk) disable iff (!rst_n) !(read_go & (sweep_go | report_go)));

endmodule
