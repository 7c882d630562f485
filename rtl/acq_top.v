// Acquisition unit. A start captures a 2,048-sample frame of both
// polarizations into the eight capture banks, transforms it in place, and adds
// each bin's power into the average banks; after the last frame the peak bin
// becomes the coarse offset. Everything here except the status registers runs
// on one gated clock, which is open while the unit works, while a twiddle write
// is pending and during reset. Each SRAM gates that clock once more with its
// own enable.
module acq_top #(
    parameter FFT_MULTS = 1
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [127:0] din_data,
    input  wire         din_valid,
    input  wire         start,
    input  wire [7:0]   depth,
    input  wire         tw_req,
    input  wire [8:0]   tw_index,
    input  wire [31:0]  tw_data,
    output wire         tw_ack,
    output wire         busy,
    output wire         done,
    output wire [10:0]  coarse_bin,
    output wire         coarse_update
);

// Status and gate enable on the free-running clock
wire        gate_enable;
wire        finish;
wire [10:0] peak_bin;
wire [7:0]  frames_minus_one;

acq_ctrl u_ctrl (
    .clk(clk),
    .rst(rst),
    .start(start),
    .depth(depth),
    .tw_req(tw_req),
    .finish(finish),
    .peak_bin(peak_bin),
    .frames_minus_one(frames_minus_one),
    .busy(busy),
    .done(done),
    .coarse_bin(coarse_bin),
    .coarse_update(coarse_update),
    .gate_enable(gate_enable)
);

// Clock gate
wire gclk;

clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gclk(gclk)
);

// Sequencer and token chain
wire         capture;
wire [8:0]   capture_set;
wire         capture_parity;
wire [9:0]   twiddle_index;
wire [181:0] tokens;
wire [10:0]  span;
wire         far;
wire         first_frame;
wire         last_frame;

acq_seq #(
    .FFT_MULTS(FFT_MULTS)
) u_seq (
    .clk(gclk),
    .rst(rst),
    .busy(busy),
    .frames_minus_one(frames_minus_one),
    .capture(capture),
    .capture_set(capture_set),
    .capture_parity(capture_parity),
    .twiddle_index(twiddle_index),
    .tokens(tokens),
    .span(span),
    .far(far),
    .first_frame(first_frame),
    .last_frame(last_frame),
    .finish(finish)
);

wire [13:0] token_1 = tokens[13:0];
wire [13:0] token_3 = tokens[41:28];
wire [13:0] token_5 = tokens[69:56];
wire [13:0] token_7 = tokens[97:84];
wire [13:0] token_8 = tokens[111:98];
wire [13:0] token_10 = tokens[139:126];
wire [13:0] token_11 = tokens[153:140];
wire [13:0] token_12 = tokens[167:154];
wire [13:0] token_13 = tokens[181:168];

// Capture banks
wire [7:0]   cap_ce;
wire [7:0]   cap_we;
wire [63:0]  cap_addr;
wire [511:0] cap_wdata;
wire [511:0] cap_rdata;
wire [63:0]  sum_word;
wire [63:0]  product_word;

acq_cap_port u_cap_port (
    .clk(gclk),
    .rst(rst),
    .din_data(din_data),
    .capture(capture),
    .capture_set(capture_set),
    .capture_parity(capture_parity),
    .read_token(token_1),
    .write_token(token_10),
    .span(span),
    .far(far),
    .sum_word(sum_word),
    .product_word(product_word),
    .bank_ce(cap_ce),
    .bank_we(cap_we),
    .bank_addr(cap_addr),
    .bank_wdata(cap_wdata)
);

sram_256x64 cap_bank_0 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(cap_ce[0]),
    .we(cap_we[0]),
    .addr(cap_addr[7:0]),
    .wdata(cap_wdata[63:0]),
    .rdata(cap_rdata[63:0])
);

sram_256x64 cap_bank_1 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(cap_ce[1]),
    .we(cap_we[1]),
    .addr(cap_addr[15:8]),
    .wdata(cap_wdata[127:64]),
    .rdata(cap_rdata[127:64])
);

sram_256x64 cap_bank_2 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(cap_ce[2]),
    .we(cap_we[2]),
    .addr(cap_addr[23:16]),
    .wdata(cap_wdata[191:128]),
    .rdata(cap_rdata[191:128])
);

sram_256x64 cap_bank_3 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(cap_ce[3]),
    .we(cap_we[3]),
    .addr(cap_addr[31:24]),
    .wdata(cap_wdata[255:192]),
    .rdata(cap_rdata[255:192])
);

sram_256x64 cap_bank_4 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(cap_ce[4]),
    .we(cap_we[4]),
    .addr(cap_addr[39:32]),
    .wdata(cap_wdata[319:256]),
    .rdata(cap_rdata[319:256])
);

sram_256x64 cap_bank_5 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(cap_ce[5]),
    .we(cap_we[5]),
    .addr(cap_addr[47:40]),
    .wdata(cap_wdata[383:320]),
    .rdata(cap_rdata[383:320])
);

sram_256x64 cap_bank_6 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(cap_ce[6]),
    .we(cap_we[6]),
    .addr(cap_addr[55:48]),
    .wdata(cap_wdata[447:384]),
    .rdata(cap_rdata[447:384])
);

sram_256x64 cap_bank_7 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(cap_ce[7]),
    .we(cap_we[7]),
    .addr(cap_addr[63:56]),
    .wdata(cap_wdata[511:448]),
    .rdata(cap_rdata[511:448])
);

// Pair read
wire [63:0] word_a;
wire [63:0] word_b;

acq_read_mux #(
    .FFT_MULTS(FFT_MULTS)
) u_read_mux (
    .clk(gclk),
    .bank_rdata(cap_rdata),
    .token(token_3),
    .span(span),
    .far(far),
    .word_a(word_a),
    .word_b(word_b)
);

