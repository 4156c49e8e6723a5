# alassio_smi: synthesis, layout, hand-off views and sign-off

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build/flow
NUM_CORES ?= 8
# a Python that has the klayout module, for the layout picture
PYTHON_EXE ?= python3
export FLOW_HOME BUILD NUM_CORES

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
# Each stage's wall time and peak memory go to logs/stage_times.txt.
STAGE_TIME = /usr/bin/time -a -o $(BUILD)/logs/stage_times.txt -f "$(notdir $@) %e s %M kB"
OPENROAD = $(STAGE_TIME) openroad -exit -no_init -threads $(NUM_CORES)
# The detailed router runs on jemalloc (Debian's libjemalloc2): with the C
# library's allocator its memory rose past 47 GB in the first pass
# (runs/route_v3.rst).
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
# The detailed routes run alone on the machine, at a pinned thread count.
DRT_THREADS ?= 14
DRT = test -f $(JEMALLOC) && LD_PRELOAD=$(JEMALLOC) NUM_CORES=$(DRT_THREADS) $(STAGE_TIME) openroad -exit -no_init -threads $(DRT_THREADS)
SIGNOFF_CONFIG = signoff/alassio_smi.toml

.PHONY: all synth floorplan place cts route eco final views picture signoff ci-place check scan-sim vt-share unit lockstep FORCE
all: final views

# A stage's key holds the hash of its inputs and is rewritten only when the
# hash changes, so a stage reruns on new content and never on a new date.
define key
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(filter-out FORCE,$^) $(if $(KEY_EXTRA),; echo "$(KEY_EXTRA)"); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

SETUP = flow/setup.tcl flow/linked.tcl constraints/flow.sdc constraints/func.sdc

# synthesis
ORFS_WORK    = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/alassio_smi/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/alassio_smi/base
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL

$(BUILD)/synth.key: $(RTL) flow/config.mk flow/synth.tcl constraints/flow.sdc constraints/func.sdc FORCE
	$(key)

$(BUILD)/synth.v: $(BUILD)/synth.key
	rm -rf $(ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) \
	    VERILOG_FILES="$(RTL)" NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	# OpenSTA reads no signed ports, which the kept module boundaries carry.
	sed -E 's/^(\s*(input|output|inout|wire|reg))\s+signed\b/\1/' $(ORFS_RESULTS)/1_2_yosys.v > $@

synth: $(BUILD)/synth.v

# floorplan, scan flops and power grid
$(BUILD)/floorplan.key: flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_replace.tcl $(SETUP) FORCE
	$(key)

$(BUILD)/2_floorplan.odb: $(BUILD)/synth.v $(BUILD)/floorplan.key
	$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl

floorplan: $(BUILD)/2_floorplan.odb

# placement
$(BUILD)/place_global.key: flow/place_global.tcl flow/pins.tcl flow/scan_stitch.tcl $(SETUP) FORCE
	$(key)

$(BUILD)/3_1_place_global.odb: $(BUILD)/2_floorplan.odb $(BUILD)/place_global.key
	$(OPENROAD) -log $(BUILD)/logs/3_1_place_global.log flow/place_global.tcl
	scripts/check_log.sh $(BUILD)/logs/3_1_place_global.log

$(BUILD)/place.key: flow/place.tcl $(SETUP) FORCE
	$(key)

$(BUILD)/3_place.odb: $(BUILD)/3_1_place_global.odb $(BUILD)/place.key
	$(OPENROAD) -log $(BUILD)/logs/3_place.log flow/place.tcl

place: $(BUILD)/3_place.odb

# clock tree
$(BUILD)/cts.key: flow/cts.tcl flow/stray_sinks.tcl $(SETUP) FORCE
	$(key)

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(BUILD)/cts.key
	$(OPENROAD) -log $(BUILD)/logs/4_cts.log flow/cts.tcl

cts: $(BUILD)/4_cts.odb

# routing
$(BUILD)/route.key: flow/route.tcl $(SETUP) FORCE
	$(key)

$(BUILD)/5_1_global_route.odb: $(BUILD)/4_cts.odb $(BUILD)/route.key
	$(OPENROAD) -log $(BUILD)/logs/5_1_global_route.log flow/route.tcl

