// ============================================================================
// gimbalring_pes.sv
// Timing and radial error calculator for one actuator
// ============================================================================

module gimbalring_pes (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  lane_rst_n,

    // Pair combiner side information
    input  logic        pair_valid,
    input  logic        pair_burst,
    input  logic        pair_stale,
    input  logic [31:0] pair_stamp,
    input  logic [24:0] pair_mark_pos0,
    input  logic [24:0] pair_mark_pos1,

    // CORDIC result
    input  logic        cordic_valid,
    input  logic        cordic_burst,
    input  logic [15:0] cordic_phase,
    input  logic [23:0] cordic_mag,

    // Configuration
    input  logic [15:0] wedge_samples,
    input  logic [15:0] amp_min,

    // Write sequencer
    input  logic        accept,
    input  logic [1:0]  slots,
    output logic        meas_valid,
    output logic [15:0] meas_te,
    output logic        meas_te_valid,
    output logic [15:0] meas_re,
    output logic        meas_qualified,
    output logic [31:0] meas_stamp,
    output logic        meas_expired
);

    logic lanes_reset;

    assign lanes_reset = !(&lane_rst_n);

    // ------------------------------------------------------------------------
    // Lane reset tracking
    // ------------------------------------------------------------------------

    logic a_request_stale;
    logic b_request_stale;

    // A result is stale when its samples came before a lane reset of the
    // pair. Requests in the CORDIC carry no flag, so each burst kind keeps
    // the flag of its last request here, and any reset sets it until the
    // result is used.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_request_stale <= 1'b0;
            b_request_stale <= 1'b0;
        end else begin
            if (pair_valid && !pair_burst) begin
                a_request_stale <= pair_stale || lanes_reset;
            end else begin
                a_request_stale <= a_request_stale || lanes_reset;
            end

            if (pair_valid && pair_burst) begin
                b_request_stale <= pair_stale || lanes_reset;
            end else begin
                b_request_stale <= b_request_stale || lanes_reset;
            end
        end
    end

    // ------------------------------------------------------------------------
    // CORDIC input register
    // ------------------------------------------------------------------------

    logic        result_valid;
    logic        result_burst;
    logic [15:0] result_phase;
    logic [15:0] result_mag;

    // The CORDIC sits across the macro row, so its result is registered
    // before any arithmetic
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_burst <= 1'b0;
            result_phase <= '0;
            result_mag   <= '0;
        end else begin
            result_valid <= cordic_valid;
            if (cordic_valid) begin
                result_burst <= cordic_burst;
                result_phase <= cordic_phase;
                result_mag   <= cordic_mag[23:8];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Burst A
    // ------------------------------------------------------------------------

    logic [24:0] mark_sum;
    logic        a_held;
    logic [31:0] a_time;
    logic [15:0] a_phase;
    logic        a_strong;

    // Only bits 24:0 of the mark sum reach a 32-bit time after the shift by 7.
    // Side information of burst A arrives ahead of its CORDIC result.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_sum   <= '0;
            meas_stamp <= '0;
            a_held     <= 1'b0;
            a_time     <= '0;
            a_phase    <= '0;
            a_strong   <= 1'b0;
        end else begin
            if (pair_valid && !pair_burst) begin
                mark_sum   <= pair_mark_pos0 + pair_mark_pos1;
                meas_stamp <= pair_stamp;
            end

            if ((pair_valid && !pair_burst) || (result_valid && result_burst)) begin
                a_held <= 1'b0;
            end else if (result_valid && !result_burst) begin
                a_held <= 1'b1;
            end

            // T = 128 (mark_pos0 + mark_pos1) - (phase_a >>> 5), 1/256-sample units
            if (result_valid && !result_burst) begin
                a_time   <= {mark_sum, 7'h00} - {{21{result_phase[15]}}, result_phase[15:5]};
                a_phase  <= result_phase;
                a_strong <= result_mag >= amp_min;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reference time
    // ------------------------------------------------------------------------

    logic [31:0] ref_time;
    logic        ref_valid;
    logic        ref_take;
    logic        meas_stale;
    logic        meas_fresh;
    logic [17:0] slot_samples;
    logic [31:0] ref_expected;

    // The reference moves on only when the sequencer accepts the last
    // measurement, which is always before the next burst A result. A stale
    // measurement is accepted without becoming the reference, so the
    // reference stays invalid until a measurement from after the reset.
    assign meas_fresh = !meas_stale && !lanes_reset;
    assign ref_take   = accept && meas_fresh;

    // A measurement from before a lane reset that the sequencer has not yet
    // taken is accepted with te = 0 and te_valid = 0
    assign meas_expired = !meas_fresh;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_time     <= '0;
            ref_valid    <= 1'b0;
            slot_samples <= '0;
            ref_expected <= '0;
        end else begin
            if (lanes_reset) begin
                ref_valid <= 1'b0;
            end else if (ref_take) begin
                ref_valid <= 1'b1;
            end

            if (ref_take) begin
                ref_time <= a_time;
            end

            slot_samples <= (slots[0] ? {2'b00, wedge_samples} : 18'h0)
                          + (slots[1] ? {1'b0, wedge_samples, 1'b0} : 18'h0);
            ref_expected <= ref_time + {6'h00, slot_samples, 8'h00};
        end
    end

    // ------------------------------------------------------------------------
    // Burst B and measurement
    // ------------------------------------------------------------------------

    logic        a_stale;
    logic        b_stale;
    logic        b_complete;
    logic        b_ready;
    logic [31:0] time_error;
    logic        b_te_valid;
    logic        b_te_usable;
    logic        b_qualified;
    logic [15:0] b_re;

    // A burst B result completes a measurement only with a burst A result
    // from the same side of a lane reset
    assign a_stale     = a_request_stale || lanes_reset;
    assign b_stale     = b_request_stale || lanes_reset;
    assign b_complete  = result_valid && result_burst && a_held && (a_stale == b_stale);
    assign b_te_usable = b_te_valid && meas_fresh;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meas_stale     <= 1'b0;
            b_ready        <= 1'b0;
            time_error     <= '0;
            b_te_valid     <= 1'b0;
            b_qualified    <= 1'b0;
            b_re           <= '0;
            meas_valid     <= 1'b0;
            meas_te        <= '0;
            meas_te_valid  <= 1'b0;
            meas_re        <= '0;
            meas_qualified <= 1'b0;
        end else begin
            if (b_complete) begin
                meas_stale <= b_stale;
            end else begin
                meas_stale <= meas_stale || lanes_reset;
            end

            b_ready <= b_complete;

            if (result_valid && result_burst) begin
                time_error  <= a_time - ref_expected;
                b_te_valid  <= ref_valid && slots != 2'd0;
                b_qualified <= a_strong && result_mag >= amp_min;
                b_re        <= result_phase - a_phase;
            end

            meas_valid <= b_ready;

            // Saturate to 16 bits
            if (b_ready) begin
                meas_re        <= b_re;
                meas_qualified <= b_qualified;
                meas_te_valid  <= b_te_usable;
                if (!b_te_usable) begin
                    meas_te <= 16'h0000;
                end else if (time_error[31:15] == {17{time_error[31]}}) begin
                    meas_te <= time_error[15:0];
                end else begin
                    meas_te <= time_error[31] ? 16'h8000 : 16'h7FFF;
                end
            end
        end
    end

    logic unused_bits;

    assign unused_bits = ^{cordic_mag[7:0]};

endmodule
