# LATE CHANGE
# The stricter candidate rule is an ECO on the base revision's routed database. The base
# folder holds final.odb and final.v of the signed-off build, and is never written.
ECO_BASE ?= $(B)
ECO_BUILD ?= $(B)_eco
E := $(ECO_BUILD)
export ECO_BASE ECO_BUILD

# The patched copy of the RTL, testbench and test inputs, with its own design file.
ECO_SRC := $(E)/source
include eco/eco.mk

.PHONY: eco eco_handoff eco_synth eco_cones eco_patch eco_place eco_repair eco_route eco_pins eco_final eco_gds eco_room eco_signoff

eco: $(E)/final.gds
eco_synth: $(E)/synth.v
eco_cones: $(E)/objects/eco_patch.tcl
eco_patch: $(E)/1_eco_patch.odb
eco_place: $(E)/2_eco_place.odb
eco_repair: $(E)/3_eco_repair.odb
eco_route: $(E)/4_eco_route.odb
eco_pins: $(E)/5_eco_pins.odb
eco_final: $(E)/final.odb
eco_gds: $(E)/final.gds

# SETTINGS
# A net takes at most the Liberty fanout of 8, the clock tree's too. A new register goes on
# the nearest clock leaf that has room, or on a net above the leaves when none has. Hold
# at the ECO's own endpoints is mended with delay cells.
export ECO_THREADS := 4
export ECO_FANOUT := 8
export ECO_HOLD_CELL := sg13g2_dlygate4sd3_1
export ECO_HOLD_MARGIN := 0.4
# The setup margin covers what placement estimates miss on the ECO's long nets: in run 19 an
# acceptance path passed 0.15 ns on estimates, lost 0.08 ns in the hold and legalization steps
# after the repair and 0.21 ns more to the extracted route, and failed by 0.158 ns.
export ECO_SETUP_MARGIN := 0.35
export ECO_STRAIGHTEN_ROUNDS := 3
export ECO_BUFFER := sg13g2_buf_2
export ECO_SCAN_TWINS := $(SCAN_TWINS)
export ECO_INSERTED_PORTS := scan_out*
export ECO_ROOM_WINDOW := 20
export ECO_ROOM_REGISTERS := ^u_lvu[0-9]+\.u_traceback\.accept_q
export ECO_ROOM_BANK_GATE := u_regs.u_bank_gate.u_cell
ECO_SETTINGS := ECO_FANOUT PORT_BUFFER ECO_SCAN_TWINS ECO_HOLD_CELL ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_STRAIGHTEN_ROUNDS ROUTE_REPAIR_SLEW_MARGIN ROUTE_REPAIR_SETUP_MARGIN ROUTE_LAYER_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN ANTENNA_REACH \
  FILL_CELLS RC_SLOW_FACTOR RC_FAST_FACTOR