# DRT_END_ITER=N gives the detailed route -droute_end_iter N (the router
# counts its passes from 0) and leaves its last violations in the layout;
# empty, the router runs to its own end. It does not stop at once: with 4,
# run c11's route ran passes 0 to 3 over the die, passes 4 to 6 over the
# tiles of its last markers and a pass 7 over its stubborn tiles, which
# left no marker. The ECO
# round's route clears what is left together with the
# nets that its repair changes. Run c9's passes 0 to 4 took its 43,854
# violations down to 53 in 2 h 30 min; its passes 5 to 13 then spent 3 h
# 4 min on one cluster in the scalar table's patch, which placement now
# keeps less dense (flow/place_global.tcl). On run c10's machine passes 0
# and 1 alone took 2 h 3 min, so the stop keeps the stage, and the saving
# of its database, within a working session.
DRT_END_ITER ?= 4
$(BUILD)/detail_route.key: KEY_EXTRA = $(if $(DRT_END_ITER),passes $(DRT_END_ITER))
$(BUILD)/detail_route.key: flow/detail_route.tcl $(SETUP) FORCE
	$(key)

$(BUILD)/5_route.odb: $(BUILD)/5_1_global_route.odb $(BUILD)/detail_route.key
	DRT_END_ITER=$(DRT_END_ITER) $(DRT) -log $(BUILD)/logs/5_2_detail_route.log flow/detail_route.tcl

route: $(BUILD)/5_route.odb

# timing repair on the routed database, with extracted parasitics
$(BUILD)/eco.key: KEY_EXTRA = $(if $(DRT_END_ITER),route passes $(DRT_END_ITER))
$(BUILD)/eco.key: flow/eco.tcl flow/eco_route.tcl flow/extract.tcl flow/stray_sinks.tcl flow/hold_cells.tcl $(SETUP) FORCE
	$(key)

# Each route attempt runs in a process of its own; status 3 means that the
# router stopped on pins with no access point and that the next attempt
# takes 5_eco_retry.odb (flow/eco_route.tcl).
$(BUILD)/5_eco.odb: $(BUILD)/5_route.odb $(BUILD)/eco.key
	DB=$(BUILD)/5_route.odb SPEF=$(BUILD)/5_route.spef $(OPENROAD) -log $(BUILD)/logs/5_extract.log flow/extract.tcl
	$(OPENROAD) -log $(BUILD)/logs/5_eco.log flow/eco.tcl
	rm -f $(BUILD)/5_eco_retry.odb
	for attempt in 1 2 3 4 5; do \
	    if test $$attempt -gt 1; then export ECO_ROUTE_INPUT=$(BUILD)/5_eco_retry.odb; fi; \
	    DRT_END_ITER=$(DRT_END_ITER) $(DRT) -log $(BUILD)/logs/5_eco_route_$$attempt.log flow/eco_route.tcl && break; \
	    status=$$?; \
	    if test $$status -ne 3 || test $$attempt = 5; then exit 1; fi; \
	    echo "5_eco.odb: route attempt $$attempt stopped on DRT-1231, next attempt"; \
	done

eco: $(BUILD)/5_eco.odb

# fill, final database and GDS
# The final stage takes the ECO stage's database; FINAL_INPUT=5_route
# takes the detailed route's directly, leaving the ECO round out (with
# DRT_END_ITER= too, so that the route runs to its end).
FINAL_INPUT ?= 5_eco
$(BUILD)/final.key: KEY_EXTRA = input $(FINAL_INPUT)
$(BUILD)/final.key: flow/final.tcl flow/extract.tcl $(SETUP) FORCE
	$(key)

$(BUILD)/6_final.odb: $(BUILD)/$(FINAL_INPUT).odb $(BUILD)/final.key
	FINAL_INPUT=$(FINAL_INPUT) $(OPENROAD) -log $(BUILD)/logs/6_final.log flow/final.tcl
	DB=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef $(OPENROAD) -log $(BUILD)/logs/6_extract.log flow/extract.tcl

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(BUILD) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# The macro has no layout of its own, so its cell stays empty in the GDS.
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=alassio_smi -rd in_def=$(BUILD)/6_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/6_gds.log

final: $(BUILD)/6_final.gds

# hand-off views, each Liberty corner in a session of its own
VIEWS = $(BUILD)/views
$(VIEWS)/alassio_smi.lef: $(BUILD)/6_final.odb $(BUILD)/6_final.gds flow/views.tcl flow/corner.tcl \
    constraints/func.sdc constraints/scan_shift.sdc
	rm -f $@
	mkdir -p $(VIEWS)
	VIEW=ss $(OPENROAD) -log $(BUILD)/logs/views_ss.log flow/views.tcl
	VIEW=ff $(OPENROAD) -log $(BUILD)/logs/views_ff.log flow/views.tcl
	cp $(BUILD)/6_final.gds $(VIEWS)/alassio_smi.gds
	# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
	cp $(BUILD)/6_final.spef $(VIEWS)/alassio_smi.spef
	VIEW=lef $(OPENROAD) -log $(BUILD)/logs/views_lef.log flow/views.tcl

