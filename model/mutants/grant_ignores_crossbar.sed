# model: messages
# expect: beat arrives at a partition with no free slot
s/rsp_credits + HeadingTo(p) < rbuf_free\[p\]/rsp_credits < rbuf_free[p]/
/^invariant "every granted beat has a slot in every partition"/,/^  end;/d
