// 256x64 single-port SRAM behind its own clock gate
module sram_256x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

// The macro draws clock power on every edge, idle or not, so its clock runs only in cycles with ce
// high. An idle edge would change neither the array nor rd_out.
wire mem_clk;

clock_gate u_clock_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(scan_en),
    .gclk(mem_clk)
);

fakeram_256x64 u_mem (
    .clk(mem_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
);

endmodule
