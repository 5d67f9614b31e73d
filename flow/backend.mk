BACKEND_BUILD ?= build/backend
SIGNOFF_BUILD ?= build/signoff/daqing_prs
BACKEND_THREADS := 4
OPENROAD_PYTHON ?= openroad -no_splash -python
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CELL_GDS := $(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# The floorplan starts at 46%. The tree, repair and hold buffers are allowed 14 points on top, about what a run
# adds when it meets timing; a layout past 60% has missed its clock or its floorplan.
UTILIZATION_LIMIT := 60

backend_env = $(flow_env) BACKEND_BUILD=$(BACKEND_BUILD)
backend_library = flow/corners.tcl $(library) $(constraints)

# run a stage of the back end, keep its log and its time in seconds
define backend_stage
	@mkdir -p $(BACKEND_BUILD)/logs
	@echo "stage $(1)"
	@start=$$(date +%s); $(2) > $(BACKEND_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(BACKEND_BUILD)/logs/$(1).seconds; \
	if [ $$status -ne 0 ]; then tail -20 $(BACKEND_BUILD)/logs/$(1).log; exit $$status; fi
endef

.PHONY: cts route eco final picture-final check-final-cells check-clock-slew check-utilization check-scan check-fourstate \
	check-backend-scripts signoff

# the placed database, copied so that a new placement never changes a stage in progress
$(BACKEND_BUILD)/keys/input: $(FLOW_BUILD)/3_place.odb always
	$(content_key)

$(BACKEND_BUILD)/3_place.odb: $(BACKEND_BUILD)/keys/input
	cp $(FLOW_BUILD)/3_place.odb $@

# clock tree, repair at SS and FF
$(BACKEND_BUILD)/keys/cts: flow/cts.tcl $(backend_library) $(BACKEND_BUILD)/3_place.odb always
	$(content_key)

$(BACKEND_BUILD)/4_cts.odb: $(BACKEND_BUILD)/keys/cts
	$(call backend_stage,4_cts,$(backend_env) $(OPENROAD) flow/cts.tcl)
	$(call stage_digest,4_cts,$(BACKEND_BUILD),$(BACKEND_BUILD)/4_cts_tree.odb $@)
	@grep -E "^(crossing latency with|4_cts )" $(BACKEND_BUILD)/logs/4_cts.log

cts: $(BACKEND_BUILD)/4_cts.odb

# global route, repair and fill
$(BACKEND_BUILD)/keys/global_route: flow/global_route.tcl $(backend_library) $(BACKEND_BUILD)/4_cts.odb always
	$(content_key)

$(BACKEND_BUILD)/5_1_grt.odb: $(BACKEND_BUILD)/keys/global_route
	$(call backend_stage,5_1_grt,$(backend_env) $(OPENROAD) flow/global_route.tcl)
	$(call stage_digest,5_1_grt,$(BACKEND_BUILD),$@)
	@grep -E "^5_global_route" $(BACKEND_BUILD)/logs/5_1_grt.log

# Detailed routing runs on twelve threads, the other stages on four. Its result depends on the thread count, so
# the count is fixed in the script.
$(BACKEND_BUILD)/keys/route: flow/route.tcl $(backend_library) $(BACKEND_BUILD)/5_1_grt.odb always
	$(content_key)

$(BACKEND_BUILD)/5_route.odb: $(BACKEND_BUILD)/keys/route
	$(call backend_stage,5_2_route,$(backend_env) $(OPENROAD) flow/route.tcl)
	$(call stage_digest,5_2_route,$(BACKEND_BUILD),$@)
	@grep -E "^detailed route ends" $(BACKEND_BUILD)/logs/5_2_route.log

route: $(BACKEND_BUILD)/5_route.odb

# timing repair on the extracted routed layout, by threshold swaps that keep every wire
$(BACKEND_BUILD)/keys/eco: flow/extract.tcl flow/eco.tcl flow/net_names.tcl $(backend_library) \
		$(BACKEND_BUILD)/5_route.odb always
	$(content_key)

$(BACKEND_BUILD)/5_3_eco.odb: $(BACKEND_BUILD)/keys/eco
	$(call backend_stage,5_3_extract,$(backend_env) $(OPENROAD) flow/extract.tcl)
	$(call stage_digest,5_3_extract,$(BACKEND_BUILD),$(BACKEND_BUILD)/5_route.spef)
	$(call backend_stage,5_3_eco,$(backend_env) $(OPENROAD) flow/eco.tcl)
	$(call stage_digest,5_3_eco,$(BACKEND_BUILD),$@)
	@grep -E "^5_3_eco|^eco cells" $(BACKEND_BUILD)/logs/5_3_eco.log

eco: $(BACKEND_BUILD)/5_3_eco.odb

# final database, views, extracted timing and GDS, then the copies that sign-off reads
# FINAL_INPUT=$(BACKEND_BUILD)/5_route.odb finishes the detailed route's database without the ECO.
FINAL_INPUT ?= $(BACKEND_BUILD)/5_3_eco.odb

$(BACKEND_BUILD)/keys/final: flow/finish.tcl flow/net_names.tcl flow/stream_gds.py $(backend_library) $(FINAL_INPUT) always
	$(content_key)

$(BACKEND_BUILD)/6_final.gds: $(BACKEND_BUILD)/keys/final
	$(call backend_stage,6_final,$(backend_env) FINAL_INPUT=$(FINAL_INPUT) $(OPENROAD) flow/finish.tcl)
	$(call stage_digest,6_final,$(BACKEND_BUILD),$(addprefix $(BACKEND_BUILD)/6_final.,odb v spef))
	$(call backend_stage,6_final_gds,$(PYTHON_EXE) flow/stream_gds.py --def $(BACKEND_BUILD)/6_final.def \
		--top daqing_prs --technology $(KLAYOUT_TECH) --lef $$(cat $(KIT_DIR)/lef.txt) --gds $(CELL_GDS) \
		--black-boxes 'fakeram_256x128|fakeregfile_64x64' --out $@)
	$(call stage_digest,6_final_gds,$(BACKEND_BUILD),$@)
	cp $(BACKEND_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.odb
	cp $@ $(FLOW_BUILD)/6_final.gds
	@grep -E "^6_final " $(BACKEND_BUILD)/logs/6_final.log

$(BACKEND_BUILD)/6_final.odb $(BACKEND_BUILD)/6_final.v $(BACKEND_BUILD)/6_final.spef: $(BACKEND_BUILD)/6_final.gds

final: $(BACKEND_BUILD)/6_final.gds

# layout picture of the final database
$(BACKEND_BUILD)/6_final.png: flow/picture.tcl flow/picture.py $(BACKEND_BUILD)/6_final.odb
	$(call backend_stage,6_final_picture,PICTURE_ODB=$(BACKEND_BUILD)/6_final.odb \
		PICTURE_SHAPES=$(BACKEND_BUILD)/6_final_shapes.txt $(OPENROAD) flow/picture.tcl)
	$(PYTHON_EXE) flow/picture.py $(BACKEND_BUILD)/6_final_shapes.txt $@

picture-final: $(BACKEND_BUILD)/6_final.png

# own checks
# the routed netlist, with its tree, hold, tie, fill and decap cells, holds no withheld cell
check-final-cells: $(BACKEND_BUILD)/6_final.v
	$(PYTHON_EXE) scripts/check_cells.py $< --kit $(KIT_DIR)

# clock slew at every pin of the tree, in each mode at each corner, on the extracted layout
check-clock-slew: $(BACKEND_BUILD)/6_final.odb
	@status=0; for mode in func shift; do for corner in slow typical fast; do \
		$(backend_env) CHECK_ODB=$(BACKEND_BUILD)/6_final.odb CHECK_PARASITICS=$(BACKEND_BUILD)/6_final.spef \
			CHECK_MODE=$$mode CHECK_CORNER=$$corner \
			CHECK_REPORT=$(BACKEND_BUILD)/reports/clock_slew_$${mode}_$$corner.rpt \
			$(OPENROAD) scripts/check_clock_slew.tcl > $(BACKEND_BUILD)/logs/clock_slew_$${mode}_$$corner.log 2>&1 \
			|| status=1; \
		grep -E "^clock slew|^Error" $(BACKEND_BUILD)/logs/clock_slew_$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

check-utilization: $(BACKEND_BUILD)/6_final.odb
	$(OPENROAD_PYTHON) scripts/check_utilization.py $< --limit $(UTILIZATION_LIMIT)

# scan shift through all 12 chains of the final netlist
check-scan: $(BACKEND_BUILD)/6_final.v
	$(PYTHON_EXE) tests/scan/scan_shift.py $< --build $(BACKEND_BUILD)/scan

# four-state simulation of the RTL: no control output unknown after reset
fourstate_build = $(BACKEND_BUILD)/fourstate
fourstate_sources = $(rtl_files) sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/fourstate/fourstate_tb.sv

$(fourstate_build)/fourstate.vvp: $(fourstate_sources) $(DESIGN_JSON)
	@mkdir -p $(@D)
	iverilog -g2012 -gsupported-assertions -o $@ -s fourstate_tb $(fourstate_sources) > $(@D)/compile.log 2>&1 \
		|| { tail -20 $(@D)/compile.log; exit 1; }

check-fourstate: $(fourstate_build)/fourstate.vvp
	@vvp -n $< > $(fourstate_build)/run.log 2>&1; cat $(fourstate_build)/run.log | grep FOURSTATE; \
		grep -q "^FOURSTATE PASS" $(fourstate_build)/run.log && ! grep -q "FOURSTATE FAIL" $(fourstate_build)/run.log

# Each check is run once on an input that must fail it: a placed layout with no tree and no fill, a netlist
# with one chain cut, and the RTL without its reset.
check-backend-scripts: $(BACKEND_BUILD)/3_place.odb $(BACKEND_BUILD)/6_final.v $(fourstate_build)/fourstate.vvp
	@mkdir -p $(BACKEND_BUILD)/cases $(BACKEND_BUILD)/logs
	@$(backend_env) CHECK_ODB=$(BACKEND_BUILD)/3_place.odb CHECK_PARASITICS=placement CHECK_MODE=func \
		CHECK_CORNER=slow CHECK_REPORT=$(BACKEND_BUILD)/cases/clock_slew_placed.rpt \
		$(OPENROAD) scripts/check_clock_slew.tcl > $(BACKEND_BUILD)/logs/case_clock_slew.log 2>&1; \
		test $$? -ne 0 && grep -q "CLOCK SLEW FAIL" $(BACKEND_BUILD)/logs/case_clock_slew.log \
		&& echo "clock slew on the placed layout fails as expected" \
		|| { tail -5 $(BACKEND_BUILD)/logs/case_clock_slew.log; exit 1; }
	@$(OPENROAD_PYTHON) scripts/check_utilization.py $(BACKEND_BUILD)/3_place.odb --limit $(UTILIZATION_LIMIT) \
		> $(BACKEND_BUILD)/logs/case_utilization.log 2>&1; \
		test $$? -ne 0 && grep -q "UTILIZATION FAIL: rows are not filled" $(BACKEND_BUILD)/logs/case_utilization.log \
		&& echo "utilization on the unfilled placed layout fails as expected" \
		|| { cat $(BACKEND_BUILD)/logs/case_utilization.log; exit 1; }
	@$(PYTHON_EXE) tests/scan/scan_shift.py $(BACKEND_BUILD)/6_final.v --build $(BACKEND_BUILD)/cases/scan \
		--break-chain 3 > $(BACKEND_BUILD)/logs/case_scan.log 2>&1; \
		test $$? -ne 0 && grep -q "SCAN chain 3: .* fail" $(BACKEND_BUILD)/logs/case_scan.log \
		&& ! grep -q "SCAN chain [0-24-9]: .* fail\|SCAN chain 1[01]: .* fail" $(BACKEND_BUILD)/logs/case_scan.log \
		&& echo "scan shift with chain 3 cut fails on chain 3 alone, as expected" \
		|| { tail -20 $(BACKEND_BUILD)/logs/case_scan.log; exit 1; }
	@vvp -n $(fourstate_build)/fourstate.vvp +skip_reset > $(BACKEND_BUILD)/logs/case_fourstate.log 2>&1; \
		grep -q "FOURSTATE FAIL: control outputs unknown" $(BACKEND_BUILD)/logs/case_fourstate.log \
		&& echo "four-state simulation without reset fails as expected" \
		|| { tail -5 $(BACKEND_BUILD)/logs/case_fourstate.log; exit 1; }

# Everything from a clean checkout through GDS and the hand-off views, then sign-off and the own checks. Every
# step runs even after one fails, and the target fails at the end if any did. The checks of the final layout are
# not tried without it, since each would start the failed stage again. Sign-off holds the committed views to the
# hand-off's build, so the views are built first.
signoff:
	@failed=""; final=1; \
	$(MAKE) --no-print-directory final || { failed="$$failed final"; final=0; }; \
	if [ $$final = 1 ]; then $(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	else echo "handoff not run: no final layout"; failed="$$failed handoff"; fi; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_BUILD) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for check in check-cells check-floorplan check-sdc check-scripts check-fourstate; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	for check in check-final-cells check-clock-slew check-utilization check-scan check-backend-scripts \
			check-handoff-scripts check-digests; do \
		if [ $$final = 1 ]; then $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
		else echo "$$check not run: no final layout"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
