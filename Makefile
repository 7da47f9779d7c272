include flow/flow.mk
include flow/eco.mk

.PHONY: ci

ci:
	python3 -m pytest -q model
	tools/xcheck
	signoff run signoff/chdec.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) global_place
	signoff run signoff/chdec.toml -j 6 --early $(FLOW_BUILD)/5_global_place.odb
	tools/check_floorplan $(FLOW_BUILD)/5_global_place.odb
