`verilator_config

// Style rules that the RTL does not follow on purpose: power-on values on registers,
// status buses of which a unit uses a few bits, and several modules per file.
lint_off -rule PROCASSINIT
lint_off -rule UNUSEDSIGNAL
lint_off -rule UNUSEDPARAM
lint_off -rule DECLFILENAME
lint_off -rule PINCONNECTEMPTY

// Behavioural models of the vendor primitives are not synthesized.
lint_off -file "*/cells_bb.v"
lint_off -file "*tb/primitives/*"

// The trigger PLL has no second output.
lint_off -rule PINMISSING -file "*rtl/clock/ofu_clocking.sv" -match "*CLK1*"

// The controller's reset levels are clk_host registers that clk_host logic reads as levels and
// the reset synchronizers of the other domains use as asynchronous resets.
lint_off -rule SYNCASYNCNET -file "*rtl/top/ofu_top.sv" -match "*ofu_top.*_reset*"
