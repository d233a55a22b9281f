# Lane partition build

FLOW_HOME ?= /opt/orfs/flow
LANE_BUILD ?= build/cmd_lane
LANE_VERILOG_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_MODES = func mbist shift
PYTHON_EXE ?= python3
LANE_ROUTE_THREADS ?= 8
LANE_ECO_REPAIR ?= vt

LANE_STAMP = flow/common/stamp.sh
LANE_OPENROAD = LANE_BUILD=$(LANE_BUILD) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads 4 -exit
LANE_COMMON = flow/lane/open.tcl flow/lane/settings.tcl \
              constraints/cmd_lane_common.sdc constraints/cmd_lane_func.sdc \
              constraints/cmd_lane_mbist.sdc constraints/cmd_lane_shift.sdc

# The platform sets its own list, so extend it on the command line of the synthesis run: no
# DFFHQx4, which has no scan twin, and no RVT cell.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

.PHONY: lane lane-synth lane-floorplan lane-taps lane-grid lane-scan lane-gplace lane-place \
        lane-cts lane-groute lane-route lane-eco lane-final lane-image lane-timing lane-check lane-ci lane-force \
        lane-views lane-views-save

lane: lane-timing lane-check
lane-synth: $(LANE_BUILD)/synth.v
lane-floorplan: $(LANE_BUILD)/floorplan.odb
lane-taps: $(LANE_BUILD)/taps.odb
lane-grid: $(LANE_BUILD)/grid.odb
lane-scan: $(LANE_BUILD)/scan.odb
lane-gplace: $(LANE_BUILD)/gplace.odb
lane-place: $(LANE_BUILD)/placed.odb
lane-cts: $(LANE_BUILD)/cts.odb
lane-groute: $(LANE_BUILD)/groute.odb
lane-route: $(LANE_BUILD)/route.odb
lane-eco: $(LANE_BUILD)/eco.odb
lane-final: $(LANE_BUILD)/final.gds
lane-timing: $(foreach mode,$(LANE_MODES),$(LANE_BUILD)/reports/placed_$(mode).txt)

lane-force:

# Synthesis
$(LANE_BUILD)/stamps/synth: lane-force
	@$(LANE_STAMP) $@ flow/lane/config.mk constraints/cmd_lane_func.sdc $(LANE_VERILOG_FILES) \
	  --text "DONT_USE_CELLS $(LANE_DONT_USE)"

# The flow's two synthesis goals run one after the other (-j1), also under a parallel make
$(LANE_BUILD)/synth.v: $(LANE_BUILD)/stamps/synth
	@echo "lane: synthesis"
	rm -rf $(LANE_BUILD)/orfs
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/lane/config.mk) WORK_HOME=$(abspath $(LANE_BUILD)/orfs) \
	  NUM_CORES=4 'DONT_USE_CELLS=$(LANE_DONT_USE)' 'LANE_VERILOG_FILES=$(abspath $(LANE_VERILOG_FILES))' \
	  do-yosys-canonicalize do-yosys
	cp $(LANE_BUILD)/orfs/reports/asap7/cmd_lane/base/synth_stat.txt $(LANE_BUILD)/synth_stat.txt
	cp $(LANE_BUILD)/orfs/results/asap7/cmd_lane/base/1_2_yosys.v $@

# Own stages
# A step reruns when the content of its script, the shared setup, the constraints or its inputs
# changes: name, script, inputs, output, environment.
define lane_step
$(LANE_BUILD)/stamps/$(1): $(3) lane-force
	@$(LANE_STAMP) $$@ $(2) $(LANE_COMMON) $(3)

$(4): $(LANE_BUILD)/stamps/$(1)
	@echo "lane: $(1)"
	@mkdir -p $(LANE_BUILD)/logs
	$(5) $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/$(1).log $(2)
endef

