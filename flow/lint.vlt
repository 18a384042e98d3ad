`verilator_config

// Behavioural models of device primitives, replaced by the vendor cells in synthesis
lint_off -file "*sim/prims/*"
lint_off -rule ZERODLY -file "*sim/prims/*"

// Package constants that name codes and sizes whether or not the RTL uses them
lint_off -rule UNUSEDPARAM -file "*rtl/darter_pkg.sv"

// PLL outputs and feedback options that the clock plan does not use
lint_off -rule PINCONNECTEMPTY -file "*rtl/clocks.sv" -match "*'CLKOS*'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/clocks.sv" -match "*'INTLOCK'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/clocks.sv" -match "*'REFCLK'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/clocks.sv" -match "*'CLKINTFB'"

// Bit 3 of the domain reset request is reserved
lint_off -rule UNUSEDSIGNAL -file "*rtl/reset_ctrl.sv" -match "*'pulse_active'?3?"

// Engine monitors read by the benches, not by the register file
lint_off -rule PINCONNECTEMPTY -file "*rtl/darter_top.sv" -match "*'high_water'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/darter_top.sv" -match "*'frame_error'"

// The capture is centred by the converter, so no DDRDLL code is frozen
lint_off -rule UNUSEDSIGNAL -file "*rtl/darter_top.sv" -match "*'conv_dll_freeze'"

// A disabled sector is held in its soft reset, so no proc unit reads the enable
lint_off -rule UNUSEDSIGNAL -file "*rtl/darter_top.sv" -match "*'sector_enable'"

// Both decimators of a sector run in step, so antenna 0's valid stands for both
lint_off -rule UNUSEDSIGNAL -file "*rtl/darter_top.sv" -match "*'ddc_valid1'"

// The capture sequencer only writes, so its read data has no load
lint_off -rule PINCONNECTEMPTY -file "*rtl/host_top.sv" -match "*'sequencer_read_data'"

// One-way handshakes: configuration words need no landing strobe, status words no source flags
lint_off -rule PINCONNECTEMPTY -file "*rtl/regs.sv" -match "*'src_ready'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/regs.sv" -match "*'src_held'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/regs.sv" -match "*'src_busy'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/regs.sv" -match "*'dst_valid'"

// Bits 28:21 of a configuration command are reserved
lint_off -rule UNUSEDSIGNAL -file "*rtl/cfg_bus.sv" -match "*'command'?28:21?"

// The ctrl reset also closes the bus ports as a level, taken from its synchronizer's output flop
lint_off -rule SYNCASYNCNET -file "*rtl/reset_sync.sv" -match "*'darter_top.reset_control.sync_ctrl.rst_sync'"

// The engines run forward transforms only, so the core's inverse flag has no load
lint_off -rule PINCONNECTEMPTY -file "*rtl/fft_engine.sv" -match "*'out_inverse'"

// Low bits dropped by rounding and high bits known to be sign copies are left unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/timing.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/timing_cordic.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/trk_datapath.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/trk_inverse_lane.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/trk_math.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/trk_cordic.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fft_twiddle.sv"

// A tracking unit serves one sector, so the tag's sector bits are not read
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker.sv" -match "*'bin?_tag'?9:8?"

// H is read on every cycle of the grant, so the estimator's read enable has no use
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker.sv" -match "*'est_re'"

// The datapath's step phase is brought out for the benches
lint_off -rule UNUSEDSIGNAL -file "*rtl/tracker.sv" -match "*'phase'"

// Mode codes name every pass, including the one selected by default
lint_off -rule UNUSEDPARAM -file "*rtl/trk_datapath.sv" -match "*'MODE_INV'"

// Reported for stages whose delay line is one register, where the branch that reads them is not built
lint_off -rule UNUSEDPARAM -file "*rtl/fft_stage.sv" -match "*'STYLE'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fft_stage.sv" -match "*'pos_addr'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fft_stage.sv" -match "*'emit_addr'"

// Resets leave reset_sync synchronously, so a synchronous clear from the same net is safe
lint_off -rule SYNCASYNCNET -file "*rtl/tracker.sv" -match "*tracker_unit.unit_rst'"
lint_off -rule SYNCASYNCNET -file "*rtl/reset_sync.sv" -match "*'darter_top.reset_control.sync_proc.rst_sync'"

// The processing PLL's frequency attribute reads PROC_MHZ, which Verilator does not count as a use
lint_off -rule UNUSEDPARAM -file "*rtl/clocks.sv" -match "*'PROC_MHZ'"

// The sector reset flop clears the timing unit on its synchronous soft reset
// and holds the sample FIFO's read side on its asynchronous reset. It is one
// proc_clk flop, so both see the same edge-aligned release.
lint_off -rule SYNCASYNCNET -file "*rtl/darter_top.sv" -match "*'darter_top.g_front*.timing_sector_rst'"
