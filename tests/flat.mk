# FLAT TIMING AND PORT BUDGETS
FLAT_DIR := $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_INPUTS ?= final
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_SCRIPTS := scripts/flat_timing/flat_timing.tcl flow/common/settings.tcl
FLAT_GROUPS := $(FLAT_DIR)/port_groups.txt

FLAT_PARTITION_NETLIST ?= $(BUILD)/ccb_partition/views/ccb_partition.v
FLAT_PARTITION_SPEF_slow ?= $(BUILD)/ccb_partition/views/ccb_partition_slow.spef
FLAT_PARTITION_SPEF_fast ?= $(BUILD)/ccb_partition/views/ccb_partition_fast.spef
FLAT_PARTITION_LEF ?= $(BUILD)/ccb_partition/views/ccb_partition.lef
FLAT_PARTITION_LIB_slow ?= $(BUILD)/ccb_partition/views/ccb_partition_slow.lib
FLAT_PARTITION_LIB_fast ?= $(BUILD)/ccb_partition/views/ccb_partition_fast.lib
FLAT_TOP_NETLIST ?= $(BUILD)/kearsarge_ccb/6_final.v
FLAT_TOP_SPEF ?= $(BUILD)/kearsarge_ccb/6_final.spef

# The latest checkpoint of each level that exists.
FLAT_PARTITION_STAGES := 5_place 5_2_cts 5_3_global_route 5_4_route
FLAT_TOP_STAGES := 3_place 4_2_cts 5_1_global_route 5_2_route
FLAT_PARTITION_CHECKPOINT ?= $(or $(lastword $(wildcard $(FLAT_PARTITION_STAGES:%=$(BUILD)/ccb_partition/%.odb))),$(BUILD)/ccb_partition/5_place.odb)
FLAT_TOP_CHECKPOINT ?= $(or $(lastword $(wildcard $(FLAT_TOP_STAGES:%=$(BUILD)/kearsarge_ccb/%.odb))),$(BUILD)/kearsarge_ccb/3_place.odb)

# Until both levels are routed, FLAT_INPUTS=top-checkpoint takes the top from its latest checkpoint and
# FLAT_INPUTS=checkpoint takes both levels from theirs. A checkpoint's netlist and parasitics are written
# here, and every report names what it was run on.
ifeq ($(FLAT_INPUTS),final)
FLAT_PARTITION_FROM := final
FLAT_TOP_FROM := final
else ifeq ($(FLAT_INPUTS),top-checkpoint)
FLAT_PARTITION_FROM := final
FLAT_TOP_FROM := $(basename $(notdir $(FLAT_TOP_CHECKPOINT)))
else ifeq ($(FLAT_INPUTS),checkpoint)
FLAT_PARTITION_FROM := $(basename $(notdir $(FLAT_PARTITION_CHECKPOINT)))
FLAT_TOP_FROM := $(basename $(notdir $(FLAT_TOP_CHECKPOINT)))
else
$(error FLAT_INPUTS is final, top-checkpoint or checkpoint, not $(FLAT_INPUTS))
endif

FLAT_SOURCES := $(FLAT_PARTITION_LEF) $(FLAT_PARTITION_LIB_slow) $(FLAT_PARTITION_LIB_fast)
FLAT_VIEWS :=
ifeq ($(FLAT_PARTITION_FROM),final)
FLAT_SOURCES += $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF_slow) $(FLAT_PARTITION_SPEF_fast)
else
FLAT_SOURCES += $(FLAT_PARTITION_CHECKPOINT)
FLAT_PARTITION_NETLIST := $(FLAT_DIR)/checkpoint/ccb_partition.v
FLAT_PARTITION_SPEF_slow := $(FLAT_DIR)/checkpoint/ccb_partition.spef
FLAT_PARTITION_SPEF_fast := $(FLAT_DIR)/checkpoint/ccb_partition.spef
FLAT_VIEWS += $(FLAT_DIR)/checkpoint/ccb_partition.stamp
endif
ifeq ($(FLAT_TOP_FROM),final)
FLAT_SOURCES += $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
else
FLAT_SOURCES += $(FLAT_TOP_CHECKPOINT)
FLAT_TOP_NETLIST := $(FLAT_DIR)/checkpoint/kearsarge_ccb.v
FLAT_TOP_SPEF := $(FLAT_DIR)/checkpoint/kearsarge_ccb.spef
FLAT_VIEWS += $(FLAT_DIR)/checkpoint/kearsarge_ccb.stamp
endif

