# model: messages
# expect: invariant "one outstanding read per tag" failed
/^    ctx\[p\]\[c\].state := Requested;$/d
