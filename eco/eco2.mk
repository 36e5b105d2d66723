# release 1.5: the ring node's packet parser leaves reset with the ring's
# handshake register, as a metal-only ECO on release 1.4's final layout
.PHONY: eco2-source eco2-synth eco2 eco2-broken eco2-views eco2-checks
ECO2 := $(CURDIR)/build/eco2
ECO2_PATCHES := eco/eco2_rtl.patch eco/eco2_bench.patch eco/eco2_design.patch
ECO2_SOURCES := $(ECO1_SOURCES) $(ECO2_PATCHES) eco/eco2.mk eco/eco2_map.txt
ECO2_COMMIT = $(shell git log -1 --format=%H -- $(LAYOUT_SOURCES) $(ECO2_SOURCES) | cut -c1-12)

eco2-source: $(ECO2)/source/design.json
eco2-synth: $(ECO2)/synth.v
eco2: $(ECO2)/mfr/final.gds

# release 1.4's patches, then release 1.5's
$(ECO2)/source.hash: FORCE
	@mkdir -p $(ECO2)
	$(call stamp,$(ECO1_PATCHES) $(ECO2_PATCHES) $(RTL) $(wildcard model/* tb/*) design.json,)

$(ECO2)/source/design.json: $(ECO2)/source.hash
	$(call eco_source,$(ECO2),$(ECO1_PATCHES) $(ECO2_PATCHES))

$(ECO2)/synth.v: $(ECO2)/source/design.json
	$(call eco_synth,$(ECO2))

# against release 1.4's synthesis
$(ECO2)/netlist_diff.txt: $(ECO1)/mfr/final.gds $(ECO2)/synth.v eco/netlist_diff.py
	python3 eco/netlist_diff.py $(ECO1)/synth.v $(ECO2)/synth.v $@.tmp $(ECO2)/diff
	mv $@.tmp $@

# the ECO on release 1.4's final database
$(ECO2)/eco2.hash: $(ECO1)/mfr/final.gds $(ECO2)/netlist_diff.txt FORCE
	$(call stamp,$(ECO1)/mfr/final.odb $(ECO2)/netlist_diff.txt eco/eco.tcl eco/eco2_map.txt $(SDC) $(LOAD) flow/extract.tcl,)

$(ECO2)/mfr/final.odb: $(ECO2)/eco2.hash
	$(call eco_run,$(ECO2),eco2,$(ECO1)/mfr/final.odb,eco/eco2_map.txt)

$(ECO2)/mfr/final.gds: $(ECO2)/mfr/final.odb
	cp $(ECO2)/synth.v $(ECO2)/mfr/synth.v
	$(call stream,$(ECO2)/mfr,$(ECO2)/eco2_stream.log)

# the map with a shadow register's reset gate moved as well must stop the
# script before it routes
ECO2_BROKEN_PIN := pin u_ring_node/_3258_/C u_ring_reset/rst_hs$$_DFF_P_/QN
eco2-broken: $(ECO1)/mfr/final.gds $(ECO2)/netlist_diff.txt
	rm -rf $(ECO2)/broken
	mkdir -p $(ECO2)/broken
	cp $(ECO2)/netlist_diff.txt $(ECO2)/broken/
	{ cat eco/eco2_map.txt; echo '$(ECO2_BROKEN_PIN)'; } > $(ECO2)/broken/map.txt
	$(call eco_broken,$(ECO2),eco2,$(ECO1)/mfr/final.odb,$(ECO2)/broken/map.txt,a shadow register)

# the spares in use on release 1.5's layout: release 1.4's, since this ECO
# uses none
$(ECO2)/spares_used.txt: eco/eco1_spares.txt eco/eco2_map.txt
	@mkdir -p $(ECO2)
	awk '$$1 ~ /^spare_/ {print $$1}' $^ > $@

# views of release 1.5
.PHONY: eco2-write-views
eco2-views: $(ECO2)/mfr/final.gds
	$(MAKE) --no-print-directory eco2-write-views

eco2-write-views:
	$(call eco_views,$(ECO2),$(ECO2_COMMIT))

eco2-checks: $(ECO2)/mfr/final.gds $(ECO2)/spares_used.txt
	$(call eco_checks,$(ECO2))

# the new test on release 1.4's RTL: release 1.4's patches and release 1.5's
# bench and design description without its RTL patch; sign-off's bench check
# must fail there, on the run that holds the test and on no other
ECO2_ON_1_4 := $(ECO2)/on_release_1_4
.PHONY: eco2-test-on-1.4
eco2-test-on-1.4: $(ECO2)/source/design.json
	rm -rf $(ECO2_ON_1_4)
	mkdir -p $(ECO2_ON_1_4)
	$(call eco_source,$(ECO2_ON_1_4),$(ECO1_PATCHES) $(filter-out eco/eco2_rtl.patch,$(ECO2_PATCHES)))
	! cmp -s $(ECO2_ON_1_4)/source/rtl/config_ring_node.sv $(ECO2)/source/rtl/config_ring_node.sv
	{ echo 'include = "signoff/mfr.common.toml"'; \
	  echo 'design = "build/eco2/on_release_1_4/source/design.json"'; } > $(ECO2_ON_1_4)/mfr_eco2_on_1_4.toml
	if signoff run $(ECO2_ON_1_4)/mfr_eco2_on_1_4.toml --only bench --out $(ECO2_ON_1_4)/signoff -j 4 -v \
	    > $(ECO2_ON_1_4)/signoff.log 2>&1; then \
	  cat $(ECO2_ON_1_4)/signoff.log; echo "the bench passed on release 1.4's RTL"; exit 1; \
	fi
	cat $(ECO2_ON_1_4)/signoff.log
	grep -q 'FAIL  bench' $(ECO2_ON_1_4)/signoff.log
	failed=$$(grep -l 'BENCH FAIL' $(ECO2_ON_1_4)/signoff/bench/run.*.log | sed 's#.*/run\.##; s#\.log$$##'); \
	echo "runs that failed: $$failed"; \
	[ "$$failed" = "test=reset,seed=1,then=ring_early_word" ]
	grep 'ERROR' $(ECO2_ON_1_4)/signoff/bench/run.test=reset,seed=1,then=ring_early_word.log | head -n 12
