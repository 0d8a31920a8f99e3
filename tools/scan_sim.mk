# four-state simulator for the scan shift and the reset check, included by scripts/scan/scan.mk: $(1) is the run folder
SCAN_SHIFT_SIM = poppy sim -f $(1)/files.f -f $(1)/chains.f --top scan_shift_tb --timescale 1ns/1ps -nospecify \
  --threads $(SCAN_THREADS) --cache $(1)/cache
XCHECK_SIM = poppy sim -f $(1)/files.f --top xcheck_tb --timescale 1ns/1ps --threads $(SCAN_THREADS) --cache $(1)/cache
