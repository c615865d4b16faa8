REPORTS = build/reports
REPORT_STAGE ?= final

.PHONY: flat-timing vt-mix utilization channels report-cases

# flat timing
# FLAT_SOURCE selects the netlists and parasitics. With signoff they come from
# signoff's own layout and extraction, with flow from the flow's final views. With
# placed they are written from the placed databases, with estimated parasitics and
# ideal clocks, which gives only an early look before routing.
FLAT_SOURCE ?= signoff
FLAT_CORNERS ?= SS TT FF
FLAT_MODES ?= func shift bist
FLAT_THREADS ?= 1
FLAT_PLACED = build/flat/placed
FLAT_OUT = build/flat/$(FLAT_SOURCE)/timing
FLAT_CLOCK_TREE_BUILT = 1
FLAT_INPUTS =

ifeq ($(FLAT_SOURCE),signoff)
FLAT_PARTITION_NETLIST ?= build/signoff/$(PART)/layout/final.v
FLAT_TOP_NETLIST ?= build/signoff/$(TOP)/layout/final.v
FLAT_PARTITION_SPEF ?= build/signoff/$(PART)/parasitics/{CORNER}.spef
FLAT_TOP_SPEF ?= build/signoff/$(TOP)/parasitics/{CORNER}.spef
else ifeq ($(FLAT_SOURCE),flow)
FLAT_PARTITION_NETLIST ?= $(PART_DIR)/final.v
FLAT_TOP_NETLIST ?= $(TOP_DIR)/final.v
FLAT_PARTITION_SPEF ?= $(PART_DIR)/final.spef
FLAT_TOP_SPEF ?= $(TOP_DIR)/final.spef
else ifeq ($(FLAT_SOURCE),placed)
FLAT_PARTITION_NETLIST = $(FLAT_PLACED)/$(PART)/place.v
FLAT_TOP_NETLIST = $(FLAT_PLACED)/$(TOP)/place.v
FLAT_PARTITION_SPEF = $(FLAT_PLACED)/$(PART)/place.spef
FLAT_TOP_SPEF = $(FLAT_PLACED)/$(TOP)/place.spef
FLAT_CLOCK_TREE_BUILT = 0
FLAT_INPUTS = $(FLAT_PARTITION_NETLIST) $(FLAT_TOP_NETLIST)
else
$(error FLAT_SOURCE is signoff, flow or placed, not $(FLAT_SOURCE))
endif

FLAT_ENV = PARTITION_NETLIST='$(FLAT_PARTITION_NETLIST)' TOP_NETLIST='$(FLAT_TOP_NETLIST)' \
    PARTITION_SPEF='$(FLAT_PARTITION_SPEF)' TOP_SPEF='$(FLAT_TOP_SPEF)' \
    CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE_BUILT)
FLAT_STA = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl
FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_OUT)/$(mode)_$(corner).summary))

$(FLAT_PLACED)/$(PART)/place.v $(FLAT_PLACED)/$(PART)/place.spef &: $(PART_DIR)/place.odb scripts/placed_parasitics.tcl
	ODB=$< OUT=$(@D) $(OPENROAD) -log $(@D).log scripts/placed_parasitics.tcl

$(FLAT_PLACED)/$(TOP)/place.v $(FLAT_PLACED)/$(TOP)/place.spef &: $(TOP_DIR)/place.odb $(PART_DIR)/$(PART)_ss.lib \
        scripts/placed_parasitics.tcl
	ODB=$< PARTITION_LIB=$(PART_DIR)/$(PART)_ss.lib OUT=$(@D) $(OPENROAD) -log $(@D).log scripts/placed_parasitics.tcl

# A session that fails still writes its summary, so that every session runs and
# flat-timing reports them together. A missing summary counts as a failure.
$(FLAT_OUT)/%.summary: $(FLAT_INPUTS) FORCE
	@mkdir -p $(@D)
	@rm -f $@
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) OUT=$(@D) $(FLAT_ENV) \
	    $(FLAT_STA) > $(@D)/$*.log 2>&1 || true

flat-timing: $(FLAT_SESSIONS)
	@mkdir -p $(REPORTS)
	@{ printf '%-20s %17s %17s %17s\n' "" "worst (ps)" "setup across (ps)" "hold across (ps)"; \
	   printf '%-6s %-6s %-6s %8s %8s %8s %8s %8s %8s  %s\n' mode corner result setup hold into "out of" into "out of" note; \
	   for session in $(FLAT_SESSIONS); do cat $$session 2>/dev/null || echo "$$session missing"; done; \
	} | tee $(REPORTS)/flat_timing_$(FLAT_SOURCE).txt
	@for session in $(FLAT_SESSIONS); do \
	    grep -q '^[a-z]* *[A-Z]* *pass ' $$session 2>/dev/null || { echo "flat-timing: failed"; exit 1; }; \
	done; echo "flat-timing: every session passed"

# threshold mix at each level
vt-mix:
	@mkdir -p $(REPORTS)
	rm -f $(REPORTS)/vt_mix_$(PART).txt $(REPORTS)/vt_mix_$(TOP).txt
	status=0; \
	LEVEL=$(PART) ODB=$(PART_DIR)/$(REPORT_STAGE).odb REPORT=$(REPORTS)/vt_mix_$(PART).txt \
	    $(OPENROAD) scripts/vt_mix.tcl || status=1; \
	LEVEL=$(TOP) ODB=$(TOP_DIR)/$(REPORT_STAGE).odb REPORT=$(REPORTS)/vt_mix_$(TOP).txt \
	    $(OPENROAD) scripts/vt_mix.tcl || status=1; \
	exit $$status

