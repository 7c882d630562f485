// Self-checking top-level testbench of foe
module foe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import foe_tb_pkg::*;

  // Register map and packet codes
  localparam int REG_ID = 0;
  localparam int REG_CTRL = 1;
  localparam int REG_AVG_DEPTH = 2;
  localparam int REG_LOOP_GAIN = 3;
  localparam int REG_LOCK_TOL = 4;
  localparam int REG_DELAY = 5;
  localparam int REG_ACQ_STATUS = 6;
  localparam int REG_STATUS = 7;

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_TWIDDLE = 3;
  localparam int OP_ESTIMATE = 4;

  localparam int ST_OK = 0;
  localparam int ST_BUSY = 1;
  localparam int ST_ERROR = 2;
  localparam int ST_RESET = 3;

  localparam int ALLOW_OK = 1;
  localparam int ALLOW_BUSY = 2;
  localparam int ALLOW_ERROR = 4;
  localparam int ALLOW_RESET = 8;

  localparam int MEET_READ = 0;
  localparam int MEET_ESTIMATE_READ = 1;
  localparam int MEET_START = 2;
  localparam int MEET_TWIDDLE = 3;

  localparam logic [31:0] ID_VALUE = 32'h0046_4F45;
  localparam int DELAY_RESET = 50;
  localparam int FIRST_LOAD_SET = 15 - 22;
  localparam int HIST = 512;
  localparam int SLOTS = 4096;
  localparam int EXP_MAX = 24576;
  localparam int NEVER = 32'h3FFF_FFFF;
  localparam real RESET_NS = 40.0;
  localparam real CFG_PERIOD_NS = 2.5;
  localparam real CFG_OFFSET_NS = 0.613;

  // Parameter file lines
  localparam int P_FX = 0;
  localparam int P_PX = 1;
  localparam int P_AX = 2;
  localparam int P_FY = 3;
  localparam int P_PY = 4;
  localparam int P_AY = 5;
  localparam int P_NOISE = 6;
  localparam int P_SEED = 7;
  localparam int P_SETS = 8;
  localparam int P_GAPS = 9;
  localparam int P_BIN1 = 10;
  localparam int P_PHASE_TOL = 11;
  localparam int P_ACQ1_SET = 12;
  localparam int P_AVG_DEPTH = 13;
  localparam int P_KP = 14;
  localparam int P_KF = 15;
  localparam int P_LOCK_TOL = 16;
  localparam int P_DELAY = 17;
  localparam int P_FX2 = 18;
  localparam int P_STEP_AFTER = 19;
  localparam int P_ACQ2_AFTER = 20;
  localparam int P_BIN2 = 21;
  localparam int P_SETTLE = 22;
  localparam int P_FREQ_TOL = 23;
  localparam int P_ABSENT = 24;
  localparam int P_COUNT = 25;

  // Ports of the design
  // Clocks and resets start low in their declarations. A simulator that
  // starts them at 1 would otherwise see a falling clock edge at time 0, which
  // shifts the bench's random choices and with them the stimulus timing.
  logic clk_dsp = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic [127:0] din_data;
  logic din_valid;
  logic [127:0] dout_data;
  logic dout_valid;
  logic [23:0] dout_freq;
  logic [23:0] dout_phase;
  logic dout_lock;
  logic [255:0] txb_in_data;
  logic txb_in_valid;
  logic [255:0] txb_out_data;
  logic txb_out_valid;
  logic clk_cfg = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [31:0] cfg_in_data;
  logic cfg_in_valid;
  logic cfg_in_ready;
  logic [31:0] cfg_out_data;
  logic cfg_out_valid;
  logic cfg_out_ready;
  logic scan_en;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  foe dut (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(rst_dsp_n),
    .din_data(din_data),
    .din_valid(din_valid),
    .dout_data(dout_data),
    .dout_valid(dout_valid),
    .dout_freq(dout_freq),
    .dout_phase(dout_phase),
    .dout_lock(dout_lock),
    .txb_in_data(txb_in_data),
    .txb_in_valid(txb_in_valid),
    .txb_out_data(txb_out_data),
    .txb_out_valid(txb_out_valid),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  real period_ns;
  bit finished;
  int errors;
  string first_error;
  int kind_count [0:3];
  logic [31:0] bench_rng;

  // Case files
  logic [35:0] param [0:P_COUNT-1];
  logic [31:0] tone_table [0:4095];
  logic [31:0] twiddle [0:511];
  logic [183:0] expect_mem [0:EXP_MAX-1];
  bit expect_enabled;
  int expect_sets;
  int expect_compared;

  // clk_dsp domain
  int cyc;
  bit dsp_rst_active;
  bit dsp_release_req;
  bit dsp_released_once;
  int dsp_assert_edge;
  real dsp_assert_ns;
  int dsp_e;

  // These and the delay-line state below start in their declarations. When
  // the main block set them, Verilator 5.046 kept that zero across the block's
  // waits, and the summary at the end of a run missed every later update.
  int dsp_rises = 0;
  real dsp_toggle_ns = 0.0;
  int dsp_resets = 0;
  int dsp_sync_edge = 3;

  int cur_delay;
  int delay_blank_from;
  int delay_blank_to;
  int delay_low_from;
  int delay_low_to;
  bit acq_started_since_reset;

  // Stimulus generator
  logic [31:0] gen_noise;
  logic [23:0] gen_px;
  logic [23:0] gen_py;
  int gen_next_set;
  int gen_step_set;
  int gen_junk_valid_pct;

  // Input and output history, by edge
  logic [127:0] hist_data [0:HIST-1];
  bit hist_valid [0:HIST-1];
  int hist_set [0:HIST-1];
  logic [23:0] hist_tone [0:HIST-1];
  logic [23:0] hist_ftrue [0:HIST-1];
  logic [255:0] hist_txb [0:HIST-1];
  bit hist_txb_valid [0:HIST-1];
  logic [127:0] out_data [0:HIST-1];
  bit out_valid [0:HIST-1];
  logic [23:0] out_phase [0:HIST-1];
  logic [23:0] out_freq [0:HIST-1];
  int out_set [0:HIST-1];

  // Delay line as the bench expects it, by address
  logic [127:0] line_word [0:63] = '{default: '0};
  int line_set [0:63] = '{default: 0};
  bit line_known [0:63] = '{default: 1'b0};
  logic [127:0] line_in_data = '0;
  int line_in_set = 0;
  bit line_in_valid = 1'b0;
  bit line_in_known = 1'b0;
  logic [127:0] line_write_data = '0;
  int line_write_set = 0;
  bit line_write_known = 1'b0;
  int line_address = 0;
  bit line_address_known = 1'b0;
  logic [127:0] reset_word [0:63] = '{default: '0};
  int reset_set [0:63] = '{default: 0};
  bit reset_known [0:63] = '{default: 1'b0};
  int reset_window_checked = 0;
  int reset_window_unknown = 0;

  // Output checks
  bit prev_ok;
  int prev_set;
  logic [23:0] prev_phase;
  logic [23:0] prev_freq;
  bit prev_lock;
  bit tol_enabled;
  bit tol_armed;
  int tol_checked;
  int tol_worst_phase;
  int tol_worst_freq;
  longint tol_sum_phase;
  int lock_run;
  int settle_from;
  int settle_sets;
  longint count_in_valid;
  longint count_out_valid;
  int rotations_checked;

  // clk_cfg domain
  int cfg_cyc;
  bit cfg_rst_active;
  bit cfg_release_req;
  real cfg_assert_ns;
  int tx_idle_pct;
  int ready_mode;
  int ready_pct;
  int ready_budget;
  bit in_taken;
  bit out_held;
  logic [31:0] out_held_data;
  bit out_presented;
  bit cfg_out_defined;

  logic [31:0] stage_q [$];
  logic [31:0] tx_word_q [$];
  int tx_pid_q [$];
  bit tx_last_q [$];
  int exp_q [$];
  int next_pid;

  int pkt_op [0:SLOTS-1];
  int pkt_addr [0:SLOTS-1];
  int pkt_allowed [0:SLOTS-1];
  bit pkt_started [0:SLOTS-1];
  bit pkt_presented [0:SLOTS-1];
  int pkt_present_cyc [0:SLOTS-1];
  bit pkt_may_reset [0:SLOTS-1];
  bit pkt_in_window [0:SLOTS-1];
  bit pkt_done [0:SLOTS-1];
  bit pkt_lost [0:SLOTS-1];
  int pkt_status [0:SLOTS-1];
  logic [31:0] pkt_word0 [0:SLOTS-1];
  logic [31:0] pkt_word1 [0:SLOTS-1];
  logic [31:0] pkt_header [0:SLOTS-1];
  int pkt_reply_cyc [0:SLOTS-1];
  int pkt_delay_value [0:SLOTS-1];

  int meet_q [$];
  int meet_window_count;

  bit rx_active;
  logic [31:0] rx_header;
  int rx_need;
  int rx_count;
  logic [31:0] rx_payload [0:1];

  // Register model
  int reg_model [0:7];

  // Error reporting
  // Tolerance misses and lock faults come in long runs, so each of those
  // kinds prints only its first three lines
  function automatic void report_kind(int kind, string message);
    if (finished)
      return;
    errors++;
    kind_count[kind]++;
    if (errors == 1)
      first_error = message;
    if (errors <= 20 && (kind == 0 || kind_count[kind] <= 3))
      $display("MISMATCH at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void report(string message);
    report_kind(0, message);
  endfunction

  function automatic logic [31:0] rand32();
    bench_rng = xorshift32(bench_rng);
    return bench_rng;
  endfunction

  function automatic int rand_below(int limit);
    return int'(rand32() % 32'(limit));
  endfunction

  function automatic int signed_bin(logic [10:0] field);
    return {{21{field[10]}}, field};
  endfunction

  // Clocks
  initial begin
    period_ns = 0.9412;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_dsp = ~clk_dsp;
      dsp_toggle_ns = $realtime;
      if (clk_dsp)
        dsp_rises++;
    end
  end

  initial begin
    #(CFG_OFFSET_NS);
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      clk_cfg = ~clk_cfg;
    end
  end

  // Stimulus generator
  function automatic int tone_component(int amplitude, logic [11:0] index);
    int table_value;
    table_value = {{16{tone_table[index][15]}}, tone_table[index][15:0]};
    return (amplitude * table_value + 16384) >>> 15;
  endfunction

  function automatic void gen_restart();
    gen_px = param[P_PX][23:0];
    gen_py = param[P_PY][23:0];
    gen_noise = param[P_SEED][31:0];
    gen_next_set = 0;
    gen_step_set = NEVER;
  endfunction

  function automatic bit gap_valid(int set);
    int ps;
    int pb;
    int burst;
    ps = int'(param[P_GAPS][11:0]);
    pb = int'(param[P_GAPS][23:12]);
    burst = int'(param[P_GAPS][31:24]);
    if (ps != 0 && (set % ps) == ps - 1)
      return 1'b0;
    if (pb != 0 && (set % pb) >= pb - burst)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void gen_set(int set, output logic [127:0] data, output logic [23:0] tone,
                                  output logic [23:0] freq_true);
    logic [23:0] fx;
    logic [23:0] fy;
    logic [23:0] phase_x;
    logic [23:0] phase_y;
    int amp_x;
    int amp_y;
    int component [0:3];
    if (set != gen_next_set)
      report($sformatf("generator out of step: set %0d, expected %0d", set, gen_next_set));
    fx = (set >= gen_step_set) ? param[P_FX2][23:0] : param[P_FX][23:0];
    fy = param[P_FY][23:0];
    amp_x = int'(param[P_AX][7:0]);
    if (set >= gen_step_set && set < gen_step_set + int'(param[P_ABSENT][31:0]))
      amp_x = 0;
    amp_y = int'(param[P_AY][7:0]);
    tone = gen_px;
    freq_true = fx;
    for (int k = 0; k < 4; k++) begin
      phase_x = gen_px + 24'(k) * fx;
      phase_y = gen_py + 24'(k) * fy;
      component[0] = tone_component(amp_x, phase_x[23:12]);
      component[1] = tone_component(amp_x, phase_x[23:12] - 12'd1024);
      component[2] = tone_component(amp_y, phase_y[23:12]);
      component[3] = tone_component(amp_y, phase_y[23:12] - 12'd1024);
      for (int c = 0; c < 4; c++) begin
        gen_noise = xorshift32(gen_noise);
        if (param[P_NOISE][0])
          component[c] = component[c] + int'(gen_noise >> 29) - 4;
        component[c] = sat8(component[c]);
      end
      data[16*k + 8 +: 8] = 8'(component[0]);
      data[16*k +: 8] = 8'(component[1]);
      data[64 + 16*k + 8 +: 8] = 8'(component[2]);
      data[64 + 16*k +: 8] = 8'(component[3]);
    end
    gen_px = gen_px + 24'd4 * fx;
    gen_py = gen_py + 24'd4 * fy;
    gen_next_set = set + 1;
  endfunction

  function automatic int current_set();
    if (dsp_rst_active || !dsp_released_once)
      return -1;
    return cyc - dsp_e - 2;
  endfunction

  // clk_dsp: sample the outputs that the coming edge sees, then drive its inputs
  always @(negedge clk_dsp) begin
    cyc = cyc + 1;
    if (!finished) begin
      delay_line_step(cyc - 1);
      dsp_check(cyc);
      dsp_drive(cyc);
    end
  end

  function automatic void dsp_drive(int n);
    int slot;
    int set;
    logic [127:0] data;
    logic [23:0] tone;
    logic [23:0] freq_true;
    bit valid;
    slot = n % HIST;

    if (dsp_release_req) begin
      rst_dsp_n = 1'b1;
      dsp_release_req = 1'b0;
      dsp_rst_active = 1'b0;
      dsp_released_once = 1'b1;
      dsp_e = n;
      cur_delay = DELAY_RESET;
      delay_blank_from = NEVER;
      delay_blank_to = NEVER;
      delay_low_from = NEVER;
      delay_low_to = NEVER;
      prev_ok = 1'b0;
      tol_armed = 1'b0;
      lock_run = 0;
      acq_started_since_reset = 1'b0;
      gen_restart();
    end

    set = current_set();
    if (set >= 0) begin
      gen_set(set, data, tone, freq_true);
      valid = gap_valid(set);
    end else begin
      data = {rand32(), rand32(), rand32(), rand32()};
      valid = rand_below(100) < gen_junk_valid_pct;
      tone = 24'd0;
      freq_true = 24'd0;
    end
    din_data = data;
    din_valid = valid;
    hist_data[slot] = data;
    hist_valid[slot] = valid;
    hist_set[slot] = set;
    hist_tone[slot] = tone;
    hist_ftrue[slot] = freq_true;
    if (valid && set >= 0)
      count_in_valid++;

    for (int w = 0; w < 8; w++)
      txb_in_data[32*w +: 32] = rand32();
    txb_in_valid = rand32() > 32'h6000_0000;
    hist_txb[slot] = txb_in_data;
    hist_txb_valid[slot] = txb_in_valid;
  endfunction

  // The clk_dsp outputs are low within three cycles after rst_dsp_n falls,
  // which the fourth sample after the fall always sees
  function automatic bit dsp_reset_acted(int n);
    return n >= dsp_assert_edge + 4;
  endfunction

  function automatic void dsp_check(int n);
    int slot;
    int in_slot;
    int m;
    int set;
    int phase_error;
    int freq_error;
    bit load_set;
    bit in_settle;
    logic [127:0] expect_data;
    logic [183:0] expect_line;
    slot = n % HIST;
    out_data[slot] = dout_data;
    out_valid[slot] = dout_valid;
    out_phase[slot] = dout_phase;
    out_freq[slot] = dout_freq;
    out_set[slot] = -1;

    // Transmit pipe
    if (n >= 8) begin
      in_slot = (n - 2) % HIST;
      if (txb_out_data !== hist_txb[in_slot])
        report($sformatf("txb_out_data at edge %0d is not txb_in_data of edge %0d", n, n - 2));
      if (dsp_rst_active || n <= dsp_e + 3) begin
        if (dsp_reset_acted(n) && txb_out_valid)
          report($sformatf("txb_out_valid high at edge %0d during or right after rst_dsp_n", n));
      end else if (txb_out_valid !== hist_txb_valid[in_slot]) begin
        report($sformatf("txb_out_valid at edge %0d is not txb_in_valid of edge %0d", n, n - 2));
      end
    end

    // Reset and the fill of the delay line
    if (n >= dsp_assert_edge && !dsp_reset_acted(n)) begin
      prev_ok = 1'b0;
      return;
    end
    if (dsp_rst_active || n < dsp_e + 2 + cur_delay + 7) begin
      if (dout_valid)
        report($sformatf("dout_valid high at edge %0d, before set 0 of the last reset reaches the output", n));
      if (dout_lock)
        report_kind(1, $sformatf("dout_lock high at edge %0d during or right after rst_dsp_n", n));
      prev_ok = 1'b0;
      reset_window_check(n);
      if (!dsp_rst_active && delay_blank_from == NEVER)
        nco_before_set_0(n);
      return;
    end

    // DELAY write in progress
    if (n >= delay_blank_from && n <= delay_blank_to) begin
      if (n >= delay_low_from && n <= delay_low_to && dout_valid)
        report($sformatf("dout_valid high at edge %0d within 72 cycles of a DELAY write", n));
      prev_ok = 1'b0;
      return;
    end

    m = n - cur_delay - 7;
    in_slot = m % HIST;
    set = hist_set[in_slot];
    if (set < 0) begin
      report($sformatf("edge %0d maps to an input edge outside the sets", n));
      return;
    end
    out_set[slot] = set;

    // Valid and the rotation, from the ports alone
    if (dout_valid !== hist_valid[in_slot])
      report($sformatf("set %0d: dout_valid %0d, din_valid of the set was %0d (D %0d)", set, dout_valid,
                       hist_valid[in_slot], cur_delay));
    if (dout_valid) begin
      count_out_valid++;
      expect_data = rotate_set(hist_data[in_slot], dout_phase, dout_freq);
      rotations_checked++;
      if (dout_data !== expect_data)
        report($sformatf("set %0d: dout_data %h, rotation of the input by phase %h freq %h gives %h", set, dout_data,
                         dout_phase, dout_freq, expect_data));
    end

    // A lost set passes through as zero samples, whose rotation is zero
    if (!hist_valid[in_slot] && dout_data !== 128'd0)
      report($sformatf("set %0d: dout_data %h for a set with din_valid low, zero expected", set, dout_data));

    // NCO steps, with loads only on reference sets
    if (prev_ok && prev_set == set - 1) begin
      load_set = ((set - 9 - DELAY_RESET + cur_delay) % 16 + 16) % 16 == 0;
      if (!load_set) begin
        if (dout_phase !== prev_phase + 24'd4 * prev_freq)
          report($sformatf("set %0d: dout_phase %h does not step from %h by 4 x %h outside a load set", set,
                           dout_phase, prev_phase, prev_freq));
        if (dout_freq !== prev_freq)
          report($sformatf("set %0d: dout_freq changes outside a load set", set));
        if (dout_lock !== prev_lock)
          report($sformatf("set %0d: dout_lock changes outside a load set", set));
      end
    end
    if (dout_lock && !acq_started_since_reset)
      report($sformatf("set %0d: dout_lock high with no acquisition since reset", set));

    // Phase and frequency against the true tone
    lock_run = dout_lock ? lock_run + 1 : 0;
    if (tol_enabled && lock_run >= 128 && !tol_armed)
      tol_armed = 1'b1;
    in_settle = set >= settle_from && set < settle_from + settle_sets;
    if (tol_armed && dout_valid && !in_settle) begin
      tol_checked++;
      phase_error = abs24(longint'(dout_phase) - longint'(hist_tone[in_slot]));
      tol_sum_phase += wrap24(longint'(dout_phase) - longint'(hist_tone[in_slot]));
      if (phase_error > tol_worst_phase)
        tol_worst_phase = phase_error;
      if (phase_error > int'(param[P_PHASE_TOL][31:0]))
        report_kind(2, $sformatf("set %0d: phase error %0d against the tone (dout_phase %h, tone %h), limit %0d", set,
                         phase_error, dout_phase, hist_tone[in_slot], param[P_PHASE_TOL][31:0]));
      if (param[P_FREQ_TOL][31:0] != 0) begin
        freq_error = abs24(longint'(dout_freq) - longint'(hist_ftrue[in_slot]));
        if (freq_error > tol_worst_freq)
          tol_worst_freq = freq_error;
        if (freq_error > int'(param[P_FREQ_TOL][31:0]))
          report_kind(3, $sformatf("set %0d: frequency error %0d (dout_freq %h, tone %h), limit %0d", set, freq_error,
                           dout_freq, hist_ftrue[in_slot], param[P_FREQ_TOL][31:0]));
      end
    end

    // Expected file of the model
    if (expect_enabled && set < expect_sets) begin
      expect_line = expect_mem[set];
      expect_compared++;
      if (dout_valid !== expect_line[180] || dout_lock !== expect_line[176] || dout_freq !== expect_line[175:152]
          || dout_phase !== expect_line[151:128] || (dout_valid && dout_data !== expect_line[127:0]))
        report($sformatf("set %0d: got valid %0d lock %0d freq %h phase %h data %h, model %0d %0d %h %h %h", set,
                         dout_valid, dout_lock, dout_freq, dout_phase, dout_data, expect_line[180],
                         expect_line[176], expect_line[175:152], expect_line[151:128], expect_line[127:0]));
    end

    prev_ok = 1'b1;
    prev_set = set;
    prev_phase = dout_phase;
    prev_freq = dout_freq;
    prev_lock = dout_lock;
  endfunction

  // NCO before set 0
  // After rst_dsp_n the outputs carry the sets before set 0. The NCO is at its
  // reset values until estimate 0 loads at set -7, and that load keeps f at 0.
  function automatic void nco_before_set_0(int n);
    int set;
    set = n - dsp_e - 2 - cur_delay - 7;
    if (dout_freq !== 24'd0)
      report($sformatf("set %0d: dout_freq %h before set 0 after rst_dsp_n, 0 expected", set, dout_freq));
    if (set < FIRST_LOAD_SET && dout_phase !== 24'd0)
      report($sformatf("set %0d: dout_phase %h before the first NCO load after rst_dsp_n, 0 expected", set,
                       dout_phase));
    if (set > FIRST_LOAD_SET && prev_set == set - 1 && dout_phase !== prev_phase)
      report($sformatf("set %0d: dout_phase %h does not hold the first load %h", set, dout_phase, prev_phase));
    prev_ok = 1'b1;
    prev_set = set;
    prev_phase = dout_phase;
    prev_freq = dout_freq;
    prev_lock = dout_lock;
  endfunction

  // Delay line, one rising clk_dsp edge at a time
  // Set t is written at address (t + 2) mod 64 two edges after it is sampled,
  // as zero when din_valid was low. The synchronized reset holds the write
  // address at 0 and clears the input valid, and the macros keep their words.
  function automatic void delay_line_step(int edge_number);
    bit in_reset;
    int slot;
    if (edge_number < dsp_sync_edge && dsp_resets == 0)
      return;
    in_reset = edge_number >= dsp_sync_edge && (dsp_rst_active || edge_number <= dsp_e + 1);
    slot = edge_number % HIST;

    if (line_address_known) begin
      line_word[line_address] = line_write_data;
      line_set[line_address] = line_write_set;
      line_known[line_address] = line_write_known;
    end

    line_write_data = line_in_valid ? line_in_data : 128'd0;
    line_write_set = line_in_set;
    line_write_known = line_in_known;
    line_in_data = hist_data[slot];
    line_in_set = hist_set[slot];
    line_in_valid = !in_reset && hist_valid[slot];
    line_in_known = 1'b1;
    line_address = in_reset ? 0 : (line_address + 1) % 64;
    line_address_known = line_address_known || in_reset;

    if (edge_number == dsp_sync_edge) begin
      for (int i = 0; i < 64; i++) begin
        reset_word[i] = line_word[i];
        reset_set[i] = line_set[i];
        reset_known[i] = line_known[i];
      end
    end
  endfunction

  // dout_data before set 0 after a rst_dsp_n other than the power-up one. From
  // the ninth edge after the synchronized reset acts, the output carries the
  // word at read address 16, unchanged because the NCO sits at index 0. After
  // the release, set s from -49 on reads address s + 66, and sets -2 and -1
  // are zero.
  function automatic void reset_window_check(int n);
    int set;
    int address;
    logic [127:0] word;
    logic [127:0] expect_data;
    if (dsp_resets == 0 || n < dsp_sync_edge + 9)
      return;
    if (!dsp_rst_active && delay_blank_from != NEVER)
      return;
    set = n - dsp_e - 2 - DELAY_RESET - 7;
    if (dsp_rst_active || set <= -50)
      address = 16;
    else if (set <= -3)
      address = set + 66;
    else
      address = -1;
    if (address < 0) begin
      word = 128'd0;
    end else if (reset_known[address]) begin
      word = reset_word[address];
    end else begin
      reset_window_unknown++;
      return;
    end

    if (dsp_rst_active)
      expect_data = word;
    else
      expect_data = rotate_set(word, dout_phase, dout_freq);
    reset_window_checked++;
    if (dout_data !== expect_data) begin
      if (dsp_rst_active)
        report($sformatf("edge %0d in rst_dsp_n: dout_data %h, address 16 holds set %0d, %h", n, dout_data,
                         reset_set[address], expect_data));
      else if (address < 0)
        report($sformatf("set %0d after rst_dsp_n: dout_data %h, zero expected", set, dout_data));
      else
        report($sformatf("set %0d after rst_dsp_n: dout_data %h, address %0d (set %0d before the reset) gives %h",
                         set, dout_data, address, reset_set[address], expect_data));
    end
  endfunction

  // Latency from the data: the one lag at which the input, rotated by the
  // phase and frequency on the output, gives the output for 32 sets in a row
  function automatic int measure_latency(int last_edge);
    int found;
    int match_count;
    int slot;
    int in_slot;
    bit ok;
    found = -1;
    match_count = 0;
    for (int lag = 1; lag <= 180; lag++) begin
      ok = 1'b1;
      for (int e = last_edge - 31; e <= last_edge && ok; e++) begin
        slot = e % HIST;
        in_slot = (e - lag) % HIST;
        if (!out_valid[slot] || !hist_valid[in_slot] || hist_set[in_slot] < 0)
          ok = 1'b0;
        else if (rotate_set(hist_data[in_slot], out_phase[slot], out_freq[slot]) !== out_data[slot])
          ok = 1'b0;
      end
      if (ok) begin
        found = lag;
        match_count++;
      end
    end
    return (match_count == 1) ? found : -1;
  endfunction

  // clk_cfg: drive at the falling edge, sample 1 ns later, before the rising edge
  always @(negedge clk_cfg) begin
    cfg_cyc = cfg_cyc + 1;
    if (cfg_release_req)
      cfg_release();

    if (!cfg_in_valid || in_taken) begin
      cfg_in_valid = 1'b0;
      if (tx_word_q.size() > 0 && rand_below(100) >= tx_idle_pct) begin
        cfg_in_data = tx_word_q[0];
        cfg_in_valid = 1'b1;
        if (!pkt_presented[tx_pid_q[0] % SLOTS]) begin
          pkt_presented[tx_pid_q[0] % SLOTS] = 1'b1;
          pkt_present_cyc[tx_pid_q[0] % SLOTS] = cfg_cyc;
        end
      end
    end
    in_taken = 1'b0;

    case (ready_mode)
      0: cfg_out_ready = 1'b1;
      1: cfg_out_ready = rand_below(100) < ready_pct;
      2: cfg_out_ready = 1'b0;
      default: cfg_out_ready = ready_budget > 0;
    endcase

    #1.0;
    if (!finished)
      cfg_sample();
  end

  function automatic void cfg_sample();
    int pid;
    bit in_reset_window;

    // Ports in reset
    in_reset_window = (!rst_cfg_n && $realtime >= cfg_assert_ns + 2.0 * CFG_PERIOD_NS)
                      || (!rst_dsp_n && $realtime >= dsp_assert_ns + 2.0 * period_ns + 3.0 * CFG_PERIOD_NS);
    if (in_reset_window && cfg_in_ready)
      report("cfg_in_ready high while a reset is asserted");
    if (!rst_cfg_n && $realtime >= cfg_assert_ns + 3.0 * CFG_PERIOD_NS) begin
      cfg_out_defined = 1'b1;
      if (cfg_out_valid)
        report("cfg_out_valid high while rst_cfg_n is asserted");
    end

    // Requests
    if (cfg_in_valid && cfg_in_ready) begin
      in_taken = 1'b1;
      pid = tx_pid_q.pop_front();
      void'(tx_word_q.pop_front());
      if (!pkt_started[pid % SLOTS]) begin
        pkt_started[pid % SLOTS] = 1'b1;
        if (dsp_rst_active)
          pkt_may_reset[pid % SLOTS] = 1'b1;
      end
      if (dsp_rst_active)
        pkt_in_window[pid % SLOTS] = 1'b1;
      if (tx_last_q.pop_front() && pkt_delay_value[pid % SLOTS] > 0 && !pkt_done[pid % SLOTS]) begin
        delay_blank_from = cyc;
        delay_blank_to = NEVER;
        delay_low_from = NEVER;
        delay_low_to = NEVER;
      end
    end

    // Replies, which may not be withdrawn or changed once presented. The
    // reply port holds no defined value from power-up until the first
    // rst_cfg_n has acted, so nothing on it counts as a transfer before then.
    if (!cfg_out_defined) begin
      out_presented = 1'b0;
      out_held = 1'b0;
      return;
    end
    if (out_held && rst_cfg_n && !cfg_rst_active) begin
      if (!cfg_out_valid)
        report("cfg_out_valid withdrawn before the word was taken");
      else if (cfg_out_data !== out_held_data)
        report("cfg_out_data changed before the word was taken");
    end
    out_presented = cfg_out_valid;
    if (cfg_out_valid && cfg_out_ready) begin
      out_held = 1'b0;
      if (ready_mode == 3 && ready_budget > 0)
        ready_budget--;
      reply_word(cfg_out_data);
    end else begin
      out_held = cfg_out_valid;
      out_held_data = cfg_out_data;
    end
  endfunction

  function automatic void reply_word(logic [31:0] word);
    int status;
    int op;
    if (rx_active && word[31]) begin
      report($sformatf("reply cut short: header %h where a payload word was due", word));
      rx_active = 1'b0;
      if (exp_q.size() > 0)
        pkt_lost[exp_q.pop_front() % SLOTS] = 1'b1;
    end
    if (!rx_active) begin
      if (!word[31]) begin
        report($sformatf("reply payload word %h with no header", word));
        return;
      end
      rx_header = word;
      rx_count = 0;
      status = int'(word[27:24]);
      op = int'(word[30:28]);
      if (word[23:16] != 8'd0)
        report($sformatf("reply header %h has bits 23:16 set", word));
      rx_need = 0;
      if (status == ST_OK && op == OP_READ)
        rx_need = 1;
      if (status == ST_OK && op == OP_ESTIMATE)
        rx_need = 2;
      if (rx_need == 0)
        reply_done();
      else
        rx_active = 1'b1;
    end else begin
      rx_payload[rx_count] = word;
      rx_count++;
      if (rx_count == rx_need) begin
        rx_active = 1'b0;
        reply_done();
      end
    end
  endfunction

  function automatic void reply_done();
    int pid;
    int slot;
    int status;
    int allowed;
    if (exp_q.size() == 0) begin
      report($sformatf("stray reply %h with no request waiting", rx_header));
      return;
    end
    pid = exp_q.pop_front();
    slot = pid % SLOTS;
    status = int'(rx_header[27:24]);
    allowed = pkt_allowed[slot];
    if (pkt_may_reset[slot])
      allowed = allowed | ALLOW_RESET;
    // A request with a word taken after rst_dsp_n falls is ended by the reset. Only a header that
    // the parser refuses by itself may be answered ERROR before the reset reaches it.
    if (pkt_in_window[slot])
      allowed = (allowed & ALLOW_ERROR) | ALLOW_RESET;
    if (int'(rx_header[30:28]) != pkt_op[slot] || int'(rx_header[15:0]) != pkt_addr[slot])
      report($sformatf("reply %h out of order: request opcode %0d address %h was due", rx_header, pkt_op[slot],
                       pkt_addr[slot]));
    if (((allowed >> status) & 1) == 0)
      report($sformatf("reply %h: status %0d not expected for opcode %0d address %h", rx_header, status,
                       pkt_op[slot], pkt_addr[slot]));
    if (rx_need >= 1) begin
      if (rx_payload[0][31])
        report("reply payload word with bit 31 set");
      if (pkt_op[slot] == OP_ESTIMATE && (rx_payload[0][31:24] != 0 || rx_payload[1][31:24] != 0))
        report("estimate reply words with bits 31:24 set");
    end
    pkt_status[slot] = status;
    pkt_header[slot] = rx_header;
    pkt_word0[slot] = rx_payload[0];
    pkt_word1[slot] = rx_payload[1];
    pkt_reply_cyc[slot] = cfg_cyc;
    pkt_done[slot] = 1'b1;

    if (pkt_delay_value[slot] > 0 && status == ST_OK) begin
      cur_delay = pkt_delay_value[slot];
      delay_low_from = cyc;
      delay_low_to = delay_blank_from + 70;
      delay_blank_to = cyc + 74;
    end else if (pkt_delay_value[slot] > 0) begin
      delay_blank_from = NEVER;
    end
  endfunction

  function automatic void cfg_release();
    int keep [$];
    rst_cfg_n = 1'b1;
    cfg_release_req = 1'b0;
    cfg_rst_active = 1'b0;
    foreach (exp_q[i]) begin
      if (pkt_started[exp_q[i] % SLOTS])
        pkt_lost[exp_q[i] % SLOTS] = 1'b1;
      else
        keep.push_back(exp_q[i]);
    end
    exp_q = keep;
    rx_active = 1'b0;
    out_held = 1'b0;
  endfunction

  // Packets
  function automatic int post_packet(int op, int addr, int allowed, bit expect_reply);
    int pid;
    int slot;
    pid = next_pid;
    next_pid++;
    slot = pid % SLOTS;
    pkt_op[slot] = op;
    pkt_addr[slot] = addr;
    pkt_allowed[slot] = allowed;
    pkt_started[slot] = 1'b0;
    pkt_presented[slot] = 1'b0;
    pkt_present_cyc[slot] = 0;
    pkt_may_reset[slot] = 1'b0;
    pkt_in_window[slot] = 1'b0;
    pkt_done[slot] = 1'b0;
    pkt_lost[slot] = !expect_reply;
    pkt_status[slot] = -1;
    pkt_word0[slot] = 32'd0;
    pkt_word1[slot] = 32'd0;
    pkt_header[slot] = 32'd0;
    pkt_delay_value[slot] = 0;
    foreach (stage_q[i]) begin
      tx_word_q.push_back(stage_q[i]);
      tx_pid_q.push_back(pid);
      tx_last_q.push_back(i == stage_q.size() - 1);
    end
    stage_q.delete();
    if (expect_reply)
      exp_q.push_back(pid);
    return pid;
  endfunction

  function automatic logic [31:0] header(int op, int count, int addr);
    return {1'b1, 3'(op), 12'(count), 16'(addr)};
  endfunction

  function automatic int post_write(int addr, int value, int allowed);
    int pid;
    stage_q.push_back(header(OP_WRITE, 0, addr));
    stage_q.push_back({1'b0, 31'(value)});
    pid = post_packet(OP_WRITE, addr, allowed, 1'b1);
    if (addr == REG_DELAY && value >= 2 && value <= 64)
      pkt_delay_value[pid % SLOTS] = value;
    return pid;
  endfunction

  function automatic int post_read(int addr, int allowed);
    stage_q.push_back(header(OP_READ, 0, addr));
    return post_packet(OP_READ, addr, allowed, 1'b1);
  endfunction

  function automatic int post_twiddle(int first, int count, int allowed);
    stage_q.push_back(header(OP_TWIDDLE, count, first));
    for (int i = 0; i < count; i++)
      stage_q.push_back(twiddle[(first + i) % 512]);
    return post_packet(OP_TWIDDLE, first, allowed, 1'b1);
  endfunction

  task automatic wait_reply(input int pid);
    int slot;
    int limit;
    slot = pid % SLOTS;
    limit = cfg_cyc + 20000;
    while (!pkt_done[slot] && !pkt_lost[slot] && cfg_cyc < limit && !finished)
      @(negedge clk_cfg);
    if (!pkt_done[slot] && !pkt_lost[slot])
      report($sformatf("no reply to request opcode %0d address %h", pkt_op[slot], pkt_addr[slot]));
  endtask

  task automatic wait_idle();
    int limit;
    limit = cfg_cyc + 20000;
    while ((tx_word_q.size() > 0 || exp_q.size() > 0) && cfg_cyc < limit && !finished)
      @(negedge clk_cfg);
    if (exp_q.size() > 0)
      report($sformatf("%0d replies still missing, the first for opcode %0d address %h", exp_q.size(),
                       pkt_op[exp_q[0] % SLOTS], pkt_addr[exp_q[0] % SLOTS]));
  endtask

  function automatic int field_mask(int addr);
    case (addr)
      REG_ID: return 32'h7FFF_FFFF;
      REG_AVG_DEPTH: return 32'h0000_00FF;
      REG_LOOP_GAIN: return 32'h0000_0F0F;
      REG_LOCK_TOL: return 32'h00FF_FFFF;
      REG_DELAY: return 32'h0000_007F;
      default: return 32'h0000_0000;
    endcase
  endfunction

  task automatic reg_write(input int addr, input int value, input int allowed = ALLOW_OK);
    int pid;
    pid = post_write(addr, value, allowed);
    wait_reply(pid);
    if (pkt_done[pid % SLOTS] && pkt_status[pid % SLOTS] == ST_OK && addr >= REG_AVG_DEPTH && addr <= REG_DELAY)
      reg_model[addr] = value & field_mask(addr);
  endtask

  task automatic reg_read(input int addr, output int value, input int allowed = ALLOW_OK);
    int pid;
    pid = post_read(addr, allowed);
    wait_reply(pid);
    value = int'(pkt_word0[pid % SLOTS]);
  endtask

  task automatic check_read(input int addr, input int expected);
    int value;
    int pid;
    pid = post_read(addr, ALLOW_OK);
    wait_reply(pid);
    value = int'(pkt_word0[pid % SLOTS]);
    if (pkt_done[pid % SLOTS] && pkt_status[pid % SLOTS] == ST_OK && value != expected)
      report($sformatf("read of address %h gives %h, expected %h", addr, value, expected));
  endtask

  task automatic check_registers(input int acq_status);
    int value;
    check_read(REG_ID, ID_VALUE);
    check_read(REG_CTRL, 0);
    for (int addr = REG_AVG_DEPTH; addr <= REG_DELAY; addr++)
      check_read(addr, reg_model[addr]);
    check_read(REG_ACQ_STATUS, acq_status);
    reg_read(REG_STATUS, value);
    if ((value & 32'h7FFF_FFFC) != 0)
      report($sformatf("STATUS reads %h, unused bits set", value));
  endtask

  function automatic void reset_register_model();
    reg_model[REG_ID] = ID_VALUE;
    reg_model[REG_CTRL] = 0;
    reg_model[REG_AVG_DEPTH] = 3;
    reg_model[REG_LOOP_GAIN] = 32'h0201;
    reg_model[REG_LOCK_TOL] = 32'h01_0000;
    reg_model[REG_DELAY] = DELAY_RESET;
    reg_model[REG_ACQ_STATUS] = 0;
    reg_model[REG_STATUS] = 0;
  endfunction

  task automatic twiddle_load_all();
    int first;
    int count;
    int pid;
    first = 0;
    while (first < 512) begin
      count = 1 + rand_below(256);
      if (first + count > 512)
        count = 512 - first;
      pid = post_twiddle(first, count, ALLOW_OK);
      first = first + count;
    end
    wait_reply(pid);
    wait_idle();
  endtask

  // Resets
  // The fall is kept 50 ps clear of a rising clk_dsp edge, so that the edge
  // which first samples rst_dsp_n low is known and with it the last set that
  // enters the delay line
  task automatic assert_dsp_reset();
    if (clk_dsp ? $realtime < dsp_toggle_ns + 0.05 : $realtime > dsp_toggle_ns + period_ns / 2.0 - 0.05)
      #0.1;
    rst_dsp_n = 1'b0;
    dsp_rst_active = 1'b1;
    dsp_assert_edge = cyc;
    dsp_assert_ns = $realtime;
    dsp_sync_edge = dsp_rises + 3;
    dsp_resets++;
    foreach (exp_q[i]) begin
      if (!(i == 0 && (out_presented || rx_active)))
        pkt_may_reset[exp_q[i] % SLOTS] = 1'b1;
    end
  endtask

  function automatic void assert_cfg_reset();
    rst_cfg_n = 1'b0;
    cfg_rst_active = 1'b1;
    cfg_assert_ns = $realtime;
  endfunction

  task automatic release_dsp_reset();
    dsp_release_req = 1'b1;
    while (dsp_release_req)
      @(posedge clk_dsp);
  endtask

  task automatic release_cfg_reset();
    cfg_release_req = 1'b1;
    while (cfg_release_req)
      @(posedge clk_cfg);
  endtask

  task automatic pulse_resets(input bit dsp, input bit cfg);
    real start;
    start = $realtime;
    if (dsp)
      assert_dsp_reset();
    if (cfg)
      assert_cfg_reset();
    #(RESET_NS);
    if (dsp)
      fork
        release_dsp_reset();
      join_none
    if (cfg)
      release_cfg_reset();
    while (dsp_release_req)
      @(posedge clk_dsp);
    if (dsp)
      reset_register_model();
  endtask

  task automatic wait_sets(input int count);
    repeat (count) @(negedge clk_dsp);
  endtask

  task automatic wait_until_set(input int set);
    while (current_set() < set && !finished)
      @(negedge clk_dsp);
  endtask

  // Acquisition: start, poll ACQ_STATUS, check the coarse bin
  task automatic acquire(input int depth, input int expect_bin, output int done_set);
    start_acquisition(depth);
    wait_acquisition(depth, expect_bin, done_set);
  endtask

  task automatic start_acquisition(input int depth);
    int value;
    reg_write(REG_AVG_DEPTH, depth);
    acq_started_since_reset = 1'b1;
    reg_write(REG_CTRL, 1);
    reg_read(REG_ACQ_STATUS, value);
    if (value[0] != 1'b1)
      report($sformatf("ACQ_STATUS %h right after a start, busy expected", value));
  endtask

  task automatic wait_acquisition(input int depth, input int expect_bin, output int done_set);
    int value;
    int limit;
    value = 1;
    limit = cyc + (depth + 1) * 40000 + 5000;
    while (value[0] && cyc < limit && !finished) begin
      wait_sets(400);
      reg_read(REG_ACQ_STATUS, value);
    end
    done_set = gen_next_set - 1;
    if (value[0])
      report($sformatf("acquisition still busy after %0d cycles", (depth + 1) * 40000 + 5000));
    else if (value[1] != 1'b1 || signed_bin(value[26:16]) != expect_bin || (value & 32'h7800_FFFC) != 0)
      report($sformatf("ACQ_STATUS %h after the acquisition: coarse bin %0d, expected %0d with done", value,
                       signed_bin(value[26:16]), expect_bin));
    else
      $display("acquisition done at set %0d, coarse bin %0d", done_set, expect_bin);
  endtask

  // Registers that a case needs away from their reset values
  task automatic write_case_registers();
    int loop_gain;
    loop_gain = int'(param[P_KP][3:0]) | (int'(param[P_KF][3:0]) << 8);
    if (loop_gain != reg_model[REG_LOOP_GAIN])
      reg_write(REG_LOOP_GAIN, loop_gain);
    if (int'(param[P_LOCK_TOL][23:0]) != reg_model[REG_LOCK_TOL])
      reg_write(REG_LOCK_TOL, int'(param[P_LOCK_TOL][23:0]));
    if (int'(param[P_DELAY][6:0]) != reg_model[REG_DELAY]) begin
      reg_write(REG_DELAY, int'(param[P_DELAY][6:0]));
      wait_sets(100);
    end
  endtask

  // The first estimate whose CIC window holds the step ends at the first set
  // 16j + 15 at or after it and loads the NCO 22 sets earlier, moved by D0 - D,
  // so the output can follow the step from that set on
  function automatic int settle_start(int step);
    return step + ((15 - step) % 16 + 16) % 16 - 22 + DELAY_RESET - cur_delay;
  endfunction

  // A tolerance case: acquisition, an optional step and second acquisition, then tracking
  task automatic play_case(output int end_set);
    int done_set;
    int step_at;
    bit rearm;
    write_case_registers();
    tol_enabled = param[P_PHASE_TOL][31:0] != 0;
    rearm = param[P_SETTLE][31:0] == 32'hFFFF_FFFF;
    settle_sets = rearm ? NEVER : int'(param[P_SETTLE][31:0]);
    settle_from = NEVER;
    wait_until_set(int'(param[P_ACQ1_SET][31:0]));
    acquire(int'(param[P_AVG_DEPTH][7:0]), int'(param[P_BIN1][31:0]), done_set);
    if (param[P_STEP_AFTER][31:0] != 32'hFFFF_FFFF) begin
      step_at = done_set + int'(param[P_STEP_AFTER][31:0]);
      if (step_at < gen_next_set)
        step_at = gen_next_set;
      gen_step_set = step_at;
      settle_from = settle_start(step_at);
      wait_until_set(step_at + int'(param[P_ACQ2_AFTER][31:0]));
      acquire(int'(param[P_AVG_DEPTH][7:0]), int'(param[P_BIN2][31:0]), done_set);

      // After a step that the tracker follows to an alias, the checks pause until the second
      // acquisition is seen done and then arm again on a new run of 128 locked sets
      if (rearm) begin
        settle_from = NEVER;
        tol_armed = 1'b0;
        lock_run = 0;
      end
    end
    end_set = done_set + int'(param[P_SETS][31:0]);
  endtask

  task automatic finish_case(input int end_set);
    wait_until_set(end_set + cur_delay + 8);
    if (tol_enabled && !tol_armed)
      report("dout_lock never stayed high for 128 sets after the acquisition");
    if (tol_enabled && tol_checked > 0)
      $display("phase checked on %0d sets, mean error %0d, worst %0d (limit %0d), worst frequency error %0d",
               tol_checked, tol_sum_phase / tol_checked, tol_worst_phase, param[P_PHASE_TOL][31:0],
               tol_worst_freq);
  endtask

  // Case files
  task automatic load_params(input string name);
    string path;
    for (int i = 0; i < P_COUNT; i++)
      param[i] = 36'hF_FFFF_FFFF;
    path = {"tests/cases/", name, ".param.hex"};
    $readmemh(path, param);
    for (int i = 0; i < P_COUNT; i++) begin
      if (param[i][35:32] != 4'd0) begin
        report($sformatf("%s is missing or short", path));
        return;
      end
    end
    if (param[P_SEED][31:0] == 0)
      report($sformatf("%s has a zero seed", path));
  endtask

  task automatic load_expected(input string name);
    string path;
    expect_sets = int'(param[P_SETS][31:0]);
    if (expect_sets > EXP_MAX || expect_sets <= 0) begin
      report($sformatf("case %s has %0d sets, the bench holds %0d", name, expect_sets, EXP_MAX));
      expect_sets = 0;
      return;
    end
    for (int i = 0; i < EXP_MAX; i++)
      expect_mem[i] = {4'hF, 180'd0};
    path = {"tests/cases/", name, ".exp.hex"};
    $readmemh(path, expect_mem, 0, expect_sets - 1);
    for (int i = 0; i < expect_sets; i++) begin
      if (expect_mem[i][183:180] == 4'hF) begin
        report($sformatf("%s is missing or has fewer than %0d lines", path, expect_sets));
        expect_sets = 0;
        return;
      end
    end
    expect_enabled = 1'b1;
    expect_compared = 0;
  endtask

  task automatic load_tables();
    for (int i = 0; i < 4096; i++)
      tone_table[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < 512; i++)
      twiddle[i] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/tone_cos.hex", tone_table);
    $readmemh("tests/cases/twiddle.hex", twiddle);
    if (tone_table[4095] == 32'hFFFF_FFFF || tone_table[0] == 32'hFFFF_FFFF)
      report("tests/cases/tone_cos.hex is missing or short");
    if (twiddle[511] == 32'hFFFF_FFFF || twiddle[0] == 32'hFFFF_FFFF)
      report("tests/cases/twiddle.hex is missing or short");
    for (int i = 0; i < 512; i++) begin
      if (twiddle[i][31] || twiddle[i][15])
        report($sformatf("twiddle %0d is %h, a component is negative", i, twiddle[i]));
    end
  endtask

  // Start of every run: both resets from time 0
  task automatic start_run(input string case_name);
    load_params(case_name);
    bench_rng = param[P_SEED][31:0] ^ 32'h9E37_79B9;
    if (bench_rng == 0)
      bench_rng = 32'h1234_5678;
    void'($value$plusargs("seed=%d", bench_rng));
    repeat (3) @(negedge clk_dsp);
    #(RESET_NS);
    fork
      release_dsp_reset();
    join_none
    release_cfg_reset();
    while (dsp_release_req)
      @(posedge clk_dsp);
    reset_register_model();
  endtask

  // Estimate reply against the output: f and L of one estimate appear
  // together on dout_freq and dout_phase at the set that the NCO loaded
  task automatic check_estimate();
    int pid;
    int slot;
    logic [23:0] freq;
    logic [23:0] phase;
    bit seen;
    pid = post_packet_estimate(ALLOW_OK);
    wait_reply(pid);
    slot = pid % SLOTS;
    if (!pkt_done[slot] || pkt_status[slot] != ST_OK)
      return;
    freq = pkt_word0[slot][23:0];
    phase = pkt_word1[slot][23:0];
    wait_sets(80);
    seen = 1'b0;
    for (int e = cyc - HIST + 4; e < cyc; e++) begin
      if (out_set[e % HIST] >= 0 && out_phase[e % HIST] == phase && out_freq[e % HIST] == freq)
        seen = 1'b1;
    end
    if (!seen)
      report($sformatf("estimate reply f %h L %h never appeared on dout_freq and dout_phase", freq, phase));
  endtask

  function automatic int post_packet_estimate(int allowed);
    stage_q.push_back(header(OP_ESTIMATE, 0, 0));
    return post_packet(OP_ESTIMATE, 0, allowed, 1'b1);
  endfunction

  task automatic check_latency(input int expected);
    int latency;
    latency = measure_latency(cyc - 2);
    if (latency < 0)
      report("latency could not be measured from the data");
    else if (latency != expected)
      report($sformatf("latency measured from the data is %0d cycles, expected %0d", latency, expected));
    else
      $display("latency with DELAY %0d: %0d cycles", cur_delay, latency);
  endtask

  task automatic dsp_reset_into_case(input string case_name);
    assert_dsp_reset();
    load_params(case_name);
    tol_checked = 0;
    tol_worst_phase = 0;
    tol_worst_freq = 0;
    tol_sum_phase = 0;
    #(RESET_NS);
    release_dsp_reset();
    reset_register_model();
  endtask

  task automatic wait_cfg_condition_presented(input int limit);
    int stop;
    stop = cfg_cyc + limit;
    while (!out_presented && cfg_cyc < stop)
      @(negedge clk_cfg);
    if (!out_presented)
      report("reply never presented");
  endtask

  // workload: sustained tracking, throughput and latency figures
  task automatic run_workload();
    int end_set;
    longint in_start;
    longint in_end;
    longint out_start;
    longint out_end;
    int latency;
    start_run("workload");
    twiddle_load_all();
    play_case(end_set);
    if (end_set < gen_next_set + 4000)
      end_set = gen_next_set + 4000;

    wait_sets(300);
    in_start = count_in_valid;
    wait_sets(100);
    out_start = count_out_valid;
    wait_sets(2048 - 100);
    in_end = count_in_valid;
    wait_sets(100);
    out_end = count_out_valid;
    if (in_end - in_start != 2048)
      report($sformatf("throughput window holds %0d valid input sets, not 2048", in_end - in_start));
    $display("FIGURE throughput_pct %0d", (out_end - out_start) * 100 / (in_end - in_start));

    latency = measure_latency(cyc - 2);
    if (latency < 0)
      report("latency could not be measured from the data");
    else
      $display("FIGURE latency_cycles %0d", latency);
    if (latency != cur_delay + 7)
      report($sformatf("latency %0d, the specification gives D + 7 = %0d", latency, cur_delay + 7));

    check_estimate();
    wait_sets(500);
    check_estimate();
    finish_case(end_set);
  endtask

  // track and gaps: every output field against the model from set 0
  task automatic run_exact(input string case_name);
    start_run(case_name);
    load_expected(case_name);
    while (current_set() < expect_sets + cur_delay + 8 && !finished) begin
      wait_sets(1000);
      if (rand_below(2) == 0)
        check_read(REG_ID, ID_VALUE);
    end
    if (expect_compared != expect_sets)
      report($sformatf("%0d of %0d sets compared with the model", expect_compared, expect_sets));
    else
      $display("%0d sets compared with the model, %0d rotations checked", expect_compared, rotations_checked);
  endtask

  // offsets: +3 bins from reset; then, after a clk_dsp reset that meets the pilot tracker at
  // +3 bins, every output field of the track case against the model from set 0, as from
  // power-up; then -501 bins after another clk_dsp reset
  task automatic run_offsets();
    int end_set;
    start_run("offsets_p3");
    twiddle_load_all();
    play_case(end_set);
    finish_case(end_set);
    tol_enabled = 1'b0;
    dsp_reset_into_case("track");
    load_expected("track");
    wait_until_set(expect_sets + cur_delay + 8);
    expect_enabled = 1'b0;
    if (expect_compared != expect_sets)
      report($sformatf("%0d of %0d sets of track compared with the model after the reset", expect_compared,
                       expect_sets));
    else
      $display("%0d sets of track compared with the model after the reset", expect_compared);
    dsp_reset_into_case("offsets_m501");
    play_case(end_set);
    finish_case(end_set);
  endtask

  // reacq: a drift followed and re-acquired, then two pilot moves of more than 16 bins, each
  // after a clk_dsp reset
  task automatic run_reacq();
    string cases [2];
    int end_set;
    cases = '{"alias_step", "alias_absent"};
    start_run("reacq");
    twiddle_load_all();
    play_case(end_set);
    check_estimate();
    finish_case(end_set);
    foreach (cases[i]) begin
      dsp_reset_into_case(cases[i]);
      play_case(end_set);
      finish_case(end_set);
    end
  endtask

  task automatic run_single_case(input string case_name);
    int end_set;
    start_run(case_name);
    twiddle_load_all();
    play_case(end_set);
    check_estimate();
    finish_case(end_set);
  endtask

  // acquire: coarse bins decided by exact ties and by tight margins, then two
  // frames around a frequency step with a start while busy
  task automatic run_acquire();
    string cases [6];
    int done_set;
    int value;
    cases = '{"tie_0", "tie_1", "tie_2", "tie_3", "quad", "half_bin"};
    start_run(cases[0]);
    twiddle_load_all();
    foreach (cases[i]) begin
      if (i > 0)
        dsp_reset_into_case(cases[i]);
      wait_until_set(int'(param[P_ACQ1_SET][31:0]));
      acquire(int'(param[P_AVG_DEPTH][7:0]), int'(param[P_BIN1][31:0]), done_set);
    end

    // The step falls between the first and the second capture. AVG_DEPTH
    // then changes before the second start, which must be ignored.
    dsp_reset_into_case("step");
    wait_until_set(int'(param[P_ACQ1_SET][31:0]));
    start_acquisition(int'(param[P_AVG_DEPTH][7:0]));
    gen_step_set = gen_next_set + int'(param[P_STEP_AFTER][31:0]);
    settle_from = settle_start(gen_step_set);
    wait_until_set(gen_step_set + int'(param[P_ACQ2_AFTER][31:0]));
    reg_write(REG_AVG_DEPTH, 0);
    reg_write(REG_CTRL, 1);
    reg_read(REG_ACQ_STATUS, value);
    if ((value & 32'h3) != 1)
      report($sformatf("ACQ_STATUS %h after a start while busy, busy alone expected", value));
    wait_acquisition(int'(param[P_AVG_DEPTH][7:0]), int'(param[P_BIN2][31:0]), done_set);
    check_read(REG_AVG_DEPTH, 0);
  endtask

  // delay: DELAY at 2, 64, 17 and back to 50, latency measured each time
  task automatic run_delay();
    int delays [4];
    start_run("track");
    wait_sets(400);
    check_latency(DELAY_RESET + 7);
    delays = '{2, 64, 17, 50};
    foreach (delays[i]) begin
      reg_write(REG_DELAY, delays[i]);
      wait_sets(300);
      check_latency(delays[i] + 7);
      check_read(REG_DELAY, delays[i]);
    end
    reg_write(REG_DELAY, 0, ALLOW_ERROR);
    reg_write(REG_DELAY, 1, ALLOW_ERROR);
    reg_write(REG_DELAY, 65, ALLOW_ERROR);
    reg_write(REG_DELAY, 127, ALLOW_ERROR);
    check_read(REG_DELAY, DELAY_RESET);
    wait_sets(100);
    check_latency(DELAY_RESET + 7);
  endtask

  // framing: registers, errors, cut packets, busy, estimate, back-pressure
  task automatic run_framing();
    int pid;
    int value;
    int pids [$];
    start_run("track");
    ready_mode = 1;
    ready_pct = 50;
    tx_idle_pct = 30;

    check_read(REG_ID, ID_VALUE);
    check_read(REG_CTRL, 0);
    check_registers(0);

    // Read and write of every RW register, unused bits masked
    for (int round = 0; round < 3; round++) begin
      reg_write(REG_AVG_DEPTH, int'(rand32() & 32'h7FFF_FFFF));
      reg_write(REG_LOCK_TOL, int'(rand32() & 32'h7FFF_FFFF));
      reg_write(REG_LOOP_GAIN, int'(rand32() & 32'h7FFF_FFFF));
      reg_write(REG_DELAY, 2 + rand_below(63));
      check_registers(0);
    end
    reg_write(REG_LOOP_GAIN, 32'h0201);
    reg_write(REG_DELAY, DELAY_RESET);
    reg_write(REG_CTRL, 0);
    check_read(REG_CTRL, 0);

    // Read-only and unknown addresses, DELAY out of range
    reg_write(REG_ID, 5, ALLOW_ERROR);
    reg_write(REG_ACQ_STATUS, 1, ALLOW_ERROR);
    reg_write(REG_STATUS, 3, ALLOW_ERROR);
    reg_write(8, 1, ALLOW_ERROR);
    reg_write(32'h1234, 1, ALLOW_ERROR);
    reg_read(8, value, ALLOW_ERROR);
    reg_read(32'hFFFF, value, ALLOW_ERROR);
    reg_write(REG_DELAY, 0, ALLOW_ERROR);
    reg_write(REG_DELAY, 1, ALLOW_ERROR);
    reg_write(REG_DELAY, 65, ALLOW_ERROR);
    check_registers(0);

    // Unknown opcodes
    for (int op = 0; op < 8; op++) begin
      if (op == 0 || op > OP_ESTIMATE) begin
        stage_q.push_back(header(op, 0, 32'h0042 + op));
        pid = post_packet(op, 32'h0042 + op, ALLOW_ERROR, 1'b1);
      end
    end
    wait_idle();

    // A write cut by a new header, then a twiddle load three words into
    // eight, then one word short of four, each followed by a read
    stage_q.push_back(header(OP_WRITE, 0, REG_AVG_DEPTH));
    pid = post_packet(OP_WRITE, REG_AVG_DEPTH, ALLOW_ERROR, 1'b1);
    pid = post_read(REG_AVG_DEPTH, ALLOW_OK);
    stage_q.push_back(header(OP_TWIDDLE, 8, 100));
    for (int i = 0; i < 3; i++)
      stage_q.push_back(twiddle[100 + i]);
    pid = post_packet(OP_TWIDDLE, 100, ALLOW_ERROR, 1'b1);
    pid = post_read(REG_ID, ALLOW_OK);
    stage_q.push_back(header(OP_TWIDDLE, 4, 200));
    for (int i = 0; i < 3; i++)
      stage_q.push_back(twiddle[200 + i]);
    pid = post_packet(OP_TWIDDLE, 200, ALLOW_ERROR, 1'b1);
    check_read(REG_AVG_DEPTH, reg_model[REG_AVG_DEPTH]);
    wait_idle();

    // Stray payload words before a header are dropped without a reply
    stage_q.push_back(32'h1234_5678);
    pid = post_packet(0, 0, 0, 1'b0);
    stage_q.push_back(32'h0000_0001);
    stage_q.push_back(twiddle[7]);
    pid = post_packet(0, 0, 0, 1'b0);
    check_read(REG_ID, ID_VALUE);

    // Twiddle ranges: past 511, a count of 0, a first index past 511
    pid = post_twiddle(510, 4, ALLOW_ERROR);
    pid = post_twiddle(0, 0, ALLOW_ERROR);
    pid = post_twiddle(600, 1, ALLOW_ERROR);
    pid = post_twiddle(511, 1, ALLOW_OK);
    wait_idle();
    check_read(REG_ID, ID_VALUE);

    // Back-pressure: replies held back while requests queue up
    ready_mode = 2;
    for (int i = 0; i < 4; i++)
      pids.push_back(post_read(REG_AVG_DEPTH + (i % 4), ALLOW_OK));
    pids.push_back(post_packet_estimate(ALLOW_OK));
    repeat (200) @(negedge clk_cfg);
    ready_mode = 1;
    wait_idle();
    for (int i = 0; i < 4; i++) begin
      if (pkt_word0[pids[i] % SLOTS] != reg_model[REG_AVG_DEPTH + i])
        report($sformatf("read of address %h after back-pressure gives %h", REG_AVG_DEPTH + i,
                         pkt_word0[pids[i] % SLOTS]));
    end

    // Estimate read against the outputs
    check_estimate();

    // Acquisition: twiddle loads refused while it runs, starts ignored
    twiddle_load_all();
    acq_started_since_reset = 1'b1;
    reg_write(REG_AVG_DEPTH, 0);
    reg_write(REG_CTRL, 1);
    reg_read(REG_ACQ_STATUS, value);
    if ((value & 32'h3) != 1)
      report($sformatf("ACQ_STATUS %h during the first acquisition, busy alone expected", value));
    pid = post_twiddle(0, 16, ALLOW_BUSY);
    wait_reply(pid);
    pid = post_twiddle(300, 1, ALLOW_BUSY);
    wait_reply(pid);
    reg_write(REG_CTRL, 1);
    reg_write(REG_AVG_DEPTH, 5);
    check_read(REG_AVG_DEPTH, 5);
    reg_read(REG_ACQ_STATUS, value);
    if ((value & 32'h3) != 1)
      report($sformatf("ACQ_STATUS %h during the acquisition, busy alone expected", value));
    check_estimate();
    wait_idle();
  endtask

  // One sweep of a reset over every clk_cfg cycle of a transfer, after odd
  // and even numbers of earlier transfers
  task automatic reset_sweep(input bit dsp, input bit cfg);
    int pid;
    int probe;
    int span;
    int old_value;
    int new_value;
    int value;
    bit is_write;
    int outcome_ok;
    int outcome_reset;
    int outcome_lost;
    outcome_ok = 0;
    outcome_reset = 0;
    outcome_lost = 0;
    tx_idle_pct = 0;
    ready_mode = 0;
    wait_idle();
    pid = post_write(REG_LOCK_TOL, 32'h00_4000, ALLOW_OK);
    wait_reply(pid);
    reg_model[REG_LOCK_TOL] = 32'h00_4000;
    span = pkt_reply_cyc[pid % SLOTS] - pkt_present_cyc[pid % SLOTS];
    $display("a write takes %0d clk_cfg cycles from header to reply", span);

    for (int offset = 0; offset <= span + 2; offset++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int i = 0; i <= parity; i++)
          reg_write(REG_LOCK_TOL, int'(rand32() & 32'hFF_FFFF));
        is_write = ((offset + parity) % 2) == 0;
        old_value = reg_model[REG_AVG_DEPTH];
        new_value = (old_value + 1 + rand_below(254)) % 256;
        if (is_write)
          pid = post_write(REG_AVG_DEPTH, new_value, ALLOW_OK);
        else
          pid = post_read(REG_LOOP_GAIN, ALLOW_OK);
        while (!pkt_presented[pid % SLOTS])
          @(negedge clk_cfg);
        repeat (offset) @(negedge clk_cfg);
        #(0.2 + 0.9 * parity);

        if (dsp)
          assert_dsp_reset();
        if (cfg)
          assert_cfg_reset();
        #(RESET_NS);
        probe = post_read(REG_ID, ALLOW_OK);
        if (dsp)
          fork
            release_dsp_reset();
          join_none
        if (cfg)
          release_cfg_reset();
        while (dsp_release_req)
          @(posedge clk_dsp);
        wait_reply(pid);
        wait_reply(probe);
        wait_idle();

        if (!pkt_done[probe % SLOTS] || pkt_word0[probe % SLOTS] != ID_VALUE)
          report($sformatf("first access after the reset (offset %0d) failed", offset));
        if (dsp) begin
          reset_register_model();
        end else if (is_write) begin
          reg_read(REG_AVG_DEPTH, value);
          if (pkt_done[pid % SLOTS] && pkt_status[pid % SLOTS] == ST_OK) begin
            if (value != new_value)
              report($sformatf("write answered OK before rst_cfg_n (offset %0d) is not in the register", offset));
          end else if (value != old_value && value != new_value) begin
            report($sformatf("AVG_DEPTH %h after rst_cfg_n at offset %0d, neither old %h nor new %h", value, offset,
                             old_value, new_value));
          end
          reg_model[REG_AVG_DEPTH] = value;
        end else if (pkt_done[pid % SLOTS] && pkt_word0[pid % SLOTS] != reg_model[REG_LOOP_GAIN]) begin
          report($sformatf("read across rst_cfg_n at offset %0d gives %h", offset, pkt_word0[pid % SLOTS]));
        end
        if (pkt_done[pid % SLOTS] && pkt_status[pid % SLOTS] == ST_OK)
          outcome_ok++;
        else if (pkt_done[pid % SLOTS])
          outcome_reset++;
        else
          outcome_lost++;
        check_registers(0);
      end
    end
    $display("reset sweep: %0d transfers answered OK, %0d RESET, %0d cut", outcome_ok, outcome_reset, outcome_lost);
    tx_idle_pct = 20;
    ready_mode = 1;
  endtask

  // A reply that waits under back-pressure, whole or after its header
  task automatic reset_under_back_pressure(input bit dsp, input bit cfg, input bit header_taken);
    int pid;
    int probe;
    int stop;
    wait_idle();
    wait_sets(200);
    if (header_taken) begin
      ready_mode = 3;
      ready_budget = 1;
    end else begin
      ready_mode = 2;
    end
    pid = post_packet_estimate(ALLOW_OK);
    stop = cfg_cyc + 2000;
    while (!(header_taken ? rx_active : out_presented) && cfg_cyc < stop)
      @(negedge clk_cfg);
    if (!(header_taken ? rx_active : out_presented))
      report("estimate reply never presented");
    repeat (3) @(negedge clk_cfg);
    pulse_resets(dsp, cfg);
    probe = post_read(REG_ID, ALLOW_OK);
    repeat (40) @(negedge clk_cfg);
    ready_mode = 1;
    wait_reply(pid);
    wait_reply(probe);
    wait_idle();
    if (!cfg) begin
      if (!pkt_done[pid % SLOTS] || pkt_status[pid % SLOTS] != ST_OK)
        report("a reply waiting under back-pressure was not delivered whole across rst_dsp_n");
    end else if (pkt_done[pid % SLOTS]) begin
      report("a reply waiting under back-pressure survived rst_cfg_n");
    end
    if (!pkt_done[probe % SLOTS] || pkt_word0[probe % SLOTS] != ID_VALUE)
      report("read after the reset failed");
  endtask

  // A twiddle load cut after 100 words
  task automatic reset_during_twiddle_load(input bit dsp, input bit cfg);
    int pid;
    int stop;
    wait_idle();
    pid = post_twiddle(0, 512, ALLOW_OK);
    pkt_allowed[pid % SLOTS] = 0;
    stop = cfg_cyc + 4000;
    while (tx_word_q.size() > 413 && cfg_cyc < stop)
      @(negedge clk_cfg);
    pulse_resets(dsp, cfg);
    wait_idle();
    if (cfg && pkt_done[pid % SLOTS])
      report("a twiddle load cut by rst_cfg_n still got a reply");
    if (!cfg && !pkt_done[pid % SLOTS])
      report("a twiddle load cut by rst_dsp_n got no RESET reply");
    check_read(REG_ID, ID_VALUE);
  endtask

  // Requests of one kind for the resets at the parser's input
  function automatic void post_meeting(int kind);
    case (kind)
      MEET_READ: meet_q.push_back(post_read(REG_DELAY, ALLOW_OK));
      MEET_ESTIMATE_READ: begin
        meet_q.push_back(post_packet_estimate(ALLOW_RESET));
        meet_q.push_back(post_read(REG_DELAY, ALLOW_OK));
      end
      MEET_START: meet_q.push_back(post_write(REG_CTRL, 1, ALLOW_OK));
      default: begin
        stage_q.push_back(header(OP_TWIDDLE, 512, 0));
        for (int i = 0; i < 512; i++)
          stage_q.push_back(32'd0);
        meet_q.push_back(post_packet(OP_TWIDDLE, 0, ALLOW_OK, 1'b1));
      end
    endcase
  endfunction

  // Edge 0 is the last clk_cfg edge before the fall, which comes 4.1 ns before edge 2. A request
  // with a word taken after the fall must be answered RESET, as must the estimate read that is in
  // flight at the fall. A read taken after the reset gives DELAY's reset value.
  task automatic reset_meets_request(input int kind, input int first);
    string names [4];
    string replies;
    int slot;
    real start;
    logic [31:0] expected;
    names = '{"a read of DELAY", "an estimate read and a read of DELAY", "a start", "a twiddle load of 512 zero words"};
    tx_idle_pct = 0;
    ready_mode = 0;
    wait_idle();
    meet_q.delete();

    @(negedge clk_cfg);
    #0.1;
    if (first == 0)
      post_meeting(kind);
    @(negedge clk_cfg);
    #0.1;
    if (first == 1)
      post_meeting(kind);
    #(CFG_PERIOD_NS - 0.45);
    assert_dsp_reset();
    start = dsp_assert_ns;
    if (first >= 2) begin
      repeat (first - 1) @(negedge clk_cfg);
      #0.1;
      post_meeting(kind);
    end
    #(RESET_NS - ($realtime - start));
    fork
      release_dsp_reset();
    join_none
    while (dsp_release_req)
      @(posedge clk_dsp);
    reset_register_model();
    wait_idle();
    repeat (50) @(negedge clk_cfg);

    replies = "";
    foreach (meet_q[i]) begin
      slot = meet_q[i] % SLOTS;
      expected = {1'b1, 3'(pkt_op[slot]), 4'(ST_OK), 8'd0, 16'(pkt_addr[slot])};
      if (pkt_in_window[slot] || pkt_allowed[slot] == ALLOW_RESET)
        expected[27:24] = 4'(ST_RESET);
      if (pkt_in_window[slot])
        meet_window_count++;
      replies = {replies, $sformatf(" %h", pkt_header[slot])};
      if (pkt_done[slot] && pkt_header[slot] != expected)
        report($sformatf("rst_dsp_n meets %s at clk_cfg edge %0d after its fall: reply %h, expected %h", names[kind],
                         first, pkt_header[slot], expected));
      if (pkt_done[slot] && pkt_status[slot] == ST_OK && pkt_op[slot] == OP_READ) begin
        replies = {replies, $sformatf(" %h", pkt_word0[slot])};
        if (pkt_word0[slot] != DELAY_RESET)
          report($sformatf("read of DELAY after rst_dsp_n gives %h", pkt_word0[slot]));
      end
    end
    $display("rst_dsp_n meets %s at clk_cfg edge %0d after its fall: replies%s", names[kind], first, replies);
    if (kind == MEET_START)
      check_read(REG_ACQ_STATUS, 0);
  endtask

  // A write whose header waits behind an ERROR reply under back-pressure, its payload word offered
  // and not taken. The reply is sent after the reset, the write is answered RESET, and the payload
  // word is dropped as a word outside a packet.
  task automatic reset_behind_held_reply();
    int error_pid;
    int write_pid;
    int stop;
    tx_idle_pct = 0;
    ready_mode = 0;
    wait_idle();
    ready_mode = 2;
    error_pid = post_write(32'h1234, 5, ALLOW_ERROR);
    write_pid = post_write(REG_DELAY, 20, ALLOW_RESET);
    stop = cfg_cyc + 400;
    while (!(out_presented && pkt_started[write_pid % SLOTS]) && cfg_cyc < stop)
      @(negedge clk_cfg);
    repeat (4) @(negedge clk_cfg);
    if (!out_presented || !pkt_started[write_pid % SLOTS] || tx_word_q.size() != 1)
      report("the write's header was not taken behind the waiting ERROR reply with its payload left");

    wait_sets(30);
    pulse_resets(1'b1, 1'b0);
    wait_sets(200);
    ready_mode = 0;
    wait_reply(error_pid);
    wait_reply(write_pid);
    wait_idle();
    repeat (50) @(negedge clk_cfg);
    if (pkt_done[error_pid % SLOTS] && pkt_header[error_pid % SLOTS] != 32'h9200_1234)
      report($sformatf("waiting reply across rst_dsp_n is %h, expected 92001234", pkt_header[error_pid % SLOTS]));
    if (pkt_done[write_pid % SLOTS] && pkt_header[write_pid % SLOTS] != 32'h9300_0005)
      report($sformatf("write held behind the reply is answered %h, expected 93000005", pkt_header[write_pid % SLOTS]));
    $display("rst_dsp_n meets a write held behind a waiting reply: replies %h %h", pkt_header[error_pid % SLOTS],
             pkt_header[write_pid % SLOTS]);
    check_read(REG_DELAY, DELAY_RESET);
  endtask

  // Requests at the parser's input when rst_dsp_n falls
  task automatic reset_at_parser_input();
    meet_window_count = 0;
    for (int first = 1; first <= 3; first++)
      reset_meets_request(MEET_READ, first);
    reset_meets_request(MEET_ESTIMATE_READ, 0);
    reset_meets_request(MEET_START, 2);
    reset_meets_request(MEET_TWIDDLE, 2);
    if (meet_window_count == 0)
      report("no request word was taken after a fall of rst_dsp_n");
    reset_behind_held_reply();
    tx_idle_pct = 20;
    ready_mode = 1;
  endtask

  // rst_cfg_n right after a DELAY write, with the write as the first and as
  // the second transfer since the last reset. A clk_dsp side that is not held
  // in reset would see the request toggle fall and run the write again, which
  // drops dout_valid for 72 cycles.
  task automatic reset_after_delay_write();
    for (int parity = 0; parity < 2; parity++) begin
      wait_idle();
      pulse_resets(1'b0, 1'b1);
      wait_idle();
      if (parity == 1)
        check_read(REG_ID, ID_VALUE);
      reg_write(REG_DELAY, reg_model[REG_DELAY]);
      wait_sets(100);
      pulse_resets(1'b0, 1'b1);
      wait_sets(200);
      check_read(REG_DELAY, reg_model[REG_DELAY]);
    end
  endtask

  // reset_dsp: rst_dsp_n alone
  task automatic run_reset_dsp();
    int end_set;
    int value;
    start_run("workload");
    twiddle_load_all();
    reset_sweep(1'b1, 1'b0);
    reset_under_back_pressure(1'b1, 1'b0, 1'b0);
    reset_under_back_pressure(1'b1, 1'b0, 1'b1);
    reset_during_twiddle_load(1'b1, 1'b0);
    check_registers(0);
    twiddle_load_all();

    // The zero twiddles of the load taken in the window would move the final peak to bin 0
    reset_at_parser_input();

    // Reset in the middle of a transform, then a clean acquisition
    acq_started_since_reset = 1'b1;
    reg_write(REG_AVG_DEPTH, 0);
    reg_write(REG_CTRL, 1);
    wait_sets(3000);
    reg_read(REG_ACQ_STATUS, value);
    if ((value & 32'h3) != 1)
      report($sformatf("ACQ_STATUS %h during an acquisition, busy alone expected", value));
    pulse_resets(1'b1, 1'b0);
    wait_sets(20);
    check_registers(0);
    play_case(end_set);
    check_estimate();
    finish_case(end_set);
  endtask

  // reset_cfg: rst_cfg_n alone
  task automatic run_reset_cfg();
    start_run("track");
    reg_write(REG_AVG_DEPTH, 32'h5A);
    reg_write(REG_LOCK_TOL, 32'h12_3456);
    reset_sweep(1'b0, 1'b1);
    reset_under_back_pressure(1'b0, 1'b1, 1'b0);
    reset_under_back_pressure(1'b0, 1'b1, 1'b1);
    reset_during_twiddle_load(1'b0, 1'b1);
    reset_after_delay_write();
    check_registers(0);
    check_estimate();
  endtask

  // reset_both: random traffic, both resets, then a full acquisition
  task automatic run_reset_both();
    int end_set;
    int stop;
    int pid;
    int value;
    int action;
    start_run("workload");
    ready_pct = 60;
    twiddle_load_all();

    stop = gen_next_set + 2000 + rand_below(4000);
    while (current_set() < stop) begin
      action = rand_below(10);
      case (action)
        0: reg_write(REG_AVG_DEPTH, int'(rand32() & 32'hFF));
        1: reg_write(REG_LOOP_GAIN, int'(rand32() & 32'h0F0F));
        2: reg_write(REG_LOCK_TOL, int'(rand32() & 32'hFF_FFFF));
        3: reg_write(REG_DELAY, 2 + rand_below(63));
        4: begin
          if (rand_below(3) == 0) begin
            acq_started_since_reset = 1'b1;
            reg_write(REG_CTRL, 1);
          end
        end
        5: begin
          pid = post_twiddle(rand_below(400), 1 + rand_below(100), ALLOW_OK | ALLOW_BUSY);
          wait_reply(pid);
        end
        6: begin
          pid = post_packet_estimate(ALLOW_OK);
          wait_reply(pid);
        end
        default: begin
          value = REG_AVG_DEPTH + rand_below(4);
          check_read(value, reg_model[value]);
        end
      endcase
      wait_sets(rand_below(300));
    end

    // Requests in flight when both resets hit
    for (int i = 0; i < 3; i++)
      pid = post_read(rand_below(8), ALLOW_OK);
    pid = post_twiddle(rand_below(400), 1 + rand_below(100), ALLOW_OK | ALLOW_BUSY);
    pid = post_packet_estimate(ALLOW_OK);
    repeat (2 + rand_below(30)) @(negedge clk_cfg);
    #(rand_below(2000) / 1000.0);
    pulse_resets(1'b1, 1'b1);
    wait_idle();
    check_registers(0);

    twiddle_load_all();
    play_case(end_set);
    check_estimate();
    finish_case(end_set);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "track": run_exact("track");
      "gaps": run_exact("gaps");
      "offsets": run_offsets();
      "reacq": run_reacq();
      "fullscale": run_single_case("fullscale");
      "delay": run_delay();
      "framing": run_framing();
      "reset_dsp": run_reset_dsp();
      "reset_cfg": run_reset_cfg();
      "reset_both": run_reset_both();
      "acquire": run_acquire();
      default: report($sformatf("unknown run %s", name));
    endcase
  endtask
  // Watchdog
  initial begin
    real limit_us;
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    case (name)
      "fullscale": limit_us = 500.0;
      "acquire": limit_us = 400.0;
      "reacq": limit_us = 300.0;
      "offsets", "reset_dsp": limit_us = 200.0;
      "workload", "reset_both": limit_us = 120.0;
      default: limit_us = 80.0;
    endcase
    #(limit_us * 1000.0);
    if (!finished) begin
      $display("BENCH FAIL: watchdog after %0.0f us of simulated time in run %s", limit_us, name);
      finished = 1'b1;
      $finish;
    end
  end

  // Main
  initial begin
    finished = 1'b0;
    errors = 0;
    first_error = "";
    for (int i = 0; i < 4; i++)
      kind_count[i] = 0;
    bench_rng = 32'h1234_5678;
    cyc = 1;
    cfg_cyc = 0;
    rst_dsp_n = 1'b0;
    rst_cfg_n = 1'b0;
    dsp_rst_active = 1'b1;
    dsp_release_req = 1'b0;
    dsp_released_once = 1'b0;
    dsp_assert_edge = 1;
    dsp_assert_ns = 0.0;
    dsp_e = NEVER;
    cfg_rst_active = 1'b1;
    cfg_release_req = 1'b0;
    cfg_assert_ns = 0.0;
    cur_delay = DELAY_RESET;
    delay_blank_from = NEVER;
    delay_blank_to = NEVER;
    delay_low_from = NEVER;
    delay_low_to = NEVER;
    acq_started_since_reset = 1'b0;
    gen_junk_valid_pct = 70;
    gen_next_set = 0;
    gen_step_set = NEVER;
    gen_noise = 32'd1;
    gen_px = 24'd0;
    gen_py = 24'd0;
    prev_ok = 1'b0;
    prev_set = 0;
    prev_phase = 24'd0;
    prev_freq = 24'd0;
    prev_lock = 1'b0;
    tol_enabled = 1'b0;
    tol_armed = 1'b0;
    tol_checked = 0;
    tol_worst_phase = 0;
    tol_worst_freq = 0;
    tol_sum_phase = 0;
    lock_run = 0;
    settle_from = NEVER;
    settle_sets = 0;
    count_in_valid = 0;
    count_out_valid = 0;
    rotations_checked = 0;
    expect_enabled = 1'b0;
    expect_sets = 0;
    expect_compared = 0;
    tx_idle_pct = 20;
    ready_mode = 1;
    ready_pct = 70;
    ready_budget = 0;
    in_taken = 1'b0;
    out_held = 1'b0;
    out_held_data = 32'd0;
    out_presented = 1'b0;
    cfg_out_defined = 1'b0;
    next_pid = 0;
    rx_active = 1'b0;
    rx_header = 32'd0;
    rx_need = 0;
    rx_count = 0;
    rx_payload[0] = 32'd0;
    rx_payload[1] = 32'd0;
    for (int i = 0; i < SLOTS; i++) begin
      pkt_done[i] = 1'b0;
      pkt_lost[i] = 1'b0;
      pkt_started[i] = 1'b0;
      pkt_presented[i] = 1'b0;
      pkt_delay_value[i] = 0;
    end
    for (int i = 0; i < HIST; i++) begin
      hist_data[i] = '0;
      hist_valid[i] = 1'b0;
      hist_set[i] = -1;
      hist_tone[i] = 24'd0;
      hist_ftrue[i] = 24'd0;
      hist_txb[i] = '0;
      hist_txb_valid[i] = 1'b0;
      out_data[i] = '0;
      out_valid[i] = 1'b0;
      out_phase[i] = 24'd0;
      out_freq[i] = 24'd0;
      out_set[i] = -1;
    end
    for (int i = 0; i < P_COUNT; i++)
      param[i] = 36'd0;
    reset_register_model();
    din_data = '0;
    din_valid = 1'b0;
    txb_in_data = '0;
    txb_in_valid = 1'b0;
    cfg_in_data = 32'd0;
    cfg_in_valid = 1'b0;
    cfg_out_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = 10'd0;

    build_trig_table();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    load_tables();
    run_test(test_name);

    if (kind_count[2] + kind_count[3] > 0)
      $display("%0d phase and %0d frequency tolerance misses", kind_count[2], kind_count[3]);
    if (kind_count[1] > 0)
      $display("dout_lock high in %0d cycles during or right after rst_dsp_n", kind_count[1]);
    if (dsp_resets > 0) begin
      $display("dout_data checked in %0d cycles before set 0 after %0d rst_dsp_n resets, %0d with unknown words",
               reset_window_checked, dsp_resets, reset_window_unknown);
      if (reset_window_checked == 0)
        report("dout_data was never checked before set 0 after a rst_dsp_n");
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches in run %s, first: %s", errors, test_name, first_error);
    finished = 1'b1;
    $finish;
  end

endmodule
