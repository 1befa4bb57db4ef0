// ============================================================================
// sram_512x32.sv
// 512-word single-port wrapper around the OpenRAM macro
// ============================================================================

module sram_512x32 (
    input  logic        clk,
    input  logic        select,
    input  logic        write,
    input  logic [3:0]  byte_enable,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    // Port 1 is unused. Its clock is tied high with csb1, because the macro
    // enables port 1's word line while clk1 is low and registers csb1 only
    // on a clk1 edge. High, the clock holds that enable off from power-up.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~select),
        .web0   (~write),
        .wmask0 (byte_enable),
        .addr0  (address),
        .din0   (write_data),
        .dout0  (read_data),
        .clk1   (1'b1),
        .csb1   (1'b1),
        .addr1  ('0),
        .dout1  ()
    );

endmodule
