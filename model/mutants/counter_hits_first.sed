# model: counter
# expect: aged entry passed over by a second hit
s/elsif Aged(view) & !(input.valid & evicted_last) then/elsif Aged(view) \& !input.valid then/
