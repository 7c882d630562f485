// Wrapper with its clock gate's test pin low against the same wrapper with the pin held high
module gate_test_pin_miter #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             ce,
    input  wire             we,
    input  wire [7:0]       addr,
    input  wire [WIDTH-1:0] wdata
);

wire [WIDTH-1:0] rdata_functional;
wire [WIDTH-1:0] rdata_test_pin;

// Two copies on the same inputs
if (WIDTH == 64) begin : wrapper
    sram_256x64 u_functional (
        .clk(clk),
        .scan_en(1'b0),
        .ce(ce),
        .we(we),
        .addr(addr),
        .wdata(wdata),
        .rdata(rdata_functional)
    );

    sram_256x64 u_test_pin (
        .clk(clk),
        .scan_en(1'b1),
        .ce(ce),
        .we(we),
        .addr(addr),
        .wdata(wdata),
        .rdata(rdata_test_pin)
    );
end else begin : wrapper
    sram_256x32 u_functional (
        .clk(clk),
        .scan_en(1'b0),
        .ce(ce),
        .we(we),
        .addr(addr),
        .wdata(wdata),
        .rdata(rdata_functional)
    );

    sram_256x32 u_test_pin (
        .clk(clk),
        .scan_en(1'b1),
        .ce(ce),
        .we(we),
        .addr(addr),
        .wdata(wdata),
        .rdata(rdata_test_pin)
    );
end

// Probe address, held for the whole trace
// The script drives probe with $anyconst, because read_slang drops the anyconst attribute.
// Proving the checks below for every probe value covers every word of the memory.
logic [7:0] probe;

// Common start
// Nothing in either copy changes before the first rising edge of clk, so the copies are assumed
// equal in every step up to that edge. The initial latch state needs no assumption.
logic started = 1'b0;

always @(posedge clk) begin
    started <= 1'b1;
end

always @(*) begin
    if (!started) begin
        assume (rdata_functional == rdata_test_pin);
        assume (wrapper.u_functional.u_mem.mem[probe] == wrapper.u_test_pin.u_mem.mem[probe]);
    end
end

// Last read address
logic       read_seen = 1'b0;
logic [7:0] read_addr;

always @(posedge clk) begin
    if (ce) begin
        read_seen <= 1'b1;
        read_addr <= addr;
    end
end

// Same word at the probe, and the same output whenever it was read from the probe or not read yet
always @(*) begin
    memory_equal : assert (wrapper.u_functional.u_mem.mem[probe] == wrapper.u_test_pin.u_mem.mem[probe]);
    if (!read_seen || read_addr == probe) begin
        rdata_equal : assert (rdata_functional == rdata_test_pin);
    end
end

// Reachability of the case under test
// After a read of the probe word, an idle cycle clocks the test-pin copy's macro and not the other.
logic idle_after_read = 1'b0;

always @(posedge clk) begin
    if (ce) begin
        idle_after_read <= 1'b0;
    end else if (read_seen) begin
        idle_after_read <= 1'b1;
    end
end

always @(*) begin
    idle_edge : cover (idle_after_read && read_addr == probe
                       && wrapper.u_test_pin.mem_clk && !wrapper.u_functional.mem_clk);
end

endmodule
