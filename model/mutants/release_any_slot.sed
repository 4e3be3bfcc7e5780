# model: messages
# expect: result released out of key order
s/Allocated(s) & window\[s\].valid & s = window_head$/Allocated(s) \& window[s].valid/
