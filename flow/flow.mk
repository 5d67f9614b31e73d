FLOW_BUILD ?= build/flow
KIT_DIR ?= build/kit
DESIGN_JSON ?= design.json
PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit

PLACE_TIMING ?= on

flow_env = KIT_DIR=$(KIT_DIR) FLOW_BUILD=$(FLOW_BUILD) DESIGN_JSON=$(DESIGN_JSON) PYTHON_EXE=$(PYTHON_EXE) \
	PLACE_TIMING=$(PLACE_TIMING)
rtl_files = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)
constraints = constraints/func.sdc constraints/shift.sdc constraints/common.sdc
library = flow/setup.tcl flow/mirror.tcl flow/wire_rc.tcl

# A stage reruns only when the content of its inputs changes. Each key file holds a hash of the inputs and is
# rewritten, with a new time, only when that hash changes, and the stage's outputs depend on the key alone.
define content_key
	@mkdir -p $(@D)
	@sha256sum $(filter-out always,$^) > $@.next
	@cmp -s $@.next $@ && rm $@.next || mv $@.next $@
endef

# Each stage's results get a digest that depends on neither the date nor the path of the build. It goes into the
# stage's log and under digests/, so that two builds can be compared stage by stage without their databases.
define stage_digest
	@$(PYTHON_EXE) scripts/stage_digest.py $(1) $(3) --out $(2)/digests/$(1).txt >> $(2)/logs/$(1).log \
		|| { tail -5 $(2)/logs/$(1).log; exit 1; }
	@cat $(2)/digests/$(1).txt
endef

# run a stage, keep its log and its time in seconds
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "stage $(1)"
	@start=$$(date +%s); $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(FLOW_BUILD)/logs/$(1).seconds; \
	if [ $$status -ne 0 ]; then tail -20 $(FLOW_BUILD)/logs/$(1).log; exit $$status; fi
endef

.PHONY: kit synth floorplan power place place-report picture check-cells check-floorplan check-sdc ci-flow \
	check-scripts always

always:

# approved cell list
$(KIT_DIR)/key: scripts/approved_cells.py always
	$(content_key)

$(KIT_DIR)/approved.txt: $(KIT_DIR)/key
	$(PYTHON_EXE) scripts/approved_cells.py --out $(KIT_DIR)
	@touch $@

kit: $(KIT_DIR)/approved.txt

# synthesis
$(FLOW_BUILD)/keys/synth: flow/synth.tcl $(library) $(DESIGN_JSON) $(rtl_files) $(KIT_DIR)/approved.txt always
	$(content_key)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/keys/synth
	@test -n "$(rtl_files)" || { echo "no RTL files listed in $(DESIGN_JSON)"; exit 1; }
	$(call run_stage,1_synth,$(flow_env) $(YOSYS) -c flow/synth.tcl)
	$(call stage_digest,1_synth,$(FLOW_BUILD),$@)
	@grep -A3 "Number of cells" $(FLOW_BUILD)/synth_stat.txt | head -1
	@grep "Chip area" $(FLOW_BUILD)/synth_stat.txt

synth: $(FLOW_BUILD)/1_synth.v

# floorplan: outline, scan flops, macros, pins, transit regions and taps
$(FLOW_BUILD)/keys/floorplan: flow/floorplan.tcl $(library) $(FLOW_BUILD)/1_synth.v always
	$(content_key)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/keys/floorplan
	$(call run_stage,2_floorplan,$(flow_env) $(OPENROAD) flow/floorplan.tcl)
	$(call stage_digest,2_floorplan,$(FLOW_BUILD),$@)
	@grep -E "^(synthesized|core|transit|scan flops)" $(FLOW_BUILD)/logs/2_floorplan.log

floorplan: $(FLOW_BUILD)/2_floorplan.odb

# power grid
$(FLOW_BUILD)/keys/power: flow/power.tcl $(library) $(FLOW_BUILD)/2_floorplan.odb always
	$(content_key)

$(FLOW_BUILD)/2_power.odb: $(FLOW_BUILD)/keys/power
	$(call run_stage,2_power,$(flow_env) $(OPENROAD) flow/power.tcl)
	$(call stage_digest,2_power,$(FLOW_BUILD),$@)

power: $(FLOW_BUILD)/2_power.odb

# placement: ties, timing-driven global placement, scan stitching, repair and legalization
$(FLOW_BUILD)/keys/place: flow/place.tcl flow/scan.tcl $(library) $(constraints) $(FLOW_BUILD)/2_power.odb always
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out always,$^); echo "timing-driven placement $(PLACE_TIMING)"; } > $@.next
	@cmp -s $@.next $@ && rm $@.next || mv $@.next $@

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/keys/place
	$(call run_stage,3_place,$(flow_env) $(OPENROAD) flow/place.tcl)
	$(call stage_digest,3_place,$(FLOW_BUILD),$@ $(FLOW_BUILD)/3_place.v)
	@grep "^scan chain" $(FLOW_BUILD)/logs/3_place.log

