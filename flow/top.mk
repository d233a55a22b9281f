# Top level build

FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD ?= build/cmd_top
# The lane's committed views (flow/lane.mk, lane-views-save); only the layout stream reads the
# lane's build, for its GDS.
TOP_LANE_LEF ?= views/cmd_lane.lef
TOP_LANE_LIB_SLOW ?= views/cmd_lane_slow.lib
TOP_LANE_LIB_FAST ?= views/cmd_lane_fast.lib
TOP_LANE_CLOCK_SLOW ?= views/cmd_lane_slow_clock.txt
TOP_LANE_CLOCK_FAST ?= views/cmd_lane_fast_clock.txt
TOP_LANE_GDS ?= build/cmd_lane/final.gds
PYTHON_EXE ?= python3
TOP_VERILOG_FILES ?= rtl/cmd_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))

TOP_STAMP = flow/common/stamp.sh
TOP_OPENROAD = TOP_BUILD=$(TOP_BUILD) TOP_LANE_LEF=$(TOP_LANE_LEF) TOP_LANE_LIB_SLOW=$(TOP_LANE_LIB_SLOW) \
               TOP_LANE_LIB_FAST=$(TOP_LANE_LIB_FAST) TOP_LANE_CLOCK_SLOW=$(TOP_LANE_CLOCK_SLOW) \
               TOP_LANE_CLOCK_FAST=$(TOP_LANE_CLOCK_FAST) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads 4 -exit
TOP_COMMON = flow/top/settings.tcl flow/common/cuts.tcl $(TOP_LANE_LEF) $(TOP_LANE_LIB_SLOW) \
             constraints/cmd_top_common.sdc constraints/cmd_top_func.sdc \
             constraints/cmd_top_mbist.sdc constraints/cmd_top_shift.sdc

# The platform sets its own list, so extend it on the command line of the synthesis run.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: top top-synth top-floorplan top-pdn top-scan top-place top-cts top-groute top-route top-eco top-gds \
        top-image top-routed-image top-check top-spacing top-force

top: top-gds
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-scan: $(TOP_BUILD)/scan.odb
top-place: $(TOP_BUILD)/placed.odb
top-cts: $(TOP_BUILD)/cts.odb
top-groute: $(TOP_BUILD)/groute.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/reports/hold_swaps.txt
top-gds: $(TOP_BUILD)/final.gds

top-force:

# Synthesis
$(TOP_BUILD)/stamps/synth: top-force
	@$(TOP_STAMP) $@ flow/top/config.mk constraints/cmd_top_func.sdc $(TOP_VERILOG_FILES) \
	  $(TOP_LANE_LEF) $(TOP_LANE_LIB_SLOW) --text "DONT_USE_CELLS $(TOP_DONT_USE)"

# The flow's two synthesis goals run one after the other (-j1), also under a parallel make
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth
	@echo "top: synthesis"
	rm -rf $(TOP_BUILD)/orfs
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(abspath $(TOP_BUILD)/orfs) \
	  NUM_CORES=4 'DONT_USE_CELLS=$(TOP_DONT_USE)' 'TOP_VERILOG_FILES=$(abspath $(TOP_VERILOG_FILES))' \
	  TOP_LANE_LEF=$(abspath $(TOP_LANE_LEF)) TOP_LANE_LIB_SLOW=$(abspath $(TOP_LANE_LIB_SLOW)) \
	  do-yosys-canonicalize do-yosys
	cp $(TOP_BUILD)/orfs/results/asap7/cmd_top/base/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/cmd_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

# Own stages
# Each stage reads the database of the one before and writes its own.
define top_stage
$(TOP_BUILD)/stamps/$(1): $(2) top-force
	@$(TOP_STAMP) $$@ flow/top/$(1).tcl $(TOP_COMMON) $(3) $(2)

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/stamps/$(1)
	@echo "top: $(1)"
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$(1).log flow/top/$(1).tcl
endef

$(eval $(call top_stage,floorplan,$(TOP_BUILD)/synth.v,))
$(eval $(call top_stage,pdn,$(TOP_BUILD)/floorplan.odb,))
$(eval $(call top_stage,scan,$(TOP_BUILD)/pdn.odb,flow/common/scan.tcl))
$(eval $(call top_stage,placed,$(TOP_BUILD)/scan.odb,flow/common/scan.tcl))
$(eval $(call top_stage,cts,$(TOP_BUILD)/placed.odb,$(TOP_LANE_LIB_FAST) $(TOP_LANE_CLOCK_SLOW) $(TOP_LANE_CLOCK_FAST)))
$(eval $(call top_stage,groute,$(TOP_BUILD)/cts.odb,$(TOP_LANE_LIB_FAST)))

# Detailed routing and fill
# TOP_ROUTE_AFTER names a file that must exist before the top's detailed routing starts. make
# signoff sets it to the lane's routed database, since the lane's detailed routing (25.3 GB at eight
# threads) and the top's (23.2 GB at twelve) together need more memory than the machine's 47 GB.
TOP_ROUTE_AFTER ?=

