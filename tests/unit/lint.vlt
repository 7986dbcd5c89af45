`verilator_config
// The two-port memory wrapper leaves the write port's data output open
lint_off -rule PINCONNECTEMPTY -file "*/sfs_sram_tp512x32.v"
