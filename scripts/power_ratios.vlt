`verilator_config
tracing_off -scope "*"
tracing_on -scope "uop_cache_tb.dut.*"
tracing_off -scope "*.u_power_*"
