# ------------------------------------------------------------------
# bunburia_ftl.common.toml : modes, ports, macros and crossings
# ------------------------------------------------------------------

# Shared by the block and its eight-lane derivative; each design's own
# configuration includes its limits beside this file.

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Port budgets of the scan pins and of the shift mode
# ------------------------------------------------------------------

# Chain 19 shifts in ring_clk and takes the ring's budget; the other
# chains take the pilot stream's.
[[timing.port]]
name      = "scan_in[19]"
modes     = ["func"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = "scan_out[19]"
modes     = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]

# Shift runs at 10 ns: every clocked port gets a fifth of the period.

[[timing.port]]
name      = "pilot_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "fe_*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "eq_*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after the first global placement"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_config_channel.request", "u_ring_node.u_config_channel.acknowledge",
          "u_ring_node.u_snapshot_channel.request", "u_ring_node.u_snapshot_channel.acknowledge",
          "u_ring_node.u_reference_fifo.write_gray", "u_ring_node.u_reference_fifo.read_gray"]
reason = "toggles of the configuration and snapshot handshakes, and the FIFO's Gray pointers"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_config_channel.held_code", "u_ring_node.u_config_channel.held_data"]
reason = "held by the ring until the core's acknowledge returns; the core loads them on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_snapshot_channel.captured"]
reason = "held by the core until the next request; the ring loads them on its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_reference_fifo.storage"]
reason = "a FIFO word is read only after its write pointer has crossed through a synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core_registers.slot_distance", "u_core_registers.slot_first_of_burst",
          "u_core_registers.slot_freq_kp", "u_core_registers.slot_freq_ki",
          "u_core_registers.slot_time_kp", "u_core_registers.slot_time_ki",
          "u_core_registers.slot_carrier_offset", "u_core_registers.slot_split",
          "u_core_registers.slot_spacing"]
reason = "the core's copy reloads the ring's after a ring reset, on a synchronized snapshot acknowledge, while no write can change it"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "both edges of each reset pass a synchronizer in the receiving domain"

# The shift mode times scan_en, so its crossing search takes the flops'
# functional inputs too, and there scan_mode routes the raw resets around
# their synchronizers.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in shift scan_mode bypasses the reset synchronizers by design, and the tester holds both resets high for the whole shift; shift.sdc bounds them by one shift period"