.PHONY: flat-timing budget-table flat-reject flat-excerpts flat-force
flat-force:

# INPUTS
# The other levels' files are never prerequisites here, so this never starts their flows. A stamp with their
# hashes is rewritten only when one changes.
$(FLAT_DIR)/inputs.stamp: flat-force
	@mkdir -p $(@D)
	@missing=0; for file in $(FLAT_SOURCES); do \
	  [ -f $$file ] || { echo "flat timing: $$file is missing"; missing=1; }; \
	done; exit $$missing
	@{ echo "partition $(FLAT_PARTITION_FROM), top $(FLAT_TOP_FROM)"; sha256sum $(FLAT_SOURCES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flat timing: inputs changed"; fi

# CHECKPOINT VIEWS
$(FLAT_DIR)/checkpoint/ccb_partition.stamp: $(FLAT_DIR)/inputs.stamp scripts/flat_timing/checkpoint_views.tcl
	mkdir -p $(@D)
	env ROOT=$(ROOT) PLATFORM=$(PLATFORM) THREADS=$(FLAT_THREADS) CHECKPOINT=$(FLAT_PARTITION_CHECKPOINT) \
	  NETLIST=$(FLAT_PARTITION_NETLIST) SPEF=$(FLAT_PARTITION_SPEF_slow) \
	  openroad -no_init -exit -threads $(FLAT_THREADS) scripts/flat_timing/checkpoint_views.tcl > $(@D)/ccb_partition.log 2>&1
	grep "^checkpoint views" $(@D)/ccb_partition.log
	touch $@

$(FLAT_DIR)/checkpoint/kearsarge_ccb.stamp: $(FLAT_DIR)/inputs.stamp scripts/flat_timing/checkpoint_views.tcl
	mkdir -p $(@D)
	env ROOT=$(ROOT) PLATFORM=$(PLATFORM) THREADS=$(FLAT_THREADS) CHECKPOINT=$(FLAT_TOP_CHECKPOINT) \
	  NETLIST=$(FLAT_TOP_NETLIST) SPEF=$(FLAT_TOP_SPEF) \
	  openroad -no_init -exit -threads $(FLAT_THREADS) scripts/flat_timing/checkpoint_views.tcl > $(@D)/kearsarge_ccb.log 2>&1
	grep "^checkpoint views" $(@D)/kearsarge_ccb.log
	touch $@

# PORT GROUPS
# The [[timing.port]] groups of each mode, from the top's limits and the partition's limits and budgets. The list
# is rewritten only when it changes, so that the sessions don't run again for a change elsewhere in the script.
$(FLAT_GROUPS): signoff/kearsarge_ccb.limits.toml signoff/ccb_partition.limits.toml signoff/ccb_partition.budgets.toml \
  scripts/flat_timing/worst_paths.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/flat_timing/worst_paths.py groups --top signoff/kearsarge_ccb.limits.toml \
	  --partition signoff/ccb_partition.limits.toml signoff/ccb_partition.budgets.toml --output $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# REFERENCE REGISTERS
# A session of the top alone, with the partition's Liberty, names the register that the top's SDC takes as the
# reference of each clock's port delays in this mode and corner. The flat session of the same name takes it too.
FLAT_REFERENCE_RUN = env ROOT=$(ROOT) PLATFORM=$(PLATFORM) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) PARTITION_LEF=$(FLAT_PARTITION_LEF) \
  PARTITION_LIB_SLOW=$(FLAT_PARTITION_LIB_slow) PARTITION_LIB_FAST=$(FLAT_PARTITION_LIB_fast) REFERENCE_OUT=$(3) \
  openroad -no_init -exit -threads $(FLAT_THREADS) scripts/flat_timing/reference.tcl

$(FLAT_DIR)/reference/%.txt: $(FLAT_DIR)/inputs.stamp $(FLAT_VIEWS) scripts/flat_timing/reference.tcl \
  flow/common/settings.tcl flow/top/views.tcl $(wildcard sdc/kearsarge_ccb_*.sdc)
	mkdir -p $(@D)
	$(call FLAT_REFERENCE_RUN,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@) > $(@D)/$*.log 2>&1 \
	  || { grep -E "^Error|ERROR" $(@D)/$*.log | tail -5; echo "flat timing: no reference registers for $*"; exit 1; }
	grep "^reference" $(@D)/$*.log

.SECONDARY: $(FLAT_SESSIONS:%=$(FLAT_DIR)/reference/%.txt)

# SESSIONS
# A session fails only when it can't run. Slack is judged by flat-timing, so that the table is written either way.
# Each also writes the worst setup and hold path of every clock and port group (worst_paths.txt and .rpt).
$(FLAT_DIR)/%/summary.txt: $(FLAT_DIR)/inputs.stamp $(FLAT_VIEWS) $(FLAT_SCRIPTS) $(FLAT_GROUPS) $(wildcard sdc/kearsarge_ccb_*.sdc) \
  $(FLAT_DIR)/reference/%.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	env ROOT=$(ROOT) PLATFORM=$(PLATFORM) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_PARTITION_FROM=$(FLAT_PARTITION_FROM) FLAT_TOP_FROM=$(FLAT_TOP_FROM) FLAT_OUT=$(@D) FLAT_PORT_GROUPS=$(FLAT_GROUPS) \
	  FLAT_REFERENCE=$(FLAT_DIR)/reference/$*.txt \
	  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(word 2,$(subst _, ,$*))) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing/flat_timing.tcl > $(@D)/session.log 2>&1 \
	  || { grep -E "^Error" $(@D)/session.log | tail -5; echo "flat timing: session $* did not finish"; exit 1; }
	test -s $@

