# Bojnurd-IMS build. Run from the repository root; outputs go to build/.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all tech synth cell-counts floorplan power-sources ir-map place cts route eco final gds views views-faults early model-figures cases bench four-state test signoff FORCE

export TMPDIR ?= /tmp
THREADS ?= 4
TOML := signoff/bojnurd_ims.toml
OPENROAD := openroad -no_init -threads $(THREADS) -exit

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

all: place

# Each stage has a stamp that holds the hash of its inputs' content. The stamp is rewritten only when
# that hash changes, so a checkout laid anew, with new file dates, rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# technology set-up
build/tech/inputs.sha: flow/tech_setup.py FORCE
	$(call stamp,$(FLOW_HOME))

# The fitted layer RC reaches placement and later stages only, so a new fit does not resynthesize.
build/tech/rc.sha: $(wildcard flow/layer_rc_fit.tsv) flow/global_route_factors.tsv build/tech/inputs.sha FORCE
	$(call stamp,)

build/tech/design_settings.tcl: build/tech/inputs.sha build/tech/rc.sha
	python3 flow/tech_setup.py --out build/tech > build/tech/tech_setup.log

# Longest net each cell may drive (flow/long_net_rule.py). Placement and later stages read it; their
# stamps hold the rule's own files.
build/tech/long_net_limits.tcl: flow/long_net_rule.py flow/long_net_rule.tsv build/tech/design_settings.tcl
	python3 flow/long_net_rule.py --tech build/tech > build/tech/long_net_rule.log

tech: build/tech/design_settings.tcl build/tech/long_net_limits.tcl

# synthesis
build/synth/inputs.sha: flow/synth.tcl design.json $(RTL_FILES) build/tech/inputs.sha FORCE | build/tech/design_settings.tcl
	$(call stamp,)

build/synth/bojnurd_ims.v: build/synth/inputs.sha
	yosys -q -l build/synth/yosys.log -c flow/synth.tcl

build/synth/cells_by_unit_%.rpt: build/synth/inputs.sha
	@mkdir -p build/synth/hierarchy_$*
	FRAME_LEN=$* SYNTH_HIERARCHY=1 SYNTH_DIR=build/synth/hierarchy_$* \
	  yosys -q -l build/synth/hierarchy_$*/yosys.log -c flow/synth.tcl
	cp build/synth/hierarchy_$*/cells_by_unit_$*.rpt $@

