// Phase difference, loop filter, lock and NCO load value.
// Each estimate takes three cycles after the CORDIC: the phase error, the update of the tone phase
// P and residual frequency F (or a re-seed), and the load value L = P + (F >>> 1) + m(rj). The
// terms that depend only on P, F and the bins are recomputed every cycle between estimates.
module pil_filter (
    input  wire        clk,
    input  wire        rst,
    input  wire [23:0] theta,
    input  wire        theta_valid,
    input  wire        drop,
    input  wire        reseed,
    input  wire        acquired,
    input  wire [10:0] bin,
    input  wire [23:0] mixer_phase,
    input  wire        snapshot,
    input  wire [3:0]  kp,
    input  wire [3:0]  kf,
    input  wire [23:0] lock_tol,
    output reg         nco_load,
    output reg  [23:0] nco_phase,
    output reg  [23:0] nco_freq,
    output reg         lock
);

reg  [23:0] tone_phase;
reg  [23:0] residual_freq;
reg  [10:0] nco_bin;
reg  [23:0] error;
reg  [23:0] total_freq;
reg         within_tol;
reg  [3:0]  run;
reg         update_go;
reg         load_go;

reg  [23:0] predicted_phase;
reg  [23:0] base_freq;
reg  [10:0] bin_step;
reg  [23:0] carry_freq;
reg         carry;
reg  [23:0] reseed_freq;
reg  [23:0] reseed_total;

reg  [23:0] mixer_history [0:2];

wire [23:0] phase_step = $signed(error) >>> kp;
wire [23:0] freq_step = $signed(error) >>> ({1'b0, kf} + 5'd6);
wire [23:0] error_size = error[23] ? -error : error;

// Terms held between estimates
// The loop cannot tell frequencies 32 bins apart, so a lock may sit on an alias of the tone. A re-seed
// keeps F only when the new coarse bin lies within one bin of the tracked total, and otherwise starts
// from 0.
always @(posedge clk) begin
    predicted_phase <= tone_phase + {residual_freq[17:0], 6'd0};
    base_freq <= residual_freq + {nco_bin, 13'd0};
    bin_step <= bin - nco_bin;
    carry_freq <= residual_freq - {bin_step, 13'd0};
    carry <= lock & ((carry_freq[23:13] == 11'h000) | (carry_freq[23:13] == 11'h7ff));
    reseed_freq <= carry ? carry_freq : 24'd0;
    reseed_total <= carry ? base_freq : {bin, 13'd0};
end

// Mixer phase at the reference sets
// Three reference sets pass between rj and the load of estimate j, so the oldest entry is m(rj).
always @(posedge clk) begin
    if (rst) begin
        mixer_history[0] <= 24'd0;
        mixer_history[1] <= 24'd0;
        mixer_history[2] <= 24'd0;
    end else if (snapshot) begin
        mixer_history[0] <= mixer_phase;
        mixer_history[1] <= mixer_history[0];
        mixer_history[2] <= mixer_history[1];
    end
end

// Phase error
always @(posedge clk) begin
    if (theta_valid) begin
        error <= theta - predicted_phase;
    end
end

always @(posedge clk) begin
    if (rst) begin
        update_go <= 1'b0;
        load_go <= 1'b0;
    end else begin
        update_go <= theta_valid & ~drop;
        load_go <= update_go;
    end
end

// Loop filter
always @(posedge clk) begin
    if (rst) begin
        tone_phase <= 24'd0;
        residual_freq <= 24'd0;
        nco_bin <= 11'd0;
    end else if (update_go) begin
        if (reseed) begin
            tone_phase <= theta;
            residual_freq <= reseed_freq;
            nco_bin <= bin;
        end else begin
            tone_phase <= predicted_phase + phase_step;
            residual_freq <= residual_freq + freq_step;
        end
    end
end

always @(posedge clk) begin
    if (update_go) begin
        total_freq <= reseed ? reseed_total : base_freq + freq_step;
        within_tol <= error_size <= lock_tol;
    end
end

// Load value and lock
always @(posedge clk) begin
    if (rst) begin
        nco_load <= 1'b0;
        nco_phase <= 24'd0;
        nco_freq <= 24'd0;
        run <= 4'd0;
        lock <= 1'b0;
    end else begin
        nco_load <= load_go;
        if (load_go) begin
            nco_phase <= tone_phase + {residual_freq[23], residual_freq[23:1]} + mixer_history[2];
            nco_freq <= total_freq;
            if (reseed | ~within_tol) begin
                run <= 4'd0;
                lock <= 1'b0;
            end else begin
                run <= run + {3'd0, run != 4'd8};
                lock <= acquired & (run >= 4'd7);
            end
        end
    end
end

endmodule
