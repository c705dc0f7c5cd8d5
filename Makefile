# Minyar-CE build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

NUM_CORES ?= 8
NUM_CMUL ?= 2
FLOW_VARIANT ?= $(if $(filter 2,$(NUM_CMUL)),base,cmul$(NUM_CMUL))
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/minyar_ce/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/asap7/minyar_ce/$(FLOW_VARIANT)
LOGS := $(WORK_HOME)/logs/asap7/minyar_ce/$(FLOW_VARIANT)

# RTL file list: design.json when present, else every rtl/*.sv
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
else
RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
endif

# The platform resets DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) NUM_CMUL=$(NUM_CMUL) \
	VERILOG_FILES="$(RTL_FILES)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

OPENROAD := openroad -threads $(NUM_CORES) -no_init -exit

CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl) flow/minyar_ce_flow.sdc
FLOORPLAN_SCRIPTS := flow/outline.tcl flow/pins.tcl flow/post_floorplan.tcl flow/scan_swap.tcl \
	flow/reserve_m7.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_stacks.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl

CTS_SCRIPTS := flow/cts_prepare.tcl flow/clock_trunk.tcl flow/post_cts.tcl flow/clock_balance.tcl \
	flow/macro_clock_branch.tcl

.PHONY: synth floorplan gp place cts grt route eco final gds views ci-flow check-floorplan clean-flow

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
gp: $(RESULTS)/3_3_place_gp.odb
place: $(REPORTS)/placed_timing.rpt $(REPORTS)/placed_ir.rpt

# synthesis, then the database with the constraints, which alone reruns when only they change
$(RESULTS)/1_2_yosys.v: $(RTL_FILES) flow/config.mk
	$(ORFS) clean_synth
	$(ORFS) $(RESULTS)/1_2_yosys.v
	tclsh flow/synth_cells.tcl $(REPORTS)/synth_stat.txt $(NUM_CMUL) | tee $(REPORTS)/synth_cells.txt

# the synthesized netlist with the CORDIC register names of the routed database, for the sign-off
# comparison of the final netlist with it
$(RESULTS)/1_2_yosys_named.v: $(RESULTS)/1_2_yosys.v flow/synth_names.tcl
	tclsh flow/synth_names.tcl $< $@.tmp
	mv $@.tmp $@

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(CONSTRAINTS)
	cp flow/minyar_ce_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# floorplan, macros, taps, power grid
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(ORFS) do-floorplan

# global placement and scan stitching
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# repair and detailed placement
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb flow/connect_supplies.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(REPORTS)/placed_timing.rpt: $(RESULTS)/3_place.odb flow/report_place.tcl
	MINYAR_DB=$(RESULTS)/3_place.odb MINYAR_REPORT=$@ \
		$(OPENROAD) -log $(LOGS)/3_report.log flow/report_place.tcl

$(REPORTS)/placed_ir.rpt: $(RESULTS)/3_place.odb flow/report_ir.tcl
	MINYAR_DB=$(RESULTS)/3_place.odb MINYAR_REPORT=$@ \
		$(OPENROAD) -log $(LOGS)/3_ir.log flow/report_ir.tcl

# clock tree, macro clock branch and timing repair on the built tree
cts: $(RESULTS)/4_cts.odb $(REPORTS)/4_cts_checks.txt

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(ORFS) do-4_1_cts do-4_cts

# Figures of a stage: timing at SS, TT and FF in sessions of their own, then the clock, macro and cell
# checks. At global route the clock checks read the parasitics of the routed guides.
define stage_checks
	for corner in SS TT FF; do \
		MINYAR_DB=$(1) MINYAR_CORNER=$$corner MINYAR_REPORT=$(REPORTS)/$(2)_$$corner.rpt MINYAR_SPEF=$(3) \
			MINYAR_WRITE_SPEF=$(if $(4),$$([ $$corner = SS ] && echo $(4))) \
			$(OPENROAD) -log $(LOGS)/$(2)_$$corner.log flow/report_timing.tcl || exit 1; \
	done
	( for corner in SS TT FF; do sed -n 2,4p $(REPORTS)/$(2)_$$corner.rpt; grep "worst slew" $(REPORTS)/$(2)_$$corner.rpt; done; \
	  CHECK_DB=$(1) CHECK_SPEF=$(or $(3),$(4)) CHECK_WORK=$(WORK_HOME)/checks/$(2)/clocks tclsh scripts/check_clocks.tcl; \
	  echo "check_clocks exit status $$?"; \
	  CHECK_DB=$(1) CHECK_SPEF=$(or $(3),$(4)) CHECK_WORK=$(WORK_HOME)/checks/$(2)/macros tclsh scripts/macro_table.tcl; \
	  echo "macro_table exit status $$?"; \
	  CHECK_DB=$(1) $(OPENROAD) scripts/check_cells.tcl; \
	  echo "check_cells exit status $$?" ) > $@.tmp 2>&1
	mv $@.tmp $@
	cat $@
