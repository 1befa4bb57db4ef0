// ============================================================================
// gimbalring_regs.sv
// AXI4-Lite register port and SRAM access bridge
// ============================================================================

module gimbalring_regs (
    input  logic        axi_clk,
    input  logic        axi_rst_n,
    input  logic        core_clk,
    input  logic        axi_phase,
    input  logic        rst_core_n,
    input  logic        core_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    // AXI4-Lite slave, byte addresses of which bits 1:0 are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    // Configuration
    output logic [3:0]  cfg_lane_enable,
    output logic [1:0]  cfg_act_enable,
    output logic [15:0] cfg_sync_pattern,
    output logic [4:0]  cfg_sync_threshold,
    output logic [4:0]  cfg_sync_min_match,
    output logic [15:0] cfg_burst_a_offset,
    output logic [15:0] cfg_burst_b_offset,
    output logic [15:0] cfg_wedge_samples,
    output logic [15:0] cfg_wedge_cycles,
    output logic [15:0] cfg_window,
    output logic [15:0] cfg_timeout,
    output logic [8:0]  cfg_wedges,
    output logic [15:0] cfg_amp_min,
    output logic [7:0]  cfg_phase_gain,
    output logic [4:0]  cfg_deskew0,
    output logic [4:0]  cfg_deskew1,
    output logic [4:0]  cfg_deskew2,
    output logic [4:0]  cfg_deskew3,

    // Filter coefficients
    output logic        coef_rst_n,
    output logic [1:0]  coef_write,
    output logic [5:0]  coef_index,
    output logic [15:0] coef_wdata,
    input  logic [15:0] coef_rdata0,
    input  logic [15:0] coef_rdata1,

    // Status and events
    input  logic [31:0] timebase,
    input  logic [3:0]  ev_overflow,
    input  logic [3:0]  ev_underflow,
    input  logic [1:0]  ev_pair_lone,
    input  logic [1:0]  ev_wedge_miss,
    input  logic [1:0]  ev_false_wedge,
    input  logic        ev_packet_drop,
    input  logic        ev_cordic_drop,
    input  logic [7:0]  st_index0,
    input  logic [7:0]  st_index1,
    input  logic [1:0]  st_half,
    input  logic [1:0]  st_locked,
    input  logic [1:0]  st_first_track,

    // SRAM bridge, index order terr0, terr1, rerr0, rerr1, sched0, sched1
    output logic [5:0]  br_req,
    output logic [5:0]  br_write,
    output logic [8:0]  br_addr0,
    output logic [8:0]  br_addr1,
    output logic [8:0]  br_addr2,
    output logic [8:0]  br_addr3,
    output logic [8:0]  br_addr4,
    output logic [8:0]  br_addr5,
    output logic [31:0] br_wdata0,
    output logic [31:0] br_wdata1,
    output logic [31:0] br_wdata2,
    output logic [31:0] br_wdata3,
    output logic [31:0] br_wdata4,
    output logic [31:0] br_wdata5,
    output logic [3:0]  br_wstrb0,
    output logic [3:0]  br_wstrb1,
    output logic [3:0]  br_wstrb2,
    output logic [3:0]  br_wstrb3,
    output logic [3:0]  br_wstrb4,
    output logic [3:0]  br_wstrb5,
    input  logic [5:0]  br_grant,
    input  logic [5:0]  br_rvalid,
    input  logic [31:0] br_rdata0,
    input  logic [31:0] br_rdata1,
    input  logic [31:0] br_rdata2,
    input  logic [31:0] br_rdata3,
    input  logic [31:0] br_rdata4,
    input  logic [31:0] br_rdata5
);

    localparam logic [31:0] ID_VALUE = 32'h4752_0100;
    localparam logic [1:0]  OKAY     = 2'b00;
    localparam logic [1:0]  SLVERR   = 2'b10;

    // Word offsets of the register block
    localparam logic [4:0] REG_ID            = 5'd0;
    localparam logic [4:0] REG_CTRL          = 5'd1;
    localparam logic [4:0] REG_STICKY        = 5'd2;
    localparam logic [4:0] REG_EB_ERRORS     = 5'd3;
    localparam logic [4:0] REG_SYNC_PATTERN  = 5'd4;
    localparam logic [4:0] REG_SYNC_CFG      = 5'd5;
    localparam logic [4:0] REG_BURST_OFFSET  = 5'd6;
    localparam logic [4:0] REG_WEDGE_SAMPLES = 5'd7;
    localparam logic [4:0] REG_WEDGE_CYCLES  = 5'd8;
    localparam logic [4:0] REG_WINDOW        = 5'd9;
    localparam logic [4:0] REG_WEDGES        = 5'd10;
    localparam logic [4:0] REG_AMP_MIN       = 5'd11;
    localparam logic [4:0] REG_PHASE_GAIN    = 5'd12;
    localparam logic [4:0] REG_DESKEW        = 5'd13;
    localparam logic [4:0] REG_DROP_COUNT    = 5'd14;
    localparam logic [4:0] REG_TIMEBASE      = 5'd15;
    localparam logic [4:0] REG_ACT0_STATUS   = 5'd16;
    localparam logic [4:0] REG_ACT1_STATUS   = 5'd17;
    localparam logic [4:0] REG_MISS_COUNT    = 5'd18;

    // Configuration register groups, one clock gate each
    localparam int CFG_CTRL          = 0;
    localparam int CFG_SYNC_PATTERN  = 1;
    localparam int CFG_SYNC_CFG      = 2;
    localparam int CFG_BURST_OFFSET  = 3;
    localparam int CFG_WEDGE_SAMPLES = 4;
    localparam int CFG_WEDGE_CYCLES  = 5;
    localparam int CFG_WINDOW        = 6;
    localparam int CFG_WEDGES        = 7;
    localparam int CFG_AMP_MIN       = 8;
    localparam int CFG_PHASE_GAIN    = 9;
    localparam int CFG_DESKEW        = 10;
    localparam int CFG_GROUPS        = 11;

    // ========================================================================
    // AXI clock domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Port enable
    // ------------------------------------------------------------------------

    // The ready outputs change only on axi_clk edges. rst_core_n is sampled
    // from its pin as the divider's first synchronizer stage samples it, so
    // the port closes on the last axi_clk edge before the clock stops. A
    // transfer taken up to that edge is held and started after the reset.
    logic core_running;
    logic port_open;
    logic port_enable;

    always_ff @(posedge core_clk) begin
        core_running <= rst_core_n;
    end

    always_ff @(posedge axi_clk) begin
        port_open <= core_running;
    end

    assign port_enable = axi_rst_n & port_open;

    // ------------------------------------------------------------------------
    // Write address and data holding
    // ------------------------------------------------------------------------

    logic        aw_held;
    logic [13:0] aw_addr;
    logic        w_held;
    logic [31:0] w_data;
    logic [3:0]  w_strb;
    logic        aw_take;
    logic        w_take;
    logic        aw_clk;
    logic        w_clk;
    logic        b_valid;
    logic [1:0]  b_resp;
    logic        b_done;

    assign s_axi_awready = port_enable & ~aw_held;
    assign s_axi_wready  = port_enable & ~w_held;
    assign aw_take       = s_axi_awvalid & s_axi_awready;
    assign w_take        = s_axi_wvalid & s_axi_wready;
    assign b_done        = b_valid & s_axi_bready;

    // Address and data stay held until the response is taken, which limits
    // the port to one outstanding write.
    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            aw_held <= 1'b0;
            w_held  <= 1'b0;
        end else begin
            aw_held <= aw_take | (aw_held & ~b_done);
            w_held  <= w_take | (w_held & ~b_done);
        end
    end

    // The holding and configuration gates sit on core_clk and open only in
    // the cycle that ends on an axi_clk rising edge. Their registers see
    // exactly axi_clk's edges, behind one gate rather than the divider's and
    // their own.
    phase_clock_gate u_aw_gate (
        .clk       (core_clk),
        .phase     (axi_phase),
        .enable    (aw_take),
        .scan_en   (scan_en),
        .gated_clk (aw_clk)
    );

    always_ff @(posedge aw_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            aw_addr <= '0;
        end else begin
            aw_addr <= s_axi_awaddr[15:2];
        end
    end

    phase_clock_gate u_w_gate (
        .clk       (core_clk),
        .phase     (axi_phase),
        .enable    (w_take),
        .scan_en   (scan_en),
        .gated_clk (w_clk)
    );

    always_ff @(posedge w_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            w_data <= '0;
            w_strb <= '0;
        end else begin
            w_data <= s_axi_wdata;
            w_strb <= s_axi_wstrb;
        end
    end

    // ------------------------------------------------------------------------
    // Read address holding
    // ------------------------------------------------------------------------

    logic        ar_held;
    logic [13:0] ar_addr;
    logic        ar_take;
    logic        ar_clk;
    logic        r_valid;
    logic [1:0]  r_resp;
    logic [31:0] r_data;
    logic        r_done;

    assign s_axi_arready = port_enable & ~ar_held;
    assign ar_take       = s_axi_arvalid & s_axi_arready;
    assign r_done        = r_valid & s_axi_rready;

    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            ar_held <= 1'b0;
        end else begin
            ar_held <= ar_take | (ar_held & ~r_done);
        end
    end

    phase_clock_gate u_ar_gate (
        .clk       (core_clk),
        .phase     (axi_phase),
        .enable    (ar_take),
        .scan_en   (scan_en),
        .gated_clk (ar_clk)
    );

    always_ff @(posedge ar_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            ar_addr <= '0;
        end else begin
            ar_addr <= s_axi_araddr[15:2];
        end
    end

    // ------------------------------------------------------------------------
    // Operation select
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        OP_IDLE,
        OP_READ_WAIT,
        OP_READ_DATA,
        OP_BRIDGE
    } op_state_t;

    op_state_t op_state;
    logic      op_write_q;
    logic      last_write;
    logic      write_waiting;
    logic      read_waiting;
    logic      pick_write;
    logic      op_write;

    assign write_waiting = aw_held & w_held & ~b_valid;
    assign read_waiting  = ar_held & ~r_valid;

    // Alternate when both directions wait
    assign pick_write = write_waiting & (~read_waiting | ~last_write);
    assign op_write   = (op_state == OP_IDLE) ? pick_write : op_write_q;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    logic [13:0]           op_addr;
    logic [4:0]            dec_reg;
    logic                  dec_reg_block;
    logic                  dec_id;
    logic                  dec_sticky;
    logic                  dec_core_status;
    logic [CFG_GROUPS-1:0] dec_config;
    logic                  dec_coef;
    logic                  dec_coef_filter;
    logic [5:0]            dec_coef_index;
    logic                  dec_sram;
    logic [2:0]            dec_sram_target;
    logic [8:0]            dec_sram_word;
    logic                  dec_mapped;

    assign op_addr = op_write ? aw_addr : ar_addr;

    assign dec_reg       = op_addr[4:0];
    assign dec_reg_block = (op_addr[13:5] == 9'd0);

    always_comb begin
        dec_id          = 1'b0;
        dec_sticky      = 1'b0;
        dec_core_status = 1'b0;
        dec_config      = '0;

        if (dec_reg_block) begin
            case (dec_reg)
                REG_ID:            dec_id                        = 1'b1;
                REG_CTRL:          dec_config[CFG_CTRL]          = 1'b1;
                REG_STICKY:        dec_sticky                    = 1'b1;
                REG_EB_ERRORS:     dec_core_status               = 1'b1;
                REG_SYNC_PATTERN:  dec_config[CFG_SYNC_PATTERN]  = 1'b1;
                REG_SYNC_CFG:      dec_config[CFG_SYNC_CFG]      = 1'b1;
                REG_BURST_OFFSET:  dec_config[CFG_BURST_OFFSET]  = 1'b1;
                REG_WEDGE_SAMPLES: dec_config[CFG_WEDGE_SAMPLES] = 1'b1;
                REG_WEDGE_CYCLES:  dec_config[CFG_WEDGE_CYCLES]  = 1'b1;
                REG_WINDOW:        dec_config[CFG_WINDOW]        = 1'b1;
                REG_WEDGES:        dec_config[CFG_WEDGES]        = 1'b1;
                REG_AMP_MIN:       dec_config[CFG_AMP_MIN]       = 1'b1;
                REG_PHASE_GAIN:    dec_config[CFG_PHASE_GAIN]    = 1'b1;
                REG_DESKEW:        dec_config[CFG_DESKEW]        = 1'b1;
                REG_DROP_COUNT:    dec_core_status               = 1'b1;
                REG_TIMEBASE:      dec_core_status               = 1'b1;
                REG_ACT0_STATUS:   dec_core_status               = 1'b1;
                REG_ACT1_STATUS:   dec_core_status               = 1'b1;
                REG_MISS_COUNT:    dec_core_status               = 1'b1;
                default:           ;
            endcase
        end
    end

    // Coefficient banks at 0x100 and 0x200, 34 words each
    assign dec_coef_filter = op_addr[7];
    assign dec_coef_index  = op_addr[5:0];
    assign dec_coef        = (op_addr[13:8] == 6'd0)
                           & (op_addr[7] ^ op_addr[6])
                           & (op_addr[5:0] < 6'd34);

    // History windows at 0x1000 to 0x2FFF, schedule windows at 0x3000 to 0x37FF
    always_comb begin
        dec_sram        = 1'b0;
        dec_sram_target = 3'd0;
        dec_sram_word   = op_addr[8:0];

        case (op_addr[13:10])
            4'h1: begin
                dec_sram        = 1'b1;
                dec_sram_target = {2'b00, op_addr[9]};
            end
            4'h2: begin
                dec_sram        = 1'b1;
                dec_sram_target = {2'b01, op_addr[9]};
            end
            4'h3: begin
                dec_sram        = ~op_addr[9];
                dec_sram_target = {2'b10, op_addr[8]};
                dec_sram_word   = {1'b0, op_addr[7:0]};
            end
            default: ;
        endcase
    end

    assign dec_mapped = dec_id | dec_sticky | dec_core_status | (|dec_config) | dec_coef | dec_sram;

    // ------------------------------------------------------------------------
    // Operation sequencing
    // ------------------------------------------------------------------------

    logic core_ready_axi;
    logic core_busy_axi;
    logic core_done_axi;
    logic core_abort_axi;
    logic op_start;
    logic op_start_write;
    logic bridge_finish;
    logic bridge_error;

    // New work waits for the core side to be out of reset and its bridge idle
    assign op_start = (op_state == OP_IDLE)
                    & (write_waiting | read_waiting)
                    & core_ready_axi
                    & ~(dec_sram & core_busy_axi);

    assign op_start_write = op_start & op_write;

    // A core reset during a bridge access ends it with an error
    assign bridge_finish = (op_state == OP_BRIDGE) & (core_done_axi | core_abort_axi);
    assign bridge_error  = core_abort_axi;

    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            op_state   <= OP_IDLE;
            op_write_q <= 1'b0;
            last_write <= 1'b0;
        end else begin
            case (op_state)
                OP_IDLE: begin
                    if (op_start) begin
                        op_write_q <= op_write;
                        last_write <= op_write;

                        if (dec_sram) begin
                            op_state <= OP_BRIDGE;
                        end else if (!op_write) begin
                            op_state <= OP_READ_WAIT;
                        end
                    end
                end
                OP_READ_WAIT: begin
                    op_state <= OP_READ_DATA;
                end
                OP_READ_DATA: begin
                    op_state <= OP_IDLE;
                end
                OP_BRIDGE: begin
                    if (bridge_finish) begin
                        op_state <= OP_IDLE;
                    end
                end
                default: begin
                    op_state <= OP_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    logic [CFG_GROUPS-1:0] cfg_load;
    logic [CFG_GROUPS-1:0] cfg_clk;

    assign cfg_load = (op_start_write & ~dec_sram) ? dec_config : '0;

    for (genvar g = 0; g < CFG_GROUPS; g++) begin : g_cfg_gate
        phase_clock_gate u_cfg_gate (
            .clk       (core_clk),
            .phase     (axi_phase),
            .enable    (cfg_load[g]),
            .scan_en   (scan_en),
            .gated_clk (cfg_clk[g])
        );
    end

    // AXI-side copies, read back by the port
    logic [3:0]  axi_lane_enable;
    logic [1:0]  axi_act_enable;
    logic [15:0] axi_sync_pattern;
    logic [4:0]  axi_sync_threshold;
    logic [4:0]  axi_sync_min_match;
    logic [15:0] axi_burst_a_offset;
    logic [15:0] axi_burst_b_offset;
    logic [15:0] axi_wedge_samples;
    logic [15:0] axi_wedge_cycles;
    logic [15:0] axi_window;
    logic [15:0] axi_timeout;
    logic [8:0]  axi_wedges;
    logic [15:0] axi_amp_min;
    logic [7:0]  axi_phase_gain;
    logic [4:0]  axi_deskew0;
    logic [4:0]  axi_deskew1;
    logic [4:0]  axi_deskew2;
    logic [4:0]  axi_deskew3;

    always_ff @(posedge cfg_clk[CFG_CTRL] or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_lane_enable <= '0;
            axi_act_enable  <= '0;
        end else begin
            axi_lane_enable <= w_data[3:0];
            axi_act_enable  <= w_data[5:4];
        end
    end

    always_ff @(posedge cfg_clk[CFG_SYNC_PATTERN] or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_sync_pattern <= '0;
        end else begin
            axi_sync_pattern <= w_data[15:0];
        end
    end

    always_ff @(posedge cfg_clk[CFG_SYNC_CFG] or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_sync_threshold <= 5'd16;
            axi_sync_min_match <= 5'd12;
        end else begin
            axi_sync_threshold <= w_data[4:0];
            axi_sync_min_match <= w_data[12:8];
        end
    end

    always_ff @(posedge cfg_clk[CFG_BURST_OFFSET] or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_burst_a_offset <= '0;
            axi_burst_b_offset <= '0;
        end else begin
            axi_burst_a_offset <= w_data[15:0];
            axi_burst_b_offset <= w_data[31:16];
        end
    end

    always_ff @(posedge cfg_clk[CFG_WEDGE_SAMPLES] or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_wedge_samples <= '0;
        end else begin
            axi_wedge_samples <= w_data[15:0];
        end
    end

    always_ff @(posedge cfg_clk[CFG_WEDGE_CYCLES] or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_wedge_cycles <= '0;
        end else begin
            axi_wedge_cycles <= w_data[15:0];
        end
    end

    always_ff @(posedge cfg_clk[CFG_WINDOW] or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_window  <= 16'd16;
            axi_timeout <= 16'd256;
        end else begin
            axi_window  <= w_data[15:0];
            axi_timeout <= w_data[31:16];
        end
    end

    always_ff @(posedge cfg_clk[CFG_WEDGES] or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_wedges <= 9'd256;
        end else begin
            axi_wedges <= w_data[8:0];
        end
    end

    always_ff @(posedge cfg_clk[CFG_AMP_MIN] or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_amp_min <= '0;
        end else begin
            axi_amp_min <= w_data[15:0];
        end
    end

    always_ff @(posedge cfg_clk[CFG_PHASE_GAIN] or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_phase_gain <= '0;
        end else begin
            axi_phase_gain <= w_data[7:0];
        end
    end

    always_ff @(posedge cfg_clk[CFG_DESKEW] or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_deskew0 <= '0;
            axi_deskew1 <= '0;
            axi_deskew2 <= '0;
            axi_deskew3 <= '0;
        end else begin
            axi_deskew0 <= w_data[4:0];
            axi_deskew1 <= w_data[12:8];
            axi_deskew2 <= w_data[20:16];
            axi_deskew3 <= w_data[28:24];
        end
    end

    // Core copies
    // Every field that core logic uses is taken again on core_clk, with no
    // reset, so that an axi reset clears the AXI-side copies asynchronously
    // but reaches the lanes, sequencers and filters on one core_clk edge.
    always_ff @(posedge core_clk) begin
        cfg_lane_enable    <= axi_lane_enable;
        cfg_act_enable     <= axi_act_enable;
        cfg_sync_pattern   <= axi_sync_pattern;
        cfg_sync_threshold <= axi_sync_threshold;
        cfg_sync_min_match <= axi_sync_min_match;
        cfg_burst_a_offset <= axi_burst_a_offset;
        cfg_burst_b_offset <= axi_burst_b_offset;
        cfg_wedge_samples  <= axi_wedge_samples;
        cfg_wedge_cycles   <= axi_wedge_cycles;
        cfg_window         <= axi_window;
        cfg_timeout        <= axi_timeout;
        cfg_wedges         <= axi_wedges;
        cfg_amp_min        <= axi_amp_min;
        cfg_phase_gain     <= axi_phase_gain;
        cfg_deskew0        <= axi_deskew0;
        cfg_deskew1        <= axi_deskew1;
        cfg_deskew2        <= axi_deskew2;
        cfg_deskew3        <= axi_deskew3;
    end

    // ------------------------------------------------------------------------
    // Commands to the core domain
    // ------------------------------------------------------------------------

    // Each command flag is high for exactly one axi_clk cycle. The core side
    // acts on it only in the first core_clk cycle of that period.
    logic       cmd_sticky;
    logic       cmd_coef;
    logic       cmd_bridge;
    logic       cmd_filter;
    logic [5:0] cmd_index;
    logic       cmd_write;
    logic [2:0] cmd_target;
    logic [8:0] cmd_word;
    logic       axi_tick;

    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_tick   <= 1'b0;
            cmd_sticky <= 1'b0;
            cmd_coef   <= 1'b0;
            cmd_bridge <= 1'b0;
        end else begin
            axi_tick   <= ~axi_tick;
            cmd_sticky <= op_start_write & dec_sticky;
            cmd_coef   <= op_start_write & dec_coef;
            cmd_bridge <= op_start & dec_sram;
        end
    end

    // Plain enable, not a clock gate: op_start depends on the core-domain busy
    // flag, which changes on the same edge as axi_clk and would race the gate's latch.
    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            cmd_filter <= 1'b0;
            cmd_index  <= '0;
            cmd_write  <= 1'b0;
            cmd_target <= '0;
            cmd_word   <= '0;
        end else if (op_start) begin
            cmd_filter <= dec_coef_filter;
            cmd_index  <= dec_coef_index;
            cmd_write  <= op_write;
            cmd_target <= dec_sram_target;
            cmd_word   <= dec_sram_word;
        end
    end

    // ------------------------------------------------------------------------
    // Write and read responses
    // ------------------------------------------------------------------------

    logic        read_finish;
    logic        read_mapped;
    logic [31:0] read_value;
    logic [31:0] core_read_data;
    logic [31:0] bridge_rdata;
    logic        r_load;

    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            b_valid <= 1'b0;
            b_resp  <= OKAY;
        end else if (op_start_write & ~dec_sram) begin
            b_valid <= 1'b1;
            b_resp  <= dec_mapped ? OKAY : SLVERR;
        end else if (bridge_finish & op_write_q) begin
            b_valid <= 1'b1;
            b_resp  <= bridge_error ? SLVERR : OKAY;
        end else if (b_done) begin
            b_valid <= 1'b0;
        end
    end

    assign read_finish = (op_state == OP_READ_DATA) | (bridge_finish & ~op_write_q);
    assign read_mapped = dec_mapped & ~dec_sram;

    always_comb begin
        read_value = '0;

        if (dec_id) begin
            read_value = ID_VALUE;
        end else if (dec_sticky | dec_core_status | dec_coef) begin
            read_value = core_read_data;
        end else begin
            case (1'b1)
                dec_config[CFG_CTRL]:          read_value[5:0]   = {axi_act_enable, axi_lane_enable};
                dec_config[CFG_SYNC_PATTERN]:  read_value[15:0]  = axi_sync_pattern;
                dec_config[CFG_SYNC_CFG]:      read_value[12:0]  = {axi_sync_min_match, 3'b000, axi_sync_threshold};
                dec_config[CFG_BURST_OFFSET]:  read_value        = {axi_burst_b_offset, axi_burst_a_offset};
                dec_config[CFG_WEDGE_SAMPLES]: read_value[15:0]  = axi_wedge_samples;
                dec_config[CFG_WEDGE_CYCLES]:  read_value[15:0]  = axi_wedge_cycles;
                dec_config[CFG_WINDOW]:        read_value        = {axi_timeout, axi_window};
                dec_config[CFG_WEDGES]:        read_value[8:0]   = axi_wedges;
                dec_config[CFG_AMP_MIN]:       read_value[15:0]  = axi_amp_min;
                dec_config[CFG_PHASE_GAIN]:    read_value[7:0]   = axi_phase_gain;
                dec_config[CFG_DESKEW]:        read_value[28:0]  = {axi_deskew3, 3'b000, axi_deskew2, 3'b000,
                                                                    axi_deskew1, 3'b000, axi_deskew0};
                default:                       ;
            endcase
        end
    end

    assign r_load = read_finish;

    // Plain enable for the same reason: the bridge's done flag comes from core_clk
    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            r_data <= '0;
        end else if (r_load & (op_state == OP_BRIDGE)) begin
            r_data <= bridge_error ? 32'd0 : bridge_rdata;
        end else if (r_load) begin
            r_data <= read_value;
        end
    end

    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            r_valid <= 1'b0;
            r_resp  <= OKAY;
        end else if (op_state == OP_READ_DATA) begin
            r_valid <= 1'b1;
            r_resp  <= read_mapped ? OKAY : SLVERR;
        end else if (bridge_finish & ~op_write_q) begin
            r_valid <= 1'b1;
            r_resp  <= bridge_error ? SLVERR : OKAY;
        end else if (r_done) begin
            r_valid <= 1'b0;
        end
    end

    assign s_axi_bvalid = b_valid;
    assign s_axi_bresp  = b_resp;
    assign s_axi_rvalid = r_valid;
    assign s_axi_rresp  = r_resp;
    assign s_axi_rdata  = r_data;

    // ========================================================================
    // Core clock domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Command one-shots
    // ------------------------------------------------------------------------

    // axi_tick differs from its core_clk copy only in the first core cycle
    // after an axi_clk edge, so each command is taken exactly once. Every
    // command is caught by one flop before use, because the axi reset clears
    // the flags asynchronously. No core_clk register takes the axi reset.
    logic tick_seen;
    logic first_half;
    logic sticky_clear;
    logic bridge_start;

    always_ff @(posedge core_clk) begin
        tick_seen <= axi_tick;
    end

    assign first_half = axi_tick ^ tick_seen;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            sticky_clear <= 1'b0;
        end else begin
            sticky_clear <= cmd_sticky & first_half;
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient port
    // ------------------------------------------------------------------------

    // The coefficient banks survive a core reset and are cleared by the axi
    // reset. Their reset is a copy of it asserted and released on core_clk
    // edges, so the bank outputs change as a register's do.
    logic config_reset_n;

    cdc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_config_reset_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (axi_rst_n),
        .q     (config_reset_n)
    );

    // In scan shift the reset port drives the banks directly
    assign coef_rst_n = test_mode ? axi_rst_n : config_reset_n;

    always_ff @(posedge core_clk) begin
        if (!config_reset_n) begin
            coef_write <= 2'b00;
        end else begin
            coef_write <= (cmd_coef & first_half) ? {cmd_filter, ~cmd_filter} : 2'b00;
        end
    end

    always_ff @(posedge core_clk) begin
        coef_index <= cmd_index;
        coef_wdata <= w_data[15:0];
    end

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    logic [3:0] overflow_q;
    logic [3:0] underflow_q;
    logic [1:0] pair_lone_q;
    logic [1:0] wedge_miss_q;
    logic [1:0] false_wedge_q;
    logic       packet_drop_q;
    logic       cordic_drop_q;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            overflow_q    <= '0;
            underflow_q   <= '0;
            pair_lone_q   <= '0;
            wedge_miss_q  <= '0;
            false_wedge_q <= '0;
            packet_drop_q <= 1'b0;
            cordic_drop_q <= 1'b0;
        end else begin
            overflow_q    <= ev_overflow;
            underflow_q   <= ev_underflow;
            pair_lone_q   <= ev_pair_lone;
            wedge_miss_q  <= ev_wedge_miss;
            false_wedge_q <= ev_false_wedge;
            packet_drop_q <= ev_packet_drop;
            cordic_drop_q <= ev_cordic_drop;
        end
    end

    // ------------------------------------------------------------------------
    // Sticky bits
    // ------------------------------------------------------------------------

    logic [15:0] sticky;
    logic [15:0] sticky_set;
    logic [15:0] sticky_keep;

    assign sticky_set  = {cordic_drop_q, packet_drop_q, false_wedge_q, wedge_miss_q,
                          pair_lone_q, underflow_q, overflow_q};
    assign sticky_keep = sticky_clear ? ~w_data[15:0] : 16'hFFFF;

    // A hardware event wins over a clear in the same cycle
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            sticky <= '0;
        end else begin
            sticky <= (sticky & sticky_keep) | sticky_set;
        end
    end

    // ------------------------------------------------------------------------
    // Saturating counters
    // ------------------------------------------------------------------------

    logic [15:0] eb_errors;
    logic [15:0] drop_count;
    logic [15:0] miss_count0;
    logic [15:0] miss_count1;
    logic [3:0]  eb_events;
    logic [16:0] eb_sum;

    always_comb begin
        eb_events = '0;

        for (int k = 0; k < 4; k++) begin
            eb_events = eb_events + {3'b000, overflow_q[k]} + {3'b000, underflow_q[k]};
        end
    end

    assign eb_sum = {1'b0, eb_errors} + {13'd0, eb_events};

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            eb_errors   <= '0;
            drop_count  <= '0;
            miss_count0 <= '0;
            miss_count1 <= '0;
        end else begin
            eb_errors <= eb_sum[16] ? 16'hFFFF : eb_sum[15:0];

            if (packet_drop_q & (drop_count != 16'hFFFF)) begin
                drop_count <= drop_count + 16'd1;
            end

            if (wedge_miss_q[0] & (miss_count0 != 16'hFFFF)) begin
                miss_count0 <= miss_count0 + 16'd1;
            end

            if (wedge_miss_q[1] & (miss_count1 != 16'hFFFF)) begin
                miss_count1 <= miss_count1 + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Core read register
    // ------------------------------------------------------------------------

    // The read address is held in the axi domain for the whole read, and the
    // axi side samples this register two axi_clk cycles after the read starts.
    logic [15:0] coef_rdata0_q;
    logic [15:0] coef_rdata1_q;
    logic [31:0] core_read_next;

    always_ff @(posedge core_clk) begin
        coef_rdata0_q <= coef_rdata0;
        coef_rdata1_q <= coef_rdata1;
    end

    always_comb begin
        core_read_next = '0;

        if (ar_addr[13:8] == 6'd0) begin
            if (ar_addr[7:6] == 2'b01) begin
                core_read_next[15:0] = coef_rdata0_q;
            end else if (ar_addr[7:6] == 2'b10) begin
                core_read_next[15:0] = coef_rdata1_q;
            end else if (ar_addr[7:5] == 3'b000) begin
                case (ar_addr[4:0])
                    REG_STICKY:      core_read_next[15:0] = sticky;
                    REG_EB_ERRORS:   core_read_next[15:0] = eb_errors;
                    REG_DROP_COUNT:  core_read_next[15:0] = drop_count;
                    REG_TIMEBASE:    core_read_next       = timebase;
                    REG_ACT0_STATUS: core_read_next[10:0] = {st_first_track[0], st_locked[0], st_half[0], st_index0};
                    REG_ACT1_STATUS: core_read_next[10:0] = {st_first_track[1], st_locked[1], st_half[1], st_index1};
                    REG_MISS_COUNT:  core_read_next       = {miss_count1, miss_count0};
                    default:         ;
                endcase
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_read_data <= '0;
        end else begin
            core_read_data <= core_read_next;
        end
    end

    // ------------------------------------------------------------------------
    // Core reset status for the axi side
    // ------------------------------------------------------------------------

    // These flops are reset synchronously, so the axi side never samples an
    // asynchronous edge. After a core reset the abort flag is high for two
    // core cycles (one axi_clk edge), and new work is allowed only after it.
    logic [3:0] core_up;
    logic       core_abort;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_up    <= '0;
            core_abort <= 1'b0;
        end else begin
            core_up    <= {core_up[2:0], 1'b1};
            core_abort <= core_up[0] & ~core_up[2];
        end
    end

    assign core_ready_axi = core_up[3];
    assign core_abort_axi = core_abort;

    // ------------------------------------------------------------------------
    // SRAM bridge
    // ------------------------------------------------------------------------

    logic [5:0]  bridge_select;
    logic        bridge_active;
    logic        bridge_wait_read;
    logic        bridge_write;
    logic [8:0]  bridge_word;
    logic [31:0] bridge_wdata;
    logic [3:0]  bridge_wstrb;
    logic        bridge_granted;
    logic        bridge_read_back;
    logic        bridge_complete;
    logic [1:0]  bridge_done;
    logic [31:0] bridge_read_mux;
    logic        request_clk;
    logic        read_back_clk;

    // The start flag is reset synchronously with the rest of the bridge state
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            bridge_start <= 1'b0;
        end else begin
            bridge_start <= cmd_bridge & first_half & ~bridge_active;
        end
    end

    clock_gate u_request_gate (
        .clk       (core_clk),
        .enable    (bridge_start),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
        bridge_write <= cmd_write;
        bridge_word  <= cmd_word;
        bridge_wdata <= w_data;
        bridge_wstrb <= w_strb;
    end

    assign bridge_granted   = |(br_grant & br_req);
    assign bridge_read_back = bridge_wait_read & (|(br_rvalid & bridge_select));
    assign bridge_complete  = (bridge_granted & bridge_write) | bridge_read_back;

    // Bridge state uses a synchronous reset because the axi side reads it
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            bridge_select    <= '0;
            bridge_active    <= 1'b0;
            bridge_wait_read <= 1'b0;
            br_req           <= '0;
            bridge_done      <= '0;
        end else begin
            if (bridge_start) begin
                bridge_select <= 6'd1 << cmd_target;
                br_req        <= 6'd1 << cmd_target;
                bridge_active <= 1'b1;
            end else begin
                if (bridge_granted) begin
                    br_req           <= '0;
                    bridge_wait_read <= ~bridge_write;
                end

                if (bridge_read_back) begin
                    bridge_wait_read <= 1'b0;
                end

                if (bridge_complete) begin
                    bridge_active <= 1'b0;
                end
            end

            // Two core cycles long, so exactly one axi_clk edge sees it
            bridge_done <= {bridge_done[0], bridge_complete};
        end
    end

    always_comb begin
        case (1'b1)
            bridge_select[1]: bridge_read_mux = br_rdata1;
            bridge_select[2]: bridge_read_mux = br_rdata2;
            bridge_select[3]: bridge_read_mux = br_rdata3;
            bridge_select[4]: bridge_read_mux = br_rdata4;
            bridge_select[5]: bridge_read_mux = br_rdata5;
            default:          bridge_read_mux = br_rdata0;
        endcase
    end

    clock_gate u_read_back_gate (
        .clk       (core_clk),
        .enable    (bridge_read_back),
        .scan_en   (scan_en),
        .gated_clk (read_back_clk)
    );

    always_ff @(posedge read_back_clk) begin
        bridge_rdata <= bridge_read_mux;
    end

    assign core_busy_axi = bridge_active;
    assign core_done_axi = |bridge_done;

    // Request fields go to every owner, only br_req is per memory
    assign br_write  = {6{bridge_write}};
    assign br_addr0  = bridge_word;
    assign br_addr1  = bridge_word;
    assign br_addr2  = bridge_word;
    assign br_addr3  = bridge_word;
    assign br_addr4  = bridge_word;
    assign br_addr5  = bridge_word;
    assign br_wdata0 = bridge_wdata;
    assign br_wdata1 = bridge_wdata;
    assign br_wdata2 = bridge_wdata;
    assign br_wdata3 = bridge_wdata;
    assign br_wdata4 = bridge_wdata;
    assign br_wdata5 = bridge_wdata;
    assign br_wstrb0 = bridge_wstrb;
    assign br_wstrb1 = bridge_wstrb;
    assign br_wstrb2 = bridge_wstrb;
    assign br_wstrb3 = bridge_wstrb;
    assign br_wstrb4 = bridge_wstrb;
    assign br_wstrb5 = bridge_wstrb;

endmodule