build/synth/timing.sha: flow/synth_timing.tcl flow/read_tech.tcl $(wildcard constraints/*.sdc) build/synth/inputs.sha FORCE
	$(call stamp,)

build/synth/timing.rpt: build/synth/timing.sha build/synth/bojnurd_ims.v
	$(OPENROAD) -log build/synth/timing.log flow/synth_timing.tcl

synth: build/synth/bojnurd_ims.v build/synth/cells_by_unit_32.rpt build/synth/timing.rpt

cell-counts: build/synth/cells_by_unit_64.rpt build/synth/cells_by_unit_32.rpt

# floorplan, scan swap, power grid and placement
PNR_ENV := NETLIST=build/synth/bojnurd_ims.v SDC=constraints/flow.sdc PNR_DIR=build/pnr
PNR_COMMON := $(wildcard flow/libraries.tcl flow/scan_lib.tcl) flow/read_tech.tcl $(wildcard constraints/*.sdc)

build/pnr/floorplan.sha: flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(PNR_COMMON) \
  build/synth/inputs.sha FORCE | build/synth/bojnurd_ims.v
	$(call stamp,)

build/pnr/pdn.odb: build/pnr/floorplan.sha
	$(PNR_ENV) $(OPENROAD) -log build/pnr/floorplan.log flow/floorplan.tcl
	$(PNR_ENV) $(OPENROAD) -log build/pnr/scan_swap.log flow/scan_swap.tcl
	$(PNR_ENV) $(OPENROAD) -log build/pnr/pdn.log flow/pdn.tcl

floorplan: build/pnr/pdn.odb

# Feed points of the SoC's bumps on the M8 and M9 straps. The file is committed; this rule renews it
# after a grid change.
power-sources: build/pnr/pdn.odb
	PNR_DIR=build/pnr $(OPENROAD) -log build/pnr/power_sources.log flow/power_sources.tcl

# Static drop estimate of the placed block, as a picture
build/pnr/reports/ir_map.png: build/pnr/place.odb scripts/ir_map.tcl signoff/power_sources.toml
	@mkdir -p $(@D)
	DB=build/pnr/place.odb PNG=$@ $(OPENROAD) -log build/pnr/ir_map.log scripts/ir_map.tcl

ir-map: build/pnr/reports/ir_map.png

build/pnr/place.sha: flow/place.tcl flow/scan_stitch.tcl $(wildcard flow/report_place.tcl) \
  flow/long_nets.tcl flow/long_net_rule.py flow/long_net_rule.tsv \
  build/pnr/floorplan.sha build/tech/rc.sha FORCE | build/pnr/pdn.odb build/tech/long_net_limits.tcl
	$(call stamp,)

build/pnr/place.odb: build/pnr/place.sha
	$(PNR_ENV) $(OPENROAD) -log build/pnr/place.log flow/place.tcl

build/pnr/reports/place_slack.rpt: build/pnr/place.odb
	$(PNR_ENV) $(OPENROAD) -log build/pnr/report_place.log flow/report_place.tcl

place: build/pnr/place.odb build/pnr/reports/place_slack.rpt

early: build/pnr/place.odb
	signoff run $(TOML) --early build/pnr/place.odb

# model and bench
model-figures:
	python3 model/figures.py

cases:
	python3 model/gen_cases.py

bench:
	signoff run $(TOML) --only lock,design,bench --out build/signoff_bench

four-state:
	bash scripts/four_state.sh

test:
	bash scripts/run_checks.sh

# clock tree, routing and finishing
# These stages repair hold at SS and FF, so both corners are loaded.
PNR_CORNERS := CORNERS="SS FF"

build/pnr/cts.sha: flow/cts.tcl build/pnr/place.sha FORCE | build/pnr/place.odb
	$(call stamp,)

build/pnr/cts.odb: build/pnr/cts.sha
	$(PNR_ENV) $(PNR_CORNERS) $(OPENROAD) -log build/pnr/cts.log flow/cts.tcl

build/pnr/grt.sha: flow/route.tcl build/pnr/cts.sha FORCE | build/pnr/cts.odb
	$(call stamp,)

build/pnr/grt.odb: build/pnr/grt.sha
	$(PNR_ENV) $(PNR_CORNERS) $(OPENROAD) -log build/pnr/grt.log flow/route.tcl

build/pnr/route.sha: flow/detail_route.tcl build/pnr/grt.sha FORCE | build/pnr/grt.odb
	$(call stamp,)

build/pnr/route.odb: build/pnr/route.sha
	$(PNR_ENV) $(PNR_CORNERS) $(OPENROAD) -log build/pnr/detail_route.log flow/detail_route.tcl

# Net names apart from instance names, which SPEF would confuse (flow/net_names.tcl)
build/pnr/routed.sha: flow/net_names.tcl build/pnr/route.sha FORCE | build/pnr/route.odb
	$(call stamp,)

build/pnr/routed.odb: build/pnr/routed.sha
	NET_NAMES_STAGE=1 PNR_DIR=build/pnr $(OPENROAD) -log build/pnr/net_names.log flow/net_names.tcl

# ECO against the routed block's own extraction, then fill
# The repair reads OpenRCX parasitics of the routed database, so its slack is close to sign-off's.
build/pnr/rcx.sha: scripts/own/extract.tcl build/pnr/routed.sha FORCE | build/pnr/routed.odb
	$(call stamp,)

build/pnr/rcx/final.spef: build/pnr/rcx.sha
	ODB=build/pnr/routed.odb OUT=build/pnr/rcx $(OPENROAD) -log build/pnr/rcx.log scripts/own/extract.tcl

build/pnr/eco.sha: flow/clock_slew.tcl flow/eco.tcl flow/eco_reroute.tcl flow/eco_finish.tcl flow/net_names.tcl build/pnr/rcx.sha FORCE | build/pnr/rcx/final.spef
	$(call stamp,)

# Clock pin slew is planned at TT first (flow/clock_slew.tcl). The ECO routes incrementally; where
# that stops (DRT-1231) it leaves eco_reroute.txt and the
# fallback routes every net again in a session of its own (see flow/eco_reroute.tcl).
build/pnr/eco.odb: build/pnr/eco.sha
	rm -f build/pnr/eco.odb build/pnr/eco_reroute.txt build/pnr/clock_slew_plan.tcl
	$(PNR_ENV) CORNER=TT $(OPENROAD) -log build/pnr/clock_slew.log flow/clock_slew.tcl
	$(PNR_ENV) $(PNR_CORNERS) $(OPENROAD) -log build/pnr/eco.log flow/eco.tcl
	if [ -f build/pnr/eco_reroute.txt ]; then \
	  $(PNR_ENV) $(OPENROAD) -log build/pnr/eco_reroute.log flow/eco_reroute.tcl; fi
	test -f build/pnr/eco.odb

# Last setup repair by Vt swaps alone, against OpenRCX of the ECO's block (no routing changes)
build/pnr/rcx_eco.sha: scripts/own/extract.tcl build/pnr/eco.sha FORCE | build/pnr/eco.odb
	$(call stamp,)

build/pnr/rcx_eco/final.spef: build/pnr/rcx_eco.sha
	ODB=build/pnr/eco.odb OUT=build/pnr/rcx_eco $(OPENROAD) -log build/pnr/rcx_eco.log scripts/own/extract.tcl

build/pnr/swapped.sha: flow/vt_swap.tcl build/pnr/rcx_eco.sha FORCE | build/pnr/rcx_eco/final.spef
	$(call stamp,)

build/pnr/swapped.odb: build/pnr/swapped.sha
	$(PNR_ENV) $(PNR_CORNERS) $(OPENROAD) -log build/pnr/vt_swap.log flow/vt_swap.tcl

build/pnr/final.sha: flow/fill.tcl flow/write_views.tcl build/pnr/swapped.sha FORCE | build/pnr/swapped.odb
	$(call stamp,)

build/pnr/final.odb: build/pnr/final.sha
	$(PNR_ENV) $(OPENROAD) -log build/pnr/fill.log flow/fill.tcl

build/pnr/gds.sha: flow/stream_gds.sh build/pnr/final.sha FORCE | build/pnr/final.odb
	$(call stamp,)

build/pnr/final.gds: build/pnr/gds.sha
	PNR_DIR=build/pnr bash flow/stream_gds.sh final > build/pnr/stream_gds.log 2>&1

build/pnr/reports/layout.png: build/pnr/final.odb
	DB_NAME=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -log build/pnr/report_final.log flow/report_final.tcl

cts: build/pnr/cts.odb
route: build/pnr/route.odb
eco: build/pnr/eco.odb
final: build/pnr/final.odb
gds: build/pnr/final.gds build/pnr/reports/layout.png

# hand-off views of the finished block
# Each timing view is written in an openroad session of its own, with one corner and one mode loaded:
# with several corners in a session, the fast model takes the slow clock-to-output.
# A session on the routed block holds its parasitics, so the sessions run one at a time.
.NOTPARALLEL: views build/views/check/report.txt
VIEWS_OPENROAD := openroad -no_init -threads 2 -exit
VIEW_CORNERS := SS TT FF
VIEW_MODE_SDC := $(shell python3 -c 'import tomllib; print(" ".join(m["name"] + "=" + m["sdc"][0] for m in tomllib.load(open("$(TOML)", "rb"))["mode"]))')
VIEW_MODES := $(foreach entry,$(VIEW_MODE_SDC),$(firstword $(subst =, ,$(entry))))
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),build/views/lib/bojnurd_ims_$(mode)_$(corner).lib))
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(lastword $(subst _, ,$(1)))
view_sdc = $(patsubst $(1)=%,%,$(filter $(1)=%,$(VIEW_MODE_SDC)))

build/views/gds/bojnurd_ims.gds: build/pnr/gds.sha | build/pnr/final.gds
	@mkdir -p $(@D)
	cp build/pnr/final.gds $@

# abstract, netlists, DEF and parasitics
build/views/physical.sha: flow/views/write_physical.tcl flow/write_views.tcl build/tech/inputs.sha \
  build/pnr/final.sha FORCE | build/pnr/final.odb
	$(call stamp,)

build/views/lef/bojnurd_ims.lef: build/views/physical.sha
	ODB=build/pnr/final.odb VIEWS_DIR=build/views $(VIEWS_OPENROAD) -log build/views/physical.log flow/views/write_physical.tcl

# timing models, flat port slacks and hand-off SDC (written at SS)
build/views/timing.sha: flow/views/write_timing.tcl flow/views/port_slack.tcl flow/read_tech.tcl \
  $(wildcard constraints/*.sdc) $(TOML) build/views/physical.sha FORCE | build/views/lef/bojnurd_ims.lef
	$(call stamp,$(VIEW_MODE_SDC))

build/views/lib/bojnurd_ims_%.lib: build/views/timing.sha
	CORNER=$(call view_corner,$*) MODE=$(call view_mode,$*) SDC=$(call view_sdc,$(call view_mode,$*)) \
	  ODB=build/pnr/final.odb PARASITICS=build/views/spef/bojnurd_ims_$(call view_corner,$*).spef VIEWS_DIR=build/views \
	  $(VIEWS_OPENROAD) -log build/views/timing_$*.log flow/views/write_timing.tcl

# ports, outline, and the models in place of the block against flat timing
build/views/check.sha: scripts/check_views.py scripts/check_views.tcl flow/views/port_slack.tcl \
  build/views/timing.sha FORCE
	$(call stamp,)

build/views/check/report.txt: build/views/check.sha $(VIEW_LIBS)
	@mkdir -p $(@D)
	python3 scripts/check_views.py --views build/views > $@ || { cat $@; exit 1; }
	@cat $@

views: build/views/gds/bojnurd_ims.gds build/views/lef/bojnurd_ims.lef $(VIEW_LIBS) build/views/check/report.txt

views-faults: build/views/check/report.txt
	bash tests/cases/views_faults/run_faults.sh

# whole sign-off
# The command's run, then the project's own checks.
signoff: build/pnr/final.gds build/pnr/reports/layout.png
	bash scripts/signoff_run.sh
