include flow/config.mk

FLOW_BUILD ?= build/chdec
DESIGN_JSON ?= design.json
export FLOW_BUILD DESIGN_JSON
export FLOW_SCRIPTS := flow/scripts
export FLOW_SDC := flow/sdc/chdec.sdc
export DESIGN_TOP := chdec
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

B := $(FLOW_BUILD)
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
OPENROAD := openroad -no_init -no_splash -exit

.DELETE_ON_ERROR:
.PHONY: antenna_gds handoff_check synth floorplan scan grid global_place detail_place place_report scan_chains clock_tree \
  global_route detail_route route_repair route timing_eco final congestion_map handoff handoff_views signoff base_signoff flow-settings FORCE

synth: $(B)/synth.v
floorplan: $(B)/2_floorplan.odb
scan: $(B)/3_scan.odb
grid: $(B)/4_grid.odb
global_place: $(B)/5_global_place.odb
detail_place: $(B)/6_detail_place.odb
place_report: $(B)/reports/placed_timing.txt
scan_chains: $(B)/7_scan_chains.odb
clock_tree: $(B)/8_clock_tree.odb
global_route: $(B)/9_global_route.odb
detail_route: $(B)/11_route_repair.odb
route_repair: $(B)/11_route_repair.odb
route: route_repair
timing_eco: $(B)/12_timing_eco.odb
final: $(B)/final.gds

# CONTENT STAMPS
# A stage reruns when the hash of its inputs and settings changes, not when a date does:
# the stamp is rewritten only if its text differs. Paths inside the build folder are written
# relative to it, so that a copied folder keeps its stamps.
# make signoff runs the base's and the ECO's make side by side, and both walk the base's
# stamps, so each writes its new stamp under a name of its own and moves it in at once.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1) | sed 's|  $(B)/|  |'; $(foreach v,$(2),echo '$(v)=$($(v))';) } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

KIT_LIBS := $(SLOW_LIB) $(MACRO_SLOW_LIBS)
KIT_LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
LOAD_SCRIPTS := $(FLOW_SCRIPTS)/open.tcl $(FLOW_SDC) $(KIT_LIBS)
LOAD_CORNERS := $(LOAD_SCRIPTS) $(FAST_LIB) $(MACRO_FAST_LIBS)

$(B)/stamps/1_synth.sha: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/abc.script $(KIT_LIBS),$(SYNTH_SETTINGS))

$(B)/stamps/2_floorplan.sha: $(B)/synth.v FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/floorplan.tcl $(LOAD_SCRIPTS) $(KIT_LEFS),$(FLOORPLAN_SETTINGS))

$(B)/stamps/3_scan.sha: $(B)/2_floorplan.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/scan.tcl $(LOAD_SCRIPTS),$(SCAN_SETTINGS))

$(B)/stamps/4_grid.sha: $(B)/3_scan.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/grid.tcl $(LOAD_SCRIPTS),$(GRID_SETTINGS))

$(B)/stamps/5_global_place.sha: $(B)/4_grid.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/room.tcl $(LOAD_SCRIPTS),$(PLACE_SETTINGS))

$(B)/stamps/6_detail_place.sha: $(B)/5_global_place.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/detail_place.tcl $(FLOW_SCRIPTS)/room.tcl $(LOAD_SCRIPTS),$(DETAIL_PLACE_SETTINGS))

$(B)/stamps/7_place_report.sha: $(B)/6_detail_place.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/place_report.tcl $(FLOW_SCRIPTS)/bands.tcl $(LOAD_SCRIPTS),)

$(B)/stamps/7_scan_chains.sha: $(B)/6_detail_place.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/scan_chains.tcl $(LOAD_SCRIPTS),$(SCAN_CHAIN_SETTINGS))

$(B)/stamps/8_clock_tree.sha: $(B)/7_scan_chains.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/clock_tree.tcl $(FLOW_SCRIPTS)/room.tcl $(LOAD_CORNERS),$(CLOCK_TREE_SETTINGS))

$(B)/stamps/9_global_route.sha: $(B)/8_clock_tree.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/global_route.tcl $(FLOW_SCRIPTS)/diodes.tcl $(LOAD_CORNERS),$(ROUTE_SETTINGS))

# The detailed route and its repair share one session, so they share one stamp.
$(B)/stamps/10_detail_route.sha: $(B)/9_global_route.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/detail_route.tcl $(FLOW_SCRIPTS)/route_repair.tcl $(FLOW_SCRIPTS)/diodes.tcl $(FLOW_SCRIPTS)/extract.tcl \
	  $(LOAD_CORNERS),$(ROUTE_REPAIR_SETTINGS))

$(B)/stamps/12_timing_eco.sha: $(B)/11_route_repair.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/timing_eco_extract.tcl $(FLOW_SCRIPTS)/timing_eco.tcl $(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/diodes.tcl \
	  $(FLOW_SCRIPTS)/extract.tcl $(LOAD_CORNERS),$(TIMING_ECO_SETTINGS))

