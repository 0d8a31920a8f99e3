# revision B's directed runs; sign-off's bench keeps revision A's twelve runs and takes these as an extra bench
REV_B_DIRECTED = reset_status reset_clear reset_timing irq_enables irq_readback id_revision

REV_B_BENCH_DIR = $(REV_B_DIR)/bench
REV_B_BENCH_RUNS = $(BENCH_RUNS) $(REV_B_DIRECTED)
REV_B_BENCH_RTL = $(abspath $(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REV_B_JSON)))

# The bench is made from the copies' folder. Its -Itb and the runs' tests/cases then name the patched copies,
# where from the project's folder they would name revision A's.
.PHONY: rev_b_bench
rev_b_bench: $(REV_B_SOURCES)
	$(MAKE) --no-print-directory -C $(REV_B_DIR) -I $(CURDIR) -f tb/bench.mk bench PYTHON=$(PYTHON) \
	  BENCH_JSON=$(abspath $(REV_B_JSON)) BENCH_DIR=$(abspath $(REV_B_BENCH_DIR)) BENCH_RTL="$(REV_B_BENCH_RTL)" \
	  BENCH_SOURCES=$(abspath $(REV_B_DIR)/tb/colobus_chnl_tb.sv) \
	  BENCH_INCLUDES=$(abspath $(REV_B_DIR)/tb/ahb_master.svh) \
	  BENCH_MODELS="$(abspath $(wildcard $(REV_B_DIR)/tests/models/*.v))" BENCH_RUNS="$(REV_B_BENCH_RUNS)"
