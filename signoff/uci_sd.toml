# ------------------------------------------------------------------------------
# uci_sd.toml
# Sign-off configuration of the uci_sd hard macro
# ------------------------------------------------------------------------------

include = "signoff/uci_sd.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/uci_sd.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit ships an empty stub for this memory
[[macro]]
name  = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/uci_sd.sdc"]
vars = { UCI_SD_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/uci_sd.sdc"]
vars = { UCI_SD_MODE = "shift" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; the ports stand in the RTL with the outputs tied low"

# ------------------------------------------------------------------------------
# Ports outside the specification's functional budgets
# ------------------------------------------------------------------------------

# In shift mode the functional ports keep their functional budgets
[[timing.port]]
name      = "occ_*"
modes     = ["shift"]
input_ns  = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "chain_*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan ports are timed in shift mode at 100 MHz; 3 ns leaves the tester's
# side 7 ns of the period
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name   = "clk_core"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_core_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "presetn"
driver = "BUFx2_ASAP7_75t_R"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word addresses; the byte offset within a word is ignored"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.stage1"]
reason = "core reset from outside, taken by the clk_core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_presetn_sync.stage1"]
reason = "APB reset from outside, sampled in clk_core and held there until the pclk side has seen it"

[[crossing]]
scheme = "synchroniser"
from   = ["apb_reset_hold", "pclk_reset_done"]
reason = "held APB reset into pclk, and its acknowledge back into clk_core"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_bridge.request"]
gated_by = ["apb_reset_hold"]
reason   = "request level of the four-phase APB handshake; the held APB reset clears the synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_bridge.acknowledge"]
gated_by = ["pclk_rst"]
reason   = "acknowledge level of the four-phase APB handshake; the pclk reset clears the synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.hold_address", "u_bridge.hold_write", "u_bridge.hold_write_data"]
reason = "held in pclk registers while the request is up, and taken in clk_core under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.response_data", "u_bridge.response_error"]
reason = "held in clk_core registers while the acknowledge is up, and taken in pclk under the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Bench faults
# ------------------------------------------------------------------------------

# Each concurrent-request check of the bench against a fault that it must
# catch. They run at a release only, because every one builds the bench again.

[[fault]]
patch   = "tests/bench_faults/table_collision.patch"
fails   = "bench:run/test=apb"
release = true

[[fault]]
patch   = "tests/bench_faults/arbiter_fixed.patch"
fails   = "bench:run/test=apb"
release = true

[[fault]]
patch   = "tests/bench_faults/copy_cancel.patch"
fails   = "bench:run/test=errors"
release = true

[[fault]]
patch   = "tests/bench_faults/loader_merge.patch"
fails   = "bench:run/test=errors"
release = true

[[fault]]
patch   = "tests/bench_faults/local_merge.patch"
fails   = "bench:run/test=errors"
release = true

[[fault]]
patch   = "tests/bench_faults/cap_torn.patch"
fails   = "bench:run/test=capped"
release = true

[[fault]]
patch   = "tests/bench_faults/radius_model.patch"
fails   = "bench:run/test=special"
release = true

[[fault]]
patch   = "tests/bench_faults/cap_live.patch"
fails   = "bench:run/test=capped"
release = true

[[fault]]
patch   = "tests/bench_faults/radius_live.patch"
fails   = "bench:run/test=special"
release = true

[[fault]]
patch   = "tests/bench_faults/counter_lost.patch"
fails   = "bench:run/test=apb"
release = true

[[fault]]
patch   = "tests/bench_faults/reset_overlap.patch"
fails   = "bench:run/test=reset_apb"
release = true

[[fault]]
patch   = "tests/bench_faults/held_search.patch"
fails   = "bench:run/test=chain"
release = true

[[fault]]
patch   = "tests/bench_faults/load_order.patch"
fails   = "bench:run/test=workload"
release = true

[[fault]]
patch   = "tests/bench_faults/reset_hold_core.patch"
fails   = "bench:run/test=reset_core"
release = true

# Result bit 47 against the model, passing words and the ID after each reset
[[fault]]
patch   = "tests/bench_faults/no_leaf_error.patch"
fails   = "bench:run/test=errors"
release = true

[[fault]]
patch   = "tests/bench_faults/no_leaf_passing.patch"
fails   = "bench:run/test=chain"
release = true

[[fault]]
patch   = "tests/bench_faults/id_old.patch"
fails   = "bench:run/test=apb"
release = true

[[fault]]
patch   = "tests/bench_faults/no_leaf_capped.patch"
fails   = "bench:run/test=capped"
release = true

[[fault]]
patch   = "tests/bench_faults/no_leaf_engine.patch"
fails   = "bench:run/test=capped"
release = true

[[fault]]
patch   = "tests/bench_faults/no_leaf_expect.patch"
fails   = "bench:run/test=special"
release = true

# Turns at the chain stage and the ports during a core reset
[[fault]]
patch   = "tests/bench_faults/turns_local_first.patch"
fails   = "bench:run/test=chain"
release = true

[[fault]]
patch   = "tests/bench_faults/reset_ports_late.patch"
fails   = "bench:run/test=reset_core"
release = true

[[fault]]
patch   = "tests/bench_faults/reset_ports_early.patch"
fails   = "bench:run/test=reset_core"
release = true

# Row writes beside a capped search: the count beyond the first 32, the
# allowance itself, and the assignment rule of release 1.3
[[fault]]
patch   = "tests/bench_faults/rows_uncounted.patch"
fails   = "bench:run/test=capped_load"
release = true

[[fault]]
patch   = "tests/bench_faults/allowance_31.patch"
fails   = "bench:run/test=capped_load"
release = true

[[fault]]
patch   = "tests/bench_faults/allowance_34.patch"
fails   = "bench:run/test=capped_load"
release = true

[[fault]]
patch   = "tests/bench_faults/written_closed.patch"
fails   = "bench:run/test=capped_load"
release = true

# The CAPPED_RESULTS event of a capped result taken as the core logic enters
# reset, kept through the reset
[[fault]]
patch   = "tests/bench_faults/capped_kept.patch"
fails   = "bench:run/test=reset_core"
release = true

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The release's abstract and timing models, copied by make release-views
[[rebuilt]]
committed = "views/uci_sd.lef"
built     = "build/flow/uci_sd.lef"

[[rebuilt]]
committed = "views/uci_sd_ss.lib"
built     = "build/flow/uci_sd_ss.lib"

[[rebuilt]]
committed = "views/uci_sd_ss_early.lib"
built     = "build/flow/uci_sd_ss_early.lib"

[[rebuilt]]
committed = "views/uci_sd_tt.lib"
built     = "build/flow/uci_sd_tt.lib"

[[rebuilt]]
committed = "views/uci_sd_tt_early.lib"
built     = "build/flow/uci_sd_tt_early.lib"

[[rebuilt]]
committed = "views/uci_sd_ff.lib"
built     = "build/flow/uci_sd_ff.lib"

[[rebuilt]]
committed = "views/uci_sd_ff_early.lib"
built     = "build/flow/uci_sd_ff_early.lib"