# The route is extracted in one session and mended in the next. A later round reads the
# route that the round before left, since the router can move a wire that it was not asked to.
$(B)/12_timing_eco.odb: $(B)/stamps/12_timing_eco.sha
	@mkdir -p $(B)/logs
	@for round in $$(seq 1 $(TIMING_ECO_ROUNDS)); do \
	  echo "timing ECO, round $$round"; \
	  TIMING_ECO_ROUND=$$round $(OPENROAD) $(FLOW_SCRIPTS)/timing_eco_extract.tcl > $(B)/logs/12_timing_eco_extract_$$round.log 2>&1 \
	    || { tail -20 $(B)/logs/12_timing_eco_extract_$$round.log; exit 1; }; \
	  TIMING_ECO_ROUND=$$round $(OPENROAD) $(FLOW_SCRIPTS)/timing_eco.tcl > $(B)/logs/12_timing_eco_$$round.log 2>&1 \
	    || { tail -20 $(B)/logs/12_timing_eco_$$round.log; exit 1; }; \
	done

$(B)/stamps/final.sha: $(B)/12_timing_eco.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/diodes.tcl $(LOAD_CORNERS),FILL_CELLS RC_SLOW_FACTOR RC_FAST_FACTOR ANTENNA_DIODE ANTENNA_REACH)

$(B)/stamps/gds.sha: $(B)/final.odb FORCE
	$(call stamp,$(B)/final.def $(FLOW_SCRIPTS)/gds.py $(KIT_LEFS) $(CELL_GDS) $(MACRO_GDS),)

# STAGES
$(B)/synth.v: $(B)/stamps/1_synth.sha
	@mkdir -p $(B)/logs
	yosys -c $(FLOW_SCRIPTS)/synth.tcl > $(B)/logs/1_synth.log 2>&1 || { tail -20 $(B)/logs/1_synth.log; exit 1; }

$(B)/%.odb: $(B)/stamps/%.sha
	@mkdir -p $(B)/logs
	$(OPENROAD) $(FLOW_SCRIPTS)/$(subst $(firstword $(subst _, ,$*))_,,$*).tcl > $(B)/logs/$*.log 2>&1 || { tail -20 $(B)/logs/$*.log; exit 1; }

# 10_detail_route.odb is the session's checkpoint before the repair, kept when the repair fails.
$(B)/11_route_repair.odb: $(B)/stamps/10_detail_route.sha
	@mkdir -p $(B)/logs
	$(OPENROAD) $(FLOW_SCRIPTS)/detail_route.tcl > $(B)/logs/10_detail_route.log 2>&1 || { tail -20 $(B)/logs/10_detail_route.log; exit 1; }

$(B)/reports/placed_timing.txt: $(B)/stamps/7_place_report.sha
	@mkdir -p $(B)/logs
	$(OPENROAD) $(FLOW_SCRIPTS)/place_report.tcl > $(B)/logs/7_place_report.log 2>&1 || { tail -20 $(B)/logs/7_place_report.log; exit 1; }

# The heat map of the global routes is a picture only, and feeds no later stage.
congestion_map: $(B)/9_global_route.odb
	$(OPENROAD) $(FLOW_SCRIPTS)/congestion_map.tcl > $(B)/logs/congestion_map.log 2>&1 || { tail -20 $(B)/logs/congestion_map.log; exit 1; }

# The DEF is streamed with the kit's cell and SRAM layouts.
$(B)/final.gds: $(B)/stamps/gds.sha
	klayout -b -r $(FLOW_SCRIPTS)/gds.py -rd platform=$(PLATFORM_DIR) -rd top=$(DESIGN_TOP) \
	  -rd design=$(B)/final.def -rd output=$@ -rd lefs="$(KIT_LEFS)" -rd streams="$(CELL_GDS) $(MACRO_GDS)" \
	  > $(B)/logs/gds.log 2>&1 || { tail -20 $(B)/logs/gds.log; exit 1; }

# HAND-OFF VIEWS
# The views are written from a revision's final database and layout as they stand, whichever
# flow built them: the base flow here, the ECO in its own build folder. The stamp takes their
# content, so make handoff never builds them, and a missing one stops it.
# The functional session writes the abstract, both netlists, the parasitics of every corner
# and its constraints, and the shift session its constraints only. Each corner's timing model
# is written in a session of its own, from the functional constraints and that corner's parasitics.
HANDOFF_CORNERS := slow typ fast
HANDOFF_SOURCES := $(B)/final.odb $(B)/final.gds $(B)/slow.spef $(B)/fast.spef
HANDOFF_VIEWS := $(addprefix $(B)/handoff/$(DESIGN_TOP),.gds .lef .v _pg.v _func.sdc _shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib))

