FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME = build/flow
RESULTS = $(WORK_HOME)/results/asap7/sus_node/base
SIGNOFF_CONFIG = signoff/sus_node.toml

# DFFHQx4 has no scan twin. The platform sets this list itself, so it is given on the command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: own-checks $(OWN_CHECKS) cases test-model bench bench-lanes mutants synth floorplan place cts route finish eco early check-floorplan test signoff signoff-command clean-flow reports pin-map floorplan-picture

# MODEL AND BENCH
cases:
	python3 -m model.gen_cases --out tests/cases

test-model:
	python3 -m pytest -q tests

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# The 16-lane Gram rate, which the sign-off's bench cannot run, on a copy of the RTL.
bench-lanes:
	signoff/checks/bench_lanes.py design.json --threads $(NUM_CORES)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants,coverage -j $(NUM_CORES) --out build/signoff/mutants

# FLOW
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

finish:
	$(ORFS) finish

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb

check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

clean-flow:
	rm -rf $(WORK_HOME)

# ECO
# The ECO stage repairs what is left on the routed layout, with the sign-off parasitics of that
# layout, and writes the final layout as the flow variant eco: flow/eco.tcl splits the nets that are
# over the slew limit and routes them again, flow/eco_swap.tcl then repairs setup and hold by Vt
# swaps.
FINAL = $(WORK_HOME)/results/asap7/sus_node/eco
ECO_PARASITICS = build/eco/parasitics
ECO = $(ORFS) FLOW_VARIANT=eco ECO_BASE=$(CURDIR)/$(RESULTS) ECO_PARASITICS=$(CURDIR)/$(ECO_PARASITICS)/parasitics

eco: finish
	$(MAKE) $(FINAL)/6_final.gds

# From a clean checkout, a target that needs the routed layout builds it first.
$(RESULTS)/6_final.odb:
	$(ORFS) finish

$(ECO_PARASITICS)/parasitics/SS.spef: $(RESULTS)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) -D variant=base --only parasitics -j $(NUM_CORES) --out $(ECO_PARASITICS)

$(FINAL)/6_final.odb $(FINAL)/6_final.spef: $(FINAL)/6_final.gds

# The routed session and the swap session are separate targets, so that a change to the swaps
# does not route the layout again.
$(FINAL)/6_1_route.spef: $(FINAL)/6_1_route.odb

$(FINAL)/6_1_route.odb: $(RESULTS)/6_final.odb $(ECO_PARASITICS)/parasitics/SS.spef flow/eco.tcl
	$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_1_route

$(FINAL)/6_final.gds: $(FINAL)/6_1_route.odb flow/eco_swap.tcl flow/eco_leakage.tcl
	$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=6_1_fill
	cp $(FINAL)/6_1_fill.sdc $(FINAL)/6_final.sdc
	$(ECO) do-6_report do-gds

# CI AND SIGN-OFF
test: test-model bench bench-lanes mutants place early check-floorplan

# OWN CHECKS
# The figures that the sign-off command does not measure, on the final layout.
CHECK = signoff/checks/run_tcl.sh openroad signoff/checks
OWN_CHECKS = check-utilization check-slvt check-clock-tree check-scan check-reset check-power check-fanout check-stage-slack
own-checks: $(OWN_CHECKS)

check-utilization:
	$(CHECK)/utilization.tcl $(RESULTS)/2_1_floorplan.odb 54 2 $(FINAL)/6_final.odb

check-slvt:
	$(CHECK)/slvt_share.tcl $(FINAL)/6_final.odb

check-clock-tree:
	$(CHECK)/clock_tree.tcl $(FINAL)/6_final.odb $(FINAL)/6_final.spef

check-scan:
	signoff/checks/scan_shift.py $(FINAL)/6_final.odb

check-reset:
	signoff/checks/reset_x.py design.json