# partition utilization
utilization:
	@mkdir -p $(REPORTS)
	rm -f $(REPORTS)/utilization.txt
	ODB=$(PART_DIR)/$(REPORT_STAGE).odb REPORT=$(REPORTS)/utilization.txt $(OPENROAD) scripts/utilization.tcl

# channels and spine at the top
channels:
	@mkdir -p $(REPORTS)
	rm -f $(REPORTS)/channels.txt
	ODB=$(TOP_DIR)/$(REPORT_STAGE).odb REPORT=$(REPORTS)/channels.txt $(OPENROAD) scripts/channels.tcl

# bad inputs, each of which must fail its check for the stated reason
REPORT_CASES = $(REPORTS)/cases

report-cases: $(FLAT_INPUTS)
	@rm -rf $(REPORT_CASES)
	@mkdir -p $(REPORT_CASES)/floorplan_45
	! MODE=func CORNER=SS OUT=$(REPORT_CASES) SDC=tests/cases/spmv_top_func_700ps.sdc $(FLAT_ENV) \
	    $(FLAT_STA) > $(REPORT_CASES)/flat_timing.log 2>&1
	grep 'endpoints fail setup' $(REPORT_CASES)/func_SS.summary

	ODB=$(PART_DIR)/$(REPORT_STAGE).odb CASE_ODB=$(REPORT_CASES)/all_slvt.odb \
	    $(OPENROAD) tests/cases/spmv_partition_all_slvt.tcl > $(REPORT_CASES)/all_slvt.log
	! LEVEL=$(PART) ODB=$(REPORT_CASES)/all_slvt.odb REPORT=$(REPORT_CASES)/vt_mix.txt \
	    $(OPENROAD) scripts/vt_mix.tcl > $(REPORT_CASES)/vt_mix.log
	grep '^FAIL  slvt' $(REPORT_CASES)/vt_mix.txt

	ln -s $(abspath $(PART_DIR)/synth.v) $(REPORT_CASES)/floorplan_45/synth.v
	DESIGN=$(PART) RESULTS=$(REPORT_CASES)/floorplan_45 SETTINGS=tests/cases/spmv_partition_utilization_45.tcl \
	    SDC=$(PART_SDC) $(OPENROAD) -log $(REPORT_CASES)/floorplan_45/floorplan.log flow/floorplan.tcl > /dev/null
	! ODB=$(REPORT_CASES)/floorplan_45/floorplan.odb REPORT=$(REPORT_CASES)/utilization.txt \
	    $(OPENROAD) scripts/utilization.tcl > $(REPORT_CASES)/utilization.log
	grep '^FAIL  utilization' $(REPORT_CASES)/utilization.txt

	ODB=$(TOP_DIR)/$(REPORT_STAGE).odb CASE_ODB=$(REPORT_CASES)/column_shift.odb \
	    $(OPENROAD) tests/cases/spmv_top_column_shift.tcl > $(REPORT_CASES)/column_shift.log
	! ODB=$(REPORT_CASES)/column_shift.odb REPORT=$(REPORT_CASES)/channels.txt \
	    $(OPENROAD) scripts/channels.tcl > $(REPORT_CASES)/channels.log
	grep '^FAIL   channel' $(REPORT_CASES)/channels.txt
	@echo "report-cases: every bad input failed its check"

# hold lost from global to detailed route: every register data pin of the top in func,
# timed on groute.odb with its global routes and on route.odb with its extraction,
# at FF and SS, one corner a session
.PHONY: hold-loss
HOLD_LOSS = $(REPORTS)/hold_loss
hold-loss: $(TOP_DIR)/groute.odb $(TOP_DIR)/route.odb $(TOP_DIR)/eco_route.spef
	mkdir -p $(HOLD_LOSS)
	status=0; pids=; for corner in FF SS; do \
	    lib=$(TOP_PARTITION_LIB); if [ $$corner = FF ]; then lib=$(TOP_PARTITION_LIB_FAST); fi; \
	    CORNER=$$corner CHECK_DB=$(TOP_DIR)/groute.odb PARTITION_LIB=$$lib OUT=$(HOLD_LOSS)/groute_$$corner.txt \
	        openroad -threads 2 -exit -no_init -log $(HOLD_LOSS)/groute_$$corner.log scripts/hold_loss.tcl & pids="$$pids $$!"; \
	    CORNER=$$corner CHECK_DB=$(TOP_DIR)/route.odb CHECK_SPEF=$(TOP_DIR)/eco_route.spef PARTITION_LIB=$$lib \
	        OUT=$(HOLD_LOSS)/route_$$corner.txt \
	        openroad -threads 2 -exit -no_init -log $(HOLD_LOSS)/route_$$corner.log scripts/hold_loss.tcl & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; test $$status -eq 0
	for corner in FF SS; do \
	    python3 scripts/hold_loss.py $(HOLD_LOSS)/groute_$$corner.txt $(HOLD_LOSS)/route_$$corner.txt $$corner || exit 1; \
	done | tee $(HOLD_LOSS)/summary.txt
