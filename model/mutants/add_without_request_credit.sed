# model: messages
# expect: invariant "request and result credits conserved" failed
/^  req_credits := req_credits - 1;$/d
