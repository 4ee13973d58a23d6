include = "signoff/cov_partition.limits.toml"
design = "designs/cov_partition.json"
patience = 3

[files]
synth = "build/flow/cov_partition/results/ihp-sg13g2/cov_partition/base/1_2_yosys.v"
odb = "build/flow/cov_partition/results/ihp-sg13g2/cov_partition/base/6_final.odb"
gds = "build/flow/cov_partition/results/ihp-sg13g2/cov_partition/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cov_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cov_partition.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four scan chains and their lockup latches are stitched by the flow after synthesis"
