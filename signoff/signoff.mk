SIGNOFF_OUT := $(BUILD)/signoff
LEVELS := spm_partition spm_top
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

# CI runs the function checks beside the flow, so they take a share of the cores
FUNCTION_JOBS ?= 4

.PHONY: ci early check-floorplan check-floorplan-top check-vt-share check-cases signoff
.PHONY: $(addprefix function-,$(LEVELS)) $(addprefix early-,$(LEVELS))

# checks on the sources alone
$(addprefix function-,$(LEVELS)): function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) --out $(SIGNOFF_OUT)/$*.function

# The partition is judged on its detailed placement where the flow has made one, and on the global
# placement that CI stops at otherwise.
PLACED_PARTITION ?= $(firstword $(wildcard $(BUILD)/spm_partition/placed.odb) $(BUILD)/spm_partition/5_1_global.odb)

# constraints and taps before routing
early-spm_partition:
	signoff run signoff/spm_partition.toml --early $(PLACED_PARTITION) -j $(THREADS) --out $(SIGNOFF_OUT)/spm_partition.early

early-spm_top:
	signoff run signoff/spm_top.toml --early $(BUILD)/spm_top/synth.v -j $(THREADS) --out $(SIGNOFF_OUT)/spm_top.early

early: $(addprefix early-,$(LEVELS))

# floorplan, scan and threshold targets of the placed partition, and the damaged copies that each check must fail
check-floorplan:
	scripts/run_check.sh check_floorplan spm_partition $(PLACED_PARTITION)

check-vt-share:
	scripts/run_check.sh check_vt_share spm_partition $(PLACED_PARTITION)

check-cases:
	scripts/check_cases.sh floorplan $(PLACED_PARTITION)
	scripts/check_cases.sh vt_share $(PLACED_PARTITION)

# The top is held to its own pin edges, partition rows and channels on its floorplan, which CI builds from
# the partition's views.
TOP_FLOORPLAN ?= $(BUILD)/spm_top/2_floorplan.odb

check-floorplan-top:
	scripts/run_check.sh check_floorplan spm_top $(TOP_FLOORPLAN)
	scripts/check_cases.sh floorplan_top $(TOP_FLOORPLAN) spm_top

# CI steps
# Each step runs even when an earlier one failed, so that one landing shows every miss. The function checks
# run beside the flow, and each step's log is kept under build/ci.
CI_OUT := $(BUILD)/ci
CI_STEPS := function-spm_partition function-spm_top ci-flow place-partition synth-top floorplan-top \
            early-spm_partition early-spm_top check-floorplan check-vt-share check-cases check-floorplan-top

define ci_step
	@mkdir -p $(CI_OUT)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(1) > $(CI_OUT)/$(1).log 2>&1; then result=passed; else result=failed; fi; \
	echo $$result > $(CI_OUT)/$(1).result; \
	echo "== $(1) $$result in $$(( $$(date +%s) - start )) s"; \
	if [ $$result = failed ]; then tail -n 30 $(CI_OUT)/$(1).log; fi
endef

.PHONY: $(addprefix ci-step-,$(CI_STEPS))
$(addprefix ci-step-,$(CI_STEPS)): ci-step-%:
	$(call ci_step,$*)

# the flow's chain and what judges its results
ci-step-place-partition: ci-step-ci-flow
ci-step-synth-top: ci-step-place-partition
ci-step-early-spm_partition ci-step-check-floorplan ci-step-check-vt-share ci-step-check-cases: ci-step-place-partition
ci-step-early-spm_top: ci-step-synth-top
ci-step-floorplan-top: ci-step-synth-top
ci-step-check-floorplan-top: ci-step-floorplan-top

