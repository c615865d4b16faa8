# hand-off views of both levels
# The views are written from the final databases as they stand, so that a view never
# starts a layout run. Build them first with part-final and top-final.
VIEWS_DIR ?= build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift bist
VIEWS_THREADS = 4
VIEWS_OPENROAD = openroad -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_SCRIPTS = flow/views_corner.tcl flow/views_mode.tcl flow/asap7.tcl scripts/sdc_reasons.py

.PHONY: views views-bad-input

# views(level, layout folder[, partition views])
# Every corner and mode has a session of its own. The mode's SDC is written by
# OpenSTA from the committed one, given the reasons of its exceptions, and read back
# in a session without the sign-off installation's procedures, where writing it
# again must give the same constraints.
define views
	rm -rf $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1)
	mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1)
	cp $(2)/final.gds $(VIEWS_DIR)/$(1)/$(1).gds
	for corner in $(VIEWS_CORNERS); do \
	    DESIGN=$(1) CORNER=$$corner VIEWS_OUT=$(VIEWS_DIR)/$(1) VIEWS_ODB=$(2)/final.odb \
	        $(if $(3),PARTITION_VIEWS=$(3)) \
	        $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/$(1)/corner_$$corner.log flow/views_corner.tcl > /dev/null || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
	    written=$(VIEWS_WORK)/$(1)/$${mode}_written.sdc; \
	    again=$(VIEWS_WORK)/$(1)/$${mode}_again.sdc; \
	    DESIGN=$(1) VIEWS_OUT=$(VIEWS_DIR)/$(1) VIEWS_ODB=$(2)/final.odb $(if $(3),PARTITION_VIEWS=$(3)) \
	        VIEWS_PASS=write VIEWS_SDC=constraints/$(1)_$$mode.sdc VIEWS_WRITTEN=$$written \
	        $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/$(1)/write_$$mode.log flow/views_mode.tcl > /dev/null || exit 1; \
	    python3 scripts/sdc_reasons.py $$written constraints/$(1)_$$mode.sdc $(VIEWS_DIR)/$(1)/$(1)_$$mode.sdc \
	        --header "mode $$mode of $(1), written by OpenSTA from constraints/$(1)_$$mode.sdc" \
	        --header "times in ps and loads in fF, as in the ASAP7 liberty" \
	        --header "port budgets count from the clock pin given by -reference_pin, the register nearest the mean clock arrival" \
	        || exit 1; \
	    DESIGN=$(1) VIEWS_OUT=$(VIEWS_DIR)/$(1) VIEWS_ODB=$(2)/final.odb $(if $(3),PARTITION_VIEWS=$(3)) \
	        VIEWS_PASS=check VIEWS_SDC=$(VIEWS_DIR)/$(1)/$(1)_$$mode.sdc VIEWS_WRITTEN=$$again \
	        $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/$(1)/check_$$mode.log flow/views_mode.tcl > /dev/null || exit 1; \
	    if grep -E "STA-[0-9]+\] .*'[^']*' not found" $(VIEWS_WORK)/$(1)/write_$$mode.log $(VIEWS_WORK)/$(1)/check_$$mode.log; then \
	        echo "views: a constraint of $(1) $$mode matches nothing"; exit 1; fi; \
	    grep -v '^#' $$written | sort -u > $$written.sorted; \
	    grep -v '^#' $$again | sort -u > $$again.sorted; \
	    cmp -s $$written.sorted $$again.sorted || { echo "views: $(1)_$$mode.sdc reads back differently"; \
	        diff $$written.sorted $$again.sorted | head -20; exit 1; }; \
	done
	touch $@
endef

$(VIEWS_WORK)/$(PART).stamp: FORCE
	$(call stamp,$(PART_DIR)/final.odb $(PART_DIR)/final.gds $(VIEWS_SCRIPTS) \
	    $(wildcard constraints/$(PART)*.sdc))

$(VIEWS_WORK)/$(PART).done: $(VIEWS_WORK)/$(PART).stamp
	$(call views,$(PART),$(PART_DIR))

# The top's model times the partitions by the partition's model of the same corner.
$(VIEWS_WORK)/$(TOP).stamp: $(VIEWS_WORK)/$(PART).done FORCE
	$(call stamp,$(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(VIEWS_SCRIPTS) \
	    $(wildcard constraints/$(TOP)*.sdc) $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(PART)/$(PART)_$(corner).lib))

$(VIEWS_WORK)/$(TOP).done: $(VIEWS_WORK)/$(TOP).stamp
	$(call views,$(TOP),$(TOP_DIR),$(VIEWS_DIR)/$(PART))

views: $(VIEWS_WORK)/$(PART).done $(VIEWS_WORK)/$(TOP).done
	python3 scripts/pin_order.py $(VIEWS_DIR)/$(PART)/$(PART).lef $(PART_PINS)
	python3 scripts/pin_order.py $(VIEWS_DIR)/$(TOP)/$(TOP).lef $(TOP_PINS)

# two partition pins exchanged, which the pin order check must name
VIEWS_CASES = $(VIEWS_WORK)/cases

views-bad-input:
	@mkdir -p $(VIEWS_CASES)
	ODB=$(PART_DIR)/final.odb CASE_LEF=$(VIEWS_CASES)/$(PART).lef \
	    $(VIEWS_OPENROAD) tests/cases/spmv_partition_pins_swapped.tcl > $(VIEWS_CASES)/pins_swapped.log
	! python3 scripts/pin_order.py $(VIEWS_CASES)/$(PART).lef $(PART_PINS) > $(VIEWS_CASES)/pin_order.txt
	cat $(VIEWS_CASES)/pin_order.txt
	grep -q 'FAIL .* mat_valid expected, mat_ready found' $(VIEWS_CASES)/pin_order.txt
	grep -q 'FAIL .* mat_ready expected, mat_valid found' $(VIEWS_CASES)/pin_order.txt
	test $$(grep -c FAIL $(VIEWS_CASES)/pin_order.txt) -eq 2
