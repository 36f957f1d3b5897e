`verilator_config
// Trace the design alone: the lines of the dut instance are traced again by
// a line that checks.mk appends, or nothing under dut is traced.
tracing_off -file "*tb/*"