endef

$(REPORTS)/4_cts_checks.txt: $(RESULTS)/4_cts.odb flow/report_timing.tcl
	$(call stage_checks,$(RESULTS)/4_cts.odb,4_cts,,)

# global route with the M7 reservation in force; ORFS stops on any overflow
grt: $(RESULTS)/5_1_grt.odb $(REPORTS)/5_1_grt_checks.txt

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

$(REPORTS)/5_1_grt_checks.txt: $(RESULTS)/5_1_grt.odb flow/report_timing.tcl
	$(call stage_checks,$(RESULTS)/5_1_grt.odb,5_1_grt,,$(RESULTS)/5_1_grt.spef)

# detailed route and filler cells
route: $(RESULTS)/5_route.done

$(RESULTS)/5_route.done: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# density fill, final database, netlist, DEF and extracted SPEF, then the GDS
final: $(RESULTS)/6_final.odb $(REPORTS)/6_final_checks.txt

# ECO on the routed database in two rounds, each a repair on extracted parasitics and a detailed
# route. The first also mends the clock tree and starts from the router's own output (5_3_fillcell.odb),
# so the stage can run again. The second repairs what the first round's route left, and writes
# 5_route.odb, the flow's input to the final stage.
eco: $(RESULTS)/5_eco2.done

$(RESULTS)/5_eco.done: $(RESULTS)/5_route.done flow/eco.tcl flow/eco_clock.tcl flow/extract.tcl $(CONSTRAINTS)
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route_before_eco.odb
	MINYAR_DB=$(RESULTS)/5_route_before_eco.odb MINYAR_SPEF=$(RESULTS)/5_route.spef \
		$(OPENROAD) -log $(LOGS)/5_4_extract.log flow/extract.tcl
	MINYAR_DB=$(RESULTS)/5_route_before_eco.odb MINYAR_SDC=constraints/minyar_ce_func.sdc \
		MINYAR_SPEF=$(RESULTS)/5_route.spef MINYAR_OUTPUT=$(RESULTS)/5_route_eco1.odb MINYAR_ECO_CLOCK=1 \
		$(OPENROAD) -log $(LOGS)/5_5_eco.log flow/eco.tcl
	touch $@

$(RESULTS)/5_eco2.done: $(RESULTS)/5_eco.done
	MINYAR_DB=$(RESULTS)/5_route_eco1.odb MINYAR_SPEF=$(RESULTS)/5_route_eco1.spef \
		$(OPENROAD) -log $(LOGS)/5_7_extract.log flow/extract.tcl
	MINYAR_DB=$(RESULTS)/5_route_eco1.odb MINYAR_SDC=constraints/minyar_ce_func.sdc \
		MINYAR_SPEF=$(RESULTS)/5_route_eco1.spef MINYAR_OUTPUT=$(RESULTS)/5_route.odb MINYAR_ECO_CLOCK=0 \
		$(OPENROAD) -log $(LOGS)/5_8_eco.log flow/eco.tcl
	touch $@

# register names of the RTL on the packed CORDIC tag pipeline, written back as 5_route.odb
$(RESULTS)/5_names.done: $(RESULTS)/5_eco2.done flow/register_names.tcl
	MINYAR_DB=$(RESULTS)/5_route.odb $(OPENROAD) -log $(LOGS)/5_6_names.log flow/register_names.tcl
	touch $@

$(RESULTS)/6_final.odb: $(RESULTS)/5_names.done flow/final.tcl
	$(ORFS) do-finish

