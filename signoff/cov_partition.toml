include = "signoff/cov_partition.limits.toml"
design = "designs/cov_partition.json"
patience = 3

[files]
synth = "build/flow/cov_partition/results/ihp-sg13g2/cov_partition/base/1_2_yosys.v"
odb = "build/flow/cov_partition/results/ihp-sg13g2/cov_partition/base/6_final.odb"
gds = "build/flow/cov_partition/results/ihp-sg13g2/cov_partition/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The weight store of the top, which the partition's bench simulates around it
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cov_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cov_partition.shift.sdc"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, open on the low phase, that holds scan_out for the next segment"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four scan chains and their lockup latches are stitched by the flow after synthesis"

# Partition ports in the functional mode: every input is registered in the
# first flop and every output comes from a flop, and the top owns 60% of the
# 7.41 ns period outside the partition
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.45]
output_ns = [0.0, 4.45]
driver = "sg13g2_buf_2"
load_ff = 10

# Partition ports in scan shift, a quarter of the 20 ns period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 10