$(TOP_BUILD)/stamps/route: $(TOP_BUILD)/groute.odb top-force | $(TOP_ROUTE_AFTER)
	@$(TOP_STAMP) $@ flow/top/route.tcl $(TOP_COMMON) $(TOP_LANE_LIB_FAST) $(TOP_BUILD)/groute.odb

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/stamps/route
	@echo "top: route"
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/route.log flow/top/route.tcl

# Timing ECO on the routed database
# vt, the default, swaps cells between flavours and buffers to hold buffers on the routed wires
# (flow/top/vt.tcl); none keeps the routed database and only renames and writes it; timing,
# sizing and reroute repair with new and resized cells and route again (flow/top/eco.tcl says why
# they are not used).
TOP_ECO_REPAIR ?= vt
TOP_ECO_HOLD_BUFFERS ?= 1

# The stage reads only the lane LEF that the top's sign-off configuration names, so a change to the
# configuration's bench runs does not redo it.
TOP_SIGNOFF_LANE_LEF := $(shell sed -n '/^name = "cmd_lane"/{n;s/^lef = "\(.*\)"/\1/p}' signoff/cmd_top.toml)

$(TOP_BUILD)/stamps/eco: $(TOP_BUILD)/route.odb top-force
	@$(TOP_STAMP) $@ flow/top/eco.tcl flow/top/vt.tcl flow/top/hold_buffers.tcl flow/top/lane_check.tcl $(TOP_SIGNOFF_LANE_LEF) $(TOP_COMMON) $(TOP_LANE_LIB_FAST) $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef \
	  --text "TOP_ECO_REPAIR $(TOP_ECO_REPAIR) TOP_ECO_HOLD_BUFFERS $(TOP_ECO_HOLD_BUFFERS)"

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/stamps/eco
	@echo "top: eco"
	@mkdir -p $(TOP_BUILD)/logs
	TOP_ECO_REPAIR=$(TOP_ECO_REPAIR) TOP_ECO_HOLD_BUFFERS=$(TOP_ECO_HOLD_BUFFERS) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco.log flow/top/eco.tcl

# Hold swaps on the saved database
# flow/top/hold_swaps.tcl times final.odb on the ECO's own extraction at SS and FF, and swaps
# cells in place (flavours and hold buffers, no routing) to lift the endpoints that the ECO's
# routing left under their hold floor. It rewrites final.odb only when it kept a swap, and writes
# reports/hold_swaps.txt last. Its stamp follows the ECO stage's.
$(TOP_BUILD)/stamps/hold_swaps: $(TOP_BUILD)/stamps/eco top-force
	@$(TOP_STAMP) $@ flow/top/hold_swaps.tcl flow/top/vt.tcl $(TOP_COMMON) $(TOP_LANE_LIB_FAST) $(TOP_BUILD)/stamps/eco

$(TOP_BUILD)/reports/hold_swaps.txt: $(TOP_BUILD)/stamps/hold_swaps $(TOP_BUILD)/final.odb
	@echo "top: hold swaps"
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/hold_swaps.log flow/top/hold_swaps.tcl

# Layout stream
# The lanes' fakeram macros have no layout, so they stay black boxes in the GDS.
# The SL cells come from the threshold voltage ECO (TOP_ECO_REPAIR = vt).
TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
           asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) $(TOP_LANE_LEF)
TOP_CELL_GDS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
               asap7sc7p5t_28_SL_220121a.gds) $(TOP_LANE_GDS)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_BUILD)/reports/hold_swaps.txt flow/common/stream.py $(TOP_LANE_GDS)
	@echo "top: gds"
	$(PYTHON_EXE) flow/common/stream.py --def $(TOP_BUILD)/final.def --top cmd_top --out $@.part \
	  --lef $(TOP_LEFS) --gds $(TOP_CELL_GDS) --allow-empty 'fakeram.*'
	mv $@.part $@

# Placed layout picture
top-image: $(TOP_BUILD)/placed.png

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.odb flow/top/image.py
	klayout -zz -r flow/top/image.py -rd design=$(TOP_BUILD)/placed.def -rd image=$@ \
	  -rd lefs="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef) $(abspath $(TOP_LANE_LEF))"

# Routed layout picture
# The signal layers only, since the straps on M8 and M9 would cover them.
top-routed-image: $(TOP_BUILD)/final.png

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb flow/top/image.py
	klayout -zz -r flow/top/image.py -rd design=$(TOP_BUILD)/final.def -rd image=$@ \
	  -rd lefs="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) $(abspath $(TOP_LANE_LEF))" \
	  -rd layers="M4 M5 M6 M7"

# Checks and measurements
top-check: $(TOP_BUILD)/placed.odb
	openroad -python -exit scripts/check_floorplan_top.py --odb $(TOP_BUILD)/placed.odb

top-spacing:
	STATION_SPACING_DIR=$(TOP_BUILD)/station_spacing openroad -no_init -no_splash -threads 4 -exit \
	  scripts/station_spacing.tcl
