// Spectrum banks B0 to B7: transform writes on port 0, crossbar reads on port 1.
module chan_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         spec_valid,
  input  logic [9:0]   spec_pos,
  input  logic [31:0]  spec_data,
  input  logic         spec_parity,
  input  logic [7:0]   bank_rd_en,
  input  logic [63:0]  bank_rd_addr,   // bank j at [8j+7:8j], {parity, b[9:3]}
  output logic [255:0] bank_rd_data    // bank j at [32j+31:32j]
);

  // WRITE BUS
  // Position p carries bin b = {rev9(p[9:1]), p[0]}, so the bank is
  // b[2:0] = {p[8], p[9], p[0]} and the row is b[9:3] = {p[1], ..., p[7]}.
  logic [2:0] spec_bank;
  logic [6:0] spec_row;

  assign spec_bank = {spec_pos[8], spec_pos[9], spec_pos[0]};
  assign spec_row = {spec_pos[1], spec_pos[2], spec_pos[3], spec_pos[4], spec_pos[5], spec_pos[6], spec_pos[7]};

  logic [7:0]  bus_select;
  logic [7:0]  bus_addr;
  logic [31:0] bus_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bus_select <= 8'h00;
    else if (spec_valid)
      bus_select <= 8'h01 << spec_bank;
    else
      bus_select <= 8'h00;
  end

  always_ff @(posedge clk) begin
    if (spec_valid) begin
      bus_addr <= {spec_parity, spec_row};
      bus_data <= spec_data;
    end
  end

  // BRANCHES
  // One register stage on each branch: north row B0 to B3, south row B4 to B7.
  logic [3:0]  north_select;
  logic [7:0]  north_addr;
  logic [31:0] north_data;
  logic [3:0]  south_select;
  logic [7:0]  south_addr;
  logic [31:0] south_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_select <= 4'h0;
      south_select <= 4'h0;
    end else begin
      north_select <= bus_select[3:0];
      south_select <= bus_select[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (bus_select[3:0] != 4'h0) begin
      north_addr <= bus_addr;
      north_data <= bus_data;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_select[7:4] != 4'h0) begin
      south_addr <= bus_addr;
      south_data <= bus_data;
    end
  end

  logic [7:0]  branch_select;
  logic [7:0]  branch_addr [8];
  logic [31:0] branch_data [8];

  assign branch_select = {south_select, north_select};

  for (genvar bank = 0; bank < 8; bank++) begin : g_branch
    if (bank < 4) begin : g_north
      assign branch_addr[bank] = north_addr;
      assign branch_data[bank] = north_data;
    end else begin : g_south
      assign branch_addr[bank] = south_addr;
      assign branch_data[bank] = south_data;
    end
  end

  // FACE REGISTERS
  logic [7:0]  write_en;
  logic [7:0]  write_addr [8];
  logic [31:0] write_data [8];
  logic [7:0]  read_en;
  logic [7:0]  read_addr [8];
  logic [31:0] read_data [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 8'h00;
      read_en <= 8'h00;
    end else begin
      write_en <= branch_select;
      read_en <= bank_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (branch_select[bank]) begin
        write_addr[bank] <= branch_addr[bank];
        write_data[bank] <= branch_data[bank];
      end
      if (bank_rd_en[bank])
        read_addr[bank] <= bank_rd_addr[8*bank +: 8];
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_read
    assign bank_rd_data[32*bank +: 32] = read_data[bank];
  end

  // MACROS
  chan_sram_256x32 u_bank0 (
    .clk      (clk),
    .p0_en    (write_en[0]),
    .p0_we    (1'b1),
    .p0_addr  (write_addr[0]),
    .p0_wdata (write_data[0]),
    .p0_rdata (),
    .p1_en    (read_en[0]),
    .p1_addr  (read_addr[0]),
    .p1_rdata (read_data[0])
  );

  chan_sram_256x32 u_bank1 (
    .clk      (clk),
    .p0_en    (write_en[1]),
    .p0_we    (1'b1),
    .p0_addr  (write_addr[1]),
    .p0_wdata (write_data[1]),
    .p0_rdata (),
    .p1_en    (read_en[1]),
    .p1_addr  (read_addr[1]),
    .p1_rdata (read_data[1])
  );

  chan_sram_256x32 u_bank2 (
    .clk      (clk),
    .p0_en    (write_en[2]),
    .p0_we    (1'b1),
    .p0_addr  (write_addr[2]),
    .p0_wdata (write_data[2]),
    .p0_rdata (),
    .p1_en    (read_en[2]),
    .p1_addr  (read_addr[2]),
    .p1_rdata (read_data[2])
  );

  chan_sram_256x32 u_bank3 (
    .clk      (clk),
    .p0_en    (write_en[3]),
    .p0_we    (1'b1),
    .p0_addr  (write_addr[3]),
    .p0_wdata (write_data[3]),
    .p0_rdata (),
    .p1_en    (read_en[3]),
    .p1_addr  (read_addr[3]),
    .p1_rdata (read_data[3])
  );

  chan_sram_256x32 u_bank4 (
    .clk      (clk),
    .p0_en    (write_en[4]),
    .p0_we    (1'b1),
    .p0_addr  (write_addr[4]),
    .p0_wdata (write_data[4]),
    .p0_rdata (),
    .p1_en    (read_en[4]),
    .p1_addr  (read_addr[4]),
    .p1_rdata (read_data[4])
  );

  chan_sram_256x32 u_bank5 (
    .clk      (clk),
    .p0_en    (write_en[5]),
    .p0_we    (1'b1),
    .p0_addr  (write_addr[5]),
    .p0_wdata (write_data[5]),
    .p0_rdata (),
    .p1_en    (read_en[5]),
    .p1_addr  (read_addr[5]),
    .p1_rdata (read_data[5])
  );

  chan_sram_256x32 u_bank6 (
    .clk      (clk),
    .p0_en    (write_en[6]),
    .p0_we    (1'b1),
    .p0_addr  (write_addr[6]),
    .p0_wdata (write_data[6]),
    .p0_rdata (),
    .p1_en    (read_en[6]),
    .p1_addr  (read_addr[6]),
    .p1_rdata (read_data[6])
  );

  chan_sram_256x32 u_bank7 (
    .clk      (clk),
    .p0_en    (write_en[7]),
    .p0_we    (1'b1),
    .p0_addr  (write_addr[7]),
    .p0_wdata (write_data[7]),
    .p0_rdata (),
    .p1_en    (read_en[7]),
    .p1_addr  (read_addr[7]),
    .p1_rdata (read_data[7])
  );

endmodule
