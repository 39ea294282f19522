# ============================================================================
# macro_duty.mk : macro clock duty of the low-power grade
# ============================================================================
# The locked bench runs +test=workload on cbs4_lp_top, with counters bound
# into every SRAM wrapper. The table holds each macro's clock duty against
# its ce duty, and the run fails on a cycle with ce high and the clock
# enable low.

MACRO_DUTY_BUILD     := build/cbs4_lp/duty
MACRO_DUTY_TABLE     := build/cbs4_lp/macro_duty.txt
MACRO_DUTY_BAD_PATCH := tests/cases/macro_duty_table_term.patch
MACRO_DUTY_THREADS   ?= 4
MACRO_DUTY_TIMEOUT   ?= 900

MACRO_DUTY_KIT    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_DUTY_MODELS = views/margin_monitor_stim_pkg.sv views/margin_monitor.v \
                    views/fakeram7_64x256.v views/fakeram_256x64.v views/fakeram7_256x32.v \
                    $(MACRO_DUTY_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    $(MACRO_DUTY_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
MACRO_DUTY_BENCH  = tb/cbs_port_check.sv tb/cbs4_lp_dut.sv tb/cbs_tb.sv scripts/macro_duty.sv

.PHONY: macro-duty macro-duty-bad

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# $(1) is the RTL folder, $(2) the work folder and $(3) the simulator's
# assertion option. The bench's own cbs4_top comes from tb/cbs4_lp_dut.sv,
# so the RTL wrappers of the other four-lane levels stay out.
define macro_duty_run
	@rm -rf $(2) && mkdir -p $(2)
	@test -f $(1)/cbs4_lp_top.sv || { echo "macro-duty: FAIL, no $(1)/cbs4_lp_top.sv"; exit 1; }
	@{ echo $(MACRO_DUTY_MODELS) $(1)/cbs_pkg.sv; \
	   ls $(1)/*.sv | grep -v -e '/cbs_pkg.sv$$' -e '/cbs4_top.sv$$' -e '/cbs4_fast_top.sv$$'; \
	   echo $(MACRO_DUTY_BENCH); } | tr ' ' '\n' > $(2)/files.f
	@verilator --binary --timing $(3) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -DFUNCTIONAL -DUNIT_DELAY= -DCBS_LEVEL_CBS4 --x-initial unique --x-assign unique \
	  -j $(MACRO_DUTY_THREADS) --top-module cbs_tb --Mdir $(2)/obj -o duty_bench -f $(2)/files.f \
	  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; echo "macro-duty: FAIL, the bench did not build"; exit 1; }
	@timeout $(MACRO_DUTY_TIMEOUT) $(2)/obj/duty_bench +test=workload +period_ns=0.889 > $(2)/run.log 2>&1; \
	  echo "macro-duty: run ended with exit $$?" >> $(2)/run.log
endef

# ----------------------------------------------------------------------------
# Duty table
# ----------------------------------------------------------------------------
# Assertions are on, the RTL's clock enable checks included
macro-duty:
	@rm -f $(MACRO_DUTY_TABLE)
	$(call macro_duty_run,rtl,$(MACRO_DUTY_BUILD)/good,--assert)
	@python3 scripts/macro_duty.py $(MACRO_DUTY_BUILD)/good/run.log --out $(MACRO_DUTY_TABLE)
	@test -s $(MACRO_DUTY_TABLE) || { echo "macro-duty: FAIL, no $(MACRO_DUTY_TABLE)"; exit 1; }

# A copy whose table enable drops the scorer's read must fail, once on the
# RTL's assertion and once, with assertions off, on the bound counters alone
macro-duty-bad:
	@rm -rf $(MACRO_DUTY_BUILD)/bad_src && mkdir -p $(MACRO_DUTY_BUILD)/bad_src
	@cp -r rtl $(MACRO_DUTY_BUILD)/bad_src/rtl
	@patch -s -p1 -d $(MACRO_DUTY_BUILD)/bad_src < $(MACRO_DUTY_BAD_PATCH)
	$(call macro_duty_run,$(MACRO_DUTY_BUILD)/bad_src/rtl,$(MACRO_DUTY_BUILD)/bad_assert,--assert)
	$(call macro_duty_run,$(MACRO_DUTY_BUILD)/bad_src/rtl,$(MACRO_DUTY_BUILD)/bad_count,--no-assert)
	@for run in bad_assert bad_count; do \
	  if python3 scripts/macro_duty.py $(MACRO_DUTY_BUILD)/$$run/run.log --out $(MACRO_DUTY_BUILD)/$$run/macro_duty.txt \
	       > $(MACRO_DUTY_BUILD)/$$run/check.log 2>&1; then \
	    echo "macro-duty-bad: $$run passed a table enable without the scorer's read"; exit 1; fi; \
	done
	@grep -q 'Assertion failed.*a_table_clock_enabled' $(MACRO_DUTY_BUILD)/bad_assert/check.log \
	  || { cat $(MACRO_DUTY_BUILD)/bad_assert/check.log; echo "macro-duty-bad: no assertion failure"; exit 1; }
	@grep -q '^macro-duty: FAIL, table lane [0-3]: [1-9][0-9]* cycles with ce high and the clock enable low' \
	  $(MACRO_DUTY_BUILD)/bad_count/check.log \
	  || { cat $(MACRO_DUTY_BUILD)/bad_count/check.log; echo "macro-duty-bad: no cycle counted as missed"; exit 1; }
	@grep -h -m2 'a_table_clock_enabled\|clock enable low' $(MACRO_DUTY_BUILD)/bad_assert/check.log \
	  $(MACRO_DUTY_BUILD)/bad_count/check.log | cut -c1-160
	@echo "macro-duty-bad: a table enable without the scorer's read is caught"