FLAT_UNBOUNDED := ^unconstrained endpoint .* unbounded$$

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.txt)
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  grep -E "^(partition|top|clocks|reference|setup|hold|unconstrained|unannotated|boundary)" $(FLAT_DIR)/$$session/summary.txt \
	    | sed "s/^/$$session: /"; \
	  if awk '/^(setup|hold) WNS/ && $$3 < 0 { found = 1 } END { exit !found }' $(FLAT_DIR)/$$session/summary.txt; then \
	    echo "flat timing: $$session misses"; status=1; \
	  fi; \
	  if grep -qE '$(FLAT_UNBOUNDED)' $(FLAT_DIR)/$$session/summary.txt; then \
	    echo "flat timing: $$session has an endpoint that no check reaches"; status=1; \
	  fi; \
	done; \
	if [ "$(FLAT_INPUTS)" != final ]; then echo "flat timing: not run on the final views of both levels"; fi; \
	exit $$status

# BUDGET TABLE
FLAT_BUDGET_TABLE ?= doc/budgets.rst

budget-table: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.txt)
	$(PYTHON) scripts/flat_timing/budget_table.py --budgets signoff/ccb_partition.budgets.toml \
	  --sdc sdc/ccb_partition_func.sdc --slow $(FLAT_DIR)/func_slow --fast $(FLAT_DIR)/func_fast \
	  --sessions $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)) --output $(FLAT_BUDGET_TABLE)

# EXCERPTS
# The run rows of runs/runs.csv that built the two databases are named on the command line, for example
# make flat-excerpts FLAT_PARTITION_RUN=33 FLAT_TOP_RUN=34.
flat-excerpts: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.txt)
	@test -n "$(FLAT_PARTITION_RUN)" -a -n "$(FLAT_TOP_RUN)" \
	  || { echo "flat excerpts: give FLAT_PARTITION_RUN and FLAT_TOP_RUN, the runs that built the two databases"; exit 1; }
	$(PYTHON) scripts/flat_timing/worst_paths.py excerpts --flat $(FLAT_DIR) --partition-run $(FLAT_PARTITION_RUN) \
	  --top-run $(FLAT_TOP_RUN) --runs runs/runs.csv --output runs/flat_timing_excerpts.rst