ci:
	@rm -rf $(CI_OUT)
	@$(MAKE) --no-print-directory -j 3 $(addprefix ci-step-,$(CI_STEPS))
	@passed=$$(grep -l passed $(CI_OUT)/*.result | wc -l); \
	failed=$$(grep -L passed $(CI_OUT)/*.result | wc -l); \
	missing=$$(( $(words $(CI_STEPS)) - passed - failed )); \
	echo "$$passed passed, $$((failed + missing)) failed"; \
	test $$((failed + missing)) -eq 0

# whole runs on the final layouts, each level with its own checks, the partition first
# The partition is built and judged before the top, whose tree and routing read its hand-off views.
.PHONY: signoff-partition signoff-top signoff-partition-eco signoff-top-eco

# both revisions, the base first
# The ECO revision is judged even when the base fails, so that one run shows the misses of both.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory signoff-top-eco || status=1; \
	exit $$status

signoff-partition: gds-partition final-views-partition
	signoff run signoff/spm_partition.toml -j $(THREADS)
	scripts/run_check.sh check_floorplan spm_partition $(BUILD)/spm_partition/final.odb required
	scripts/run_check.sh check_vt_share spm_partition $(BUILD)/spm_partition/final.odb

signoff-top: signoff-partition gds-top
	signoff run signoff/spm_top.toml -j $(THREADS)
	scripts/run_check.sh check_vt_share spm_top $(BUILD)/spm_top/final.odb
	scripts/scan_shift_sim.sh spm_partition $(BUILD)/spm_partition/final.odb $(BUILD)/spm_partition/scan_chains.tsv
	PARTITION_DATABASE=$(BUILD)/spm_partition/final.odb PARTITION_CHAINS=$(BUILD)/spm_partition/scan_chains.tsv \
	  scripts/scan_shift_sim.sh spm_top $(BUILD)/spm_top/final.odb $(BUILD)/spm_top/scan_chains.tsv
	scripts/four_state_sim.sh
	$(MAKE) --no-print-directory flat-timing

# the ECO revision on its own files, with the base's own checks and the ECO's count of cells added and moved
# The top's threshold check is not repeated, since the top is the base's. Each scan simulation gets a folder of
# its own, because the script names one after the database's file, final.odb in both revisions.
signoff-partition-eco: eco-rtl eco-tb eco-synth eco-gds eco-views
	signoff run signoff/spm_partition-eco.toml -j $(THREADS)
	$(MAKE) --no-print-directory eco-measure
	scripts/run_check.sh check_floorplan spm_partition $(ECO_DIR)/final.odb required
	scripts/run_check.sh check_vt_share spm_partition $(ECO_DIR)/final.odb

signoff-top-eco: signoff-partition-eco eco-gds-top
	signoff run signoff/spm_top-eco.toml -j $(THREADS)
	SCAN_SIM_DIR=$(BUILD)/scan/sim/spm_partition-eco \
	  scripts/scan_shift_sim.sh spm_partition $(ECO_DIR)/final.odb $(ECO_DIR)/scan_chains.tsv
	SCAN_SIM_DIR=$(BUILD)/scan/sim/spm_top-eco PARTITION_DATABASE=$(ECO_DIR)/final.odb \
	  PARTITION_CHAINS=$(ECO_DIR)/scan_chains.tsv \
	  scripts/scan_shift_sim.sh spm_top $(BUILD)/spm_top/final.odb $(BUILD)/spm_top/scan_chains.tsv
	PATCH=eco/guard_rtl.patch scripts/four_state_sim.sh
	$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(SIGNOFF_OUT)/spm_top-eco \
	  FLAT_PARTITION=$(SIGNOFF_OUT)/spm_partition-eco FLAT_OUT=$(BUILD)/checks/flat_timing-eco

# flat timing of both levels on the sign-off runs' final netlists and parasitics, one corner a session
# A corner whose log ends without the script's summary line has failed, whatever it printed before.
FLAT_TOP ?= $(SIGNOFF_OUT)/spm_top
FLAT_PARTITION ?= $(SIGNOFF_OUT)/spm_partition
FLAT_OUT ?= $(BUILD)/checks/flat_timing
FLAT_SDC ?= constraints/spm_top.func.sdc
FLAT_INPUTS = TOP_NETLIST=$(FLAT_TOP)/layout/final.v TOP_SPEF=$(FLAT_TOP)/parasitics/CORNER.spef \
              PARTITION_NETLIST=$(FLAT_PARTITION)/layout/final.v PARTITION_SPEF=$(FLAT_PARTITION)/parasitics/CORNER.spef \
              FLAT_SDC=$(FLAT_SDC) FLOW_HOME=$(FLOW_HOME)

# $(1) corner, $(2) log, $(3) overrides
define flat_corner
env $(FLAT_INPUTS) FLAT_CORNER=$(1) $(3) timeout 3600 taskset -c 0-$$(( $(THREADS) - 1 )) \
  sta -no_splash -exit scripts/flat_timing.tcl > $(2) 2>&1
endef

.PHONY: flat-timing check-flat-timing-cases
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for corner in slow fast; do \
	  $(call flat_corner,$$corner,$(FLAT_OUT)/$$corner.log) || status=1; \
	  grep -E '^(PASS|FAIL)  ' $(FLAT_OUT)/$$corner.log | sed "s/^/$$corner /"; \
	  if ! tail -n 1 $(FLAT_OUT)/$$corner.log | grep -Eq '^flat_timing: [0-9]+ passed, [0-9]+ failed$$'; then \
	    echo "$$corner FAIL  report: no summary line (see $(FLAT_OUT)/$$corner.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# each bad input must make the script fail on the item that its case names
check-flat-timing-cases:
	@mkdir -p $(FLAT_OUT)/cases
	@passed=0; failed=0; \
	for case in tests/cases/flat_timing/*.env; do \
	  name=$$(basename $$case .env); \
	  item=$$(sed -n 's/^# fails: //p' $$case); \
	  log=$(FLAT_OUT)/cases/$$name.log; \
	  status=0; \
	  $(call flat_corner,slow,$$log,$$(grep -v '^#' $$case)) || status=$$?; \
	  if [ -n "$$item" ] && [ $$status != 0 ] && grep -q "^FAIL  $$item" $$log; then \
	    echo "PASS  $$name: $$(grep -m 1 "^FAIL  $$item" $$log)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$name: the script did not fail on $$item (exit $$status, see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
