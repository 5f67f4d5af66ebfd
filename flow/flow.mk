FLOW_HOME ?= /opt/orfs/flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
OPENROAD = openroad -exit -no_splash -threads $(THREADS)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PARTITION_DIR = $(BUILD)/spm_partition
TOP_DIR = $(BUILD)/spm_top
PARTITION_VIEWS = $(abspath $(PARTITION_DIR))/views
HANDOFF_VIEWS = $(abspath $(PARTITION_DIR))/final_views
RTL_FILES = $(sort $(wildcard rtl/*.sv))
SHARED_CONSTRAINTS = $(wildcard constraints/*.tcl)

.PHONY: synth-partition floorplan-partition pdn-partition scan-partition global-place-partition \
        stitch-partition place-partition views-partition final-views-partition synth-top floorplan-top pdn-top scan-top \
        stitch-top place-top groute-top ci-flow FORCE

# content stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so a stage
# is redone after a change of content and never for a new date alone.
define write_stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@echo '$(1)' | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $(@F:.hash=) changed"; fi
endef

# run one Tcl stage of a level
# $(1) level, $(2) script, $(3) log name, $(4) extra environment
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2) $(4)"
	@$(4) LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) FLOW_SDC=constraints/$(1).func.sdc FLOW_HOME=$(FLOW_HOME) \
	  PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || (tail -5 $(BUILD)/$(1)/logs/$(3).log; exit 1)
endef

# synthesis through the stock flow
# The stock flow reads a copy of the SDC from its results folder, so the files that the SDC sources
# are copied there too.
# $(1) level
define run_synth
	rm -rf $(BUILD)/$(1)/orfs
	mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
	cp $(SHARED_CONSTRAINTS) $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/
	TMPDIR=/tmp $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD)/$(1))/orfs \
	  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  synth > $(BUILD)/$(1)/logs/synth.log 2>&1 || (tail -30 $(BUILD)/$(1)/logs/synth.log; exit 1)
	cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(BUILD)/$(1)/synth.v
	cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/synth_stat.txt
endef

# partition
synth-partition: $(PARTITION_DIR)/synth.v
floorplan-partition: $(PARTITION_DIR)/2_floorplan.odb
pdn-partition: $(PARTITION_DIR)/3_pdn.odb
scan-partition: $(PARTITION_DIR)/4_scan.odb
global-place-partition: $(PARTITION_DIR)/5_1_global.odb
stitch-partition: $(PARTITION_DIR)/5_2_scan.odb
place-partition: $(PARTITION_DIR)/placed.odb $(PARTITION_DIR)/reports/place_figures.txt $(PARTITION_DIR)/views/spm_partition.lef
views-partition: $(PARTITION_DIR)/views/spm_partition.lef

$(PARTITION_DIR)/synth.hash: $(RTL_FILES) constraints/spm_partition.func.sdc $(SHARED_CONSTRAINTS) flow/spm_partition/config.mk FORCE
	$(call write_stamp,$(FLOW_DONT_USE))
$(PARTITION_DIR)/synth.v: $(PARTITION_DIR)/synth.hash
	$(call run_synth,spm_partition)

$(PARTITION_DIR)/floorplan.hash: $(PARTITION_DIR)/synth.v flow/setup.tcl flow/floorplan_partition.tcl constraints/spm_partition.func.sdc $(SHARED_CONSTRAINTS) FORCE
	$(call write_stamp)
$(PARTITION_DIR)/2_floorplan.odb: $(PARTITION_DIR)/floorplan.hash
	$(call run_stage,spm_partition,flow/floorplan_partition.tcl,floorplan_partition)

$(PARTITION_DIR)/pdn.hash: $(PARTITION_DIR)/2_floorplan.odb flow/setup.tcl flow/pdn_partition.tcl FORCE
	$(call write_stamp)
$(PARTITION_DIR)/3_pdn.odb: $(PARTITION_DIR)/pdn.hash
	$(call run_stage,spm_partition,flow/pdn_partition.tcl,pdn_partition)

$(PARTITION_DIR)/scan.hash: $(PARTITION_DIR)/3_pdn.odb flow/setup.tcl flow/scan_swap.tcl FORCE
	$(call write_stamp)
$(PARTITION_DIR)/4_scan.odb: $(PARTITION_DIR)/scan.hash
	$(call run_stage,spm_partition,flow/scan_swap.tcl,scan_swap)

$(PARTITION_DIR)/global.hash: $(PARTITION_DIR)/4_scan.odb flow/setup.tcl flow/global_place.tcl constraints/spm_partition.func.sdc $(SHARED_CONSTRAINTS) FORCE
	$(call write_stamp)
$(PARTITION_DIR)/5_0_global.odb: $(PARTITION_DIR)/global.hash
	$(call run_stage,spm_partition,flow/global_place.tcl,global_place)

$(PARTITION_DIR)/band.hash: $(PARTITION_DIR)/5_0_global.odb flow/setup.tcl flow/band_place.tcl flow/mouths.tcl flow/band.tcl \
                            flow/spread.tcl constraints/spm_partition.func.sdc $(SHARED_CONSTRAINTS) FORCE
	$(call write_stamp)
$(PARTITION_DIR)/5_1_global.odb: $(PARTITION_DIR)/band.hash
	$(call run_stage,spm_partition,flow/band_place.tcl,band_place)

$(PARTITION_DIR)/stitch.hash: $(PARTITION_DIR)/5_1_global.odb flow/setup.tcl flow/scan_stitch.tcl FORCE
	$(call write_stamp)
$(PARTITION_DIR)/5_2_scan.odb: $(PARTITION_DIR)/stitch.hash
	$(call run_stage,spm_partition,flow/scan_stitch.tcl,scan_stitch)

$(PARTITION_DIR)/place.hash: $(PARTITION_DIR)/5_2_scan.odb flow/setup.tcl flow/place.tcl flow/pin_fixes.tcl flow/spares.tcl flow/vt_mix.tcl constraints/spm_partition.func.sdc $(SHARED_CONSTRAINTS) FORCE
	$(call write_stamp)
$(PARTITION_DIR)/placed.odb: $(PARTITION_DIR)/place.hash
	$(call run_stage,spm_partition,flow/place.tcl,place)

$(PARTITION_DIR)/report.hash: $(PARTITION_DIR)/placed.odb flow/setup.tcl flow/report_place.tcl flow/image.tcl scripts/check_vt_share.tcl constraints/spm_partition.func.sdc $(SHARED_CONSTRAINTS) FORCE
	$(call write_stamp)
$(PARTITION_DIR)/reports/place_figures.txt: $(PARTITION_DIR)/report.hash
	$(call run_stage,spm_partition,flow/report_place.tcl,report_place)
	DATABASE=$(PARTITION_DIR)/placed.odb openroad -exit -no_splash scripts/check_vt_share.tcl \
	  > $(PARTITION_DIR)/reports/vt_share.txt 2>&1 || (cat $(PARTITION_DIR)/reports/vt_share.txt; exit 1)
	LEVEL_DIR=$(PARTITION_DIR) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl \
	  > $(PARTITION_DIR)/logs/image.log 2>&1 || (tail -5 $(PARTITION_DIR)/logs/image.log; exit 1)

$(PARTITION_DIR)/views.hash: $(PARTITION_DIR)/placed.odb flow/setup.tcl flow/views.tcl flow/macro_edges.tcl constraints/spm_partition.func.sdc $(SHARED_CONSTRAINTS) FORCE
	$(call write_stamp)
$(PARTITION_DIR)/views/spm_partition.lef: $(PARTITION_DIR)/views.hash
	$(call run_stage,spm_partition,flow/views.tcl,views)
	$(call run_stage,spm_partition,flow/views.tcl,views_tt,LIB_CORNER=TT)
	$(call run_stage,spm_partition,flow/views.tcl,views_ff,LIB_CORNER=FF)

# hand-off views of the routed partition, one corner a session, which the top uses from its clock tree on
final-views-partition: $(PARTITION_DIR)/final_views/spm_partition.lef

$(PARTITION_DIR)/final_views.hash: $(PARTITION_DIR)/final.odb flow/setup.tcl flow/views.tcl constraints/spm_partition.func.sdc \
                                   $(SHARED_CONSTRAINTS) FORCE
	$(call write_stamp)
$(PARTITION_DIR)/final_views/spm_partition.lef: $(PARTITION_DIR)/final_views.hash
	$(call run_stage,spm_partition,flow/views.tcl,final_views,VIEWS_SOURCE=final)
	$(call run_stage,spm_partition,flow/views.tcl,final_views_tt,VIEWS_SOURCE=final LIB_CORNER=TT)
	$(call run_stage,spm_partition,flow/views.tcl,final_views_ff,VIEWS_SOURCE=final LIB_CORNER=FF)
HANDOFF_VIEW_LIBS = $(foreach corner,ss tt ff,$(PARTITION_DIR)/final_views/spm_partition_$(corner).lib)
$(PARTITION_DIR)/final_views/spm_partition_ss_clock.txt $(HANDOFF_VIEW_LIBS): $(PARTITION_DIR)/final_views/spm_partition.lef
	@test -s $@ || (echo "$@ was not written with the views"; exit 1)

# partition stages after placement
# From the tree on, both corners are loaded in one session, and each run is pinned to the first $(THREADS) cores.
PINNED = taskset -c 0-$(shell expr $(THREADS) - 1)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PARTITION_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
PARTITION_CELL_GDS = $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
PARTITION_ROUTE_INPUTS = flow/setup.tcl flow/timing_figures.tcl constraints/spm_partition.func.sdc $(SHARED_CONSTRAINTS)

.PHONY: cts-partition global-route-partition route-partition route-repair-partition route-fix-partition route-skew-partition finish-partition gds-partition

# $(1) stage script, $(2) more settings of its environment, $(3) log name if not the script's
define run_partition_stage
	@mkdir -p $(PARTITION_DIR)/logs
	@echo "spm_partition: $(1) at both corners $(2)"
	@$(2) CORNERS='slow fast' LEVEL=spm_partition LEVEL_DIR=$(PARTITION_DIR) FLOW_SDC=constraints/spm_partition.func.sdc \
	  FLOW_HOME=$(FLOW_HOME) $(PINNED) $(OPENROAD) flow/$(1).tcl > $(PARTITION_DIR)/logs/$(or $(3),$(1)).log 2>&1 \
	  || (grep -v 'STA-1111\|STA-1140\|STA-1212' $(PARTITION_DIR)/logs/$(or $(3),$(1)).log | tail -5; exit 1)
endef

# detailed route of the nets that a repair or ECO stage left with global routes only
# The route is started again in a fresh session, at most three times, when it stops on a pin without access
# point and adds the pin to the mark beside its start database (flow/incremental_route.tcl).
# $(1) level folder, $(2) start database, $(3) result, $(4) fault report, $(5) counts file, $(6) log name,
# $(7) more settings of its environment
define run_incremental_route
	@mkdir -p $(1)/logs
	@rm -f $(2).restart; \
	for attempt in 1 2 3 4; do \
	  marked=$$(cat $(2).restart 2>/dev/null | wc -l); \
	  echo "spm_partition: incremental_route, start $$attempt of $(notdir $(2))"; \
	  if $(7) ROUTE_START=$(2) ROUTE_RESULT=$(3) ROUTE_REPORT=$(4) ROUTE_COUNTS=$(5) CORNERS='slow fast' LEVEL=spm_partition \
	     LEVEL_DIR=$(1) FLOW_SDC=constraints/spm_partition.func.sdc FLOW_HOME=$(FLOW_HOME) $(PINNED) $(OPENROAD) \
	     flow/incremental_route.tcl > $(1)/logs/$(6)_$$attempt.log 2>&1; then exit 0; fi; \
	  if [ $$(cat $(2).restart 2>/dev/null | wc -l) -le $$marked ]; then grep -v 'STA-1111\|STA-1140\|STA-1212' $(1)/logs/$(6)_$$attempt.log | tail -5; exit 1; fi; \
	done; \
	echo "the route of $(notdir $(2)) stopped on pins without access point four times"; exit 1
endef

cts-partition: $(PARTITION_DIR)/6_cts.odb
global-route-partition: $(PARTITION_DIR)/7_1_grt.odb
route-partition: $(PARTITION_DIR)/7_2_route.odb
finish-partition: $(PARTITION_DIR)/final.odb
gds-partition: $(PARTITION_DIR)/final.gds

# The tree stage ends with hold repair in shift mode (flow/cts_shift.tcl), which writes its database back.
$(PARTITION_DIR)/cts.hash: $(PARTITION_DIR)/placed.odb flow/cts.tcl flow/pin_fixes.tcl flow/cts_shift.tcl constraints/spm_partition.shift.sdc \
                           $(PARTITION_ROUTE_INPUTS) FORCE
	$(call write_stamp)
$(PARTITION_DIR)/6_cts.odb: $(PARTITION_DIR)/cts.hash
	$(call run_partition_stage,cts)
	$(call run_partition_stage,cts_shift,SHIFT_SDC=constraints/spm_partition.shift.sdc)

$(PARTITION_DIR)/grt.hash: $(PARTITION_DIR)/6_cts.odb flow/global_route.tcl flow/macro_edges.tcl $(PARTITION_ROUTE_INPUTS) FORCE
	$(call write_stamp)
$(PARTITION_DIR)/7_1_grt.odb: $(PARTITION_DIR)/grt.hash
	$(call run_partition_stage,global_route)

$(PARTITION_DIR)/route.hash: $(PARTITION_DIR)/7_1_grt.odb flow/detail_route.tcl flow/router_faults.tcl $(PARTITION_ROUTE_INPUTS) FORCE
	$(call write_stamp)
$(PARTITION_DIR)/7_2_route.odb: $(PARTITION_DIR)/route.hash
	$(call run_partition_stage,detail_route)

# repair on extracted wires, func mode and then hold in shift mode, each from a fresh extraction
route-repair-partition: $(PARTITION_DIR)/7_3_repair.odb

$(PARTITION_DIR)/repair.hash: $(PARTITION_DIR)/7_2_route.odb flow/route_repair.tcl flow/slew_sizing.tcl flow/useful_skew.tcl flow/macro_edge_cuts.tcl flow/incremental_route.tcl flow/router_faults.tcl flow/pin_fixes.tcl flow/extract.tcl \
                              constraints/spm_partition.shift.sdc $(PARTITION_ROUTE_INPUTS) FORCE
	$(call write_stamp)
$(PARTITION_DIR)/7_3_repair.odb: $(PARTITION_DIR)/repair.hash
	$(call run_partition_stage,extract,EXTRACT_DB=$(PARTITION_DIR)/7_2_route.odb EXTRACT_SPEF=$(PARTITION_DIR)/route_repair_func,extract_func)
	$(call run_partition_stage,route_repair,ROUTE_REPAIR_MODE=func,route_repair_func)
	$(call run_incremental_route,$(PARTITION_DIR),$(PARTITION_DIR)/7_3_repair_groute.odb,$(PARTITION_DIR)/7_3_repair.odb,$(PARTITION_DIR)/reports/route_repair_func_drc.rpt,$(PARTITION_DIR)/reports/route_repair_func_counts.txt,route_repair_func_route,ROUTE_ALL_NETS=1)
	$(call run_partition_stage,extract,EXTRACT_DB=$(PARTITION_DIR)/7_3_repair.odb EXTRACT_SPEF=$(PARTITION_DIR)/route_repair_shift,extract_shift)
	$(call run_partition_stage,route_repair,ROUTE_REPAIR_MODE=shift SHIFT_SDC=constraints/spm_partition.shift.sdc,route_repair_shift)
	$(call run_incremental_route,$(PARTITION_DIR),$(PARTITION_DIR)/7_3_repair_groute.odb,$(PARTITION_DIR)/7_3_repair.odb,$(PARTITION_DIR)/reports/route_repair_shift_drc.rpt,$(PARTITION_DIR)/reports/route_repair_shift_counts.txt,route_repair_shift_route,ROUTE_ALL_NETS=1)

# a last round on extracted wires of the repaired route, for what sign-off found there
route-fix-partition: $(PARTITION_DIR)/7_4_fix.odb

$(PARTITION_DIR)/fix.hash: $(PARTITION_DIR)/7_3_repair.odb flow/route_repair.tcl flow/slew_sizing.tcl flow/useful_skew.tcl flow/macro_edge_cuts.tcl flow/incremental_route.tcl flow/router_faults.tcl flow/pin_fixes.tcl flow/extract.tcl $(PARTITION_ROUTE_INPUTS) FORCE
	$(call write_stamp)
$(PARTITION_DIR)/7_4_fix.odb: $(PARTITION_DIR)/fix.hash
	$(call run_partition_stage,extract,EXTRACT_DB=$(PARTITION_DIR)/7_3_repair.odb EXTRACT_SPEF=$(PARTITION_DIR)/route_repair_fix,extract_fix)
	$(call run_partition_stage,route_repair,ROUTE_REPAIR_MODE=fix,route_repair_fix)
	$(call run_incremental_route,$(PARTITION_DIR),$(PARTITION_DIR)/7_4_fix_groute.odb,$(PARTITION_DIR)/7_4_fix.odb,$(PARTITION_DIR)/reports/route_repair_fix_drc.rpt,$(PARTITION_DIR)/reports/route_repair_fix_counts.txt,route_repair_fix_route,ROUTE_ALL_NETS=1)

# later clocks and slew on the fixed route, judged on its extraction alone
route-skew-partition: $(PARTITION_DIR)/7_5_skew.odb

$(PARTITION_DIR)/skew.hash: $(PARTITION_DIR)/7_4_fix.odb flow/route_skew.tcl flow/slew_sizing.tcl flow/useful_skew.tcl flow/incremental_route.tcl flow/router_faults.tcl flow/extract.tcl $(PARTITION_ROUTE_INPUTS) FORCE
	$(call write_stamp)
$(PARTITION_DIR)/7_5_skew.odb: $(PARTITION_DIR)/skew.hash
	$(call run_partition_stage,extract,EXTRACT_DB=$(PARTITION_DIR)/7_4_fix.odb EXTRACT_SPEF=$(PARTITION_DIR)/route_skew,extract_skew)
	$(call run_partition_stage,route_skew)
	$(call run_incremental_route,$(PARTITION_DIR),$(PARTITION_DIR)/7_5_skew_groute.odb,$(PARTITION_DIR)/7_5_skew.odb,$(PARTITION_DIR)/reports/route_skew_drc.rpt,$(PARTITION_DIR)/reports/route_skew_counts.txt,route_skew_route)

$(PARTITION_DIR)/finish.hash: $(PARTITION_DIR)/7_5_skew.odb flow/finish.tcl $(PARTITION_ROUTE_INPUTS) FORCE
	$(call write_stamp)
$(PARTITION_DIR)/final.odb: $(PARTITION_DIR)/finish.hash
	$(call run_partition_stage,finish)

# GDS from the final DEF and the kit's cell layouts
# The technology file names its LEFs relative to the DEF's folder, so it is written there. The memories have
# no layout in the kit and stay empty cells.
$(PARTITION_DIR)/gds.hash: $(PARTITION_DIR)/final.odb $(PARTITION_LEFS) $(PARTITION_CELL_GDS) FORCE
	$(call write_stamp)
$(PARTITION_DIR)/final.gds: $(PARTITION_DIR)/gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(PARTITION_DIR)/klayout.lyt --lef-files $(PARTITION_LEFS) --reference-dir $(PARTITION_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=spm_partition -rd in_def=$(PARTITION_DIR)/final.def \
	  -rd in_files='$(PARTITION_CELL_GDS)' -rd seal_file= -rd out_file=$(PARTITION_DIR)/final.gds \
	  -rd tech_file=$(PARTITION_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(PARTITION_DIR)/logs/gds.log 2>&1 || (tail -20 $(PARTITION_DIR)/logs/gds.log; rm -f $@; exit 1)

# the CI path: synthesis through global placement of the partition
ci-flow: $(PARTITION_DIR)/5_1_global.odb

# top
synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/2_floorplan.odb
pdn-top: $(TOP_DIR)/3_pdn.odb
scan-top: $(TOP_DIR)/4_scan.odb
stitch-top: $(TOP_DIR)/5_2_scan.odb
place-top: $(TOP_DIR)/placed.odb $(TOP_DIR)/reports/place_figures.txt
groute-top: $(TOP_DIR)/reports/groute_figures.txt

$(TOP_DIR)/synth.hash: $(RTL_FILES) constraints/spm_top.func.sdc $(SHARED_CONSTRAINTS) flow/spm_top/config.mk \
                       $(PARTITION_DIR)/views/spm_partition.lef FORCE
	$(call write_stamp,$(FLOW_DONT_USE))
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.hash
	$(call run_synth,spm_top)

$(TOP_DIR)/floorplan.hash: $(TOP_DIR)/synth.v flow/setup.tcl flow/floorplan_top.tcl constraints/spm_top.func.sdc \
                           $(SHARED_CONSTRAINTS) $(PARTITION_DIR)/views/spm_partition.lef FORCE
	$(call write_stamp)
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.hash
	$(call run_stage,spm_top,flow/floorplan_top.tcl,floorplan_top)

$(TOP_DIR)/pdn.hash: $(TOP_DIR)/2_floorplan.odb flow/setup.tcl flow/pdn_top.tcl FORCE
	$(call write_stamp)
$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/pdn.hash
	$(call run_stage,spm_top,flow/pdn_top.tcl,pdn_top)

$(TOP_DIR)/scan.hash: $(TOP_DIR)/3_pdn.odb flow/setup.tcl flow/scan_swap.tcl FORCE
	$(call write_stamp)
$(TOP_DIR)/4_scan.odb: $(TOP_DIR)/scan.hash
	$(call run_stage,spm_top,flow/scan_swap.tcl,scan_swap)

$(TOP_DIR)/global.hash: $(TOP_DIR)/4_scan.odb flow/setup.tcl flow/global_place.tcl flow/hub.tcl constraints/spm_top.func.sdc $(SHARED_CONSTRAINTS) $(PARTITION_DIR)/views/spm_partition_ss.lib FORCE
	$(call write_stamp)
$(TOP_DIR)/5_1_global.odb: $(TOP_DIR)/global.hash
	$(call run_stage,spm_top,flow/global_place.tcl,global_place)

$(TOP_DIR)/stitch.hash: $(TOP_DIR)/5_1_global.odb flow/setup.tcl flow/scan_stitch.tcl FORCE
	$(call write_stamp)
$(TOP_DIR)/5_2_scan.odb: $(TOP_DIR)/stitch.hash
	$(call run_stage,spm_top,flow/scan_stitch.tcl,scan_stitch)

$(TOP_DIR)/place.hash: $(TOP_DIR)/5_2_scan.odb flow/setup.tcl flow/place.tcl flow/vt_mix.tcl constraints/spm_top.func.sdc $(SHARED_CONSTRAINTS) $(PARTITION_DIR)/views/spm_partition_ss.lib FORCE
	$(call write_stamp)
$(TOP_DIR)/placed.odb: $(TOP_DIR)/place.hash
	$(call run_stage,spm_top,flow/place.tcl,place)

$(TOP_DIR)/report.hash: $(TOP_DIR)/placed.odb flow/setup.tcl flow/report_place.tcl flow/image.tcl scripts/check_vt_share.tcl constraints/spm_top.func.sdc $(SHARED_CONSTRAINTS) $(PARTITION_DIR)/views/spm_partition_ss.lib FORCE
	$(call write_stamp)
$(TOP_DIR)/reports/place_figures.txt: $(TOP_DIR)/report.hash
	$(call run_stage,spm_top,flow/report_place.tcl,report_place)
	DATABASE=$(TOP_DIR)/placed.odb openroad -exit -no_splash scripts/check_vt_share.tcl \
	  > $(TOP_DIR)/reports/vt_share.txt 2>&1 || (cat $(TOP_DIR)/reports/vt_share.txt; exit 1)
	LEVEL_DIR=$(TOP_DIR) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl \
	  > $(TOP_DIR)/logs/image.log 2>&1 || (tail -5 $(TOP_DIR)/logs/image.log; exit 1)

# the placed top judged with routed wires
$(TOP_DIR)/groute.hash: $(TOP_DIR)/placed.odb flow/setup.tcl flow/global_route_top.tcl flow/spine_layers.tcl constraints/spm_top.func.sdc $(SHARED_CONSTRAINTS) $(PARTITION_DIR)/views/spm_partition_ss.lib FORCE
	$(call write_stamp)
$(TOP_DIR)/reports/groute_figures.txt: $(TOP_DIR)/groute.hash
	$(call run_stage,spm_top,flow/global_route_top.tcl,global_route_top)

FORCE:

# top clock tree at both corners, pinned like the partition's stages
.PHONY: cts-top
cts-top: $(TOP_DIR)/6_cts.odb

$(TOP_DIR)/cts.hash: $(TOP_DIR)/placed.odb flow/setup.tcl flow/timing_figures.tcl flow/cts_top.tcl constraints/spm_top.func.sdc \
                     flow/trunk_rc.tcl flow/cts_shift.tcl constraints/spm_top.shift.sdc $(SHARED_CONSTRAINTS) \
                     $(PARTITION_DIR)/final_views/spm_partition.lef $(PARTITION_DIR)/final_views/spm_partition_ss_clock.txt \
                     $(HANDOFF_VIEW_LIBS) FORCE
	$(call write_stamp)
$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/cts.hash
	@mkdir -p $(TOP_DIR)/logs
	@echo "spm_top: flow/cts_top.tcl at both corners"
	@CORNERS='slow fast' LEVEL=spm_top LEVEL_DIR=$(TOP_DIR) FLOW_SDC=constraints/spm_top.func.sdc FLOW_HOME=$(FLOW_HOME) \
	  PARTITION_VIEWS=$(HANDOFF_VIEWS) $(PINNED) $(OPENROAD) flow/cts_top.tcl \
	  > $(TOP_DIR)/logs/cts_top.log 2>&1 || (grep -v 'STA-1111\|STA-1140\|STA-1212' $(TOP_DIR)/logs/cts_top.log | tail -5; exit 1)
	@echo "spm_top: flow/cts_shift.tcl at both corners"
	@CORNERS='slow fast' LEVEL=spm_top LEVEL_DIR=$(TOP_DIR) FLOW_SDC=constraints/spm_top.func.sdc \
	  SHIFT_SDC=constraints/spm_top.shift.sdc FLOW_HOME=$(FLOW_HOME) PARTITION_VIEWS=$(HANDOFF_VIEWS) \
	  $(PINNED) $(OPENROAD) flow/cts_shift.tcl > $(TOP_DIR)/logs/cts_shift.log 2>&1 \
	  || (grep -v 'STA-1111\|STA-1140\|STA-1212' $(TOP_DIR)/logs/cts_shift.log | tail -5; exit 1)

# top stages after the tree, at both corners and pinned like the partition's
# The partition's timing views are inputs too: the stages repair timing on them.
TOP_ROUTE_INPUTS = flow/setup.tcl flow/timing_figures.tcl constraints/spm_top.func.sdc $(SHARED_CONSTRAINTS) \
                   $(PARTITION_DIR)/final_views/spm_partition.lef $(HANDOFF_VIEW_LIBS)
TOP_LEFS = $(PARTITION_LEFS) $(PARTITION_DIR)/final_views/spm_partition.lef

# $(1) stage script
define run_top_stage
	@mkdir -p $(TOP_DIR)/logs
	@echo "spm_top: $(1) at both corners"
	@CORNERS='slow fast' LEVEL=spm_top LEVEL_DIR=$(TOP_DIR) FLOW_SDC=constraints/spm_top.func.sdc FLOW_HOME=$(FLOW_HOME) \
	  PARTITION_VIEWS=$(HANDOFF_VIEWS) $(PINNED) $(OPENROAD) flow/$(1).tcl > $(TOP_DIR)/logs/$(1).log 2>&1 \
	  || (grep -v 'STA-1111\|STA-1140\|STA-1212' $(TOP_DIR)/logs/$(1).log | tail -5; exit 1)
endef

.PHONY: global-route-top route-top finish-top gds-top
global-route-top: $(TOP_DIR)/7_1_grt.odb
route-top: $(TOP_DIR)/7_2_route.odb
finish-top: $(TOP_DIR)/final.odb
gds-top: $(TOP_DIR)/final.gds

$(TOP_DIR)/grt.hash: $(TOP_DIR)/6_cts.odb flow/grt_top.tcl flow/spine_layers.tcl $(TOP_ROUTE_INPUTS) FORCE
	$(call write_stamp)
$(TOP_DIR)/7_1_grt.odb: $(TOP_DIR)/grt.hash
	$(call run_top_stage,grt_top)

$(TOP_DIR)/route.hash: $(TOP_DIR)/7_1_grt.odb flow/detail_route_top.tcl flow/router_faults.tcl $(TOP_ROUTE_INPUTS) FORCE
	$(call write_stamp)
$(TOP_DIR)/7_2_route.odb: $(TOP_DIR)/route.hash
	$(call run_top_stage,detail_route_top)

$(TOP_DIR)/finish.hash: $(TOP_DIR)/7_2_route.odb flow/finish_top.tcl $(TOP_ROUTE_INPUTS) FORCE
	$(call write_stamp)
$(TOP_DIR)/final.odb: $(TOP_DIR)/finish.hash
	$(call run_top_stage,finish_top)

# GDS of the top with the partition's own layout in its cell
# The stream from the DEF leaves spm_partition empty, and flow/gds_top.py then copies the partition's
# final GDS into it, so a missing or empty partition layout fails here.
$(TOP_DIR)/gds.hash: $(TOP_DIR)/final.odb $(PARTITION_DIR)/final.gds flow/gds_top.py $(TOP_LEFS) $(PARTITION_CELL_GDS) FORCE
	$(call write_stamp)
$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_DIR)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_DIR)
	GDS_ALLOW_EMPTY='fake.*|spm_partition$$' klayout -zz -rd design_name=spm_top -rd in_def=$(TOP_DIR)/final.def \
	  -rd in_files='$(PARTITION_CELL_GDS)' -rd seal_file= -rd out_file=$(TOP_DIR)/top_only.gds \
	  -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP_DIR)/logs/gds.log 2>&1 || (tail -20 $(TOP_DIR)/logs/gds.log; rm -f $@; exit 1)
	klayout -zz -rd top_gds=$(TOP_DIR)/top_only.gds -rd partition_gds=$(PARTITION_DIR)/final.gds \
	  -rd partition=spm_partition -rd out_file=$@ -r flow/gds_top.py \
	  >> $(TOP_DIR)/logs/gds.log 2>&1 || (tail -20 $(TOP_DIR)/logs/gds.log; rm -f $@; exit 1)
