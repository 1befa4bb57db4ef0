# ============================================================================
# gimbalring.toml
# Sign-off configuration of the gimbalring block
# ============================================================================

include  = "signoff/gimbalring.limits.toml"
design   = "design.json"

# About 96,000 cells and 250,000 fill and decap cells: the tools' time-outs
# are stretched accordingly
patience = 4

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Lane elastic buffers
[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.wr_gray[*]_reg", "u_lane*.wr_bin[3]_reg"]
stages = 3
reason = """Gray-coded write pointer from rclkN into core_clk. Three stages, so \
that the core side is already in reset when a pointer cleared by a lane reset \
arrives. The Gray code's top bit equals wr_bin[3], which synthesis keeps."""

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.rd_gray[*]_reg"]
stages = 2
reason = "Gray-coded read pointer from core_clk into rclkN."

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.overflow_toggle_reg"]
stages = 3
reason = """Overflow events cross as a toggle, with three stages like the write \
pointer. The core side turns each change into one event."""

[[crossing]]
scheme = "qualified"
from   = ["u_lane*.buffer[*][*]_reg"]
to     = ["u_lane*.g_stage[0].word_q[*]_reg", "u_lane*.word[*]_reg"]
reason = """Elastic-buffer words are read in core_clk at the read pointer, and a \
word is marked valid only when the synchronized write pointer shows its entry \
written, so it is stable by then."""

# Lane resets
[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_lane*.u_rclk_rst_sync.stage[1]_reg"]
to     = ["u_lane*.u_lane_rst_sync.stage[0]_reg"]
stages = 2
reason = """The rclk side's synchronized lane reset is sampled as data in core_clk, \
so a lane reset reaches the core side two or three core cycles later. The core \
reset clears this synchronizer at once."""

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_lane*.u_rclk_rst_sync.stage[1]_reg"]
to     = ["u_lane*.u_rd_gray_rst_sync.stage[*]_reg"]
reason = """The rclk side's reset clears the Gray read pointer's own reset \
synchronizer in core_clk at once and is released through it, so the pointer is \
0 before the rclk side first samples it after a lane reset of any width."""

# Divider
[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_clock_div2.u_run_sync.stage[0]_reg", "u_regs.core_running_reg"]
stages = 2
reason = """The enable of the divider's clock gate toggles only while a two-stage \
copy of the raw core reset is high, and the gate's latch holds it through each \
high phase, so a core reset stops axi_clk low and never cuts a pulse short. The \
register port closes its ready outputs through a second copy, core_running in \
core_clk and port_open in axi_clk, so they change only after axi_clk edges."""

# Reset ports
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_axi_n", "rst_rclk*_n"]
to     = ["u_core_rst_sync.stage[*]_reg", "u_axi_rst_sync.stage[*]_reg",
          "u_lane*.u_rclk_rst_sync.stage[*]_reg"]
reason = """Each reset port is asserted asynchronously and released by the reset \
synchronizer of its own clock. A lane's rclk side takes the AND of its lane \
reset and the core reset."""

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = """Lockup latches (sky130_fd_sc_hd__dlxtn_1) added by scan stitching \
where a chain moves to another clock branch. Each is open while its launching \
clock is low."""

[[allow]]
what   = "drivers"
names  = ["core_clk_trunk_*"]
reason = """The core_clk trunk nets only (specification, section 7.5). Each half \
of the trunk is 1.1 mm of double-width wire, and one clkbuf_16 drives it with a \
250 ps edge at tt, so two clkbuf_16 side by side, with the same input net, drive \
each half in parallel. Each column net of the trunk reaches its taps, and gets \
one clkbuf_16 at its split point for every 650 um of span and every four taps, \
all with the same input net."""

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "Only OKAY (00) and SLVERR (10) are returned, so bit 0 is always low."

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "Every register is a word-aligned 32-bit word, so the byte offset is not decoded."

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = """Scan enables are joined at the floorplan and the chains are stitched \
after placement, so the RTL leaves scan_in unread and ties scan_out low. \
Functional comparisons hold scan_en and test_mode at 0."""

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Ports that the specification gives no budget. The chip drives the clocks,
# resets and test controls through its own buffers. The scan ports, and in
# shift every other port, are held to a fifth of the period.
[[timing.port]]
name   = ["core_clk", "rclk*", "rst_*", "test_mode", "scan_en"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.macro_pin]]
name   = ["u_*/u_macro/addr0*", "u_*/u_macro/wmask0*", "u_*/u_macro/addr1*"]
reason = """The SRAMs' 0.04 ns input slew limit is beyond every sky130hd driver \
at the slow corner. These pins are held to the 1.5 ns limit of the constraints. \
The addr1 pins are the read port's address, and those of the 256x32 macros \
that face the logic band are tied there."""

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Fed at both ends of every met5 strap, where the chip grid meets the block.
# A feed along the whole strap would hide the drop along the 4.5 mm strip.
# The sources below are written by scripts/power_sources.py from the power
# grid's database.
[power]
workload = "test=workload"
sources.VDD = [
    ["met5",      0.8,    38.08], ["met5",   4504.4,    38.08],
    ["met5",      0.8,    65.28], ["met5",   4504.4,    65.28],
    ["met5",      0.8,    92.48], ["met5",   4504.4,    92.48],
    ["met5",      0.8,   119.68], ["met5",   4504.4,   119.68],
    ["met5",      0.8,   146.88], ["met5",   4504.4,   146.88],
    ["met5",      0.8,   174.08], ["met5",   4504.4,   174.08],
    ["met5",      0.8,   201.28], ["met5",   4504.4,   201.28],
    ["met5",      0.8,   228.48], ["met5",   4504.4,   228.48],
    ["met5",      0.8,   255.68], ["met5",   4504.4,   255.68],
    ["met5",      0.8,   282.88], ["met5",   4504.4,   282.88],
    ["met5",      0.8,   310.08], ["met5",   4504.4,   310.08],
    ["met5",      0.8,   337.28], ["met5",   4504.4,   337.28],
    ["met5",      0.8,   364.48], ["met5",   4504.4,   364.48],
    ["met5",      0.8,   391.68], ["met5",   4504.4,   391.68],
    ["met5",      0.8,   418.88], ["met5",   4504.4,   418.88],
    ["met5",      0.8,   446.08], ["met5",   4504.4,   446.08],
    ["met5",      0.8,   473.28], ["met5",   4504.4,   473.28],
    ["met5",      0.8,   500.48], ["met5",   4504.4,   500.48],
    ["met5",      0.8,   527.68], ["met5",   4504.4,   527.68],
    ["met5",      0.8,   554.88], ["met5",   4504.4,   554.88],
    ["met5",      0.8,   582.08], ["met5",   4504.4,   582.08],
    ["met5",      0.8,   609.28], ["met5",   4504.4,   609.28],
    ["met5",      0.8,   636.48], ["met5",   4504.4,   636.48],
    ["met5",      0.8,   663.68], ["met5",   4504.4,   663.68],
    ["met5",      0.8,   690.88], ["met5",   4504.4,   690.88],
    ["met5",      0.8,   718.08], ["met5",   4504.4,   718.08],
    ["met5",      0.8,   745.28], ["met5",   4504.4,   745.28],
    ["met5",      0.8,   772.48], ["met5",   4504.4,   772.48],
    ["met5",      0.8,   799.68], ["met5",   4504.4,   799.68],
    ["met5",      0.8,   826.88], ["met5",   4504.4,   826.88],
    ["met5",      0.8,   854.08], ["met5",   4504.4,   854.08],
    ["met5",      0.8,   881.28], ["met5",   4504.4,   881.28],
    ["met5",      0.8,   908.48], ["met5",   4504.4,   908.48],
    ["met5",      0.8,   935.68], ["met5",   4504.4,   935.68],
    ["met5",      0.8,   962.88], ["met5",   4504.4,   962.88],
    ["met5",      0.8,   990.08], ["met5",   4504.4,   990.08],
    ["met5",      0.8,  1017.28], ["met5",   4504.4,  1017.28],
    ["met5",      0.8,  1044.48], ["met5",   4504.4,  1044.48],
    ["met5",      0.8,  1071.68], ["met5",   4504.4,  1071.68],
    ["met5",      0.8,  1098.88], ["met5",   4504.4,  1098.88],
    ["met5",      0.8,  1126.08], ["met5",   4504.4,  1126.08],
]
sources.VSS = [
    ["met5",      0.8,    24.48], ["met5",   4504.4,    24.48],
    ["met5",      0.8,    51.68], ["met5",   4504.4,    51.68],
    ["met5",      0.8,    78.88], ["met5",   4504.4,    78.88],
    ["met5",      0.8,   106.08], ["met5",   4504.4,   106.08],
    ["met5",      0.8,   133.28], ["met5",   4504.4,   133.28],
    ["met5",      0.8,   160.48], ["met5",   4504.4,   160.48],
    ["met5",      0.8,   187.68], ["met5",   4504.4,   187.68],
    ["met5",      0.8,   214.88], ["met5",   4504.4,   214.88],
    ["met5",      0.8,   242.08], ["met5",   4504.4,   242.08],
    ["met5",      0.8,   269.28], ["met5",   4504.4,   269.28],
    ["met5",      0.8,   296.48], ["met5",   4504.4,   296.48],
    ["met5",      0.8,   323.68], ["met5",   4504.4,   323.68],
    ["met5",      0.8,   350.88], ["met5",   4504.4,   350.88],
    ["met5",      0.8,   378.08], ["met5",   4504.4,   378.08],
    ["met5",      0.8,   405.28], ["met5",   4504.4,   405.28],
    ["met5",      0.8,   432.48], ["met5",   4504.4,   432.48],
    ["met5",      0.8,   459.68], ["met5",   4504.4,   459.68],
    ["met5",      0.8,   486.88], ["met5",   4504.4,   486.88],
    ["met5",      0.8,   514.08], ["met5",   4504.4,   514.08],
    ["met5",      0.8,   541.28], ["met5",   4504.4,   541.28],
    ["met5",      0.8,   568.48], ["met5",   4504.4,   568.48],
    ["met5",      0.8,   595.68], ["met5",   4504.4,   595.68],
    ["met5",      0.8,   622.88], ["met5",   4504.4,   622.88],
    ["met5",      0.8,   650.08], ["met5",   4504.4,   650.08],
    ["met5",      0.8,   677.28], ["met5",   4504.4,   677.28],
    ["met5",      0.8,   704.48], ["met5",   4504.4,   704.48],
    ["met5",      0.8,   731.68], ["met5",   4504.4,   731.68],
    ["met5",      0.8,   758.88], ["met5",   4504.4,   758.88],
    ["met5",      0.8,   786.08], ["met5",   4504.4,   786.08],
    ["met5",      0.8,   813.28], ["met5",   4504.4,   813.28],
    ["met5",      0.8,   840.48], ["met5",   4504.4,   840.48],
    ["met5",      0.8,   867.68], ["met5",   4504.4,   867.68],
    ["met5",      0.8,   894.88], ["met5",   4504.4,   894.88],
    ["met5",      0.8,   922.08], ["met5",   4504.4,   922.08],
    ["met5",      0.8,   949.28], ["met5",   4504.4,   949.28],
    ["met5",      0.8,   976.48], ["met5",   4504.4,   976.48],
    ["met5",      0.8,  1003.68], ["met5",   4504.4,  1003.68],
    ["met5",      0.8,  1030.88], ["met5",   4504.4,  1030.88],
    ["met5",      0.8,  1058.08], ["met5",   4504.4,  1058.08],
    ["met5",      0.8,  1085.28], ["met5",   4504.4,  1085.28],
    ["met5",      0.8,  1112.48], ["met5",   4504.4,  1112.48],
]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The layout is made with run-time copies of the kit's LEFs that give every
# input pin a gate area, so that the antenna rules hold at the macro pins
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
