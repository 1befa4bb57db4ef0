// ============================================================================
// gimbalring.sv
// GimbalRing-SSW self-servo-write engine, top level
// ============================================================================

module gimbalring #(
    parameter int DESKEW_DEPTH = 8
) (
    // Core clock and reset
    input  logic        core_clk,
    input  logic        rst_core_n,

    // Lane 0 to 3, north edge
    input  logic        rclk0,
    input  logic        rst_rclk0_n,
    input  logic [23:0] lane0_data,
    input  logic        lane0_valid,
    input  logic        rclk1,
    input  logic        rst_rclk1_n,
    input  logic [23:0] lane1_data,
    input  logic        lane1_valid,
    input  logic        rclk2,
    input  logic        rst_rclk2_n,
    input  logic [23:0] lane2_data,
    input  logic        lane2_valid,
    input  logic        rclk3,
    input  logic        rst_rclk3_n,
    input  logic [23:0] lane3_data,
    input  logic        lane3_valid,

    // Write path, south edge
    output logic [9:0]  wr_phase0,
    output logic        wr_gate0,
    output logic [9:0]  wr_phase1,
    output logic        wr_gate1,

    // Result link, south edge
    output logic [31:0] res_data,
    output logic        res_valid,
    output logic        res_last,
    input  logic        res_ready,

    // AXI4-Lite slave, west edge
    input  logic        rst_axi_n,
    input  logic [15:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [15:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic        axi_phase,

    // Scan, east edge
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic       core_rst_n;
    logic       axi_clk;
    logic       axi_rst_n;
    logic [3:0] rclk;
    logic [3:0] rst_rclk_n;

    reset_sync u_core_rst_sync (
        .clk       (core_clk),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    clock_div2 u_clock_div2 (
        .clk     (core_clk),
        .rst_n   (rst_core_n),
        .scan_en (scan_en),
        .div_clk (axi_clk),
        .phase   (axi_phase)
    );

    reset_sync u_axi_rst_sync (
        .clk       (axi_clk),
        .rst_in_n  (rst_axi_n),
        .test_mode (test_mode),
        .rst_out_n (axi_rst_n)
    );

    clock_mux u_rclk_mux0 (.func_clk(rclk0), .test_clk(core_clk), .test_mode(test_mode), .clk_out(rclk[0]));
    clock_mux u_rclk_mux1 (.func_clk(rclk1), .test_clk(core_clk), .test_mode(test_mode), .clk_out(rclk[1]));
    clock_mux u_rclk_mux2 (.func_clk(rclk2), .test_clk(core_clk), .test_mode(test_mode), .clk_out(rclk[2]));
    clock_mux u_rclk_mux3 (.func_clk(rclk3), .test_clk(core_clk), .test_mode(test_mode), .clk_out(rclk[3]));

    assign rst_rclk_n = {rst_rclk3_n, rst_rclk2_n, rst_rclk1_n, rst_rclk0_n};

    // Chains are stitched after synthesis
    assign scan_out = 8'h00;

    // ------------------------------------------------------------------------
    // Configuration, status and events
    // ------------------------------------------------------------------------

    logic [3:0]  cfg_lane_enable;
    logic [1:0]  cfg_act_enable;
    logic [15:0] cfg_sync_pattern;
    logic [4:0]  cfg_sync_threshold;
    logic [4:0]  cfg_sync_min_match;
    logic [15:0] cfg_burst_a_offset;
    logic [15:0] cfg_burst_b_offset;
    logic [15:0] cfg_wedge_samples;
    logic [15:0] cfg_wedge_cycles;
    logic [15:0] cfg_window;
    logic [15:0] cfg_timeout;
    logic [8:0]  cfg_wedges;
    logic [15:0] cfg_amp_min;
    logic [7:0]  cfg_phase_gain;
    logic [4:0]  cfg_deskew [4];

    logic        coef_rst_n;
    logic [1:0]  coef_write;
    logic [5:0]  coef_index;
    logic [15:0] coef_wdata;
    logic [15:0] coef_rdata [2];

    logic [31:0] tb_lane [4];
    logic [31:0] tb_act [2];
    logic [31:0] tb_regs;

    logic [3:0]  ev_overflow;
    logic [3:0]  ev_underflow;
    logic [1:0]  ev_pair_lone;
    logic [1:0]  ev_wedge_miss;
    logic [1:0]  ev_false_wedge;
    logic        ev_packet_drop;
    logic        ev_cordic_drop;

    logic [7:0]  st_index [2];
    logic [1:0]  st_half;
    logic [1:0]  st_locked;
    logic [1:0]  st_first_track;

    // ------------------------------------------------------------------------
    // SRAM ports: owner side and bridge requests
    // ------------------------------------------------------------------------

    // Index order: terr0, terr1, rerr0, rerr1, sched0, sched1
    logic [5:0]  br_req;
    logic [5:0]  br_write;
    logic [8:0]  br_addr [6];
    logic [31:0] br_wdata [6];
    logic [3:0]  br_wstrb [6];
    logic [5:0]  br_grant;
    logic [5:0]  br_rvalid;
    logic [31:0] br_rdata [6];

    logic [5:0]  mem_select;
    logic [5:0]  mem_write;
    logic [3:0]  mem_wstrb [6];
    logic [8:0]  mem_addr [6];
    logic [31:0] mem_wdata [6];
    logic [31:0] mem_rdata [6];

    // ------------------------------------------------------------------------
    // Lane receivers, sync-mark detectors and burst demodulators
    // ------------------------------------------------------------------------

    logic [23:0] lane_data [4];
    logic [3:0]  lane_valid;

    assign lane_data[0] = lane0_data;
    assign lane_data[1] = lane1_data;
    assign lane_data[2] = lane2_data;
    assign lane_data[3] = lane3_data;
    assign lane_valid   = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};

    logic [3:0]  lane_rst_n;
    logic [3:0]  ln_valid;
    logic [23:0] ln_word [4];

    logic [3:0]  sd_valid;
    logic [23:0] sd_word [4];
    logic [3:0]  sd_mask_a [4];
    logic [3:0]  sd_mask_b [4];
    logic [2:0]  sd_twiddle_a [4];
    logic [2:0]  sd_twiddle_b [4];
    logic [3:0]  sd_last_a;
    logic [3:0]  sd_last_b;
    logic [24:0] sd_mark_pos [4];
    logic [31:0] sd_stamp [4];

    logic [3:0]  dm_valid;
    logic [3:0]  dm_burst;
    logic [19:0] dm_i [4];
    logic [19:0] dm_q [4];
    logic [31:0] dm_stamp [4];
    logic [24:0] dm_mark_pos [4];

    gimbalring_lane #(.DESKEW_DEPTH(DESKEW_DEPTH)) u_lane0 (
        .rclk            (rclk[0]),
        .rst_rclk_n      (rst_rclk_n[0]),
        .core_clk        (core_clk),
        .rst_core_n      (rst_core_n),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .lane_data       (lane_data[0]),
        .lane_valid      (lane_valid[0]),
        .lane_enable     (cfg_lane_enable[0]),
        .deskew_delay    (cfg_deskew[0]),
        .lane_rst_n      (lane_rst_n[0]),
        .word_valid      (ln_valid[0]),
        .word            (ln_word[0]),
        .overflow_event  (ev_overflow[0]),
        .underflow_event (ev_underflow[0])
    );

    gimbalring_sync u_sync0 (
        .clk            (core_clk),
        .rst_n          (lane_rst_n[0]),
        .word_valid     (ln_valid[0]),
        .word           (ln_word[0]),
        .sync_pattern   (cfg_sync_pattern),
        .sync_threshold (cfg_sync_threshold),
        .sync_min_match (cfg_sync_min_match),
        .burst_a_offset (cfg_burst_a_offset),
        .burst_b_offset (cfg_burst_b_offset),
        .timebase       (tb_lane[0]),
        .out_valid      (sd_valid[0]),
        .out_word       (sd_word[0]),
        .out_mask_a     (sd_mask_a[0]),
        .out_mask_b     (sd_mask_b[0]),
        .out_twiddle_a  (sd_twiddle_a[0]),
        .out_twiddle_b  (sd_twiddle_b[0]),
        .out_last_a     (sd_last_a[0]),
        .out_last_b     (sd_last_b[0]),
        .out_mark_pos   (sd_mark_pos[0]),
        .out_stamp      (sd_stamp[0])
    );

    gimbalring_demod u_demod0 (
        .clk          (core_clk),
        .rst_n        (lane_rst_n[0]),
        .scan_en      (scan_en),
        .in_valid     (sd_valid[0]),
        .in_word      (sd_word[0]),
        .in_mask_a    (sd_mask_a[0]),
        .in_mask_b    (sd_mask_b[0]),
        .in_twiddle_a (sd_twiddle_a[0]),
        .in_twiddle_b (sd_twiddle_b[0]),
        .in_last_a    (sd_last_a[0]),
        .in_last_b    (sd_last_b[0]),
        .in_mark_pos  (sd_mark_pos[0]),
        .in_stamp     (sd_stamp[0]),
        .res_valid    (dm_valid[0]),
        .res_burst    (dm_burst[0]),
        .res_i        (dm_i[0]),
        .res_q        (dm_q[0]),
        .res_stamp    (dm_stamp[0]),
        .res_mark_pos (dm_mark_pos[0])
    );

    gimbalring_lane #(.DESKEW_DEPTH(DESKEW_DEPTH)) u_lane1 (
        .rclk            (rclk[1]),
        .rst_rclk_n      (rst_rclk_n[1]),
        .core_clk        (core_clk),
        .rst_core_n      (rst_core_n),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .lane_data       (lane_data[1]),
        .lane_valid      (lane_valid[1]),
        .lane_enable     (cfg_lane_enable[1]),
        .deskew_delay    (cfg_deskew[1]),
        .lane_rst_n      (lane_rst_n[1]),
        .word_valid      (ln_valid[1]),
        .word            (ln_word[1]),
        .overflow_event  (ev_overflow[1]),
        .underflow_event (ev_underflow[1])
    );

    gimbalring_sync u_sync1 (
        .clk            (core_clk),
        .rst_n          (lane_rst_n[1]),
        .word_valid     (ln_valid[1]),
        .word           (ln_word[1]),
        .sync_pattern   (cfg_sync_pattern),
        .sync_threshold (cfg_sync_threshold),
        .sync_min_match (cfg_sync_min_match),
        .burst_a_offset (cfg_burst_a_offset),
        .burst_b_offset (cfg_burst_b_offset),
        .timebase       (tb_lane[1]),
        .out_valid      (sd_valid[1]),
        .out_word       (sd_word[1]),
        .out_mask_a     (sd_mask_a[1]),
        .out_mask_b     (sd_mask_b[1]),
        .out_twiddle_a  (sd_twiddle_a[1]),
        .out_twiddle_b  (sd_twiddle_b[1]),
        .out_last_a     (sd_last_a[1]),
        .out_last_b     (sd_last_b[1]),
        .out_mark_pos   (sd_mark_pos[1]),
        .out_stamp      (sd_stamp[1])
    );

    gimbalring_demod u_demod1 (
        .clk          (core_clk),
        .rst_n        (lane_rst_n[1]),
        .scan_en      (scan_en),
        .in_valid     (sd_valid[1]),
        .in_word      (sd_word[1]),
        .in_mask_a    (sd_mask_a[1]),
        .in_mask_b    (sd_mask_b[1]),
        .in_twiddle_a (sd_twiddle_a[1]),
        .in_twiddle_b (sd_twiddle_b[1]),
        .in_last_a    (sd_last_a[1]),
        .in_last_b    (sd_last_b[1]),
        .in_mark_pos  (sd_mark_pos[1]),
        .in_stamp     (sd_stamp[1]),
        .res_valid    (dm_valid[1]),
        .res_burst    (dm_burst[1]),
        .res_i        (dm_i[1]),
        .res_q        (dm_q[1]),
        .res_stamp    (dm_stamp[1]),
        .res_mark_pos (dm_mark_pos[1])
    );

    gimbalring_lane #(.DESKEW_DEPTH(DESKEW_DEPTH)) u_lane2 (
        .rclk            (rclk[2]),
        .rst_rclk_n      (rst_rclk_n[2]),
        .core_clk        (core_clk),
        .rst_core_n      (rst_core_n),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .lane_data       (lane_data[2]),
        .lane_valid      (lane_valid[2]),
        .lane_enable     (cfg_lane_enable[2]),
        .deskew_delay    (cfg_deskew[2]),
        .lane_rst_n      (lane_rst_n[2]),
        .word_valid      (ln_valid[2]),
        .word            (ln_word[2]),
        .overflow_event  (ev_overflow[2]),
        .underflow_event (ev_underflow[2])
    );

    gimbalring_sync u_sync2 (
        .clk            (core_clk),
        .rst_n          (lane_rst_n[2]),
        .word_valid     (ln_valid[2]),
        .word           (ln_word[2]),
        .sync_pattern   (cfg_sync_pattern),
        .sync_threshold (cfg_sync_threshold),
        .sync_min_match (cfg_sync_min_match),
        .burst_a_offset (cfg_burst_a_offset),
        .burst_b_offset (cfg_burst_b_offset),
        .timebase       (tb_lane[2]),
        .out_valid      (sd_valid[2]),
        .out_word       (sd_word[2]),
        .out_mask_a     (sd_mask_a[2]),
        .out_mask_b     (sd_mask_b[2]),
        .out_twiddle_a  (sd_twiddle_a[2]),
        .out_twiddle_b  (sd_twiddle_b[2]),
        .out_last_a     (sd_last_a[2]),
        .out_last_b     (sd_last_b[2]),
        .out_mark_pos   (sd_mark_pos[2]),
        .out_stamp      (sd_stamp[2])
    );

    gimbalring_demod u_demod2 (
        .clk          (core_clk),
        .rst_n        (lane_rst_n[2]),
        .scan_en      (scan_en),
        .in_valid     (sd_valid[2]),
        .in_word      (sd_word[2]),
        .in_mask_a    (sd_mask_a[2]),
        .in_mask_b    (sd_mask_b[2]),
        .in_twiddle_a (sd_twiddle_a[2]),
        .in_twiddle_b (sd_twiddle_b[2]),
        .in_last_a    (sd_last_a[2]),
        .in_last_b    (sd_last_b[2]),
        .in_mark_pos  (sd_mark_pos[2]),
        .in_stamp     (sd_stamp[2]),
        .res_valid    (dm_valid[2]),
        .res_burst    (dm_burst[2]),
        .res_i        (dm_i[2]),
        .res_q        (dm_q[2]),
        .res_stamp    (dm_stamp[2]),
        .res_mark_pos (dm_mark_pos[2])
    );

    gimbalring_lane #(.DESKEW_DEPTH(DESKEW_DEPTH)) u_lane3 (
        .rclk            (rclk[3]),
        .rst_rclk_n      (rst_rclk_n[3]),
        .core_clk        (core_clk),
        .rst_core_n      (rst_core_n),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .lane_data       (lane_data[3]),
        .lane_valid      (lane_valid[3]),
        .lane_enable     (cfg_lane_enable[3]),
        .deskew_delay    (cfg_deskew[3]),
        .lane_rst_n      (lane_rst_n[3]),
        .word_valid      (ln_valid[3]),
        .word            (ln_word[3]),
        .overflow_event  (ev_overflow[3]),
        .underflow_event (ev_underflow[3])
    );

    gimbalring_sync u_sync3 (
        .clk            (core_clk),
        .rst_n          (lane_rst_n[3]),
        .word_valid     (ln_valid[3]),
        .word           (ln_word[3]),
        .sync_pattern   (cfg_sync_pattern),
        .sync_threshold (cfg_sync_threshold),
        .sync_min_match (cfg_sync_min_match),
        .burst_a_offset (cfg_burst_a_offset),
        .burst_b_offset (cfg_burst_b_offset),
        .timebase       (tb_lane[3]),
        .out_valid      (sd_valid[3]),
        .out_word       (sd_word[3]),
        .out_mask_a     (sd_mask_a[3]),
        .out_mask_b     (sd_mask_b[3]),
        .out_twiddle_a  (sd_twiddle_a[3]),
        .out_twiddle_b  (sd_twiddle_b[3]),
        .out_last_a     (sd_last_a[3]),
        .out_last_b     (sd_last_b[3]),
        .out_mark_pos   (sd_mark_pos[3]),
        .out_stamp      (sd_stamp[3])
    );

    gimbalring_demod u_demod3 (
        .clk          (core_clk),
        .rst_n        (lane_rst_n[3]),
        .scan_en      (scan_en),
        .in_valid     (sd_valid[3]),
        .in_word      (sd_word[3]),
        .in_mask_a    (sd_mask_a[3]),
        .in_mask_b    (sd_mask_b[3]),
        .in_twiddle_a (sd_twiddle_a[3]),
        .in_twiddle_b (sd_twiddle_b[3]),
        .in_last_a    (sd_last_a[3]),
        .in_last_b    (sd_last_b[3]),
        .in_mark_pos  (sd_mark_pos[3]),
        .in_stamp     (sd_stamp[3]),
        .res_valid    (dm_valid[3]),
        .res_burst    (dm_burst[3]),
        .res_i        (dm_i[3]),
        .res_q        (dm_q[3]),
        .res_stamp    (dm_stamp[3]),
        .res_mark_pos (dm_mark_pos[3])
    );

    // ------------------------------------------------------------------------
    // Pair combiners and the shared CORDIC
    // ------------------------------------------------------------------------

    logic [1:0]  pr_valid;
    logic [1:0]  pr_burst;
    logic [1:0]  pr_stale;
    logic [20:0] pr_i [2];
    logic [20:0] pr_q [2];
    logic [31:0] pr_stamp [2];
    logic [24:0] pr_mark_pos0 [2];
    logic [24:0] pr_mark_pos1 [2];

    logic [1:0]  cr_valid;
    logic [1:0]  cr_burst;
    logic [15:0] cr_phase [2];
    logic [23:0] cr_mag [2];

    gimbalring_pair #(.TIMEOUT(DESKEW_DEPTH + 2)) u_pair0 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .lane_rst_n    (lane_rst_n[1:0]),
        .in0_valid     (dm_valid[0]),
        .in0_burst     (dm_burst[0]),
        .in0_i         (dm_i[0]),
        .in0_q         (dm_q[0]),
        .in0_stamp     (dm_stamp[0]),
        .in0_mark_pos  (dm_mark_pos[0]),
        .in1_valid     (dm_valid[1]),
        .in1_burst     (dm_burst[1]),
        .in1_i         (dm_i[1]),
        .in1_q         (dm_q[1]),
        .in1_stamp     (dm_stamp[1]),
        .in1_mark_pos  (dm_mark_pos[1]),
        .out_valid     (pr_valid[0]),
        .out_burst     (pr_burst[0]),
        .out_stale     (pr_stale[0]),
        .out_i         (pr_i[0]),
        .out_q         (pr_q[0]),
        .out_stamp     (pr_stamp[0]),
        .out_mark_pos0 (pr_mark_pos0[0]),
        .out_mark_pos1 (pr_mark_pos1[0]),
        .lone_event    (ev_pair_lone[0])
    );

    gimbalring_pair #(.TIMEOUT(DESKEW_DEPTH + 2)) u_pair1 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .lane_rst_n    (lane_rst_n[3:2]),
        .in0_valid     (dm_valid[2]),
        .in0_burst     (dm_burst[2]),
        .in0_i         (dm_i[2]),
        .in0_q         (dm_q[2]),
        .in0_stamp     (dm_stamp[2]),
        .in0_mark_pos  (dm_mark_pos[2]),
        .in1_valid     (dm_valid[3]),
        .in1_burst     (dm_burst[3]),
        .in1_i         (dm_i[3]),
        .in1_q         (dm_q[3]),
        .in1_stamp     (dm_stamp[3]),
        .in1_mark_pos  (dm_mark_pos[3]),
        .out_valid     (pr_valid[1]),
        .out_burst     (pr_burst[1]),
        .out_stale     (pr_stale[1]),
        .out_i         (pr_i[1]),
        .out_q         (pr_q[1]),
        .out_stamp     (pr_stamp[1]),
        .out_mark_pos0 (pr_mark_pos0[1]),
        .out_mark_pos1 (pr_mark_pos1[1]),
        .lone_event    (ev_pair_lone[1])
    );

    gimbalring_cordic u_cordic (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .req0_valid (pr_valid[0]),
        .req0_burst (pr_burst[0]),
        .req0_i     (pr_i[0]),
        .req0_q     (pr_q[0]),
        .req1_valid (pr_valid[1]),
        .req1_burst (pr_burst[1]),
        .req1_i     (pr_i[1]),
        .req1_q     (pr_q[1]),
        .out0_valid (cr_valid[0]),
        .out0_burst (cr_burst[0]),
        .out0_phase (cr_phase[0]),
        .out0_mag   (cr_mag[0]),
        .out1_valid (cr_valid[1]),
        .out1_burst (cr_burst[1]),
        .out1_phase (cr_phase[1]),
        .out1_mag   (cr_mag[1]),
        .drop_event (ev_cordic_drop)
    );

    // ------------------------------------------------------------------------
    // Actuator datapaths: error calculator, filter and write sequencer
    // ------------------------------------------------------------------------

    logic [1:0]  ms_valid;
    logic [15:0] ms_te [2];
    logic [1:0]  ms_te_valid;
    logic [15:0] ms_re [2];
    logic [1:0]  ms_qualified;
    logic [31:0] ms_stamp [2];
    logic [1:0]  ms_expired;
    logic [1:0]  ws_accept;
    logic [1:0]  ws_slots [2];

    logic [1:0]  fw_pre_valid;
    logic [7:0]  fw_pre_index [2];
    logic [1:0]  fw_pre_half;
    logic [1:0]  fw_pre_first;
    logic [1:0]  fl_pre_done;
    logic [1:0]  fw_valid;
    logic [7:0]  fw_index [2];
    logic [1:0]  fw_half;
    logic [1:0]  fw_coast;
    logic [15:0] fw_te [2];
    logic [15:0] fw_re [2];
    logic [1:0]  fl_valid;
    logic [15:0] fl_te_shaped [2];
    logic [15:0] fl_re_shaped [2];

    logic [1:0]  pk_valid;
    logic [31:0] pk_word0 [2];
    logic [31:0] pk_word1 [2];
    logic [31:0] pk_word2 [2];
    logic [31:0] pk_word3 [2];

    logic [9:0]  wr_phase [2];
    logic [1:0]  wr_gate;

    gimbalring_pes u_pes0 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .lane_rst_n    (lane_rst_n[1:0]),
        .pair_valid    (pr_valid[0]),
        .pair_burst    (pr_burst[0]),
        .pair_stale    (pr_stale[0]),
        .pair_stamp    (pr_stamp[0]),
        .pair_mark_pos0(pr_mark_pos0[0]),
        .pair_mark_pos1(pr_mark_pos1[0]),
        .cordic_valid  (cr_valid[0]),
        .cordic_burst  (cr_burst[0]),
        .cordic_phase  (cr_phase[0]),
        .cordic_mag    (cr_mag[0]),
        .wedge_samples (cfg_wedge_samples),
        .amp_min       (cfg_amp_min),
        .accept        (ws_accept[0]),
        .slots         (ws_slots[0]),
        .meas_valid    (ms_valid[0]),
        .meas_te       (ms_te[0]),
        .meas_te_valid (ms_te_valid[0]),
        .meas_re       (ms_re[0]),
        .meas_qualified(ms_qualified[0]),
        .meas_stamp    (ms_stamp[0]),
        .meas_expired  (ms_expired[0])
    );

    gimbalring_filter u_filter0 (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .cfg_rst_n      (coef_rst_n),
        .scan_en        (scan_en),
        .wedges         (cfg_wedges),
        .coef_write     (coef_write[0]),
        .coef_index     (coef_index),
        .coef_wdata     (coef_wdata),
        .coef_rdata     (coef_rdata[0]),
        .pre_valid      (fw_pre_valid[0]),
        .pre_index      (fw_pre_index[0]),
        .pre_half       (fw_pre_half[0]),
        .pre_first      (fw_pre_first[0]),
        .pre_done       (fl_pre_done[0]),
        .wedge_valid    (fw_valid[0]),
        .wedge_index    (fw_index[0]),
        .wedge_half     (fw_half[0]),
        .wedge_coast    (fw_coast[0]),
        .wedge_te       (fw_te[0]),
        .wedge_re       (fw_re[0]),
        .shaped_valid   (fl_valid[0]),
        .shaped_te      (fl_te_shaped[0]),
        .shaped_re      (fl_re_shaped[0]),
        .terr_select    (mem_select[0]),
        .terr_write     (mem_write[0]),
        .terr_wstrb     (mem_wstrb[0]),
        .terr_addr      (mem_addr[0]),
        .terr_wdata     (mem_wdata[0]),
        .terr_rdata     (mem_rdata[0]),
        .rerr_select    (mem_select[2]),
        .rerr_write     (mem_write[2]),
        .rerr_wstrb     (mem_wstrb[2]),
        .rerr_addr      (mem_addr[2]),
        .rerr_wdata     (mem_wdata[2]),
        .rerr_rdata     (mem_rdata[2]),
        .terr_br_req    (br_req[0]),
        .terr_br_write  (br_write[0]),
        .terr_br_addr   (br_addr[0]),
        .terr_br_wdata  (br_wdata[0]),
        .terr_br_wstrb  (br_wstrb[0]),
        .terr_br_grant  (br_grant[0]),
        .terr_br_rvalid (br_rvalid[0]),
        .terr_br_rdata  (br_rdata[0]),
        .rerr_br_req    (br_req[2]),
        .rerr_br_write  (br_write[2]),
        .rerr_br_addr   (br_addr[2]),
        .rerr_br_wdata  (br_wdata[2]),
        .rerr_br_wstrb  (br_wstrb[2]),
        .rerr_br_grant  (br_grant[2]),
        .rerr_br_rvalid (br_rvalid[2]),
        .rerr_br_rdata  (br_rdata[2])
    );

    gimbalring_wseq #(.ACTUATOR(0)) u_wseq0 (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .timebase       (tb_act[0]),
        .enable         (cfg_act_enable[0]),
        .wedge_cycles   (cfg_wedge_cycles),
        .window         (cfg_window),
        .timeout        (cfg_timeout),
        .wedges         (cfg_wedges),
        .phase_gain     (cfg_phase_gain),
        .meas_valid     (ms_valid[0]),
        .meas_te        (ms_te[0]),
        .meas_te_valid  (ms_te_valid[0]),
        .meas_re        (ms_re[0]),
        .meas_qualified (ms_qualified[0]),
        .meas_stamp     (ms_stamp[0]),
        .meas_expired   (ms_expired[0]),
        .accept         (ws_accept[0]),
        .slots          (ws_slots[0]),
        .pre_valid      (fw_pre_valid[0]),
        .pre_index      (fw_pre_index[0]),
        .pre_half       (fw_pre_half[0]),
        .pre_first      (fw_pre_first[0]),
        .pre_done       (fl_pre_done[0]),
        .wedge_valid    (fw_valid[0]),
        .wedge_index    (fw_index[0]),
        .wedge_half     (fw_half[0]),
        .wedge_coast    (fw_coast[0]),
        .wedge_te       (fw_te[0]),
        .wedge_re       (fw_re[0]),
        .shaped_valid   (fl_valid[0]),
        .shaped_te      (fl_te_shaped[0]),
        .shaped_re      (fl_re_shaped[0]),
        .sched_select   (mem_select[4]),
        .sched_write    (mem_write[4]),
        .sched_wstrb    (mem_wstrb[4]),
        .sched_addr     (mem_addr[4]),
        .sched_wdata    (mem_wdata[4]),
        .sched_rdata    (mem_rdata[4]),
        .br_req         (br_req[4]),
        .br_write       (br_write[4]),
        .br_addr        (br_addr[4]),
        .br_wdata       (br_wdata[4]),
        .br_wstrb       (br_wstrb[4]),
        .br_grant       (br_grant[4]),
        .br_rvalid      (br_rvalid[4]),
        .br_rdata       (br_rdata[4]),
        .packet_valid   (pk_valid[0]),
        .packet_word0   (pk_word0[0]),
        .packet_word1   (pk_word1[0]),
        .packet_word2   (pk_word2[0]),
        .packet_word3   (pk_word3[0]),
        .status_index   (st_index[0]),
        .status_half    (st_half[0]),
        .status_locked  (st_locked[0]),
        .status_first   (st_first_track[0]),
        .miss_event     (ev_wedge_miss[0]),
        .false_event    (ev_false_wedge[0]),
        .wr_phase       (wr_phase[0]),
        .wr_gate        (wr_gate[0])
    );

    gimbalring_pes u_pes1 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .lane_rst_n    (lane_rst_n[3:2]),
        .pair_valid    (pr_valid[1]),
        .pair_burst    (pr_burst[1]),
        .pair_stale    (pr_stale[1]),
        .pair_stamp    (pr_stamp[1]),
        .pair_mark_pos0(pr_mark_pos0[1]),
        .pair_mark_pos1(pr_mark_pos1[1]),
        .cordic_valid  (cr_valid[1]),
        .cordic_burst  (cr_burst[1]),
        .cordic_phase  (cr_phase[1]),
        .cordic_mag    (cr_mag[1]),
        .wedge_samples (cfg_wedge_samples),
        .amp_min       (cfg_amp_min),
        .accept        (ws_accept[1]),
        .slots         (ws_slots[1]),
        .meas_valid    (ms_valid[1]),
        .meas_te       (ms_te[1]),
        .meas_te_valid (ms_te_valid[1]),
        .meas_re       (ms_re[1]),
        .meas_qualified(ms_qualified[1]),
        .meas_stamp    (ms_stamp[1]),
        .meas_expired  (ms_expired[1])
    );

    gimbalring_filter u_filter1 (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .cfg_rst_n      (coef_rst_n),
        .scan_en        (scan_en),
        .wedges         (cfg_wedges),
        .coef_write     (coef_write[1]),
        .coef_index     (coef_index),
        .coef_wdata     (coef_wdata),
        .coef_rdata     (coef_rdata[1]),
        .pre_valid      (fw_pre_valid[1]),
        .pre_index      (fw_pre_index[1]),
        .pre_half       (fw_pre_half[1]),
        .pre_first      (fw_pre_first[1]),
        .pre_done       (fl_pre_done[1]),
        .wedge_valid    (fw_valid[1]),
        .wedge_index    (fw_index[1]),
        .wedge_half     (fw_half[1]),
        .wedge_coast    (fw_coast[1]),
        .wedge_te       (fw_te[1]),
        .wedge_re       (fw_re[1]),
        .shaped_valid   (fl_valid[1]),
        .shaped_te      (fl_te_shaped[1]),
        .shaped_re      (fl_re_shaped[1]),
        .terr_select    (mem_select[1]),
        .terr_write     (mem_write[1]),
        .terr_wstrb     (mem_wstrb[1]),
        .terr_addr      (mem_addr[1]),
        .terr_wdata     (mem_wdata[1]),
        .terr_rdata     (mem_rdata[1]),
        .rerr_select    (mem_select[3]),
        .rerr_write     (mem_write[3]),
        .rerr_wstrb     (mem_wstrb[3]),
        .rerr_addr      (mem_addr[3]),
        .rerr_wdata     (mem_wdata[3]),
        .rerr_rdata     (mem_rdata[3]),
        .terr_br_req    (br_req[1]),
        .terr_br_write  (br_write[1]),
        .terr_br_addr   (br_addr[1]),
        .terr_br_wdata  (br_wdata[1]),
        .terr_br_wstrb  (br_wstrb[1]),
        .terr_br_grant  (br_grant[1]),
        .terr_br_rvalid (br_rvalid[1]),
        .terr_br_rdata  (br_rdata[1]),
        .rerr_br_req    (br_req[3]),
        .rerr_br_write  (br_write[3]),
        .rerr_br_addr   (br_addr[3]),
        .rerr_br_wdata  (br_wdata[3]),
        .rerr_br_wstrb  (br_wstrb[3]),
        .rerr_br_grant  (br_grant[3]),
        .rerr_br_rvalid (br_rvalid[3]),
        .rerr_br_rdata  (br_rdata[3])
    );

    gimbalring_wseq #(.ACTUATOR(1)) u_wseq1 (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .timebase       (tb_act[1]),
        .enable         (cfg_act_enable[1]),
        .wedge_cycles   (cfg_wedge_cycles),
        .window         (cfg_window),
        .timeout        (cfg_timeout),
        .wedges         (cfg_wedges),
        .phase_gain     (cfg_phase_gain),
        .meas_valid     (ms_valid[1]),
        .meas_te        (ms_te[1]),
        .meas_te_valid  (ms_te_valid[1]),
        .meas_re        (ms_re[1]),
        .meas_qualified (ms_qualified[1]),
        .meas_stamp     (ms_stamp[1]),
        .meas_expired   (ms_expired[1]),
        .accept         (ws_accept[1]),
        .slots          (ws_slots[1]),
        .pre_valid      (fw_pre_valid[1]),
        .pre_index      (fw_pre_index[1]),
        .pre_half       (fw_pre_half[1]),
        .pre_first      (fw_pre_first[1]),
        .pre_done       (fl_pre_done[1]),
        .wedge_valid    (fw_valid[1]),
        .wedge_index    (fw_index[1]),
        .wedge_half     (fw_half[1]),
        .wedge_coast    (fw_coast[1]),
        .wedge_te       (fw_te[1]),
        .wedge_re       (fw_re[1]),
        .shaped_valid   (fl_valid[1]),
        .shaped_te      (fl_te_shaped[1]),
        .shaped_re      (fl_re_shaped[1]),
        .sched_select   (mem_select[5]),
        .sched_write    (mem_write[5]),
        .sched_wstrb    (mem_wstrb[5]),
        .sched_addr     (mem_addr[5]),
        .sched_wdata    (mem_wdata[5]),
        .sched_rdata    (mem_rdata[5]),
        .br_req         (br_req[5]),
        .br_write       (br_write[5]),
        .br_addr        (br_addr[5]),
        .br_wdata       (br_wdata[5]),
        .br_wstrb       (br_wstrb[5]),
        .br_grant       (br_grant[5]),
        .br_rvalid      (br_rvalid[5]),
        .br_rdata       (br_rdata[5]),
        .packet_valid   (pk_valid[1]),
        .packet_word0   (pk_word0[1]),
        .packet_word1   (pk_word1[1]),
        .packet_word2   (pk_word2[1]),
        .packet_word3   (pk_word3[1]),
        .status_index   (st_index[1]),
        .status_half    (st_half[1]),
        .status_locked  (st_locked[1]),
        .status_first   (st_first_track[1]),
        .miss_event     (ev_wedge_miss[1]),
        .false_event    (ev_false_wedge[1]),
        .wr_phase       (wr_phase[1]),
        .wr_gate        (wr_gate[1])
    );

    assign wr_phase0 = wr_phase[0];
    assign wr_gate0  = wr_gate[0];
    assign wr_phase1 = wr_phase[1];
    assign wr_gate1  = wr_gate[1];

    // ------------------------------------------------------------------------
    // History and schedule memories
    // ------------------------------------------------------------------------

    sram_512x32 u_terr0 (
        .clk         (core_clk),
        .select      (mem_select[0]),
        .write       (mem_write[0]),
        .byte_enable (mem_wstrb[0]),
        .address     (mem_addr[0]),
        .write_data  (mem_wdata[0]),
        .read_data   (mem_rdata[0])
    );

    sram_512x32 u_terr1 (
        .clk         (core_clk),
        .select      (mem_select[1]),
        .write       (mem_write[1]),
        .byte_enable (mem_wstrb[1]),
        .address     (mem_addr[1]),
        .write_data  (mem_wdata[1]),
        .read_data   (mem_rdata[1])
    );

    sram_512x32 u_rerr0 (
        .clk         (core_clk),
        .select      (mem_select[2]),
        .write       (mem_write[2]),
        .byte_enable (mem_wstrb[2]),
        .address     (mem_addr[2]),
        .write_data  (mem_wdata[2]),
        .read_data   (mem_rdata[2])
    );

    sram_512x32 u_rerr1 (
        .clk         (core_clk),
        .select      (mem_select[3]),
        .write       (mem_write[3]),
        .byte_enable (mem_wstrb[3]),
        .address     (mem_addr[3]),
        .write_data  (mem_wdata[3]),
        .read_data   (mem_rdata[3])
    );

    sram_256x32 u_sched0 (
        .clk         (core_clk),
        .select      (mem_select[4]),
        .write       (mem_write[4]),
        .byte_enable (mem_wstrb[4]),
        .address     (mem_addr[4][7:0]),
        .write_data  (mem_wdata[4]),
        .read_data   (mem_rdata[4])
    );

    sram_256x32 u_sched1 (
        .clk         (core_clk),
        .select      (mem_select[5]),
        .write       (mem_write[5]),
        .byte_enable (mem_wstrb[5]),
        .address     (mem_addr[5][7:0]),
        .write_data  (mem_wdata[5]),
        .read_data   (mem_rdata[5])
    );

    // ------------------------------------------------------------------------
    // Timebase, result link and register port
    // ------------------------------------------------------------------------

    gimbalring_timebase u_timebase (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .lane_copy0 (tb_lane[0]),
        .lane_copy1 (tb_lane[1]),
        .lane_copy2 (tb_lane[2]),
        .lane_copy3 (tb_lane[3]),
        .act_copy0  (tb_act[0]),
        .act_copy1  (tb_act[1]),
        .regs_copy  (tb_regs)
    );

    gimbalring_result u_result (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .pk0_valid     (pk_valid[0]),
        .pk0_word0     (pk_word0[0]),
        .pk0_word1     (pk_word1[0]),
        .pk0_word2     (pk_word2[0]),
        .pk0_word3     (pk_word3[0]),
        .pk1_valid     (pk_valid[1]),
        .pk1_word0     (pk_word0[1]),
        .pk1_word1     (pk_word1[1]),
        .pk1_word2     (pk_word2[1]),
        .pk1_word3     (pk_word3[1]),
        .res_data      (res_data),
        .res_valid     (res_valid),
        .res_last      (res_last),
        .res_ready     (res_ready),
        .drop_event    (ev_packet_drop)
    );

    gimbalring_regs u_regs (
        .axi_clk            (axi_clk),
        .axi_rst_n          (axi_rst_n),
        .core_clk           (core_clk),
        .axi_phase          (axi_phase),
        .rst_core_n         (rst_core_n),
        .core_rst_n         (core_rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (s_axi_awready),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (s_axi_wready),
        .s_axi_bresp        (s_axi_bresp),
        .s_axi_bvalid       (s_axi_bvalid),
        .s_axi_bready       (s_axi_bready),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (s_axi_arready),
        .s_axi_rdata        (s_axi_rdata),
        .s_axi_rresp        (s_axi_rresp),
        .s_axi_rvalid       (s_axi_rvalid),
        .s_axi_rready       (s_axi_rready),
        .cfg_lane_enable    (cfg_lane_enable),
        .cfg_act_enable     (cfg_act_enable),
        .cfg_sync_pattern   (cfg_sync_pattern),
        .cfg_sync_threshold (cfg_sync_threshold),
        .cfg_sync_min_match (cfg_sync_min_match),
        .cfg_burst_a_offset (cfg_burst_a_offset),
        .cfg_burst_b_offset (cfg_burst_b_offset),
        .cfg_wedge_samples  (cfg_wedge_samples),
        .cfg_wedge_cycles   (cfg_wedge_cycles),
        .cfg_window         (cfg_window),
        .cfg_timeout        (cfg_timeout),
        .cfg_wedges         (cfg_wedges),
        .cfg_amp_min        (cfg_amp_min),
        .cfg_phase_gain     (cfg_phase_gain),
        .cfg_deskew0        (cfg_deskew[0]),
        .cfg_deskew1        (cfg_deskew[1]),
        .cfg_deskew2        (cfg_deskew[2]),
        .cfg_deskew3        (cfg_deskew[3]),
        .coef_rst_n         (coef_rst_n),
        .coef_write         (coef_write),
        .coef_index         (coef_index),
        .coef_wdata         (coef_wdata),
        .coef_rdata0        (coef_rdata[0]),
        .coef_rdata1        (coef_rdata[1]),
        .timebase           (tb_regs),
        .ev_overflow        (ev_overflow),
        .ev_underflow       (ev_underflow),
        .ev_pair_lone       (ev_pair_lone),
        .ev_wedge_miss      (ev_wedge_miss),
        .ev_false_wedge     (ev_false_wedge),
        .ev_packet_drop     (ev_packet_drop),
        .ev_cordic_drop     (ev_cordic_drop),
        .st_index0          (st_index[0]),
        .st_index1          (st_index[1]),
        .st_half            (st_half),
        .st_locked          (st_locked),
        .st_first_track     (st_first_track),
        .br_req             (br_req),
        .br_write           (br_write),
        .br_addr0           (br_addr[0]),
        .br_addr1           (br_addr[1]),
        .br_addr2           (br_addr[2]),
        .br_addr3           (br_addr[3]),
        .br_addr4           (br_addr[4]),
        .br_addr5           (br_addr[5]),
        .br_wdata0          (br_wdata[0]),
        .br_wdata1          (br_wdata[1]),
        .br_wdata2          (br_wdata[2]),
        .br_wdata3          (br_wdata[3]),
        .br_wdata4          (br_wdata[4]),
        .br_wdata5          (br_wdata[5]),
        .br_wstrb0          (br_wstrb[0]),
        .br_wstrb1          (br_wstrb[1]),
        .br_wstrb2          (br_wstrb[2]),
        .br_wstrb3          (br_wstrb[3]),
        .br_wstrb4          (br_wstrb[4]),
        .br_wstrb5          (br_wstrb[5]),
        .br_grant           (br_grant),
        .br_rvalid          (br_rvalid),
        .br_rdata0          (br_rdata[0]),
        .br_rdata1          (br_rdata[1]),
        .br_rdata2          (br_rdata[2]),
        .br_rdata3          (br_rdata[3]),
        .br_rdata4          (br_rdata[4]),
        .br_rdata5          (br_rdata[5])
    );

endmodule
