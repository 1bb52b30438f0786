`verilator_config

// Domain resets are released through synchronizers, so a flop may use them either way
lint_off -rule SYNCASYNCNET

// The SRAM controller captures read data on clk_sram, so the PLL's phase-shifted output has no load
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/encap_shell.sv" -match "*'clk_sram_capture'*"

// CRC and mismatch errors are counted from the cause of the entry that ends the frame
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/encap_shell.sv" -match "*'event_crc'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/encap_shell.sv" -match "*'event_mismatch'*"

// Lock losses are counted in RETRAINS from the lock level in the reference domain
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/encap_shell.sv" -match "*'event_lock_loss'*"

// A frame cut or refused by a full FIFO is counted through the flush entry that the receiver writes for it
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/encap_shell.sv" -match "*'event_overflow'*"

// The receiver writes only on its own room flag, which is stricter than the FIFO's ready, and the testbench flags any write the FIFO refuses
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/encap_shell.sv" -match "*'ingress_wr_ready'*"

// The admission horizon is brought out for the testbench's checks
lint_off -rule UNUSEDSIGNAL -file "*rtl/encap_top.sv" -match "*'horizon'*"

// Primitive models keep every parameter of the device cell, used or not
lint_off -rule UNUSEDPARAM -file "*sim/ecp5/*"
