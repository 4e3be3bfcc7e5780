# model: counter
# expect: invariant "no index held twice" failed
s/return exists e: Slot do t\[e\].valid & t\[e\].index = i end;/return t[0].valid \& t[0].index = i;/