place: $(FLOW_BUILD)/3_place.odb

# timing at SS with ideal clocks, worst paths, area and constraint coverage
$(FLOW_BUILD)/keys/place_report: flow/report.tcl $(library) $(constraints) $(FLOW_BUILD)/3_place.odb always
	$(content_key)

$(FLOW_BUILD)/3_place_timing.rpt: $(FLOW_BUILD)/keys/place_report
	$(call run_stage,3_place_report,$(flow_env) FLOW_STAGE=3_place $(OPENROAD) flow/report.tcl)
	@head -5 $@

place-report: $(FLOW_BUILD)/3_place_timing.rpt

# layout picture
$(FLOW_BUILD)/3_place.png: flow/picture.tcl flow/picture.py $(FLOW_BUILD)/3_place.odb
	$(call run_stage,3_place_picture,PICTURE_ODB=$(FLOW_BUILD)/3_place.odb \
		PICTURE_SHAPES=$(FLOW_BUILD)/3_place_shapes.txt $(OPENROAD) flow/picture.tcl)
	$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD)/3_place_shapes.txt $@

picture: $(FLOW_BUILD)/3_place.png

# checks
check-cells: $(FLOW_BUILD)/3_place.odb
	$(PYTHON_EXE) scripts/check_cells.py $(FLOW_BUILD)/1_synth.v --kit $(KIT_DIR)
	$(PYTHON_EXE) scripts/check_cells.py $(FLOW_BUILD)/3_place.v --kit $(KIT_DIR)

check-floorplan: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/2_floorplan.odb
	$(flow_env) $(PYTHON_EXE) scripts/check_floorplan.py $(FLOW_BUILD)/3_place.odb \
		--floorplan $(FLOW_BUILD)/2_floorplan.odb --build $(FLOW_BUILD)

# Every mode's SDC is read on the placed layout. A name that matches nothing, an input or output without a delay,
# or an unconstrained endpoint fails.
check-sdc: $(FLOW_BUILD)/3_place.odb
	@for mode in func shift; do \
		$(flow_env) FLOW_STAGE=3_place SDC_MODE=$$mode $(OPENROAD) flow/check_sdc.tcl \
			> $(FLOW_BUILD)/logs/check_sdc_$$mode.log 2>&1 || { tail $(FLOW_BUILD)/logs/check_sdc_$$mode.log; exit 1; }; \
		if grep -E "not found|matches nothing|There (is|are) [0-9]+" $(FLOW_BUILD)/logs/check_sdc_$$mode.log; then \
			echo "check-sdc: $$mode mode fails"; exit 1; fi; \
		echo "check-sdc: $$mode mode clean"; \
	done

ci-flow: kit $(FLOW_BUILD)/3_place_timing.rpt check-sdc check-floorplan check-cells

# failure demonstrations
check-scripts: kit $(FLOW_BUILD)/3_place.odb
	@$(PYTHON_EXE) scripts/check_cells.py tests/cases/cells_withheld.v --kit $(KIT_DIR) \
		> $(FLOW_BUILD)/logs/case_cells_withheld.log; \
		test $$? -eq 1 && grep -q "CELLS FAIL: 2 withheld" $(FLOW_BUILD)/logs/case_cells_withheld.log \
		&& echo "cells_withheld.v fails as expected" \
		|| { cat $(FLOW_BUILD)/logs/case_cells_withheld.log; exit 1; }
	@$(PYTHON_EXE) scripts/check_cells.py tests/cases/cells_slvt.v --kit $(KIT_DIR) \
		> $(FLOW_BUILD)/logs/case_cells_slvt.log; \
		test $$? -eq 1 && grep -q "CELLS FAIL: slvt share" $(FLOW_BUILD)/logs/case_cells_slvt.log \
		&& echo "cells_slvt.v fails as expected" \
		|| { cat $(FLOW_BUILD)/logs/case_cells_slvt.log; exit 1; }
	@mkdir -p $(FLOW_BUILD)/cases
	@$(flow_env) CASE_IN=$(FLOW_BUILD)/3_place.odb CASE_OUT=$(FLOW_BUILD)/cases/floorplan_rotated.odb \
		$(OPENROAD) tests/cases/floorplan_rotated.tcl > $(FLOW_BUILD)/logs/case_floorplan_rotated.log 2>&1
	@$(flow_env) $(PYTHON_EXE) scripts/check_floorplan.py $(FLOW_BUILD)/cases/floorplan_rotated.odb \
		--build $(FLOW_BUILD)/cases >> $(FLOW_BUILD)/logs/case_floorplan_rotated.log; \
		test $$? -eq 1 && grep -q "FAIL  u_sa_table.u_way1.u_macro is R90" $(FLOW_BUILD)/logs/case_floorplan_rotated.log \
		&& echo "floorplan_rotated.tcl fails as expected" \
		|| { tail -30 $(FLOW_BUILD)/logs/case_floorplan_rotated.log; exit 1; }
