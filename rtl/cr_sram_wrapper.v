module cr_sram_wrapper (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          req_valid,
  input          req_we,
  input  [7:0]   req_addr,
  input  [127:0] req_wdata,
  output [127:0] rdata
);

  reg         ram_ce;
  reg         ram_we;
  reg [7:0]   ram_addr;
  reg [127:0] ram_wdata;
  reg         read_done;
  reg [127:0] read_data;
  wire [127:0] ram_rdata;
  wire        wdata_clk;
  wire        rdata_clk;

  // macro input registers
  always @(posedge clk)
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= req_valid;
      ram_we <= req_valid & req_we;
    end

  always @(posedge clk)
    ram_addr <= req_addr;

  cr_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(req_valid & req_we),
    .scan_en(scan_en),
    .gclk(wdata_clk)
  );

  always @(posedge wdata_clk)
    ram_wdata <= req_wdata;

  fakeram_256x128 u_ram (
    .clk(clk),
    .ce_in(ram_ce),
    .we_in(ram_we),
    .addr_in(ram_addr),
    .wd_in(ram_wdata),
    .rd_out(ram_rdata)
  );

  // read data register, loaded only after a read
  always @(posedge clk)
    if (!rst_n)
      read_done <= 1'b0;
    else
      read_done <= ram_ce & ~ram_we;

  cr_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(read_done),
    .scan_en(scan_en),
    .gclk(rdata_clk)
  );

  always @(posedge rdata_clk)
    read_data <= ram_rdata;

  assign rdata = read_data;

endmodule
