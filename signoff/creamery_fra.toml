# Assembled block: implementation settings beside the specification's limits
include = "signoff/creamery_fra.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/creamery_fra/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/creamery_fra/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/creamery_fra/base/6_final.gds"

[[macro]]
name = "fra_port"
lef = "build/flow/results/ihp-sg13g2/fra_port/base/fra_port.lef"
gds = "build/flow/results/ihp-sg13g2/fra_port/base/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/fra_port/base/fra_port_slow.lib", typical = "build/flow/results/ihp-sg13g2/fra_port/base/fra_port_typ.lib", fast = "build/flow/results/ihp-sg13g2/fra_port/base/fra_port_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/creamery_fra/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/creamery_fra/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/creamery_fra/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, and rst_n stays static while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n passes the two-stage synchronizer for assertion and release"
