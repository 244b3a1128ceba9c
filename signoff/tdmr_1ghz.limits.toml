# ============================================================================
# tdmr_1ghz.limits.toml : sign-off limits of the 1.0 GHz speed grade
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                 # a ceiling, twice the first estimate

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# The specification's memory power estimates are for 850 MHz; at 1.0 GHz
# they are scaled by 1000/850 and rounded up.
[power]
macro_mw.fakeregfile_128x64 = 3.6
macro_mw.fakeregfile_64x64  = 3.0
macro_mw.fakeram_256x64     = 1.2

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_ch"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_fab"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = "clk_ch"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_fab"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.075]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The neighbours' budgets are those of the 850 MHz grade, unchanged in ns.

[[timing.port]]
name     = "afe_sample*"
modes    = ["func"]
input_ns = [0.0, 0.765]

[[timing.port]]
name      = "afe_phase*"
modes     = ["func"]
output_ns = [0.0, 0.765]

[[timing.port]]
name     = "fmt_hold"
modes    = ["func"]
input_ns = [0.0, 0.53]

[[timing.port]]
name      = "sd_*"
modes     = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Workload figures
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_throughput_gbps"
min    = 2.0

[[goal]]
figure = "bench_loop_latency_cycles"
max    = 18

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The speed grade keeps the outline of the 850 MHz block, so that it drops
# into the same place on the chip.
[[goal]]
figure = "die_area_um2"
max    = 14315
