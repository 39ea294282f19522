# ============================================================================
# lockstep.mk : simulator commands of the lock-step run
# ============================================================================
# Included by scripts/lockstep.mk, whose file lists and runs these use.
# Verilator runs the lock-step bench, as the sign-off runs the locked bench.

LOCKSTEP_THREADS ?= 4

# An assigned X becomes a two-state value set at run time, zero at the
# start state that scripts/lockstep.mk sets. A free-running RAM's output
# after a cycle without ce_in then differs from a gated RAM's held output,
# so a read of it shows.
LOCKSTEP_VERILATOR = verilator --binary --timing --timescale 1ns/1ps \
                     -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
                     -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
                     -j $(LOCKSTEP_THREADS) --top-module cbs_lockstep_tb

# The RTL's own assertions are on, except where $(2) is "no": the bad copy
# is built without them, because the assertion on the table's clock enable
# would stop its run before the outputs differ, and the comparison is what
# that run tests.
lockstep_assert = $(if $(filter no,$(1)),--no-assert,--assert)

# $(1) is the work folder, which holds files.f, $(2) the assertion setting
define lockstep_build
	@$(LOCKSTEP_VERILATOR) $(call lockstep_assert,$(2)) --Mdir $(1)/obj -o lockstep_bench -f $(1)/files.f > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; echo "lockstep: FAIL, the bench did not build, see $(1)/build.log"; exit 1; }
endef

# Command of one run: $(1) is the work folder; the run's plusargs follow it
lockstep_command = timeout $(LOCKSTEP_TIMEOUT) $(1)/obj/lockstep_bench +verilator+rand+reset+$(LOCKSTEP_INIT) \
                   +verilator+seed+$(LOCKSTEP_INIT_SEED)

# Four-state run of one case in Poppy, which compiles as it runs: $(1) is the
# work folder; the run's plusargs follow
lockstep_fourstate_command = timeout $(LOCKSTEP_TIMEOUT) poppy sim --threads $(LOCKSTEP_THREADS) --top cbs_lockstep_tb \
                             -f $(1)/files.f --cache $(1)/poppy_cache
