# metal-only ECOs of released layouts, each with its patches on a copy of
# the sources, its synthesis, its netlist difference, its map and its views;
# the recipes below are shared, and each release's rules follow

# $(call eco_source,folder,patches): patched copy of the RTL, model, bench
# and design description; its design description names its files from the
# project's root, as sign-off reads them
define eco_source
	rm -rf $(1)/source
	mkdir -p $(1)/source
	cp -r rtl model tb design.json $(1)/source/
	for patch in $(2); do \
	  patch -d $(1)/source -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sed -i -E 's#"(rtl|model|tb)/#"$(patsubst $(CURDIR)/%,%,$(1))/source/\1/#' $(1)/source/design.json
endef

# $(call eco_synth,folder): the patched RTL through the same synthesis
define eco_synth
	$(MAKE) --no-print-directory synth BUILD=$(1)/flow RTL_DIR=$(1)/source/rtl
	cp $(1)/flow/results/asap7/mfr/base/1_2_yosys.v $@.tmp
	mv $@.tmp $@
endef

# $(call eco_run,folder,name,starting database,map): the ECO script
define eco_run
	BUILD=$(1) ECO_DIR=$(1) ECO_NAME=$(2) ECO_START=$(3) ECO_MAP=$(4) \
	  $(OPENROAD_WIDE) -log $(1)/$(2).log eco/eco.tcl || \
	  { [ ! -f $@ ] || mv $@ $(1)/$(2)_failed.odb; exit 1; }
endef

# $(call eco_broken,folder,name,starting database,broken map,what it changes):
# a map that moves a load the change does not need must stop the script
# before it routes
define eco_broken
	if BUILD=$(1)/broken ECO_DIR=$(1)/broken ECO_NAME=$(2) ECO_START=$(3) ECO_MAP=$(4) \
	    $(OPENROAD) -log $(1)/broken/$(2).log eco/eco.tcl > $(1)/broken/$(2).out 2>&1; then \
	  echo "$(2) accepted a map that changes $(5)"; exit 1; \
	elif grep -q '$(2): the moved loads reach' $(1)/broken/$(2).out; then \
	  echo "$(2) rejected the broken map, as it must"; \
	else \
	  echo "$(2) failed on the broken map for another reason"; exit 1; \
	fi
endef

# $(call eco_views,folder,commit): views from a root whose build/mfr is the
# ECO's layout
define eco_views
	rm -rf $(1)/root
	mkdir -p $(1)/root/build
	for folder in flow constraints scripts models; do ln -s $(CURDIR)/$$folder $(1)/root/$$folder; done
	ln -s $(1)/mfr $(1)/root/build/mfr
	$(MAKE) --no-print-directory write-views PROJECT_ROOT=$(1)/root FINAL=$(1)/mfr VIEWS=$(1)/views \
	  CHECKS=$(1)/checks VIEW_LAYOUT="the $(notdir $(1)) layout of commit $(2) (make $(notdir $(1))-views)"
endef

# $(call eco_checks,folder): the project's checks on the ECO's layout and
# netlist
define eco_checks
	@mkdir -p $(1)/checks
	status=0; \
	for check in checks check-spares-broken; do \
	  CHECK_DB=$(1)/mfr/final.odb SPARES_USED=$(1)/spares_used.txt \
	    $(MAKE) --no-print-directory -k $$check CHECKS=$(1)/checks CHECK_LOGS=$(1)/checks \
	    SYNTH_NETLIST=$(1)/synth.v || status=1; \
	done; \
	exit $$status
endef

# release 1.4: DROP_COUNT and ERROR_COUNT hold at 0xFFFF, as a metal-only ECO
# on release 1.3's final layout, with its spare cells
.PHONY: eco1-source eco1-synth eco1 eco1-broken eco1-views eco1-checks
ECO1 := $(CURDIR)/build/eco1
ECO1_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch eco/design.patch
ECO1_SOURCES := $(ECO1_PATCHES) eco/eco.mk eco/netlist_diff.py eco/eco.tcl eco/eco1_spares.txt
ECO1_COMMIT = $(shell git log -1 --format=%H -- $(LAYOUT_SOURCES) $(ECO1_SOURCES) | cut -c1-12)

eco1-source: $(ECO1)/source/design.json
eco1-synth: $(ECO1)/synth.v
eco1: $(ECO1)/mfr/final.gds

$(ECO1)/source.hash: FORCE
	@mkdir -p $(ECO1)
	$(call stamp,$(ECO1_PATCHES) $(RTL) $(wildcard model/* tb/*) design.json,)

$(ECO1)/source/design.json: $(ECO1)/source.hash
	$(call eco_source,$(ECO1),$(ECO1_PATCHES))

$(ECO1)/synth.v: $(ECO1)/source/design.json
	$(call eco_synth,$(ECO1))

$(ECO1)/netlist_diff.txt: $(FINAL)/final.gds $(ECO1)/synth.v eco/netlist_diff.py
	python3 eco/netlist_diff.py $(FINAL)/synth.v $(ECO1)/synth.v $@.tmp $(ECO1)/diff
	mv $@.tmp $@

# the ECO on release 1.3's final database
$(ECO1)/eco1.hash: $(FINAL)/final.gds $(ECO1)/netlist_diff.txt FORCE
	$(call stamp,$(FINAL)/final.odb $(ECO1)/netlist_diff.txt eco/eco.tcl eco/eco1_spares.txt $(SDC) $(LOAD) flow/extract.tcl,)

$(ECO1)/mfr/final.odb: $(ECO1)/eco1.hash
	$(call eco_run,$(ECO1),eco1,$(FINAL)/final.odb,eco/eco1_spares.txt)

$(ECO1)/mfr/final.gds: $(ECO1)/mfr/final.odb
	cp $(ECO1)/synth.v $(ECO1)/mfr/synth.v
	$(call stream,$(ECO1)/mfr,$(ECO1)/eco1_stream.log)

# the map with the frame counter's event moved in place of the drop
# counter's must stop the script before it routes
eco1-broken: $(FINAL)/final.gds $(ECO1)/netlist_diff.txt
	rm -rf $(ECO1)/broken
	mkdir -p $(ECO1)/broken
	cp $(ECO1)/netlist_diff.txt $(ECO1)/broken/
	sed -e 's#^move u_ring_node/evt_drop_q#move u_ring_node/evt_frame_q#' eco/eco1_spares.txt > $(ECO1)/broken/spares.txt
	! cmp -s eco/eco1_spares.txt $(ECO1)/broken/spares.txt
	$(call eco_broken,$(ECO1),eco1,$(FINAL)/final.odb,$(ECO1)/broken/spares.txt,the frame counter)

# spares that the ECO uses, for the spare cell check
$(ECO1)/spares_used.txt: eco/eco1_spares.txt
	@mkdir -p $(ECO1)
	awk '$$1 ~ /^spare_/ {print $$1}' $< > $@

# views of release 1.4; write-views alone reads no stamp
.PHONY: eco1-write-views
eco1-views: $(ECO1)/mfr/final.gds
	$(MAKE) --no-print-directory eco1-write-views

eco1-write-views:
	$(call eco_views,$(ECO1),$(ECO1_COMMIT))

eco1-checks: $(ECO1)/mfr/final.gds $(ECO1)/spares_used.txt
	$(call eco_checks,$(ECO1))
