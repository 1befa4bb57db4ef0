// ============================================================================
// gimbalring_wseq.sv
// Write sequencer and phase corrector for one actuator
// ============================================================================

module gimbalring_wseq #(
    parameter int ACTUATOR = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] timebase,

    // Configuration
    input  logic        enable,
    input  logic [15:0] wedge_cycles,
    input  logic [15:0] window,
    input  logic [15:0] timeout,
    input  logic [8:0]  wedges,
    input  logic [7:0]  phase_gain,

    // Error calculator
    input  logic        meas_valid,
    input  logic [15:0] meas_te,
    input  logic        meas_te_valid,
    input  logic [15:0] meas_re,
    input  logic        meas_qualified,
    input  logic [31:0] meas_stamp,
    input  logic        meas_expired,
    output logic        accept,
    output logic [1:0]  slots,

    // Error-shaping filter
    output logic        pre_valid,
    output logic [7:0]  pre_index,
    output logic        pre_half,
    output logic        pre_first,
    input  logic        pre_done,
    output logic        wedge_valid,
    output logic [7:0]  wedge_index,
    output logic        wedge_half,
    output logic        wedge_coast,
    output logic [15:0] wedge_te,
    output logic [15:0] wedge_re,
    input  logic        shaped_valid,
    input  logic [15:0] shaped_te,
    input  logic [15:0] shaped_re,

    // Schedule memory
    output logic        sched_select,
    output logic        sched_write,
    output logic [3:0]  sched_wstrb,
    output logic [8:0]  sched_addr,
    output logic [31:0] sched_wdata,
    input  logic [31:0] sched_rdata,

    // Register port bridge
    input  logic        br_req,
    input  logic        br_write,
    input  logic [8:0]  br_addr,
    input  logic [31:0] br_wdata,
    input  logic [3:0]  br_wstrb,
    output logic        br_grant,
    output logic        br_rvalid,
    output logic [31:0] br_rdata,

    // Result packet
    output logic        packet_valid,
    output logic [31:0] packet_word0,
    output logic [31:0] packet_word1,
    output logic [31:0] packet_word2,
    output logic [31:0] packet_word3,

    // Status and events
    output logic [7:0]  status_index,
    output logic        status_half,
    output logic        status_locked,
    output logic        status_first,
    output logic        miss_event,
    output logic        false_event,

    // Write path
    output logic [9:0]  wr_phase,
    output logic        wr_gate
);

    typedef enum logic [2:0] {
        S_IDLE,
        S_WAIT,
        S_SHAPE,
        S_PHASE,
        S_ADVANCE
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Enable and wedge position
    // ------------------------------------------------------------------------

    logic       enabled;
    logic       start;
    logic [7:0] index;
    logic       half;
    logic       first_track;
    logic       locked;
    logic [8:0] wedge_count;
    logic       track_end;
    logic [7:0] next_index;

    assign start = enable && !enabled;

    // WEDGES values of 0 and above 256 count as a 256-wedge track
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wedge_count <= 9'd256;
        end else if (wedges == 9'd0 || wedges > 9'd256) begin
            wedge_count <= 9'd256;
        end else begin
            wedge_count <= wedges;
        end
    end

    assign track_end  = ({1'b0, index} + 9'd1) == wedge_count;
    assign next_index = (start || track_end) ? 8'd0 : index + 8'd1;

    // ------------------------------------------------------------------------
    // Schedule read-ahead and bridge
    // ------------------------------------------------------------------------

    logic       own_fetch;
    logic       grant_next;
    logic       own_read;
    logic       own_capture;
    logic       bridge_read;
    logic       bridge_capture;
    logic       sched_ready;
    logic [9:0] sched_base;
    logic       sched_enable;
    logic [9:0] sched_delay;
    logic [5:0] sched_length;

    assign own_fetch  = start || (state == S_ADVANCE && enable);
    assign grant_next = br_req && !br_grant && !own_fetch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sched_select   <= 1'b0;
            sched_write    <= 1'b0;
            sched_addr     <= '0;
            sched_wdata    <= '0;
            sched_wstrb    <= '0;
            br_grant       <= 1'b0;
            own_read       <= 1'b0;
            bridge_read    <= 1'b0;
            own_capture    <= 1'b0;
            bridge_capture <= 1'b0;
            br_rvalid      <= 1'b0;
            br_rdata       <= '0;
        end else begin
            sched_select   <= own_fetch || grant_next;
            sched_write    <= grant_next && br_write;
            br_grant       <= grant_next;
            own_read       <= own_fetch;
            bridge_read    <= grant_next && !br_write;
            own_capture    <= own_read;
            bridge_capture <= bridge_read;
            br_rvalid      <= bridge_capture;

            if (own_fetch) begin
                sched_addr <= {1'b0, next_index};
            end else if (grant_next) begin
                sched_addr  <= {1'b0, br_addr[7:0]};
                sched_wdata <= br_wdata;
                sched_wstrb <= br_wstrb;
            end

            if (bridge_capture) begin
                br_rdata <= sched_rdata;
            end
        end
    end

    // Schedule word fields
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sched_ready  <= 1'b0;
            sched_base   <= '0;
            sched_enable <= 1'b0;
            sched_delay  <= '0;
            sched_length <= '0;
        end else begin
            if (own_fetch || !enable) begin
                sched_ready <= 1'b0;
            end else if (own_capture) begin
                sched_ready <= 1'b1;
            end

            if (own_capture) begin
                sched_base   <= sched_rdata[9:0];
                sched_enable <= sched_rdata[15];
                sched_delay  <= sched_rdata[25:16];
                sched_length <= sched_rdata[31:26];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Measurement intake and window check
    // ------------------------------------------------------------------------

    logic        meas_held;
    logic        meas_ready;
    logic [31:0] meas_stamp_held;
    logic [15:0] meas_te_held;
    logic [15:0] meas_re_held;
    logic        meas_te_valid_held;
    logic        meas_qualified_held;
    logic [31:0] meas_offset;
    logic        meas_in_window;
    logic [31:0] expected;
    logic [31:0] timeout_offset;
    logic        timeout_hit;

    logic        decide_ready;
    logic        decide_meas;
    logic        take;
    logic        discard;
    logic        miss;
    logic        replaced;

    // A measurement that arrives while a wedge is being resolved is held
    // and judged afterwards, because its offset is refreshed every cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meas_held           <= 1'b0;
            meas_ready          <= 1'b0;
            meas_stamp_held     <= '0;
            meas_te_held        <= '0;
            meas_re_held        <= '0;
            meas_te_valid_held  <= 1'b0;
            meas_qualified_held <= 1'b0;
            meas_offset         <= '0;
            meas_in_window      <= 1'b0;
        end else begin
            if (meas_valid && enable) begin
                meas_held           <= 1'b1;
                meas_ready          <= 1'b0;
                meas_stamp_held     <= meas_stamp;
                meas_te_held        <= meas_te;
                meas_re_held        <= meas_re;
                meas_te_valid_held  <= meas_te_valid;
                meas_qualified_held <= meas_qualified;
            end else if (decide_meas || !enable) begin
                meas_held  <= 1'b0;
                meas_ready <= 1'b0;
            end else begin
                meas_ready <= meas_held;
            end

            meas_offset    <= (meas_valid ? meas_stamp : meas_stamp_held) - expected;
            meas_in_window <= ($signed(meas_offset) <= $signed({16'h0000, window}))
                           && ($signed(meas_offset) >= -$signed({16'h0000, window}));
        end
    end

    // Timeout against the expected stamp
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timeout_offset <= '0;
            timeout_hit    <= 1'b0;
        end else begin
            timeout_offset <= timebase - expected;
            timeout_hit    <= $signed(timeout_offset) > $signed({16'h0000, timeout});
        end
    end

    // ------------------------------------------------------------------------
    // Wedge decision
    // ------------------------------------------------------------------------

    // A miss waits for any measurement in flight so that a wedge slot is
    // never both missed and accepted. The timeout and window pipelines are
    // two cycles deep and are fresh again before the state returns to S_WAIT.
    assign decide_ready = state == S_WAIT && enable && sched_ready && pre_done;
    assign decide_meas  = decide_ready && meas_held && meas_ready;
    assign take         = decide_meas && (!locked || meas_in_window);
    assign discard      = decide_meas && locked && !meas_in_window;
    assign miss         = decide_ready && locked && timeout_hit && !meas_held && !meas_valid;
    assign replaced     = meas_valid && enable && meas_held && !decide_meas;

    logic        resolved;
    logic        missed;
    logic        te_valid;
    logic        qualified;
    logic [31:0] wedge_stamp;
    logic [31:0] gate_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept      <= 1'b0;
            miss_event  <= 1'b0;
            false_event <= 1'b0;
            wedge_valid <= 1'b0;
            resolved    <= 1'b0;
            locked      <= 1'b0;
            slots       <= 2'd0;
            expected    <= '0;
            gate_start  <= '0;
            wedge_stamp <= '0;
            wedge_coast <= 1'b0;
            wedge_te    <= '0;
            wedge_re    <= '0;
            missed      <= 1'b0;
            te_valid    <= 1'b0;
            qualified   <= 1'b0;
        end else begin
            accept      <= take;
            miss_event  <= miss;
            false_event <= discard || replaced;
            wedge_valid <= take || miss;
            resolved    <= take || miss;

            if (!enable) begin
                locked <= 1'b0;
                slots  <= 2'd0;
            end else if (take) begin
                locked <= 1'b1;
                slots  <= 2'd1;
            end else if (miss) begin
                // Slot counts above 3 are reported as 0, no usable reference
                slots <= (slots == 2'd3 || slots == 2'd0) ? 2'd0 : slots + 2'd1;
            end

            if (take) begin
                wedge_stamp <= meas_stamp_held;
                wedge_coast <= !meas_qualified_held;
                wedge_te    <= meas_expired ? 16'h0000 : meas_te_held;
                wedge_re    <= meas_re_held;
                missed      <= 1'b0;
                te_valid    <= meas_te_valid_held && !meas_expired;
                qualified   <= meas_qualified_held;
            end else if (miss) begin
                wedge_stamp <= expected;
                wedge_coast <= 1'b1;
                wedge_te    <= '0;
                wedge_re    <= '0;
                missed      <= 1'b1;
                te_valid    <= 1'b0;
                qualified   <= 1'b0;
            end

            // Next expected stamp and gate start, one cycle after the decision
            if (resolved) begin
                expected   <= wedge_stamp + {16'h0000, wedge_cycles};
                gate_start <= wedge_stamp + {22'h000000, sched_delay};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled     <= 1'b0;
            state       <= S_IDLE;
            index       <= '0;
            half        <= 1'b0;
            first_track <= 1'b1;
            pre_valid   <= 1'b0;
        end else begin
            enabled   <= enable;
            pre_valid <= own_fetch;

            if (!enable) begin
                state       <= S_IDLE;
                index       <= '0;
                half        <= 1'b0;
                first_track <= 1'b1;
            end else begin
                case (state)
                    S_IDLE: begin
                        if (start) begin
                            state <= S_WAIT;
                        end
                    end
                    S_WAIT: begin
                        if (take || miss) begin
                            state <= S_SHAPE;
                        end
                    end
                    S_SHAPE: begin
                        if (shaped_valid) begin
                            state <= S_PHASE;
                        end
                    end
                    S_PHASE: begin
                        state <= S_ADVANCE;
                    end
                    default: begin
                        index <= next_index;
                        if (track_end) begin
                            half        <= !half;
                            first_track <= 1'b0;
                        end
                        state <= S_WAIT;
                    end
                endcase
            end
        end
    end

    assign pre_index     = index;
    assign pre_half      = !half;
    assign pre_first     = first_track;
    assign wedge_index   = index;
    assign wedge_half    = half;
    assign status_index  = index;
    assign status_half   = half;
    assign status_locked = locked;
    assign status_first  = first_track;

    // ------------------------------------------------------------------------
    // Phase correction
    // ------------------------------------------------------------------------

    logic [9:0]  high_product;
    logic [15:0] low_product;
    logic [9:0]  product_high;
    logic [7:0]  product_low;
    logic [15:0] shaped_te_held;
    logic [15:0] shaped_re_held;
    logic [9:0]  correction;
    logic [9:0]  last_correction;

    // The 16x8 product is split at bit 8 of the error. Only bits 17:8 of
    // the full product reach the 10-bit phase code, so the upper half is
    // kept to 10 bits and the lower half to its top byte.
    assign high_product = {{2{shaped_te[15]}}, shaped_te[15:8]} * {2'b00, phase_gain};
    assign low_product  = {8'h00, shaped_te[7:0]} * {8'h00, phase_gain};
    assign correction   = wedge_coast ? last_correction : product_high + {2'b00, product_low};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_high    <= '0;
            product_low     <= '0;
            shaped_te_held  <= '0;
            shaped_re_held  <= '0;
            last_correction <= '0;
            wr_phase        <= '0;
            packet_valid    <= 1'b0;
        end else begin
            packet_valid <= 1'b0;

            if (state == S_SHAPE && shaped_valid) begin
                product_high   <= high_product;
                product_low    <= low_product[15:8];
                shaped_te_held <= shaped_te;
                shaped_re_held <= shaped_re;
            end

            if (start) begin
                last_correction <= '0;
            end else if (state == S_PHASE && enable) begin
                last_correction <= correction;
                wr_phase        <= sched_base + correction;
                packet_valid    <= 1'b1;
            end
        end
    end

    assign packet_word0 = {1'(ACTUATOR), missed, te_valid, qualified, 2'b00, wr_phase,
                           7'h00, half, index};
    assign packet_word1 = {wedge_te, wedge_re};
    assign packet_word2 = {shaped_te_held, shaped_re_held};
    assign packet_word3 = wedge_stamp;

    // ------------------------------------------------------------------------
    // Write gate
    // ------------------------------------------------------------------------

    logic        gate_armed;
    logic [31:0] armed_start;
    logic [5:0]  gate_length;
    logic [8:0]  gate_remaining;
    logic [31:0] gate_offset;
    logic [31:0] armed_offset;

    // An armed gate is timed from its own copy of the start, because
    // gate_start already holds the next wedge's start between that wedge's
    // decision and its resolution.
    assign gate_offset  = timebase - gate_start;
    assign armed_offset = timebase - armed_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_armed     <= 1'b0;
            armed_start    <= '0;
            gate_length    <= '0;
            gate_remaining <= '0;
            wr_gate        <= 1'b0;
        end else if (!enable) begin
            gate_armed <= 1'b0;
            wr_gate    <= 1'b0;
        end else if (state == S_PHASE) begin
            gate_length <= sched_length;
            if (!sched_enable || sched_length == 6'd0) begin
                gate_armed <= 1'b0;
                wr_gate    <= 1'b0;
            end else if (!gate_offset[31]) begin
                // Already due, so the gate opens together with wr_phase
                gate_armed     <= 1'b0;
                gate_remaining <= {sched_length, 3'b000} - 9'd1;
                wr_gate        <= 1'b1;
            end else begin
                gate_armed  <= 1'b1;
                armed_start <= gate_start;
                wr_gate     <= 1'b0;
            end
        end else if (gate_armed && !armed_offset[31]) begin
            gate_armed     <= 1'b0;
            gate_remaining <= {gate_length, 3'b000} - 9'd1;
            wr_gate        <= 1'b1;
        end else if (wr_gate) begin
            gate_remaining <= gate_remaining - 9'd1;
            wr_gate        <= gate_remaining != 9'd0;
        end
    end

    logic unused_bits;

    assign unused_bits = ^{br_addr[8], sched_rdata[14:10], low_product[7:0], gate_offset[30:0],
                          armed_offset[30:0]};

endmodule
