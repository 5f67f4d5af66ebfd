include = ["signoff/spm_partition.limits.toml", "signoff/spm_partition.common.toml"]
name = "spm_partition-eco"
design = "designs/spm_partition-eco.json"

[files]
synth = "build/spm_partition-eco/synth.v"
odb = "build/spm_partition-eco/final.odb"
gds = "build/spm_partition-eco/final.gds"

# frozen base
# The guard's twins take over the arbiters' grant nets, and a grant gate left without loads is removed. The wait
# count uses spare flops, which the clock tree has reached since it was built, so the tree keeps its sinks.
[frozen]
start = "build/spm_partition/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["g_sub_bank*.u_sub_bank.u_arbiter.*"]
reason = "the guard removes the grant gates of each arbiter that its twins leave without loads"

# base runs beside the guard runs
# The design's bench holds twelve runs at most, so these five count for coverage and mutants only.
[[extra_bench]]
top = "spm_tb"
files = ["build/eco/rtl/spm_hub.sv", "build/eco/rtl/spm_hub_queue.sv", "build/eco/rtl/spm_order_queue.sv",
         "build/eco/rtl/spm_port_stage.sv", "build/eco/rtl/spm_reset_stage.sv", "build/eco/rtl/spm_return_merge.sv",
         "build/eco/rtl/spm_return_stage.sv", "build/eco/rtl/spm_swizzle.sv", "build/eco/rtl/spm_top.sv",
         "build/eco/model/spm_ref.sv", "build/eco/tb_src/spm_tb_if.sv", "build/eco/tb_src/spm_bench.sv",
         "build/eco/tb_src/spm_tb.sv"]
plusargs = ["+test=streams", "+test=ring", "+test=clear", "+test=pitch_hold", "+test=pitch_sweep"]