handoff_views: $(HANDOFF_VIEWS)

# Both revisions' views. Each final database and layout must be built first (make final eco).
handoff: handoff_views
	$(MAKE) handoff_views FLOW_BUILD=$(ECO_BUILD)

$(B)/stamps/handoff.sha: FORCE
	@for source in $(HANDOFF_SOURCES); do test -f $$source || { echo "handoff: no $$source"; exit 1; }; done
	$(call stamp,$(HANDOFF_SOURCES) $(FLOW_SCRIPTS)/handoff.tcl $(FLOW_SCRIPTS)/handoff_timing.tcl $(FLOW_SCRIPTS)/handoff_ocv.py \
	  $(FLOW_SCRIPTS)/port_slack.tcl $(FLOW_SDC) /opt/signoff/sdc.tcl $(LOAD_CORNERS) $(TYP_LIB) $(MACRO_TYP_LIBS) $(PLATFORM_DIR)/IHP_rcx_patterns.rules, \
	  FILL_CELLS KEEPOUT_LAYERS RC_SLOW_FACTOR RC_FAST_FACTOR ABSTRACT_PIN_CLEARANCE)

$(HANDOFF_VIEWS) &: $(B)/stamps/handoff.sha
	@mkdir -p $(B)/logs $(B)/handoff
	cp $(B)/final.gds $(B)/handoff/$(DESIGN_TOP).gds
	SIGNOFF_MODE=func $(OPENROAD) $(FLOW_SCRIPTS)/handoff.tcl > $(B)/logs/handoff_func.log 2>&1 \
	  || { tail -20 $(B)/logs/handoff_func.log; exit 1; }
	SIGNOFF_MODE=shift $(OPENROAD) $(FLOW_SCRIPTS)/handoff.tcl > $(B)/logs/handoff_shift.log 2>&1 \
	  || { tail -20 $(B)/logs/handoff_shift.log; exit 1; }
	HANDOFF_CORNER=slow $(OPENROAD) $(FLOW_SCRIPTS)/handoff_timing.tcl > $(B)/logs/handoff_slow.log 2>&1 \
	  || { tail -20 $(B)/logs/handoff_slow.log; exit 1; }
	HANDOFF_CORNER=typ $(OPENROAD) $(FLOW_SCRIPTS)/handoff_timing.tcl > $(B)/logs/handoff_typ.log 2>&1 \
	  || { tail -20 $(B)/logs/handoff_typ.log; exit 1; }
	HANDOFF_CORNER=fast $(OPENROAD) $(FLOW_SCRIPTS)/handoff_timing.tcl > $(B)/logs/handoff_fast.log 2>&1 \
	  || { tail -20 $(B)/logs/handoff_fast.log; exit 1; }

# HAND-OFF CHECK
# The views are read back as chip integration reads them. The abstract is checked from its
# file, and each mode's hand-off constraints must resolve on the block's netlist without a
# warning and hold exactly the exceptions of the signed-off constraints. For each corner, a
# session times the block flat with its own constraints and another times a chip-level netlist
# built from the abstract, the timing model and the budgets, and the two must agree port by
# port. Every step runs even after one fails.
HANDOFF_CHECK_CORNERS := slow fast