$(REPORTS)/6_final_checks.txt: $(RESULTS)/6_final.odb flow/report_timing.tcl
	$(call stage_checks,$(RESULTS)/6_final.odb,6_final,$(RESULTS)/6_final.spef,)

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# Hand-off views: the final database's GDS, LEF abstract, Liberty model of each corner, netlists, SPEF
# and the SDC of each mode, all in one folder, each written in a session of its own and each with a
# check that fails the make. Derived constraints, figures and check reports go to VIEW_WORK.
HANDOFF := $(WORK_HOME)/handoff
VIEW_WORK := $(WORK_HOME)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_MACROS := fakeram7_64x256 fakeregfile_64x64 fakeram_256x128 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32
VIEW_OPENROAD := openroad -threads 4 -no_init -exit
VIEW_STA := sta -threads 4 -no_init -no_splash -exit

# The GDS checks run in KLayout's Python module, through the interpreter that PYTHON_EXE names.
define require_python
@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set: it must name a Python with KLayout's module (klayout.db)" >&2; exit 1; }
endef

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/minyar_ce,.gds _empty_cells.txt .lef .v _physical.v .spef _README.txt \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
VIEW_FIGURES := $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/clock_tree_$(corner).txt)
VIEW_CHECKS := $(VIEW_WORK)/abstract.pass $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/liberty_$(corner).pass) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_WORK)/sdc_$(mode).pass)

views: $(HANDOFF_VIEWS) $(VIEW_FIGURES) $(VIEW_CHECKS)

