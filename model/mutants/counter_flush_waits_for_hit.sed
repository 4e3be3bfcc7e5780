# model: counter
# rumur: --deadlock-detection off
# expect: liveness property "flush completes and its ADDs leave" violated
s/if flushing & Empty(table) & !pending.valid then/if flushing \& Empty(table) \& !pending.valid \& !input.valid then/
