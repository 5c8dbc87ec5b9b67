# ============================================================================
# hawkbit_pqe.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/hawkbit_pqe.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/hawkbit_pqe.v"
odb   = "build/flow/final/hawkbit_pqe.odb"
gds   = "build/flow/final/hawkbit_pqe.gds"

# ----------------------------------------------------------------------------
# ECO start
# ----------------------------------------------------------------------------
[frozen]
start  = "build/flow/route.odb"
keep   = ["placement", "pins", "outline"]
reason = "the ECO stage repairs the routed database: it inserts cells and swaps masters of the same footprint, and moves no routed cell, pin or edge"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hawkbit_pqe.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hawkbit_pqe.sdc"]

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# ----------------------------------------------------------------------------
# Ports beyond the locked budgets
# ----------------------------------------------------------------------------
# Shift mode keeps the functional budgets of the stream, score and APB ports.
[[timing.port]]
name      = "src_t*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "rec_t*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "score_t*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "apb_p*"
modes     = ["shift"]
input_ns  = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan ports sit beside the tester interface, at 30% of the core period.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.2829]
output_ns = [0.0, 0.2829]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Clocks, resets and the static test pins have a driver only.
[[timing.port]]
name      = "core_clk"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "apb_clk"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "*_rst_n"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "test_mode"
driver    = "BUFx2_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# pqe_log2 and pqe_pool include the same generated table header, and each of
# them calls only one of its two functions.
[[coverage.exclude]]
module = "pqe_pool"
text   = ["pqe_log2_t"]
reason = "pqe_pool never calls pqe_log2_t from the shared table header, so no input reaches its lines or case items"

[[coverage.exclude]]
module = "pqe_log2"
text   = ["pqe_recip"]
reason = "pqe_log2 never calls pqe_recip from the shared table header, so no input reaches its lines or case items"

[[coverage.exclude]]
module = "pqe_log2"
text   = ["default: pqe_log2_t"]
reason = "segment() calls pqe_log2_t only with the constant indices 0 to 64 of its unrolled loop, and the case lists each of them"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "PPROT is a port of the APB4 interface and is ignored by the block"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req_toggle", "u_regs.ack_toggle"]
reason = "request and acknowledge toggles of the register handshake, two stages each"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_strb"]
to     = ["u_regs.access_write", "u_regs.access_addr", "u_regs.access_wdata", "u_regs.access_strb"]
reason = "held by apb_clk from the request toggle until the acknowledge, taken in core_clk on the synchronised request edge"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata", "u_regs.ack_err"]
to     = ["u_apb.prdata", "u_apb.pslverr"]
reason = "held by core_clk from the acknowledge toggle until the next request, taken in apb_clk on the synchronised acknowledge edge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_rst_core.u_sync.first_stage"]
modes  = ["func"]
reason = "asynchronous core reset pin into its two-stage synchroniser"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_rst_apb.u_sync.first_stage"]
modes  = ["func"]
reason = "asynchronous APB reset pin into its two-stage synchroniser"

[[crossing]]
scheme = "reset"
from   = ["u_rst_core.u_sync.second_stage", "u_rst_apb.u_sync.second_stage"]
modes  = ["func"]
reason = "each domain's synchronised reset enters a two-stage synchroniser in the other domain, which clears its handshake state"
