# ============================================================================
# stk.toml   Mayweed-STK sign-off configuration
# ============================================================================

include  = "signoff/stk.limits.toml"
design   = "design.json"
patience = 2

[files]
synth = "build/synth/stk.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/stk_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stk_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports beyond the specification's
# ----------------------------------------------------------------------------

# Clocks, resets and scan pins in functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 6.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

# Functional pins in shift mode, driven and strobed by the tester
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "sky130_fd_sc_hd__buf_2"
load_ff    = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The layout reads a run-time copy of the kit's LEF that gives each input pin
# an antenna gate area (Makefile, target lib).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, which no kit cell can drive, so these pins are held to the SDC limit"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched in the layout, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["in_data[32]", "in_data[33]", "in_data[34]", "in_data[35]",
          "in_data[36]", "in_data[37]", "in_data[38]", "in_data[39]"]
reason = "bits 39 to 32 are ignored in both beat formats of the interface specification"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the scan stage puts a dlxtn lockup latch where a chain passes from the stk_clk tree to the ras_clk tree, so that the bit is held across the skew between the trees; it is transparent while the launching clock is low and never in the functional path"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["stk_rst_n", "ras_rst_n"]
to     = ["u_stk_reset_sync.stage1", "u_stk_reset_sync.stage2",
          "u_ras_reset_sync.stage1", "u_ras_reset_sync.stage2",
          "u_async_fifo.u_stk_reset_sync.stage1", "u_async_fifo.u_stk_reset_sync.stage2"]
modes  = ["func"]
reason = "each reset pin is asserted asynchronously and released through the two-flop reset synchronizer of its own domain, and stk_rst_n also through one on ras_clk that clears the FIFO read side at once, so no word written while the stk reset spreads is offered"

[[crossing]]
scheme = "other"
from   = ["stk_rst_n", "ras_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses every reset synchronizer, so the tester drives every reset pin in step with the test clock and the shift SDC times it against that clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ras_reset_sync.stage2"]
to     = ["u_async_fifo.u_ras_reset_sync.stage1"]
reason = "the stk_clk side sees the synchronized ras reset through a two-flop synchronizer and applies it as a synchronous clear, ring_clear"

[[crossing]]
scheme = "synchroniser"
from   = ["u_async_fifo.write_gray", "u_async_fifo.read_gray"]
reason = "FIFO pointers are Gray coded, so one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_async_fifo.read_binary[3]"]
reason = "the top bit of a Gray count equals the top bit of its binary count, so synthesis keeps one register for both, and that register is read_gray[3] as the pointer synchronizer sees it"

[[crossing]]
scheme = "qualified"
from   = ["u_async_fifo.storage"]
to     = ["u_async_fifo.out_data_q"]
reason = "a FIFO word is read only after the synchronized write pointer shows it written, and it is not written again until the synchronized read pointer has passed it"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed views equal the ones that make views writes from the final
# database (make update-views copies them).
[[rebuilt]]
committed = "views/stk.lef"
built     = "build/flow/views/stk.lef"

[[rebuilt]]
committed = "views/stk_func.sdc"
built     = "build/flow/views/stk_func.sdc"

[[rebuilt]]
committed = "views/stk_shift.sdc"
built     = "build/flow/views/stk_shift.sdc"

[[rebuilt]]
committed = "views/stk_ss_100C_1v60.lib"
built     = "build/flow/views/stk_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/stk_ss_100C_1v60_early.lib"
built     = "build/flow/views/stk_ss_100C_1v60_early.lib"

[[rebuilt]]
committed = "views/stk_tt_025C_1v80.lib"
built     = "build/flow/views/stk_tt_025C_1v80.lib"

[[rebuilt]]
committed = "views/stk_tt_025C_1v80_early.lib"
built     = "build/flow/views/stk_tt_025C_1v80_early.lib"

[[rebuilt]]
committed = "views/stk_ff_n40C_1v95.lib"
built     = "build/flow/views/stk_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "views/stk_ff_n40C_1v95_early.lib"
built     = "build/flow/views/stk_ff_n40C_1v95_early.lib"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Throughput runs
# ----------------------------------------------------------------------------

# The cases thr_a to thr_e of the test vectors, beside the twelve runs that
# design.json allows. These runs are made only by coverage and mutants, and
# while one fails neither check is measured.
[[extra_bench]]
top      = "stk_tb"
files    = ["tb/stk_tb.sv"]
plusargs = ["+test=thr_a", "+test=thr_b", "+test=thr_c", "+test=thr_d", "+test=thr_e"]

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

[[mutants.keep]]
module = "sky130_sram_2kbyte_1rw1r_32x512_8"
reason = "the kit's SRAM model gives read data 3 ns after the falling edge and clears it after the rising edge, and those delays are its function"
