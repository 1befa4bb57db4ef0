// ============================================================================
// gimbalring_tb.sv
// Self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module gimbalring_tb;

    // ------------------------------------------------------------------------
    // Limits, sizes and register map
    // ------------------------------------------------------------------------

    localparam int  TURNAROUND_LIMIT = 80;
    localparam int  LANE_LINES       = 65536;
    localparam int  CONFIG_LINES     = 4096;
    localparam int  EXPECT_LINES     = 16384;
    localparam int  PACKETS          = EXPECT_LINES / 4;
    localparam int  LASTB_LINES      = 1024;
    localparam int  EVENT_LINES      = 1024;
    localparam int  CHANGES          = 8192;
    localparam int  RESET_CYCLES     = 20;
    localparam int  WATCHDOG_MARGIN  = 6000;
    localparam int  AXI_SLOT_LIMIT   = 500;
    localparam int  FAIL_PRINT_LIMIT = 60;
    localparam real LANE_DRIVE_NS    = 2.0;
    localparam real AXI_DRIVE_NS     = 1.0;
    localparam real EVENT_POLL_NS    = 0.5;
    localparam real STAMP_UNITS      = 16.0;
    localparam real STAMP_SPREAD     = 3.0;

    localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;
    localparam logic [31:0] ID_VALUE = 32'h4752_0100;

    localparam logic [15:0] REG_ID            = 16'h0000;
    localparam logic [15:0] REG_CTRL          = 16'h0004;
    localparam logic [15:0] REG_STICKY        = 16'h0008;
    localparam logic [15:0] REG_EB_ERRORS     = 16'h000C;
    localparam logic [15:0] REG_SYNC_PATTERN  = 16'h0010;
    localparam logic [15:0] REG_SYNC_CFG      = 16'h0014;
    localparam logic [15:0] REG_BURST_OFFSET  = 16'h0018;
    localparam logic [15:0] REG_WEDGE_SAMPLES = 16'h001C;
    localparam logic [15:0] REG_WEDGE_CYCLES  = 16'h0020;
    localparam logic [15:0] REG_WINDOW        = 16'h0024;
    localparam logic [15:0] REG_WEDGES        = 16'h0028;
    localparam logic [15:0] REG_AMP_MIN       = 16'h002C;
    localparam logic [15:0] REG_PHASE_GAIN    = 16'h0030;
    localparam logic [15:0] REG_DESKEW        = 16'h0034;
    localparam logic [15:0] REG_DROP_COUNT    = 16'h0038;
    localparam logic [15:0] REG_TIMEBASE      = 16'h003C;
    localparam logic [15:0] REG_ACT0_STATUS   = 16'h0040;
    localparam logic [15:0] REG_ACT1_STATUS   = 16'h0044;
    localparam logic [15:0] REG_MISS_COUNT    = 16'h0048;
    localparam logic [15:0] FILT0_BASE        = 16'h0100;
    localparam logic [15:0] FILT1_BASE        = 16'h0200;
    localparam logic [15:0] TERR0_BASE        = 16'h1000;
    localparam logic [15:0] TERR1_BASE        = 16'h1800;
    localparam logic [15:0] RERR0_BASE        = 16'h2000;
    localparam logic [15:0] RERR1_BASE        = 16'h2800;
    localparam logic [15:0] SCHED0_BASE       = 16'h3000;
    localparam logic [15:0] SCHED1_BASE       = 16'h3400;

    localparam logic [1:0]  RESP_OKAY         = 2'b00;
    localparam logic [1:0]  RESP_SLVERR       = 2'b10;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        core_clk    = 1'b0;
    logic        rst_core_n  = 1'b1;
    logic        rst_axi_n   = 1'b1;
    logic        rclk        [4];
    logic        rst_rclk_n  [4];
    logic [23:0] lane_data   [4];
    logic        lane_valid  [4];

    wire  [9:0]  wr_phase0;
    wire         wr_gate0;
    wire  [9:0]  wr_phase1;
    wire         wr_gate1;

    wire  [31:0] res_data;
    wire         res_valid;
    wire         res_last;
    logic        res_ready   = 1'b0;

    logic [15:0] s_axi_awaddr  = '0;
    logic        s_axi_awvalid = 1'b0;
    wire         s_axi_awready;
    logic [31:0] s_axi_wdata   = '0;
    logic [3:0]  s_axi_wstrb   = '0;
    logic        s_axi_wvalid  = 1'b0;
    wire         s_axi_wready;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_bvalid;
    logic        s_axi_bready  = 1'b0;
    logic [15:0] s_axi_araddr  = '0;
    logic        s_axi_arvalid = 1'b0;
    wire         s_axi_arready;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire         s_axi_rvalid;
    logic        s_axi_rready  = 1'b0;
    wire         axi_phase;

    logic        test_mode   = 1'b0;
    logic        scan_en     = 1'b0;
    logic [7:0]  scan_in     = '0;
    wire  [7:0]  scan_out;

    gimbalring dut (
        .core_clk      (core_clk),
        .rst_core_n    (rst_core_n),
        .rclk0         (rclk[0]),
        .rst_rclk0_n   (rst_rclk_n[0]),
        .lane0_data    (lane_data[0]),
        .lane0_valid   (lane_valid[0]),
        .rclk1         (rclk[1]),
        .rst_rclk1_n   (rst_rclk_n[1]),
        .lane1_data    (lane_data[1]),
        .lane1_valid   (lane_valid[1]),
        .rclk2         (rclk[2]),
        .rst_rclk2_n   (rst_rclk_n[2]),
        .lane2_data    (lane_data[2]),
        .lane2_valid   (lane_valid[2]),
        .rclk3         (rclk[3]),
        .rst_rclk3_n   (rst_rclk_n[3]),
        .lane3_data    (lane_data[3]),
        .lane3_valid   (lane_valid[3]),
        .wr_phase0     (wr_phase0),
        .wr_gate0      (wr_gate0),
        .wr_phase1     (wr_phase1),
        .wr_gate1      (wr_gate1),
        .res_data      (res_data),
        .res_valid     (res_valid),
        .res_last      (res_last),
        .res_ready     (res_ready),
        .rst_axi_n     (rst_axi_n),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .axi_phase     (axi_phase),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Run state and failure reporting
    // ------------------------------------------------------------------------

    string  test_name;
    string  case_dir;
    real    period_ns      = 12.5;
    int     fail_count     = 0;
    bit     files_ready    = 0;
    bit     traffic_on     = 0;
    bit     run_over       = 0;
    longint core_cycle     = 0;
    longint epoch_cycle    = 0;
    longint run_end_cycle  = 0;
    longint run_end_epoch  = 0;
    int     core_resets    = 0;
    int     axi_resets     = 0;
    int     core_low_cycles = 0;
    bit     axi_running    = 0;
    logic   axi_phase_last = 1'b0;
    int     core_events    = 0;
    int     axi_events     = 0;

    task automatic fail(input string reason);
        fail_count++;
        if (fail_count <= FAIL_PRINT_LIMIT) begin
            $display("BENCH FAIL %s (t=%0.1f ns)", reason, $realtime);
        end
    endtask

    function automatic bit file_exists(input string name);
        int fd;
        fd = $fopen(name, "r");
        if (fd == 0) begin
            return 0;
        end
        $fclose(fd);
        return 1;
    endfunction

    always @(posedge core_clk) begin
        core_cycle++;
        if (rst_core_n) begin
            epoch_cycle++;
        end else begin
            epoch_cycle = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Test-case files
    // ------------------------------------------------------------------------

    logic [31:0] clocks_mem   [5];
    logic [31:0] config_mem   [CONFIG_LINES];
    logic [31:0] counts_mem   [5];
    logic [31:0] events_mem   [EVENT_LINES];
    logic [31:0] lane0_mem    [LANE_LINES];
    logic [31:0] lane1_mem    [LANE_LINES];
    logic [31:0] lane2_mem    [LANE_LINES];
    logic [31:0] lane3_mem    [LANE_LINES];
    logic [31:0] lastb0_mem   [LASTB_LINES];
    logic [31:0] lastb1_mem   [LASTB_LINES];
    logic [31:0] lastb2_mem   [LASTB_LINES];
    logic [31:0] lastb3_mem   [LASTB_LINES];
    logic [31:0] expect0_mem  [EXPECT_LINES];
    logic [31:0] expect1_mem  [EXPECT_LINES];
    logic [31:0] optional0_mem [PACKETS];
    logic [31:0] optional1_mem [PACKETS];
    logic [31:0] stamp0_mem    [PACKETS];
    logic [31:0] stamp1_mem    [PACKETS];
    logic [31:0] te_limit_mem  [1];
    logic [31:0] edge_reset_mem [EVENT_LINES];

    int  lane_lines;
    int  run_length;
    int  lastb_count   [4];
    int  expect_count  [2];
    int  event_count;
    bit  have_lastb;
    bit  have_events;
    bit  have_resets;
    bit  have_stamps;
    bit  have_te_limit;
    int  edge_reset_count;

    function automatic logic [31:0] lane_word(input int lane, input int line);
        case (lane)
            0:       return lane0_mem[line];
            1:       return lane1_mem[line];
            2:       return lane2_mem[line];
            default: return lane3_mem[line];
        endcase
    endfunction

    function automatic logic [31:0] lastb_line(input int lane, input int index);
        case (lane)
            0:       return lastb0_mem[index];
            1:       return lastb1_mem[index];
            2:       return lastb2_mem[index];
            default: return lastb3_mem[index];
        endcase
    endfunction

    function automatic logic [31:0] expect_word(input int actuator, input int packet, input int word);
        if (actuator == 0) begin
            return expect0_mem[4 * packet + word];
        end
        return expect1_mem[4 * packet + word];
    endfunction

    function automatic logic [9:0] expect_code(input int actuator, input int packet);
        logic [31:0] w0;
        w0 = expect_word(actuator, packet, 0);
        return w0[25:16];
    endfunction

    function automatic bit expect_missed(input int actuator, input int packet);
        logic [31:0] w0;
        w0 = expect_word(actuator, packet, 0);
        return w0[30];
    endfunction

    // Value 2 marks one of several outcomes of one slot
    function automatic bit packet_optional(input int actuator, input int packet);
        if (actuator == 0) begin
            return optional0_mem[packet] inside {32'd1, 32'd2};
        end
        return optional1_mem[packet] inside {32'd1, 32'd2};
    endfunction

    function automatic bit packet_choice(input int actuator, input int packet);
        if (actuator == 0) begin
            return optional0_mem[packet] == 32'd2;
        end
        return optional1_mem[packet] == 32'd2;
    endfunction

    task automatic require_file(input string name);
        if (!file_exists({case_dir, name})) begin
            fail($sformatf("missing test-case file %s%s", case_dir, name));
            $display("BENCH FAIL test-case files incomplete");
            $error("test-case files incomplete");
            $finish;
        end
    endtask

    task automatic load_case();
        string name;

        foreach (clocks_mem[i])    clocks_mem[i]    = END_MARK;
        foreach (config_mem[i])    config_mem[i]    = END_MARK;
        foreach (counts_mem[i])    counts_mem[i]    = END_MARK;
        foreach (events_mem[i])    events_mem[i]    = END_MARK;
        foreach (lastb0_mem[i])    lastb0_mem[i]    = END_MARK;
        foreach (lastb1_mem[i])    lastb1_mem[i]    = END_MARK;
        foreach (lastb2_mem[i])    lastb2_mem[i]    = END_MARK;
        foreach (lastb3_mem[i])    lastb3_mem[i]    = END_MARK;
        foreach (expect0_mem[i])   expect0_mem[i]   = END_MARK;
        foreach (expect1_mem[i])   expect1_mem[i]   = END_MARK;
        foreach (optional0_mem[i]) optional0_mem[i] = '0;
        foreach (optional1_mem[i]) optional1_mem[i] = '0;
        foreach (stamp0_mem[i])    stamp0_mem[i]    = END_MARK;
        foreach (stamp1_mem[i])    stamp1_mem[i]    = END_MARK;
        foreach (lane0_mem[i])     lane0_mem[i]     = '0;
        foreach (lane1_mem[i])     lane1_mem[i]     = '0;
        foreach (lane2_mem[i])     lane2_mem[i]     = '0;
        foreach (lane3_mem[i])     lane3_mem[i]     = '0;

        // Files every run needs
        require_file("clocks.hex");
        require_file("config.hex");
        require_file("counts.hex");
        require_file("expect0.hex");
        require_file("expect1.hex");
        for (int lane = 0; lane < 4; lane++) begin
            require_file($sformatf("lane%0d.hex", lane));
        end
        $readmemh({case_dir, "clocks.hex"},  clocks_mem);
        $readmemh({case_dir, "config.hex"},  config_mem);
        $readmemh({case_dir, "counts.hex"},  counts_mem);
        $readmemh({case_dir, "expect0.hex"}, expect0_mem);
        $readmemh({case_dir, "expect1.hex"}, expect1_mem);
        $readmemh({case_dir, "lane0.hex"},   lane0_mem);
        $readmemh({case_dir, "lane1.hex"},   lane1_mem);
        $readmemh({case_dir, "lane2.hex"},   lane2_mem);
        $readmemh({case_dir, "lane3.hex"},   lane3_mem);

        // Files some runs add
        have_lastb = 1;
        for (int lane = 0; lane < 4; lane++) begin
            if (!file_exists({case_dir, $sformatf("lastb%0d.hex", lane)})) begin
                have_lastb = 0;
            end
        end
        if (have_lastb) begin
            $readmemh({case_dir, "lastb0.hex"}, lastb0_mem);
            $readmemh({case_dir, "lastb1.hex"}, lastb1_mem);
            $readmemh({case_dir, "lastb2.hex"}, lastb2_mem);
            $readmemh({case_dir, "lastb3.hex"}, lastb3_mem);
        end
        have_events = file_exists({case_dir, "events.hex"});
        if (have_events) begin
            $readmemh({case_dir, "events.hex"}, events_mem);
        end
        name = {case_dir, "optional0.hex"};
        if (file_exists(name)) begin
            $readmemh(name, optional0_mem);
        end
        name = {case_dir, "optional1.hex"};
        if (file_exists(name)) begin
            $readmemh(name, optional1_mem);
        end
        have_stamps = file_exists({case_dir, "stamp0.hex"}) && file_exists({case_dir, "stamp1.hex"});
        if (have_stamps) begin
            $readmemh({case_dir, "stamp0.hex"}, stamp0_mem);
            $readmemh({case_dir, "stamp1.hex"}, stamp1_mem);
        end

        // Sizes and terminators
        for (int i = 0; i < 5; i++) begin
            if (clocks_mem[i] === END_MARK || $isunknown(clocks_mem[i])) begin
                fail($sformatf("clocks.hex line %0d missing", i));
            end
            if (counts_mem[i] === END_MARK && i < 3 || $isunknown(counts_mem[i])) begin
                fail($sformatf("counts.hex line %0d missing", i));
            end
        end
        lane_lines = int'(counts_mem[0]);
        run_length = int'(clocks_mem[4]);
        if (lane_lines > LANE_LINES) begin
            fail($sformatf("lane files hold %0d lines, bench takes %0d", lane_lines, LANE_LINES));
            lane_lines = LANE_LINES;
        end
        for (int actuator = 0; actuator < 2; actuator++) begin
            expect_count[actuator] = 0;
            while (expect_count[actuator] < PACKETS && expect_word(actuator, expect_count[actuator], 0) !== END_MARK) begin
                expect_count[actuator]++;
            end
            if (expect_count[actuator] != int'(counts_mem[1 + actuator])) begin
                fail($sformatf("expect%0d.hex holds %0d packets, counts.hex says %0d",
                               actuator, expect_count[actuator], counts_mem[1 + actuator]));
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            lastb_count[lane] = 0;
            while (have_lastb && lastb_count[lane] < LASTB_LINES && lastb_line(lane, lastb_count[lane]) !== END_MARK) begin
                lastb_count[lane]++;
            end
        end
        event_count = 0;
        have_resets = 0;
        while (have_events && 4 * event_count < EVENT_LINES && events_mem[4 * event_count] !== END_MARK) begin
            if (events_mem[4 * event_count] == 32'd1 || events_mem[4 * event_count] == 32'd3 ||
                events_mem[4 * event_count] == 32'd4) begin
                have_resets = 1;
            end
            event_count++;
        end

        // Core resets at AXI edges, and the timing-error bound
        edge_reset_count = 0;
        if (file_exists({case_dir, "edge_resets.hex"})) begin
            foreach (edge_reset_mem[i]) edge_reset_mem[i] = END_MARK;
            $readmemh({case_dir, "edge_resets.hex"}, edge_reset_mem);
            while (3 * edge_reset_count < EVENT_LINES && edge_reset_mem[3 * edge_reset_count] !== END_MARK) begin
                edge_reset_count++;
            end
            have_resets = 1;
        end
        te_limit_mem[0] = 'x;
        have_te_limit   = file_exists({case_dir, "te_limit.hex"});
        if (have_te_limit) begin
            $readmemh({case_dir, "te_limit.hex"}, te_limit_mem);
        end
        files_ready = 1;
    endtask

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
        wait (files_ready);
        forever begin
            #(period_ns / 2.0) core_clk = ~core_clk;
        end
    end

    // Each lane clock starts at its own offset so no two lanes share an edge.
    // In capture the rclk ports stay low, so the lanes run only on the test
    // clock that their clock muxes pass.
    for (genvar lane = 0; lane < 4; lane++) begin : g_rclk
        initial begin
            int  period_ps;
            real high_ns;
            real low_ns;

            rclk[lane] = 1'b0;
            wait (files_ready);
            period_ps = int'(clocks_mem[lane]);
            high_ns   = real'(period_ps / 2) / 1000.0;
            low_ns    = real'(period_ps - period_ps / 2) / 1000.0;
            #(0.77 + 2.31 * lane);
            while (!test_mode) begin
                rclk[lane] = 1'b1;
                #(high_ns);
                rclk[lane] = 1'b0;
                #(low_ns);
            end
        end
    end

    task automatic wait_rclk(input int lane, input int cycles);
        for (int i = 0; i < cycles; i++) begin
            if (test_mode) begin
                @(posedge core_clk);
                continue;
            end
            case (lane)
                0:       @(posedge rclk[0]);
                1:       @(posedge rclk[1]);
                2:       @(posedge rclk[2]);
                default: @(posedge rclk[3]);
            endcase
        end
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    // ------------------------------------------------------------------------
    // Register shadow
    // ------------------------------------------------------------------------

    logic [31:0]        reg_shadow   [19];
    logic signed [15:0] coef_shadow  [2][34];
    logic [31:0]        sched_shadow [2][256];
    bit                 sched_known  [2][256];

    task automatic reset_shadow();
        foreach (reg_shadow[i]) reg_shadow[i] = '0;
        reg_shadow[REG_ID / 4]       = ID_VALUE;
        reg_shadow[REG_SYNC_CFG / 4] = 32'h0000_0C10;
        reg_shadow[REG_WINDOW / 4]   = 32'h0100_0010;
        reg_shadow[REG_WEDGES / 4]   = 32'h0000_0100;
        foreach (coef_shadow[i, j]) coef_shadow[i][j] = '0;
    endtask

    function automatic logic [31:0] reg_mask(input logic [15:0] address);
        case (address)
            REG_CTRL:          return 32'h0000_003F;
            REG_SYNC_PATTERN:  return 32'h0000_FFFF;
            REG_SYNC_CFG:      return 32'h0000_1F1F;
            REG_BURST_OFFSET:  return 32'hFFFF_FFFF;
            REG_WEDGE_SAMPLES: return 32'h0000_FFFF;
            REG_WEDGE_CYCLES:  return 32'h0000_FFFF;
            REG_WINDOW:        return 32'hFFFF_FFFF;
            REG_WEDGES:        return 32'h0000_01FF;
            REG_AMP_MIN:       return 32'h0000_FFFF;
            REG_PHASE_GAIN:    return 32'h0000_00FF;
            REG_DESKEW:        return 32'h1F1F_1F1F;
            default:           return 32'h0000_0000;
        endcase
    endfunction

    function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data,
                                                input logic [3:0] strobe);
        logic [31:0] value;
        value = old_value;
        for (int b = 0; b < 4; b++) begin
            if (strobe[b]) value[8 * b +: 8] = data[8 * b +: 8];
        end
        return value;
    endfunction

    // Bench view of every write that is accepted with OKAY
    task automatic note_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
        int actuator;
        int index;

        if (address <= REG_MISS_COUNT && reg_mask(address) != 0) begin
            reg_shadow[address / 4] = data & reg_mask(address);
        end else if (address == REG_STICKY) begin
            reg_shadow[REG_STICKY / 4] = reg_shadow[REG_STICKY / 4] & ~data;
        end else if ((address >= FILT0_BASE && address <= FILT0_BASE + 16'h84) ||
                     (address >= FILT1_BASE && address <= FILT1_BASE + 16'h84)) begin
            actuator = (address >= FILT1_BASE) ? 1 : 0;
            index    = (int'(address) - (actuator ? int'(FILT1_BASE) : int'(FILT0_BASE))) / 4;
            if (index < 34) coef_shadow[actuator][index] = data[15:0];
        end else if (address >= SCHED0_BASE && address < SCHED0_BASE + 16'h0800) begin
            actuator = (address >= SCHED1_BASE) ? 1 : 0;
            index    = (int'(address) - (actuator ? int'(SCHED1_BASE) : int'(SCHED0_BASE))) / 4;
            sched_shadow[actuator][index] = merge_bytes(sched_shadow[actuator][index], data, strobe);
            sched_known[actuator][index]  = sched_known[actuator][index] || strobe == 4'hF;
        end
    endtask

    // ------------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------------

    // The master runs on core_clk and takes axi_phase as its enable. It samples
    // the slave at the falling core_clk edge before each axi_clk rising edge and
    // drives just after that edge, so no zero-delay race with the divided clock.
    // In capture the divider keeps running (its gate is held open only by
    // scan_en), so the slots are the same as in functional mode.

    bit hold_wdata  = 0;
    bit hold_bready = 0;
    bit hold_rready = 0;
    bit write_busy  = 0;
    bit read_busy   = 0;
    bit aw_accepted = 0;
    bit ar_accepted = 0;

    task automatic axi_slot();
        do @(negedge core_clk); while (axi_phase !== 1'b1);
    endtask

    task automatic axi_drive_point();
        @(posedge core_clk);
        #(AXI_DRIVE_NS);
    endtask

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int data_lag, input int response_lag,
                             output logic [1:0] response, output bit aborted);
        int         slot;
        int         b_wait;
        int         resets_at_start;
        bit         address_done;
        bit         data_done;
        bit         b_seen;
        logic [1:0] b_held;
        int         aw_start;
        int         w_start;

        while (write_busy) @(negedge core_clk);
        write_busy      = 1;
        aw_accepted     = 0;
        resets_at_start = axi_resets;
        slot            = 0;
        b_wait          = 0;
        address_done    = 0;
        data_done       = 0;
        b_seen          = 0;
        b_held          = 'x;
        aborted         = 0;
        response        = 'x;
        aw_start        = data_lag < 0 ? -data_lag : 0;
        w_start         = data_lag > 0 ?  data_lag : 0;

        axi_slot();
        axi_drive_point();
        forever begin
            // Once taken, address and data are inverted, as a master may
            // drive anything while the valid is low
            s_axi_awaddr  = address_done ? ~address : address;
            s_axi_wdata   = data_done ? ~data : data;
            s_axi_wstrb   = data_done ? ~strobe : strobe;
            s_axi_awvalid = !address_done && slot >= aw_start;
            s_axi_wvalid  = !data_done && slot >= w_start && !hold_wdata;
            s_axi_bready  = b_wait >= response_lag && !hold_bready;

            axi_slot();
            if (axi_resets != resets_at_start) begin
                aborted = 1;
                break;
            end
            if (!rst_axi_n && (s_axi_awvalid && s_axi_awready || s_axi_wvalid && s_axi_wready)) begin
                fail($sformatf("write to %h accepted during the AXI reset", address));
            end
            if (s_axi_bvalid) begin
                if (!(address_done && data_done)) begin
                    fail($sformatf("write response to %h before address and data", address));
                end
                if (b_seen && s_axi_bresp !== b_held) begin
                    fail($sformatf("BRESP of write to %h changed while BREADY was low", address));
                end
                b_seen = 1;
                b_held = s_axi_bresp;
            end else if (b_seen) begin
                fail($sformatf("BVALID of write to %h dropped before BREADY", address));
                b_seen = 0;
            end
            if (s_axi_awvalid && s_axi_awready) begin
                address_done = 1;
                aw_accepted  = 1;
            end
            if (s_axi_wvalid && s_axi_wready) data_done = 1;
            if (s_axi_bvalid && s_axi_bready) begin
                response = s_axi_bresp;
                axi_drive_point();
                break;
            end
            if (s_axi_bvalid) b_wait++;

            axi_drive_point();
            slot++;
            if (slot > AXI_SLOT_LIMIT) begin
                fail($sformatf("write to %h not completed in %0d axi_clk cycles", address, AXI_SLOT_LIMIT));
                aborted = 1;
                break;
            end
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        if (!aborted && response === RESP_OKAY) note_write(address, data, strobe);
        write_busy = 0;
    endtask

    task automatic axi_read(input logic [15:0] address, input int response_lag,
                            output logic [31:0] data, output logic [1:0] response, output bit aborted);
        int          slot;
        int          r_wait;
        int          resets_at_start;
        bit          address_done;
        bit          r_seen;
        logic [33:0] r_held;

        while (read_busy) @(negedge core_clk);
        read_busy       = 1;
        ar_accepted     = 0;
        resets_at_start = axi_resets;
        slot            = 0;
        r_wait          = 0;
        address_done    = 0;
        r_seen          = 0;
        r_held          = 'x;
        aborted         = 0;
        response        = 'x;
        data            = 'x;

        axi_slot();
        axi_drive_point();
        forever begin
            s_axi_araddr  = address_done ? ~address : address;
            s_axi_arvalid = !address_done;
            s_axi_rready  = r_wait >= response_lag && !hold_rready;

            axi_slot();
            if (axi_resets != resets_at_start) begin
                aborted = 1;
                break;
            end
            if (!rst_axi_n && s_axi_arvalid && s_axi_arready) begin
                fail($sformatf("read of %h accepted during the AXI reset", address));
            end
            if (s_axi_rvalid) begin
                if (!address_done) begin
                    fail($sformatf("read data for %h before its address", address));
                end
                if (r_seen && {s_axi_rresp, s_axi_rdata} !== r_held) begin
                    fail($sformatf("read data of %h changed while RREADY was low", address));
                end
                r_seen = 1;
                r_held = {s_axi_rresp, s_axi_rdata};
            end else if (r_seen) begin
                fail($sformatf("RVALID of read of %h dropped before RREADY", address));
                r_seen = 0;
            end
            if (s_axi_arvalid && s_axi_arready) begin
                address_done = 1;
                ar_accepted  = 1;
            end
            if (s_axi_rvalid && s_axi_rready) begin
                response = s_axi_rresp;
                data     = s_axi_rdata;
                axi_drive_point();
                break;
            end
            if (s_axi_rvalid) r_wait++;

            axi_drive_point();
            slot++;
            if (slot > AXI_SLOT_LIMIT) begin
                fail($sformatf("read of %h not completed in %0d axi_clk cycles", address, AXI_SLOT_LIMIT));
                aborted = 1;
                break;
            end
        end
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        read_busy = 0;
    endtask

    // In capture the slave's outputs may change only after a rising core_clk
    // edge, since every axi_clk edge is one. They are sampled after both
    // edges, clear of the master's own drive point.
    localparam real AXI_WATCH_NS = 3.0;

    logic [40:0] axi_out_after_rise;
    bit          axi_out_watched = 0;

    function automatic logic [40:0] axi_outputs();
        return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                s_axi_rresp, s_axi_rdata};
    endfunction

    always @(posedge core_clk) begin
        #(AXI_WATCH_NS);
        axi_out_after_rise = axi_outputs();
        axi_out_watched    = test_mode && rst_axi_n && rst_core_n;
    end

    always @(negedge core_clk) begin
        #(AXI_WATCH_NS);
        if (axi_out_watched && rst_axi_n && rst_core_n && axi_outputs() !== axi_out_after_rise) begin
            fail("capture: AXI outputs changed between core_clk edges");
        end
    end

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
        logic [1:0] response;
        bit         aborted;
        axi_write(address, data, 4'hF, 0, 0, response, aborted);
        if (!aborted && response !== RESP_OKAY) begin
            fail($sformatf("write %h to %h gave response %b", data, address, response));
        end
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
        logic [1:0] response;
        bit         aborted;
        axi_read(address, 0, data, response, aborted);
        if (!aborted && response !== RESP_OKAY) begin
            fail($sformatf("read of %h gave response %b", address, response));
        end
    endtask

    task automatic check_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input string what);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data, address, expected, mask));
        end
    endtask

    // ------------------------------------------------------------------------
    // Lane drivers
    // ------------------------------------------------------------------------

    int  lane_line  [4];
    bit  lane_done  [4];
    real lastb_time [4][LASTB_LINES];

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        initial begin
            int          next_lastb;
            logic [31:0] word;

            lane_valid[lane] = 1'b0;
            lane_data[lane]  = '0;
            lane_line[lane]  = -1;
            lane_done[lane]  = 0;
            next_lastb       = 0;
            wait (traffic_on);

            for (int line = 0; line < lane_lines; line++) begin
                wait_rclk(lane, 1);
                lane_line[lane] = line;
                while (next_lastb < lastb_count[lane] && int'(lastb_line(lane, next_lastb)) == line) begin
                    lastb_time[lane][next_lastb] = $realtime;
                    next_lastb++;
                end
                #(LANE_DRIVE_NS);
                word             = lane_word(lane, line);
                lane_valid[lane] = word[24];
                lane_data[lane]  = word[23:0];
            end

            wait_rclk(lane, 1);
            lane_line[lane] = lane_lines;
            #(LANE_DRIVE_NS);
            lane_valid[lane] = 1'b0;
            lane_data[lane]  = '0;
            lane_done[lane]  = 1;
        end
    end

    // ------------------------------------------------------------------------
    // Result link monitor
    // ------------------------------------------------------------------------

    typedef enum int {READY_HIGH, READY_RANDOM} ready_mode_t;

    ready_mode_t ready_mode       = READY_HIGH;
    bit          ready_blocked    = 0;
    logic [15:0] ready_lfsr       = 16'hACE1;

    logic [31:0] rx_word    [2][PACKETS][4];
    longint      rx_cycle   [2][PACKETS];
    longint      rx_epoch   [2][PACKETS];
    int          rx_packet  [2][PACKETS];
    int          rx_count   [2];
    int          expect_ptr [2];
    logic [31:0] word_buffer [4];
    int          word_index  = 0;
    bit          link_held   = 0;
    logic [32:0] link_value;

    function automatic bit packet_matches(input int actuator, input int packet, input int rx);
        for (int word = 0; word < 3; word++) begin
            if (rx_word[actuator][rx][word] !== expect_word(actuator, packet, word)) return 0;
        end
        return 1;
    endfunction

    task automatic take_packet();
        int actuator;
        int rx;
        int packet;

        actuator = int'(word_buffer[0][31]);
        rx = rx_count[actuator];
        if (rx >= PACKETS) begin
            fail("too many packets");
            return;
        end
        for (int word = 0; word < 4; word++) begin
            rx_word[actuator][rx][word] = word_buffer[word];
        end
        rx_cycle[actuator][rx] = core_cycle + 1;
        rx_epoch[actuator][rx] = epoch_cycle + 1;
        rx_packet[actuator][rx] = -1;
        rx_count[actuator]++;

        // Skip optional packets that did not come
        packet = expect_ptr[actuator];
        while (packet < expect_count[actuator] && packet_optional(actuator, packet) &&
               !packet_matches(actuator, packet, rx)) begin
            packet++;
        end
        if (packet >= expect_count[actuator]) begin
            fail($sformatf("actuator %0d packet %0d not expected: %h %h %h %h", actuator, rx,
                           word_buffer[0], word_buffer[1], word_buffer[2], word_buffer[3]));
            expect_ptr[actuator] = packet;
        end else begin
            if (!packet_matches(actuator, packet, rx)) begin
                fail($sformatf("actuator %0d packet %0d: got %h %h %h, expected %h %h %h", actuator, packet,
                               word_buffer[0], word_buffer[1], word_buffer[2],
                               expect_word(actuator, packet, 0), expect_word(actuator, packet, 1),
                               expect_word(actuator, packet, 2)));
            end
            expect_ptr[actuator]        = packet + 1;
            rx_packet[actuator][rx]     = packet;
        end

        if (word_buffer[0][27:26] != 2'b00 || word_buffer[0][15:9] != '0) begin
            fail($sformatf("actuator %0d packet %0d: reserved bits set in word 0 %h", actuator, rx, word_buffer[0]));
        end
        shaping_check(actuator, rx);
        queue_history_check(actuator, rx);
    endtask

    always @(negedge core_clk) begin
        logic ready_next;

        // Ready policy for the coming edge
        if (ready_lfsr == '0) ready_lfsr = 16'hACE1;
        ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
        case (ready_mode)
            READY_RANDOM: ready_next = ready_lfsr[1:0] != 2'b00;
            default:      ready_next = 1'b1;
        endcase
        if (!files_ready || ready_blocked) ready_next = 1'b0;
        res_ready = ready_next;

        if (!rst_core_n) begin
            word_index = 0;
            link_held  = 0;
        end else begin
            if (link_held && (res_valid !== 1'b1 || {res_last, res_data} !== link_value)) begin
                fail("result link word changed or withdrawn before it was taken");
            end
            // Packets after the run length are drained but not judged
            if (res_valid === 1'b1 && ready_next && !run_over) begin
                if (res_last !== (word_index == 3)) begin
                    fail($sformatf("res_last %b on word %0d of a packet", res_last, word_index));
                end
                word_buffer[word_index] = res_data;
                if (word_index == 3) begin
                    word_index = 0;
                    take_packet();
                end else begin
                    word_index++;
                end
            end else if (res_valid !== 1'b0 && res_valid !== 1'b1 && epoch_cycle > 8) begin
                fail("res_valid unknown");
            end
            link_held  = res_valid === 1'b1 && !ready_next;
            link_value = {res_last, res_data};
        end
    end

    // ------------------------------------------------------------------------
    // Write path monitor
    // ------------------------------------------------------------------------

    logic [9:0] phase_now      [2];
    logic       gate_now       [2];
    int         change_count   [2];
    logic [9:0] change_value   [2][CHANGES];
    logic [9:0] change_before  [2][CHANGES];
    real        change_time    [2][CHANGES];
    int         change_resets  [2][CHANGES];
    int         gate_count     [2];
    longint     gate_open      [2][CHANGES];
    longint     gate_length    [2][CHANGES];

    always @(negedge core_clk) begin
        logic [9:0] phase_pin [2];
        logic       gate_pin  [2];

        phase_pin[0] = wr_phase0;
        phase_pin[1] = wr_phase1;
        gate_pin[0]  = wr_gate0;
        gate_pin[1]  = wr_gate1;

        // axi_clk must stop low while the core is in reset
        core_low_cycles = rst_core_n ? 0 : core_low_cycles + 1;
        if (core_low_cycles > 3 && axi_phase !== 1'b0) begin
            fail("axi_phase toggles during the core reset");
        end

        // It restarts by the fourth core cycle after the reset, and axi_phase
        // then marks every second cycle
        if (!rst_core_n) begin
            axi_running = 0;
        end else if (axi_running) begin
            if (axi_phase !== ~axi_phase_last) fail("axi_phase does not alternate while axi_clk runs");
        end else if (axi_phase === 1'b1) begin
            axi_running = 1;
        end else if (epoch_cycle >= 3) begin
            fail("axi_phase not high by the third core cycle after the core reset");
            axi_running = 1;
        end
        axi_phase_last = axi_phase;

        for (int actuator = 0; actuator < 2; actuator++) begin
            if (rst_core_n && epoch_cycle > 4) begin
                if ($isunknown(phase_pin[actuator]) || $isunknown(gate_pin[actuator])) begin
                    fail($sformatf("wr_phase%0d or wr_gate%0d unknown", actuator, actuator));
                end
                if (phase_pin[actuator] !== phase_now[actuator] && !$isunknown(phase_now[actuator]) &&
                    change_count[actuator] < CHANGES && !run_over) begin
                    change_value[actuator][change_count[actuator]]  = phase_pin[actuator];
                    change_before[actuator][change_count[actuator]] = phase_now[actuator];
                    change_time[actuator][change_count[actuator]]   = $realtime - period_ns / 2.0;
                    change_resets[actuator][change_count[actuator]] = core_resets;
                    change_count[actuator]++;
                end
                if (gate_pin[actuator] === 1'b1 && gate_now[actuator] !== 1'b1 && gate_count[actuator] < CHANGES &&
                    !run_over) begin
                    gate_open[actuator][gate_count[actuator]]   = epoch_cycle;
                    gate_length[actuator][gate_count[actuator]] = -1;
                    gate_count[actuator]++;
                end
                if (gate_pin[actuator] === 1'b0 && gate_now[actuator] === 1'b1 && gate_count[actuator] > 0) begin
                    gate_length[actuator][gate_count[actuator] - 1] = epoch_cycle - gate_open[actuator][gate_count[actuator] - 1];
                end
            end
            phase_now[actuator] = phase_pin[actuator];
            gate_now[actuator]  = gate_pin[actuator];
        end
    end

    // ------------------------------------------------------------------------
    // Shaping and phase cross-check
    // ------------------------------------------------------------------------

    // An independent check of the filter and phase corrector arithmetic, from
    // the received packets alone. A history entry whose packet was not seen is
    // unknown, and every wedge that would read it is skipped.

    logic signed [15:0] hist_te      [2][512];
    logic signed [15:0] hist_re      [2][512];
    bit                 hist_known   [2][512];
    bit                 first_track  [2];
    bit                 oracle_valid [2];
    logic signed [31:0] last_corr    [2];
    int                 last_slot    [2];
    bit                 corr_known   [2];
    int                 shaping_checked = 0;

    task automatic restart_oracle(input int actuator);
        first_track[actuator]  = 1;
        oracle_valid[actuator] = 1;
        last_corr[actuator]    = 0;
        last_slot[actuator]    = -1;
        corr_known[actuator]   = 1;
    endtask

    function automatic logic signed [15:0] sat16(input longint value);
        if (value > 32767)  return 16'sh7FFF;
        if (value < -32768) return 16'sh8000;
        return value[15:0];
    endfunction

    task automatic shaping_check(input int actuator, input int rx);
        logic [31:0]        w0;
        logic [31:0]        w1;
        logic [31:0]        w2;
        int                 half;
        int                 index;
        int                 wedges;
        int                 previous;
        bit                 coast;
        bit                 phase_known;
        bit                 history_known;
        longint             sum_te;
        longint             sum_re;
        logic signed [15:0] te;
        logic signed [15:0] re;
        logic signed [15:0] shaped_te;
        logic signed [15:0] shaped_re;
        logic signed [31:0] corr;
        logic [9:0]         phase;

        w0     = rx_word[actuator][rx][0];
        w1     = rx_word[actuator][rx][1];
        w2     = rx_word[actuator][rx][2];
        half   = int'(w0[8]);
        index  = int'(w0[7:0]);
        wedges = int'(reg_shadow[REG_WEDGES / 4][8:0]);
        coast  = w0[30] || !w0[28];
        te     = w1[31:16];
        re     = w1[15:0];

        if (!oracle_valid[actuator] || wedges < 1 || wedges > 256 || index >= wedges) begin
            if (index >= wedges) fail($sformatf("actuator %0d wedge index %0d beyond WEDGES %0d", actuator, index, wedges));
            return;
        end

        // Wedge slots whose packets were dropped leave unknown entries
        if (last_slot[actuator] >= 0) begin
            for (int slot = (last_slot[actuator] + 1) % (2 * wedges); slot != half * wedges + index;
                 slot = (slot + 1) % (2 * wedges)) begin
                hist_known[actuator][{slot >= wedges, 8'(slot % wedges)}] = 0;
                if (slot % wedges == wedges - 1) first_track[actuator] = 0;
                corr_known[actuator] = 0;
            end
        end
        last_slot[actuator] = half * wedges + index;

        // Shaped errors from the previous track
        history_known = 1;
        sum_te        = 0;
        sum_re        = 0;
        if (!first_track[actuator]) begin
            for (int j = 0; j < 16; j++) begin
                previous      = {~half[0], 8'(((index + j - 8) % wedges + wedges) % wedges)};
                history_known = history_known && hist_known[actuator][previous];
                sum_te       += longint'(coef_shadow[actuator][j]) * longint'(hist_te[actuator][previous]);
                sum_re       += longint'(coef_shadow[actuator][16 + j]) * longint'(hist_re[actuator][previous]);
            end
        end
        if (coast) begin
            shaped_te = 0;
            shaped_re = 0;
            te        = 0;
            re        = 0;
        end else begin
            shaped_te = sat16((sum_te + longint'(coef_shadow[actuator][32]) * longint'(te)) >>> 12);
            shaped_re = sat16((sum_re + longint'(coef_shadow[actuator][33]) * longint'(re)) >>> 12);
        end
        if (coast || history_known) begin
            shaping_checked++;
            if (w2 !== {shaped_te, shaped_re}) begin
                fail($sformatf("actuator %0d wedge %0d half %0d: shaped errors %h, arithmetic gives %h",
                               actuator, index, half, w2, {shaped_te, shaped_re}));
            end
        end
        hist_te[actuator][{half[0], index[7:0]}]    = te;
        hist_re[actuator][{half[0], index[7:0]}]    = re;
        hist_known[actuator][{half[0], index[7:0]}] = 1;

        // Phase code from the shaped error the packet carries
        phase_known = sched_known[actuator][index];
        if (coast) begin
            phase_known = phase_known && corr_known[actuator];
            corr        = last_corr[actuator];
        end else begin
            corr                 = (32'($signed(w2[31:16])) * $signed({24'd0, reg_shadow[REG_PHASE_GAIN / 4][7:0]})) >>> 8;
            last_corr[actuator]  = corr;
            corr_known[actuator] = 1;
        end
        phase = sched_shadow[actuator][index][9:0] + corr[9:0];
        if (phase_known && w0[25:16] !== phase) begin
            fail($sformatf("actuator %0d wedge %0d half %0d: phase code %h, arithmetic gives %h",
                           actuator, index, half, w0[25:16], phase));
        end
        if (index == wedges - 1) first_track[actuator] = 0;
    endtask

    // ------------------------------------------------------------------------
    // Error history read-back
    // ------------------------------------------------------------------------

    // After each packet the entries that the filter wrote for that wedge are
    // read over AXI: the measured errors, or 0 for a coasting wedge.

    localparam int HISTORY_QUEUE = 256;

    bit          history_enable = 0;
    int          history_head   = 0;
    int          history_tail   = 0;
    int          history_checked = 0;
    int          history_actuator [HISTORY_QUEUE];
    int          history_address  [HISTORY_QUEUE];
    logic [31:0] history_te       [HISTORY_QUEUE];
    logic [31:0] history_re       [HISTORY_QUEUE];

    task automatic queue_history_check(input int actuator, input int rx);
        logic [31:0] w0;
        logic [31:0] w1;
        bit          coast;
        int          slot;

        if (!history_enable) return;
        if (history_tail - history_head >= HISTORY_QUEUE) return;
        w0    = rx_word[actuator][rx][0];
        w1    = rx_word[actuator][rx][1];
        coast = w0[30] || !w0[28];
        slot  = history_tail % HISTORY_QUEUE;
        history_actuator[slot] = actuator;
        history_address[slot]  = int'({w0[8], w0[7:0]});
        history_te[slot]       = coast ? 32'd0 : {{16{w1[31]}}, w1[31:16]};
        history_re[slot]       = coast ? 32'd0 : {{16{w1[15]}}, w1[15:0]};
        history_tail++;
    endtask

    task automatic history_reader();
        int          slot;
        logic [15:0] te_address;
        logic [15:0] re_address;
        logic [31:0] data;

        forever begin
            wait (history_tail != history_head || run_over);
            if (run_over) break;
            slot       = history_head % HISTORY_QUEUE;
            te_address = (history_actuator[slot] ? TERR1_BASE : TERR0_BASE) + 16'(4 * history_address[slot]);
            re_address = (history_actuator[slot] ? RERR1_BASE : RERR0_BASE) + 16'(4 * history_address[slot]);
            reg_read(te_address, data);
            if (data !== history_te[slot]) begin
                fail($sformatf("TERR%0d[%0d] holds %h, the wedge wrote %h", history_actuator[slot],
                               history_address[slot], data, history_te[slot]));
            end
            reg_read(re_address, data);
            if (data !== history_re[slot]) begin
                fail($sformatf("RERR%0d[%0d] holds %h, the wedge wrote %h", history_actuator[slot],
                               history_address[slot], data, history_re[slot]));
            end
            history_checked++;
            history_head++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    task automatic apply_config();
        int line;
        line = 0;
        while (line + 1 < CONFIG_LINES && config_mem[line] !== END_MARK) begin
            if ($isunknown(config_mem[line]) || $isunknown(config_mem[line + 1])) begin
                fail($sformatf("config.hex line %0d unreadable", line));
                break;
            end
            reg_write(config_mem[line][15:0], config_mem[line + 1]);
            line += 2;
        end
        for (int actuator = 0; actuator < 2; actuator++) begin
            if (reg_shadow[REG_CTRL / 4][4 + actuator]) restart_oracle(actuator);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset and lane events
    // ------------------------------------------------------------------------

    // Kinds: 1 lane reset, 2 lane disabled, 3 core reset, 4 AXI reset,
    // 5 res_ready low

    task automatic set_lane_enable(input int lane, input bit enable);
        logic [31:0] ctrl;
        ctrl = reg_shadow[REG_CTRL / 4];
        ctrl[lane] = enable;
        reg_write(REG_CTRL, ctrl);
    endtask

    task automatic wait_accepted();
        aw_accepted = 0;
        ar_accepted = 0;
        for (int i = 0; i < 40 && !(aw_accepted && ar_accepted); i++) begin
            @(negedge core_clk);
        end
    endtask

    task automatic core_reset_event(input int number, input int length);
        logic [31:0] window;
        logic [31:0] data;
        logic [1:0]  write_response;
        logic [1:0]  read_response;
        logic [31:0] read_data;
        bit          write_aborted;
        bit          read_aborted;

        // Hold a write after its address and a read before its data
        window      = reg_shadow[REG_WINDOW / 4];
        hold_wdata  = 1;
        hold_rready = 1;
        fork
            axi_write(REG_WINDOW, window, 4'hF, 0, 0, write_response, write_aborted);
            axi_read(REG_ID, 0, read_data, read_response, read_aborted);
        join_none
        wait_accepted();

        // Alternate the axi_clk phase at which the reset lands
        number = core_events++;
        do @(negedge core_clk); while (axi_phase !== 1'(number % 2));
        rst_core_n = 1'b0;
        core_resets++;
        wait_rclk(0, length);
        @(negedge core_clk);
        rst_core_n = 1'b1;
        for (int actuator = 0; actuator < 2; actuator++) begin
            if (reg_shadow[REG_CTRL / 4][4 + actuator]) restart_oracle(actuator);
        end
        reg_shadow[REG_STICKY / 4] = '0;

        // Both transfers finish in the first axi_clk cycles after the reset
        hold_wdata  = 0;
        hold_rready = 0;
        wait (!write_busy && !read_busy);
        if (write_aborted || write_response !== RESP_OKAY) begin
            fail($sformatf("write across core reset %0d: response %b", number, write_response));
        end
        if (read_aborted || read_response !== RESP_OKAY || read_data !== ID_VALUE) begin
            fail($sformatf("read across core reset %0d: %h response %b", number, read_data, read_response));
        end

        // Counters cleared, configuration kept
        reg_read(REG_EB_ERRORS, data);
        if (data[15:0] !== 16'd0) fail($sformatf("EB_ERRORS %h after core reset %0d", data, number));
        reg_read(REG_DROP_COUNT, data);
        if (data[15:0] !== 16'd0) fail($sformatf("DROP_COUNT %h after core reset %0d", data, number));
        reg_read(REG_MISS_COUNT, data);
        if (data !== 32'd0) fail($sformatf("MISS_COUNT %h after core reset %0d", data, number));
        reg_read(REG_STICKY, data);
        if (data[7:0] !== 8'd0 || data[15:14] !== 2'd0) begin
            fail($sformatf("STICKY %h after core reset %0d", data, number));
        end
        reg_read(REG_TIMEBASE, data);
        if (data > 32'd400) fail($sformatf("TIMEBASE %0d soon after core reset %0d", data, number));
        check_read(REG_CTRL, reg_shadow[REG_CTRL / 4], 32'hFFFF_FFFF, "CTRL kept over core reset");
        check_read(REG_WINDOW, window, 32'hFFFF_FFFF, "WINDOW kept over core reset");
        check_read(FILT0_BASE + 16'h80, 32'(coef_shadow[0][32]) & 32'hFFFF, 32'h0000_FFFF, "FILT0_GT kept over core reset");
    endtask

    task automatic axi_reset_event(input int number, input int length);
        logic [1:0]  write_response;
        logic [1:0]  read_response;
        logic [31:0] read_data;
        bit          write_aborted;
        bit          read_aborted;
        logic [31:0] data;

        // Transfers in flight are lost with the reset
        hold_bready = 1;
        hold_rready = 1;
        fork
            axi_write(REG_WINDOW, reg_shadow[REG_WINDOW / 4], 4'hF, 0, 0, write_response, write_aborted);
            axi_read(REG_ID, 0, read_data, read_response, read_aborted);
        join_none
        wait_accepted();
        number = axi_events++;
        do @(negedge core_clk); while (axi_phase !== 1'(number % 2));
        rst_axi_n = 1'b0;
        axi_resets++;
        wait (!write_busy && !read_busy);
        hold_bready = 0;
        hold_rready = 0;
        if (!write_aborted || !read_aborted) fail("transfer in flight survived the AXI reset");
        reset_shadow();
        for (int actuator = 0; actuator < 2; actuator++) oracle_valid[actuator] = 0;

        // A read presented during the reset is taken once it ends
        fork
            begin
                wait_rclk(0, length);
                @(negedge core_clk);
                rst_axi_n = 1'b1;
            end
            check_read(REG_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after AXI reset");
        join
        check_read(REG_WINDOW, 32'h0100_0010, 32'hFFFF_FFFF, "WINDOW after AXI reset");
        check_read(REG_SYNC_CFG, 32'h0000_0C10, 32'hFFFF_FFFF, "SYNC_CFG after AXI reset");
        check_read(REG_WEDGES, 32'h0000_0100, 32'hFFFF_FFFF, "WEDGES after AXI reset");
        check_read(FILT0_BASE + 16'h80, 32'd0, 32'hFFFF_FFFF, "FILT0_GT after AXI reset");
        reg_read(REG_ID, data);
        if (data !== ID_VALUE) fail($sformatf("ID %h after AXI reset", data));
    endtask

    task automatic run_event(input int number);
        int kind;
        int lane;
        int start;
        int length;

        kind   = int'(events_mem[4 * number]);
        lane   = int'(events_mem[4 * number + 1]);
        start  = int'(events_mem[4 * number + 2]);
        length = int'(events_mem[4 * number + 3]);
        if (lane < 0 || lane > 3 || length < 1 || kind < 1 || kind > 6) begin
            fail($sformatf("events.hex entry %0d unreadable", number));
            return;
        end
        // Poll just after each edge of the lane, once its driver has counted the line
        do begin
            wait_rclk(lane, 1);
            #(EVENT_POLL_NS);
        end while (lane_line[lane] < start);

        case (kind)
            1: begin
                #(LANE_DRIVE_NS - EVENT_POLL_NS);
                rst_rclk_n[lane] = 1'b0;
                wait_rclk(lane, length);
                #(LANE_DRIVE_NS);
                rst_rclk_n[lane] = 1'b1;
            end
            2: begin
                set_lane_enable(lane, 0);
                wait_rclk(lane, length);
                set_lane_enable(lane, 1);
            end
            3: core_reset_event(number, length);
            4: axi_reset_event(number, length);
            5: begin
                ready_blocked = 1;
                wait_rclk(lane, length);
                ready_blocked = 0;
            end
            6: act_disable_event(lane, start, length);
            default: ;
        endcase
    endtask

    task automatic launch_event(input int number);
        fork
            run_event(number);
        join_none
    endtask

    // ------------------------------------------------------------------------
    // Actuator disable
    // ------------------------------------------------------------------------

    // Kind 6 clears ACT_ENABLE[lane / 2] at the line and sets it again at line
    // + length. From 4 core cycles after the clear is written until the set
    // starts, wr_gate must stay low, wr_phase must hold and MISS_COUNT must
    // not move. The slot in flight at the clear is optional in the case files.

    bit         act_off        [2];
    bit         act_off_failed [2];
    logic [9:0] act_off_phase  [2];
    int         act_off_count  = 0;

    function automatic bit act_events();
        for (int number = 0; number < event_count; number++) begin
            if (events_mem[4 * number] == 32'd6) return 1;
        end
        return 0;
    endfunction

    task automatic act_disable_event(input int lane, input int start, input int length);
        int          actuator;
        logic [31:0] ctrl;
        logic [31:0] misses_before;
        logic [31:0] misses_after;

        actuator = lane / 2;
        ctrl = reg_shadow[REG_CTRL / 4];
        ctrl[4 + actuator] = 1'b0;
        reg_write(REG_CTRL, ctrl);
        $display("bench: ACT_ENABLE[%0d] cleared by cycle %0d, last wr_phase%0d change in cycle %0d", actuator,
                 epoch_cycle, actuator, resolve_count[actuator] ? resolve_epoch[actuator][resolve_count[actuator] - 1] : 0);
        wait_core(4);
        act_off_phase[actuator]  = actuator ? wr_phase1 : wr_phase0;
        act_off_failed[actuator] = 0;
        act_off[actuator]        = 1;
        act_off_count++;
        reg_read(REG_MISS_COUNT, misses_before);

        do begin
            wait_rclk(lane, 1);
            #(EVENT_POLL_NS);
        end while (lane_line[lane] < start + length);
        act_off[actuator] = 0;
        ctrl = reg_shadow[REG_CTRL / 4];
        ctrl[4 + actuator] = 1'b1;
        reg_write(REG_CTRL, ctrl);

        // A restarted actuator is unlocked, so no miss can come this soon
        reg_read(REG_MISS_COUNT, misses_after);
        if (misses_after[16 * actuator +: 16] !== misses_before[16 * actuator +: 16]) begin
            fail($sformatf("MISS_COUNT of actuator %0d went from %0d to %0d while it was disabled", actuator,
                           misses_before[16 * actuator +: 16], misses_after[16 * actuator +: 16]));
        end

        // Packets of the old run still in the link are checked against the old state
        wait (!ready_blocked);
        wait_core(16);
        restart_oracle(actuator);
    endtask

    // A restart gives wedge 0 the same code each time and an abandoned slot
    // leaves the code, so codes repeat. Every wr_phase change must instead go
    // to the code of the next received packet that carries a new code.
    task automatic check_phase_received(input int actuator);
        logic [9:0] current;
        int         change;

        current = 10'd0;
        change  = 0;
        if (core_cycle >= TRACE_CYCLES) fail("run longer than the wr_phase trace");
        for (int rx = 0; rx < rx_count[actuator]; rx++) begin
            logic [9:0] code;
            code = rx_word[actuator][rx][0][25:16];
            if (code == current) continue;
            if (change >= resolve_count[actuator] || resolve_code[actuator][change] !== code) begin
                fail($sformatf("actuator %0d packet %0d with code %h: wr_phase%0d change %0d is %h", actuator, rx,
                               code, actuator, change, change < resolve_count[actuator] ?
                               resolve_code[actuator][change] : 10'h0));
                return;
            end
            current = code;
            change++;
        end
        for (; change < resolve_count[actuator]; change++) begin
            if (resolve_epoch[actuator][change] + 64 < run_end_epoch) begin
                fail($sformatf("wr_phase%0d changed to %h in cycle %0d with no packet", actuator,
                               resolve_code[actuator][change], resolve_epoch[actuator][change]));
                return;
            end
        end
    endtask

    always @(negedge core_clk) begin
        logic [9:0] phase_pin [2];
        logic       gate_pin  [2];

        phase_pin[0] = wr_phase0;
        phase_pin[1] = wr_phase1;
        gate_pin[0]  = wr_gate0;
        gate_pin[1]  = wr_gate1;
        for (int actuator = 0; actuator < 2; actuator++) begin
            if (act_off[actuator] && !act_off_failed[actuator] &&
                (gate_pin[actuator] !== 1'b0 || phase_pin[actuator] !== act_off_phase[actuator])) begin
                fail($sformatf("actuator %0d disabled: wr_gate %b, wr_phase %h after %h", actuator,
                               gate_pin[actuator], phase_pin[actuator], act_off_phase[actuator]));
                act_off_failed[actuator] = 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write gate rule
    // ------------------------------------------------------------------------

    // In the gate runs every wedge slot changes wr_phase, so change n is the
    // resolution of packet n. The expected gate of each wedge is rebuilt from
    // its stamp, its schedule word and the next resolution, and compared with
    // wr_gate in every cycle up to the last resolution. Where a resolution
    // opens or cuts a gate, the gate may follow one cycle late.

    localparam int TRACE_CYCLES = 32768;

    bit         gate_trace    [2][TRACE_CYCLES];
    longint     resolve_epoch [2][PACKETS];
    logic [9:0] resolve_code  [2][PACKETS];
    int         resolve_count [2];
    logic [9:0] trace_phase   [2];

    function automatic bit gate_rule_run();
        return test_name.substr(0, 4) == "gate_";
    endfunction

    always @(negedge core_clk) begin
        logic [9:0] phase_pin [2];

        phase_pin[0] = wr_phase0;
        phase_pin[1] = wr_phase1;
        if (!files_ready || !rst_core_n) begin
            resolve_count = '{0, 0};
            trace_phase   = '{10'd0, 10'd0};
        end else if (epoch_cycle < TRACE_CYCLES && !run_over) begin
            gate_trace[0][epoch_cycle] = wr_gate0 === 1'b1;
            gate_trace[1][epoch_cycle] = wr_gate1 === 1'b1;
            for (int actuator = 0; actuator < 2; actuator++) begin
                if (epoch_cycle > 4 && phase_pin[actuator] !== trace_phase[actuator] &&
                    resolve_count[actuator] < PACKETS) begin
                    resolve_epoch[actuator][resolve_count[actuator]] = epoch_cycle;
                    resolve_code[actuator][resolve_count[actuator]]  = phase_pin[actuator];
                    resolve_count[actuator]++;
                end
                trace_phase[actuator] = phase_pin[actuator];
            end
        end
    end

    task automatic check_gate_rule(input int actuator);
        byte    expected [TRACE_CYCLES];
        int     count;
        int     opened;
        int     wrong;
        longint offset;
        bit     offset_set;

        count = rx_count[actuator] < resolve_count[actuator] ? rx_count[actuator] : resolve_count[actuator];
        if (count < 4) begin
            fail($sformatf("gate rule: actuator %0d has %0d resolutions", actuator, count));
            return;
        end
        for (int i = 0; i < count; i++) begin
            if (resolve_code[actuator][i] !== rx_word[actuator][i][0][25:16]) begin
                fail($sformatf("gate rule: wr_phase%0d change %0d to %h, packet %0d has code %h", actuator, i,
                               resolve_code[actuator][i], i, rx_word[actuator][i][0][25:16]));
                return;
            end
        end

        // Offset of the stamp timebase, from the first gate due well inside its slot
        offset     = 0;
        offset_set = 0;
        for (int i = 0; i + 1 < count && !offset_set; i++) begin
            logic [31:0] schedule;
            longint      due;
            schedule = sched_shadow[actuator][rx_word[actuator][i][0][7:0]];
            due      = longint'(rx_word[actuator][i][3]) + longint'(schedule[25:16]);
            if (!schedule[15] || schedule[31:26] == 0) continue;
            if (due < resolve_epoch[actuator][i] + 16 || due + 16 > resolve_epoch[actuator][i + 1]) continue;
            for (longint c = due - 8; c <= due + 8 && c > 0 && c < TRACE_CYCLES; c++) begin
                if (gate_trace[actuator][c] && !gate_trace[actuator][c - 1]) begin
                    offset     = c - due;
                    offset_set = 1;
                    break;
                end
            end
        end

        // Expected gate, 2 where either level is allowed
        for (longint c = resolve_epoch[actuator][0]; c < resolve_epoch[actuator][count - 1]; c++) expected[c] = 0;
        opened = 0;
        for (int i = 0; i + 1 < count; i++) begin
            logic [31:0] schedule;
            longint      resolved;
            longint      following;
            longint      open;
            longint      close;
            schedule  = sched_shadow[actuator][rx_word[actuator][i][0][7:0]];
            resolved  = resolve_epoch[actuator][i];
            following = resolve_epoch[actuator][i + 1];
            if (!sched_known[actuator][rx_word[actuator][i][0][7:0]]) begin
                fail($sformatf("gate rule: schedule word %0d not written", rx_word[actuator][i][0][7:0]));
                return;
            end
            if (!schedule[15] || schedule[31:26] == 0) continue;
            open  = longint'(rx_word[actuator][i][3]) + longint'(schedule[25:16]) + offset;
            if (open < resolved) open = resolved;
            if (open >= following) continue;
            close = open + 8 * longint'(schedule[31:26]);
            if (close > following) close = following;
            for (longint c = open; c < close; c++) expected[c] = 1;
            if (open == resolved) expected[open] = 2;
            if (close == following) expected[close] = 2;
            opened++;
        end

        wrong = 0;
        for (longint c = resolve_epoch[actuator][0]; c < resolve_epoch[actuator][count - 1]; c++) begin
            if (expected[c] != 2 && byte'(gate_trace[actuator][c]) != expected[c]) begin
                int wedge;
                wedge = 0;
                while (wedge + 1 < count && resolve_epoch[actuator][wedge + 1] <= c) wedge++;
                wrong++;
                if (wrong <= 8) begin
                    fail($sformatf("gate rule: wr_gate%0d %0d in cycle %0d, %0d cycles after wedge %0d resolved",
                                   actuator, gate_trace[actuator][c], c, c - resolve_epoch[actuator][wedge],
                                   rx_word[actuator][wedge][0][7:0]));
                end
            end
        end
        $display("bench: actuator %0d gate rule, %0d slots, %0d gates expected, %0d cycles wrong, offset %0d%0s",
                 actuator, count, opened, wrong, offset, offset_set ? "" : ", assumed");
    endtask

    // ------------------------------------------------------------------------
    // Run-specific work
    // ------------------------------------------------------------------------

    function automatic logic [15:0] coef_pattern(input int actuator, input int index);
        return 16'(32'h8001 + 997 * index + 131 * actuator);
    endfunction

    task automatic register_checks();
        logic [15:0] rw_address [11];
        logic [31:0] patterns   [3];
        logic [15:0] unmapped   [10];
        logic [31:0] data;
        logic [31:0] saved;
        logic [1:0]  response;
        bit          aborted;

        // Reset values
        check_read(REG_ID,            ID_VALUE,      32'hFFFF_FFFF, "ID");
        check_read(REG_CTRL,          32'd0,         32'hFFFF_FFFF, "CTRL reset");
        check_read(REG_STICKY,        32'd0,         32'hFFFF_FFFF, "STICKY reset");
        check_read(REG_EB_ERRORS,     32'd0,         32'hFFFF_FFFF, "EB_ERRORS reset");
        check_read(REG_SYNC_PATTERN,  32'd0,         32'hFFFF_FFFF, "SYNC_PATTERN reset");
        check_read(REG_SYNC_CFG,      32'h0000_0C10, 32'hFFFF_FFFF, "SYNC_CFG reset");
        check_read(REG_BURST_OFFSET,  32'd0,         32'hFFFF_FFFF, "BURST_OFFSET reset");
        check_read(REG_WEDGE_SAMPLES, 32'd0,         32'hFFFF_FFFF, "WEDGE_SAMPLES reset");
        check_read(REG_WEDGE_CYCLES,  32'd0,         32'hFFFF_FFFF, "WEDGE_CYCLES reset");
        check_read(REG_WINDOW,        32'h0100_0010, 32'hFFFF_FFFF, "WINDOW reset");
        check_read(REG_WEDGES,        32'h0000_0100, 32'hFFFF_FFFF, "WEDGES reset");
        check_read(REG_AMP_MIN,       32'd0,         32'hFFFF_FFFF, "AMP_MIN reset");
        check_read(REG_PHASE_GAIN,    32'd0,         32'hFFFF_FFFF, "PHASE_GAIN reset");
        check_read(REG_DESKEW,        32'd0,         32'hFFFF_FFFF, "DESKEW reset");
        check_read(REG_DROP_COUNT,    32'd0,         32'hFFFF_FFFF, "DROP_COUNT reset");
        check_read(REG_ACT0_STATUS,   32'h400,        32'hFFFF_FFFF, "ACT0_STATUS reset");
        check_read(REG_ACT1_STATUS,   32'h400,        32'hFFFF_FFFF, "ACT1_STATUS reset");
        check_read(REG_MISS_COUNT,    32'd0,         32'hFFFF_FFFF, "MISS_COUNT reset");
        for (int index = 0; index < 34; index++) begin
            check_read(FILT0_BASE + 16'(4 * index), 32'd0, 32'hFFFF_FFFF, $sformatf("FILT0 coefficient %0d reset", index));
            check_read(FILT1_BASE + 16'(4 * index), 32'd0, 32'hFFFF_FFFF, $sformatf("FILT1 coefficient %0d reset", index));
        end

        // Timebase runs
        reg_read(REG_TIMEBASE, saved);
        reg_read(REG_TIMEBASE, data);
        if (!(data > saved && data - saved < 64)) fail($sformatf("TIMEBASE %0d then %0d", saved, data));

        // Write and read back every configuration register
        rw_address = '{REG_CTRL, REG_SYNC_PATTERN, REG_SYNC_CFG, REG_BURST_OFFSET, REG_WEDGE_SAMPLES,
                       REG_WEDGE_CYCLES, REG_WINDOW, REG_WEDGES, REG_AMP_MIN, REG_PHASE_GAIN, REG_DESKEW};
        patterns   = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
        foreach (rw_address[i]) begin
            saved = reg_shadow[rw_address[i] / 4];
            foreach (patterns[p]) begin
                // WEDGES holds 1 to 256 only
                data = rw_address[i] == REG_WEDGES ? 32'h0000_0040 + 32'(p) : patterns[p];
                if (rw_address[i] == REG_CTRL) data = data & 32'h0000_000F;
                reg_write(rw_address[i], data);
                check_read(rw_address[i], data & reg_mask(rw_address[i]), 32'hFFFF_FFFF,
                           $sformatf("register %h write %h", rw_address[i], data));
            end
            reg_write(rw_address[i], saved);
        end

        // Read-only registers ignore writes
        axi_write(REG_ID, 32'h1234_5678, 4'hF, 0, 0, response, aborted);
        if (response !== RESP_OKAY) fail($sformatf("write to read-only %h: response %b", REG_ID, response));
        check_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
        axi_write(REG_DROP_COUNT, 32'hFFFF_FFFF, 4'hF, 0, 0, response, aborted);
        if (response !== RESP_OKAY) fail($sformatf("write to read-only %h: response %b", REG_DROP_COUNT, response));
        check_read(REG_DROP_COUNT, 32'd0, 32'hFFFF_FFFF, "DROP_COUNT after a write");
        axi_write(REG_EB_ERRORS, 32'hFFFF_FFFF, 4'hF, 0, 0, response, aborted);
        if (response !== RESP_OKAY) fail($sformatf("write to read-only %h: response %b", REG_EB_ERRORS, response));
        check_read(REG_EB_ERRORS, 32'd0, 32'hFFFF_FFFF, "EB_ERRORS after a write");
        axi_write(REG_MISS_COUNT, 32'hFFFF_FFFF, 4'hF, 0, 0, response, aborted);
        if (response !== RESP_OKAY) fail($sformatf("write to read-only %h: response %b", REG_MISS_COUNT, response));
        check_read(REG_MISS_COUNT, 32'd0, 32'hFFFF_FFFF, "MISS_COUNT after a write");

        // W1C never sets a bit
        reg_write(REG_STICKY, 32'hFFFF_FFFF);
        check_read(REG_STICKY, 32'd0, 32'hFFFF_FFFF, "STICKY after writing ones");

        // Address before data, data before address
        axi_write(REG_PHASE_GAIN, 32'h0000_0033, 4'hF, 3, 0, response, aborted);
        if (response !== RESP_OKAY) fail("write with data three cycles after the address");
        check_read(REG_PHASE_GAIN, 32'h33, 32'hFFFF_FFFF, "PHASE_GAIN written address first");
        axi_write(REG_PHASE_GAIN, 32'h0000_00C4, 4'hF, -3, 0, response, aborted);
        if (response !== RESP_OKAY) fail("write with the address three cycles after the data");
        check_read(REG_PHASE_GAIN, 32'hC4, 32'hFFFF_FFFF, "PHASE_GAIN written data first");

        // Back-pressure on B and R
        axi_write(REG_AMP_MIN, 32'h0000_1357, 4'hF, 0, 5, response, aborted);
        if (response !== RESP_OKAY) fail("write with BREADY held low");
        axi_read(REG_AMP_MIN, 6, data, response, aborted);
        if (response !== RESP_OKAY || data !== 32'h1357) fail($sformatf("read with RREADY held low: %h", data));
        reg_write(REG_PHASE_GAIN, 32'd0);
        reg_write(REG_AMP_MIN, 32'd0);

        // Unmapped addresses
        unmapped = '{16'h004C, 16'h0050, 16'h00FC, 16'h0188, 16'h01FC, 16'h0288, 16'h0300, 16'h0FFC,
                     16'h3800, 16'hFFFC};
        foreach (unmapped[i]) begin
            axi_read(unmapped[i], 0, data, response, aborted);
            if (response !== RESP_SLVERR || data !== 32'd0) begin
                fail($sformatf("read of unmapped %h: %h response %b", unmapped[i], data, response));
            end
            axi_write(unmapped[i], 32'hDEAD_BEEF, 4'hF, 0, 0, response, aborted);
            if (response !== RESP_SLVERR) begin
                fail($sformatf("write to unmapped %h: response %b", unmapped[i], response));
            end
        end

        // Coefficients, 16 bits each
        for (int actuator = 0; actuator < 2; actuator++) begin
            for (int index = 0; index < 34; index++) begin
                reg_write((actuator ? FILT1_BASE : FILT0_BASE) + 16'(4 * index),
                          32'hC0DE_0000 | 32'(coef_pattern(actuator, index)));
            end
            for (int index = 0; index < 34; index++) begin
                check_read((actuator ? FILT1_BASE : FILT0_BASE) + 16'(4 * index),
                           32'(coef_pattern(actuator, index)), 32'hFFFF_FFFF,
                           $sformatf("FILT%0d coefficient %0d", actuator, index));
            end
            for (int index = 0; index < 34; index++) begin
                reg_write((actuator ? FILT1_BASE : FILT0_BASE) + 16'(4 * index), 32'd0);
            end
        end

        // One word of every SRAM window, with byte strobes
        for (int window = 0; window < 6; window++) begin
            logic [15:0] address;
            address = TERR0_BASE + 16'(2048 * window) + 16'h07FC;
            if (window == 4) address = SCHED0_BASE + 16'h03FC;
            if (window == 5) address = SCHED1_BASE + 16'h03FC;
            axi_write(address, 32'h1122_3344, 4'hF, 0, 0, response, aborted);
            if (response !== RESP_OKAY) fail($sformatf("SRAM write at %h: response %b", address, response));
            axi_write(address, 32'hAABB_CCDD, 4'b0101, 0, 0, response, aborted);
            check_read(address, 32'h11BB_33DD, 32'hFFFF_FFFF, $sformatf("SRAM byte strobes at %h", address));
        end
    endtask

    // SRAM windows under traffic: words the datapath never touches are written
    // and read back, and each wedge's own history entries are written with the
    // value the model says the datapath writes, so either order leaves one value.
    task automatic sram_traffic();
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] value;
        int          wedges;
        int          round;

        wedges = int'(reg_shadow[REG_WEDGES / 4][8:0]);
        round  = 0;
        while (!run_over) begin
            for (int window = 0; window < 6 && !run_over; window++) begin
                int word;
                int depth;
                depth = window < 4 ? 512 : 256;
                word  = wedges + (round * 37 + window * 11) % (256 - wedges);
                if (window < 4) word = word + 256 * (round % 2);
                if (word >= depth) continue;
                address = (window < 4 ? TERR0_BASE + 16'(2048 * window) : (window == 4 ? SCHED0_BASE : SCHED1_BASE))
                          + 16'(4 * word);
                value   = {16'(round), 4'(window), 12'(word)};
                reg_write(address, value);
                check_read(address, value, 32'hFFFF_FFFF, $sformatf("SRAM word %h under traffic", address));
            end
            for (int actuator = 0; actuator < 2 && !run_over; actuator++) begin
                int packet;
                packet = rx_count[actuator] < expect_count[actuator] ? expect_ptr[actuator] : -1;
                if (packet >= 0 && packet < expect_count[actuator] && !packet_optional(actuator, packet)) begin
                    logic [31:0] w0;
                    logic [31:0] w1;
                    w0 = expect_word(actuator, packet, 0);
                    w1 = expect_word(actuator, packet, 1);
                    if (!w0[30] && w0[28]) begin
                        address = (actuator ? TERR1_BASE : TERR0_BASE) + 16'(4 * int'({w0[8], w0[7:0]}));
                        reg_write(address, {{16{w1[31]}}, w1[31:16]});
                        address = (actuator ? RERR1_BASE : RERR0_BASE) + 16'(4 * int'({w0[8], w0[7:0]}));
                        reg_write(address, {{16{w1[15]}}, w1[15:0]});
                    end
                end
            end
            for (int index = 0; index < wedges && index < 256 && !run_over; index += 5) begin
                if (sched_known[round % 2][index]) begin
                    check_read((round % 2 ? SCHED1_BASE : SCHED0_BASE) + 16'(4 * index), sched_shadow[round % 2][index],
                               32'hFFFF_FFFF, $sformatf("SCHED%0d[%0d] under traffic", round % 2, index));
                end
            end
            round++;
        end
    endtask

    task automatic timebase_watch();
        logic [31:0] saved;
        logic [31:0] data;
        int          epoch;
        saved = 0;
        epoch  = core_resets;
        while (!run_over) begin
            wait_core(97);
            reg_read(REG_TIMEBASE, data);
            if (epoch == core_resets && data <= saved) fail($sformatf("TIMEBASE %0d after %0d", data, saved));
            saved = data;
            epoch  = core_resets;
        end
    endtask

    // ------------------------------------------------------------------------
    // Core reset at an AXI edge
    // ------------------------------------------------------------------------

    // Each entry of edge_resets.hex presents a transfer for the next axi_clk
    // edge and pulls rst_core_n low the given time before that edge, after the
    // master has sampled the ready outputs. Transfers: 0 read of ID, 1 write
    // of WINDOW, 2 both, 3 a write and a read of schedule words.

    localparam logic [15:0] EDGE_SRAM_WRITE = SCHED0_BASE + 16'h0320;
    localparam logic [15:0] EDGE_SRAM_READ  = SCHED0_BASE + 16'h0324;
    localparam logic [31:0] EDGE_SRAM_WORD  = 32'h3C5A_96E1;

    bit edge_sweep_done = 0;

    task automatic edge_reset_event(input int number);
        int          transfer;
        real         before_ns;
        real         low_ns;
        logic [31:0] window;
        logic [31:0] read_data;
        logic [1:0]  read_response;
        logic [1:0]  write_response;
        bit          read_aborted;
        bit          write_aborted;

        transfer  = int'(edge_reset_mem[3 * number]);
        before_ns = real'(edge_reset_mem[3 * number + 1]) / 1000.0;
        low_ns    = real'(edge_reset_mem[3 * number + 2]) / 1000.0;
        if (transfer > 3 || before_ns <= 0.0 || before_ns >= period_ns || low_ns < 4.0 * period_ns) begin
            fail($sformatf("edge_resets.hex entry %0d unreadable", number));
            return;
        end
        window         = {16'(160 + number), 16'(16 + number % 8)};
        read_response  = 'x;
        write_response = 'x;
        read_aborted   = 0;
        write_aborted  = 0;

        fork
            if (transfer == 0 || transfer == 2) axi_read(REG_ID, 0, read_data, read_response, read_aborted);
            if (transfer == 1 || transfer == 2) begin
                axi_write(REG_WINDOW, window, 4'hF, 0, 0, write_response, write_aborted);
            end
            if (transfer == 3) begin
                axi_write(EDGE_SRAM_WRITE, {16'(number), 16'hA5C3}, 4'hF, 0, 0, write_response, write_aborted);
            end
            if (transfer == 3) axi_read(EDGE_SRAM_READ, 0, read_data, read_response, read_aborted);
            begin
                // Valids rise 1 ns after an axi_clk edge, and the next edge
                // follows two core cycles later
                wait (s_axi_arvalid === 1'b1 || s_axi_awvalid === 1'b1);
                #(2.0 * period_ns - AXI_DRIVE_NS - before_ns);
                rst_core_n = 1'b0;
                core_resets++;
                #(low_ns);
                rst_core_n = 1'b1;
                reg_shadow[REG_STICKY / 4] = '0;
            end
        join

        if ((transfer == 0 || transfer == 2) &&
            (read_aborted || read_response !== RESP_OKAY || read_data !== ID_VALUE)) begin
            fail($sformatf("read of ID %0.1f ns before the edge of core reset %0d: %h response %b", before_ns,
                           number, read_data, read_response));
        end
        if (transfer == 1 || transfer == 2) begin
            if (write_aborted || write_response !== RESP_OKAY) begin
                fail($sformatf("write of WINDOW %0.1f ns before the edge of core reset %0d: response %b",
                               before_ns, number, write_response));
            end
            check_read(REG_WINDOW, window, 32'hFFFF_FFFF, $sformatf("WINDOW written across core reset %0d", number));
        end

        // A pending SRAM-window transfer may end with SLVERR and data 0
        if (transfer == 3) begin
            if (write_aborted || !(write_response inside {RESP_OKAY, RESP_SLVERR})) begin
                fail($sformatf("SRAM write %0.1f ns before the edge of core reset %0d: response %b", before_ns,
                               number, write_response));
            end
            if (read_aborted || !(read_response === RESP_OKAY && read_data === EDGE_SRAM_WORD ||
                                  read_response === RESP_SLVERR && read_data === 32'd0)) begin
                fail($sformatf("SRAM read %0.1f ns before the edge of core reset %0d: %h response %b", before_ns,
                               number, read_data, read_response));
            end
        end
    endtask

    task automatic edge_reset_sweep();
        reg_write(EDGE_SRAM_READ, EDGE_SRAM_WORD);
        axi_watch = 1;
        for (int number = 0; number < edge_reset_count && !run_over; number++) begin
            edge_reset_event(number);
            wait_core(6);
        end
        axi_watch       = 0;
        edge_sweep_done = !run_over;
    endtask

    // The AXI outputs are timed on axi_clk, so they may change only just after
    // an axi_clk edge. They are sampled 0.1 ns after every falling core_clk
    // edge and 0.1 ns before the next rising edge, and must hold from the first
    // sample after one axi_clk edge to the last sample before the next.
    localparam real AXI_HOLD_NS = 0.1;

    bit          axi_watch      = 0;
    bit          axi_held_known = 0;
    logic [40:0] axi_held;

    task automatic axi_hold_sample(input string where);
        logic [40:0] outputs;
        outputs = axi_outputs();
        if (!axi_watch || !rst_axi_n) begin
            axi_held_known = 0;
        end else if (!axi_held_known) begin
            axi_held       = outputs;
            axi_held_known = 1;
        end else if (outputs !== axi_held) begin
            fail($sformatf("AXI outputs changed %s, away from an axi_clk edge (ready %b to %b, valid %b to %b)", where,
                           {axi_held[40:39], axi_held[35]}, {outputs[40:39], outputs[35]},
                           {axi_held[38], axi_held[34]}, {outputs[38], outputs[34]}));
            axi_held = outputs;
        end
    endtask

    always @(negedge core_clk) begin
        bit edge_next;
        edge_next = axi_phase === 1'b1;
        #(AXI_HOLD_NS);
        axi_hold_sample("after a falling core_clk edge");
        #(period_ns / 2.0 - 2.0 * AXI_HOLD_NS);
        axi_hold_sample("before a rising core_clk edge");
        if (edge_next) axi_held_known = 0;
    end

    // ------------------------------------------------------------------------
    // Open outcomes and the timing-error bound
    // ------------------------------------------------------------------------

    // Consecutive choice packets with one index and half are the outcomes the
    // design may give one slot, and one of them must arrive.
    task automatic check_choices(input int actuator);
        int          packet;
        int          first;
        bit          arrived;
        logic [31:0] w0;
        logic [31:0] w0_first;

        packet = 0;
        while (packet < expect_count[actuator]) begin
            if (!packet_choice(actuator, packet)) begin
                packet++;
                continue;
            end
            first    = packet;
            w0_first = expect_word(actuator, first, 0);
            arrived  = 0;
            do begin
                for (int rx = 0; rx < rx_count[actuator]; rx++) begin
                    if (rx_packet[actuator][rx] == packet) arrived = 1;
                end
                packet++;
                w0 = expect_word(actuator, packet, 0);
            end while (packet < expect_count[actuator] && packet_choice(actuator, packet) && w0[8:0] == w0_first[8:0]);
            if (!arrived) begin
                fail($sformatf("actuator %0d wedge %0d half %0d: none of packets %0d to %0d arrived", actuator,
                               w0_first[7:0], w0_first[8], first, packet - 1));
            end
        end
    endtask

    // Wedges in place with equal burst phases give timing errors near 0, so
    // a valid te beyond the bound was measured against a stale reference.
    task automatic check_te_limit();
        int largest;
        int checked;

        if ($isunknown(te_limit_mem[0])) begin
            fail("te_limit.hex unreadable");
            return;
        end
        largest = 0;
        checked = 0;
        for (int actuator = 0; actuator < 2; actuator++) begin
            for (int rx = 0; rx < rx_count[actuator]; rx++) begin
                logic [31:0] w0;
                int          te;
                w0 = rx_word[actuator][rx][0];
                te = int'($signed(rx_word[actuator][rx][1][31:16]));
                if (!w0[29] || w0[30]) continue;
                if (te < 0) te = -te;
                if (te > largest) largest = te;
                checked++;
                if (te > int'(te_limit_mem[0])) begin
                    fail($sformatf("actuator %0d wedge %0d: valid te %0d, beyond %0d for wedges in place", actuator,
                                   w0[7:0], $signed(rx_word[actuator][rx][1][31:16]), te_limit_mem[0]));
                end
            end
        end
        if (checked < 4) fail($sformatf("only %0d valid timing errors to bound", checked));
        $display("FIGURE te_largest %0d", largest);
    endtask

    task automatic reset_case_checks();
        for (int actuator = 0; actuator < 2; actuator++) check_choices(actuator);
        if (have_te_limit) check_te_limit();
        if (edge_reset_count > 0 && !edge_sweep_done) fail("core resets at AXI edges not finished by the run length");
    endtask

    // ------------------------------------------------------------------------
    // End-of-run checks
    // ------------------------------------------------------------------------

    int worst_turnaround = -1;
    int turnaround_count = 0;

    task automatic check_phase_sequence(input int actuator);
        int         packet;
        logic [9:0] current;
        int         epoch;

        packet  = 0;
        current = 10'd0;
        epoch   = 0;
        for (int change = 0; change < change_count[actuator]; change++) begin
            logic [9:0] value;
            value = change_value[actuator][change];

            // A core reset returns the code to its reset value
            if (change_resets[actuator][change] != epoch) begin
                epoch   = change_resets[actuator][change];
                current = change_before[actuator][change];
            end
            while (packet < expect_count[actuator] &&
                   expect_code(actuator, packet) != value &&
                   (packet_optional(actuator, packet) || expect_code(actuator, packet) == current)) begin
                packet++;
            end
            if (packet >= expect_count[actuator]) begin
                fail($sformatf("wr_phase%0d changed to %h with no packet to match", actuator, value));
                return;
            end
            if (expect_code(actuator, packet) != value) begin
                fail($sformatf("wr_phase%0d changed to %h, packet %0d has code %h", actuator, value, packet,
                               expect_code(actuator, packet)));
                return;
            end
            if (have_lastb && !expect_missed(actuator, packet)) measure_turnaround(actuator, packet, change);
            current = value;
            packet++;
        end
        while (packet < expect_count[actuator]) begin
            if (!packet_optional(actuator, packet) && expect_code(actuator, packet) != current &&
                core_resets == epoch) begin
                fail($sformatf("wr_phase%0d never showed the code %h of packet %0d", actuator,
                               expect_code(actuator, packet), packet));
                return;
            end
            packet++;
        end
    endtask

    // Wedge j of a pair is the j-th entry of both lanes' lastb lists and the
    // j-th packet that is not a miss, which holds only when every wedge on the
    // lanes gives one measured packet in order.
    bit turnaround_mapped [2];
    int measured_count    [2];

    task automatic measure_turnaround(input int actuator, input int packet, input int change);
        real start_time;
        int  cycles;
        int  wedge;

        if (!turnaround_mapped[actuator]) return;
        wedge = 0;
        for (int earlier = 0; earlier < packet; earlier++) begin
            if (!expect_missed(actuator, earlier)) wedge++;
        end
        start_time = lastb_time[2 * actuator][wedge];
        if (lastb_time[2 * actuator + 1][wedge] < start_time) start_time = lastb_time[2 * actuator + 1][wedge];
        cycles = int'($ceil((change_time[actuator][change] - start_time) / period_ns - 1.0e-6));
        turnaround_count++;
        if (cycles > worst_turnaround) worst_turnaround = cycles;
        if (cycles > TURNAROUND_LIMIT || cycles < 1) begin
            fail($sformatf("actuator %0d packet %0d: turnaround %0d core cycles", actuator, packet, cycles));
        end
    endtask

    // Gate k opens at stamp + delay on the stamp timebase, whose offset to the
    // bench cycle count is taken from the first gate that opens after its
    // packet. A gate already due when its wedge resolves opens at once.
    task automatic check_gates(input int actuator);
        int     gate_of_rx [PACKETS];
        longint due_of_rx  [PACKETS];
        int     gate;
        longint offset;
        bit     offset_set;

        gate       = 0;
        offset     = 0;
        offset_set = 0;
        for (int rx = 0; rx < rx_count[actuator]; rx++) begin
            logic [31:0] w0;
            logic [31:0] schedule;
            int          length;
            bit          still_open;

            gate_of_rx[rx] = -1;
            w0       = rx_word[actuator][rx][0];
            schedule = sched_shadow[actuator][w0[7:0]];
            length   = 8 * int'(schedule[31:26]);
            if (!sched_known[actuator][w0[7:0]] || !schedule[15] || length == 0) continue;
            if (gate >= gate_count[actuator]) begin
                // A gate may fall due after the run length
                if (rx_cycle[actuator][rx] + 1100 < run_end_cycle) begin
                    fail($sformatf("actuator %0d wedge %0d: no write gate", actuator, w0[7:0]));
                end
                break;
            end
            // A gate still open at the run length is judged by its opening alone
            still_open = gate_length[actuator][gate] < 0 && gate_open[actuator][gate] + length > run_end_epoch;
            if (gate_length[actuator][gate] != length && !still_open) begin
                fail($sformatf("actuator %0d wedge %0d: write gate %0d cycles, schedule says %0d", actuator,
                               w0[7:0], gate_length[actuator][gate], length));
            end
            gate_of_rx[rx] = gate;
            due_of_rx[rx]  = longint'(rx_word[actuator][rx][3]) + longint'(schedule[25:16]);
            if (!offset_set && gate_open[actuator][gate] > rx_epoch[actuator][rx] + 2) begin
                offset     = gate_open[actuator][gate] - due_of_rx[rx];
                offset_set = 1;
            end
            gate++;
        end
        if (gate < gate_count[actuator] &&
            !(gate + 1 == gate_count[actuator] && gate_open[actuator][gate] + 40 > run_end_epoch)) begin
            fail($sformatf("actuator %0d: %0d write gates, %0d scheduled", actuator, gate_count[actuator], gate));
        end
        if (offset_set && (offset < -8 || offset > 8)) begin
            fail($sformatf("actuator %0d: write gates %0d cycles from the stamp timebase", actuator, offset));
        end

        for (int rx = 0; rx < rx_count[actuator]; rx++) begin
            longint open;
            longint gate_lead;
            if (gate_of_rx[rx] < 0) continue;
            open = gate_open[actuator][gate_of_rx[rx]];
            gate_lead = open - rx_epoch[actuator][rx];
            if (gate_lead > 2) begin
                if (offset_set && open - due_of_rx[rx] != offset) begin
                    fail($sformatf("actuator %0d wedge %0d: write gate opens %0d cycles off its schedule", actuator,
                                   rx_word[actuator][rx][0][7:0], open - due_of_rx[rx] - offset));
                end
            end else if (gate_lead < -24 || (offset_set && open - due_of_rx[rx] < offset)) begin
                fail($sformatf("actuator %0d wedge %0d: write gate opens early (%0d cycles before its packet)",
                               actuator, rx_word[actuator][rx][0][7:0], -gate_lead));
            end
        end
        if (offset_set) $display("FIGURE gate_offset%0d %0d", actuator, offset);
    endtask

    // Every stamp lies on one offset to the model's stamp (the earlier lane's
    // mark time in core cycles after traffic start), within the synchronizer
    // jitter. The offset itself is the design's latency and is not judged.
    task automatic check_stamps(input int actuator);
        real lowest;
        real highest;
        int  checked;

        checked = 0;
        for (int rx = 0; rx < rx_count[actuator]; rx++) begin
            int          packet;
            logic [31:0] model_stamp;
            real         offset;

            packet = rx_packet[actuator][rx];
            if (packet < 0 || packet_optional(actuator, packet)) continue;
            model_stamp = (actuator == 0) ? stamp0_mem[packet] : stamp1_mem[packet];
            if (model_stamp === END_MARK || $isunknown(model_stamp)) begin
                fail($sformatf("actuator %0d packet %0d: no model stamp", actuator, packet));
                continue;
            end
            offset = real'(rx_word[actuator][rx][3]) - real'(model_stamp) / STAMP_UNITS;
            if (checked == 0 || offset < lowest) lowest = offset;
            if (checked == 0 || offset > highest) highest = offset;
            checked++;
        end
        if (checked > 0 && highest - lowest > STAMP_SPREAD) begin
            fail($sformatf("actuator %0d: stamps spread over %0.2f core cycles against the model (%0.2f to %0.2f)",
                           actuator, highest - lowest, lowest, highest));
        end
        $display("bench: actuator %0d stamps, %0d checked, offset %0.2f to %0.2f core cycles", actuator, checked,
                 lowest, highest);
    endtask

    // In capture both pairs carry the same streams on the same core_clk edges,
    // so every packet of actuator 1 has the stamp of its twin on actuator 0. A
    // lane whose clock mux passed anything but core_clk would move its marks.
    task automatic check_pair_stamps();
        int compared;

        compared = 0;
        if (rx_count[0] != rx_count[1]) begin
            fail($sformatf("capture: %0d packets on actuator 0, %0d on actuator 1", rx_count[0], rx_count[1]));
        end
        for (int rx = 0; rx < rx_count[0] && rx < rx_count[1]; rx++) begin
            logic [31:0] w0 [2];
            w0[0] = rx_word[0][rx][0];
            w0[1] = rx_word[1][rx][0];
            if (rx_word[1][rx][3] !== rx_word[0][rx][3] || w0[1][30] !== w0[0][30] || w0[1][8:0] !== w0[0][8:0]) begin
                fail($sformatf("capture: packet %0d, actuator 1 wedge %0d stamp %0d, actuator 0 wedge %0d stamp %0d",
                               rx, w0[1][7:0], rx_word[1][rx][3], w0[0][7:0], rx_word[0][rx][3]));
            end
            compared++;
        end
        if (compared < 12) fail($sformatf("capture: only %0d packet pairs compared", compared));
        $display("bench: %0d packet pairs with equal stamps in capture", compared);
    endtask

    task automatic final_checks();
        logic [31:0] eb_errors;
        logic [31:0] drop_count;
        logic [31:0] sticky;
        int          total;
        bit          packets_complete;

        for (int lane = 0; lane < 4; lane++) begin
            if (!lane_done[lane]) fail($sformatf("lane %0d traffic not finished at the run length", lane));
        end

        // Packets
        packets_complete = 1;
        for (int actuator = 0; actuator < 2; actuator++) begin
            for (int packet = expect_ptr[actuator]; packet < expect_count[actuator]; packet++) begin
                if (!packet_optional(actuator, packet)) begin
                    packets_complete = 0;
                    fail($sformatf("actuator %0d packet %0d never arrived (%0d of %0d)", actuator, packet,
                                   rx_count[actuator], expect_count[actuator]));
                    break;
                end
            end
        end

        // Phase codes and turnaround
        for (int actuator = 0; actuator < 2; actuator++) begin
            measured_count[actuator] = 0;
            for (int packet = 0; packet < expect_count[actuator]; packet++) begin
                if (!expect_missed(actuator, packet)) measured_count[actuator]++;
            end
            turnaround_mapped[actuator] = have_lastb && !have_resets &&
                                          lastb_count[2 * actuator] == measured_count[actuator] &&
                                          lastb_count[2 * actuator + 1] == measured_count[actuator];
            if (act_events()) begin
                check_phase_received(actuator);
            end else begin
                check_phase_sequence(actuator);
            end
        end
        if (turnaround_count > 0) begin
            $display("FIGURE turnaround_cycles %0d", worst_turnaround);
        end else if (test_name == "workload" || test_name == "backpressure" || test_name == "sram_access") begin
            fail("turnaround not measured: lastb lists do not map onto the packets");
        end

        // Write gates, where every packet is in hand
        if (gate_rule_run()) begin
            check_gate_rule(0);
            check_gate_rule(1);
        end else if (!have_resets && !act_events() && (counts_mem[3] === 32'd0 || counts_mem[3] === END_MARK) &&
                     packets_complete) begin
            check_gates(0);
            check_gates(1);
        end

        // Stamps, where the timebase runs unbroken
        if (have_stamps && !have_resets) begin
            check_stamps(0);
            check_stamps(1);
        end
        if (test_name == "capture") check_pair_stamps();

        // Status registers
        reg_read(REG_EB_ERRORS, eb_errors);
        reg_read(REG_DROP_COUNT, drop_count);
        reg_read(REG_STICKY, sticky);
        $display("FIGURE eb_errors %0d", eb_errors[15:0]);
        $display("FIGURE drop_count %0d", drop_count[15:0]);
        if (counts_mem[4] !== END_MARK && eb_errors[15:0] !== counts_mem[4][15:0]) begin
            fail($sformatf("EB_ERRORS %0d, expected %0d", eb_errors[15:0], counts_mem[4]));
        end
        if (counts_mem[3] !== END_MARK && drop_count[15:0] !== counts_mem[3][15:0]) begin
            fail($sformatf("DROP_COUNT %0d, expected %0d", drop_count[15:0], counts_mem[3]));
        end
        if (counts_mem[4] !== END_MARK && (sticky[7:0] != 0) != (counts_mem[4] != 0)) begin
            fail($sformatf("STICKY %h disagrees with EB_ERRORS expected %0d", sticky, counts_mem[4]));
        end
        if (counts_mem[3] !== END_MARK && sticky[14] != (counts_mem[3] != 0)) begin
            fail($sformatf("STICKY %h disagrees with DROP_COUNT expected %0d", sticky, counts_mem[3]));
        end
        if (sticky[15]) fail("CORDIC_DROP set");
        if (test_name == "workload" && eb_errors[15:0] != 0) fail("elastic-buffer errors in the workload");
        if (test_name == "overflow") begin
            if (!sticky[3]) fail($sformatf("STICKY %h: lane 3 overflow not flagged", sticky));
            reg_write(REG_STICKY, 32'h0000_0008);
            check_read(REG_STICKY, sticky & ~32'h8, 32'h0000_FFFF, "STICKY after clearing EB_OVERFLOW[3]");
        end

        // Identical wedges give identical timing errors
        if (test_name == "phase_invariance") begin
            for (int actuator = 0; actuator < 2; actuator++) begin
                int          measured;
                logic [15:0] first_te;
                measured = 0;
                for (int rx = 0; rx < rx_count[actuator]; rx++) begin
                    if (rx_word[actuator][rx][0][29] && !rx_word[actuator][rx][0][30]) begin
                        if (measured == 0) first_te = rx_word[actuator][rx][1][31:16];
                        if (rx_word[actuator][rx][1][31:16] !== first_te) begin
                            fail($sformatf("actuator %0d packet %0d: te %h differs from %h", actuator, rx,
                                           rx_word[actuator][rx][1][31:16], first_te));
                        end
                        measured++;
                    end
                end
                if (measured < 10) fail($sformatf("actuator %0d: only %0d measured wedges", actuator, measured));
                $display("FIGURE te_identical%0d %0d", actuator, measured);
            end
        end

        reset_case_checks();

        total = rx_count[0] + rx_count[1];
        $display("FIGURE packets %0d", total);
        $display("FIGURE cycles %0d", core_cycle);
        $display("bench: %0d packets, %0d shaping checks, %0d history reads, %0d turnaround wedges, %0d gates",
                 total, shaping_checked, history_checked, turnaround_count, gate_count[0] + gate_count[1]);
    endtask

    task automatic finish_run();
        if (fail_count > 0) begin
            $display("BENCH FAIL %0d checks failed in run %s", fail_count, test_name);
            $error("run %s failed", test_name);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    initial begin
        wait (files_ready);
        repeat (3 * RESET_CYCLES + run_length + run_length / 8 + WATCHDOG_MARGIN) @(posedge core_clk);
        fail($sformatf("watchdog: run %s passed %0d core cycles", test_name, core_cycle));
        finish_run();
    end

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------

    initial begin
        longint end_cycle;

        for (int lane = 0; lane < 4; lane++) begin
            rst_rclk_n[lane] = 1'b1;
        end
        for (int actuator = 0; actuator < 2; actuator++) begin
            rx_count[actuator]     = 0;
            expect_ptr[actuator]   = 0;
            change_count[actuator] = 0;
            gate_count[actuator]   = 0;
            phase_now[actuator]    = 'x;
            gate_now[actuator]     = 'x;
            oracle_valid[actuator] = 0;
        end
        foreach (hist_known[i, j])   hist_known[i][j]   = 0;
        foreach (sched_known[i, j])  sched_known[i][j]  = 0;

        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL no +test=NAME given");
            $error("no test name");
            $finish;
        end
        if ($value$plusargs("period_ns=%f", period_ns) && (period_ns < 1.0 || period_ns > 1000.0)) begin
            $display("BENCH FAIL core period %f ns out of range", period_ns);
            $error("bad period");
            $finish;
        end
        // Scan capture, with scan_en low so that every register takes its
        // functional input
        test_mode = 1'(test_name == "capture");

        case_dir = {"tests/cases/", test_name, "/"};
        load_case();
        reset_shadow();
        $display("bench: run %s, core %0.3f ns, rclk %0d %0d %0d %0d ps, %0d lane lines, %0d + %0d packets, %0d events",
                 test_name, period_ns, clocks_mem[0], clocks_mem[1], clocks_mem[2], clocks_mem[3], lane_lines,
                 expect_count[0], expect_count[1], event_count);
        if (test_mode) $display("bench: test_mode 1, scan_en 0, rclk ports held low, lanes driven on core_clk");

        ready_mode = (test_name == "workload" || test_name == "sram_access") ? READY_RANDOM : READY_HIGH;

        // Reset every domain twice. A two-state simulator starts each reset
        // synchronizer at 0, so the first pulse gives no falling edge to the
        // asynchronous resets behind it and the second one does. The AXI reset
        // is held until axi_clk runs again after the core reset.
        #(1.0);
        repeat (2) begin
            rst_core_n = 1'b0;
            rst_axi_n  = 1'b0;
            for (int lane = 0; lane < 4; lane++) begin
                rst_rclk_n[lane] = 1'b0;
            end
            wait_core(RESET_CYCLES);
            rst_core_n = 1'b1;
            for (int lane = 0; lane < 4; lane++) begin
                rst_rclk_n[lane] = 1'b1;
            end
            wait_core(12);
            rst_axi_n = 1'b1;
            wait_core(8);
        end
        end_cycle = core_cycle + run_length;

        if (test_name == "registers") register_checks();
        apply_config();

        // Traffic and the run's own activity
        history_enable = !have_resets;
        traffic_on     = 1;
        for (int number = 0; number < event_count; number++) begin
            launch_event(number);
        end
        fork
            if (history_enable) history_reader();
            if (test_name == "sram_access") sram_traffic();
            if (test_name == "workload") timebase_watch();
            if (edge_reset_count > 0) edge_reset_sweep();
        join_none

        while (core_cycle < end_cycle) @(negedge core_clk);
        run_over      = 1;
        run_end_cycle = core_cycle;
        run_end_epoch = epoch_cycle;
        ready_mode = READY_HIGH;
        wait_core(40);
        wait (!write_busy && !read_busy);
        final_checks();
        finish_run();
    end

endmodule
