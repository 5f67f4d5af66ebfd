ECO_BUILD := $(BUILD)/eco
ECO_PATCHES := eco/guard_rtl.patch eco/guard_model.patch
ECO_STAMP := $(ECO_BUILD)/patched
ECO_RTL := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(TB_RTL))
ECO_TB_FILES := $(patsubst model/%,$(ECO_BUILD)/model/%,$(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(TB_FILES)))

.PHONY: eco-rtl eco-lint eco-bench eco-bench-quick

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

# the macros and the clock gate cell are black boxes here, as in synthesis
ECO_BLACK_BOXES := $(sort $(wildcard tb/macros/*.sv)) tb/cells/ICGx1_ASAP7_75t_L.sv
ECO_READ := read_verilog -sv -lib $(ECO_BLACK_BOXES); read_slang --top spm_partition $(ECO_RTL)

eco-lint: $(ECO_STAMP)
	verilator --lint-only -Wno-fatal -Wno-MODMISSING --top-module spm_top $(ECO_RTL) > $(ECO_BUILD)/lint.log 2>&1 \
	  || { cat $(ECO_BUILD)/lint.log; exit 1; }
	! grep '^%' $(ECO_BUILD)/lint.log
	yosys -q -l $(ECO_BUILD)/yosys.log -p '$(ECO_READ); hierarchy -top spm_partition; proc; opt; stat' > /dev/null \
	  || { tail -20 $(ECO_BUILD)/yosys.log; exit 1; }

# the existing bench on the patched copy
eco-bench: $(ECO_STAMP)
	$(MAKE) --no-print-directory bench TB_BUILD=$(ECO_BUILD)/tb TB_FILES="$(ECO_TB_FILES)"

eco-bench-quick: $(ECO_STAMP)
	$(MAKE) --no-print-directory bench-quick TB_BUILD=$(ECO_BUILD)/tb TB_FILES="$(ECO_TB_FILES)"