# SYNTHESIS
# The frozen design's synthesis script, run on the patched copy.
$(E)/stamps/eco_synth.sha: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_SRC)/design.json $(wildcard $(ECO_SRC)/rtl/*) $(FLOW_SCRIPTS)/synth.tcl \
	  $(FLOW_SCRIPTS)/abc.script $(KIT_LIBS),$(SYNTH_SETTINGS))

$(E)/synth.v: $(E)/stamps/eco_synth.sha
	@mkdir -p $(E)/logs
	FLOW_BUILD=$(E) DESIGN_JSON=$(ECO_SRC)/design.json yosys -c $(FLOW_SCRIPTS)/synth.tcl > $(E)/logs/eco_synth.log 2>&1 \
	  || { tail -20 $(E)/logs/eco_synth.log; exit 1; }

# CONES
# The registers whose next state differs, with the gates of the new netlist that the
# database lacks, cut at every net that it already has.
$(E)/stamps/eco_cones.sha: $(E)/synth.v $(ECO_BASE)/final.odb FORCE
	$(call stamp,$< $(ECO_BASE)/final.v $(ECO_BASE)/final.def $(FLOW_SCRIPTS)/eco_cones.py $(FLOW_SCRIPTS)/eco_remap.tcl \
	  $(FLOW_SCRIPTS)/eco_abc.script $(KIT_LIBS),$(SYNTH_SETTINGS) ECO_SCAN_TWINS ECO_INSERTED_PORTS ECO_FANOUT ECO_BUFFER)

$(E)/objects/eco_patch.tcl: $(E)/stamps/eco_cones.sha
	@mkdir -p $(E)/objects $(E)/reports $(E)/logs
	python3 $(FLOW_SCRIPTS)/eco_cones.py --base $(ECO_BASE)/final.v --new $(E)/synth.v --liberty $(KIT_LIBS) \
	  --twins $(ECO_SCAN_TWINS) --inserted $(foreach port,$(ECO_INSERTED_PORTS),'$(port)') \
	  --fanout $(ECO_FANOUT) --buffer $(ECO_BUFFER) --remap $(FLOW_SCRIPTS)/eco_remap.tcl \
	  --placement $(ECO_BASE)/final.def --patch $@ --report $(E)/reports/eco_cones.txt \
	  > $(E)/logs/eco_cones.log 2>&1 || { tail -20 $(E)/logs/eco_cones.log; exit 1; }

# DATABASE STAGES
ECO_LOAD := $(LOAD_CORNERS) $(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/diodes.tcl

$(E)/stamps/1_eco_patch.sha: $(E)/objects/eco_patch.tcl FORCE
	$(call stamp,$< $(ECO_BASE)/final.odb $(FLOW_SCRIPTS)/eco_patch.tcl $(ECO_LOAD),$(ECO_SETTINGS))

$(E)/stamps/2_eco_place.sha: $(E)/1_eco_patch.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/eco_place.tcl $(ECO_LOAD),$(ECO_SETTINGS))

$(E)/stamps/3_eco_repair.sha: $(E)/2_eco_place.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/eco_repair.tcl $(ECO_LOAD),$(ECO_SETTINGS))

$(E)/stamps/4_eco_route.sha: $(E)/3_eco_repair.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/eco_route.tcl $(ECO_LOAD),$(ECO_SETTINGS))

ECO_PIN_SETTINGS := TIMING_ECO_MACRO_SLEW TIMING_ECO_MACRO_LOAD TIMING_ECO_BUFFER
$(E)/stamps/5_eco_pins.sha: $(E)/4_eco_route.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/eco_pins_extract.tcl $(FLOW_SCRIPTS)/eco_pins.tcl $(FLOW_SCRIPTS)/extract.tcl \
	  $(ECO_LOAD),$(ECO_SETTINGS) $(ECO_PIN_SETTINGS))

$(E)/stamps/eco_final.sha: $(E)/5_eco_pins.odb FORCE
	$(call stamp,$< $(FLOW_SCRIPTS)/eco_final.tcl $(FLOW_SCRIPTS)/extract.tcl $(ECO_LOAD),$(ECO_SETTINGS))

$(E)/%.odb: $(E)/stamps/%.sha
	@mkdir -p $(E)/logs $(E)/reports
	$(OPENROAD) $(FLOW_SCRIPTS)/$(subst $(firstword $(subst _, ,$*))_,,$*).tcl > $(E)/logs/$*.log 2>&1 \
	  || { tail -20 $(E)/logs/$*.log; exit 1; }

# The SRAM pins are read on the ECO's extracted route in a session of their own, and mended
# in the next.
$(E)/5_eco_pins.odb: $(E)/stamps/5_eco_pins.sha
	@mkdir -p $(E)/logs $(E)/reports
	$(OPENROAD) $(FLOW_SCRIPTS)/eco_pins_extract.tcl > $(E)/logs/5_eco_pins_extract.log 2>&1 \
	  || { tail -20 $(E)/logs/5_eco_pins_extract.log; exit 1; }
	$(OPENROAD) $(FLOW_SCRIPTS)/eco_pins.tcl > $(E)/logs/5_eco_pins.log 2>&1 || { tail -20 $(E)/logs/5_eco_pins.log; exit 1; }

$(E)/final.odb: $(E)/stamps/eco_final.sha
	@mkdir -p $(E)/logs $(E)/reports
	$(OPENROAD) $(FLOW_SCRIPTS)/eco_final.tcl > $(E)/logs/eco_final.log 2>&1 || { tail -20 $(E)/logs/eco_final.log; exit 1; }

$(E)/stamps/eco_gds.sha: $(E)/final.odb FORCE
	$(call stamp,$(E)/final.def $(FLOW_SCRIPTS)/gds.py $(KIT_LEFS) $(CELL_GDS) $(MACRO_GDS),)

$(E)/final.gds: $(E)/stamps/eco_gds.sha
	klayout -b -r $(FLOW_SCRIPTS)/gds.py -rd platform=$(PLATFORM_DIR) -rd top=$(DESIGN_TOP) \
	  -rd design=$(E)/final.def -rd output=$@ -rd lefs="$(KIT_LEFS)" -rd streams="$(CELL_GDS) $(MACRO_GDS)" \
	  > $(E)/logs/eco_gds.log 2>&1 || { tail -20 $(E)/logs/eco_gds.log; exit 1; }

# ROOM FOR THE CHANGE
# Density, clock-leaf fanout and scan chains around the registers that the change touches,
# read from a routed database. It feeds no stage.
ECO_ROOM_ODB ?= $(ECO_BASE)/final.odb
export ECO_ROOM_ODB
export ECO_ROOM_REPORT := $(E)/reports/eco_room.txt

eco_room: $(ECO_ROOM_ODB)
	@mkdir -p $(E)/logs
	$(OPENROAD) $(FLOW_SCRIPTS)/eco_room.tcl > $(E)/logs/eco_room.log 2>&1 || { tail -20 $(E)/logs/eco_room.log; exit 1; }
	cat $(ECO_ROOM_REPORT)

# HAND-OFF VIEWS
eco_handoff: eco
	$(MAKE) handoff_views FLOW_BUILD=$(E)

# SIGN-OFF
# The command judges the ECO's final database against its own configuration, and the
# project's own checks run beside it on the same database and netlist.
ECO_OWN_CHECKS := \
  xcheck_netlist:tools/xcheck@--netlist@$(E)/final.v \
  check_floorplan:tools/check_floorplan@$(E)/final.odb \
  check_scan:tools/check_scan@$(E)/final.odb \
  check_clocks:tools/check_clocks@$(E)/final.odb@$(E)/slow.spef@$(E)/fast.spef \
  scan_shift:tools/scan_shift@$(E)/final.v@$(E)/scan_shift \
  antenna_gds:tools/check_antenna_gds@$(E)/final.gds@$(E)/antenna \
  handoff_check:$(MAKE)@--no-print-directory@handoff_check@FLOW_BUILD=$(E)

eco_signoff: eco .WAIT eco_handoff
	$(call signoff_with_checks,$(E),$(ECO_OWN_CHECKS),signoff run signoff/chdec_eco.toml --record -j $(SIGNOFF_JOBS) -D base_build=$(ECO_BASE) -D eco_build=$(E))
