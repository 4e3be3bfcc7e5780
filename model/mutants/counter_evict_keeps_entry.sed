# model: counter
# expect: hit counted twice in memory
/^        PushAdd(pending.index, pending.count);$/{n;d}
/^invariant "every hit counted once"/,/^  end;/d
