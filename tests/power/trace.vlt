`verilator_config

// The arguments of $dumpvars are ignored by Verilator, so the design's scope is chosen here.
// The testbench's real variables must stay out of the VCD, because OpenSTA skips a real value
// and then reads its code as a token of its own, a timestamp where the code begins with '#'.
tracing_off -scope "*"
tracing_on -scope "*.u_bench.dut*"
