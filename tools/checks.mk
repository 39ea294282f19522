# ============================================================================
# checks.mk : simulator runs of the project's own checks
# ============================================================================
# Included after scripts/checks.mk, whose file lists, level defines and
# bad-input rule these targets use. Assertions are left to the testbench, so
# these runs judge only the bench's own checks.

CHECK_POPPY = poppy sim --threads 4 --no-assert --top checks_tb $(addprefix -D ,$(CHECK_DEFINES)) \
              -D CHECKS_TOP=$(CBS_TOP) -D CHECKS_PERIOD_PS=$(CBS_PERIOD)

# $(1) is the file list, $(2) the test, $(3) the log and $(4) more options.
define poppy_check
	@$(CHECK_POPPY) -f $(1) +test=$(2) $(4) --cache $(dir $(3))poppy_cache > $(3) 2>&1; status=$$?; \
	grep -E '^(unknown|strobe|FIGURE|PASS|FAIL)' $(3); \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(3); then \
	  grep -q '^FAIL' $(3) || echo "FAIL cannot run: the simulation ended with $$status, see $(3)"; exit 1; \
	fi
endef

.PHONY: check-fourstate check-fourstate-rtl check-fourstate-netlist check-latency
.PHONY: check-fourstate-bad check-latency-bad

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
check-fourstate: check-fourstate-rtl check-fourstate-netlist

check-fourstate-rtl: $(CHECK_BUILD)/rtl.f
	$(call poppy_check,$<,fourstate,$(CHECK_BUILD)/fourstate_rtl.log,)

check-fourstate-netlist: $(CHECK_BUILD)/netlist.f
	$(call poppy_check,$<,fourstate,$(CHECK_BUILD)/fourstate_netlist.log,-nospecify -D CHECKS_NETLIST)

check-fourstate-bad: $(CHECK_CASES)/fourstate_unreset/rtl.f
	$(call expect_fail,$(CHECK_POPPY) -f $< +test=fourstate,fourstate_unreset)

# ----------------------------------------------------------------------------
# Strobe to port
# ----------------------------------------------------------------------------
check-latency: $(CHECK_BUILD)/rtl.f
	$(call poppy_check,$<,latency,$(CHECK_BUILD)/latency_rtl.log,)

check-latency-bad: $(CHECK_CASES)/latency_extra_stage/rtl.f
	$(call expect_fail,$(CHECK_POPPY) -f $< +test=latency,latency_extra_stage)
