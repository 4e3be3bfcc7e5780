# model: counter
# expect: invariant "memory holds every hit after a flush" failed
s/PushAdd(pending.index, COUNT_MAX);/PushAdd(pending.index, pending.count);/
/^invariant "every hit counted once"/,/^  end;/d
