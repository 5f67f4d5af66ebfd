ECO_BUILD := $(BUILD)/eco
ECO_PATCHES := eco/guard_rtl.patch eco/guard_model.patch
ECO_STAMP := $(ECO_BUILD)/patched
ECO_RTL := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(TB_RTL))
ECO_TB_PATCH := eco/guard_bench.patch
ECO_TB_STAMP := $(ECO_BUILD)/tb_patched
ECO_TB_FILES := $(patsubst tb/%,$(ECO_BUILD)/tb_src/%,$(patsubst model/%,$(ECO_BUILD)/model/%,$(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(TB_FILES))))
ECO_GUARD_RUNS := guard_win guard_no_place guard_parked guard_walk guard_restart
ECO_MUTANTS := $(basename $(notdir $(sort $(wildcard eco/guard_mutants/*.patch))))
# survives by construction, see eco/guard_mutants/README
ECO_EQUIVALENT_MUTANTS := priority_ignores_place

.PHONY: eco-rtl eco-tb eco-lint eco-bench eco-bench-quick eco-mutants eco-guard-base

eco-rtl: $(ECO_STAMP)

# patched copy of rtl/ and model/
# Patches apply without fuzz, so that any change of their context in the frozen sources stops the build.
$(ECO_STAMP): $(wildcard rtl/*.sv) $(wildcard model/*) $(ECO_PATCHES) eco/eco.mk
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/model $@
	mkdir -p $(ECO_BUILD)
	cp -r rtl model $(ECO_BUILD)/
	for patch in $(abspath $(ECO_PATCHES)); do \
	  patch -p1 -F0 --forward --no-backup-if-mismatch -r - -s -d $(ECO_BUILD) -i $$patch || exit 1; \
	done
	touch $@

eco-tb: $(ECO_TB_STAMP)

# patched copy of tb/ with the guard runs
$(ECO_TB_STAMP): $(wildcard tb/*.sv tb/*/*.sv) $(ECO_TB_PATCH) eco/eco.mk
	rm -rf $(ECO_BUILD)/tb_src $@
	mkdir -p $(ECO_BUILD)
	cp -r tb $(ECO_BUILD)/tb_src
	patch -p2 -F0 --forward --no-backup-if-mismatch -r - -s -d $(ECO_BUILD)/tb_src -i $(abspath $(ECO_TB_PATCH))
	touch $@

# the macros and the clock gate cell are black boxes here, as in synthesis
ECO_BLACK_BOXES := $(sort $(wildcard tb/macros/*.sv)) tb/cells/ICGx1_ASAP7_75t_L.sv
ECO_READ := read_verilog -sv -lib $(ECO_BLACK_BOXES); read_slang --top spm_partition $(ECO_RTL)

eco-lint: $(ECO_STAMP)
	verilator --lint-only -Wno-fatal -Wno-MODMISSING --top-module spm_top $(ECO_RTL) > $(ECO_BUILD)/lint.log 2>&1 \
	  || { cat $(ECO_BUILD)/lint.log; exit 1; }
	! grep '^%' $(ECO_BUILD)/lint.log
	yosys -q -l $(ECO_BUILD)/yosys.log -p '$(ECO_READ); hierarchy -top spm_partition; proc; opt; stat' > /dev/null \
	  || { tail -20 $(ECO_BUILD)/yosys.log; exit 1; }

# every run of the bench and the guard runs, on the patched copies
eco-bench: $(ECO_STAMP) $(ECO_TB_STAMP)
	$(MAKE) --no-print-directory bench TB_BUILD=$(ECO_BUILD)/tb TB_FILES="$(ECO_TB_FILES)" \
	  TB_RUNS="$(TB_RUNS) $(ECO_GUARD_RUNS)"

eco-bench-quick: $(ECO_STAMP) $(ECO_TB_STAMP)
	$(MAKE) --no-print-directory bench-quick TB_BUILD=$(ECO_BUILD)/tb TB_FILES="$(ECO_TB_FILES)" \
	  TB_QUICK_RUNS="$(TB_QUICK_RUNS) guard_win"

# each mutant is applied to the patched rtl copy and must fail one guard run at least,
# except the equivalent ones
eco-mutants: $(ECO_STAMP) $(ECO_TB_STAMP)
	@survived=0; \
	for mutant in $(ECO_MUTANTS); do \
	  dir=$(ECO_BUILD)/mutants/$$mutant; \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  cp -r $(ECO_BUILD)/rtl $$dir/; \
	  patch -p1 -F0 --forward --no-backup-if-mismatch -r - -s -d $$dir -i $(abspath eco/guard_mutants)/$$mutant.patch || exit 1; \
	  $(MAKE) --no-print-directory bench TB_BUILD=$$dir/tb TB_RUNS="$(ECO_GUARD_RUNS)" \
	    TB_FILES="$(subst $(ECO_BUILD)/rtl/,$$dir/rtl/,$(ECO_TB_FILES))" > $$dir/bench.log 2>&1; \
	  code=$$?; \
	  if ! grep -q '^test=' $$dir/bench.log; then \
	    echo "mutant $$mutant did not build, see $$dir/bench.log"; exit 1; \
	  elif [ $$code -ne 0 ]; then \
	    verdict=killed; \
	  elif echo " $(ECO_EQUIVALENT_MUTANTS) " | grep -q " $$mutant "; then \
	    verdict=equivalent; \
	  else \
	    verdict=survived; survived=$$((survived + 1)); \
	  fi; \
	  printf 'mutant=%-24s %-8s failing runs: %s\n' $$mutant $$verdict "$$(grep '^test=.* FAIL ' $$dir/bench.log | cut -d' ' -f1 | cut -d= -f2 | tr '\n' ' ')"; \
	done; \
	if [ $$survived -ne 0 ]; then echo "$$survived mutants survived, logs in $(ECO_BUILD)/mutants"; exit 1; fi

# the guard runs on the base rtl, where each of them must fail
eco-guard-base: $(ECO_STAMP) $(ECO_TB_STAMP)
	@dir=$(ECO_BUILD)/base; \
	mkdir -p $$dir; \
	$(MAKE) --no-print-directory bench TB_BUILD=$$dir/tb TB_RUNS="$(ECO_GUARD_RUNS)" \
	  TB_FILES="$(subst $(ECO_BUILD)/rtl/,rtl/,$(ECO_TB_FILES))" > $$dir/bench.log 2>&1; \
	grep '^test=' $$dir/bench.log || { tail -20 $$dir/bench.log; exit 1; }; \
	passed=$$(grep -c '^test=.* PASS ' $$dir/bench.log); \
	if [ $$passed -ne 0 ]; then echo "$$passed guard runs pass on the base rtl"; exit 1; fi

# guard on the routed partition
# The script starts from the partition's final database and writes its own folder, so that the base stays as it
# was signed off.
ECO_DIR := $(BUILD)/spm_partition-eco

.PHONY: eco-partition eco-measure eco-measure-cases

eco-partition: $(ECO_DIR)/eco.odb

# the stitch stage writes the chain table beside its database
$(PARTITION_DIR)/scan_chains.tsv: $(PARTITION_DIR)/5_2_scan.odb ;

$(ECO_DIR)/eco.hash: $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/scan_chains.tsv eco/eco_partition.tcl flow/incremental_route.tcl flow/router_faults.tcl flow/setup.tcl \
                     constraints/spm_partition.func.sdc $(SHARED_CONSTRAINTS) FORCE
	$(call write_stamp)
$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.hash
	@mkdir -p $(ECO_DIR)/logs
	@echo "spm_partition: eco/eco_partition.tcl"
	@LEVEL=spm_partition LEVEL_DIR=$(PARTITION_DIR) ECO_DIR=$(ECO_DIR) FLOW_SDC=constraints/spm_partition.func.sdc \
	  FLOW_HOME=$(FLOW_HOME) $(PINNED) $(OPENROAD) eco/eco_partition.tcl > $(ECO_DIR)/logs/eco_partition.log 2>&1 \
	  || (grep -v 'STA-1111\|STA-1140\|STA-1212' $(ECO_DIR)/logs/eco_partition.log | tail -5; exit 1)
	$(call run_incremental_route,$(ECO_DIR),$(ECO_DIR)/eco_groute.odb,$(ECO_DIR)/eco.odb,$(ECO_DIR)/reports/eco_drc.rpt,$(ECO_DIR)/reports/eco_counts.txt,eco_route)

# cells added and moved against the base
# A crash or a cut-off report fails like a limit does.
eco-measure: $(ECO_DIR)/eco.odb
	@mkdir -p $(ECO_DIR)/reports
	@status=0; \
	BASE_DB=$(PARTITION_DIR)/final.odb ECO_DB=$(ECO_DIR)/eco.odb openroad -no_init -no_splash -exit eco/eco_measure.tcl \
	  > $(ECO_DIR)/reports/eco_measure.txt 2>&1 || status=$$?; \
	grep -E '^(base cells|cells_|PASS|FAIL|eco_measure:)' $(ECO_DIR)/reports/eco_measure.txt; \
	tail -n 1 $(ECO_DIR)/reports/eco_measure.txt | grep -q '^eco_measure: 2 passed, 0 failed$$' && [ $$status -eq 0 ]

# damaged copies of the base, on each of which the measure must fail on the item that the case names
ECO_CASE_BASE ?= $(PARTITION_DIR)/final.odb

eco-measure-cases:
	@mkdir -p $(ECO_DIR)/cases
	@passed=0; failed=0; \
	for case in tests/cases/eco_measure/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  item=$$(sed -n 's/^# fails: //p' $$case); \
	  damaged=$(ECO_DIR)/cases/$$name.odb; \
	  rm -f $$damaged; \
	  printf 'read_db %s\nsource %s\nwrite_db %s\n' $(ECO_CASE_BASE) $$case $$damaged > $(ECO_DIR)/cases/$$name.damage.tcl; \
	  if ! openroad -no_init -no_splash -exit $(ECO_DIR)/cases/$$name.damage.tcl > $(ECO_DIR)/cases/$$name.damage.log 2>&1 \
	     || [ ! -f $$damaged ]; then \
	    echo "FAIL  $$name: the damaged copy could not be made (see $(ECO_DIR)/cases/$$name.damage.log)"; \
	    failed=$$((failed + 1)); \
	    continue; \
	  fi; \
	  status=0; \
	  BASE_DB=$(ECO_CASE_BASE) ECO_DB=$$damaged openroad -no_init -no_splash -exit eco/eco_measure.tcl \
	    > $(ECO_DIR)/cases/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && [ -n "$$item" ] && grep -q "^FAIL  $$item:" $(ECO_DIR)/cases/$$name.log; then \
	    echo "PASS  $$name: $$(grep "^FAIL  $$item:" $(ECO_DIR)/cases/$$name.log)"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$name: the measure did not fail on '$$item' (exit $$status, see $(ECO_DIR)/cases/$$name.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "cases: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# hand-off of the ECO revision, in its own folder and made as the base's is
ECO_TOP_DIR := $(BUILD)/spm_top-eco

.PHONY: eco-synth eco-finish eco-gds eco-views eco-gds-top

# $(1) stage script, $(2) log name, $(3) more settings of its environment
define run_eco_stage
	@mkdir -p $(ECO_DIR)/logs
	@echo "spm_partition-eco: $(1) $(3)"
	@$(3) LEVEL=spm_partition LEVEL_DIR=$(ECO_DIR) FLOW_SDC=constraints/spm_partition.func.sdc FLOW_HOME=$(FLOW_HOME) \
	  $(PINNED) $(OPENROAD) $(1) > $(ECO_DIR)/logs/$(2).log 2>&1 \
	  || (grep -v 'STA-1111\|STA-1140\|STA-1212' $(ECO_DIR)/logs/$(2).log | tail -5; exit 1)
endef

# synthesis of the patched copy, which the ECO database is proved equal to
# The design's config.mk lists the sources under rtl/, so the patched list goes on the command line, where it
# wins over the file's.
eco-synth: $(ECO_DIR)/synth.v

# patched sources, written with the stamp
$(ECO_RTL): $(ECO_STAMP) ;

$(ECO_DIR)/synth.hash: $(ECO_RTL) constraints/spm_partition.func.sdc $(SHARED_CONSTRAINTS) flow/spm_partition/config.mk FORCE
	$(call write_stamp,$(FLOW_DONT_USE))
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.hash
	rm -rf $(ECO_DIR)/orfs
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/orfs/results/asap7/spm_partition/base
	cp $(SHARED_CONSTRAINTS) $(ECO_DIR)/orfs/results/asap7/spm_partition/base/
	TMPDIR=/tmp $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/spm_partition/config.mk WORK_HOME=$(abspath $(ECO_DIR))/orfs \
	  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' VERILOG_FILES='$(abspath $(ECO_RTL))' \
	  synth > $(ECO_DIR)/logs/synth.log 2>&1 || (tail -30 $(ECO_DIR)/logs/synth.log; exit 1)
	cp $(ECO_DIR)/orfs/results/asap7/spm_partition/base/1_2_yosys.v $@
	cp $(ECO_DIR)/orfs/reports/asap7/spm_partition/base/synth_stat.txt $(ECO_DIR)/synth_stat.txt

# final database, DEF, netlist and parasitics
# flow/finish.tcl opens the base's last repair round by its name, so the ECO database has a finish script of its own.
eco-finish: $(ECO_DIR)/final.odb

$(ECO_DIR)/finish.hash: $(ECO_DIR)/eco.odb eco/eco_finish.tcl $(PARTITION_ROUTE_INPUTS) FORCE
	$(call write_stamp)
$(ECO_DIR)/final.odb: $(ECO_DIR)/finish.hash
	$(call run_eco_stage,eco/eco_finish.tcl,eco_finish,CORNERS='slow fast')

# GDS from the final DEF, as for the base
eco-gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/gds.hash: $(ECO_DIR)/final.odb $(PARTITION_LEFS) $(PARTITION_CELL_GDS) FORCE
	$(call write_stamp)
$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_DIR)/klayout.lyt --lef-files $(PARTITION_LEFS) --reference-dir $(ECO_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=spm_partition -rd in_def=$(ECO_DIR)/final.def \
	  -rd in_files='$(PARTITION_CELL_GDS)' -rd seal_file= -rd out_file=$(ECO_DIR)/final.gds \
	  -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_DIR)/logs/gds.log 2>&1 || (tail -20 $(ECO_DIR)/logs/gds.log; rm -f $@; exit 1)

# abstract and timing models for the top, one corner a session
eco-views: $(ECO_DIR)/final_views/spm_partition.lef

$(ECO_DIR)/final_views.hash: $(ECO_DIR)/final.odb flow/setup.tcl flow/views.tcl constraints/spm_partition.func.sdc \
                             $(SHARED_CONSTRAINTS) FORCE
	$(call write_stamp)
$(ECO_DIR)/final_views/spm_partition.lef: $(ECO_DIR)/final_views.hash
	$(call run_eco_stage,flow/views.tcl,final_views,VIEWS_SOURCE=final)
	$(call run_eco_stage,flow/views.tcl,final_views_tt,VIEWS_SOURCE=final LIB_CORNER=TT)
	$(call run_eco_stage,flow/views.tcl,final_views_ff,VIEWS_SOURCE=final LIB_CORNER=FF)

# top GDS with the ECO partition
# The top is not placed or routed again. Its stream from the base, in which the partition's cell is still empty,
# takes the ECO partition's layout.
eco-gds-top: $(ECO_TOP_DIR)/final.gds

# written with the base top's GDS
$(TOP_DIR)/top_only.gds: $(TOP_DIR)/final.gds ;

$(ECO_TOP_DIR)/gds.hash: $(TOP_DIR)/top_only.gds $(ECO_DIR)/final.gds flow/gds_top.py FORCE
	$(call write_stamp)
$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/gds.hash
	@mkdir -p $(ECO_TOP_DIR)/logs
	klayout -zz -rd top_gds=$(TOP_DIR)/top_only.gds -rd partition_gds=$(ECO_DIR)/final.gds \
	  -rd partition=spm_partition -rd out_file=$@ -r flow/gds_top.py \
	  > $(ECO_TOP_DIR)/logs/gds.log 2>&1 || (tail -20 $(ECO_TOP_DIR)/logs/gds.log; rm -f $@; exit 1)