check-power:
	signoff/checks/power_trace.py $(FINAL)/6_final.odb --build build/checks/power
	$(CHECK)/power_idle.tcl $(FINAL)/6_final.odb build/checks/power/steady.vcd build/checks/power/idle.vcd $(FINAL)/6_final.spef

check-fanout:
	$(CHECK)/fanout.tcl $(FINAL)/6_final.odb

check-stage-slack:
	$(CHECK)/stage_slack.tcl $(FINAL)/6_final.odb $(FINAL)/6_final.spef

# The power check writes the activity files that a planted fault of the sign-off command reads, so
# it runs first. The sign-off command, the longest part, then starts beside the other own checks. Each part runs
# to its end even when another fails, and the target fails if any does.
signoff: eco
	status=0; $(MAKE) check-power || status=1; \
	$(MAKE) -k -j2 signoff-command $(filter-out check-power,$(OWN_CHECKS)) || status=1; \
	exit $$status

signoff-command:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES)

# REPORTS
# Stage slack, fanout and power of the final layout for the hand-off, the pin map of the integration
# notes and the floorplan picture.
REPORTS = build/reports
ACTIVITY = build/checks/power
REPORT_THREADS ?= 2
REPORT_RUN ?= final layout
REPORT_TCL = CHECK_THREADS=$(REPORT_THREADS) signoff/checks/run_tcl.sh openroad signoff/checks

# A check that misses its limit still writes its table, so only a missing table stops the target.
report_table = $(1) -table $(REPORTS)/$(2).txt > $(REPORTS)/$(2).log 2>&1 \
	|| test -s $(REPORTS)/$(2).txt || { tail -n 5 $(REPORTS)/$(2).log; exit 1; }

reports: $(ACTIVITY)/steady.vcd $(ACTIVITY)/idle.vcd
	rm -rf $(REPORTS)
	mkdir -p $(REPORTS)
	$(call report_table,$(REPORT_TCL)/stage_slack.tcl $(FINAL)/6_final.odb $(FINAL)/6_final.spef,stage_slack)
	$(call report_table,$(REPORT_TCL)/fanout.tcl $(FINAL)/6_final.odb,fanout)
	$(call report_table,$(REPORT_TCL)/power_report.tcl $(FINAL)/6_final.odb $(ACTIVITY)/steady.vcd $(ACTIVITY)/idle.vcd \
	  $(FINAL)/6_final.spef TT,power_TT)
	$(call report_table,$(REPORT_TCL)/power_report.tcl $(FINAL)/6_final.odb $(ACTIVITY)/steady.vcd $(ACTIVITY)/idle.vcd \
	  $(FINAL)/6_final.spef SS,power_SS)
	runs/reports_excerpt.py $(REPORTS) --run '$(REPORT_RUN)' --out runs/reports_excerpt.rst

# The activity files of make check-power are used when present, and the power report fails when they
# annotate less than 95% of the final layout's pins. Without them the workload is traced on the final netlist.
$(ACTIVITY)/steady.vcd $(ACTIVITY)/idle.vcd &:
	signoff/checks/power_trace.py $(FINAL)/6_final.odb --build $(ACTIVITY) --threads $(REPORT_THREADS)

pin-map:
	ODB=$(FINAL)/6_final.odb DOC=doc/integration.rst \
	openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit flow/pin_map.tcl

PICTURE_ODB ?= $(FINAL)/6_final.odb
floorplan-picture:
	QT_QPA_PLATFORM=offscreen ODB=$(PICTURE_ODB) PICTURE=runs/floorplan.png \
	openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit flow/floorplan_picture.tcl

