# Assembled block: implementation settings beside the specification's limits
include = "signoff/creamery_fra.limits.toml"
design = "design.json"

# The partition's hand-off views that the top was built on, and the finished top: the flow
# variant eco3, after the ECO rounds on the routed variant base (flow/flow.mk). -D variant=base,
# eco or eco2 judges an earlier round, whose parasitics the next round reads.
[vars]
views = "build/flow/results/ihp-sg13g2/fra_port/eco3"
variant = "eco3"
port_report = "build/signoff/fra_port/report.json"

[files]
synth = "build/flow/results/ihp-sg13g2/creamery_fra/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/creamery_fra/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/creamery_fra/$variant/6_final.gds"

# The partition's whole sign-off run on the same GDS and RTL, which the levels check reads; a
# release run of the top reads the partition's release run (-D port_report=...).
[[macro]]
name = "fra_port"
report = "$port_report"
lef = "$views/fra_port.lef"
gds = "$views/6_final.gds"
lib = { slow = "$views/fra_port_slow.lib", typical = "$views/fra_port_typ.lib", fast = "$views/fra_port_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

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

[[allow]]
what = "unread_input"
names = ["link_data[12]", "link_data[13]", "link_data[14]", "link_data[15]", "link_data[16]", "link_data[17]", "link_data[18]", "link_data[19]", "link_data[20]", "link_data[21]", "link_data[22]", "link_data[23]", "link_data[24]", "link_data[25]", "link_data[26]", "link_data[27]"]
reason = "no link packet uses bits 27 to 12, which the decoder ignores as the interface document states"

# The runs of the RTL repairs and of two sign-off mutants' cases (tb/README.rst), beside the
# bench's twelve, which is as many runs as the bench may have. They count for coverage and mutants
# here, and make extra-runs runs them as an own check.
[[extra_bench]]
top = "creamery_fra_tb"
files = ["tb/fra_tb_model.sv",
         "tb/fra_tb_steps.sv",
         "tb/fra_tb_runs.sv",
         "tb/fra_tb_sram_fault.sv",
         "tb/fra_tb_flash.sv",
         "tb/fra_tb_master.sv",
         "tb/fra_tb_sequencer.sv",
         "tb/creamery_fra_tb.sv"]
plusargs = ["+test=suspend_after_reset", "+test=walk_meets_write", "+test=stream_line_rate",
            "+test=write_meets_disable", "+test=walk_clears_last_write", "+test=stream_line_steps"]

# The line-buffer replacement cases of make buffer-replacement (scripts/buffer_replacement_tb.sv,
# tb/README.rst), as a second extra bench with its own top, so that the mutant check counts them too.
[[extra_bench]]
top = "buffer_replacement_tb"
files = ["tb/fra_tb_model.sv",
         "tb/fra_tb_steps.sv",
         "tb/fra_tb_runs.sv",
         "tb/fra_tb_flash.sv",
         "tb/fra_tb_master.sv",
         "tb/fra_tb_sequencer.sv",
         "scripts/buffer_replacement_tb.sv"]
plusargs = ["+test=buffer_replacement"]

# The kit's standard-cell Liberty (revision 0.1.4) at each of the specification's corners, read
# from where the kit is installed. The SRAMs keep their own views ([[macro]]).
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
