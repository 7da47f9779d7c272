FLOW_BUILD ?= build/chdec
ECO_SRC ?= $(dir $(FLOW_BUILD))eco_src
ECO_PATCHES := eco/rtl.patch

.PHONY: eco_src

eco_src: $(ECO_SRC)/applied

# The copy is made afresh each time, and a hunk that does not apply exactly stops make.
$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/* tb/*) design.json eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch_file in $(abspath $(ECO_PATCHES)); do \
	  patch -d $(ECO_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $$patch_file || exit 1; \
	done
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' design.json > $(ECO_SRC)/design.json
	touch $@