$(eval $(call lane_step,floorplan,flow/lane/floorplan.tcl,$(LANE_BUILD)/synth.v flow/common/scan.tcl,$(LANE_BUILD)/floorplan.odb,))
$(eval $(call lane_step,taps,flow/lane/taps.tcl,$(LANE_BUILD)/floorplan.odb,$(LANE_BUILD)/taps.odb,))
$(eval $(call lane_step,grid,flow/lane/grid.tcl,$(LANE_BUILD)/taps.odb,$(LANE_BUILD)/grid.odb,))
$(eval $(call lane_step,scan,flow/lane/scan.tcl,$(LANE_BUILD)/grid.odb flow/common/scan.tcl,$(LANE_BUILD)/scan.odb,))
$(eval $(call lane_step,gplace,flow/lane/gplace.tcl,$(LANE_BUILD)/scan.odb flow/common/scan.tcl,$(LANE_BUILD)/gplace.odb,))
$(eval $(call lane_step,placed,flow/lane/placed.tcl,$(LANE_BUILD)/gplace.odb,$(LANE_BUILD)/placed.odb,))
$(eval $(call lane_step,cts,flow/lane/cts.tcl,$(LANE_BUILD)/placed.odb flow/lane/finish_settings.tcl,$(LANE_BUILD)/cts.odb,))
$(eval $(call lane_step,groute,flow/lane/groute.tcl,$(LANE_BUILD)/cts.odb flow/lane/finish_settings.tcl,$(LANE_BUILD)/groute.odb,))
$(eval $(call lane_step,route,flow/lane/route.tcl,$(LANE_BUILD)/groute.odb flow/lane/finish_settings.tcl,$(LANE_BUILD)/route.odb,LANE_ROUTE_THREADS=$(LANE_ROUTE_THREADS)))
$(eval $(call lane_step,extract,flow/lane/extract.tcl,$(LANE_BUILD)/route.odb flow/common/cuts.tcl,$(LANE_BUILD)/route.spef,))
$(eval $(call lane_step,eco,flow/lane/eco.tcl,$(LANE_BUILD)/route.odb $(if $(filter 1 vt,$(LANE_ECO_REPAIR)),$(LANE_BUILD)/route.spef) flow/lane/finish_settings.tcl flow/common/cuts.tcl,$(LANE_BUILD)/eco.odb,LANE_ROUTE_THREADS=$(LANE_ROUTE_THREADS) LANE_ECO_REPAIR=$(LANE_ECO_REPAIR)))
$(eval $(call lane_step,final,flow/lane/final.tcl,$(LANE_BUILD)/eco.odb flow/lane/finish_settings.tcl,$(LANE_BUILD)/final.odb,))

# Layout stream
# The kit's fakeram macros have no layout, so they stay black boxes in the GDS.
LANE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
            asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef)
LANE_CELL_GDS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
                asap7sc7p5t_28_SL_220121a.gds)

$(LANE_BUILD)/final.gds: $(LANE_BUILD)/final.odb flow/common/stream.py
	$(PYTHON_EXE) flow/common/stream.py --def $(LANE_BUILD)/final.def --top cmd_lane --out $@.part \
	  --lef $(LANE_LEFS) --gds $(LANE_CELL_GDS) --allow-empty 'fakeram.*'
	mv $@.part $@

# Timing and constraint checks by mode
$(foreach stage,gplace placed,$(foreach mode,$(LANE_MODES),$(eval $(call lane_step,$(stage)_$(mode),flow/lane/modes.tcl,\
  $(LANE_BUILD)/$(stage).odb,$(LANE_BUILD)/reports/$(stage)_$(mode).txt,LANE_STAGE=$(stage) LANE_MODE=$(mode)))))

# Floorplan and scan targets
lane-check: $(LANE_BUILD)/scan.odb $(LANE_BUILD)/placed.odb
	LANE_BUILD=$(LANE_BUILD) $(PYTHON_EXE) scripts/check_floorplan_lane.py