handoff_check: $(HANDOFF_VIEWS)
	@mkdir -p $(B)/logs $(B)/handoff_check; rm -f $(B)/handoff_check/*; status=0; \
	tools/check_abstract $(B)/handoff/$(DESIGN_TOP).lef $(B)/final.def > $(B)/logs/handoff_abstract.log 2>&1 \
	  || { tail -20 $(B)/logs/handoff_abstract.log; status=1; }; \
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode $(OPENROAD) $(FLOW_SCRIPTS)/handoff_sdc.tcl > $(B)/logs/handoff_sdc_$$mode.log 2>&1 \
	    || { tail -20 $(B)/logs/handoff_sdc_$$mode.log; status=1; }; \
	  SIGNOFF_MODE=$$mode $(OPENROAD) $(FLOW_SCRIPTS)/handoff_exceptions.tcl > $(B)/logs/handoff_exceptions_$$mode.log 2>&1 \
	    || { tail -20 $(B)/logs/handoff_exceptions_$$mode.log; status=1; }; \
	done; \
	for corner in $(HANDOFF_CHECK_CORNERS); do \
	  SIGNOFF_MODE=func HANDOFF_CORNER=$$corner $(OPENROAD) $(FLOW_SCRIPTS)/handoff_flat.tcl > $(B)/logs/handoff_flat_$$corner.log 2>&1 \
	    || { tail -20 $(B)/logs/handoff_flat_$$corner.log; status=1; continue; }; \
	  HANDOFF_CORNER=$$corner $(OPENROAD) $(FLOW_SCRIPTS)/handoff_chip.tcl > $(B)/logs/handoff_chip_$$corner.log 2>&1 \
	    || { tail -40 $(B)/logs/handoff_chip_$$corner.log; status=1; }; \
	done; \
	tail -qn 3 $(B)/logs/handoff_abstract.log; \
	grep -h "^handoff_" $(B)/logs/handoff_sdc_*.log $(B)/logs/handoff_exceptions_*.log $(B)/logs/handoff_chip_*.log; \
	exit $$status

# SIGN-OFF
# The command judges the final database while the project's own checks run beside it, each
# into its own log. Every check runs even after one fails, and the target fails if any did.
# The command writes the run's figures to runs/signoff.csv, to be committed with the run.
SIGNOFF_JOBS ?= 7
OWN_CHECKS := \
  xcheck_rtl:tools/xcheck \
  xcheck_netlist:tools/xcheck@--netlist@$(B)/final.v \
  check_floorplan:tools/check_floorplan@$(B)/final.odb \
  check_scan:tools/check_scan@$(B)/final.odb \
  check_clocks:tools/check_clocks@$(B)/final.odb@$(B)/slow.spef@$(B)/fast.spef \
  scan_shift:tools/scan_shift@$(B)/final.v@$(B)/scan_shift \
  antenna_gds:tools/check_antenna_gds@$(B)/final.gds@$(B)/antenna \
  handoff_check:$(MAKE)@--no-print-directory@handoff_check@FLOW_BUILD=$(B)

# The base revision is built first. The ECO is then made on its final database and both
# revisions are signed off side by side, each with its own checks, logs and views; the
# target fails if either does. SIGNOFF_JOBS is each command's share of the cores.
# The command holds a lock on runs/signoff.csv from reading it to writing it back, so the two
# records cannot interleave. The record must then hold each figure of both revisions once.
signoff:
	$(MAKE) final
	@mkdir -p $(B)/logs; status=0; \
	$(MAKE) base_signoff > $(B)/logs/base_signoff.log 2>&1 & base=$$!; \
	$(MAKE) eco_signoff > $(B)/logs/eco_signoff.log 2>&1 & eco=$$!; \
	wait $$base || status=1; wait $$eco || status=1; \
	echo "==== base revision (chdec)"; tail -60 $(B)/logs/base_signoff.log; \
	echo "==== ECO revision (chdec_eco)"; tail -60 $(B)/logs/eco_signoff.log; \
	echo "==== record"; tools/check_record runs/signoff.csv chdec chdec_eco || status=1; \
	exit $$status

# A revision's sign-off: the command judges the final database while the project's own
# checks run beside it, each into its own log under FOLDER/own. Every check runs even after
# one fails, and the target fails if any did. Arguments: folder, checks, command.
define signoff_with_checks
	@mkdir -p $(1)/own; rm -f $(1)/own/*; \
	for check in $(2); do \
	  name=$${check%%:*}; command=$${check#*:}; \
	  ( $$(echo $$command | tr @ ' ') > $(1)/own/$$name.log 2>&1; echo $$? > $(1)/own/$$name.status ) & \
	done; \
	status=0; \
	$(3) || status=1; \
	wait; \
	for check in $(2); do \
	  name=$${check%%:*}; \
	  echo "== $$name"; tail -5 $(1)/own/$$name.log; \
	  [ "$$(cat $(1)/own/$$name.status 2>/dev/null)" = 0 ] || { echo "$$name: FAIL"; status=1; }; \
	done; \
	exit $$status
endef

# The hand-off views read the final database, so they wait for it under make -j.
base_signoff: final .WAIT handoff_views
	$(call signoff_with_checks,$(B),$(OWN_CHECKS),signoff run signoff/chdec.toml --record -j $(SIGNOFF_JOBS) -D flow_build=$(FLOW_BUILD))

# ANTENNAS IN THE LAYOUT
# check_antennas and the command read an SRAM pin's own metal and gate from its LEF only, so
# the streamed layout, SRAM layouts included, is checked layer by layer as well. The check
# reads the revision's GDS as it stands and never builds it, so that FLOW_BUILD may name the
# ECO's folder.
export ANTENNA_THREADS := 2
antenna_gds:
	tools/check_antenna_gds $(B)/final.gds $(B)/antenna

flow-settings:
	@$(foreach v,DIE_WIDTH DIE_HEIGHT KEEPOUT_FRACTION KEEPOUT_CENTER_X KEEPOUT_CENTER_Y KEEPOUT_LAYERS \
	  MIN_ROUTING_LAYER MAX_ROUTING_LAYER BAND_DENSITY_LIMIT PLATFORM_DIR SLOW_LIB MACRO_SLOW_LIBS FAST_LIB MACRO_FAST_LIBS,echo '$(v)=$($(v))';)

FORCE:
