# the SRAM macros' duty in the workload run and their power from sign-off, included by the top Makefile

POWER_PYTHON ?= python3
POWER_DIR ?= $(BUILD_DIR)/power
POWER_THREADS ?= 4
POWER_TIMEOUT_S ?= 1800

MACRO_DUTY_TEST ?= workload
MACRO_DUTY_MACROS ?= u_delay_line.u_bank_0 u_delay_line.u_bank_1 u_delay_line.u_bank_2 u_delay_line.u_bank_3 \
  u_coef_store.u_bank u_fft_mem.u_bank_0 u_fft_mem.u_bank_1 u_fft_mem.u_bank_2 u_fft_mem.u_bank_3 \
  u_fft_mem.u_bank_4 u_fft_mem.u_bank_5 u_fft_mem.u_bank_6 u_fft_mem.u_bank_7 u_chan_state.u_bank
MACRO_DUTY_MODELS ?= $(filter $(addprefix %/,$(addsuffix .v,$(MACROS))),$(BENCH_MODELS))
# sign-off's output folder of a run, such as build/signoff/colobus_chnl, or empty for the duty alone
SIGNOFF_POWER_DIR ?=

# the bad input names a ninth FFT bank in place of the eighth
MACRO_DUTY_BAD_MACROS ?= $(patsubst u_fft_mem.u_bank_7,u_fft_mem.u_bank_8,$(MACRO_DUTY_MACROS))

# the bench's build under the wrapper top, into run folder $(1)
macro_duty_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --build-jobs $(POWER_THREADS) --top-module macro_duty_tb -Itb -I$(1) $(BENCH_DEFINES) --Mdir $(1)/verilator \
  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) scripts/power/macro_duty_tb.sv

# $(1) run folder, $(2) macro wrappers, $(3) sign-off folder
macro_duty = $(POWER_PYTHON) scripts/power/macro_duty.py --macros $(2) --models $(MACRO_DUTY_MODELS) \
  --build '$(call macro_duty_build,$(1))' --out $(1) --design $(BENCH_JSON) --test $(MACRO_DUTY_TEST) \
  --period-ns $(BENCH_PERIOD_NS) --timeout $(POWER_TIMEOUT_S) $(addprefix --signoff ,$(3))

.PHONY: macro_duty macro_duty-bad

macro_duty:
	@$(call macro_duty,$(POWER_DIR)/macro_duty,$(MACRO_DUTY_MACROS),$(SIGNOFF_POWER_DIR))

# passes only if the report names the missing macro, and a report that could not run is no catch
macro_duty-bad:
	@out=$$($(call macro_duty,$(POWER_DIR)/macro_duty_bad,$(MACRO_DUTY_BAD_MACROS),) 2>&1); status=$$?; \
	  echo "$$out"; \
	  if [ $$status -eq 0 ] || ! grep -q '^macro_duty: FAIL .* not found' <<< "$$out" \
	    || grep -q 'cannot run' <<< "$$out"; then echo "$@: the bad input was not caught"; exit 1; fi; \
	  echo "$@: the bad input was caught"
