# ============================================================================
# tdmr_common.toml : sign-off settings that both speed grades share
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets outside the functional mode
# ----------------------------------------------------------------------------

# In shift the functional ports keep their functional budgets, taken at the
# tightest of them, and the scan ports get half of their chain's period.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.53]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "scan_in*"
modes     = ["func", "shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name       = "scan_out*"
modes      = ["func", "shift"]
output_pct = [0.0, 50.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to scan flip-flops after the floorplan and stitched after the first placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike and BUSY like IDLE, so only ahb_htrans[1] is decoded"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_ch_n"]
to     = ["u_input.u_reset_sync.first_stage"]
reason = "asynchronous channel reset port, synchronised by two clk_ch flip-flops"

[[crossing]]
scheme = "reset"
from   = ["rst_fab_n"]
to     = ["u_ahb.u_reset_sync.first_stage"]
reason = "asynchronous fabric reset port, synchronised by two clk_fab flip-flops"

[[crossing]]
scheme = "reset"
from   = ["u_input.u_reset_sync.q"]
reason = "the synchronised channel reset, read by the fabric side as channel-in-reset through its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_zone.request", "u_zone_apply.acknowledge"]
reason = "single-bit four-phase zone handshake, each bit through two flip-flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from   = ["u_zone.g_staging[*].staged"]
reason = "the staging register is held from the last copied word until busy clears, and the channel loads it only on the apply edge, which follows from the synchronised request"
