# model: messages
# expect: deadlock
s/^  RBUF_SLOTS: 2;/  RBUF_SLOTS: 1;/
