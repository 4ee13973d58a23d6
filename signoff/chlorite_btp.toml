include = "signoff/chlorite_btp.limits.toml"
design = "designs/chlorite_btp.json"
patience = 4

[files]
synth = "build/flow/chlorite_btp/results/ihp-sg13g2/chlorite_btp/base/1_2_yosys.v"
odb = "build/flow/chlorite_btp/results/ihp-sg13g2/chlorite_btp/base/6_final.odb"
gds = "build/flow/chlorite_btp/results/ihp-sg13g2/chlorite_btp/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Hardened partition, four instances, from its routed layout
# Each timing view is written in a session with one corner loaded.
[[macro]]
name = "cov_partition"
lef = "build/flow/cov_partition/views/cov_partition.lef"
gds = "build/flow/cov_partition/results/ihp-sg13g2/cov_partition/base/6_final.gds"
lib = { slow = "build/flow/cov_partition/views/cov_partition_slow.lib", typical = "build/flow/cov_partition/views/cov_partition_typ.lib", fast = "build/flow/cov_partition/views/cov_partition_fast.lib" }

# Scan stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four chains, their end flops beside scan_out and the lockup latch of chain 3 are stitched by the flow after synthesis, through the partitions' chains"

# Scan lockup latch of the top
[[allow]]
what = "latch"
names = ["scan_lockup_register_*"]
reason = "top chain 3 passes from the register-port flops on clk_reg to the core flops on clk_core through a lockup latch, open on the low phase of the last clk_reg flop's clock"

# Scan lockup latch at the chain's crossing into clk_reg
[[allow]]
what = "latch"
names = ["scan_lockup_crossing_*"]
reason = "top chain 3 passes from u_part3's chain, which ends in the partition's own lockup latch, to the register-port flops on clk_reg through a top-level lockup latch on clk_core, open on the same low phase, so that the chain's clk_core to clk_reg crossing starts at a top-level cell and keeps its set_max_delay"

[[mode]]
name = "func"
sdc = ["constraints/chlorite_btp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chlorite_btp.shift.sdc"]

# Register crossing, clk_reg to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.req_level"]
modes = ["func"]
reason = "the inner request of the four-phase handshake, a level that enters the core's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_write", "u_register_port.hold_addr", "u_register_port.hold_wdata"]
modes = ["func"]
reason = "the held request, loaded with the inner request and stable until the core acknowledges; the core reads it only on the synchronized request"

# Register crossing, clk_core to clk_reg
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.ack_level", "u_register_file.core_reset_flag"]
modes = ["func"]
reason = "the core's acknowledge level and its reset flag, each into a two-flop synchronizer on clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_hold"]
modes = ["func"]
reason = "the held read data, loaded with the acknowledge and taken on clk_reg through the clock gate that the synchronized acknowledge opens"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so during shift each reset pin reaches its domain's flops directly and is held inactive by the tester"

# Clock, reset and test-control pins, driven from outside like every other input
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_2"

# Scan data pins in the functional mode, idle and timed as in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Functional pins during scan shift, a quarter of the 20 ns period on each side
[[timing.port]]
name = "snap_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 10
