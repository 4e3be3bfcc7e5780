# model: messages
# expect: beat arrives at a partition with no free slot
s/forall p: Part do rsp_credits + HeadingTo(p) < rbuf_free\[p\] end/true/
/^invariant "every granted beat has a slot in every partition"/,/^  end;/d
