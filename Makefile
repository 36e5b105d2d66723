export PROJECT_ROOT := $(CURDIR)
BUILD ?= $(CURDIR)/build/flow
export BUILD
export TMPDIR := /tmp
ORFS_RESULTS := $(BUILD)/results/asap7/mfr/base

# DFFHQx4 has no scan twin; the platform sets this list itself, so it goes on
# the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) NUM_CORES=4 DONT_USE_CELLS="$(DONT_USE)"
OPENROAD := openroad -exit -no_init -threads 4

RTL_DIR ?= $(CURDIR)/rtl
export RTL_DIR
RTL = $(RTL_DIR)/mfr_pkg.sv $(sort $(filter-out %/mfr_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
SDC = $(wildcard constraints/*.sdc constraints/*.tcl)
LOAD = flow/settings.tcl flow/load.tcl

.PHONY: synth floorplan pdn scan place check-floorplan check-floorplan-broken early ci clean-flow FORCE

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb

# stamps
# a stage reruns when the hash of its inputs changes, not on dates: the
# stamp is rewritten only when the hash differs, so its date moves only with
# the content
define stamp
	@mkdir -p $(BUILD)
	@sha256sum $(1) > $@.files
	@{ echo "$(2)"; cat $@.files; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $(notdir $@) changed"; fi
endef

$(BUILD)/1_synth.hash: FORCE
	$(call stamp,$(RTL) $(SDC) flow/config.mk scripts/count_cells.tcl scripts/hierarchy.tcl,$(DONT_USE) $(RTL_DIR))
$(BUILD)/2_floorplan.hash: $(BUILD)/1_synth.odb FORCE
	$(call stamp,$(BUILD)/1_synth.odb $(SDC) $(LOAD) flow/floorplan.tcl,)
$(BUILD)/3_pdn.hash: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb $(LOAD) flow/pdn.tcl,)
$(BUILD)/4_scan.hash: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$(BUILD)/3_pdn.odb $(LOAD) flow/scan.tcl scripts/scan_swap.tcl scripts/hierarchy.tcl,)
$(BUILD)/5_1_global.hash: $(BUILD)/4_scan.odb FORCE
	$(call stamp,$(BUILD)/4_scan.odb $(SDC) $(LOAD) flow/global_place.tcl scripts/spare_cells.tcl scripts/spare_plan.tcl,)
$(BUILD)/5_place.hash: $(BUILD)/5_1_global.odb FORCE
	$(call stamp,$(BUILD)/5_1_global.odb $(SDC) $(LOAD) flow/place.tcl scripts/clone_registers.tcl scripts/scan_stitch.tcl scripts/clock_trace.tcl scripts/hierarchy.tcl flow/check_place.tcl flow/flow_checks.tcl,)

# synthesis
$(BUILD)/1_synth.odb: $(BUILD)/1_synth.hash
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $@.tmp
	ORFS_RESULTS=$(ORFS_RESULTS) $(OPENROAD) -log $(BUILD)/1_count.log scripts/count_cells.tcl
	mv $@.tmp $@

# own stages
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.hash
	$(OPENROAD) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.hash
	$(OPENROAD) -log $(BUILD)/3_pdn.log flow/pdn.tcl

$(BUILD)/4_scan.odb: $(BUILD)/4_scan.hash
	$(OPENROAD) -log $(BUILD)/4_scan.log flow/scan.tcl

$(BUILD)/5_1_global.odb: $(BUILD)/5_1_global.hash
	$(OPENROAD) -log $(BUILD)/5_1_global.log flow/global_place.tcl

# the flow stops on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply pin; the check waits for
# the scan chains, whose inputs are unconnected until they are stitched
$(BUILD)/5_place.odb: $(BUILD)/5_place.hash
	$(OPENROAD) -log $(BUILD)/5_place.log flow/place.tcl
	FLOW_CHECK_DB=$@ FLOW_CHECK_SDC="$(CURDIR)/constraints/shift.sdc $(CURDIR)/constraints/func.sdc" \
	  $(OPENROAD) -log $(BUILD)/5_place_check.log flow/check_place.tcl || { rm -f $@; exit 1; }

# clock tree, routing, the repair round and the final views, on eight
# threads; the final views go where the sign-off configuration reads them
.PHONY: cts route eco final
OPENROAD_WIDE := openroad -exit -no_init -threads 8
KIT := $(FLOW_HOME)/platforms/asap7
FINAL := $(CURDIR)/build/mfr
FINAL_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_128x64,$(KIT)/lef/$(macro).lef)
FINAL_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

cts: $(BUILD)/6_cts.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/8_eco.odb
final: $(FINAL)/final.gds

$(BUILD)/6_cts.hash: $(BUILD)/5_place.odb FORCE
	$(call stamp,$(BUILD)/5_place.odb $(SDC) $(LOAD) flow/cts.tcl scripts/scan_restitch.tcl scripts/clock_trace.tcl scripts/hierarchy.tcl,)
$(BUILD)/7_route.hash: $(BUILD)/6_cts.odb FORCE
	$(call stamp,$(BUILD)/6_cts.odb $(SDC) $(LOAD) flow/route.tcl,)
$(BUILD)/8_eco.hash: $(BUILD)/7_route.odb FORCE
	$(call stamp,$(BUILD)/7_route.odb $(BUILD)/7_route.spef $(SDC) $(LOAD) flow/eco.tcl flow/extract.tcl,)
$(BUILD)/9_final.hash: $(BUILD)/8_eco.odb FORCE
	$(call stamp,$(BUILD)/8_eco.odb $(ORFS_RESULTS)/1_2_yosys.v $(LOAD) flow/finish.tcl $(FINAL_LEFS) $(FINAL_GDS),)

$(BUILD)/6_cts.odb: $(BUILD)/6_cts.hash
	$(OPENROAD_WIDE) -log $(BUILD)/6_cts.log flow/cts.tcl

# a route or repair round that leaves router markers writes its database
# for inspection under another name and stops the flow
$(BUILD)/7_route.odb: $(BUILD)/7_route.hash
	$(OPENROAD_WIDE) -log $(BUILD)/7_route.log flow/route.tcl || { [ ! -f $@ ] || mv $@ $(BUILD)/7_route_failed.odb; exit 1; }

$(BUILD)/8_eco.odb: $(BUILD)/8_eco.hash
	$(OPENROAD_WIDE) -log $(BUILD)/8_eco.log flow/eco.tcl || { [ ! -f $@ ] || mv $@ $(BUILD)/8_eco_failed.odb; exit 1; }

# the stream setup finds its LEFs relative to the DEF, so its run-time copy
# sits beside the DEF
# $(call stream,folder of final.def,log)
define stream
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(FINAL_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=mfr -rd in_def=$(1)/final.def \
	  -rd in_files="$(FINAL_GDS)" -rd seal_file= -rd out_file=$(1)/stream.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(2) 2>&1 || { cat $(2); exit 1; }
	! grep ERROR $(2)
	mv $(1)/stream.gds $(1)/final.gds
endef

# the synthesized netlist is the flow's own
$(FINAL)/final.gds: $(BUILD)/9_final.hash
	$(OPENROAD) -log $(BUILD)/9_final.log flow/finish.tcl
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FINAL)/synth.v
	$(call stream,$(FINAL),$(BUILD)/9_final_stream.log)

# floorplan rules on the placed database
check-floorplan: $(BUILD)/5_place.odb
	$(OPENROAD) -log $(CHECK_LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# the same check must fail on a copy with a macro in the keep-out
check-floorplan-broken: $(BUILD)/5_place.odb
	$(OPENROAD) -log $(CHECK_LOGS)/break_floorplan.log scripts/break_floorplan.tcl
	if CHECK_DB=$(BUILD)/broken_place.odb $(OPENROAD) -log $(CHECK_LOGS)/check_broken.log scripts/check_floorplan.tcl; then \
	  echo "floorplan check passed a macro in the keep-out"; exit 1; \
	else \
	  echo "floorplan check rejected the broken copy, as it must"; \
	fi

# constraints and taps on the placed database
early: $(BUILD)/5_place.odb
	signoff run signoff/mfr.toml --early $(BUILD)/5_place.odb --out build/signoff/early -j 4

# continuous integration: sign-off's project and function checks with
# coverage and mutants, the patched design and bench of releases 1.4 and
# 1.5, the flow through placement with its own checks, the
# floorplan check and its deliberate failure, the early sign-off on the
# placed database, and the project's checks on it
ci:
	signoff run signoff/mfr.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j 4
	$(MAKE) eco1-source eco2-source
	signoff run signoff/mfr_eco1.toml --only design,bench --out build/signoff/eco1_function -j 4
	signoff run signoff/mfr_eco2.toml --only design,bench --out build/signoff/eco2_function -j 4
	$(MAKE) check-floorplan check-floorplan-broken early checks

clean-flow:
	rm -rf $(BUILD)

# project checks
# each reads the newer of build/mfr/final.odb and the placed database, or the
# one that CHECK_DB names, and has a twin that breaks a copy and must fail
.PHONY: check-fanout check-fanout-broken check-stage-slack check-stage-slack-broken \
	check-vt-mix check-vt-mix-broken check-latency check-latency-broken \
	check-reset-x check-reset-x-broken check-scan-shift check-scan-shift-broken check-spares \
	check-spares-broken checks checks-broken

CHECKS := $(BUILD)/checks
CHECK_LOGS ?= $(BUILD)

# $(call must_fail,check,command,log)
# the check must fail by its own rule, with a FAIL line in its log, and not
# because it could not run
define must_fail
	rm -f $(3)
	if $(2); then \
	  echo "$(1) passed a broken copy"; exit 1; \
	elif grep -q '^FAIL' $(3); then \
	  echo "$(1) rejected the broken copy, as it must"; \
	else \
	  echo "$(1) failed on the broken copy without a FAIL line"; exit 1; \
	fi
endef

check-fanout: $(BUILD)/5_place.odb
	$(OPENROAD) -log $(CHECK_LOGS)/check_fanout.log scripts/check_fanout.tcl

# the copies of one cloned register hand their loads back to it
check-fanout-broken: $(BUILD)/5_place.odb
	BREAK=fanout $(OPENROAD) -log $(CHECK_LOGS)/break_fanout.log scripts/break_checks.tcl
	$(call must_fail,fanout check,CHECK_DB=$(BUILD)/broken_fanout.odb $(OPENROAD) -log $(CHECK_LOGS)/check_fanout_broken.log scripts/check_fanout.tcl,$(CHECK_LOGS)/check_fanout_broken.log)

# the bar is judged on a routed database, or on any with STAGE_SLACK_JUDGE=1
check-stage-slack: $(BUILD)/5_place.odb
	$(OPENROAD) -log $(CHECK_LOGS)/check_stage_slack.log scripts/check_stage_slack.tcl

# ten buffers ahead of a stage 6 register, judged
check-stage-slack-broken: $(BUILD)/5_place.odb
	BREAK=stage_slack $(OPENROAD) -log $(CHECK_LOGS)/break_stage_slack.log scripts/break_checks.tcl
	$(call must_fail,stage slack check,STAGE_SLACK_JUDGE=1 CHECK_DB=$(BUILD)/broken_stage_slack.odb $(OPENROAD) -log $(CHECK_LOGS)/check_stage_slack_broken.log scripts/check_stage_slack.tcl,$(CHECK_LOGS)/check_stage_slack_broken.log)

check-vt-mix: $(BUILD)/5_place.odb
	$(OPENROAD) -log $(CHECK_LOGS)/check_vt_mix.log scripts/check_vt_mix.tcl

# every RVT cell swapped for SLVT
check-vt-mix-broken: $(BUILD)/5_place.odb
	BREAK=vt_mix $(OPENROAD) -log $(CHECK_LOGS)/break_vt_mix.log scripts/break_checks.tcl
	$(call must_fail,Vt mix check,CHECK_DB=$(BUILD)/broken_vt_mix.odb $(OPENROAD) -log $(CHECK_LOGS)/check_vt_mix_broken.log scripts/check_vt_mix.tcl,$(CHECK_LOGS)/check_vt_mix_broken.log)

# gate-level models for Icarus
# the kit models only its RVT cells; LVT and SLVT cells have the same
# functions, so they take the RVT models renamed, in run-time copies
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_SEQUENTIAL := $(wildcard $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_*.v)
KIT_LOGIC := $(filter-out $(KIT_SEQUENTIAL),$(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)) $(KIT_MODELS)/empty.v
CELL_MODELS = $(KIT_LOGIC) $(CHECKS)/cells_L.v $(CHECKS)/cells_SL.v $(CHECKS)/cells_sequential.v
MACRO_MODELS := $(wildcard models/*.v)
IVERILOG := iverilog -g2012
SYNTH_NETLIST = $(firstword $(wildcard build/mfr/synth.v $(ORFS_RESULTS)/1_synth.v $(ORFS_RESULTS)/1_2_yosys.v))

$(CHECKS)/cells_L.v $(CHECKS)/cells_SL.v: $(CHECKS)/cells_%.v: $(KIT_LOGIC)
	@mkdir -p $(CHECKS)
	test -n "$(KIT_LOGIC)"
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_LOGIC) > $@

# register outputs take 10 ps in every Vt, so that a zero-delay clock gate or
# clock buffer never lets a register see its neighbour's new value
$(CHECKS)/cells_sequential.v: $(KIT_SEQUENTIAL)
	@mkdir -p $(CHECKS)
	test -n "$(KIT_SEQUENTIAL)"
	for vt in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' $(KIT_SEQUENTIAL); \
	done > $@

# simulations of the final or placed netlist
# $(call simulate,name,database,testbench)
define simulate
	CHECK_DB=$(2) NETLIST_DIR=$(CHECKS)/$(1) $(OPENROAD) -log $(CHECKS)/$(1)_netlist.log scripts/write_netlist.tcl
	$(IVERILOG) -I $(CHECKS)/$(1) -o $(CHECKS)/$(1).vvp $(3) $(CHECKS)/$(1)/netlist.v $(MACRO_MODELS) $(CELL_MODELS)
	vvp -n -l $(CHECKS)/$(1).log $(CHECKS)/$(1).vvp
endef
NEWEST_DB = $(firstword $(CHECK_DB) $(shell ls -t build/mfr/final.odb $(BUILD)/5_place.odb 2>/dev/null))

# bank read to first output beat, measured on every candidate of a superblock
check-latency: $(BUILD)/5_place.odb $(CELL_MODELS)
	$(call simulate,latency,$(NEWEST_DB),tests/netlist/latency_tb.sv)

# cand_valid behind 22 more registers
check-latency-broken: $(BUILD)/5_place.odb $(CELL_MODELS)
	BREAK=latency $(OPENROAD) -log $(CHECK_LOGS)/break_latency.log scripts/break_checks.tcl
	$(call must_fail,latency check,$(MAKE) --no-print-directory check-latency CHECK_DB=$(BUILD)/broken_latency.odb CHECKS=$(CHECKS)/broken,$(CHECKS)/broken/latency.log)

# 16 chains shifted at 10 ns with scan_en high, on the newest of the final,
# clock-tree and placed databases; the clock-tree stage stitches the chains
# again, and CI, which stops at placement, shifts the placed chains
SCAN_DB = $(firstword $(CHECK_DB) $(shell ls -t build/mfr/final.odb $(BUILD)/6_cts.odb $(BUILD)/5_place.odb 2>/dev/null))
check-scan-shift: $(BUILD)/5_place.odb $(CELL_MODELS)
	$(call simulate,scan_shift,$(SCAN_DB),tests/netlist/scan_shift_tb.sv)

# one register of chain 5 holds its scan enable low
check-scan-shift-broken: $(BUILD)/5_place.odb $(CELL_MODELS)
	BREAK=scan BREAK_DB=$(SCAN_DB) $(OPENROAD) -log $(CHECK_LOGS)/break_scan.log scripts/break_checks.tcl
	$(call must_fail,scan shift check,$(MAKE) --no-print-directory check-scan-shift CHECK_DB=$(BUILD)/broken_scan.odb CHECKS=$(CHECKS)/broken,$(CHECKS)/broken/scan_shift.log)

# the synthesized netlist from four-state registers through both resets
check-reset-x: $(BUILD)/1_synth.odb $(CELL_MODELS)
	test -n "$(SYNTH_NETLIST)"
	$(IVERILOG) -o $(CHECKS)/reset_x.vvp tests/netlist/reset_x_tb.sv $(RESET_NETLIST) $(MACRO_MODELS) $(CELL_MODELS)
	vvp -n -l $(CHECKS)/reset_x.log $(CHECKS)/reset_x.vvp
RESET_NETLIST = $(SYNTH_NETLIST)

# core_rst_n never reaches its synchronizer
check-reset-x-broken: $(BUILD)/1_synth.odb $(CELL_MODELS)
	grep -q '\.rst_n_in(core_rst_n)' $(SYNTH_NETLIST)
	sed -e "s/\.rst_n_in(core_rst_n)/.rst_n_in(1'b1)/" $(SYNTH_NETLIST) > $(CHECKS)/broken_reset.v
	$(call must_fail,reset x check,$(MAKE) --no-print-directory check-reset-x RESET_NETLIST=$(CHECKS)/broken_reset.v CHECKS=$(CHECKS)/broken,$(CHECKS)/broken/reset_x.log)

# spare cells: every one in its place, tied and unloaded, and every register
# near a complete cluster, on the newest of the final and placed databases
check-spares: $(BUILD)/5_place.odb
	CHECK_DB=$(NEWEST_DB) $(OPENROAD) -log $(CHECK_LOGS)/check_spares.log scripts/check_spares.tcl

# one cluster removed and one spare input moved onto a register's net
check-spares-broken: $(BUILD)/5_place.odb
	BREAK=spares BREAK_DB=$(NEWEST_DB) $(OPENROAD) -log $(CHECK_LOGS)/break_spares.log scripts/break_checks.tcl
	$(call must_fail,spare cell check,CHECK_DB=$(BUILD)/broken_spares.odb $(OPENROAD) -log $(CHECK_LOGS)/check_spares_broken.log scripts/check_spares.tcl,$(CHECK_LOGS)/check_spares_broken.log)

checks: check-fanout check-stage-slack check-vt-mix check-latency check-reset-x check-scan-shift check-spares
checks-broken: check-fanout-broken check-stage-slack-broken check-vt-mix-broken check-latency-broken \
	check-reset-x-broken check-scan-shift-broken check-spares-broken

# hand-off views from the final layout: abstract, netlists and parasitics in
# one session, then each timing corner and mode in a session of its own; the
# committed views name the last commit of the stages' inputs, which a commit
# of the views or of their scripts leaves unchanged
.PHONY: views check-models-broken
VIEWS := $(CURDIR)/build/views
LAYOUT_SOURCES := rtl constraints Makefile flow/config.mk $(LOAD) flow/floorplan.tcl flow/pdn.tcl \
	flow/scan.tcl flow/global_place.tcl flow/place.tcl flow/check_place.tcl flow/flow_checks.tcl \
	flow/cts.tcl flow/route.tcl flow/eco.tcl flow/extract.tcl flow/finish.tcl scripts/count_cells.tcl \
	scripts/hierarchy.tcl scripts/scan_swap.tcl scripts/clone_registers.tcl scripts/scan_stitch.tcl \
	scripts/scan_restitch.tcl scripts/clock_trace.tcl scripts/spare_cells.tcl scripts/spare_plan.tcl
LAYOUT_COMMIT = $(shell git log -1 --format=%H -- $(LAYOUT_SOURCES) | cut -c1-12)
VIEW_RUNS := func:slow:SS func:typical:TT func:fast:FF shift:slow:SS shift:fast:FF
VIEW_LAYOUT ?= the layout of commit $(LAYOUT_COMMIT)
views: $(FINAL)/final.gds
	$(MAKE) --no-print-directory write-views

# the scripts read the layout from build/mfr under PROJECT_ROOT
.PHONY: write-views
write-views:
	@test -n "$(LAYOUT_COMMIT)" || { echo "views: no commit found for the layout's inputs"; exit 1; }
	@mkdir -p $(VIEWS)/work
	# what the views read from outside the repository, so that a later
	# difference can be told apart as the layout's or the tools'
	{ openroad -version; echo 'puts "tcl [info patchlevel]"' | tclsh; \
	  sha256sum $(FINAL)/final.def /opt/signoff/sdc.tcl $(KIT)/rcx_patterns.rules \
	    $(KIT)/liberty_suppressions.tcl $(KIT)/lib/NLDM/*; } > $(VIEWS)/inputs.txt
	cp $(FINAL)/final.gds $(VIEWS)/mfr.gds
	VIEWS_DIR=$(VIEWS) $(OPENROAD) -log $(VIEWS)/views.log flow/views.tcl
	sed -i '1i # mfr abstract, written by flow/views.tcl (make views) from $(VIEW_LAYOUT)' $(VIEWS)/mfr.lef
	VIEWS_DIR=$(VIEWS) $(OPENROAD) -log $(VIEWS)/read_lef.log flow/views_lef.tcl
	for run in $(VIEW_RUNS); do \
	  mode=$${run%%:*}; corner=$${run#*:}; corner=$${corner%%:*}; code=$${run##*:}; \
	  VIEWS_DIR=$(VIEWS) VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	    $(OPENROAD) -log $(VIEWS)/timing_$${mode}_$$code.log flow/views_timing.tcl || exit 1; \
	  VIEWS_DIR=$(VIEWS) VIEW_MODE=$$mode VIEW_CODE=$$code \
	    VIEW_HEADER="written by flow/views_timing.tcl and flow/views_model.tcl (make views) from $(VIEW_LAYOUT)" \
	    tclsh flow/views_model.tcl > $(VIEWS)/model_$${mode}_$$code.log 2>&1 || { cat $(VIEWS)/model_$${mode}_$$code.log; exit 1; }; \
	  VIEWS_DIR=$(VIEWS) VIEW_MODE=$$mode VIEW_CODE=$$code \
	    sta -exit -no_init flow/views_check.tcl > $(VIEWS)/check_$${mode}_$$code.log 2>&1 || { cat $(VIEWS)/check_$${mode}_$$code.log; exit 1; }; \
	  sed -n '/^views check/p' $(VIEWS)/check_$${mode}_$$code.log; \
	done
	for mode in func shift; do \
	  { echo "# mfr constraints of mode $$mode as its timing models were written, without input drivers, at SS;"; \
	    echo "# written by flow/views_timing.tcl (make views) from $(VIEW_LAYOUT)"; \
	    cat $(VIEWS)/work/mfr_$${mode}_SS.sdc; } > $(VIEWS)/mfr_$$mode.sdc; \
	done
	$(MAKE) --no-print-directory check-abstract-broken check-models-broken

# the SS model of mode func with one setup arc 10 ps late
check-models-broken:
	@mkdir -p $(CHECKS)
	perl -pe 'if (/pin\("rec_tvalid"\)/) {$$p = 1} if ($$p && /setup_rising/) {$$s = 1} if ($$s && !$$d && s/values\("([-0-9.]+)"\)/sprintf("values(\"%.5f\")", $$1 + 10)/e) {$$d = 1}' \
	  $(VIEWS)/mfr_func_SS_max.lib > $(CHECKS)/broken_model.lib
	$(call must_fail,model check,VIEWS_DIR=$(VIEWS) VIEW_MODE=func VIEW_CODE=SS VIEW_LIBS="$(CHECKS)/broken_model.lib $(VIEWS)/mfr_func_SS_min.lib" sta -exit -no_init flow/views_check.tcl > $(CHECKS)/model_broken.log 2>&1,$(CHECKS)/model_broken.log)

# the abstract with M1 to M7 obstructed over the whole die again, keep-out
# included, as the tool writes it
.PHONY: check-abstract-broken
check-abstract-broken:
	@mkdir -p $(CHECKS)
	awk '/^  SIZE/ {size = $$2 " " $$4} {print} /^    LAYER M[1-7] ;$$/ {print "     RECT  0 0 " size " ;"}' \
	  $(VIEWS)/mfr.lef > $(CHECKS)/broken_abstract.lef
	$(call must_fail,abstract check,VIEWS_DIR=$(VIEWS) VIEWS_LEF=$(CHECKS)/broken_abstract.lef $(OPENROAD) -log $(CHECKS)/read_lef_broken.log flow/views_lef.tcl,$(CHECKS)/read_lef_broken.log)

# the whole design from the committed files to GDS, and the layouts of
# releases 1.4 and 1.5, each a metal-only ECO of the one before; then, for
# the three layouts side by side, the views and the sign-off command, which
# compares the committed views with the new ones, each with its log under
# build/signoff; beside them, one layout after another, the project's checks
# with their broken twins. Only the checks evaluate the stages' stamps, so
# the parts that run side by side never write the same file. Every part
# runs, and the target fails if any of them fails
.PHONY: signoff
SIGNOFF_OUT ?= build/signoff/mfr
SIGNOFF_ECO1_OUT ?= build/signoff/mfr_eco1
SIGNOFF_ECO2_OUT ?= build/signoff/mfr_eco2
SIGNOFF_JOBS ?= 4
signoff: final eco1 eco2
	@mkdir -p build/signoff
	status=0; \
	{ $(MAKE) --no-print-directory write-views && \
	  signoff run signoff/mfr.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); } \
	  > build/signoff/mfr.log 2>&1 & mfr=$$!; \
	{ $(MAKE) --no-print-directory eco1-write-views && \
	  signoff run signoff/mfr_eco1.toml --out $(SIGNOFF_ECO1_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); } \
	  > build/signoff/mfr_eco1.log 2>&1 & eco1=$$!; \
	{ $(MAKE) --no-print-directory eco2-write-views && \
	  signoff run signoff/mfr_eco2.toml --out $(SIGNOFF_ECO2_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); } \
	  > build/signoff/mfr_eco2.log 2>&1 & eco2=$$!; \
	$(MAKE) -k check-floorplan check-floorplan-broken checks checks-broken || status=1; \
	$(MAKE) eco1-checks || status=1; \
	$(MAKE) eco2-checks || status=1; \
	for config in mfr mfr_eco1 mfr_eco2; do \
	  case $$config in mfr) job=$$mfr;; mfr_eco1) job=$$eco1;; mfr_eco2) job=$$eco2;; esac; \
	  wait $$job || status=1; \
	  echo "== $$config: views and sign-off (build/signoff/$$config.log)"; \
	  grep -E '^(views check|FAIL|OPEN|SIGNOFF)' build/signoff/$$config.log || tail -n 20 build/signoff/$$config.log; \
	done; \
	exit $$status

# scan_en tree in mode shift on the final layout with the sign-off run's
# parasitics, one corner a session
.PHONY: scan-en-figures
scan-en-figures:
	@mkdir -p build/checks
	for corner in SS TT FF; do \
	  CHECK_DB=$(FINAL)/final.odb CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef CORNER=$$corner \
	    REPORT=build/checks/scan_en_$$corner.txt \
	    $(OPENROAD) -log build/checks/scan_en_$$corner.log scripts/scan_en_figures.tcl || exit 1; \
	done

include eco/eco.mk
include eco/eco2.mk