views: $(VIEWS)/alassio_smi.lef

# routed layout picture, from the GDS
picture: $(BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/gds_png.py $< $(BUILD)/layout.png

# checks of our own
.PHONY: xcheck utilization clocks scan-en view-timing

ci-place: $(BUILD)/3_1_place_global.odb

check: $(BUILD)/3_1_place_global.odb
	DB=$< $(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

scan-sim: $(BUILD)/6_final.odb
	scripts/scan_sim.sh $(BUILD)/6_final.v $(BUILD)/scan_chains.txt

vt-share: $(BUILD)/6_final.odb
	DB=$< $(OPENROAD) -log $(BUILD)/logs/vt_share.log scripts/vt_share.tcl

xcheck:
	mkdir -p $(BUILD)/reports
	XCHECK_OUT=$(BUILD)/xcheck tests/xcheck/run.sh > $(BUILD)/reports/xcheck.log 2>&1; status=$$?; grep ^XCHECK $(BUILD)/reports/xcheck.log; exit $$status

utilization: $(BUILD)/6_final.odb
	DB=$< $(OPENROAD) -log $(BUILD)/logs/utilization.log scripts/utilization.tcl

# Liberty views against flat timing of the routed block, one corner a session
view-timing: $(VIEWS)/alassio_smi.lef
	status=0; \
	for corner in ss ff; do \
	    CORNER=$$corner $(OPENROAD) -log $(BUILD)/logs/view_timing_$$corner.log scripts/check_views.tcl || status=1; \
	done; \
	exit $$status

# One corner a session, because corners loaded together mix their latencies.
CLOCK_RUNS = func-ss func-ff func-tt scan_shift-ss scan_shift-ff scan_shift-tt
clocks: $(BUILD)/6_final.odb
	status=0; \
	for run in $(CLOCK_RUNS); do \
	    DB=$< MODE=$${run%-*} CORNER=$${run#*-} $(OPENROAD) -log $(BUILD)/logs/clock_$$run.log scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# Paths from scan_en to every SE pin, clock gate and macro enable, in shift
SCAN_EN_RUNS = ss ff tt
scan-en: $(BUILD)/6_final.odb
	status=0; \
	for corner in $(SCAN_EN_RUNS); do \
	    DB=$< MODE=scan_shift CORNER=$$corner $(OPENROAD) -log $(BUILD)/logs/scan_en_$$corner.log scripts/scan_en_report.tcl || status=1; \
	done; \
	exit $$status

# Every check runs whatever the others gave, and any failure fails the target.
# Sign-off judges the layout under $(BUILD); SIGNOFF_OUT, if set, is the
# folder for its logs (default: build/signoff/alassio_smi), and
# SIGNOFF_ARGS=--record writes runs/signoff.csv anew after a change that
# moves the main figures (commit the file then).
# KEEP lists files to take as they are, as make's -o does, in this make and
# in the own checks' sub-make (which does not inherit -o), for sign-off of a
# database kept from an earlier run. Name the same files with -o too, for
# this make: make signoff BUILD=DIR KEEP="DIR/6_final.odb ..." -o DIR/6_final.odb ...
OWN_CHECKS = check xcheck scan-sim utilization clocks scan-en vt-share view-timing
SIGNOFF_OUT ?=
SIGNOFF_ARGS ?=
KEEP ?=
OWN_CORES ?= 4
# The own checks run beside sign-off (their log is printed after it), since
# sign-off leaves most of the machine idle for most of its run.
signoff: final views
	status=0; \
	$(MAKE) -k $(addprefix -o ,$(KEEP)) NUM_CORES=$(OWN_CORES) $(OWN_CHECKS) > $(BUILD)/logs/own_checks.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(NUM_CORES) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || status=1; \
	echo "== own checks ($(BUILD)/logs/own_checks.log)"; cat $(BUILD)/logs/own_checks.log; \
	exit $$status

unit:
	@for bench in tests/unit/*/run.sh; do \
	    [ -x "$$bench" ] || continue; \
	    echo "== $$bench"; "$$bench" || exit 1; \
	done

# surviving mutants beside the RTL, output by output (doc/verification.rst, Mutants)
lockstep:
	tests/mutants/run.sh

FORCE:
