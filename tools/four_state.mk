# four-state simulator for the testbench, included by tb/bench.mk: $(1) is the file list, $(2) the run
BENCH_4STATE_RUN = poppy sim -f $(1) --top $(BENCH_TOP) --timescale 1ns/1ps -Itb --cache $(BENCH_DIR)/4state \
  +test=$(2) +period_ns=$(BENCH_PERIOD_NS)