# Continuous integration: synthesis and global placement, every mode's constraints, and the targets
lane-ci: $(foreach mode,$(LANE_MODES),$(LANE_BUILD)/reports/gplace_$(mode).txt)
	LANE_BUILD=$(LANE_BUILD) $(PYTHON_EXE) scripts/check_floorplan_lane.py --placed $(LANE_BUILD)/gplace.odb

# Abstract views for the top
# A stage's database gives the LEF and one Liberty file per corner, each from a session of its own.
LANE_VIEW_STAGE ?= final

$(LANE_BUILD)/views/cmd_lane_slow.lib: $(LANE_BUILD)/$(LANE_VIEW_STAGE).odb flow/lane/views.tcl flow/common/cuts.tcl
	@mkdir -p $(LANE_BUILD)/logs
	LANE_VIEW_STAGE=$(LANE_VIEW_STAGE) LANE_VIEW_CORNER=ss $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/views_ss.log flow/lane/views.tcl

$(LANE_BUILD)/views/cmd_lane_fast.lib: $(LANE_BUILD)/$(LANE_VIEW_STAGE).odb flow/lane/views.tcl flow/common/cuts.tcl
	@mkdir -p $(LANE_BUILD)/logs
	LANE_VIEW_STAGE=$(LANE_VIEW_STAGE) LANE_VIEW_CORNER=ff $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/views_ff.log flow/lane/views.tcl

$(LANE_BUILD)/views/cmd_lane_typical.lib: $(LANE_BUILD)/$(LANE_VIEW_STAGE).odb flow/lane/views.tcl flow/common/cuts.tcl
	@mkdir -p $(LANE_BUILD)/logs
	LANE_VIEW_STAGE=$(LANE_VIEW_STAGE) LANE_VIEW_CORNER=tt $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/views_tt.log flow/lane/views.tcl

$(LANE_BUILD)/views/cmd_lane.lef: $(LANE_BUILD)/views/cmd_lane_slow.lib
$(LANE_BUILD)/views/cmd_lane_slow_clock.txt: $(LANE_BUILD)/views/cmd_lane_slow.lib
$(LANE_BUILD)/views/cmd_lane_fast_clock.txt: $(LANE_BUILD)/views/cmd_lane_fast.lib
$(LANE_BUILD)/views/cmd_lane_typical_clock.txt: $(LANE_BUILD)/views/cmd_lane_typical.lib

# Routed layout picture
# The final step writes final.def just before final.odb, so the database stands for both.
lane-image: $(LANE_BUILD)/final.png

$(LANE_BUILD)/final.png: $(LANE_BUILD)/final.odb flow/lane/image.py $(LANE_LEFS)
	@echo "lane: image"
	klayout -zz -r flow/lane/image.py -rd design=$(LANE_BUILD)/final.def -rd image=$@ -rd lefs="$(LANE_LEFS)"

lane-views: $(LANE_BUILD)/views/cmd_lane_slow.lib $(LANE_BUILD)/views/cmd_lane_typical.lib $(LANE_BUILD)/views/cmd_lane_fast.lib

# Committed lane views
# The top builds from the copies of the final views under views/, so that its build need not wait
# for the lane's. After a lane build that changes them, save them here and commit them: the lane's
# sign-off compares the committed views with the ones just built (its rebuilt check), so a stale
# copy fails the lane's sign-off, and a new copy redoes the top from the first stage that reads it.
LANE_SAVED_VIEWS = cmd_lane.lef cmd_lane_slow.lib cmd_lane_typical.lib cmd_lane_fast.lib \
                   cmd_lane_slow_clock.txt cmd_lane_typical_clock.txt cmd_lane_fast_clock.txt

lane-views-save: lane-views
	@test "$(LANE_VIEW_STAGE)" = final || { echo "lane: only the final stage's views are saved"; exit 1; }
	cp $(addprefix $(LANE_BUILD)/views/,$(LANE_SAVED_VIEWS)) views/
