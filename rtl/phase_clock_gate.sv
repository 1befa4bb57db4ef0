// ============================================================================
// phase_clock_gate.sv
// Clock gate that opens only on divided-clock edges
// ============================================================================

module phase_clock_gate (
    input  logic clk,
    input  logic phase,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

    logic phase_enable;

    // The AND stays alone in this module, so that synthesis keeps it as the
    // last gate ahead of the latch. While phase is low its output then holds
    // 0 whatever the enable does, which the multicycle path from axi_clk
    // into the gate relies on.
    assign phase_enable = enable & phase;

    clock_gate u_gate (
        .clk       (clk),
        .enable    (phase_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

endmodule
