# model: counter
# expect: invariant "every hit counted once" failed
s/^    view := after;/    view := table;/
