`verilator_config
// kit cell and SRAM models are read as given
lint_off -file "*/libs.ref/*"
