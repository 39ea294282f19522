# ============================================================================
# power_estimate.mk : simulator commands of the placement power estimate
# ============================================================================
# Included by scripts/power_estimate.mk, whose folder, file lists and
# defines these rules use.
#
# Verilator runs the placed netlist and writes the activity as SAIF. The
# project's simulator was tried first: its activity file names the nets of
# the scope only and leaves the cells out, so the layout tool's read_saif,
# which matches cell pins, annotated only the ports.

POWER_THREADS  ?= 4
POWER_TIMEOUT  ?= 1800

# Activity scope as the layout tool reads it, and the same scope as the
# simulator's trace settings name it
POWER_SCOPE    := power_bench/bench/dut
POWER_SIM_TOP  := power_bench

# Every uninitialized bit takes a value from the seed, as in the sign-off's
# netlist runs. The C++ is built without optimization: the build of about
# 60,000 traced cells still takes 14 to 20 minutes.
POWER_VERILATOR = verilator --binary --timing --timescale 1ns/1ps \
                  --trace-saif --trace-underscore \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
                  --x-initial unique --x-assign unique \
                  -j $(POWER_THREADS) -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
                  --top-module $(POWER_SIM_TOP)
POWER_RUN_INIT := +verilator+rand+reset+2 +verilator+seed+7

# ----------------------------------------------------------------------------
# Bench top and trace settings
# ----------------------------------------------------------------------------
# The locked bench runs as an instance of a small top that opens the
# activity file. Only the design under test is traced: the bench's own
# signals and tables would make the file and the run far larger.
define power_bench_text
`timescale 1ns/1ps
module $(POWER_SIM_TOP);
  cbs_tb bench ();
  string  activity = "activity.saif";
  longint from_ns  = 0;
  longint to_ns    = 0;
  initial begin
    void'($$value$$plusargs("activity=%s", activity));
    void'($$value$$plusargs("activity_from_ns=%d", from_ns));
    void'($$value$$plusargs("activity_to_ns=%d", to_ns));
    #(from_ns * 1ns);
    $$dumpfile(activity);
    $$dumpvars(0, bench.dut);
    $$display("ACTIVITY from %0d ns", from_ns);
    if (to_ns > from_ns) begin
      #((to_ns - from_ns) * 1ns);
      $$display("ACTIVITY to %0d ns", to_ns);
      $$finish;
    end
  end
  initial forever begin
    #1us;
    $$display("time %0t", $$realtime);
    $$fflush();
  end
endmodule
endef

define power_trace_text
`verilator_config
tracing_off -scope "$(POWER_SIM_TOP).bench.*"
tracing_on -scope "$(POWER_SIM_TOP).bench.dut.*"
endef

$(POWER_DIR)/power_bench.sv: tools/power_estimate.mk
	$(shell mkdir -p $(@D))$(file >$@,$(power_bench_text))$(file >$(POWER_DIR)/trace.vlt,$(power_trace_text))

# ----------------------------------------------------------------------------
# Flip-flops with a clock-to-output delay
# ----------------------------------------------------------------------------
# The kit's flip-flop models switch their output in zero time. This
# simulator evaluates a flip-flop whose output reaches a clock gate enable
# together with the clock logic, ahead of the others, so the next stage can
# take the new value in the same edge: on cbs4 the reset synchronizer and the
# monitor path came out one stage short and the bench failed. Every
# flip-flop of the run therefore gets a 5 ps output delay, far below half the
# period, through a wrapper that keeps the cell's pin names for the trace.
POWER_FLOP := SDFHx[0-9]+_ASAP7_75t_(R|L|SL)

$(POWER_DIR)/netlist.v: $(POWER_ESTIMATE_NETLIST)
	@mkdir -p $(@D)
	@if grep -qE '^\s*(DFF|ASYNC|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_' $<; then \
	  echo "power estimate: FAIL, $< holds registers other than SDFH, which have no delayed model here"; exit 1; fi
	@sed -E 's/^(\s*)($(POWER_FLOP)) /\1\2_delayed /' $< > $@
	@masters=$$(grep -oE '^\s*$(POWER_FLOP)_delayed ' $@ | sort -u | sed 's/_delayed //'); \
	test -n "$$masters" || { echo "power estimate: FAIL, no flip-flops in $<"; exit 1; }; \
	{ echo '`timescale 1ns/1ps'; \
	  for master in $$masters; do \
	    echo "module $${master}_delayed (QN, D, SE, SI, CLK);"; \
	    echo "  output QN;"; echo "  input D, SE, SI, CLK;"; echo "  wire QN_now;"; \
	    echo "  $$master flop (.QN(QN_now), .D(D), .SE(SE), .SI(SI), .CLK(CLK));"; \
	    echo "  assign #0.005 QN = QN_now;"; echo "endmodule"; \
	  done; } > $(POWER_DIR)/delayed_flops.v
	@echo "power estimate: $$(grep -cE '^\s*$(POWER_FLOP)_delayed ' $@) flip-flops with a 5 ps output delay"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
