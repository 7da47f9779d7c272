FLOW_BUILD ?= build/chdec
ECO_SRC ?= $(dir $(FLOW_BUILD))eco_src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco_src eco_bench

eco_src: $(ECO_SRC)/applied

# The copy is made afresh each time, and a hunk that does not apply exactly stops make.
$(ECO_SRC)/applied: $(ECO_PATCHES) eco/chdec_tb_eco.svh eco/design_json.py eco/eco.mk design.json \
    $(wildcard rtl/* tb/* tests/cases/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch_file in $(abspath $(ECO_PATCHES)); do \
	  patch -d $(ECO_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $$patch_file || exit 1; \
	done
	cp eco/chdec_tb_eco.svh $(ECO_SRC)/tb/
	python3 eco/design_json.py design.json $(ECO_SRC)
	touch $@

# Every run of the bench, base and ECO, on the patched RTL
eco_bench: eco_src
	cd $(ECO_SRC) && tb/run.sh $(ECO_RUNS)
