# Iapetus-DFE sign-off configuration

include = "signoff/iapetus_dfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/iapetus_dfe/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/iapetus_dfe/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/iapetus_dfe/base/6_final.gds"

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/iapetus_dfe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iapetus_dfe.shift.sdc"]

# Scan is stitched during implementation
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis; the functional mode holds the test inputs low"

# Asynchronous inputs and the APB bridge
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through dfe_reset_sync in its own domain"
