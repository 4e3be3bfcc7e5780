# Partition's workload power at the slow corner, for its leakage by instance
# (power/instances.tsv); every other setting is the partition's own
include = "signoff/lse_partition.toml"

[power]
corner = "SS"
