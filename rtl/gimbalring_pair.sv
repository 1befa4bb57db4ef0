// ============================================================================
// gimbalring_pair.sv
// Reader pair combiner with lone-result timeout
// ============================================================================

module gimbalring_pair #(
    parameter int TIMEOUT = 18
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  lane_rst_n,
    input  logic        in0_valid,
    input  logic        in0_burst,
    input  logic [19:0] in0_i,
    input  logic [19:0] in0_q,
    input  logic [31:0] in0_stamp,
    input  logic [24:0] in0_mark_pos,
    input  logic        in1_valid,
    input  logic        in1_burst,
    input  logic [19:0] in1_i,
    input  logic [19:0] in1_q,
    input  logic [31:0] in1_stamp,
    input  logic [24:0] in1_mark_pos,
    output logic        out_valid,
    output logic        out_burst,
    output logic        out_stale,
    output logic [20:0] out_i,
    output logic [20:0] out_q,
    output logic [31:0] out_stamp,
    output logic [24:0] out_mark_pos0,
    output logic [24:0] out_mark_pos1,
    output logic        lone_event
);

    localparam int AGE_BITS = $clog2(TIMEOUT + 1);

    // ------------------------------------------------------------------------
    // Waiting results, one per burst kind
    // ------------------------------------------------------------------------

    logic                held [2];
    logic                held_lane [2];
    logic                held_stale [2];
    logic [AGE_BITS-1:0] held_age [2];
    logic [19:0]         held_i [2];
    logic [19:0]         held_q [2];
    logic [31:0]         held_stamp [2];
    logic [24:0]         held_mark_pos [2];

    logic [1:0]          arrive0;
    logic [1:0]          arrive1;
    logic [1:0]          both;
    logic [1:0]          partner;
    logic [1:0]          replace;
    logic [1:0]          expire;
    logic [1:0]          pair;
    logic [1:0]          lone;
    logic [1:0]          stale;
    logic                pair_dropped;

    // Two results of one kind in one cycle pair with each other. A result
    // still waiting then is lone, as is a result replaced from its own lane.
    // A lane in reset sends nothing, so only a waiting result can come from
    // before a reset of its lane, and it is then marked stale.
    for (genvar k = 0; k < 2; k++) begin : g_kind
        assign arrive0[k] = in0_valid && (in0_burst == k[0]);
        assign arrive1[k] = in1_valid && (in1_burst == k[0]);
        assign both[k]    = arrive0[k] && arrive1[k];
        assign partner[k] = held[k] && !both[k] && (held_lane[k] ? arrive0[k] : arrive1[k]);
        assign replace[k] = held[k] && !both[k] && (held_lane[k] ? arrive1[k] : arrive0[k]);
        assign expire[k]  = held[k] && !partner[k] && !replace[k] && !both[k]
                          && (held_age[k] == AGE_BITS'(TIMEOUT));
        assign pair[k]    = both[k] || partner[k];
        assign lone[k]    = (held[k] && both[k]) || replace[k] || expire[k];
        assign stale[k]   = held_stale[k] || !lane_rst_n[held_lane[k]];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                held[k]       <= 1'b0;
                held_lane[k]  <= 1'b0;
                held_stale[k] <= 1'b0;
                held_age[k]   <= '0;
            end else if (pair[k] || expire[k]) begin
                held[k]       <= 1'b0;
            end else if (arrive0[k] || arrive1[k]) begin
                held[k]       <= 1'b1;
                held_lane[k]  <= arrive1[k];
                held_stale[k] <= 1'b0;
                held_age[k]   <= AGE_BITS'(1);
            end else if (held[k]) begin
                held_stale[k] <= stale[k];
                held_age[k]   <= held_age[k] + AGE_BITS'(1);
            end
        end

        always_ff @(posedge clk) begin
            if (!pair[k] && (arrive0[k] || arrive1[k])) begin
                held_i[k]        <= arrive1[k] ? in1_i : in0_i;
                held_q[k]        <= arrive1[k] ? in1_q : in0_q;
                held_stamp[k]    <= arrive1[k] ? in1_stamp : in0_stamp;
                held_mark_pos[k] <= arrive1[k] ? in1_mark_pos : in0_mark_pos;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pair sum
    // ------------------------------------------------------------------------

    logic        kind;
    logic        lane0_held;
    logic        lane1_held;
    logic [19:0] lane0_i;
    logic [19:0] lane0_q;
    logic [24:0] lane0_mark_pos;
    logic [19:0] lane1_i;
    logic [19:0] lane1_q;
    logic [24:0] lane1_mark_pos;
    logic [31:0] pair_stamp;

    // Burst A wins when both kinds pair in one cycle, and B counts as lone.
    // This needs lanes more than a burst apart, which deskew prevents.
    assign kind         = !pair[0];
    assign pair_dropped = pair[0] && pair[1];

    assign lane0_held     = partner[kind] && !held_lane[kind];
    assign lane1_held     = partner[kind] && held_lane[kind];
    assign lane0_i        = lane0_held ? held_i[kind] : in0_i;
    assign lane0_q        = lane0_held ? held_q[kind] : in0_q;
    assign lane0_mark_pos = lane0_held ? held_mark_pos[kind] : in0_mark_pos;
    assign lane1_i        = lane1_held ? held_i[kind] : in1_i;
    assign lane1_q        = lane1_held ? held_q[kind] : in1_q;
    assign lane1_mark_pos = lane1_held ? held_mark_pos[kind] : in1_mark_pos;
    assign pair_stamp     = partner[kind] ? held_stamp[kind] : in0_stamp;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid     <= 1'b0;
            out_burst     <= 1'b0;
            out_stale     <= 1'b0;
            out_i         <= '0;
            out_q         <= '0;
            out_stamp     <= '0;
            out_mark_pos0 <= '0;
            out_mark_pos1 <= '0;
            lone_event    <= 1'b0;
        end else begin
            out_valid  <= pair != 2'b00;
            lone_event <= (lone != 2'b00) || pair_dropped;
            if (pair != 2'b00) begin
                out_burst     <= kind;
                out_stale     <= partner[kind] && stale[kind];
                out_i         <= {lane0_i[19], lane0_i} + {lane1_i[19], lane1_i};
                out_q         <= {lane0_q[19], lane0_q} + {lane1_q[19], lane1_q};
                out_stamp     <= pair_stamp;
                out_mark_pos0 <= lane0_mark_pos;
                out_mark_pos1 <= lane1_mark_pos;
            end
        end
    end

endmodule