# VIEWS
# The views that chip integration takes from the block, written from the final layout in FINAL. The
# LEF and the two Liberty files are also committed in views/.
VIEWS = build/views
VIEW_TOOL = FLOW_HOME=$(FLOW_HOME) FINAL=$(FINAL) openroad -no_init -no_splash -threads 3 -exit
VIEW_CHECK = CHECK_THREADS=3 signoff/checks/run_tcl.sh
VIEW_FILES = $(VIEWS)/sus_node.gds $(VIEWS)/sus_node.lef \
	$(VIEWS)/sus_node_synth.v $(VIEWS)/sus_node_final.v $(VIEWS)/sus_node_final_pg.v \
	$(foreach corner,SS FF,$(VIEWS)/sus_node_$(corner).spef $(VIEWS)/sus_node_$(corner).lib) \
	$(foreach mode,func shift,$(foreach corner,SS FF,$(VIEWS)/sus_node_$(mode)_$(corner).sdc))
LIBERTY_INPUTS = constraints/func.sdc constraints/common.sdc flow/views_liberty.tcl flow/views_drive.tcl signoff/checks/kit.tcl

.PHONY: views check-views

views: $(VIEW_FILES)

$(VIEWS)/sus_node.gds: $(FINAL)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/sus_node.lef: $(FINAL)/6_final.odb flow/views_lef.tcl
	mkdir -p $(VIEWS)
	LEF=$@ $(VIEW_TOOL) flow/views_lef.tcl

$(VIEWS)/sus_node_synth.v: $(RESULTS)/1_2_yosys.v
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/sus_node_final.v $(VIEWS)/sus_node_final_pg.v &: $(FINAL)/6_final.odb flow/views_netlist.tcl
	mkdir -p $(VIEWS)
	NETLIST=$(VIEWS)/sus_node_final.v PG_NETLIST=$(VIEWS)/sus_node_final_pg.v $(VIEW_TOOL) flow/views_netlist.tcl

$(VIEWS)/sus_node_%.spef: $(FINAL)/6_final.odb flow/views_spef.tcl
	mkdir -p $(VIEWS)
	CORNER=$* SPEF=$@ $(VIEW_TOOL) flow/views_spef.tcl

$(VIEWS)/sus_node_%.lib: $(VIEWS)/sus_node_%.spef $(FINAL)/6_final.odb $(LIBERTY_INPUTS)
	CORNER=$* SPEF=$< LIBERTY=$@ $(VIEW_TOOL) flow/views_liberty.tcl

$(VIEWS)/sus_node_func_%.sdc: $(VIEWS)/sus_node_%.spef $(FINAL)/6_final.odb constraints/func.sdc constraints/common.sdc flow/views_sdc.tcl
	MODE=func CORNER=$* SPEF=$< SDC=$@ $(VIEW_TOOL) flow/views_sdc.tcl

$(VIEWS)/sus_node_shift_%.sdc: $(VIEWS)/sus_node_%.spef $(FINAL)/6_final.odb constraints/shift.sdc constraints/common.sdc flow/views_sdc.tcl
	MODE=shift CORNER=$* SPEF=$< SDC=$@ $(VIEW_TOOL) flow/views_sdc.tcl

# Each Liberty file is read back into a harness driven at the budgets of func.sdc, and its port
# slacks are held to the flat timing of the final layout at the same corner.
PORT_SLACKS = build/checks/views/port_slacks

$(PORT_SLACKS)_%.tsv: $(VIEWS)/sus_node_%.spef $(FINAL)/6_final.odb constraints/func.sdc constraints/common.sdc signoff/checks/port_slacks.tcl
	mkdir -p $(dir $@)
	$(VIEW_CHECK) openroad signoff/checks/port_slacks.tcl $(FINAL)/6_final.odb $< $* $@

check-views: views $(PORT_SLACKS)_SS.tsv $(PORT_SLACKS)_FF.tsv
	status=0; for corner in SS FF; do \
	  $(VIEW_CHECK) sta signoff/checks/liberty_harness.tcl $(VIEWS)/sus_node_$$corner.lib $(PORT_SLACKS)_$$corner.tsv || status=1; \
	done; exit $$status

# Sign-off holds the committed views to the ones just built, and its fault of the harness reads the
# flat table at SS.
signoff-command: views $(PORT_SLACKS)_SS.tsv
