# ============================================================================
# tdmr.limits.toml : Meadowlark-TDMR sign-off limits from the specification
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                 # a ceiling, twice the first estimate

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64  = 2.5
macro_mw.fakeram_256x64     = 1.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_ch"
modes          = ["func"]
period_ns      = 1.176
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
min    = 1.7

[[goal]]
figure = "bench_loop_latency_cycles"
max    = 18

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# 53% of the 7,450 um2 of cells and memories of the frozen scan-inserted
# netlist is a core of 14,057 um2, 132.6 x 106.0 um at 1.25:1. With a ring
# of 0.54 um the die is 133.6 x 107.1 um.
[[goal]]
figure = "die_area_um2"
max    = 14315
