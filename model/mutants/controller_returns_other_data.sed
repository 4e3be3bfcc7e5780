# model: messages
# expect: beat carries the data of another key
s/PushBeat(p, c, 0, tag\[p\]\[c\].seq);/PushBeat(p, c, 0, (tag[p][c].seq + 1) % WINDOW);/
