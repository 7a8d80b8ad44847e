# top-level testbench in Poppy, called by scripts/run_bench.sh
#   make -f tools/bench.mk bench-sim FILES=build/bench/files.f TOP=carrier_recovery_tb ARGS="+test=gaps +period_ns=8.695"

BENCH_SIM_THREADS := 3
BENCH_SIM_SEED := 1

.PHONY: bench-sim
bench-sim:
	poppy sim -f $(FILES) --top $(TOP) --timescale 1ns/1ps --threads $(BENCH_SIM_THREADS) \
	  --build-threads $(BENCH_SIM_THREADS) --seed $(BENCH_SIM_SEED) $(ARGS)
