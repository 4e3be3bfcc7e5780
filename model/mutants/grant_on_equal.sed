# model: messages
# expect: invariant "every granted beat has a slot in every partition" failed
s/rsp_credits + HeadingTo(p) < rbuf_free\[p\]/rsp_credits + HeadingTo(p) <= rbuf_free[p]/
