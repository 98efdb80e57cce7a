`verilator_config

// kit cell models
lint_off -file "*/asap7/verilog/stdcell/*"

// scan chains are stitched in layout, and only word accesses are defined
lint_off -rule UNUSEDSIGNAL -file "*rtl/shikra_iq.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/shikra_iq.sv" -match "*ahb_hsize*"

// byte offset, the BUSY/IDLE bit and reserved CTRL bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/iq_ahb_slave.sv" -match "*ahb_haddr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/iq_ahb_slave.sv" -match "*ahb_htrans*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/iq_ahb_slave.sv" -match "*ahb_hwdata*"
