# Power release of the final revision: every limit of the cfr level, and lower power on the same workload
include = "signoff/cfr.limits.toml"

# release 1.2 draws 31.52 mW on the workload run at the typical corner; this release draws at least 10% less
[[goal]]
figure = "power_mw"
max = 28.3
