# shdsl_ec_chip implementation

NUM_CORES ?= 4
DESIGN_JSON ?= $(CURDIR)/design.json
AFE_VIEWS ?= $(CURDIR)/views
FLOW_BUILD ?= build/flow
RESULTS = $(abspath $(FLOW_BUILD))/results/ihp-sg13g2/shdsl_ec_chip/base

# The flow runs on a run-time copy of its platform folder, links to the
# platform's files but for the wire parasitics, which are the project's
# (flow/setRC.tcl).
PLATFORM_COPY = $(abspath $(FLOW_BUILD))/platform/ihp-sg13g2

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_BUILD)) PLATFORM_DIR=$(PLATFORM_COPY) \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) AFE_VIEWS=$(abspath $(AFE_VIEWS)) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cells check-floorplan early image clean-flow cts grt route eco finish views views-only check-views signoff signoff-checks platform pad-edge-drc pad-edge-drc-test pad-edge-drc-placed

platform: $(PLATFORM_COPY)/setRC.tcl

$(PLATFORM_COPY)/setRC.tcl: flow/setRC.tcl
	rm -rf $(PLATFORM_COPY)
	mkdir -p $(PLATFORM_COPY)
	ln -s $(FLOW_HOME)/platforms/ihp-sg13g2/* $(PLATFORM_COPY)/
	rm $(PLATFORM_COPY)/setRC.tcl
	cp flow/setRC.tcl $@

synth: platform
	$(ORFS) synth

floorplan: platform
	$(ORFS) floorplan

place: platform
	$(ORFS) place

# Setup repair on the placed design, for judging timing before the clock tree
place-timing: place
	$(ORFS) place_repair_timing
	grep -A3 "report_wns\|report_tns" $(abspath $(FLOW_BUILD))/reports/ihp-sg13g2/shdsl_ec_chip/base/3_6_place_repair_timing.rpt 2>/dev/null || \
		grep -h "wns\|tns" $(abspath $(FLOW_BUILD))/logs/ihp-sg13g2/shdsl_ec_chip/base/3_6_place_repair_timing.log

# Clock tree, routing and the finished chip
cts: platform
	$(ORFS) cts

grt: platform
	$(ORFS) grt

route: platform
	$(ORFS) route

# Repair of the routed layout on fresh global routes, in place of 5_route.odb
# The setup margin covers the 0.27 ns by which the extraction after the
# repair of route_09 fell short of the repair's own estimate.
ECO_SETUP_MARGIN ?= 0.3
ECO_HOLD_MARGIN ?= 0.05
# Setup margin of the sizing on the extracted wires, ahead of the reroute
ECO_SIZE_SETUP_MARGIN ?= 0.2

# The repair runs once: it keeps the routed database as 5_route_pre_eco.odb.
# flow/eco.tcl repairs the functional mode on fresh global routes, and
# flow/eco_shift.tcl repairs hold in scan shift and routes in detail. Its
# margin covers the 40 ps by which the global routes' estimate of the worst
# scan shift hold path of route_14 at the fast corner exceeded its extraction.
ECO_SHIFT_HOLD_MARGIN ?= 0.08
# The last setup misses of the routed layout are repaired on its own
# extraction: on the worst path to each endpoint under ECO_LAST_SETUP_MARGIN,
# each output slower than ECO_LAST_SLEW gets an ECO_LAST_BUFFER beside it
# (flow/eco_last_find.tcl), and only the nets that change are routed again
# (flow/eco_last.tcl). It runs once: it keeps the database before it as
# 5_route_pre_last.odb.
ECO_LAST_SETUP_MARGIN ?= 0.1
ECO_LAST_SLEW ?= 0.8
ECO_LAST_BUFFER ?= sg13g2_buf_4

eco: route
	test -f $(RESULTS)/5_route_pre_eco.odb || test -f $(RESULTS)/5_4_eco_placed.odb || \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_SIZE_SETUP_MARGIN=$(ECO_SIZE_SETUP_MARGIN)
	test -f $(RESULTS)/5_route_pre_eco.odb || \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=5_5_eco_shift \
		SHIFT_SDC_FILE=$(CURDIR)/constraints/scan_shift.sdc ECO_SHIFT_HOLD_MARGIN=$(ECO_SHIFT_HOLD_MARGIN)
	test -f $(RESULTS)/5_route_pre_last.odb || \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_last_find.tcl RUN_LOG_NAME_STEM=5_6_eco_last_find \
		ECO_LAST_SETUP_MARGIN=$(ECO_LAST_SETUP_MARGIN) ECO_LAST_SLEW=$(ECO_LAST_SLEW)
	test -f $(RESULTS)/5_route_pre_last.odb || \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_last.tcl RUN_LOG_NAME_STEM=5_7_eco_last \
		ECO_LAST_BUFFER=$(ECO_LAST_BUFFER)

# The kit's seal ring for the die in DIE_AREA
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
DIE_SIZE = $(word 3,$(shell sed -n 's/^export DIE_AREA = //p' flow/config.mk))

$(RESULTS)/sealring.gds: flow/config.mk
	mkdir -p $(RESULTS)
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) -rd output=$@

# The flow merges the layout, and flow/fill.py adds the seal ring and fill.
# The AFE has no layout of its own, so its cell may stay empty.
GDS_ALLOW_EMPTY = RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|afe_line

finish: eco $(RESULTS)/sealring.gds
	$(ORFS) finish GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)'
	$(KIT_KLAYOUT) -r flow/fill.py -rd input=$(RESULTS)/6_1_merged.gds -rd seal=$(RESULTS)/sealring.gds \
		-rd output=$(RESULTS)/6_final.gds -rd afe_lef=$(AFE_VIEWS)/afe_line.lef

# Hand-off views: layout, netlists, parasitics, Liberty and constraints, each corner in a session of its own
VIEWS = $(RESULTS)/views
CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_ENV = RESULTS_DIR=$(RESULTS) VIEWS_DIR=$(VIEWS) DESIGN_NAME=shdsl_ec_chip \
	RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)

RUN ?= $(notdir $(abspath $(FLOW_BUILD)))

# The folder is written afresh, so no view of an earlier database stays in it.
# The AFE pin reports are kept whatever their verdict: make check-views and
# the sign-off checks judge them.
define write_views
	rm -rf $(VIEWS)
	$(VIEW_ENV) $(OPENROAD) flow/extract.tcl
	for corner in $(CORNERS); do \
		$(VIEW_ENV) CORNER=$$corner MODE=func $(OPENROAD) flow/views.tcl || exit 1; \
	done
	$(VIEW_ENV) CORNER=slow_1p08V_125C MODE=scan_shift $(OPENROAD) flow/views.tcl
	cp $(RESULTS)/6_final.v $(VIEWS)/shdsl_ec_chip.v
	cp $(RESULTS)/6_final.gds $(VIEWS)/shdsl_ec_chip.gds
	mkdir -p $(VIEWS)/afe
	cp $(AFE_VIEWS)/afe_line.lef $(foreach corner,$(CORNERS),$(AFE_VIEWS)/afe_line_$(corner).lib) \
		tb/afe_channel_pkg.sv tb/afe_line_model.sv $(VIEWS)/afe/
	for corner in $(CORNERS); do \
		ODB=$(RESULTS)/6_final.odb CORNER=$$corner SPEF_DIR=$(VIEWS)/spef REPORT=$(VIEWS)/afe/afe_pins_$$corner.rpt \
			$(OPENROAD) scripts/afe_pin_report.tcl || echo "AFE pin report at $$corner failed, kept in $(VIEWS)/afe"; \
	done
	python3 scripts/views_manifest.py --views $(VIEWS) --run $(RUN) --database $(RESULTS)/6_final.odb
endef

views: finish
	$(write_views)

# The views of a build that is already finished, without its flow stages
views-only:
	$(write_views)

# The views as a user reads them
check-views:
	python3 tests/views/check_views.py --views $(VIEWS)

# Full sign-off from a clean build: every check runs, and any failure fails the target.
# The floorplan check holds the placed design to the floorplan targets, since
# the starting utilization is a placement figure. The clock report gives the
# final one.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
CHECKS = $(abspath $(FLOW_BUILD))/checks
SIGNOFF_CONFIG = signoff/shdsl_ec_chip.toml
SIGNOFF_VARS = -D flow=$(FLOW_BUILD)

signoff: clean-flow
	$(MAKE) views
	$(MAKE) signoff-checks

# The sign-off command and the project's checks on a finished build
signoff-checks:
	mkdir -p $(CHECKS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	for corner in $(CORNERS); do \
		ODB=$(RESULTS)/6_final.odb CORNER=$$corner SPEF_DIR=$(VIEWS)/spef REPORT=$(CHECKS)/clock_$$corner.rpt \
			$(OPENROAD) scripts/clock_report.tcl || status=1; \
		ODB=$(RESULTS)/6_final.odb CORNER=$$corner SPEF_DIR=$(VIEWS)/spef REPORT=$(CHECKS)/afe_pins_$$corner.rpt \
			$(OPENROAD) scripts/afe_pin_report.tcl || status=1; \
	done; \
	ODB=$(RESULTS)/6_final.odb CORNER=typ_1p20V_25C SPEF_DIR=$(VIEWS)/spef REPORT=$(CHECKS)/power.rpt \
		$(OPENROAD) scripts/power_report.tcl || status=1; \
	bash tests/fourstate/run.sh --netlist $(RESULTS)/6_final.v || status=1; \
	bash tests/scan/run.sh --netlist $(RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.tsv || status=1; \
	python3 scripts/check_floorplan.py --config flow/config.mk --pads flow/pads.tcl --odb $(RESULTS)/3_place.odb --stitched --pending signoff/pending \
		--routed $(RESULTS)/6_final.odb || status=1; \
	python3 scripts/check_afe_em.py --odb $(RESULTS)/6_final.odb || status=1; \
	python3 scripts/pad_edge_drc.py --gds $(RESULTS)/6_final.gds --out $(CHECKS)/pad_edge_drc --threads $(NUM_CORES) || status=1; \
	python3 tests/views/check_views.py --views $(VIEWS) || status=1; \
	if [ $$status -ne 0 ]; then echo "SIGN-OFF FAILED"; fi; \
	exit $$status

# Power and static IR drop of the routed chip at the typical corner
power-check:
	mkdir -p $(CHECKS)
	ODB=$(RESULTS)/6_final.odb CORNER=typ_1p20V_25C SPEF_DIR=$(VIEWS)/spef REPORT=$(CHECKS)/power.rpt \
		$(OPENROAD) scripts/power_report.tcl

cells: synth
	openroad -exit -no_init -threads $(NUM_CORES) -python scripts/count_cells.py $(RESULTS)/1_synth.odb

check-floorplan:
	python3 scripts/check_floorplan.py --config flow/config.mk --pads flow/pads.tcl --odb $(RESULTS)/3_place.odb --stitched --pending signoff/pending

early:
	signoff run signoff/shdsl_ec_chip.toml --early $(RESULTS)/3_place.odb --out build/signoff_early

image:
	IMAGE_ODB=$(RESULTS)/3_place.odb IMAGE_PNG=$(RESULTS)/3_place.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/image.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_BUILD)/platform

# Checks of the project's own files
model-tests:
	python3 -m pytest -q tests/test_model.py

view-checks:
	python3 tests/check_afe_views.py

unit-tests:
	bash tests/unit/host_run.sh
	bash tests/unit/run_canceler.sh

fourstate:
	bash tests/fourstate/run.sh

# The AFE model in a simulation that drives only the chip's pins
afe-model:
	bash tests/afe_model/run.sh

# Sign-off of the sources: lock, design, bench, mutants and coverage
function:
	signoff run signoff/shdsl_ec_chip.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out build/signoff_function

# Scan shift through every chain of the placed netlist
scan-shift:
	bash tests/scan/run.sh --odb $(RESULTS)/3_place.odb

# Electromigration of the AFE supply wiring
afe-em:
	python3 scripts/check_afe_em.py --odb $(RESULTS)/3_place.odb

# The kit's decks on small pad layouts: the pad edge check must fail a Via2
# array at an analog pad's edge and pass one drawn as the flow draws it
pad-edge-drc-test:
	bash tests/pad_edge_drc/run.sh

# The kit's main and extra decks along the pad ring's inner edge of the chip,
# where the sign-off command reads no cut inside a pad
pad-edge-drc:
	python3 scripts/pad_edge_drc.py --gds $(RESULTS)/6_final.gds --out $(CHECKS)/pad_edge_drc --threads $(NUM_CORES)

# The same check on the placed chip, which holds the pads, the core ring and
# the AFE wiring: its DEF merged with the cells' layouts as the flow merges
# the final one
pad-edge-drc-placed:
	$(ORFS) do-klayout_tech do-klayout
	ODB=$(RESULTS)/3_place.odb DEF=$(RESULTS)/3_place.def openroad -exit -no_init -no_splash scripts/write_def.tcl
	cd $(RESULTS) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=shdsl_ec_chip -rd in_def=3_place.def \
		-rd in_files="$$($(ORFS) print-GDSOAS_FILES | sed -n 's/^GDSOAS_FILES: //p')" \
		-rd seal_file="" -rd out_file=$(RESULTS)/3_place.gds -rd tech_file=$(abspath $(FLOW_BUILD))/objects/ihp-sg13g2/shdsl_ec_chip/base/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py
	python3 scripts/pad_edge_drc.py --gds $(RESULTS)/3_place.gds --out $(abspath $(FLOW_BUILD))/pad_edge_drc_placed --threads $(NUM_CORES)

# Continuous integration
ci: model-tests view-checks unit-tests fourstate afe-model pad-edge-drc-test function place check-floorplan pad-edge-drc-placed scan-shift afe-em early
