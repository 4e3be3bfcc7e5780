# Top's workload power at the slow corner, for its leakage by instance
# (power/instances.tsv); every other setting is the top's own. Each partition
# copy counts at the power of a partition run found beside this one or under
# build/signoff, so only the top's own cells are at the slow corner.
include = "signoff/chibaite_lse.toml"

[power]
corner = "SS"
