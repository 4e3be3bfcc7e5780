# model: messages
# expect: invariant "response buffer slots conserved" failed
s/rbuf_free\[p\] := rbuf_free\[p\] + 2;/rbuf_free[p] := rbuf_free[p] + 1;/