# REJECTS
# Each check must fail on a bad input: the lane budget cut to 100 ps in the budget file and the SDC, a summary
# with a line it can't read, a session without its top parasitics, a func session whose SDC has lost the
# reset inputs' path delays, which leaves the synchronizers' first stages without any check, a top SDC that
# takes no reference register for core_clk, and reference files that name a partition register, a register
# that does not exist, no register for core_clk, a clock that the SDC never asks for, or no clock tree.
FLAT_REJECT_SESSION = env ROOT=$(ROOT) PLATFORM=$(PLATFORM) FLAT_MODE=func FLAT_CORNER=slow \
  FLAT_PARTITION_FROM=$(FLAT_PARTITION_FROM) FLAT_TOP_FROM=$(FLAT_TOP_FROM) FLAT_OUT=$(FLAT_DIR)/reject/$(1) \
  FLAT_PORT_GROUPS=$(FLAT_GROUPS) FLAT_REFERENCE=$(FLAT_DIR)/reject/$(1).txt PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  PARTITION_SPEF=$(FLAT_PARTITION_SPEF_slow) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing/flat_timing.tcl > $(FLAT_DIR)/reject/$(1).log 2>&1

flat-reject: $(FLAT_DIR)/func_slow/summary.txt $(FLAT_DIR)/func_fast/summary.txt $(FLAT_GROUPS)
	rm -rf $(FLAT_DIR)/reject
	mkdir -p $(FLAT_DIR)/reject/func_slow
	sed 's/0\.460/0.100/' signoff/ccb_partition.budgets.toml > $(FLAT_DIR)/reject/budgets.toml
	sed 's/-max 460 /-max 100 /' sdc/ccb_partition_func.sdc > $(FLAT_DIR)/reject/ccb_partition_func.sdc
	! $(PYTHON) scripts/flat_timing/budget_table.py --budgets $(FLAT_DIR)/reject/budgets.toml \
	  --sdc $(FLAT_DIR)/reject/ccb_partition_func.sdc --slow $(FLAT_DIR)/func_slow --fast $(FLAT_DIR)/func_fast \
	  --sessions $(FLAT_DIR)/func_slow --output $(FLAT_DIR)/reject/budgets.rst 2> $(FLAT_DIR)/reject/budget.txt
	grep "against 100 ps" $(FLAT_DIR)/reject/budget.txt
	cp $(FLAT_DIR)/func_slow/ports.txt $(FLAT_DIR)/reject/func_slow/
	{ cat $(FLAT_DIR)/func_slow/summary.txt; echo "setup WNS pending"; } > $(FLAT_DIR)/reject/func_slow/summary.txt
	! $(PYTHON) scripts/flat_timing/budget_table.py --budgets signoff/ccb_partition.budgets.toml \
	  --sdc sdc/ccb_partition_func.sdc --slow $(FLAT_DIR)/reject/func_slow --fast $(FLAT_DIR)/func_fast \
	  --sessions $(FLAT_DIR)/func_slow --output $(FLAT_DIR)/reject/budgets.rst 2> $(FLAT_DIR)/reject/summary.txt
	grep "line not understood" $(FLAT_DIR)/reject/summary.txt
	! env ROOT=$(ROOT) PLATFORM=$(PLATFORM) FLAT_MODE=func FLAT_CORNER=slow FLAT_PARTITION_FROM=$(FLAT_PARTITION_FROM) \
	  FLAT_TOP_FROM=$(FLAT_TOP_FROM) FLAT_OUT=$(FLAT_DIR)/reject/session FLAT_PORT_GROUPS=$(FLAT_GROUPS) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  FLAT_REFERENCE=$(FLAT_DIR)/reference/func_slow.txt \
	  PARTITION_SPEF=$(FLAT_PARTITION_SPEF_slow) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_DIR)/reject/none.spef \
	  sta -no_init -no_splash -exit scripts/flat_timing/flat_timing.tcl > $(FLAT_DIR)/reject/session.txt 2>&1
	grep "none.spef is missing" $(FLAT_DIR)/reject/session.txt
	cp -r sdc $(FLAT_DIR)/reject/sdc
	sed -i '/^set_max_delay .* -from \[get_ports [a-z]*_rst_n\]$$/d' $(FLAT_DIR)/reject/sdc/kearsarge_ccb_func.sdc
	! grep -q "^set_max_delay .*_rst_n" $(FLAT_DIR)/reject/sdc/kearsarge_ccb_func.sdc
	env ROOT=$(ROOT) PLATFORM=$(PLATFORM) FLAT_MODE=func FLAT_CORNER=slow FLAT_PARTITION_FROM=$(FLAT_PARTITION_FROM) \
	  FLAT_TOP_FROM=$(FLAT_TOP_FROM) FLAT_OUT=$(FLAT_DIR)/reject/unbounded FLAT_PORT_GROUPS=$(FLAT_GROUPS) \
	  FLAT_SDC=$(FLAT_DIR)/reject/sdc/kearsarge_ccb_func.sdc FLAT_REFERENCE=$(FLAT_DIR)/reference/func_slow.txt \
	  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  PARTITION_SPEF=$(FLAT_PARTITION_SPEF_slow) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing/flat_timing.tcl > $(FLAT_DIR)/reject/unbounded.txt 2>&1
	grep -E '$(FLAT_UNBOUNDED)' $(FLAT_DIR)/reject/unbounded/summary.txt
	cp -r sdc $(FLAT_DIR)/reject/reference_sdc
	sed -i 's/\[at_mean_arrival core_clk\]/[list -clock core_clk]/' $(FLAT_DIR)/reject/reference_sdc/kearsarge_ccb_func.sdc
	grep -q "^set core_outside \[list -clock core_clk\]$$" $(FLAT_DIR)/reject/reference_sdc/kearsarge_ccb_func.sdc
	! FLAT_SDC=$(FLAT_DIR)/reject/reference_sdc/kearsarge_ccb_func.sdc \
	  $(call FLAT_REFERENCE_RUN,func,slow,$(FLAT_DIR)/reject/reference.txt) > $(FLAT_DIR)/reject/reference.log 2>&1
	grep "the SDC took no reference register for core_clk" $(FLAT_DIR)/reject/reference.log
	{ grep -v "^core_clk " $(FLAT_DIR)/reference/func_slow.txt; \
	  echo 'core_clk {u_partition_e0/g_lane[0].u_lane.u_frame_align.basic_frame[0]$$_SDFFE_PP0P_/CLK}'; } > $(FLAT_DIR)/reject/partition.txt
	! $(call FLAT_REJECT_SESSION,partition)
	grep "is not a spine register" $(FLAT_DIR)/reject/partition.log
	{ grep -v "^core_clk " $(FLAT_DIR)/reference/func_slow.txt; echo 'core_clk {u_time_base.absent/CLK}'; } > $(FLAT_DIR)/reject/absent.txt
	! $(call FLAT_REJECT_SESSION,absent)
	grep "is not in the flat netlist" $(FLAT_DIR)/reject/absent.log
	grep -v "^core_clk " $(FLAT_DIR)/reference/func_slow.txt > $(FLAT_DIR)/reject/unnamed.txt
	! $(call FLAT_REJECT_SESSION,unnamed)
	grep "no reference register for core_clk" $(FLAT_DIR)/reject/unnamed.log
	{ cat $(FLAT_DIR)/reference/func_slow.txt; sed -n 's/^core_clk /spare_clk /p' $(FLAT_DIR)/reference/func_slow.txt; } \
	  > $(FLAT_DIR)/reject/unasked.txt
	! $(call FLAT_REJECT_SESSION,unasked)
	grep "the SDC took no reference register for spare_clk" $(FLAT_DIR)/reject/unasked.log
	sed 's/ .*/ none/' $(FLAT_DIR)/reference/func_slow.txt > $(FLAT_DIR)/reject/ideal.txt
	! $(call FLAT_REJECT_SESSION,ideal)
	grep "differ on whether the top has a clock tree" $(FLAT_DIR)/reject/ideal.log
	@echo "flat reject: all ten bad inputs failed"
