# model: messages
# expect: invariant "every granted beat has a slot in every partition" failed
s/forall p: Part do rsp_credits + HeadingTo(p) < rbuf_free\[p\] end/true/
