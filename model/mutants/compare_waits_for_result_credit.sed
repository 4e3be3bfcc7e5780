# model: messages
# expect: deadlock
s/^  CONTROLLER_HOLDS_CREDITS: false;/  CONTROLLER_HOLDS_CREDITS: true;/
s/^    ctx\[p\]\[c\].state = Requested & rbuf\[p\]\[c\] = 2$/& \& pres_credits[p] > 0/
