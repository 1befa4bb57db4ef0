// ============================================================================
// lane_reset_pulse_tb.sv
// Lane reset pulses with wire delays on crossings
// ============================================================================

`timescale 1ps / 1ps

module lane_reset_pulse_tb;

    localparam int  CORE_PERIOD_PS  = 12500;
    localparam int  RCLK_PERIOD_PS  = 12820;
    localparam int  RCLK_OFFSET_PS  = 3100;
    localparam int  DATA_LAG_PS     = 2000;
    localparam int  RESET_CYCLES    = 20;
    localparam int  DESKEW_DELAY    = 4;

    // One pulse per slot, each slot moving the pulse one step across the core
    // period. A slot of 95 core periods moves the rclk phase by 0.63 of its
    // period, so the pulses also spread evenly over the rclk phase.
    localparam int  SLOT_PS         = 1_187_500;
    localparam int  FIRST_SLOT_PS   = 3_000_000;
    localparam int  NARROW_OFFSETS  = 200;
    localparam int  NARROW_WIDTH_PS = 2000;
    localparam int  WIDE_OFFSETS    = 25;
    localparam int  WIDTHS          = 7;
    localparam int  DRAIN_PS        = 2_000_000;

    // The first two rclk edges after the release may drop their words
    localparam int  KEEP_EDGE       = 3;

    localparam int  NEVER           = 32'h7fff_ffff;
    localparam int  REPORT_LIMIT    = 10;

    int width_ps [WIDTHS] = '{1000, 1500, 3000, 6000, 10000, 14000, 20000};

    // ------------------------------------------------------------------------
    // Clocks, resets and lane words
    // ------------------------------------------------------------------------

    logic        core_clk   = 1'b0;
    logic        rclk       = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        core_rst_n = 1'b1;
    logic        rst_rclk_n = 1'b1;
    logic        lane_valid = 1'b0;
    logic [23:0] lane_data  = '0;

    logic        lane_rst_n;
    logic        word_valid;
    logic [23:0] word;
    logic        overflow_event;
    logic        underflow_event;

    always #(CORE_PERIOD_PS / 2) core_clk = ~core_clk;

    initial begin
        #(RCLK_OFFSET_PS);
        forever begin
            rclk = 1'b1;
            #(RCLK_PERIOD_PS / 2);
            rclk = 1'b0;
            #(RCLK_PERIOD_PS / 2);
        end
    end

    // The word sampled on rclk edge i carries the number i
    int   edge_count = 0;
    int   edge_count_at_stop;
    logic feeding = 1'b1;

    always @(negedge feeding) edge_count_at_stop = edge_count + 1;

    always @(posedge rclk) begin
        edge_count <= edge_count + 1;
        lane_data  <= #(DATA_LAG_PS) 24'(edge_count + 2);
        lane_valid <= #(DATA_LAG_PS) feeding;
    end

    gimbalring_lane #(.DESKEW_DEPTH(16)) dut (
        .rclk            (rclk),
        .rst_rclk_n      (rst_rclk_n),
        .core_clk        (core_clk),
        .rst_core_n      (rst_core_n),
        .core_rst_n      (core_rst_n),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .lane_data       (lane_data),
        .lane_valid      (lane_valid),
        .lane_enable     (1'b1),
        .deskew_delay    (5'(DESKEW_DELAY)),
        .lane_rst_n      (lane_rst_n),
        .word_valid      (word_valid),
        .word            (word),
        .overflow_event  (overflow_event),
        .underflow_event (underflow_event)
    );

    // The lane's rclk reset synchronizer takes the pin, which is no crossing
    defparam dut.u_rclk_rst_sync.CROSSING_INPUT = 1'b0;

    // ------------------------------------------------------------------------
    // Buffer words read across the crossing
    // ------------------------------------------------------------------------

    real         crossing_ns;
    real         tree_ns;
    int          crossing_ps;
    logic [23:0] buffer_late [8];
    logic [23:0] read_word_late;

    initial begin
        if (!$value$plusargs("crossing_ns=%f", crossing_ns)) crossing_ns = 0.0;
        if (!$value$plusargs("tree_ns=%f", tree_ns)) tree_ns = 0.0;
        crossing_ps = int'(crossing_ns * 1000.0);
    end

    for (genvar n = 0; n < 8; n++) begin : g_entry
        always @(dut.buffer[n]) buffer_late[n] <= #(crossing_ps) dut.buffer[n];
    end

    assign read_word_late = buffer_late[dut.rd_bin[2:0]];

    initial force dut.read_word = read_word_late;

    // ------------------------------------------------------------------------
    // Word and event checks
    // ------------------------------------------------------------------------

    bit   checking  = 1'b0;
    int   keep_from = NEVER;
    int   last_word = 0;
    int   pulse     = -1;
    int   failures  = 0;
    int   lost_words;
    int   event_pulses;
    int   lost_pulses;
    int   dropped_min = NEVER;
    int   dropped_max = 0;
    bit   pulse_event [NARROW_OFFSETS + WIDE_OFFSETS * WIDTHS];
    bit   pulse_lost  [NARROW_OFFSETS + WIDE_OFFSETS * WIDTHS];
    int   pulse_drop  [NARROW_OFFSETS + WIDE_OFFSETS * WIDTHS];

    function automatic void report(input string text);
        failures++;
        if (failures <= REPORT_LIMIT) begin
            $display("LANE FAIL  %0t ps  pulse %0d  %s", $time, pulse, text);
        end
    endfunction

    always @(posedge core_clk) begin
        if (checking) begin
            if ($isunknown(overflow_event) || $isunknown(underflow_event) || $isunknown(word_valid)) begin
                report($sformatf("unknown output: overflow %b, underflow %b, valid %b", overflow_event, underflow_event, word_valid));
            end else begin
                if (overflow_event) begin
                    report("overflow event");
                    if (pulse >= 0) pulse_event[pulse] = 1'b1;
                end
                if (underflow_event) begin
                    report("underflow event");
                    if (pulse >= 0) pulse_event[pulse] = 1'b1;
                end
            end

            if (word_valid === 1'b1) begin
                if ($isunknown(word)) begin
                    report("unknown word");
                end else if (int'(word) <= last_word) begin
                    report($sformatf("word %0d after word %0d", word, last_word));
                end else if (int'(word) > edge_count) begin
                    report($sformatf("word %0d not yet presented", word));
                end else begin
                    if (int'(word) > keep_from) begin
                        lost_words = int'(word) - 1 - ((last_word >= keep_from) ? last_word : keep_from - 1);
                        if (lost_words > 0) begin
                            report($sformatf("%0d words lost before word %0d, %0d kept from", lost_words, word, keep_from));
                            if (pulse >= 0) pulse_lost[pulse] = 1'b1;
                        end
                    end
                    if (pulse >= 0) pulse_drop[pulse] += int'(word) - 1 - last_word;
                    last_word = int'(word);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pulses
    // ------------------------------------------------------------------------

    // Every pulse edge falls on an odd picosecond, so that it never meets a
    // clock edge, a lane word or a wire delay's end in the same time step
    task automatic send_pulse(input longint start_ps, input int length_ps);
        #(start_ps - longint'($time));
        pulse++;
        pulse_drop[pulse] = 0;
        keep_from  = NEVER;
        rst_rclk_n = 1'b0;
        #(length_ps);
        rst_rclk_n = 1'b1;
        keep_from = edge_count + KEEP_EDGE;
    endtask

    function automatic longint slot_start(input int slot, input int step, input int steps);
        longint offset_ps;
        offset_ps = (longint'(step) * CORE_PERIOD_PS / steps) / 2 * 2 + 1;
        return longint'(FIRST_SLOT_PS) + longint'(slot) * SLOT_PS + offset_ps;
    endfunction

    initial begin
        int slot;

        // Power-on reset, as in the top-level testbench
        #1001;
        rst_core_n = 1'b0;
        core_rst_n = 1'b0;
        rst_rclk_n = 1'b0;
        #(RESET_CYCLES * CORE_PERIOD_PS);
        rst_core_n = 1'b1;
        rst_rclk_n = 1'b1;
        keep_from  = edge_count + KEEP_EDGE;
        @(posedge core_clk);
        @(posedge core_clk);
        core_rst_n <= 1'b1;
        checking   = 1'b1;

        // Pulses of 2 ns across the core period
        slot = 0;
        for (int step = 0; step < NARROW_OFFSETS; step++) begin
            send_pulse(slot_start(slot, step, NARROW_OFFSETS), NARROW_WIDTH_PS);
            slot++;
        end

        // Other widths
        for (int w = 0; w < WIDTHS; w++) begin
            for (int step = 0; step < WIDE_OFFSETS; step++) begin
                send_pulse(slot_start(slot, step, WIDE_OFFSETS), width_ps[w]);
                slot++;
            end
        end

        // Drain, then every word kept since the last pulse must have come out
        #(SLOT_PS);
        feeding = 1'b0;
        #(DRAIN_PS);
        if (last_word != edge_count_at_stop) begin
            report($sformatf("last word %0d, last presented %0d", last_word, edge_count_at_stop));
        end

        // Summary
        event_pulses = 0;
        lost_pulses  = 0;
        for (int p = 0; p <= pulse; p++) begin
            event_pulses += pulse_event[p];
            lost_pulses  += pulse_lost[p];
            if (!pulse_event[p] && !pulse_lost[p]) begin
                if (pulse_drop[p] < dropped_min) dropped_min = pulse_drop[p];
                if (pulse_drop[p] > dropped_max) dropped_max = pulse_drop[p];
            end
        end
        summary(0, NARROW_OFFSETS, $sformatf("width %0d ps", NARROW_WIDTH_PS));
        for (int w = 0; w < WIDTHS; w++) begin
            summary(NARROW_OFFSETS + w * WIDE_OFFSETS, WIDE_OFFSETS, $sformatf("width %0d ps", width_ps[w]));
        end
        $display("FIGURE crossing_ns %0.2f", crossing_ns);
        $display("FIGURE tree_ns %0.2f", tree_ns);
        $display("FIGURE pulses %0d", pulse + 1);
        $display("FIGURE pulses_with_event %0d", event_pulses);
        $display("FIGURE pulses_with_lost_word %0d", lost_pulses);
        $display("FIGURE words_dropped_per_pulse %0d to %0d", dropped_min, dropped_max);
        $display("FIGURE failures %0d", failures);
        if (failures == 0 && pulse + 1 == NARROW_OFFSETS + WIDE_OFFSETS * WIDTHS && last_word > 0) begin
            $display("LANE RESET PULSE PASS");
        end else begin
            $display("LANE RESET PULSE FAIL");
        end
        $finish;
    end

    function automatic void summary(input int first, input int count, input string name);
        int events;
        int lost;
        events = 0;
        lost   = 0;
        for (int p = first; p < first + count; p++) begin
            events += pulse_event[p];
            lost   += pulse_lost[p];
        end
        $display("SWEEP  %-14s %3d pulses  %3d with an event  %3d with a lost word", name, count, events, lost);
    endfunction

    // Watchdog
    initial begin
        #(FIRST_SLOT_PS + longint'(NARROW_OFFSETS + WIDE_OFFSETS * WIDTHS + 4) * SLOT_PS + DRAIN_PS);
        $display("LANE RESET PULSE FAIL  watchdog");
        $finish;
    end

endmodule

// ============================================================================
// Synchronizers with wire delays
// ============================================================================

// The build renames the RTL's own synchronizers (cdc_sync_rtl, reset_sync_rtl)
// so that these shells can put the delays around them. Every crossing of the
// lane ends at a synchronizer's first stage, so the input delay is the
// crossing wire, and the output delay is the reset tree. Transport delays are
// used, because an inertial delay would swallow a pulse shorter than itself.
module cdc_sync #(
    parameter int STAGES      = 2,
    parameter bit RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    real  crossing_ns;
    real  tree_ns;
    int   crossing_ps;
    int   tree_ps;
    logic d_late;
    logic q_early;

    initial begin
        if (!$value$plusargs("crossing_ns=%f", crossing_ns)) crossing_ns = 0.0;
        if (!$value$plusargs("tree_ns=%f", tree_ns)) tree_ns = 0.0;
        crossing_ps = int'(crossing_ns * 1000.0);
        tree_ps     = int'(tree_ns * 1000.0);
    end

    // Crossing wire into the first stage
    always @(d) d_late <= #(crossing_ps) d;

    cdc_sync_rtl #(
        .STAGES      (STAGES),
        .RESET_VALUE (RESET_VALUE)
    ) u_rtl (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (d_late),
        .q     (q_early)
    );

    // Behind the data synchronizers the same delay is only a local wire
    always @(q_early) q <= #(tree_ps) q_early;

endmodule

module reset_sync #(
    parameter bit CROSSING_INPUT = 1'b1
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    real  crossing_ns;
    real  tree_ns;
    int   input_ps;
    int   tree_ps;
    logic rst_in_late_n;
    logic rst_out_early_n;

    initial begin
        if (!$value$plusargs("crossing_ns=%f", crossing_ns)) crossing_ns = 0.0;
        if (!$value$plusargs("tree_ns=%f", tree_ns)) tree_ns = 0.0;
        input_ps = CROSSING_INPUT ? int'(crossing_ns * 1000.0) : 0;
        tree_ps  = int'(tree_ns * 1000.0);
    end

    // The crossing wire, or none from the pin
    always @(rst_in_n) rst_in_late_n <= #(input_ps) rst_in_n;

    reset_sync_rtl u_rtl (
        .clk       (clk),
        .rst_in_n  (rst_in_late_n),
        .test_mode (test_mode),
        .rst_out_n (rst_out_early_n)
    );

    // Reset tree to the registers
    always @(rst_out_early_n) rst_out_n <= #(tree_ps) rst_out_early_n;

endmodule
