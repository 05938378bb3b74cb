# Port partition: implementation settings beside the specification's limits
include = "signoff/fra_port.limits.toml"
design = "designs/fra_port.json"

# The finished partition: the flow variant eco3, after the ECO rounds on the routed variant base
# (flow/flow.mk). -D variant=base or eco2 judges an earlier round, whose parasitics the next
# round reads.
[vars]
variant = "eco3"

[files]
synth = "build/flow/results/ihp-sg13g2/fra_port/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/fra_port/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/fra_port/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["sdc/fra_port/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/fra_port/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/fra_port/shift.sdc"]

# Port budgets of the partition, as sdc/fra_port/budgets.sdc sets them for the placement where
# the top's side is longest or shortest
[[timing.port]]
name = "ahb_*"
input_ns = [-0.15, 3.75]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["req_demand_valid", "req_demand_line*", "req_prefetch_valid", "req_prefetch_line*", "req_demand_ack", "req_prefetch_ack"]
input_ns = [-0.1, 3.3]
output_ns = [0.0, 6.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "fill_*"
input_ns = [-0.1, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ctl_*"
input_ns = [-0.1, 3.95]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["mbist_*", "scan_in*", "scan_out*", "scan_en", "test_mode"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 6.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# The runs of the RTL repairs and of two sign-off mutants' cases (tb/README.rst), beside the
# bench's twelve, which is as many runs as the bench may have. They count for coverage and mutants
# here, and make extra-runs runs them as an own check.
[[extra_bench]]
top = "creamery_fra_tb"
files = ["rtl/fra_secded_pkg.sv",
         "rtl/creamery_fra.sv",
         "rtl/fra_arbiter.sv",
         "rtl/fra_clock_mux.sv",
         "rtl/fra_flash_port.sv",
         "rtl/fra_link.sv",
         "rtl/fra_mbist_scheduler.sv",
         "rtl/fra_reset_sync.sv",
         "rtl/fra_secded_decoder.sv",
         "tb/fra_tb_model.sv",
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
files = ["rtl/fra_secded_pkg.sv",
         "rtl/creamery_fra.sv",
         "rtl/fra_arbiter.sv",
         "rtl/fra_clock_mux.sv",
         "rtl/fra_flash_port.sv",
         "rtl/fra_link.sv",
         "rtl/fra_mbist_scheduler.sv",
         "rtl/fra_reset_sync.sv",
         "rtl/fra_secded_decoder.sv",
         "tb/fra_tb_model.sv",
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