// Twiddle banks
wire [1:0]  tw_ce;
wire [1:0]  tw_we;
wire [7:0]  tw_addr;
wire [31:0] tw_wdata;
wire [63:0] tw_rdata;
wire [31:0] twiddle;
wire        swap;

acq_twiddle u_twiddle (
    .clk(gclk),
    .rst(rst),
    .tw_req(tw_req),
    .tw_index(tw_index),
    .tw_data(tw_data),
    .tw_ack(tw_ack),
    .read_valid(token_1[13] && !token_1[12]),
    .read_index(twiddle_index),
    .bank_ce(tw_ce),
    .bank_we(tw_we),
    .bank_addr(tw_addr),
    .bank_wdata(tw_wdata),
    .bank_rdata(tw_rdata),
    .twiddle(twiddle),
    .swap(swap)
);

sram_256x32 tw_bank_0 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(tw_ce[0]),
    .we(tw_we[0]),
    .addr(tw_addr),
    .wdata(tw_wdata),
    .rdata(tw_rdata[31:0])
);

sram_256x32 tw_bank_1 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(tw_ce[1]),
    .we(tw_we[1]),
    .addr(tw_addr),
    .wdata(tw_wdata),
    .rdata(tw_rdata[63:32])
);

// Butterfly and multipliers
wire [63:0] butterfly_sum;
wire [33:0] x_difference;
wire [31:0] x_weight;
wire [33:0] y_difference;
wire [31:0] y_weight;

acq_butterfly #(
    .FFT_MULTS(FFT_MULTS)
) u_butterfly (
    .clk(gclk),
    .word_a(word_a),
    .word_b(word_b),
    .twiddle(twiddle),
    .swap(swap),
    .token(token_5),
    .sum_word(butterfly_sum),
    .x_difference(x_difference),
    .x_weight(x_weight),
    .y_difference(y_difference),
    .y_weight(y_weight)
);

wire [31:0] x_real;
wire [15:0] x_imag;
wire [31:0] y_real;
wire [15:0] y_imag;

acq_cmul u_cmul_x (
    .clk(gclk),
    .difference(x_difference),
    .weight(x_weight),
    .rounding(!token_7[12]),
    .real_part(x_real),
    .imag_part(x_imag)
);

generate
    if (FFT_MULTS == 2) begin : gen_cmul_y
        acq_cmul u_cmul_y (
            .clk(gclk),
            .difference(y_difference),
            .weight(y_weight),
            .rounding(!token_7[12]),
            .real_part(y_real),
            .imag_part(y_imag)
        );
    end else begin : gen_no_cmul_y
        assign y_real = 32'd0;
        assign y_imag = 16'd0;
    end
endgenerate

// Write-back words and bin power
wire [23:0] power;

acq_result #(
    .FFT_MULTS(FFT_MULTS)
) u_result (
    .clk(gclk),
    .sum_word(butterfly_sum),
    .x_real(x_real),
    .x_imag(x_imag),
    .y_real(y_real),
    .y_imag(y_imag),
    .sum_word_out(sum_word),
    .product_word(product_word),
    .power(power)
);

// Average banks and peak search
wire [7:0]   avg_ce;
wire [7:0]   avg_we;
wire [63:0]  avg_addr;
wire [31:0]  avg_wdata;
wire [255:0] avg_rdata;

acq_average u_average (
    .clk(gclk),
    .rst(rst),
    .power(power),
    .read_token(token_8),
    .select_token(token_11),
    .write_token(token_12),
    .peak_token(token_13),
    .first_frame(first_frame),
    .last_frame(last_frame),
    .bank_ce(avg_ce),
    .bank_we(avg_we),
    .bank_addr(avg_addr),
    .bank_wdata(avg_wdata),
    .bank_rdata(avg_rdata),
    .peak_bin(peak_bin)
);

sram_256x32 avg_bank_0 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(avg_ce[0]),
    .we(avg_we[0]),
    .addr(avg_addr[7:0]),
    .wdata(avg_wdata),
    .rdata(avg_rdata[31:0])
);

sram_256x32 avg_bank_1 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(avg_ce[1]),
    .we(avg_we[1]),
    .addr(avg_addr[15:8]),
    .wdata(avg_wdata),
    .rdata(avg_rdata[63:32])
);

sram_256x32 avg_bank_2 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(avg_ce[2]),
    .we(avg_we[2]),
    .addr(avg_addr[23:16]),
    .wdata(avg_wdata),
    .rdata(avg_rdata[95:64])
);

sram_256x32 avg_bank_3 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(avg_ce[3]),
    .we(avg_we[3]),
    .addr(avg_addr[31:24]),
    .wdata(avg_wdata),
    .rdata(avg_rdata[127:96])
);

sram_256x32 avg_bank_4 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(avg_ce[4]),
    .we(avg_we[4]),
    .addr(avg_addr[39:32]),
    .wdata(avg_wdata),
    .rdata(avg_rdata[159:128])
);

sram_256x32 avg_bank_5 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(avg_ce[5]),
    .we(avg_we[5]),
    .addr(avg_addr[47:40]),
    .wdata(avg_wdata),
    .rdata(avg_rdata[191:160])
);

sram_256x32 avg_bank_6 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(avg_ce[6]),
    .we(avg_we[6]),
    .addr(avg_addr[55:48]),
    .wdata(avg_wdata),
    .rdata(avg_rdata[223:192])
);

sram_256x32 avg_bank_7 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(avg_ce[7]),
    .we(avg_we[7]),
    .addr(avg_addr[63:56]),
    .wdata(avg_wdata),
    .rdata(avg_rdata[255:224])
);

endmodule
