include = ["signoff/spm_top.limits.toml", "signoff/spm_top.common.toml"]
design = "designs/spm_top.json"

[vars]
partition = "build/spm_partition"

[files]
synth = "build/spm_top/synth.v"
odb = "build/spm_top/final.odb"
gds = "build/spm_top/final.gds"
