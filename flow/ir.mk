# static drop at 1.25 times full load, on the final layouts
IR_OUT ?= build/ir
IR_PART_DIR ?= $(PART_DIR)
IR_TOP_DIR ?= $(TOP_DIR)
IR_ACTIVITY_DIR ?= $(POWER_OUT)
IR_SCALE = 1.25
IR_SUPPLY = 0.7
IR_LIMIT_PCT = 3.0
IR_SRAM_MW = 2.5
IR_COPIES = $(foreach index,$(POWER_INDICES),u_part$(index))
IR_RAILS = VDD VSS

# Up to four sessions run side by side, each at a fixed thread count.
IR_THREADS = 4
IR_JOBS = 4
IR_OPENROAD = openroad -no_init -exit -threads $(IR_THREADS)

IR_PART_DB = $(IR_PART_DIR)/final.odb
IR_TOP_DB = $(IR_TOP_DIR)/final.odb
IR_PART_SAIFS = $(foreach copy,$(IR_COPIES),$(IR_ACTIVITY_DIR)/workload_$(copy).saif)
IR_TOP_SAIF = $(IR_ACTIVITY_DIR)/workload_top.saif
IR_TABLES = $(foreach rail,$(IR_RAILS),$(IR_OUT)/partition_drop_$(rail).tbl $(IR_OUT)/top_drop_$(rail).tbl)
IR_ENV = IR_OUT=$(IR_OUT) IR_POWERS=$(IR_OUT) IR_SCALE=$(IR_SCALE) IR_SUPPLY=$(IR_SUPPLY) IR_SRAM_MW=$(IR_SRAM_MW)

.PHONY: ir-full-load ir-full-load-bad-input

# inputs written by the power check and the top's mesh stage
$(POWER_OUT)/workload_%.saif: $(POWER_OUT)/activity.stamp ;

$(TOP_DIR)/bumps_%.loc: $(TOP_DIR)/eco_bump.odb ;

# where the top's grid meets each partition
$(IR_OUT)/feeds.done: $(IR_TOP_DB) scripts/ir_feeds.tcl
	@mkdir -p $(IR_OUT)/feeds
	IR_DB=$< IR_OUT=$(IR_OUT)/feeds IR_SUPPLY=$(IR_SUPPLY) $(IR_OPENROAD) -log $(IR_OUT)/feeds.log scripts/ir_feeds.tcl
	touch $@

# instance power at TT, every partition copy first, since the top takes their ratio
$(IR_OUT)/partition_cells.box: $(IR_OUT)/partition_power.tbl ;

$(IR_OUT)/partition_power.tbl: $(IR_PART_DB) $(IR_PART_DIR)/final.spef $(IR_PART_SAIFS) scripts/ir_power.tcl
	@mkdir -p $(IR_OUT)
	$(IR_ENV) IR_LEVEL=partition IR_DB=$(IR_PART_DB) IR_SPEF=$(IR_PART_DIR)/final.spef \
	    IR_SDC=constraints/$(PART)_func.sdc IR_EXTRA_LIBERTY= \
	    IR_ACTIVITY="$(foreach copy,$(IR_COPIES),$(copy) $(IR_ACTIVITY_DIR)/workload_$(copy).saif)" \
	    $(IR_OPENROAD) -log $(IR_OUT)/partition_power.log scripts/ir_power.tcl

$(IR_OUT)/top_power.tbl: $(IR_OUT)/partition_power.tbl $(IR_TOP_DB) $(IR_TOP_DIR)/final.spef \
    $(IR_PART_DIR)/$(PART)_tt.lib $(IR_TOP_SAIF) scripts/ir_power.tcl
	$(IR_ENV) IR_LEVEL=top IR_DB=$(IR_TOP_DB) IR_SPEF=$(IR_TOP_DIR)/final.spef \
	    IR_SDC=constraints/$(TOP)_func.sdc IR_EXTRA_LIBERTY=$(IR_PART_DIR)/$(PART)_tt.lib IR_ACTIVITY=$(IR_TOP_SAIF) \
	    $(IR_OPENROAD) -log $(IR_OUT)/top_power.log scripts/ir_power.tcl

# each copy's power split over its feed vias, and the top with a load on each via
$(IR_OUT)/loads.done: $(IR_OUT)/partition_power.tbl $(IR_OUT)/partition_cells.box $(IR_OUT)/feeds.done \
    scripts/ir_via_loads.py
	python3 scripts/ir_via_loads.py --cells $(IR_OUT)/partition_cells.box --powers $(IR_OUT) \
	    --feeds $(IR_OUT)/feeds --copies $(IR_COPIES) --rails $(IR_RAILS)
	touch $@

$(IR_OUT)/top_loads.power: $(IR_OUT)/top_loads.odb ;

