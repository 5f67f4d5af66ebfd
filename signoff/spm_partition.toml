include = ["signoff/spm_partition.limits.toml", "signoff/spm_partition.common.toml"]
design = "designs/spm_partition.json"

[files]
synth = "build/spm_partition/synth.v"
odb = "build/spm_partition/final.odb"
gds = "build/spm_partition/final.gds"
