`verilator_config
// The package holds sizes for every unit, most of them unused here
lint_off -rule UNUSEDPARAM -file "*/pim_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/peak_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/dsp_multiply.sv"
// The clk_host reset also feeds the synchronizer that holds the FIFO write side
lint_off -rule SYNCASYNCNET -file "*/peak_unit.sv" -match "*rst_host*"