$(IR_OUT)/top_loads.odb: $(IR_TOP_DB) $(IR_OUT)/loads.done scripts/ir_top_loads.tcl
	IR_DB=$(IR_TOP_DB) IR_OUT=$(IR_OUT) IR_FEEDS=$(IR_OUT)/feeds IR_COPIES="$(IR_COPIES)" \
	    $(IR_OPENROAD) -log $(IR_OUT)/top_loads.log scripts/ir_top_loads.tcl

# drop on each rail
$(IR_OUT)/partition_drop_%.tbl: $(IR_OUT)/partition_power.tbl $(IR_OUT)/feeds.done $(IR_PART_DB) scripts/ir_grid.tcl
	$(IR_ENV) IR_LEVEL=partition IR_NET=$* IR_DB=$(IR_PART_DB) IR_FEEDS=$(IR_OUT)/feeds IR_COPIES="$(IR_COPIES)" \
	    $(IR_OPENROAD) -log $(IR_OUT)/partition_grid_$*.log scripts/ir_grid.tcl

$(IR_OUT)/top_drop_%.tbl: $(IR_OUT)/top_power.tbl $(IR_OUT)/top_loads.odb $(IR_OUT)/top_loads.power \
    $(IR_TOP_DIR)/bumps_%.loc scripts/ir_grid.tcl
	$(IR_ENV) IR_LEVEL=top IR_NET=$* IR_DB=$(IR_OUT)/top_loads.odb IR_COPIES="$(IR_COPIES)" \
	    IR_BUMPS=$(IR_TOP_DIR)/bumps_$*.loc \
	    $(IR_OPENROAD) -log $(IR_OUT)/top_grid_$*.log scripts/ir_grid.tcl

ir_summary = python3 scripts/ir_full_load.py --partition-power $(IR_OUT)/partition_power.tbl \
    --top-power $(IR_OUT)/top_power.tbl --copies $(IR_COPIES) --supply $(IR_SUPPLY) --scale $(IR_SCALE) \
    --limit-pct $(IR_LIMIT_PCT) --partition-drop $(foreach rail,$(IR_RAILS),$(IR_OUT)/partition_drop_$(rail).tbl)

ir-full-load:
	$(MAKE) -j $(IR_JOBS) $(IR_TABLES)
	$(ir_summary) --top-drop $(foreach rail,$(IR_RAILS),$(IR_OUT)/top_drop_$(rail).tbl) \
	    --out $(IR_OUT)/ir_full_load.rpt

# The top is solved again with the bumps of the die's west half alone. The check must
# fail on the drop itself, not on a missing figure, and each rail must drop more than
# on the full bump map.
IR_BAD = $(IR_OUT)/bad

ir-full-load-bad-input:
	$(MAKE) -j $(IR_JOBS) $(IR_TABLES)
	@mkdir -p $(IR_BAD)
	status=0; pids=; for rail in $(IR_RAILS); do \
	    $(IR_ENV) IR_OUT=$(IR_BAD) IR_LEVEL=top IR_NET=$$rail IR_DB=$(IR_OUT)/top_loads.odb IR_COPIES="$(IR_COPIES)" \
	        IR_BUMPS=$(IR_TOP_DIR)/bumps_$$rail.loc IR_OVERRIDE=tests/cases/ir_full_load_west_bumps.tcl \
	        $(IR_OPENROAD) -log $(IR_BAD)/top_grid_$$rail.log scripts/ir_grid.tcl & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	$(ir_summary) --top-drop $(foreach rail,$(IR_RAILS),$(IR_OUT)/top_drop_$(rail).tbl) \
	    --out $(IR_OUT)/ir_full_load.rpt > /dev/null || true
	! $(ir_summary) --top-drop $(foreach rail,$(IR_RAILS),$(IR_BAD)/top_drop_$(rail).tbl) --out $(IR_BAD)/ir_full_load.rpt
	grep -E '^FAIL (VDD|VSS) drops' $(IR_BAD)/ir_full_load.rpt
	for rail in $(IR_RAILS); do \
	    good=$$(sed -n "s/^$$rail worst .* total \([0-9.]*\) mV.*/\1/p" $(IR_OUT)/ir_full_load.rpt); \
	    bad=$$(sed -n "s/^$$rail worst .* total \([0-9.]*\) mV.*/\1/p" $(IR_BAD)/ir_full_load.rpt); \
	    echo "$$rail: $$good mV on every bump, $$bad mV on the west half"; \
	    test -n "$$good" && test -n "$$bad" && awk "BEGIN { exit !($$bad > $$good) }" || exit 1; \
	done
	@echo "ir-full-load-bad-input: the check fails with the west half of the bumps"
