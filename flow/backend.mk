# Clock tree to GDS, included by the Makefile

# Kit views named in the settings
setting = $(shell echo 'source flow/settings.tcl; puts [join $$$(1)]' | tclsh)
LEF_FILES = $(call setting,tech_lef) $(call setting,cell_lef) $(call setting,pad_lefs) $(call setting,macro_lefs)
PLATFORM_DIR = $(call setting,platform_dir)
GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
  $(foreach master,$(call setting,macro_masters),$(call setting,sram_dir)/gds/$(master).gds)

# The kit's KLayout scripts need its technology and these variables
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(RUN) klayout -n sg13g2 -zz

.PHONY: cts grt route eco finish gds

# Clock trees and repair after them
$(STAMPS)/4_cts: $(STAMPS)/3_place FORCE
	$(call stamp,$< flow/cts.tcl $(SETTINGS) $(SDC))

$(FLOW_DIR)/4_cts.odb: $(STAMPS)/4_cts | $(FLOW_DIR)/3_place.odb
	$(RUN) $(OPENROAD) -threads 8 -log $(FLOW_DIR)/logs/4_cts.log flow/cts.tcl > /dev/null

# The tree's power is judged here, at the typical corner, in a target of its
# own so that a failing report leaves the tree's database in place
$(STAMPS)/4_cts_power: $(STAMPS)/4_cts FORCE
	$(call stamp,$< flow/clock_power.tcl flow/gate_shares.tcl)

$(FLOW_DIR)/reports/4_cts_clock_power.txt: $(STAMPS)/4_cts_power | $(FLOW_DIR)/4_cts.odb
	POWER_STAGE=4_cts $(RUN) $(OPENROAD) -threads 8 -log $(FLOW_DIR)/logs/4_cts_power.log flow/clock_power.tcl > /dev/null

cts: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/reports/4_cts_clock_power.txt

# Global route
$(STAMPS)/5_1_grt: $(STAMPS)/4_cts FORCE
	$(call stamp,$< flow/grt.tcl)

$(FLOW_DIR)/5_1_grt.odb: $(STAMPS)/5_1_grt | $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/reports/4_cts_clock_power.txt
	$(RUN) $(OPENROAD) -threads 8 -log $(FLOW_DIR)/logs/5_1_grt.log flow/grt.tcl > /dev/null

grt: $(FLOW_DIR)/5_1_grt.odb

# Detailed route
$(STAMPS)/5_2_route: $(STAMPS)/5_1_grt FORCE
	$(call stamp,$< flow/route.tcl)

$(FLOW_DIR)/5_2_route.odb: $(STAMPS)/5_2_route | $(FLOW_DIR)/5_1_grt.odb
	$(RUN) $(OPENROAD) -threads 8 -log $(FLOW_DIR)/logs/5_2_route.log flow/route.tcl > /dev/null

route: $(FLOW_DIR)/5_2_route.odb

# Timing ECO on the routed database
$(STAMPS)/5_3_eco: $(STAMPS)/5_2_route FORCE
	$(call stamp,$< flow/eco.tcl flow/macro_antennas.tcl flow/backend.mk)

# Four rounds, each extracted afresh at its end: two by the flow's
# constraints, the second repairing what the first left on the extraction
# of its own result, one by the shift mode's, and a last one by the flow's
# constraints again for what the shift round's routing left (antenna
# diodes count as loads). A round with nothing to repair changes nothing.
$(FLOW_DIR)/5_3_eco.odb: $(STAMPS)/5_3_eco | $(FLOW_DIR)/5_2_route.odb
	ECO_IN=5_2_route ECO_OUT=5_3_eco_1 $(RUN) $(OPENROAD) -threads 8 -log $(FLOW_DIR)/logs/5_3_eco_1.log flow/eco.tcl > /dev/null
	ECO_IN=5_3_eco_1 ECO_OUT=5_3_eco_2 $(RUN) $(OPENROAD) -threads 8 -log $(FLOW_DIR)/logs/5_3_eco_2.log flow/eco.tcl > /dev/null
	ECO_IN=5_3_eco_2 ECO_OUT=5_3_eco_3 ECO_MODE=shift $(RUN) $(OPENROAD) -threads 8 -log $(FLOW_DIR)/logs/5_3_eco_3.log flow/eco.tcl > /dev/null
	ECO_IN=5_3_eco_3 ECO_OUT=5_3_eco $(RUN) $(OPENROAD) -threads 8 -log $(FLOW_DIR)/logs/5_3_eco.log flow/eco.tcl > /dev/null

eco: $(FLOW_DIR)/5_3_eco.odb

