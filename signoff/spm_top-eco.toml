include = ["signoff/spm_top.limits.toml", "signoff/spm_top.common.toml"]
name = "spm_top-eco"
design = "designs/spm_top-eco.json"

# base top with the ECO partition
# The top is not placed or routed again, and is timed against the ECO partition's views. Its database is the
# base's, so a [frozen] table would compare the file with itself, which signoff refuses.
[vars]
partition = "build/spm_partition-eco"

[files]
synth = "build/spm_top/synth.v"
odb = "build/spm_top/final.odb"
gds = "build/spm_top-eco/final.gds"

# base runs beside the guard runs
# The design's bench holds twelve runs at most, so these five count for coverage and mutants only.
[[extra_bench]]
top = "spm_tb"
files = ["build/eco/model/spm_ref.sv", "build/eco/tb_src/spm_tb_if.sv", "build/eco/tb_src/spm_bench.sv",
         "build/eco/tb_src/spm_tb.sv"]
plusargs = ["+test=streams", "+test=ring", "+test=clear", "+test=pitch_hold", "+test=pitch_sweep"]
