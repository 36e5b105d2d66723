# release 1.4: DROP_COUNT and ERROR_COUNT hold at 0xFFFF, as a metal-only ECO
# on release 1.3's final layout, with its spare cells
.PHONY: eco1-source eco1-synth eco1 eco1-broken eco1-views eco1-checks
ECO1 := $(CURDIR)/build/eco1
ECO1_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch eco/design.patch
ECO1_SOURCES := $(ECO1_PATCHES) eco/eco.mk eco/netlist_diff.py eco/eco1.tcl eco/eco1_spares.txt
ECO1_COMMIT = $(shell git log -1 --format=%H -- $(LAYOUT_SOURCES) $(ECO1_SOURCES) | cut -c1-12)

eco1-source: $(ECO1)/source/design.json
eco1-synth: $(ECO1)/synth.v
eco1: $(ECO1)/mfr/final.gds

# patched copy of the RTL, model, bench and design description; its design
# description names its files from the project's root, as sign-off reads them
$(ECO1)/source.hash: FORCE
	@mkdir -p $(ECO1)
	$(call stamp,$(ECO1_PATCHES) $(RTL) $(wildcard model/* tb/*) design.json,)

$(ECO1)/source/design.json: $(ECO1)/source.hash
	rm -rf $(ECO1)/source
	mkdir -p $(ECO1)/source
	cp -r rtl model tb design.json $(ECO1)/source/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1)/source -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sed -i -E 's#"(rtl|model|tb)/#"build/eco1/source/\1/#' $@

# the patched RTL through the same synthesis
$(ECO1)/synth.v: $(ECO1)/source/design.json
	$(MAKE) --no-print-directory synth BUILD=$(ECO1)/flow RTL_DIR=$(ECO1)/source/rtl
	cp $(ECO1)/flow/results/asap7/mfr/base/1_2_yosys.v $@.tmp
	mv $@.tmp $@

$(ECO1)/netlist_diff.txt: $(FINAL)/final.gds $(ECO1)/synth.v eco/netlist_diff.py
	python3 eco/netlist_diff.py $(FINAL)/synth.v $(ECO1)/synth.v $@.tmp $(ECO1)/diff
	mv $@.tmp $@

# the ECO on release 1.3's final database
$(ECO1)/eco1.hash: $(FINAL)/final.gds $(ECO1)/netlist_diff.txt FORCE
	$(call stamp,$(FINAL)/final.odb $(ECO1)/netlist_diff.txt eco/eco1.tcl eco/eco1_spares.txt $(SDC) $(LOAD) flow/extract.tcl,)

$(ECO1)/mfr/final.odb: $(ECO1)/eco1.hash
	BUILD=$(ECO1) ECO_DIR=$(ECO1) $(OPENROAD_WIDE) -log $(ECO1)/eco1.log eco/eco1.tcl || \
	  { [ ! -f $@ ] || mv $@ $(ECO1)/eco1_failed.odb; exit 1; }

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
	if BUILD=$(ECO1)/broken ECO_DIR=$(ECO1)/broken ECO_MAP=$(ECO1)/broken/spares.txt \
	    $(OPENROAD) -log $(ECO1)/broken/eco1.log eco/eco1.tcl > $(ECO1)/broken/eco1.out 2>&1; then \
	  echo "eco1 accepted a map that changes the frame counter"; exit 1; \
	elif grep -q 'eco1: the moved loads reach' $(ECO1)/broken/eco1.out; then \
	  echo "eco1 rejected the broken map, as it must"; \
	else \
	  echo "eco1 failed on the broken map for another reason"; exit 1; \
	fi

# spares that the ECO uses, for the spare cell check
$(ECO1)/spares_used.txt: eco/eco1_spares.txt
	@mkdir -p $(ECO1)
	awk '$$1 ~ /^spare_/ {print $$1}' $< > $@

# views of release 1.4, from a root whose build/mfr is the ECO's layout
eco1-views: $(ECO1)/mfr/final.gds
	rm -rf $(ECO1)/root
	mkdir -p $(ECO1)/root/build
	for folder in flow constraints scripts models; do ln -s $(CURDIR)/$$folder $(ECO1)/root/$$folder; done
	ln -s $(ECO1)/mfr $(ECO1)/root/build/mfr
	$(MAKE) --no-print-directory write-views PROJECT_ROOT=$(ECO1)/root FINAL=$(ECO1)/mfr VIEWS=$(ECO1)/views \
	  CHECKS=$(ECO1)/checks VIEW_LAYOUT="the eco1 layout of commit $(ECO1_COMMIT) (make eco1-views)"

# the project's checks on the ECO's layout and netlist
eco1-checks: $(ECO1)/mfr/final.gds $(ECO1)/spares_used.txt
	@mkdir -p $(ECO1)/checks
	status=0; \
	for check in checks check-spares-broken; do \
	  CHECK_DB=$(ECO1)/mfr/final.odb SPARES_USED=$(ECO1)/spares_used.txt \
	    $(MAKE) --no-print-directory -k $$check CHECKS=$(ECO1)/checks CHECK_LOGS=$(ECO1)/checks \
	    SYNTH_NETLIST=$(ECO1)/synth.v || status=1; \
	done; \
	exit $$status
