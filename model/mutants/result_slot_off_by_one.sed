# model: messages
# expect: result for a reorder slot that holds no key
s/^    slot := r.seq;/    slot := (r.seq + 1) % WINDOW;/