# GDS and its empty cells
$(HANDOFF)/minyar_ce.gds: $(RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@.tmp
	mv $@.tmp $@

$(HANDOFF)/minyar_ce_empty_cells.txt: $(HANDOFF)/minyar_ce.gds scripts/check_gds_cells.py
	$(require_python)
	$(PYTHON_EXE) scripts/check_gds_cells.py --gds $< --top minyar_ce --allowed $(VIEW_MACROS) --output $@.tmp
	mv $@.tmp $@

# LEF abstract and its check against the database
$(HANDOFF)/minyar_ce.lef: $(RESULTS)/6_final.odb flow/write_views.tcl
	mkdir -p $(HANDOFF) $(LOGS)
	MINYAR_VIEW=lef MINYAR_DB=$< MINYAR_OUTPUT=$@.tmp \
		$(VIEW_OPENROAD) -log $(LOGS)/6_view_lef.log flow/write_views.tcl
	mv $@.tmp $@

$(VIEW_WORK)/abstract.pass: $(HANDOFF)/minyar_ce.lef $(RESULTS)/6_final.odb scripts/check_abstract.tcl
	mkdir -p $(VIEW_WORK)
	CHECK_DB=$(RESULTS)/6_final.odb CHECK_LEF=$< \
		$(VIEW_OPENROAD) -log $(VIEW_WORK)/abstract.log scripts/check_abstract.tcl
	touch $@

# netlists without and with the physical-only cells, and the parasitics of the one RC corner
$(HANDOFF)/minyar_ce.v $(HANDOFF)/minyar_ce_physical.v &: $(RESULTS)/6_final.odb flow/write_views.tcl
	mkdir -p $(HANDOFF) $(LOGS)
	MINYAR_VIEW=netlist MINYAR_DB=$< MINYAR_OUTPUT=$(HANDOFF)/minyar_ce.v.tmp \
		MINYAR_PHYSICAL_OUTPUT=$(HANDOFF)/minyar_ce_physical.v.tmp \
		$(VIEW_OPENROAD) -log $(LOGS)/6_view_netlist.log flow/write_views.tcl
	mv $(HANDOFF)/minyar_ce.v.tmp $(HANDOFF)/minyar_ce.v
	mv $(HANDOFF)/minyar_ce_physical.v.tmp $(HANDOFF)/minyar_ce_physical.v

$(HANDOFF)/minyar_ce.spef: $(RESULTS)/6_final.odb
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.spef $@.tmp
	mv $@.tmp $@

$(HANDOFF)/minyar_ce_README.txt: flow/handoff_readme.txt
	mkdir -p $(HANDOFF)
	cp $< $@

# SDC of each mode and its check, read alone on the hand-off netlist
$(HANDOFF)/minyar_ce_%.sdc: $(RESULTS)/6_final.odb $(CONSTRAINTS) flow/write_views.tcl
	mkdir -p $(HANDOFF) $(LOGS)
	MINYAR_VIEW=sdc MINYAR_MODE=$* MINYAR_DB=$< MINYAR_SPEF=$(RESULTS)/6_final.spef MINYAR_OUTPUT=$@.tmp \
		$(VIEW_OPENROAD) -log $(LOGS)/6_view_$*_sdc.log flow/write_views.tcl
	mv $@.tmp $@

$(VIEW_WORK)/sdc_%.pass: $(HANDOFF)/minyar_ce_%.sdc $(HANDOFF)/minyar_ce.v scripts/check_handoff_sdc.tcl
	mkdir -p $(VIEW_WORK)
	CHECK_SDC=$< CHECK_NETLIST=$(HANDOFF)/minyar_ce.v \
		$(VIEW_STA) scripts/check_handoff_sdc.tcl > $(VIEW_WORK)/sdc_$*.log 2>&1 || { cat $(VIEW_WORK)/sdc_$*.log; exit 1; }
	grep -E "^(SDC|ports|registers)" $(VIEW_WORK)/sdc_$*.log
	touch $@

# Liberty model of each corner from the derived constraints, and its check against the netlist and
# the insertion figures of the clock check. The clock check's limits are judged in own-checks, so
# its exit status is ignored here, and the Liberty check fails when the figures are missing.
$(VIEW_WORK)/minyar_ce_model.sdc: $(HANDOFF)/minyar_ce_func.sdc flow/write_views.tcl
	mkdir -p $(VIEW_WORK)
	MINYAR_VIEW=model_sdc MINYAR_SDC=$< MINYAR_OUTPUT=$@.tmp tclsh flow/write_views.tcl
	mv $@.tmp $@

$(HANDOFF)/minyar_ce_%.lib $(VIEW_WORK)/clock_tree_%.txt: $(RESULTS)/6_final.odb $(VIEW_WORK)/minyar_ce_model.sdc \
		flow/write_views.tcl
	mkdir -p $(HANDOFF) $(LOGS)
	MINYAR_VIEW=lib MINYAR_CORNER=$* MINYAR_DB=$< MINYAR_SPEF=$(RESULTS)/6_final.spef \
		MINYAR_SDC=$(VIEW_WORK)/minyar_ce_model.sdc MINYAR_PORT_SDC=$(HANDOFF)/minyar_ce_func.sdc \
		MINYAR_FIGURES=$(VIEW_WORK)/clock_tree_$*.txt MINYAR_OUTPUT=$(HANDOFF)/minyar_ce_$*.lib.tmp \
		$(VIEW_OPENROAD) -log $(LOGS)/6_view_$*.log flow/write_views.tcl
	mv $(HANDOFF)/minyar_ce_$*.lib.tmp $(HANDOFF)/minyar_ce_$*.lib

$(VIEW_WORK)/check_clocks.txt: $(RESULTS)/6_final.odb scripts/check_clocks.tcl scripts/check_procs.tcl $(CONSTRAINTS)
	mkdir -p $(VIEW_WORK)
	-CHECK_DB=$< CHECK_SPEF=$(RESULTS)/6_final.spef CHECK_WORK=$(VIEW_WORK)/clocks \
		tclsh scripts/check_clocks.tcl > $@.tmp 2>&1
	mv $@.tmp $@

$(VIEW_WORK)/liberty_%.pass: $(HANDOFF)/minyar_ce_%.lib $(VIEW_WORK)/clock_tree_%.txt $(HANDOFF)/minyar_ce.v \
		$(VIEW_WORK)/check_clocks.txt scripts/check_liberty.tcl
	CHECK_LIBERTY=$< CHECK_CORNER=$* CHECK_NETLIST=$(HANDOFF)/minyar_ce.v \
		CHECK_PHYSICAL_NETLIST=$(HANDOFF)/minyar_ce_physical.v CHECK_FIGURES=$(VIEW_WORK)/clock_tree_$*.txt \
		CHECK_CLOCKS=$(VIEW_WORK)/check_clocks.txt \
		$(VIEW_STA) scripts/check_liberty.tcl > $(VIEW_WORK)/liberty_$*.log 2>&1 || { cat $(VIEW_WORK)/liberty_$*.log; exit 1; }
	grep -v "^Warning" $(VIEW_WORK)/liberty_$*.log
	touch $@

# Hand-off check: the views under a small test top, placed and routed over the block, its boundary
# timing with the Liberty models against the flat netlist and SPEF, and the GDS merge
HANDOFF_DIR := $(WORK_HOME)/handoff
.PHONY: handoff-check
handoff-check: views
	$(require_python)
	PYTHON_EXE=$(PYTHON_EXE) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RTL="$(RTL_FILES)" HANDOFF_WORK=$(WORK_HOME)/checks/handoff \
		tclsh scripts/handoff_check.tcl

# Sign-off: the design rebuilt to GDS and views, the sign-off command, the project's own checks on the
# final database, then the hand-off check of the views. Every check runs even when an earlier one fails,
# and the target fails if any did.
FINAL_DB := $(RESULTS)/6_final.odb
FINAL_SPEF := $(RESULTS)/6_final.spef
FINAL_CHECKS := $(WORK_HOME)/checks/final

.PHONY: signoff own-checks

signoff: $(RESULTS)/6_final.gds views $(REPORTS)/6_final_checks.txt $(RESULTS)/1_2_yosys_named.v
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	exit $$status

own-checks:
	status=0; \
	$(MAKE) --no-print-directory check-floorplan DB=$(FINAL_DB) || status=1; \
	CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) CHECK_WORK=$(FINAL_CHECKS)/clocks \
		tclsh scripts/check_clocks.tcl || status=1; \
	CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_cells.tcl || status=1; \
	CHECK_DB=$(FINAL_DB) CHECK_WORK=$(FINAL_CHECKS)/scan_shift \
		$(OPENROAD) scripts/scan_shift_sim.tcl || status=1; \
	CHECK_NETLIST=$(RESULTS)/6_final.v CHECK_WORK=$(FINAL_CHECKS)/four_state \
		tclsh scripts/four_state_sim.tcl || status=1; \
	CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) CHECK_WORK=$(FINAL_CHECKS)/macros \
		tclsh scripts/macro_table.tcl --output $(FINAL_CHECKS)/macro_clocks.rst \
		--compare doc/macro_clocks.rst || status=1; \
	$(MAKE) --no-print-directory reset-random || status=1; \
	exit $$status

