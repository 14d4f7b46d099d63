`verilator_config
// Lint waivers for flow/lint.sh. Everything not listed here fails the lint.

// The behavioural ECP5 primitive models are testbench code that lets the top level elaborate
lint_off -file "tb/*"

// Style rules that the design does not follow: ports left open by name, bits of shared message formats that a
// unit does not read, and helper modules or packages in the file of the unit that uses them
lint_off -rule UNUSEDSIGNAL
lint_off -rule PINCONNECTEMPTY
lint_off -rule DECLFILENAME

// The clock monitors and the divider phase detector run before any reset exists, so their registers start
// from the device's power-up values
lint_off -rule PROCASSINIT -file "rtl/ecp5/cx_clocking.sv"

// Reset synchronizers start in reset, so that a domain whose clock starts only with the release still sees it
lint_off -rule PROCASSINIT -file "rtl/cells/cx_reset_sync.sv"
lint_off -rule PROCASSINIT -file "rtl/ecp5/cx_reset_sync.sv"

// The SDRAM pin registers start from their reset values, as configuration sets them before the SDRAM clock runs
lint_off -rule PROCASSINIT -file "rtl/top/cx_top.sv" -match "*sdram*"
lint_off -rule PROCASSINIT -file "rtl/top/cx_top.sv" -match "*_q*"

// Both resets are outputs of reset synchronizers, so their release is synchronous to core_clk; the core also
// samples them as data to turn the core reset into a one-cycle pulse for the tracker
lint_off -rule SYNCASYNCNET -file "rtl/core/cx_core.sv" -match "*core_logic_reset_n*"
lint_off -rule SYNCASYNCNET -file "rtl/core/cx_core.sv" -match "*power_reset_n*"

// The Ethernet reset is a synchronizer's output; the divider aligners take it as data through registers of their
// own, placed near their edge clocks
lint_off -rule SYNCASYNCNET -file "rtl/top/cx_top.sv" -match "*host_reset_n*"
