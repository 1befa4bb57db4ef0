// ============================================================================
// gimbalring_lane.sv
// Lane receiver, elastic buffer and deskew line
// ============================================================================

module gimbalring_lane #(
    parameter int DESKEW_DEPTH = 16
) (
    input  logic        rclk,
    input  logic        rst_rclk_n,
    input  logic        core_clk,
    input  logic        rst_core_n,
    input  logic        core_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [23:0] lane_data,
    input  logic        lane_valid,
    input  logic        lane_enable,
    input  logic [4:0]  deskew_delay,
    output logic        lane_rst_n,
    output logic        word_valid,
    output logic [23:0] word,
    output logic        overflow_event,
    output logic        underflow_event
);

    localparam int TAP_BITS = $clog2(DESKEW_DEPTH);

    function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
        logic [3:0] binary;
        binary[3] = gray[3];
        binary[2] = binary[3] ^ gray[2];
        binary[1] = binary[2] ^ gray[1];
        binary[0] = binary[1] ^ gray[0];
        return binary;
    endfunction

    function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic rclk_rst_in_n;
    logic lane_rst_sync_n;
    logic rd_gray_rst_sync_n;
    logic rd_gray_rst_n;

    // Also sampled as data by the core-side lane reset synchronizer
    /* verilator lint_off SYNCASYNCNET */
    logic rclk_rst_n;
    /* verilator lint_on SYNCASYNCNET */

    assign rclk_rst_in_n = rst_rclk_n & rst_core_n;

    reset_sync u_rclk_rst_sync (
        .clk       (rclk),
        .rst_in_n  (rclk_rst_in_n),
        .test_mode (test_mode),
        .rst_out_n (rclk_rst_n)
    );

    // The lane reset enters the core side through a plain synchronizer, so
    // it asserts there two or three core cycles late. The pointer and toggle
    // crossings have three stages to cover that delay. The rclk-side reset is
    // sampled rather than the port because it stays low for at least one rclk
    // period, so a short pulse on the port still resets both sides.
    cdc_sync #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_lane_rst_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (rclk_rst_n),
        .q     (lane_rst_sync_n)
    );

    assign lane_rst_n = test_mode ? rst_core_n : lane_rst_sync_n;

    // The Gray read pointer is cleared at once by the rclk-side reset, because
    // after a short pulse the rclk side samples it from the third rclk edge
    // on, which can come before the lane reset has passed the core-side
    // synchronizer. Only the rclk side reads the Gray copy, so no core-domain
    // logic sees the asynchronous clear.
    reset_sync u_rd_gray_rst_sync (
        .clk       (core_clk),
        .rst_in_n  (rclk_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rd_gray_rst_sync_n)
    );

    assign rd_gray_rst_n = test_mode ? rst_core_n : rd_gray_rst_sync_n;

    // ------------------------------------------------------------------------
    // Input register and buffer write (rclk)
    // ------------------------------------------------------------------------

    logic        in_valid;
    logic [23:0] in_data;
    logic [23:0] buffer [8];
    logic [3:0]  wr_bin;
    logic [3:0]  wr_bin_next;
    logic [3:0]  wr_gray;
    logic [3:0]  rd_gray;
    logic [3:0]  rd_gray_rclk;
    logic [3:0]  rd_bin_rclk;
    logic [3:0]  wr_fill;
    logic        buffer_full;
    logic        overflow_toggle;

    always_ff @(posedge rclk or negedge rclk_rst_n) begin
        if (!rclk_rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= lane_valid;
        end
    end

    always_ff @(posedge rclk) begin
        in_data <= lane_data;
    end

    // Fill at or above 8 counts as full, so a corrupted read pointer after
    // an underflow resync drops words instead of overwriting unread ones
    assign rd_bin_rclk = gray_to_binary(rd_gray_rclk);
    assign wr_fill     = wr_bin - rd_bin_rclk;
    assign buffer_full = wr_fill >= 4'd8;
    assign wr_bin_next = wr_bin + 4'd1;

    always_ff @(posedge rclk or negedge rclk_rst_n) begin
        if (!rclk_rst_n) begin
            wr_bin          <= '0;
            wr_gray         <= '0;
            overflow_toggle <= 1'b0;
        end else if (in_valid) begin
            if (buffer_full) begin
                overflow_toggle <= ~overflow_toggle;
            end else begin
                wr_bin  <= wr_bin_next;
                wr_gray <= binary_to_gray(wr_bin_next);
            end
        end
    end

    always_ff @(posedge rclk) begin
        if (in_valid && !buffer_full) begin
            buffer[wr_bin[2:0]] <= in_data;
        end
    end

    // ------------------------------------------------------------------------
    // Pointer and overflow synchronizers
    // ------------------------------------------------------------------------

    logic [3:0] wr_gray_core;
    logic       overflow_toggle_core;

    for (genvar n = 0; n < 4; n++) begin : g_pointer_sync
        cdc_sync #(
            .STAGES      (3),
            .RESET_VALUE (1'b0)
        ) u_wr_sync (
            .clk   (core_clk),
            .rst_n (lane_rst_n),
            .d     (wr_gray[n]),
            .q     (wr_gray_core[n])
        );

        cdc_sync #(
            .STAGES      (2),
            .RESET_VALUE (1'b0)
        ) u_rd_sync (
            .clk   (rclk),
            .rst_n (rclk_rst_n),
            .d     (rd_gray[n]),
            .q     (rd_gray_rclk[n])
        );
    end

    cdc_sync #(
        .STAGES      (3),
        .RESET_VALUE (1'b0)
    ) u_overflow_sync (
        .clk   (core_clk),
        .rst_n (lane_rst_n),
        .d     (overflow_toggle),
        .q     (overflow_toggle_core)
    );

    // ------------------------------------------------------------------------
    // Buffer read (core_clk)
    // ------------------------------------------------------------------------

    logic [3:0]  wr_bin_core;
    logic [3:0]  rd_bin;
    logic [3:0]  rd_bin_next;
    logic [3:0]  rd_fill;
    logic        buffer_empty;
    logic        underflow;
    logic        read;
    logic [23:0] read_word;
    logic        overflow_toggle_last;

    assign wr_bin_core  = gray_to_binary(wr_gray_core);
    assign rd_fill      = wr_bin_core - rd_bin;
    assign underflow    = rd_fill > 4'd8;
    assign buffer_empty = rd_fill == 4'd0;
    assign read         = lane_enable && !buffer_empty && !underflow;
    assign rd_bin_next  = rd_bin + 4'd1;
    assign read_word    = buffer[rd_bin[2:0]];

    always_ff @(posedge core_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            rd_bin <= '0;
        end else if (underflow) begin
            rd_bin <= wr_bin_core;
        end else if (read) begin
            rd_bin <= rd_bin_next;
        end
    end

    // Its reset ends only after lane_rst_n has cleared rd_bin, so both
    // pointers leave reset at 0
    always_ff @(posedge core_clk or negedge rd_gray_rst_n) begin
        if (!rd_gray_rst_n) begin
            rd_gray <= '0;
        end else if (underflow) begin
            rd_gray <= wr_gray_core;
        end else if (read) begin
            rd_gray <= binary_to_gray(rd_bin_next);
        end
    end

    // Error events
    always_ff @(posedge core_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            overflow_toggle_last <= 1'b0;
            overflow_event       <= 1'b0;
            underflow_event      <= 1'b0;
        end else begin
            overflow_toggle_last <= overflow_toggle_core;
            overflow_event       <= overflow_toggle_core ^ overflow_toggle_last;
            underflow_event      <= underflow;
        end
    end

    // ------------------------------------------------------------------------
    // Deskew line
    // ------------------------------------------------------------------------

    logic [DESKEW_DEPTH-1:0] stage_clk;
    logic                    line_valid [DESKEW_DEPTH];
    logic [23:0]             line_word  [DESKEW_DEPTH];
    logic [4:0]              tap;
    logic [TAP_BITS-1:0]     tap_index;
    logic                    tap_valid;
    logic [23:0]             tap_word;

    // Each stage has a clock gate of its own, so that every gate drives its
    // 25 registers directly. Behind one gate for the whole line, the tree
    // builder put three buffer levels under the gate, and the end lanes'
    // lines became the latest core_clk sinks.
    for (genvar n = 0; n < DESKEW_DEPTH; n++) begin : g_stage
        logic        valid_in;
        logic [23:0] word_in;
        logic        valid_q;
        logic [23:0] word_q;

        if (n == 0) begin : g_first
            assign valid_in = read;
            assign word_in  = read_word;
        end else begin : g_next
            assign valid_in = line_valid[n-1];
            assign word_in  = line_word[n-1];
        end

        clock_gate u_gate (
            .clk       (core_clk),
            .enable    (lane_enable),
            .scan_en   (scan_en),
            .gated_clk (stage_clk[n])
        );

        always_ff @(posedge stage_clk[n] or negedge lane_rst_n) begin
            if (!lane_rst_n) begin
                valid_q <= 1'b0;
            end else begin
                valid_q <= valid_in;
            end
        end

        always_ff @(posedge stage_clk[n]) begin
            word_q <= word_in;
        end

        assign line_valid[n] = valid_q;
        assign line_word[n]  = word_q;
    end

    // Tap select, clamped to the line length
    assign tap       = (deskew_delay > 5'(DESKEW_DEPTH)) ? 5'(DESKEW_DEPTH) : deskew_delay;
    assign tap_index = TAP_BITS'(tap - 5'd1);
    assign tap_valid = (tap == 5'd0) ? read : line_valid[tap_index];
    assign tap_word  = (tap == 5'd0) ? read_word : line_word[tap_index];

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // The line holds its words while the lane is disabled, so its tap is
    // masked here to avoid repeating a frozen word
    always_ff @(posedge core_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= tap_valid && lane_enable;
        end
    end

    always_ff @(posedge core_clk) begin
        word <= tap_word;
    end

endmodule
