# model: counter
# expect: ADD emitted into a full queue
s/stall := NeedsAdd(pending) & add_queue.count = ADD_QUEUE;/stall := false;/
