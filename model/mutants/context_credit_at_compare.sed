# model: messages
# expect: invariant "context credits match free contexts" failed
s/^      ctx\[p\]\[c\].state := Result;/      ctx[p][c].state := Result; ctx_credits[p] := ctx_credits[p] + 1;/
/^    ctx_credits\[p\] := ctx_credits\[p\] + 1;/d