# Filler cells, final database and DEF
$(STAMPS)/6_finish: $(STAMPS)/5_3_eco FORCE
	$(call stamp,$< flow/finish.tcl flow/clock_slew.tcl)

# Worst clock-pin slew per clock at the typical and slow corners as well
$(FLOW_DIR)/6_final.odb: $(STAMPS)/6_finish | $(FLOW_DIR)/5_3_eco.odb
	$(RUN) $(OPENROAD) -log $(FLOW_DIR)/logs/6_finish.log flow/finish.tcl > /dev/null
	for corner in typ slow; do \
	  CLOCK_SLEW_CORNER=$$corner $(RUN) $(OPENROAD) -log $(FLOW_DIR)/logs/6_clock_slew_$$corner.log flow/clock_slew.tcl > /dev/null || exit 1; \
	done

finish: $(FLOW_DIR)/6_final.odb

# GDS: stream, seal ring, fill, density and a picture. The seal ring spans
# the die, and every fill goes into the top cell inside it: our own Activ,
# GatPoly and Metal1 to Metal5 fill, and the kit's TopMetal fill.
$(STAMPS)/6_gds: $(STAMPS)/6_finish FORCE
	$(call stamp,$< $(wildcard flow/gds/*.py) flow/backend.mk)

$(FLOW_DIR)/6_final.gds: $(STAMPS)/6_gds | $(FLOW_DIR)/6_final.odb
	$(RUN) klayout -zz -r flow/gds/stream.py -rd in_def=$(FLOW_DIR)/6_final.def -rd top=$(call setting,design_top) \
	  -rd lefs="$(LEF_FILES)" -rd gds="$(GDS_FILES)" -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd output=$(FLOW_DIR)/6_1_stream.gds > $(FLOW_DIR)/logs/6_1_stream.log
	# The kit's sealring.py hands its width to the PCell's Y extent and its
	# height to the X extent, so the die's height goes in as the width.
	read width height < <(awk '/^UNITS DISTANCE MICRONS/ {units = $$4} /^DIEAREA/ {print ($$7 - $$3) / units, ($$8 - $$4) / units}' $(FLOW_DIR)/6_final.def); \
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(FLOW_DIR)/6_1_stream.gds -rd output=$(FLOW_DIR)/6_2_seal.gds \
	  -rd width=$$height -rd height=$$width > $(FLOW_DIR)/logs/6_2_seal.log
	$(RUN) klayout -zz -r flow/gds/fill_active.py -rd input=$(FLOW_DIR)/6_2_seal.gds -rd output=$(FLOW_DIR)/6_3_fill_activ.gds \
	  -rd keepout_box="$$(cat $(FLOW_DIR)/6_final.keepout)" > $(FLOW_DIR)/logs/6_3_fill_activ.log
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal -rd output_file=$(FLOW_DIR)/6_4_fill_top.gds \
	  $(FLOW_DIR)/6_3_fill_activ.gds > $(FLOW_DIR)/logs/6_4_fill_top.log
	$(RUN) klayout -zz -r flow/gds/fill_metal.py -rd input=$(FLOW_DIR)/6_4_fill_top.gds -rd output=$(FLOW_DIR)/6_final.gds \
	  -rd keepout_box="$$(cat $(FLOW_DIR)/6_final.keepout)" > $(FLOW_DIR)/logs/6_5_fill_metal.log
	$(KLAYOUT_KIT) -b -r $(KIT_KLAYOUT)/tech/drc/rule_decks/density.drc -rd input=$(abspath $(FLOW_DIR))/6_final.gds -rd topcell=$(call setting,design_top) \
	  -rd report=$(abspath $(FLOW_DIR))/reports/6_density.lyrdb -rd threads=8 > $(FLOW_DIR)/logs/6_density.log
	grep -A1 "Density %" $(FLOW_DIR)/logs/6_density.log | grep -o "[A-Za-z0-9]* *Density.*" > $(FLOW_DIR)/reports/6_density.txt
	cat $(FLOW_DIR)/reports/6_density.txt
	@if ! grep -q "density table completed" $(FLOW_DIR)/logs/6_density.log || grep -q "<item>" $(FLOW_DIR)/reports/6_density.lyrdb; then \
	  echo "density rules broken, see $(FLOW_DIR)/reports/6_density.lyrdb"; mv $@ $(FLOW_DIR)/6_final_density_fail.gds; exit 1; \
	fi
	$(RUN) klayout -zz -r flow/gds/picture.py -rd input=$@ -rd output=$(FLOW_DIR)/6_final.png \
	  -rd layer_properties=$(PLATFORM_DIR)/sg13g2.lyp -rd width=1600 -rd height=1320 > $(FLOW_DIR)/logs/6_picture.log

gds: $(FLOW_DIR)/6_final.gds
