# Zenith-EQ build

LANES ?= 4
RTL_DIR ?= rtl
SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
ifeq ($(LANES),4)
BUILD ?= build/zeq
else
BUILD ?= build/zeq-lanes$(LANES)
endif

export LANES RTL_DIR SDC SHIFT_SDC BUILD
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

STAGE = flow/stage.sh
OPENROAD = openroad -no_init -no_splash -exit
RTL = $(sort $(wildcard $(RTL_DIR)/*.sv))
KIT = flow/load.tcl flow/settings/kit.tcl

.PHONY: synth floorplan place-db place cts route final views ci-flow signoff clean

synth:
	$(STAGE) 1_synth $(BUILD)/1_synth.v flow/synth.tcl flow/abc.script flow/settings/kit.tcl flow/settings/synth.tcl $(RTL) -- \
	  yosys -c flow/synth.tcl

floorplan: synth
	$(STAGE) 2_floorplan $(BUILD)/2_floorplan.odb flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl \
	  flow/pdn.tcl flow/checks.tcl flow/settings/floorplan.tcl flow/settings/scan.tcl flow/settings/pdn.tcl \
	  $(KIT) $(BUILD)/1_synth.v -- \
	  $(OPENROAD) flow/floorplan.tcl

place-db: floorplan
	$(STAGE) 3_place $(BUILD)/3_place.odb flow/place.tcl flow/slices.tcl flow/stitch.tcl flow/fanout.tcl flow/checks.tcl flow/picture.py \
	  flow/settings/place.tcl flow/settings/scan.tcl $(KIT) $(SDC) $(BUILD)/2_floorplan.odb -- \
	  $(OPENROAD) flow/place.tcl

place: place-db
	$(STAGE) 3_trial_route $(BUILD)/reports/place_route_trial.txt flow/trial_route.tcl flow/settings/place.tcl \
	  flow/settings/route.tcl $(KIT) $(BUILD)/3_place.odb -- \
	  $(OPENROAD) flow/trial_route.tcl

cts: place-db
	$(STAGE) 4_cts $(BUILD)/4_cts.odb flow/cts.tcl flow/checks.tcl flow/settings/cts.tcl $(KIT) $(SDC) \
	  $(BUILD)/3_place.odb -- \
	  $(OPENROAD) flow/cts.tcl

route: cts
	$(STAGE) 5_route $(BUILD)/5_route.odb flow/route.tcl flow/checks.tcl flow/settings/cts.tcl flow/settings/route.tcl \
	  $(KIT) $(SDC) $(BUILD)/4_cts.odb -- \
	  $(OPENROAD) flow/route.tcl

final: route
	$(STAGE) 6_final $(BUILD)/6_final.gds flow/final.tcl flow/gds.py flow/picture.py flow/checks.tcl \
	  flow/settings/cts.tcl $(KIT) $(SDC) \
	  $(BUILD)/5_route.odb -- \
	  $(OPENROAD) flow/final.tcl

views: final
	$(STAGE) views_ss $(BUILD)/views/zeq_ss.lib flow/views.tcl $(KIT) $(SDC) $(BUILD)/6_final.odb -- \
	  env CORNER=slow $(OPENROAD) flow/views.tcl
	$(STAGE) views_ff $(BUILD)/views/zeq_ff.lib flow/views.tcl $(KIT) $(SDC) $(BUILD)/6_final.odb -- \
	  env CORNER=fast $(OPENROAD) flow/views.tcl

ci-flow: place-db

signoff: views
	BUILD=$(BUILD) bash mk/signoff_steps.sh

clean:
	rm -rf $(BUILD)

include mk/ci.mk