$(POWER_DIR)/obj/$(POWER_SIM_TOP): $(POWER_DIR)/files.f $(POWER_DIR)/power_bench.sv
	@rm -rf $(POWER_DIR)/obj
	@echo "power estimate: simulator build, $(POWER_DIR)/build.log"
	@start=$$(date +%s); \
	$(POWER_VERILATOR) $(addprefix -D,$(POWER_DEFINES)) --Mdir $(POWER_DIR)/obj -o $(POWER_SIM_TOP) \
	  $(POWER_DIR)/trace.vlt -f $(POWER_DIR)/files.f > $(POWER_DIR)/build.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/build.log; echo "power estimate: FAIL, the simulator build failed"; exit 1; }; \
	echo "power estimate: simulator build $$(( $$(date +%s) - start )) s"

# The bench reads its cases from the repository root, so the run starts
# there. A run cut at the window's end passes when the bench has reported no
# failure up to then. The trace opens at the window's start, but the file's
# duration still counts from time zero, so it is set to the window's length.
POWER_WINDOW_PLUSARGS = $(if $(POWER_WINDOW_NS),+activity_from_ns=$(word 1,$(POWER_WINDOW_NS)) +activity_to_ns=$(word 2,$(POWER_WINDOW_NS)))

$(POWER_DIR)/activity.saif: $(POWER_DIR)/obj/$(POWER_SIM_TOP)
	@rm -f $@ $(POWER_DIR)/sim.log
	@echo "power estimate: workload run$(if $(POWER_WINDOW_NS), from $(word 1,$(POWER_WINDOW_NS)) to $(word 2,$(POWER_WINDOW_NS)) ns), $(POWER_DIR)/sim.log"
	@start=$$(date +%s); \
	timeout $(POWER_TIMEOUT) $(POWER_DIR)/obj/$(POWER_SIM_TOP) $(POWER_TEST) $(POWER_RUN_INIT) $(POWER_WINDOW_PLUSARGS) \
	  +activity=$(abspath $(POWER_DIR))/activity.saif.new > $(POWER_DIR)/sim.log 2>&1; status=$$?; \
	echo "power estimate: workload run $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -h '^FIGURE\|^note: workload\|^BENCH\|^ACTIVITY' $(POWER_DIR)/sim.log | head -20; \
	if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $(POWER_DIR)/sim.log; then \
	  echo "power estimate: FAIL, the workload run did not pass, see $(POWER_DIR)/sim.log"; exit 1; fi; \
	if [ -n "$(POWER_WINDOW_NS)" ]; then \
	  grep -q '^ACTIVITY to $(word 2,$(POWER_WINDOW_NS)) ns' $(POWER_DIR)/sim.log \
	    || { echo "power estimate: FAIL, the run ended before the window's end"; exit 1; }; \
	  grep -q '^(TIMESCALE 1ps)' $(POWER_DIR)/activity.saif.new \
	    || { echo "power estimate: FAIL, the activity file's time unit is not 1 ps"; exit 1; }; \
	  length=$$(( ($(word 2,$(POWER_WINDOW_NS)) - $(word 1,$(POWER_WINDOW_NS))) * 1000 )); \
	  sed -i "1,20s/^(DURATION [0-9]*)/(DURATION $$length)/" $(POWER_DIR)/activity.saif.new; \
	elif ! grep -q '^BENCH PASS' $(POWER_DIR)/sim.log; then \
	  echo "power estimate: FAIL, the workload run did not pass, see $(POWER_DIR)/sim.log"; exit 1; fi; \
	if ! grep -q '(DURATION [1-9]' $(POWER_DIR)/activity.saif.new 2>/dev/null; then \
	  echo "power estimate: FAIL, the run wrote no activity"; exit 1; fi
	@mv $(POWER_DIR)/activity.saif.new $@