# CI: the flow through global placement, then its failure rules and the floorplan check
ci-flow: $(RESULTS)/3_3_place_gp.odb
	MINYAR_DB=$(RESULTS)/3_3_place_gp.odb \
		$(OPENROAD) -log $(LOGS)/ci_rules.log flow/ci_rules.tcl
	$(MAKE) --no-print-directory check-floorplan DB=$(RESULTS)/3_3_place_gp.odb

DB ?= $(RESULTS)/3_place.odb
check-floorplan:
	CHECK_DB=$(DB) CHECK_SYNTH=$(RESULTS)/1_synth.odb CHECK_SETTINGS=flow/config.mk \
		$(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(WORK_HOME)/objects/asap7/minyar_ce/$(FLOW_VARIANT)

# Model, bench and the checks that CI runs on every landing
SIGNOFF_CONFIG := signoff/minyar_ce.toml

.PHONY: model-check bench early ci reset-random

model-check:
	python3 model/gen_cases.py --check
	python3 model/check_float.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# The reset tests on ten seeds of random register values, the bench built once with Verilator
reset-random:
	tclsh scripts/reset_random.tcl -work $(CURDIR)/build/reset_random -threads 4

# The register port against core resets that fall around its clk_half edges, seen by a master with
# port delays, in Icarus at four multipliers
.PHONY: port-reset
port-reset:
	tclsh scripts/port_reset_sim.tcl -work $(CURDIR)/build/port_reset -cmul 4

early: $(RESULTS)/3_3_place_gp.odb $(RESULTS)/1_2_yosys_named.v
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb

ci: model-check bench reset-random port-reset ci-flow early
