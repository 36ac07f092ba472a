FLOW_OUT ?= build/flow
FLOW_SDC ?= constraints/func.sdc
# Thread counts are part of each stage's command, so a changed count reruns the stage. The router ran
# pass 0 of route-1 at 7.5 of its 8 threads (6 h 58 min of CPU in 56 min), and its memory grew by
# 0.3 GB a thread (13.9 GB at 6 threads, 14.5 GB at 8, at 10% of pass 0), so it gets 14 of the 15
# cores. CI sets FLOW_THREADS=8, as its flow job runs beside the mutants.
FLOW_THREADS ?= 14
FLOW_ROUTE_THREADS ?= 14
FLOW_GPL_TIMING ?= 1
FLOW_ROUTE_MEMORY_GB ?= 56
SIGNOFF_CONFIG ?= signoff/ldm_demapper.toml
PYTHON ?= python3
export FLOW_OUT FLOW_SDC FLOW_THREADS FLOW_ROUTE_THREADS

ifeq ($(wildcard design.json),)
RTL_FILES ?= rtl/ldm_pkg.sv $(filter-out rtl/ldm_pkg.sv,$(wildcard rtl/*.sv))
else
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
export RTL_FILES

openroad_run = openroad -no_init -threads $(FLOW_THREADS) -exit
KIT_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
flow_common = flow/kit.tcl flow/settings.tcl $(FLOW_OUT)/tech.lef

.PHONY: tech-lef synth floorplan gpl place repair cts grt route eco-apply eco final gds layout-picture picture check-floorplan check-floorplan-rejects early

# the flow's technology LEF, written from the kit's by flow/tech_lef.py (its changes are listed there)
tech-lef:
	flow/stage.sh tech-lef $(FLOW_OUT)/tech.lef "$(KIT_TECH_LEF) flow/tech_lef.py" \
	  $(PYTHON) flow/tech_lef.py $(KIT_TECH_LEF) $(FLOW_OUT)/tech.lef

synth: tech-lef
	flow/stage.sh synth $(FLOW_OUT)/synth.v \
	  "$(RTL_FILES) flow/synth.tcl flow/abc_delay.script $(flow_common)" \
	  yosys -c flow/synth.tcl
	@grep -A1 "Chip area" $(FLOW_OUT)/reports/synth_stat.txt

floorplan: synth
	flow/stage.sh floorplan $(FLOW_OUT)/floorplan.odb \
	  "$(FLOW_OUT)/synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/pdn_keepouts.tcl $(flow_common)" \
	  $(openroad_run) flow/floorplan.tcl
	@cat $(FLOW_OUT)/reports/outline.txt

gpl: floorplan
	flow/stage.sh gpl $(FLOW_OUT)/gpl.odb \
	  "$(FLOW_OUT)/floorplan.odb $(FLOW_SDC) flow/gpl.tcl flow/scan_stitch.tcl flow/pins.tcl flow/reports.tcl $(flow_common)" \
	  env FLOW_GPL_TIMING=$(FLOW_GPL_TIMING) $(openroad_run) flow/gpl.tcl
	@cat $(FLOW_OUT)/reports/gpl_summary.txt

place: gpl
	flow/stage.sh place $(FLOW_OUT)/place.odb \
	  "$(FLOW_OUT)/gpl.odb $(FLOW_SDC) flow/place.tcl flow/clock_gate_copies.tcl flow/clock_clusters.tcl flow/clock_gate_lead.tcl flow/cts_settings.tcl flow/reports.tcl $(flow_common)" \
	  $(openroad_run) flow/place.tcl
	@cat $(FLOW_OUT)/reports/place_summary.txt

repair: place
	flow/stage.sh repair $(FLOW_OUT)/repair.odb \
	  "$(FLOW_OUT)/place.odb $(FLOW_SDC) flow/repair.tcl flow/clock_gate_lead.tcl flow/cts_settings.tcl flow/reports.tcl $(flow_common)" \
	  $(openroad_run) flow/repair.tcl
	@cat $(FLOW_OUT)/reports/repair_summary.txt

cts: repair
	flow/stage.sh cts $(FLOW_OUT)/cts.odb \
	  "$(FLOW_OUT)/repair.odb $(FLOW_SDC) flow/cts.tcl flow/cts_settings.tcl flow/clock_gate_split.tcl flow/clock_leaf_sizes.tcl flow/clock_clusters.tcl flow/reports.tcl flow/clock_reports.tcl $(flow_common)" \
	  $(openroad_run) flow/cts.tcl
	@cat $(FLOW_OUT)/reports/cts_summary.txt

route_common = flow/cts_settings.tcl flow/route_settings.tcl $(flow_common)

grt: cts
	flow/stage.sh grt $(FLOW_OUT)/grt.odb \
	  "$(FLOW_OUT)/cts.odb $(FLOW_SDC) flow/grt.tcl flow/reports.tcl flow/clock_reports.tcl $(route_common)" \
	  $(openroad_run) flow/grt.tcl
	@cat $(FLOW_OUT)/reports/grt_summary.txt

route: grt
	flow/swap.sh $(FLOW_ROUTE_MEMORY_GB)
	flow/stage.sh route $(FLOW_OUT)/route.odb \
	  "$(FLOW_OUT)/grt.odb $(FLOW_SDC) flow/route.tcl $(route_common)" \
	  openroad -no_init -threads $(FLOW_ROUTE_THREADS) -exit flow/route.tcl
	@tail -n 3 $(FLOW_OUT)/logs/route.log

# The ECO stage is two stages, so that a change to its route reruns only the route. eco-apply makes
# the repairs on the routed database and writes eco_placed.odb; eco routes it (flow/eco_route.sh, one
# OpenROAD process for each attempt) and swaps thresholds on the routed result.
eco-apply: route
	flow/stage.sh eco-apply $(FLOW_OUT)/eco_placed.odb \
	  "$(FLOW_OUT)/route.odb $(FLOW_SDC) flow/eco.tcl flow/eco_procs.tcl flow/eco_apply.tcl $(route_common)" \
	  sh -c '$(openroad_run) flow/eco.tcl && $(openroad_run) flow/eco_apply.tcl && cp $(FLOW_OUT)/reports/eco_summary.txt $(FLOW_OUT)/reports/eco_apply_summary.txt'
	@cat $(FLOW_OUT)/reports/eco_apply_summary.txt

eco: eco-apply
	flow/swap.sh $(FLOW_ROUTE_MEMORY_GB)
	flow/stage.sh eco $(FLOW_OUT)/eco.odb \
	  "$(FLOW_OUT)/eco_placed.odb $(FLOW_OUT)/eco_route_nets.txt $(FLOW_OUT)/reports/eco_apply_summary.txt $(FLOW_SDC) flow/eco_procs.tcl flow/eco_route.sh flow/eco_route.tcl flow/eco_boundary_nets.py flow/eco_touch.tcl $(route_common)" \
	  sh -c 'cp $(FLOW_OUT)/reports/eco_apply_summary.txt $(FLOW_OUT)/reports/eco_summary.txt && flow/eco_route.sh && $(openroad_run) flow/eco_touch.tcl'
	@cat $(FLOW_OUT)/reports/eco_summary.txt

final: eco
	flow/stage.sh final $(FLOW_OUT)/final.odb \
	  "$(FLOW_OUT)/eco.odb $(FLOW_SDC) flow/final.tcl flow/clock_reports.tcl $(flow_common)" \
	  $(openroad_run) flow/final.tcl

gds: final
	flow/stage.sh gds $(FLOW_OUT)/final.gds \
	  "$(FLOW_OUT)/final.def flow/gds.py" \
	  klayout -zz -r flow/gds.py -rd def_file=$(FLOW_OUT)/final.def -rd gds_file=$(FLOW_OUT)/final.gds

layout-picture: gds
	flow/stage.sh layout-picture $(FLOW_OUT)/reports/final_layout.png \
	  "$(FLOW_OUT)/final.gds flow/layout_picture.py" \
	  klayout -zz -r flow/layout_picture.py -rd gds=$(FLOW_OUT)/final.gds -rd image=$(FLOW_OUT)/reports/final_layout.png

picture: place
	flow/stage.sh picture $(FLOW_OUT)/reports/place.png \
	  "$(FLOW_OUT)/place.odb flow/picture_dump.tcl flow/picture.py" \
	  sh -c 'PICTURE_STAGE=place openroad -no_init -exit flow/picture_dump.tcl && \
	  klayout -zz -r flow/picture.py -rd boxes=$(FLOW_OUT)/reports/place_boxes.txt -rd image=$(FLOW_OUT)/reports/place.png'

CHECK_DB ?= $(FLOW_OUT)/gpl.odb

check-floorplan: gpl
	openroad -no_init -python -exit scripts/check_floorplan.py --settings flow/settings.tcl $(CHECK_DB)

check-floorplan-rejects: gpl
	! openroad -no_init -python -exit scripts/check_floorplan.py --settings tests/cases/floorplan_bad_settings.tcl $(CHECK_DB)

EARLY_STAGE ?= place

early: $(EARLY_STAGE)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/$(EARLY_STAGE).odb
